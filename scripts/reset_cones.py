#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre",
}
PIN_ROLES = {
    "D": "data",
    "EN": "enable",
    "SRST": "sync reset",
    "ARST": "async reset",
    "ALOAD": "async reset",
    "AD": "async reset",
    "CLR": "async reset",
    "SET": "async reset",
    "CLK": "clock",
}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "CLR", "SET"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div",
    "$mod", "$divfloor", "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux", "$concat",
    "$slice",
}
CLOCK_BUFFERS = {"$not", "$pos", "$buf"}

# kit cells that the RTL instantiates, with the clock pin that samples each input
CLOCK_GATES = {"ICGx2_ASAP7_75t_L": {"clock": "CLK", "out": "GCLK"}}
MACROS = {
    "fakeregfile_128x64": {
        "wen_in": "wclk", "waddr_in": "wclk", "wdata_in": "wclk", "wmask_in": "wclk",
        "ren_in": "rclk", "raddr_in": "rclk",
    },
}


def parent(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/own/reset_cones")
    parser.add_argument("--domain", action="append", default=[], metavar="RESET:CLOCK")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--sync-module", default="mscg_sync")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def elaborate(design, arguments):
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "flat.json")
    log = os.path.join(arguments.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    files = design.get("files", [])
    for path in files + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))

    # same frontend options as the flow's slang synthesis, on one thread
    script = "\n".join([
        f"read_liberty -lib {' '.join(arguments.liberty)}",
        f"read_slang -j 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
        f"--top {design['top']} {includes} {' '.join(files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "memory",
        "opt_dff",
        "flatten",
        "opt_clean",
        "setattr -unset src",
        f"write_json {netlist}",
    ])
    command = ["yosys", "-q", "-l", log, "-p", script]
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish in {arguments.timeout} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        if os.path.isfile(log):
            with open(log) as stream:
                print("".join(stream.readlines()[-20:]), end="")
        print(result.stderr.strip())
        fail(f"yosys ended with status {result.returncode}")
    with open(netlist) as stream:
        return json.load(stream)["modules"][design["top"]]


