#!/usr/bin/env python3
"""SRAM clock lead check of the final layout."""

import argparse
import pathlib
import re
import sys

# Window of the specification at the slow corner, in ns
LEAD_MIN = 0.85
LEAD_MAX = 1.2

HEADER = "SRAM clock lead over the capture registers at the slow corner, final layout"
DATABASE_LINE = re.compile(r"^Database (\S+)$")
SRAM_LINE = re.compile(r"^\s+(\S+)\s+(-?\d+\.\d+) ns\s+(\d+) capture registers$")
LEAST_LINE = re.compile(r"^Least lead (-?\d+\.\d+) ns at (\S+)$")
LARGEST_LINE = re.compile(r"^Largest lead (-?\d+\.\d+) ns at (\S+)$")
COUNT_LINE = re.compile(r"^SRAMs (\d+)$")

# Tolerance of the summary lines against the SRAM lines, half the last printed digit
ROUNDING = 0.00005


class LeadError(Exception):
    """A report or layout that the check can't read."""


def say(message):
    print(f"sram_leads: {message}", flush=True)


def plain(name):
    """An instance name without the escapes that DEF and the database put before brackets."""
    return name.replace("\\", "")


def def_srams(path, macros):
    """Instances of the SRAM masters in a DEF's COMPONENTS section."""
    if not path.is_file():
        raise LeadError(f"DEF {path} not found")
    found = {}
    inside = False
    statement = ""
    with open(path, errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                if len(words) >= 2 and words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                raise LeadError(f"{path}: unparsed component {' '.join(parts[:4])!r}")
            if parts[2] in macros:
                found[plain(parts[1])] = parts[2]
    if not inside:
        raise LeadError(f"{path}: no COMPONENTS section")
    return found


def read_report(path):
    """SRAM leads and summary of the report: ({instance: (lead, registers)}, summary)."""
    if not path.is_file():
        raise LeadError(f"report {path} not found")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise LeadError(f"report {path} is empty")
    if lines[0] != HEADER:
        raise LeadError(f"{path}:1: not an SRAM lead report: {lines[0]!r}")
    leads = {}
    summary = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        sram = SRAM_LINE.match(line)
        least = LEAST_LINE.match(line)
        largest = LARGEST_LINE.match(line)
        count = COUNT_LINE.match(line)
        if sram:
            name = plain(sram.group(1))
            if name in leads:
                raise LeadError(f"{path}:{number}: {name} stands twice")
            leads[name] = (float(sram.group(2)), int(sram.group(3)))
        elif least:
            summary["least"] = (float(least.group(1)), plain(least.group(2)))
        elif largest:
            summary["largest"] = (float(largest.group(1)), plain(largest.group(2)))
        elif count:
            summary["count"] = int(count.group(1))
        elif DATABASE_LINE.match(line):
            summary["database"] = DATABASE_LINE.match(line).group(1)
        else:
            raise LeadError(f"{path}:{number}: unparsed line {line.strip()!r}")
    missing = [key for key in ("database", "least", "largest", "count") if key not in summary]
    if missing:
        raise LeadError(f"{path}: no {', '.join(missing)} line, so the report is cut short")
    if not leads:
        raise LeadError(f"{path} holds no SRAM lines")
    return leads, summary


def check_summary(leads, summary):
    """Hold the summary lines to the SRAM lines, which a report cut or edited by hand breaks."""
    faults = []
    if summary["count"] != len(leads):
        faults.append(f"the report counts {summary['count']} SRAMs and lists {len(leads)}")
    for key, pick in (("least", min), ("largest", max)):
        lead, name = summary[key]
        expected = pick(value for value, _ in leads.values())
        if abs(lead - expected) > ROUNDING or name not in leads or abs(leads[name][0] - lead) > ROUNDING:
            faults.append(f"the {key} lead {lead:.4f} ns at {name} does not match the SRAM lines ({expected:.4f} ns)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judge the SRAM clock leads of the final layout against their window.")
    parser.add_argument("report", type=pathlib.Path, help="the report of scripts/sram_leads.tcl")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="the final DEF, which names the SRAMs")
    parser.add_argument("--macro", action="append", required=True, help="an SRAM master, once for each")
    parser.add_argument("--min", type=float, default=LEAD_MIN, help="least lead, in ns")
    parser.add_argument("--max", type=float, default=LEAD_MAX, help="largest lead, in ns")
    arguments = parser.parse_args()

    # Read the SRAMs of the layout and the measured leads
    try:
        say(f"reading {arguments.def_file}")
        expected = def_srams(arguments.def_file, set(arguments.macro))
        if not expected:
            raise LeadError(f"{arguments.def_file} holds no instance of {', '.join(arguments.macro)}")
        say(f"{len(expected)} SRAMs in the layout")
        say(f"reading {arguments.report}")
        leads, summary = read_report(arguments.report)
    except LeadError as error:
        say(f"FAIL {error}")
        return 1

    # Judge each SRAM against the window
    faults = check_summary(leads, summary)
    for name in sorted(expected):
        if name not in leads:
            faults.append(f"{name} has no lead in the report")
            continue
        lead, registers = leads[name]
        inside = arguments.min <= lead <= arguments.max and registers > 0
        say(f"{'PASS' if inside else 'FAIL'} {name} leads by {lead:.4f} ns, {registers} capture registers")
        if registers == 0:
            faults.append(f"{name} has no capture register")
        elif not inside:
            faults.append(f"{name} leads by {lead:.4f} ns, outside {arguments.min:.2f} to {arguments.max:.2f} ns")
    for name in sorted(set(leads) - set(expected)):
        faults.append(f"{name} stands in the report but is no SRAM of the layout")

    # Give the verdict
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults")
        return 1
    least = min(lead for lead, _ in leads.values())
    largest = max(lead for lead, _ in leads.values())
    say(f"PASS {len(leads)} SRAMs lead by {least:.4f} to {largest:.4f} ns, inside {arguments.min:.2f} to {arguments.max:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
