#!/usr/bin/env python3
"""Design description of a patched copy."""

import argparse
import json
import pathlib
import sys

PATH_FIELDS = ["spec", "model"]
LIST_FIELDS = ["files", "inc"]
BENCH_LIST_FIELDS = ["files", "inc", "data"]


def rebase(design, root):
    """Return the description with the RTL, bench, specification and model under root, and the cases from there."""
    def under(path):
        return f"{root}/{path}"

    result = dict(design)
    for field in LIST_FIELDS:
        if result.get(field):
            result[field] = [under(path) for path in result[field]]
    for field in PATH_FIELDS:
        if result.get(field):
            result[field] = under(result[field])

    # Bench files and data, and the folder of its cases
    bench = dict(result["bench"])
    for field in BENCH_LIST_FIELDS:
        if bench.get(field):
            bench[field] = [under(path) for path in bench[field]]
    defines = [define for define in bench.get("defines") or [] if not define.startswith("CASES_ROOT=")]
    bench["defines"] = defines + [f'CASES_ROOT="{under("tests/cases")}"']
    result["bench"] = bench

    # The flow and its constraints stay the tree's, since the patched layout is the base's
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of a copy of the project, with its paths from the project's root.")
    parser.add_argument("root", help="the copy's folder, relative to the project's root")
    parser.add_argument("--out", required=True, help="the description to write; left alone where it is unchanged")
    arguments = parser.parse_args()

    # Read the copy's own description
    root = pathlib.PurePosixPath(arguments.root).as_posix().rstrip("/")
    if root.startswith("/") or ".." in root.split("/"):
        print(f"eco_design: {root} is not a folder under the project's root", file=sys.stderr)
        return 1
    source = pathlib.Path(root) / "design.json"
    if not source.is_file():
        print(f"eco_design: {source} not found", file=sys.stderr)
        return 1
    design = json.loads(source.read_text())
    if not design.get("bench"):
        print(f"eco_design: {source} has no bench entry", file=sys.stderr)
        return 1

    # Check that every named file is there
    text = json.dumps(rebase(design, root), indent=2) + "\n"
    result = json.loads(text)
    named = result["files"] + result["bench"]["files"] + [result[field] for field in PATH_FIELDS if result.get(field)]
    missing = [path for path in named if not pathlib.Path(path).exists()]
    if missing:
        print(f"eco_design: not found in the copy: {', '.join(missing)}", file=sys.stderr)
        return 1

    # Write it only where it changed
    out = pathlib.Path(arguments.out)
    if out.is_file() and out.read_text() == text:
        print(f"eco_design: {out} unchanged")
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"eco_design: {out} written, {len(result['files'])} RTL files under {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
