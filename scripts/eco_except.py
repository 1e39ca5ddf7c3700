#!/usr/bin/env python3
"""Except list of the ECO's frozen check, from the change table of the ECO's import stage."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_except.py CHANGES_TSV PLAN_TSV")
    registers = [line.split("\t")[1] for line in open(sys.argv[2]) if line.startswith("register\t")]
    removed = sorted(line.split("\t")[1] for line in open(sys.argv[1]) if line.startswith("removed\t"))
    names = registers + removed
    print("# Written by scripts/eco_except.py from the change table of the ECO's import stage")
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
