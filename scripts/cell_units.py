#!/usr/bin/env python3
"""Cells, flops and cell area of the synthesized block by unit, beside the
plan's estimate, as the table of the specification's size section.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
BUFFER = re.compile(r"sg13g2_buf_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOP = re.compile(r"sg13g2_\w*df\w*")
MACRO = re.compile(r"RM_\w+")
MASTER = re.compile(r"(sg13g2|RM)_\w+")
TREES = 16

# unit, instance path, plan's cells as a function of the lane count
UNITS = [
    ("timing", r"u_timing\..*", lambda lanes: 300),
    ("input", r"u_input\..*", lambda lanes: 1000),
    ("scheduler", r"u_sched\..*", lambda lanes: 3000),
    ("lane pairs ({pairs})", r"g_pair\[\d+\]\.u_pair\.(?!u_lane_[ab]\.).*", lambda lanes: 500 * lanes // 2),
    ("lanes ({lanes})", r"g_pair\[\d+\]\.u_pair\.u_lane_[ab]\..*", lambda lanes: 550 * lanes),
    ("trees ({trees})", r"u_trees\..*", lambda lanes: 1050 * TREES * lanes // 16),
    ("accumulators", r"u_accum\..*", lambda lanes: 2100),
    ("output", r"u_output\..*", lambda lanes: 2500),
    ("ring and registers", r"u_(ring|regs)\..*", lambda lanes: 1200),
    ("BIST", r"u_bist\..*", lambda lanes: 800),
    ("reset synchronizers", r"u_(core|ring)_reset\..*", None),
    ("between units", r"[^.]*", None),
]


def read_cell_total(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    sys.exit(f"{path}: no cell count")


def read_master_areas(path):
    areas = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and MASTER.fullmatch(words[2]):
                areas[words[2]] = float(words[1]) / int(words[0])
    if not areas:
        sys.exit(f"{path}: no cell areas")
    return areas


def count_units(folder):
    with open(f"{folder}/csum.v") as handle:
        text = handle.read()
    areas = read_master_areas(f"{folder}/cells.txt")
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    cells = [0] * len(UNITS)
    flops = [0] * len(UNITS)
    area = [0.0] * len(UNITS)
    buffers_and_ties = 0
    macros = 0
    for kind, name in INSTANCE.findall(text):
        if MACRO.fullmatch(kind):
            macros += 1
            continue
        if BUFFER.fullmatch(kind) or TIE.fullmatch(kind):
            buffers_and_ties += 1
            continue
        name = name.lstrip("\\")
        for index, pattern in enumerate(patterns):
            if pattern.fullmatch(name):
                break
        else:
            sys.exit(f"{folder}/csum.v: no unit for {name}")
        if kind not in areas:
            sys.exit(f"{folder}/cells.txt: no area for {kind}")
        cells[index] += 1
        area[index] += areas[kind]
        if FLOP.fullmatch(kind):
            flops[index] += 1

    # every instance must be read, or a unit comes out short
    total = sum(cells) + buffers_and_ties + macros
    expected = read_cell_total(f"{folder}/summary.txt")
    if total != expected:
        sys.exit(f"{folder}/csum.v: {total} instances read, {expected} in its summary")
    return cells, flops, area, buffers_and_ties


def number(value):
    return "" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("units", help="folder of the synthesis with unit borders")
    parser.add_argument("flat", help="folder of the flat synthesis")
    args = parser.parse_args()

    cells, flops, area, _ = count_units(args.units)
    flat_cells, flat_flops, flat_area, flat_buffers = count_units(args.flat)

    rows = []
    plan_total = 0
    for index, (label, _, plan) in enumerate(UNITS):
        estimate = plan(args.lanes) if plan else None
        plan_total += estimate or 0
        ratio = f"{cells[index] / estimate:.1f}" if estimate else ""
        name = label.format(pairs=args.lanes // 2, lanes=args.lanes, trees=TREES)
        rows.append((name, number(estimate), number(cells[index]), number(flops[index]), ratio,
                     number(round(area[index]))))
    rows.append(("all units", number(plan_total), number(sum(cells)), number(sum(flops)),
                 f"{sum(cells) / plan_total:.1f}", number(round(sum(area)))))
    rows.append(("flat netlist", "", number(sum(flat_cells)), number(sum(flat_flops)), "",
                 number(round(sum(flat_area)))))
    rows.append(("buffers and ties, flat netlist", "", number(flat_buffers), "", "", ""))

    header = ("unit", f"plan at {args.lanes} lanes", "cells", "flops", "cells / plan", "area (um2)")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}".rstrip())


if __name__ == "__main__":
    main()
