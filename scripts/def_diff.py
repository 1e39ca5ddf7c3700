#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, by layer."""

import re
import sys
from collections import Counter

LAYER = re.compile(r"\b(?:ROUTED|NEW)\s+(M\d|Pad)\b")


def read_nets(path):
    nets = {}
    section = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = [stripped]
        else:
            lines.append(stripped)
        if stripped.endswith(";") and name is not None:
            nets[name] = " ".join(lines)
            name = None
    return nets


def layers(text):
    return Counter(LAYER.findall(text))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_diff.py START_DEF END_DEF")
    start, end = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    if not start or not end:
        sys.exit("def_diff: no NETS section read")
    added = sorted(set(end) - set(start))
    removed = sorted(set(start) - set(end))
    changed = sorted(name for name in set(start) & set(end) if start[name] != end[name])
    print(f"def_diff: {len(start)} nets in the start, {len(end)} in the end")
    print(f"def_diff: {len(added)} nets added, {len(removed)} removed, {len(changed)} changed")
    touched = Counter()
    for name in added + changed:
        for layer in layers(end[name]):
            touched[layer] += 1
    for layer in sorted(touched):
        print(f"def_diff: {layer}: {touched[layer]} added or changed nets have wires on it")


if __name__ == "__main__":
    main()
