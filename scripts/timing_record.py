#!/usr/bin/env python3
"""Timing figures for a run record."""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

import gate_netlist
from gating_coverage import clock_source

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATH_COUNT = 5
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
RISK_GATE = re.compile(r"^u_cluster\d+\.u_cluster_gate\.u_cell$")
SLOW, TYPICAL, FAST = "slow", "typ", "fast"


class RecordError(Exception):
    """A figure that the run's files don't give."""


def say(message):
    print(f"timing_record: {message}", flush=True)


# Sign-off's files

def corner_folders(run):
    """The mode func's corner folders of a sign-off run, by role."""
    timing = run / "timing" / "func"
    if not timing.is_dir():
        raise RecordError(f"{timing} not found")
    found = {}
    for folder in sorted(timing.iterdir()):
        role = folder.name.split("_")[0]
        if folder.is_dir() and role in (SLOW, TYPICAL, FAST):
            if role in found:
                raise RecordError(f"two {role} corners in {timing}")
            found[role] = folder
    missing = [role for role in (SLOW, TYPICAL, FAST) if role not in found]
    if missing:
        raise RecordError(f"no {', '.join(missing)} corner in {timing}")
    return found


def read_slacks(path):
    """Each endpoint's worst slack from a corner's sta.tsv: {(min_max, check): [(slack, end, start)]}."""
    if not path.is_file():
        raise RecordError(f"{path} not found")
    slacks = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise RecordError(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4])
        except ValueError:
            raise RecordError(f"{path}:{number}: unparsed slack {fields[4]!r}") from None
        slacks[(fields[1], fields[2])].append((slack, fields[5], fields[6]))
    if not slacks:
        raise RecordError(f"{path} holds no slack lines")
    return slacks


ARRIVAL_LINE = re.compile(r"^\s*(?:[-\d.]+\s+){1,6}[\^v]\s+(\S+)\s")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CLOCK_NAME = re.compile(r"clock(?:ed by|)\s+(\S+?)\)?$")


def point(lines, index, label):
    """A start or end point with its description, which may stand on the next line."""
    text = lines[index][len(label):].strip()
    name, _, description = text.partition(" ")
    if not description and index + 1 < len(lines) and lines[index + 1].lstrip().startswith("("):
        description = lines[index + 1].strip()
    return name, description.strip("()")


