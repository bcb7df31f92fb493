#!/usr/bin/env python3
"""Delay per micrometre of a repeated core_clk trunk at the slow corner, by buffer and spacing."""
import gzip
import math
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARIES = {
    "L": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "SL": "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
}

# M5, as the flow's clock wire estimate (kilohm and femtofarad per micrometre)
WIRE_RESISTANCE = 19.3005e-3
WIRE_CAPACITANCE = 0.171593
SPACINGS = (30, 40, 50, 60, 70, 80, 100)


def read_cell(path, cell):
    with gzip.open(path, "rt") as stream:
        text = stream.read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        sys.exit("%s not found in %s" % (cell, path))
    body = text[start:start + 60000]
    capacitance = float(re.search(r"pin \(A\).*?capacitance : ([0-9.]+)", body, re.S).group(1))
    tables = {}
    for kind in ("cell_rise", "rise_transition"):
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \(([^;]+)\);", body, re.S)
        if not match:
            sys.exit("no %s table for %s" % (kind, cell))
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        tables[kind] = (slews, loads, rows)
    return capacitance, tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    row = segment(slews, slew)
    column = segment(loads, load)
    along_slew = (slew - slews[row]) / (slews[row + 1] - slews[row])
    along_load = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (rows[row][column] * (1 - along_slew) * (1 - along_load)
            + rows[row + 1][column] * along_slew * (1 - along_load)
            + rows[row][column + 1] * (1 - along_slew) * along_load
            + rows[row + 1][column + 1] * along_slew * along_load)


print("buffer                spacing  stage ps  cell ps  wire ps  ps/um  slew ps")
for threshold, library in LIBRARIES.items():
    cell = "BUFx24_ASAP7_75t_" + threshold
    input_capacitance, tables = read_cell(os.path.join(LIBRARY_DIR, library), cell)
    for spacing in SPACINGS:
        wire_resistance = WIRE_RESISTANCE * spacing
        wire_capacitance = WIRE_CAPACITANCE * spacing
        elmore = wire_resistance * (wire_capacitance / 2 + input_capacitance)

        # a long chain settles to one input slew
        slew = 20.0
        for _ in range(20):
            load = wire_capacitance + input_capacitance
            cell_delay = lookup(tables["cell_rise"], slew, load)
            output_slew = lookup(tables["rise_transition"], slew, load)
            slew = math.hypot(output_slew, 2.2 * elmore)
        stage = cell_delay + 0.69 * elmore
        print("%-21s %7d %9.1f %8.1f %8.1f %6.3f %8.1f" % (
            cell, spacing, stage, cell_delay, 0.69 * elmore, stage / spacing, slew))
