#!/usr/bin/env python3
"""Slack histogram and failing paths by class, from the reports of scripts/timing_budget.tcl."""

import argparse
import re
import sys

CLASSES = [
    "lane multiply and FP32 add",
    "accumulator read-add-write and forwarding",
    "scheduler",
    "ingest and B expansion",
    "macro access",
    "ports",
    "reduction bus",
    "clock gating enables",
    "other",
]

MACRO_CELLS = ("fakeram", "fakeregfile")
BINS = [-100, -75, -50, -25, 0, 25, 50, 100]


def classify(start, end, start_cell, end_cell):
    """Class of a path from its first and last pins and their cells."""
    if end_cell.startswith("ICG") and end.endswith(("/ENA", "/SE")):
        return "clock gating enables"
    if "rbus" in start or "rbus" in end:
        return "reduction bus"
    if "/" not in start or "/" not in end:
        return "ports"
    if start_cell.startswith(MACRO_CELLS) or end_cell.startswith(MACRO_CELLS):
        return "macro access"
    end_unit = end.split(".")[0]
    if end_unit == "u_window_dp":
        if ".u_mul." in end or ".u_add." in end:
            return "lane multiply and FP32 add"
        if ".u_lane." in end:
            return "accumulator read-add-write and forwarding"
        return "ingest and B expansion"
    if end_unit == "u_acc_ctrl":
        return "accumulator read-add-write and forwarding"
    if end_unit in ("u_isect_sched", "u_nz_issue"):
        return "scheduler"
    if end_unit in ("u_ingest_a", "u_ingest_b"):
        return "ingest and B expansion"
    return "other"


PIN_LINE = re.compile(r"^\s+(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse_paths(path):
    """Yield one dictionary for each path of a full report."""
    text = open(path).read()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].strip()
        end = next(l.split("Endpoint: ")[1].strip() for l in lines if l.startswith("Endpoint: "))
        group = next((l.split(": ")[1].strip() for l in lines if l.startswith("Path Group:")), "")
        slack = float(next(l.split()[0] for l in lines if l.strip().endswith(("(VIOLATED)", "(MET)"))))
        clocks = [float(l.split()[0]) for l in lines if "clock network delay" in l]
        arrival_section = True
        pins = []
        extra = {"uncertainty": 0.0, "pessimism": 0.0, "setup": 0.0}
        for line in lines:
            if "data arrival time" in line:
                arrival_section = False
                continue
            if arrival_section:
                match = PIN_LINE.match(line)
                if match:
                    pins.append((match.group(1), float(match.group(2)), match.group(4), match.group(5)))
            else:
                if "clock uncertainty" in line:
                    extra["uncertainty"] = float(line.split()[0])
                elif "clock reconvergence pessimism" in line:
                    extra["pessimism"] = float(line.split()[0])
                elif "library setup time" in line:
                    extra["setup"] = float(line.split()[0])
        if not pins:
            continue
        cell = wire = 0.0
        depth = 0
        for fanout, delay, pin, master in pins[1:]:
            if fanout is not None:
                cell += delay
                depth += 1
            else:
                wire += delay
        yield {
            "start": start, "end": end, "group": group, "slack": slack,
            "start_cell": pins[0][3], "end_cell": pins[-1][3],
            "start_pin": pins[0][2], "end_pin": pins[-1][2],
            "launch": clocks[0] if clocks else 0.0, "capture": clocks[1] if len(clocks) > 1 else 0.0,
            "cell": cell, "wire": wire, "depth": depth, **extra,
        }


def parse_endpoints(path):
    """Slack of every endpoint of the clk group."""
    slacks = []
    group = None
    for line in open(path):
        if line.strip().endswith("group path delay") or " group " in line and "path delay" in line:
            group = line.split()[0]
        match = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            slacks.append((group, match.group(1), float(match.group(5))))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    endpoints = parse_endpoints(args.endpoints)
    if not endpoints:
        sys.exit("timing_budget: no endpoint read from " + args.endpoints)
    failing = [e for e in endpoints if e[2] < 0]
    print(f"timing_budget: {args.name}, {len(endpoints)} endpoints read, {len(failing)} failing")
    print(f"timing_budget: worst slack {min(e[2] for e in endpoints):.1f} ps, "
          f"total negative slack {sum(e[2] for e in failing):.1f} ps")

    # Slack histogram
    print("\nSlack histogram, every timing group")
    edges = [float("-inf")] + BINS + [float("inf")]
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for e in endpoints if low <= e[2] < high)
        label = f"[{low:.0f}, {high:.0f})".replace("-inf", "-inf").replace("inf)", "inf)")
        print(f"  {label:>14}  {count:6d}")

    # Paths by class
    paths = list(parse_paths(args.paths))
    by_class = {name: [] for name in CLASSES}
    for item in paths:
        by_class[classify(item["start_pin"], item["end_pin"], item["start_cell"], item["end_cell"])].append(item)
    print(f"\nPaths by class ({len(paths)} paths of the full report, worst path of each endpoint; "
          f"ends and TNS count the failing ones)")
    header = (f"  {'class':44} {'ends':>5} {'worst':>7} {'TNS':>8} {'depth':>5} {'cells':>6} {'wires':>6} "
              f"{'launch':>6} {'capture':>7} {'skew':>5}")
    print(header)
    for name in CLASSES:
        items = by_class[name]
        if not items:
            print(f"  {name:44} {0:5d}")
            continue
        worst = min(items, key=lambda item: item["slack"])
        tns = sum(min(item["slack"], 0.0) for item in items)
        ends = sum(1 for item in items if item["slack"] < 0)
        print(f"  {name:44} {ends:5d} {worst['slack']:7.1f} {tns:8.1f} {worst['depth']:5d} {worst['cell']:6.1f} "
              f"{worst['wire']:6.1f} {worst['launch']:6.1f} {worst['capture']:7.1f} "
              f"{worst['launch'] - worst['capture']:5.1f}")
    print("\nWorst path of each class")
    for name in CLASSES:
        items = by_class[name]
        if items:
            worst = min(items, key=lambda item: item["slack"])
            print(f"  {name}: {worst['start']} -> {worst['end']} ({worst['end_cell']}), slack {worst['slack']:.1f}")


if __name__ == "__main__":
    main()