class Netlist:
    def __init__(self, module, sync_module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, 0)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.sinks[bit].append((name, pin, index))

        self.names = defaultdict(list)
        self.netnames = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.netnames[name] = net["bits"]
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.names[bit].append(name)

        self.sync_scopes = set()
        for name, cell in self.cells.items():
            module_name = cell.get("attributes", {}).get("module", "")
            if cell["type"] == "$scopeinfo" and module_name.split("$")[0] == sync_module:
                self.sync_scopes.add(name)

    def bits(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return [bit for bit in bits if not isinstance(bit, str)]

    @staticmethod
    def scope(cell):
        if cell.startswith("$flatten\\") and ".$" in cell:
            return cell[len("$flatten\\"):cell.index(".$")].replace(".\\", ".")
        if cell.startswith("$"):
            return ""
        return parent(cell)

    def register_name(self, cell):
        bits = self.bits(cell, "Q")
        if not bits:
            return cell
        scope = self.scope(cell)
        wanted = set(bits)
        best = None
        for name in self.names.get(bits[0], []):
            have = set(self.netnames[name])
            rank = (parent(name) == scope, have == wanted, len(have & wanted), -len(name))
            if best is None or rank > best[0]:
                best = (rank, name)
        return best[1] if best else cell

    def clock_of(self, bit, clocks):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                return None
            kind, name, pin = source
            if kind == "port":
                return name if name in clocks else None
            cell = self.cells[name]
            gate = CLOCK_GATES.get(cell["type"])
            if gate and pin == gate["out"]:
                bits = self.bits(name, gate["clock"])
                if not bits:
                    return None
                bit = bits[0]
            elif cell["type"] in CLOCK_BUFFERS and pin == "Y":
                bits = cell["connections"]["A"]
                bit = bits[0] if len(bits) == 1 else None
                if bit is None or isinstance(bit, str):
                    return None
            else:
                return None
        return None

    def first_sync_flop(self, cell):
        scope = self.scope(cell)
        data = set(self.bits(cell, "D"))
        port = set(bit for bit in self.netnames.get(scope + ".d", []) if not isinstance(bit, str))
        return scope in self.sync_scopes and bool(data) and data <= port


def cone(netlist, start_bits):
    reached = defaultdict(set)
    unknown = set()
    seen = set(start_bits)
    queue = deque(start_bits)

    def visit(bits):
        for bit in bits:
            if not isinstance(bit, str) and bit not in seen:
                seen.add(bit)
                queue.append(bit)

    while queue:
        bit = queue.popleft()
        for name, pin, index in netlist.sinks.get(bit, []):
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                reached[(name, "CLK")].add(PIN_ROLES.get(pin, pin))
                if pin in ASYNC_PINS:
                    visit(cell["connections"]["Q"])
            elif kind in CLOCK_GATES:
                gate = CLOCK_GATES[kind]
                role = "clock" if pin == gate["clock"] else "clock gate"
                reached[(name, gate["clock"])].add(role)
            elif kind in MACROS:
                clock = MACROS[kind].get(pin, pin)
                reached[(name, clock)].add("clock" if clock == pin else "macro")
            elif kind in COMBINATIONAL:
                output = cell["connections"]["Y"]
                parameters = cell.get("parameters", {})
                widths = {int(parameters[key], 2) for key in ("A_WIDTH", "B_WIDTH", "WIDTH")
                          if key in parameters}
                if kind in BITWISE and pin in ("A", "B") and widths == {len(output)}:
                    visit([output[index]])
                elif kind == "$mux" and pin in ("A", "B"):
                    visit([output[index]])
                else:
                    visit(output)
            elif kind == "$scopeinfo":
                continue
            else:
                unknown.add(f"{name} ({kind}, pin {pin})")
    return reached, unknown


def main():
    arguments = parse_arguments()
    try:
        with open(arguments.design) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")

    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = []
    if isinstance(design.get("reset"), dict):
        resets.append(design["reset"])
    resets += design.get("more_resets", [])
    resets = [reset.get("port") for reset in resets]
    if not resets or None in resets:
        fail(f"{arguments.design} names no reset port")
    if not clocks:
        fail(f"{arguments.design} names no clock")
    if any(":" not in entry for entry in arguments.domain):
        fail("a domain is given as RESET:CLOCK")
    own = dict(entry.split(":", 1) for entry in arguments.domain)
    for reset in resets:
        if own.get(reset) not in clocks:
            fail(f"no clock of {', '.join(clocks)} is given as the own domain of {reset}")

    netlist = Netlist(elaborate(design, arguments), arguments.sync_module)
    for port in resets + clocks:
        if netlist.ports.get(port, {}).get("direction") != "input":
            fail(f"{design['top']} has no input port {port}")

    failed = []
    for reset in resets:
        reached, unknown = cone(netlist, netlist.ports[reset]["bits"])
        rows = defaultdict(lambda: defaultdict(int))
        offenders = []
        unclassified = []
        for (cell, clock_pin), roles in sorted(reached.items()):
            kind = netlist.cells[cell]["type"]
            if kind in FLOPS:
                name = netlist.register_name(cell)
            else:
                name = cell
            clock_bits = netlist.bits(cell, clock_pin)
            clock = netlist.clock_of(clock_bits[0], clocks) if len(clock_bits) == 1 else None
            if clock is None:
                unclassified.append(f"{name} ({', '.join(sorted(roles))})")
                continue
            row = rows[clock]
            row["registers"] += 1
            for role in roles:
                row[role] += 1
            if clock == own[reset]:
                continue
            if roles == {"data"} and kind in FLOPS and netlist.first_sync_flop(cell):
                row["synchronizer"] += 1
                continue
            row["offending"] += 1
            offenders.append((clock, name, ", ".join(sorted(roles))))

        print(f"reset {reset}, own clock {own[reset]}")
        columns = ("registers", "data", "enable", "sync reset", "async reset", "clock gate",
                   "macro", "clock", "synchronizer", "offending")
        heads = [f"{column:>{len(column) + 2}}" for column in columns]
        print(f"  {'domain':<10}" + "".join(heads))
        for clock in sorted(rows):
            counts = [f"{rows[clock][column]:>{len(column) + 2}}" for column in columns]
            print(f"  {clock:<10}" + "".join(counts))
        for clock, name, roles in sorted(offenders, key=lambda entry: natural(entry[1])):
            print(f"  offender   {clock:<10} {name} ({roles})")
        for line in unclassified:
            print(f"  no clock   {line}")
        for line in sorted(unknown):
            print(f"  unknown    {line}")

        problems = []
        if not rows and not unclassified:
            problems.append("reaches no register")
        if offenders:
            problems.append(f"{count(len(offenders), 'register')} of another clock")
        if unclassified:
            problems.append(f"{count(len(unclassified), 'register')} with no clock port")
        if unknown:
            problems.append(f"{count(len(unknown), 'cell')} of unknown kind")
        if problems:
            failed.append(f"{reset} {', '.join(problems)}")
        print()

    if failed:
        print(f"FAIL: {'; '.join(failed)}")
        return 1
    print(f"PASS: {', '.join(resets)} reach no register of another clock "
          "but a synchronizer's first flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
