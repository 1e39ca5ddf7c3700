#!/usr/bin/env python3
"""Pins of a derivative outline against the reference release and the plan's pin groups."""

import argparse
import csv
import fnmatch
import re
import sys

from lef_pins import pin_table


def fail(message):
    print(f"pin_plan: FAIL {message}")
    return 1


def read_order(path):
    with open(path) as stream:
        return list(csv.DictReader(stream))


def read_reference_shapes(path):
    lines = [line for line in open(path) if not line.startswith("#")]
    shapes = {}
    for row in csv.DictReader(lines):
        shapes.setdefault(row["pin"], []).append(row)
    return shapes


def lef_size(path):
    for line in open(path):
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"pin_plan: FAIL no SIZE line in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the derivative")
    parser.add_argument("--order", required=True, help="pin order table of the derivative")
    parser.add_argument("--reference-order", required=True)
    parser.add_argument("--reference-shapes", required=True)
    parser.add_argument("--groups", required=True, help="pin groups of the plan")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    errors = 0

    # Outline of the abstract
    width, height = lef_size(args.lef)
    if abs(width - args.die[0]) > 1e-3 or abs(height - args.die[1]) > 1e-3:
        errors += fail(f"abstract is {width} x {height} um, the plan gives {args.die[0]} x {args.die[1]} um")
    print(f"pin_plan: abstract {width:.3f} x {height:.3f} um")

    # Pin order, direction, edge and layer against the reference
    order = read_order(args.order)
    reference = read_order(args.reference_order)
    keys = ("name", "direction", "edge", "layer")
    built_sequence = [tuple(row[key] for key in keys) for row in order]
    reference_sequence = [tuple(row[key] for key in keys) for row in reference]
    if built_sequence != reference_sequence:
        shown = 0
        for index, (built, wanted) in enumerate(zip(built_sequence, reference_sequence)):
            if built != wanted and shown < 5:
                errors += fail(f"pin {index + 1} of the order is {','.join(built)}, the reference has {','.join(wanted)}")
                shown += 1
        if len(built_sequence) != len(reference_sequence):
            errors += fail(f"{len(built_sequence)} pins against {len(reference_sequence)} in the reference")
        if not shown:
            errors += fail("pin order differs from the reference")
    else:
        print(f"pin_plan: order, direction, edge and layer of {len(order)} pins equal to the reference")

    # Shape sizes and layers against the reference, each shape on its edge
    # Supply straps span the core, so their length follows the outline and only their layers and widths are compared.
    reference_shapes = read_reference_shapes(args.reference_shapes)
    edges = {row["name"]: row["edge"] for row in order}
    checked = 0
    supply = 0
    for pin, direction, use, layer, *box in pin_table(args.lef):
        x1, y1, x2, y2 = map(float, box)
        wanted = reference_shapes.get(pin)
        if not wanted:
            errors += fail(f"{pin} has no shape in the reference")
            continue
        if use in ("POWER", "GROUND"):
            widths = {(row["layer"], round(min(float(row["x2"]) - float(row["x1"]),
                                               float(row["y2"]) - float(row["y1"])), 3)) for row in wanted}
            width = (layer, round(min(x2 - x1, y2 - y1), 3))
            if width not in widths:
                errors += fail(f"{pin} strap {width} differs from the reference straps {sorted(widths)}")
            supply += 1
            continue
        sizes = {(row["layer"], round(float(row["x2"]) - float(row["x1"]), 3),
                  round(float(row["y2"]) - float(row["y1"]), 3)) for row in wanted}
        size = (layer, round(x2 - x1, 3), round(y2 - y1, 3))
        if size not in sizes:
            errors += fail(f"{pin} shape {size} differs from the reference {sorted(sizes)}")
        edge = edges.get(pin)
        touches = {"north": abs(y2 - height) < 1e-3, "south": abs(y1) < 1e-3, "west": abs(x1) < 1e-3,
                   "east": abs(x2 - width) < 1e-3}
        if not touches.get(edge, False):
            errors += fail(f"{pin} shape {x1} {y1} {x2} {y2} does not reach the {edge} edge")
        checked += 1
    print(f"pin_plan: {checked} signal pin shapes checked for layer, size and edge, {supply} supply straps for layer"
          " and width")

    # Positions against the plan's groups
    with open(args.groups) as stream:
        groups = list(csv.DictReader(stream))
    members = {group["group"]: [] for group in groups}
    for row in order:
        group = next((group for group in groups
                      if any(fnmatch.fnmatchcase(row["name"], pattern) for pattern in group["ports"].split())), None)
        if group is None:
            errors += fail(f"{row['name']} belongs to no group of the plan")
            continue
        position = float(row["x_um"] if row["edge"] in ("north", "south") else row["y_um"])
        low, high = float(group["from_um"]), float(group["to_um"])
        if row["edge"] != group["edge"] or row["layer"] != group["layer"]:
            errors += fail(f"{row['name']} on {row['edge']} {row['layer']}, the plan gives {group['edge']} {group['layer']}")
        if not low - 1e-3 <= position <= high + 1e-3:
            errors += fail(f"{row['name']} at {position:.3f} um, outside {low:.3f} to {high:.3f} um of group {group['group']}")
        members[group["group"]].append(position)
    for group in groups:
        positions = sorted(members[group["group"]])
        if not positions:
            errors += fail(f"group {group['group']} has no pins")
            continue
        line = f"group {group['group']}: {len(positions)} pins from {positions[0]:.3f} to {positions[-1]:.3f} um"
        if len(positions) > 1 and group["pitch_um"]:
            pitch = (positions[-1] - positions[0]) / (len(positions) - 1)
            tolerance = float(group["tolerance_um"])
            line += f", mean pitch {pitch:.3f} um (plan {group['pitch_um']})"
            if abs(pitch - float(group["pitch_um"])) > tolerance:
                errors += fail(f"{line}, beyond {tolerance} um")
                continue
        print(f"pin_plan: {line}")

    # Each bus bit at one height on both edges
    heights = {row["name"]: row["y_um"] for row in order}
    uneven = [name for name in heights if name.startswith("rbus_in[")
              and heights.get(name.replace("rbus_in", "rbus_out")) != heights[name]]
    if uneven:
        errors += fail(f"{len(uneven)} bus bits with west and east pins at different heights, first {uneven[0]}")
    else:
        print("pin_plan: every rbus_in bit at the height of its rbus_out bit")

    if errors:
        print(f"pin_plan: FAIL {errors} errors")
        sys.exit(1)
    print("pin_plan: PASS")


if __name__ == "__main__":
    main()
