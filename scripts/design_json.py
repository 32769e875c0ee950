#!/usr/bin/env python3
"""Design description for make: design.json for release 1.3's part, or the file that DESIGN_JSON names."""

import argparse
import json
import os
import pathlib
import sys

# The RTL's unit count where the description defines none (rtl/hodder_gtl.sv)
UNITS_DEFINE = "GTL_NUM_UNITS"
DEFAULT_UNITS = 16


def description_path():
    """The description that make's DESIGN_JSON names, else design.json."""
    return pathlib.Path(os.environ.get("DESIGN_JSON") or "design.json")


def load(path=None):
    """Read the description, or None where the project has none yet."""
    path = path or description_path()
    if not path.is_file():
        return None
    return json.loads(path.read_text())


def defines(design):
    """The description's defines as NAME=VALUE words, from a table or a list."""
    given = (design or {}).get("defines") or {}
    if isinstance(given, dict):
        return [f"{name}={value}" for name, value in given.items()]
    return [str(word) for word in given]


def units(design):
    """The unit count that the description's define gives the top's parameter default."""
    for word in defines(design):
        name, _, value = word.partition("=")
        if name == UNITS_DEFINE:
            return int(value)
    return DEFAULT_UNITS


def main():
    parser = argparse.ArgumentParser(description="Print one field of the design description for make, one word a line.")
    parser.add_argument("field", choices=["files", "bench-top", "bench-files", "plusargs", "defines", "units", "path"])
    parser.add_argument("--design", help="the description (default: DESIGN_JSON, else design.json)")
    arguments = parser.parse_args()
    path = pathlib.Path(arguments.design) if arguments.design else description_path()
    design = load(path)

    if arguments.field == "path":
        print(path)
        return 0

    # A named description must exist
    if design is None and (arguments.design or os.environ.get("DESIGN_JSON")):
        print(f"design_json: {path} not found", file=sys.stderr)
        return 1

    # List the RTL, from the description or from rtl/
    if arguments.field == "files":
        if design is None:
            names = sorted(str(name) for name in pathlib.Path("rtl").glob("*.sv"))
        else:
            names = design["files"]
        if not names:
            print("design_json: no RTL files found", file=sys.stderr)
            return 1
        print("\n".join(names))
        return 0

    # Defines and the unit count they give
    if arguments.field == "defines":
        print("\n".join(defines(design)))
        return 0
    if arguments.field == "units":
        print(units(design))
        return 0

    # Everything about the bench needs the description
    if design is None or not design.get("bench"):
        print(f"design_json: {path} has no bench entry yet", file=sys.stderr)
        return 1
    bench = design["bench"]

    # Print the bench's top, files or runs
    if arguments.field == "bench-top":
        print(bench["top"])
    elif arguments.field == "bench-files":
        print("\n".join(bench["files"]))
    else:
        print("\n".join(bench["plusargs"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
