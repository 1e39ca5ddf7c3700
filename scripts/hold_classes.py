#!/usr/bin/env python3
"""Hold cells by endpoint class"""

import argparse
import collections
import statistics
import sys

INTERFACES = ("s_axis_a", "s_axis_b", "m_axis_c", "rbus_in", "ring_in", "scan_in", "scan_en", "test_mode",
              "ring_rst_n", "rst_n")


def interface(port):
    name = port.split("[")[0]
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix
    return name


def classify(row):
    start_kind = row["start_kind"]
    if row["end_master"].startswith("fake"):
        return row["end_master"] + " inputs"
    if start_kind == "port":
        return interface(row["start"]) + " inputs"
    if start_kind == "-":
        return "untimed, " + row["end_master"]
    mode = "functional" if row["scene"] == "fast_func" else "shift"
    if row["end_master"] == "port":
        return f"register to output port ({mode} mode)"
    if row["end"].endswith("/SI"):
        return f"scan input of a flop ({mode} mode)"
    if start_kind == "macro":
        return "macro output to register"
    return f"register to register ({mode} mode)"


def slack(row):
    try:
        return float(row["slack_ps"])
    except ValueError:
        return float("inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--max-cells", type=int, help="bound on all hold cells")
    parser.add_argument("--max-scan", type=int, help="bound on hold cells that serve scan inputs")
    args = parser.parse_args()
    with open(args.table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        cells = collections.defaultdict(list)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"hold_classes: FAIL unparsed line: {line.strip()}")
            row = dict(zip(header, fields))
            cells[row["cell"]].append(row)
    if not cells:
        sys.exit("hold_classes: FAIL no hold cells listed")

    # Class each cell by its worst end
    classes = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "ends": set(), "skews": []})
    for rows in cells.values():
        row = min(rows, key=slack)
        entry = classes[classify(row)]
        entry["cells"] += 1
        entry["area"] += float(row["area_um2"])
        entry["ends"].add(row["end"])
        if row["skew_ps"] != "-":
            entry["skews"].append(float(row["skew_ps"]))

    # Print the table
    print(f"{'Class':42s} {'Cells':>6s} {'Area um2':>9s} {'Ends':>6s} {'Skew median ps':>15s} {'p10 to p90':>16s}")
    for name, entry in sorted(classes.items(), key=lambda item: -item[1]["cells"]):
        skews = sorted(entry["skews"])
        spread = ""
        if skews:
            low = skews[int(0.1 * (len(skews) - 1))]
            high = skews[int(0.9 * (len(skews) - 1))]
            spread = f"{statistics.median(skews):15.1f} {low:7.1f} to {high:5.1f}"
        print(f"{name:42s} {entry['cells']:6d} {entry['area']:9.1f} {len(entry['ends']):6d} {spread}")
    total_cells = sum(entry["cells"] for entry in classes.values())
    total_area = sum(entry["area"] for entry in classes.values())
    print(f"{'Total':42s} {total_cells:6d} {total_area:9.1f}")

    # Check the bounds
    scan_cells = sum(entry["cells"] for name, entry in classes.items() if name.startswith("scan input"))
    failed = False
    for label, count, bound in (("hold cells", total_cells, args.max_cells),
                                ("hold cells on scan inputs", scan_cells, args.max_scan)):
        if bound is None:
            continue
        verdict = "PASS" if count <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"hold_classes: {verdict} {count} {label}, at most {bound}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
