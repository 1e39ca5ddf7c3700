#!/usr/bin/env python3
"""Design description of the patched source copy."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_ROOT")
    source, copy_root = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    # Point the RTL and the bench at the copy
    design["files"] = [f"{copy_root}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{copy_root}/{path}" for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
