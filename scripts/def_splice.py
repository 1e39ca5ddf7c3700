#!/usr/bin/env python3
"""Splice the routed nets of a metal-only change into the rewired DEF."""

import argparse
import sys


def net_entries(lines):
    """Map each net of the NETS section to the span of its lines."""
    entries = {}
    section = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") and start is None:
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="rewired DEF with every held wire")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    touched = [name.strip() for name in open(args.nets) if name.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    if not base_entries or not routed_entries:
        sys.exit("def_splice: no NETS section read")

    # Replace each touched net's entry, from the last line up so that earlier spans stay valid
    replacements = []
    for name in touched:
        key = name if name in base_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing in the base or the routed DEF")
        replacements.append((base_entries[key], routed_entries[key]))
    for (start, end), (routed_start, routed_end) in sorted(replacements, reverse=True):
        base[start:end] = routed[routed_start:routed_end]
    open(args.out, "w").write("\n".join(base))
    print(f"def_splice: {len(replacements)} nets spliced from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
