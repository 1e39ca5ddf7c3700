#!/usr/bin/env python3
"""Pin table of a block's LEF abstract, or its comparison with a reference table."""

import argparse
import csv
import io
import re
import sys


def pin_table(path):
    rows = []
    macro = None
    pin = None
    direction = use = layer = ""
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
            direction = use = layer = ""
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4:
                sys.exit(f"lef_pins: FAIL unparsed RECT at {path}:{number}: {line}")
            rows.append([pin, direction, use, layer] + numbers)
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if macro is None or not rows:
        sys.exit(f"lef_pins: FAIL no macro pins in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--write", help="write the table to this file")
    parser.add_argument("--compare", help="compare with this reference table")
    args = parser.parse_args()
    if bool(args.write) == bool(args.compare):
        sys.exit("lef_pins: give exactly one of --write and --compare")

    header = ["pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]
    rows = pin_table(args.lef)
    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)

    # Write the table
    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# Pin shapes of a block abstract, written by scripts/lef_pins.py\n")
            stream.write(text.getvalue())
        print(f"lef_pins: {len(rows)} pin shapes written to {args.write}")
        return

    # Compare with the reference, shape by shape
    # The order in which a LEF lists its pins carries no meaning, so the shapes are compared in sorted order, and a
    # different listing order is only reported.
    reference = [line for line in open(args.compare) if not line.startswith("#")]
    built = text.getvalue().splitlines(keepends=True)
    if reference[:1] != built[:1]:
        print(f"lef_pins: FAIL the header differs from {args.compare}")
        sys.exit(1)
    if reference == built:
        print(f"lef_pins: PASS {len(rows)} pin shapes equal to {args.compare}, in the same order")
        return
    if sorted(reference[1:]) == sorted(built[1:]):
        print(f"lef_pins: PASS {len(rows)} pin shapes equal to {args.compare}, listed in another order")
        return
    missing = sorted(set(reference[1:]) - set(built[1:]))
    extra = sorted(set(built[1:]) - set(reference[1:]))
    for line in missing[:5]:
        print(f"lef_pins: FAIL reference shape missing: {line.strip()}")
    for line in extra[:5]:
        print(f"lef_pins: FAIL shape not in the reference: {line.strip()}")
    print(f"lef_pins: FAIL {len(reference) - 1} reference shapes against {len(built) - 1}, {len(missing)} missing and"
          f" {len(extra)} extra")
    sys.exit(1)


if __name__ == "__main__":
    main()
