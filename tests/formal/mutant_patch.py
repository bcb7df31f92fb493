#!/usr/bin/env python3
import argparse
import csv
import difflib
import pathlib
import re
import sys

# each surviving mutant as a source edit on the line that mutants.csv names; the change text
# must match exactly, so a new draw or an edited line stops the proof instead of proving
# something else. keys with the prefix top_ are mutants of the top's draw.
EDITS = {
    # caught by the benches, the proofs must fail on it
    0: {
        "change": "u_fma_t.operand_b[31] stuck at 1 in 'operand_a[31] ^ operand_b[31]', "
                  "in the logic of u_fma_t.sign_product",
        "old": "operand_a[31] ^ operand_b[31]",
        "new": "operand_a[31] ^ 1'b1",
    },
    # caught by the benches, the recursion proofs must fail on it
    1: {
        "change": "'phase[ISSUE_Y1-2] | phase[ISSUE_Y2-2]' stuck at 0, "
                  "in the logic of u_recursion.select_t_c_stage",
        "old": "phase[ISSUE_Y1-2] | phase[ISSUE_Y2-2];",
        "new": "1'b0;",
    },
    2: {
        "change": "u_fma_t.u_round.normalized[75] stuck at 0 in 'normalized[75] & normalized[50]', "
                  "in the logic of u_fma_t.u_round.sticky_bit",
        "old": "(normalized[75] & normalized[50])",
        "new": "(1'b0 & normalized[50])",
    },
    # the csv names the guarded statement, the condition sits on the line above
    12: {
        "change": "'exponent_max && !fraction_zero' stuck at 0 as the condition of 'seed = FP_NAN;', "
                  "in the logic of u_recursion.u_recip_seed.seed",
        "old": "if (exponent_max && !fraction_zero) begin",
        "offset": -1,
        "new": "if (1'b0) begin",
    },
    # zeros[945] is bit 0 of tree node 120 (the array is [1:255] of 7 bits, node i at bit
    # 7 * (255 - i)), and the $mux that reads it is node 60's
    18: {
        "change": "u_fma_p.u_lza_predictor.zeros[945] stuck at 1 in "
                  "'valid[2*n+1] ? zeros[2*n+1] : (zeros[2*n] | weight)', "
                  "in the logic of u_fma_p.u_lza_predictor.zeros (Yosys's $mux, pin A, bit 0 of 2)",
        "old": "zeros[n] = valid[2*n+1] ? zeros[2*n+1] : (zeros[2*n] | weight);",
        "new": "zeros[n] = valid[2*n+1] ? zeros[2*n+1] : ((n == 60 ? (zeros[2*n] | 7'd1) : zeros[2*n]) | weight);",
    },
    # the inverted constant is the one of k = 3 (exponent + 2), from the $ge cell that the
    # mutated netlist of the run drives with the mutant's select
    25: {
        "change": "bit 0 of a constant inverted in 'signed'(exponent_option[k]) >= 11'sd255', "
                  "in the logic of u_fma_x.u_round.overflow_option (Yosys's $ge, pin B, bit 0 of 9)",
        "old": "(signed'(exponent_option[k]) >= 11'sd255)",
        "new": "(signed'(exponent_option[k]) >= ((k == 3) ? 11'sd254 : 11'sd255))",
    },
    100: {
        "change": "u_fma_t.enable stuck at 1 as the condition of 'if (enable) begin', "
                  "in the logic of u_fma_t.r1_shift_out",
        "old": "if (enable) begin",
        "new": "if (enable) begin",
        "move": ("      r1_shift_out <= shift_out;\n",
                 "  always_ff @(posedge core_clk) begin\n    r1_shift_out <= shift_out;\n  end\n\n"),
    },
    # caught by the benches, the outbound fifo proof must fail on it
    "top_91": {
        "change": "'macro_valid & skid_valid & ~port_free' stuck at 0 in "
                  "'read_issue | (macro_valid & skid_valid & ~port_free)', "
                  "in the logic of u_fifo_out_7.macro_valid",
        "old": "read_issue | (macro_valid & skid_valid & ~port_free)",
        "new": "read_issue | 1'b0",
    },
    # skid_valid keeps the reset, so macro_valid gets a block of its own
    "top_90": {
        "change": "'!fab_rst_n' stuck at 0, in the logic of u_fifo_out_4.macro_valid",
        "old": "if (!fab_rst_n || !running) begin",
        "new": "if (!running) begin",
        "block": ("      macro_valid <= 1'b0;\n"
                  "      skid_valid <= 1'b0;\n"
                  "    end else begin\n"
                  "      macro_valid <= read_issue | (macro_valid & skid_valid & ~port_free);\n",
                  "      macro_valid <= 1'b0;\n"
                  "    end else begin\n"
                  "      macro_valid <= read_issue | (macro_valid & skid_valid & ~port_free);\n"
                  "    end\n"
                  "    if (!fab_rst_n || !running) begin\n"
                  "      skid_valid <= 1'b0;\n"
                  "    end else begin\n"),
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("number")
    parser.add_argument("rtl")
    parser.add_argument("output")
    args = parser.parse_args()

    key = int(args.number) if args.number.isdigit() else args.number
    if key not in EDITS:
        sys.exit(f"mutant {args.number}: has no edit")
    edit = EDITS[key]

    # a rerun can number the control draw differently, so the row is found by its change text
    rows = [row for row in csv.DictReader(open(args.csv))
            if row["change"].split(": ", 1)[-1] == edit["change"]]
    if len(rows) != 1:
        sys.exit(f"mutant {args.number}: {len(rows)} rows of the csv hold the edit's change text")
    row = rows[0]
    if row["number"] != args.number.removeprefix("top_"):
        print(f"mutant {args.number} is number {row['number']} of this draw", file=sys.stderr)

    match = re.match(r"rtl/(\S+\.sv):(\d+): (.*)$", row["change"])
    name, line = match.group(1), int(match.group(2)) + edit.get("offset", 0)

    source = (pathlib.Path(args.rtl) / name).read_text().splitlines(keepends=True)
    if source[line - 1].count(edit["old"]) != 1:
        sys.exit(f"mutant {args.number}: {name}:{line} does not hold '{edit['old']}' once")
    mutated = list(source)
    mutated[line - 1] = source[line - 1].replace(edit["old"], edit["new"])

    # the lines below the edited one are replaced as a whole
    if "block" in edit:
        old, new = edit["block"]
        count = len(old.splitlines())
        if "".join(mutated[line:line + count]) != old:
            sys.exit(f"mutant {args.number}: {name}:{line + 1} does not begin the block of the edit")
        mutated[line:line + count] = new.splitlines(keepends=True)

    # a register taken out of its enabled block gets its own block behind it
    if "move" in edit:
        moved, block = edit["move"]
        start = line - 1
        index = mutated.index(moved, start)
        del mutated[index]
        close = next(i for i in range(index, len(mutated)) if mutated[i] == "  end\n")
        mutated[close + 1:close + 1] = ["\n"] + block.splitlines(keepends=True)[:-1]

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for path in pathlib.Path(args.rtl).glob("*.sv"):
        (output / path.name).write_text(path.read_text())
    (output / name).write_text("".join(mutated))
    patch = difflib.unified_diff(source, mutated, f"a/rtl/{name}", f"b/rtl/{name}")
    (output.parent / f"mutant_{args.number}.patch").write_text("".join(patch))


if __name__ == "__main__":
    main()
