#!/usr/bin/env python3
"""Design description of the 13-macro derivative"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DEFINES = ["SPGEMM_AVAL_ONE_MACRO"]
MACROS = ["fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64", "fakeram7_256x32"]


def derive(design):
    files = list(design["files"])

    # Swap the tile pointer wrapper and add the A value wrapper ahead of the top
    for needed in ("rtl/sram_tptr.sv", "rtl/spgemm_engine.sv"):
        if needed not in files:
            sys.exit(f"derivative_design: {needed} is not in the design's files")
    files[files.index("rtl/sram_tptr.sv")] = "rtl/mem13/sram_tptr.sv"
    files.insert(files.index("rtl/spgemm_engine.sv"), "rtl/mem13/sram_aval.sv")

    # Copy every key in its order, with the defines after the include folders
    derived = {}
    for key, value in design.items():
        if key == "defines":
            continue
        derived[key] = value
        if key == "inc":
            derived["defines"] = DEFINES
    derived["files"] = files
    derived["macros"] = MACROS
    return derived


def render(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the 13-macro design file from design.json")
    parser.add_argument("--source", default=str(ROOT / "design.json"))
    parser.add_argument("--output", default=str(ROOT / "design_13macro.json"))
    parser.add_argument("--check", action="store_true",
                        help="exit 1 when the output differs from what would be written")
    arguments = parser.parse_args()

    text = render(derive(json.load(open(arguments.source))))
    output = Path(arguments.output)

    # Compare only, for CI
    if arguments.check:
        if not output.is_file():
            print(f"derivative_design: FAIL, {output} is missing")
            sys.exit(1)
        if output.read_text() != text:
            print(f"derivative_design: FAIL, {output} differs from what {arguments.source} gives; "
                  "run scripts/derivative_design.py")
            sys.exit(1)
        print(f"derivative_design: {output} is up to date")
        return

    output.write_text(text)
    print(f"derivative_design: wrote {output}")


if __name__ == "__main__":
    main()
