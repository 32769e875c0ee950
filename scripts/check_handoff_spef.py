#!/usr/bin/env python3
"""SPEF view against the final DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="The one SPEF must say that it serves every corner, and hold a "
                                                 "parasitic network for every routed signal net of the final DEF.")
    parser.add_argument("spef")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    failures = []

    # Header comment and design name
    with open(arguments.spef) as stream:
        head = [next(stream, "") for _ in range(20)]
    comments = " ".join(line for line in head if line.startswith("//"))
    if not all(corner in comments for corner in ("slow", "typ", "fast")) or "every corner" not in comments:
        failures.append("the header does not say that the one extraction serves every corner")

    # Nets with a D_NET, by name through the name map
    names = {}
    nets = set()
    with open(arguments.spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and re.match(r"\*\d+ ", line):
                key, name = line.split()
                names[key] = name

    # Routed signal nets of the DEF: those with a wire and more than one connection
    routed = set()
    with open(arguments.def_file) as stream:
        inside = False
        entry = ""
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                entry += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)", entry)
                    if match and "+ ROUTED" in entry and entry.count("(") >= 4:
                        routed.add(match.group(1).replace("\\", ""))
                    entry = ""
    missing = sorted(routed - nets)
    print(f"check_spef: {len(nets)} nets in the SPEF, {len(routed)} routed nets in the DEF, {len(missing)} of them missing")
    if not routed or missing:
        failures.append(f"routed nets without parasitics: {missing[:5]}")
    for failure in failures:
        print(f"check_spef: {failure}")
    print(f"check_spef: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