def read_paths(path):
    """The paths of a full report_checks report, each with its end pin."""
    if not path.is_file():
        raise RecordError(f"{path} not found")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise RecordError(f"{path} holds no paths")
    paths = []
    for begin, end in zip(starts, starts[1:] + [len(lines)]):
        block = lines[begin:end]
        found = {"start": point(block, 0, "Startpoint:")}
        for index, line in enumerate(block):
            if line.startswith("Endpoint:"):
                found["end"] = point(block, index, "Endpoint:")
            elif line.startswith("Path Group:"):
                found["group"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                found["type"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line and "pin" not in found:
                arrivals = [match.group(1) for match in map(ARRIVAL_LINE.match, block[:index]) if match]
                if arrivals:
                    found["pin"] = arrivals[-1]
            elif SLACK_LINE.match(line):
                found["slack"] = float(SLACK_LINE.match(line).group(1))
        missing = [key for key in ("end", "group", "type", "pin", "slack") if key not in found]
        if missing:
            raise RecordError(f"{path}:{begin + 1}: path without {', '.join(missing)}")
        paths.append(found)
    return paths


def clock_of(description):
    """The clock that a point's description names, or '-' for none."""
    match = CLOCK_NAME.search(description)
    return match.group(1) if match else "-"


def worst_paths(slacks, report, checks, min_max):
    """The worst endpoints of the tsv, with group and clocks from the report."""
    rows = sorted(row for check in checks for row in slacks.get((min_max, check), []))
    if len(rows) < PATH_COUNT:
        raise RecordError(f"fewer than {PATH_COUNT} {'/'.join(checks)} endpoints")
    by_pin = {}
    for path in read_paths(report):
        if path["type"] == min_max:
            by_pin.setdefault(path["pin"], path)
    worst = []
    for slack, end, start in rows[:PATH_COUNT]:
        path = by_pin.get(end)
        if path is None or abs(path["slack"] - slack) > 6e-5:
            raise RecordError(f"{report.name} holds no path to {end} with slack {slack:.4f}, so its group needs a timing query")
        worst.append({
            "start": path["start"][0], "end": end, "slack": slack, "group": path["group"],
            "launch": clock_of(path["start"][1]), "capture": clock_of(path["end"][1]),
        })
    return worst


def signoff_inputs(folder):
    """Libraries and parasitics that sign-off's timing run of a corner read, and the constraints that it held."""
    script = folder / "sta.tcl"
    if not script.is_file():
        raise RecordError(f"{script} not found")
    text = script.read_text()
    found = {}
    for key in ("libs", "spef"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise RecordError(f"{script}: no {key} setting")
        value = match.group(1).strip()
        found[key] = re.findall(r'"([^"]*)"', value) if value.startswith("[list") else [value.strip('"')]
    if not found["spef"][0]:
        raise RecordError(f"{script}: the corner was timed without parasitics")
    found["sdc"] = [str(folder / "effective.sdc")]
    for path in found["libs"] + found["spef"] + found["sdc"]:
        if not pathlib.Path(path).is_file():
            raise RecordError(f"{path}, which sign-off read, is gone")
    return found


# Clock gates

def gate_levels(netlist, libraries):
    """Each clock gate's root clock port and level (1 on the root clock, 2 behind one gate...)."""
    library = gate_netlist.read_liberty(libraries)
    design = gate_netlist.read_verilog(netlist)
    design.connect(library)
    gates = {name: pins for name, (cell, pins) in design.instances.items() if cell == CLOCK_GATE_CELL}
    if not gates:
        raise RecordError(f"{netlist} holds no {CLOCK_GATE_CELL}")
    clock_pin = library[CLOCK_GATE_CELL].gate_clock_pin
    memo = {}
    levels = {}
    for name, pins in gates.items():
        if clock_pin not in pins:
            raise RecordError(f"gate {name} has nothing on {clock_pin}")
        try:
            port, between, _ = clock_source(design, library, pins[clock_pin], memo)
        except gate_netlist.NetlistError as error:
            raise RecordError(f"gate {name}: {error}") from None
        levels[name] = (port, between + 1)
    return levels


def gate_slacks(levels, setup, hold):
    """Worst enable slack by clock and level, and of the cluster gates."""
    def enable_slack(rows, gate):
        found = [row[0] for row in rows if row[1] == f"{gate}/GATE"]
        if not found:
            raise RecordError(f"no slack on {gate}/GATE")
        return min(found)

    setup_rows = setup[("max", "setup")]
    hold_rows = hold[("min", "hold")]
    table = collections.defaultdict(lambda: {"gates": 0, "setup": None, "hold": None})
    risk = {"gates": 0, "setup": None, "hold": None}
    for gate, (port, level) in sorted(levels.items()):
        figures = (enable_slack(setup_rows, gate), enable_slack(hold_rows, gate))
        entries = [table[(port, level)]] + ([risk] if RISK_GATE.match(gate) else [])
        for entry in entries:
            entry["gates"] += 1
            for key, slack in zip(("setup", "hold"), figures):
                if entry[key] is None or slack < entry[key][0]:
                    entry[key] = (slack, gate)
    if risk["gates"] == 0:
        raise RecordError("no cluster gate (u_clusterN.u_cluster_gate) among the clock gates")
    return dict(sorted(table.items())), risk


# Scan enable slew, which sign-off's reports give only for the worst pin of the design

SLEW_TCL = r"""# Slew on the scan enable tree
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
foreach file $sdcs { read_sdc $file }

# Lift the case analysis, under which the enable carries no transition
unset_case_analysis [get_ports scan_en]

# Walk the tree through buffers and inverters
set walk [open $walk_file w]
set nets [list [get_nets scan_en]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    puts $walk "net [get_full_name $net]"
    foreach pin [get_pins -of_objects $net] {
        puts $walk "pin [get_full_name $pin]"
        if {[get_property $pin direction] ne "input"} { continue }
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
}
close $walk

# Report every pin's slew against its limit
file delete $report_file
foreach net $nets {
    report_check_types -max_slew -verbose -net $net -max_count 1000000 -digits 4 >> $report_file
}
puts "scan_en tree: [llength $nets] nets"
"""


def lef_files(arguments):
    """Technology, cell and SRAM LEFs."""
    if arguments.lef:
        return arguments.lef
    paths = [gate_netlist.PLATFORM_DIR / "lef" / "sg13g2_tech.lef", gate_netlist.PLATFORM_DIR / "lef" / "sg13g2_stdcell.lef"]
    for macro in gate_netlist.MACROS:
        candidates = [gate_netlist.PLATFORM_DIR / "lef" / f"{macro}.lef", gate_netlist.KIT / "sg13g2_sram" / "lef" / f"{macro}.lef"]
        paths.append(next((path for path in candidates if path.is_file()), candidates[-1]))
    return [str(path) for path in paths]


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def retime_slew(corner, folder, def_file, lefs, work, openroad):
    """Run the slew query of one corner and read its report."""
    inputs = signoff_inputs(folder)
    script = work / f"scan_en_{corner}.tcl"
    walk_file = work / f"scan_en_{corner}.walk"
    report_file = work / f"scan_en_{corner}.rpt"
    settings = [
        f"set lefs {tcl_list(lefs)}", f"set libs {tcl_list(inputs['libs'])}", f"set def_file {{{def_file}}}",
        f"set spef {{{inputs['spef'][0]}}}", f"set sdcs {tcl_list(inputs['sdc'])}",
        f"set walk_file {{{walk_file}}}", f"set report_file {{{report_file}}}",
    ]
    script.write_text("\n".join(settings) + "\n\n" + SLEW_TCL)
    log = work / f"scan_en_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not report_file.is_file() or not walk_file.is_file():
        raise RecordError(f"the slew query at {corner} failed (exit {result.returncode}, see {log})")
    return read_slew_report(corner, walk_file, report_file)


SLEW_BLOCK = re.compile(r"^Pin (\S+) [\^v]\nmax slew\s+(\S+)\nslew\s+(\S+)\n-+\nSlack\s+(\S+) \((MET|VIOLATED)\)$", re.M)


def read_slew_report(corner, walk_file, report_file):
    """The worst pin of the tree by slack, and its largest slew."""
    pins = [line[4:] for line in walk_file.read_text().splitlines() if line.startswith("pin ")]
    text = report_file.read_text()
    checked = {}
    for match in SLEW_BLOCK.finditer(text):
        checked[match.group(1)] = (float(match.group(3)), float(match.group(2)), float(match.group(4)))
    leftover = SLEW_BLOCK.sub("", text)
    leftover = [line for line in leftover.splitlines() if line.strip() and line.strip() != "max slew"]
    if leftover:
        raise RecordError(f"{report_file}: unparsed line {leftover[0]!r}")
    unchecked = [pin for pin in pins if pin not in checked]
    if not pins or unchecked:
        raise RecordError(f"{report_file}: no slew check on {len(unchecked)} of {len(pins)} scan_en tree pins, such as {unchecked[:3]}")
    worst = min(checked, key=lambda pin: checked[pin][2])
    largest = max(checked, key=lambda pin: checked[pin][0])
    return {"pins": len(pins), "worst": (worst, *checked[worst]), "largest": (largest, *checked[largest])}


# Output

def rst_table(headers, rows):
    """A reStructuredText simple table."""
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def path_rows(paths):
    return [[path["start"], path["end"], f"{path['slack']:.3f}", path["group"], f"{path['launch']} to {path['capture']}"] for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Timing figures of a sign-off run for its run record.")
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run folder (BUILD/signoff/full)")
    parser.add_argument("--name", required=True, help="name of the run, as the record gives it")
    parser.add_argument("--rst", type=pathlib.Path, required=True, help="reStructuredText excerpt to write")
    parser.add_argument("--netlist", type=pathlib.Path, help="final netlist (default: the run's layout/final.v)")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="final DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", help="a LEF file (default: the kit's technology, cell and SRAM LEFs)")
    parser.add_argument("--lib", action="append", help="a Liberty file for the netlist's pin directions (default: the kit's slow views)")
    parser.add_argument("--threads", type=int, default=4, help="slew queries run at once")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()

    run = arguments.run.resolve()
    # Take the layout that sign-off judged, which stays with the run when the build goes on
    netlist = arguments.netlist or run / "layout" / "final.v"
    def_file = (arguments.def_file or run / "layout" / "final.def").resolve()
    work = arguments.rst.resolve().parent / f"{arguments.rst.stem}_queries"
    lines = []
    try:
        if not (run / "report.json").is_file():
            raise RecordError(f"{run} holds no report.json, so it is not a sign-off run")
        folders = corner_folders(run)
        say(f"reading {run}")

        # Worst setup and hold paths
        slacks = {role: read_slacks(folders[role] / "sta.tsv") for role in (SLOW, FAST)}
        setup = worst_paths(slacks[SLOW], folders[SLOW] / "setup.rpt", ("setup", "output setup"), "max")
        hold = worst_paths(slacks[FAST], folders[FAST] / "hold.rpt", ("hold", "output hold"), "min")
        say(f"worst setup {setup[0]['slack']:.3f} ns at {folders[SLOW].name}, worst hold {hold[0]['slack']:.3f} ns at {folders[FAST].name}")

        # Clock gate enables by level
        if not netlist.is_file():
            raise RecordError(f"netlist {netlist} not found")
        say(f"tracing the clock gates of {netlist}")
        try:
            levels = gate_levels(netlist, arguments.lib or gate_netlist.default_libraries())
        except gate_netlist.NetlistError as error:
            raise RecordError(str(error)) from None
        table, risk = gate_slacks(levels, slacks[SLOW], slacks[FAST])
        say(f"{len(levels)} clock gates in {len(table)} clock and level groups")

        # Scan enable slew at every corner
        if not def_file.is_file():
            raise RecordError(f"DEF {def_file} not found")
        work.mkdir(parents=True, exist_ok=True)
        lefs = lef_files(arguments)
        say(f"re-timing {def_file.name} with sign-off's parasitics for the scan_en slew, in {work}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            jobs = {role: pool.submit(retime_slew, folders[role].name, folders[role], def_file, lefs, work, arguments.openroad)
                    for role in (SLOW, TYPICAL, FAST)}
            slews = {role: job.result() for role, job in jobs.items()}
    except RecordError as error:
        say(f"ERROR {error}")
        say("FAIL a figure could not be found")
        return 1

    # Write the excerpt
    title = f"Timing of run {arguments.name}"
    lines += [title, "-" * len(title), ""]
    lines += [f"Figures from the sign-off run in ``{run.name}`` (``report.json``, and ``timing/func/CORNER/sta.tsv``, ``setup.rpt`` and ``hold.rpt``), "
              f"mode func, with the gate levels traced in the final netlist. Slacks are in ns.", ""]
    lines += [f"Worst setup paths at {folders[SLOW].name}:", ""]
    lines += rst_table(["Startpoint", "Endpoint", "Slack", "Path group", "Clocks"], path_rows(setup)) + [""]
    lines += [f"Worst hold paths at {folders[FAST].name}:", ""]
    lines += rst_table(["Startpoint", "Endpoint", "Slack", "Path group", "Clocks"], path_rows(hold)) + [""]
    lines += [f"Clock gate enables (GATE pins of {CLOCK_GATE_CELL}). Level 1 gates sit on the root clock, level 2 gates behind one gate. "
              f"Setup is at {folders[SLOW].name}, hold at {folders[FAST].name}.", ""]
    gate_rows = []
    for (port, level), entry in table.items():
        gate_rows.append([port, level, entry["gates"], f"{entry['setup'][0]:.3f}", entry["setup"][1], f"{entry['hold'][0]:.3f}", entry["hold"][1]])
    gate_rows.append(["core_clk", "cluster gates", risk["gates"], f"{risk['setup'][0]:.3f}", risk["setup"][1], f"{risk['hold'][0]:.3f}", risk["hold"][1]])
    lines += rst_table(["Clock", "Level", "Gates", "Setup", "Worst setup gate", "Hold", "Worst hold gate"], gate_rows) + [""]
    lines += ["Slew of scan_en on its buffer tree. Sign-off's reports give the slew of the design's worst pin only, and the enable "
              "is held constant in both modes, so the final DEF was re-timed for this query with sign-off's parasitics, libraries and "
              "functional constraints as its timer held them (effective.sdc), less the case analysis on scan_en. Times are in ns.", ""]
    slew_rows = []
    for role in (SLOW, TYPICAL, FAST):
        figures = slews[role]
        pin, slew, limit, slack = figures["worst"]
        slew_rows.append([folders[role].name, figures["pins"], pin, f"{slew:.3f}", f"{limit:.3f}", f"{slack:.3f}", f"{figures['largest'][1]:.3f}"])
    lines += rst_table(["Corner", "Pins", "Worst pin", "Slew", "Limit", "Slack", "Largest slew"], slew_rows) + [""]

    text = "\n".join(lines)
    print(text)
    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text(text)
    say(f"wrote {arguments.rst}")
    say("PASS every figure found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
