#!/usr/bin/env python3
"""Register load table of the clusters.

Reads the lines that the load monitor (tb/load_monitor.sv) prints at the end of a bench run and writes them as a
reStructuredText table for each cluster: per register group its flops, loads, reads and the flop loads that nothing
reads. The table is generated, so it names this script and the log it came from.
"""

import argparse
import collections
import pathlib
import re
import sys

BEGIN = re.compile(r"^load: begin (\S+) units (\d+) cycles (\d+) rows (\d+)$")
DEFINE = re.compile(r"^load: define (\w+) \| (.+?) \| (.+)$")
ROW = re.compile(r"^load: row (\S+) (\w+) (\d+) flops (\d+) loads (\d+) reads (\d+)$")
END = re.compile(r"^load: end (\S+) unresolved (\d+)$")
WINDOW = re.compile(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$")
PERIOD = re.compile(r"^bench: core_clk period ([0-9.]+) ns$")


class ReportError(Exception):
    """The log can't give a complete table."""


class Cluster:
    """The counts of one cluster's monitor."""

    def __init__(self, path, units, cycles, rows):
        self.path = path
        self.units = units
        self.cycles = cycles
        self.declared_rows = rows
        self.rows = []
        self.unresolved = None

    @property
    def name(self):
        """The cluster instance, without the monitor's own name."""
        parts = self.path.split(".")
        return parts[-2] if len(parts) > 1 else parts[0]


def parse(lines):
    """Read every monitor line, failing on one that doesn't parse or comes out of order."""
    clusters = []
    definitions = {}
    current = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line.startswith("load:"):
            continue
        begin, define, row, end = BEGIN.match(line), DEFINE.match(line), ROW.match(line), END.match(line)
        if begin:
            if current is not None:
                raise ReportError(f"line {number}: a new cluster begins before {current.path} ended")
            current = Cluster(begin.group(1), *(int(begin.group(index)) for index in (2, 3, 4)))
        elif define:
            kind, group, rule = define.groups()
            if kind in definitions and definitions[kind] != (group, rule):
                raise ReportError(f"line {number}: kind {kind} is defined twice in different words")
            definitions[kind] = (group, rule)
        elif row:
            if current is None or row.group(1) != current.path:
                raise ReportError(f"line {number}: a row outside its cluster's begin and end: {line}")
            kind = row.group(2)
            instance, flops, loads, reads = (int(row.group(index)) for index in (3, 4, 5, 6))
            if reads > loads:
                raise ReportError(f"line {number}: {kind} {instance} has more reads ({reads}) than loads ({loads})")
            current.rows.append((kind, instance, flops, loads, reads))
        elif end:
            if current is None or end.group(1) != current.path:
                raise ReportError(f"line {number}: an end without its begin: {line}")
            current.unresolved = int(end.group(2))
            clusters.append(current)
            current = None
        else:
            raise ReportError(f"line {number}: unparsed monitor line: {line}")
    if current is not None:
        raise ReportError(f"the log ends inside the counts of {current.path}")
    return clusters, definitions


def check(clusters, definitions, expected_clusters, expected_units):
    """Fail unless every cluster reported every row of a run that counted something."""
    if len(clusters) != expected_clusters:
        raise ReportError(f"{len(clusters)} clusters reported their loads, expected {expected_clusters}")
    units = sum(cluster.units for cluster in clusters)
    if expected_units is not None and units != expected_units:
        raise ReportError(f"the clusters hold {units} units, expected {expected_units}")
    for cluster in clusters:
        if len(cluster.rows) != cluster.declared_rows:
            raise ReportError(f"{cluster.path} printed {len(cluster.rows)} rows of {cluster.declared_rows}")
        if cluster.cycles == 0:
            raise ReportError(f"{cluster.path} counted no cycle, so the run bit was never set")
        if cluster.unresolved:
            raise ReportError(f"{cluster.path} ended with {cluster.unresolved} loads whose readers had not come")
        for kind, *_ in cluster.rows:
            if kind not in definitions:
                raise ReportError(f"{cluster.path} has rows of kind {kind} without a definition")


def window_cycles(lines):
    """Cycles of the power check's measurement window, where the run printed one."""
    window = {}
    period = None
    for line in lines:
        found = WINDOW.match(line.strip())
        if found:
            window[found.group(1)] = float(found.group(2))
        found = PERIOD.match(line.strip())
        if found:
            period = float(found.group(1))
    if len(window) != 2 or period is None:
        return None
    return round((window["window_end_ns"] - window["window_start_ns"]) / period)


def summarize(cluster):
    """Sum each kind's instances: flops per instance, instances, loads, reads and unread flop loads."""
    kinds = collections.OrderedDict()
    for kind, _, flops, loads, reads in cluster.rows:
        entry = kinds.setdefault(kind, {"flops": flops, "instances": 0, "loads": 0, "reads": 0, "unread": 0,
                                        "flop_loads": 0})
        entry["instances"] += 1
        entry["loads"] += loads
        entry["reads"] += reads
        entry["unread"] += flops * (loads - reads)
        entry["flop_loads"] += flops * loads
    return kinds


def table(cluster, definitions):
    """One cluster's list table."""
    kinds = summarize(cluster)
    lines = [
        f".. list-table:: Register loads of {cluster.name}, {cluster.units} units, over {cluster.cycles} cycles",
        "   :header-rows: 1",
        "",
        "   * - Gate and registers",
        "     - Flops",
        "     - Loads",
        "     - Reads",
        "     - Reads/loads",
        "     - Flops x unread loads",
        "     - Read where",
    ]
    total_flops = total_loads = total_unread = 0
    for kind, entry in kinds.items():
        group, rule = definitions[kind]
        flops = entry["flops"] * entry["instances"]
        if entry["instances"] > 1:
            flops_text = f"{flops} ({entry['instances']} x {entry['flops']})"
        else:
            flops_text = str(flops)
        ratio = f"{entry['reads'] / entry['loads']:.3f}" if entry["loads"] else "no load"
        lines += [
            f"   * - {group}",
            f"     - {flops_text}",
            f"     - {entry['loads']}",
            f"     - {entry['reads']}",
            f"     - {ratio}",
            f"     - {entry['unread']}",
            f"     - {rule}",
        ]
        total_flops += flops
        total_loads += entry["flop_loads"]
        total_unread += entry["unread"]
    lines += [
        "   * - All groups (flop loads)",
        f"     - {total_flops}",
        f"     - {total_loads}",
        f"     - {total_loads - total_unread}",
        f"     - {(total_loads - total_unread) / total_loads:.3f}" if total_loads else "     - no load",
        f"     - {total_unread}",
        "     - flop loads, each group's flops times its loads",
        "",
    ]
    return lines, total_flops, total_loads, total_unread


def main():
    parser = argparse.ArgumentParser(description="Turn the load monitor's lines of a bench run into tables.")
    parser.add_argument("log", type=pathlib.Path, help="the bench run's log")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="the reStructuredText file to write")
    parser.add_argument("--clusters", type=int, default=2, help="clusters that must report (default 2)")
    parser.add_argument("--units", type=int, help="units that the clusters must hold together")
    arguments = parser.parse_args()

    try:
        if not arguments.log.is_file():
            raise ReportError(f"no log {arguments.log}")
        lines = arguments.log.read_text(errors="replace").splitlines()
        print(f"load report: reading {arguments.log}")
        clusters, definitions = parse(lines)
        check(clusters, definitions, arguments.clusters, arguments.units)
    except ReportError as error:
        print(f"load report: FAILED: {error}")
        return 1

    # Write the tables, and show each cluster's totals
    window = window_cycles(lines)
    text = [
        ".. Generated by scripts/load_report.py from the load monitor's lines in",
        f"   {arguments.log.name}; do not edit.",
        "",
    ]
    for cluster in clusters:
        body, flops, flop_loads, unread = table(cluster, definitions)
        text += body
        print(f"load report: {cluster.name}: {flops} flops, {flop_loads} flop loads over {cluster.cycles} cycles, "
              f"{unread} of them unread ({100.0 * unread / max(1, flop_loads):.1f}%)")
        for kind, entry in summarize(cluster).items():
            if entry["unread"]:
                print(f"load report: {cluster.name}: {kind}: {entry['loads'] - entry['reads']} of {entry['loads']} "
                      f"loads unread, {entry['unread']} flop loads")
    if window is not None:
        counted = min(cluster.cycles for cluster in clusters)
        if window > counted:
            print(f"load report: FAILED: the power check's window of {window} cycles is longer than the {counted} "
                  "counted ones")
            return 1
        print(f"load report: the power check's window is {window} cycles of this run, and the monitors counted "
              f"{counted} with the run bit set")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))
    print(f"load report: table in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
