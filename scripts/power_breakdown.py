#!/usr/bin/env python3
"""Power by group and cells by class, from the table of scripts/power_breakdown.tcl."""

import argparse
import csv
import sys
import tomllib

POWER_GROUPS = [
    ("macros, fixed estimate", None),
    ("macros, Liberty (clock pins, leakage)", "macro"),
    ("clock network (buffers and gates)", "clock_tree"),
    ("register clock pins", "register_clock"),
    ("registers, data", "register_data"),
    ("combinational logic", "logic"),
    ("hold cells", "hold"),
]

CELL_CLASSES = [
    ("function", "function"),
    ("inverters behind flops", "flop_inverter"),
    ("registers", "register"),
    ("hold cells", "hold"),
    ("repair and port buffers", "repair_buffer"),
    ("clock tree and gates", "clock_tree"),
    ("tie cells", "tie"),
    ("taps and fill", "fill"),
    ("macros", "macro"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--run", required=True, help="name of the run that gave the activity")
    args = parser.parse_args()

    macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        sys.exit("power_breakdown: FAIL the table is empty")

    # Sum the power groups
    power = {key: [0.0, 0.0, 0.0] for _, key in POWER_GROUPS if key}
    fixed = 0.0
    cells = {key: [0, 0.0, 0.0] for _, key in CELL_CLASSES}
    for row in rows:
        kind = row["class"]
        if kind not in cells:
            sys.exit(f"power_breakdown: FAIL unknown class {kind} of {row['instance']}")
        values = [float(row[column]) * 1e3 for column in ("internal_w", "switching_w", "leakage_w")]
        cells[kind][0] += 1
        cells[kind][1] += float(row["area_um2"])
        cells[kind][2] += sum(values)
        if kind == "macro":
            if row["master"] not in macro_mw:
                sys.exit(f"power_breakdown: FAIL no macro_mw for {row['master']}")
            fixed += macro_mw[row["master"]]
            group = "macro"
        elif kind == "register":
            clock = [float(row["clock_internal_w"]) * 1e3, float(row["clock_switching_w"]) * 1e3]
            power["register_clock"][0] += clock[0]
            power["register_clock"][1] += clock[1]
            values = [values[0] - clock[0], values[1] - clock[1], values[2]]
            group = "register_data"
        elif kind in ("clock_tree", "hold"):
            group = kind
        else:
            group = "logic"
        for index in range(3):
            power[group][index] += values[index]

    # Print the power table
    total = [sum(power[key][index] for key in power) for index in range(3)]
    grand = sum(total) + fixed
    print(f"Power on the workload of {args.run}, mW")
    print(f"{'group':36s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for label, key in POWER_GROUPS:
        if key is None:
            print(f"{label:36s} {'':>9s} {'':>9s} {'':>9s} {fixed:9.3f} {100 * fixed / grand:5.1f}%")
            continue
        values = power[key]
        print(f"{label:36s} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {sum(values):9.3f} "
              f"{100 * sum(values) / grand:5.1f}%")
    print(f"{'total':36s} {total[0]:9.3f} {total[1]:9.3f} {total[2]:9.3f} {grand:9.3f}")
    print()

    # Print the cell table
    print(f"{'cell class':36s} {'cells':>8s} {'area um2':>10s} {'power mW':>9s}")
    placed = [0, 0.0, 0.0]
    for label, key in CELL_CLASSES:
        count, area, watts = cells[key]
        print(f"{label:36s} {count:8d} {area:10.1f} {watts:9.3f}")
        if key not in ("fill", "macro"):
            placed[0] += count
            placed[1] += area
            placed[2] += watts
    print(f"{'standard cells without taps and fill':36s} {placed[0]:8d} {placed[1]:10.1f} {placed[2]:9.3f}")
    print("Macro power in the cell table is Liberty's alone, without the fixed estimate.")


if __name__ == "__main__":
    main()
