#!/usr/bin/env python3
"""Bench run verdict."""

import argparse
import pathlib
import re
import sys

FAILURE = re.compile(r"BENCH FAIL|^%Error|^ERROR:|Assertion failed")
# The main bench prints the unit count once it has read INFO
UNITS_LINE = re.compile(r"^bench: NUM_UNITS (\d+),")


def unit_problem(lines, expected):
    """Why the run's unit count is not the expected one, or None where it is."""
    reported = [int(match.group(1)) for match in map(UNITS_LINE.match, lines) if match]
    if not reported:
        return f"no 'bench: NUM_UNITS' line, so the design's unit count is unknown (expected {expected})"
    wrong = [units for units in reported if units != expected]
    if wrong:
        return f"the design reports NUM_UNITS {wrong[0]}, expected {expected}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Pass a bench run's log only where the bench passed.")
    parser.add_argument("log", type=pathlib.Path, help="the run's log")
    parser.add_argument("--units", type=int, help="the unit count that the bench must report from INFO")
    arguments = parser.parse_args()
    log = arguments.log
    lines = log.read_text(errors="replace").splitlines()
    reasons = []

    # Check the unit count that the design reported
    if arguments.units is not None:
        problem = unit_problem(lines, arguments.units)
        if problem:
            reasons.append(problem)

    # Fail on any failure line
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        reasons.append(failures[0].strip())

    # Pass only where the bench's last verdict line says so
    verdicts = [line.strip() for line in lines if line.strip().startswith("BENCH ")]
    if not failures and (not verdicts or verdicts[-1] != "BENCH PASS"):
        reasons.append("no closing BENCH PASS")

    if reasons:
        for reason in reasons:
            print(f"bench: {log.name} FAILED: {reason}")
        return 1

    # Show the figures that the run printed
    for line in lines:
        if line.startswith("FIGURE "):
            print(f"bench: {line.strip()}")
    if arguments.units is not None:
        print(f"bench: NUM_UNITS {arguments.units} as expected")
    print(f"bench: {log.name} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
