#!/usr/bin/env python3
"""Idle and partial power ratios."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
SIMULATOR = ROOT / "tools" / "power_sim.sh"
HARNESS = SCRIPTS / "power_dump.sv"
HARNESS_TOP = "power_dump"
SCOPE = "power_dump/bench/dut"
WORKLOADS = ("workload", "idle", "partial")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
# The bench prints the unit count once it has read INFO
UNITS_LINE = re.compile(r"^bench: NUM_UNITS (\d+),")


class CannotRun(Exception):
    """A step that could not run, which fails the check."""


def log(message):
    print(f"power: {message}", flush=True)


def add_view_arguments(parser):
    """Arguments for the layout, its views and its parasitics, shared with the IR map."""
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed layout (DEF)")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in order")
    parser.add_argument("--cell-liberty", required=True, help="standard cells' Liberty at the typical corner")
    parser.add_argument("--macro-liberty", action="append", default=[], help="an SRAM's Liberty at the typical corner")
    parser.add_argument("--spef", help="parasitics to read in place of extraction or estimates")
    parser.add_argument("--rcx-rules", required=True, help="the kit's extraction rules, for a routed layout")
    parser.add_argument("--wire-rc", required=True, help="the kit's wire RC file, for estimates on a placed layout")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="threads in all (default 4)")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0,
                        help="least share of pins that the activity must cover (default 95)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power of the workload, idle and partial bench runs "
                                     "on the layout's netlist, and the ratios of idle and partial to full load.")
    add_view_arguments(parser)
    parser.add_argument("--netlist", help="netlist of the layout (default: written from the DEF)")
    parser.add_argument("--clock", default="core_clk", help="clock whose SDC period the bench runs at")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or kit cell")
    parser.add_argument("--define", action="append", default=[], help="macro definition for the models")
    parser.add_argument("--bench", action="append", required=True, help="bench source file")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd(),
                        help="project root, from which the bench runs (default: here)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--units", type=int, help="unit count that every run's INFO must report (default: not checked)")
    parser.add_argument("--idle-max-pct", type=float, default=15.0, help="idle limit in %% of full load")
    parser.add_argument("--partial-max-pct", type=float, default=55.0, help="partial limit in %% of full load")
    parser.add_argument("--activity-dir", type=pathlib.Path,
                        help="folder of windowed activity (default: BUILD/activity)")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--reuse-activity", action="store_true",
                      help="judge the activity already in the activity folder, without simulating")
    mode.add_argument("--activity-only", action="store_true", help="simulate and cut the activity, then stop")
    return parser.parse_args()


def require_files(paths):
    """Fail where an input is missing."""
    for path in paths:
        if path and not pathlib.Path(path).is_file():
            raise CannotRun(f"missing input {path}")


def clock_period(sdc, clock):
    """The clock's period as the SDC creates it."""
    text = pathlib.Path(sdc).read_text()
    for line in text.splitlines():
        if line.lstrip().startswith("create_clock") and re.search(rf"-name\s+{re.escape(clock)}\b", line):
            found = re.search(r"-period\s+([0-9.]+)", line)
            if found:
                return float(found.group(1))
            raise CannotRun(f"the period of {clock} in {sdc} is not a number: {line.strip()}")
    raise CannotRun(f"{sdc} creates no clock {clock}")


def supply_voltage(liberty):
    """The nominal supply of a Liberty file."""
    with open(liberty, errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if found:
                return float(found.group(1))
    raise CannotRun(f"{liberty} states no nom_voltage")


def run_openroad(script, environment, log_path, threads):
    """Run one OpenROAD session and keep its log, failing on an error."""
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(script)]
    env = dict(os.environ, **environment)
    with open(log_path, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    text = pathlib.Path(log_path).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise CannotRun(f"{script.name} failed ({detail}), see {log_path}")
    return text


def view_environment(arguments, spef):
    """Environment of a session that reads the layout, its views and its parasitics."""
    liberty = [arguments.cell_liberty] + arguments.macro_liberty
    return {
        "POWER_THREADS": "1",
        "POWER_LIBERTY": " ".join(str(pathlib.Path(path).resolve()) for path in liberty),
        "POWER_LEFS": " ".join(str(pathlib.Path(path).resolve()) for path in arguments.lef),
        "POWER_DEF": str(pathlib.Path(arguments.layout).resolve()),
        "POWER_SDC": str(pathlib.Path(arguments.sdc).resolve()),
        "POWER_SPEF": str(spef) if spef else "",
        "POWER_WIRE_RC": str(pathlib.Path(arguments.wire_rc).resolve()),
    }


def prepare_layout(arguments, write_netlist):
    """Write the netlist if asked, and find the parasitics: given, extracted or estimated."""
    folder = arguments.build / "prepare"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "hodder_gtl.v" if write_netlist else None
    spef = folder / "layout.spef"
    for stale in (netlist, spef):
        if stale and stale.exists():
            stale.unlink()
    environment = {
        "POWER_THREADS": str(arguments.threads),
        "POWER_LEFS": " ".join(str(pathlib.Path(path).resolve()) for path in arguments.lef),
        "POWER_DEF": str(pathlib.Path(arguments.layout).resolve()),
        "POWER_NETLIST_OUT": str(netlist) if netlist else "",
        "POWER_SPEF_OUT": "" if arguments.spef else str(spef),
        "POWER_RCX_RULES": str(pathlib.Path(arguments.rcx_rules).resolve()),
    }
    text = run_openroad(SCRIPTS / "power_prepare.tcl", environment, folder / "prepare.log", arguments.threads)
    counted = re.search(r"power: (\d+) of (\d+) signal nets are routed", text)
    if not counted:
        raise CannotRun(f"no routed net count in {folder / 'prepare.log'}")
    log(f"{counted.group(1)} of {counted.group(2)} signal nets of {arguments.layout} are routed")
    if netlist and not netlist.is_file():
        raise CannotRun(f"no netlist written from {arguments.layout}")
    if arguments.spef:
        log(f"parasitics from {arguments.spef}")
        return netlist, pathlib.Path(arguments.spef).resolve(), "given SPEF"
    if spef.is_file():
        log(f"parasitics extracted from the routed layout into {spef}")
        return netlist, spef, "extracted from the routed layout"
    log("the layout is placed, not routed: parasitics are estimated and every figure is an estimate")
    return netlist, None, "estimated from placement"


def digest(paths, settings):
    """Digest of input files' content and settings, to tell when the bench must be built again."""
    hasher = hashlib.sha256(settings.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(pathlib.Path(path).read_bytes())
    return hasher.hexdigest()


def build_bench(arguments, netlist):
    """Compile the bench with the netlist, unless an identical build exists."""
    folder = arguments.build / "sim"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [pathlib.Path(path).resolve() for path in arguments.model + [netlist] + arguments.bench] + [HARNESS]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"+define+{name}\n" for name in arguments.define)
                         + "".join(f"{path}\n" for path in sources))
    stamp = folder / "inputs.sha256"
    inputs = sources + [SIMULATOR, pathlib.Path(arguments.cell_liberty)]
    wanted = digest(inputs, " ".join(arguments.define))
    if stamp.is_file() and stamp.read_text() == wanted and (folder / "bench").is_file():
        log(f"gate-level bench in {folder} is up to date")
        return folder
    started = time.monotonic()
    log(f"building the gate-level bench in {folder}")
    result = subprocess.run([str(SIMULATOR), "build", str(folder), str(arguments.threads),
                             str(pathlib.Path(arguments.cell_liberty).resolve()), HARNESS_TOP, str(file_list)])
    if result.returncode != 0:
        raise CannotRun(f"the gate-level bench did not build, see {folder}")
    stamp.write_text(wanted)
    log(f"bench built in {time.monotonic() - started:.0f} s")
    return folder


def safe_codes(header):
    """Give every identifier code that starts with '#' another code.

    The timer's VCD reader splits the values into words and takes any word that starts with '#' for a time, so a
    vector or real value of such a code stops it (it failed with "stoll" on a window of run route-2)."""
    codes = set()
    for line in header:
        words = line.split()
        if len(words) >= 5 and words[0] == "$var":
            codes.add(words[3])
    renamed = {}
    for code in sorted(codes):
        if code.startswith("#"):
            candidate = "%" + code[1:]
            while candidate in codes or candidate.startswith("#"):
                candidate = "%" + candidate
            codes.add(candidate)
            renamed[code] = candidate
    return renamed


def cut_window(source, target, start_ns, end_ns):
    """Copy a VCD's values from start to end, with the state at the start as its first values."""
    with open(source) as vcd, open(target, "w") as out:
        ticks_per_ns = None
        header = []
        for line in vcd:
            header.append(line)
            unit = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)", line)
            if unit:
                ticks_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit.group(2)] / int(unit.group(1))
            if "$enddefinitions" in line:
                break
        renamed = safe_codes(header)
        for line in header:
            words = line.split()
            if len(words) >= 5 and words[0] == "$var" and words[3] in renamed:
                words[3] = renamed[words[3]]
                line = line[:len(line) - len(line.lstrip())] + " ".join(words) + "\n"
            out.write(line)

        def rename(line):
            """The value line with its code renamed, if it has to be."""
            if not renamed:
                return line
            if line[0] in "bBrR":
                value, code = line.split()
                return f"{value} {renamed.get(code, code)}\n"
            code = line[1:].strip()
            return f"{line[0]}{renamed[code]}\n" if code in renamed else line
        if ticks_per_ns is None:
            raise CannotRun(f"{source} has no timescale")
        start = round(start_ns * ticks_per_ns)
        end = round(end_ns * ticks_per_ns)
        state = {}
        inside = False
        changes = 0
        for line in vcd:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if not inside and now > start:
                    out.write(f"#{start}\n$dumpvars\n")
                    for code, value in state.items():
                        out.write(f"{value} {code}\n" if len(value) > 1 else f"{value}{code}\n")
                    out.write("$end\n")
                    inside = True
                if inside and now > end:
                    break
                if inside:
                    out.write(line)
                continue
            if first == "$" or line.isspace():
                continue
            line = rename(line)
            if inside:
                out.write(line)
                changes += 1
            elif first in "bBrR":
                value, code = line.split()
                state[code] = value
            else:
                state[line[1:].strip()] = first
        if not inside:
            raise CannotRun(f"{source} ends before the window starts at {start_ns} ns")
        out.write(f"#{end}\n")
    return changes


def simulate(arguments, bench_folder, workload, period_ns, activity_dir):
    """Run one workload on the netlist and cut its activity to the bench's window."""
    runs = arguments.build / "runs"
    runs.mkdir(parents=True, exist_ok=True)
    log_path = runs / f"{workload}.log"
    full_dump = runs / f"{workload}.vcd"
    started = time.monotonic()
    result = subprocess.run([str(SIMULATOR), "run", str(bench_folder), str(arguments.root.resolve()), str(log_path),
                             str(arguments.seed), f"+test={workload}", f"+period_ns={period_ns}",
                             f"+power_vcd={full_dump}"])
    lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        raise CannotRun(f"gate-level run {workload} did not pass, see {log_path}")
    check_units(lines, arguments.units, workload, log_path)
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (window_start_ns|window_end_ns) ([0-9.]+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if len(figures) != 2 or figures["window_end_ns"] <= figures["window_start_ns"]:
        raise CannotRun(f"run {workload} printed no measurement window, see {log_path}")
    simulated = time.monotonic() - started
    window = activity_dir / f"{workload}.vcd"
    changes = cut_window(full_dump, window, figures["window_start_ns"], figures["window_end_ns"])
    full_dump.unlink()
    (activity_dir / f"{workload}.window").write_text(
        f"{figures['window_start_ns']} {figures['window_end_ns']}\n")
    return workload, figures, changes, simulated, time.monotonic() - started - simulated


def check_units(lines, expected, workload, log_path):
    """Fail a run whose design did not report the expected unit count."""
    if expected is None:
        return
    reported = [int(found.group(1)) for found in map(UNITS_LINE.match, lines) if found]
    if not reported:
        raise CannotRun(f"gate-level run {workload} reports no unit count, expected {expected}, see {log_path}")
    wrong = [units for units in reported if units != expected]
    if wrong:
        raise CannotRun(f"gate-level run {workload} reports NUM_UNITS {wrong[0]}, expected {expected}, "
                        f"see {log_path}")


def make_activity(arguments, netlist, period_ns, activity_dir):
    """Build the bench and run the three workloads side by side."""
    bench_folder = build_bench(arguments, netlist)
    activity_dir.mkdir(parents=True, exist_ok=True)
    for workload in WORKLOADS:
        for stale in (activity_dir / f"{workload}.vcd", activity_dir / f"{workload}.window"):
            if stale.exists():
                stale.unlink()
    log(f"running {', '.join(WORKLOADS)} on the netlist at {period_ns} ns"
        + (f", each of which must report {arguments.units} units" if arguments.units is not None else ""))
    workers = max(1, min(len(WORKLOADS), arguments.threads))
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        jobs = [pool.submit(simulate, arguments, bench_folder, workload, period_ns, activity_dir)
                for workload in WORKLOADS]
        for job in concurrent.futures.as_completed(jobs):
            workload, figures, changes, simulated, cut = job.result()
            log(f"{workload}: window {figures['window_start_ns']:.1f} to {figures['window_end_ns']:.1f} ns, "
                f"{changes} value changes, run {simulated:.0f} s, cut {cut:.0f} s")


def measure(arguments, spef, workload, activity_dir):
    """Power of one workload's window, by group, in watts."""
    folder = arguments.build / "power"
    folder.mkdir(parents=True, exist_ok=True)
    vcd = activity_dir / f"{workload}.vcd"
    require_files([vcd])
    report_json = folder / f"{workload}.json"
    environment = view_environment(arguments, spef)
    environment.update({
        "POWER_VCD": str(vcd.resolve()),
        "POWER_SCOPE": SCOPE,
        "POWER_REPORT": str(folder / f"{workload}.txt"),
        "POWER_JSON": str(report_json),
    })
    if report_json.exists():
        report_json.unlink()
    started = time.monotonic()
    text = run_openroad(SCRIPTS / "power_report.tcl", environment, folder / f"{workload}.log", 1)
    coverage = annotation(text, folder / f"{workload}.log", arguments.min_annotated_pct)
    if not report_json.is_file():
        raise CannotRun(f"no power report for {workload} in {folder}")
    groups = json.loads(report_json.read_text())
    missing = [group for group in GROUPS if group not in groups or "total" not in groups[group]]
    if missing:
        raise CannotRun(f"power report {report_json} has no group {missing[0]}")
    return workload, {group: groups[group]["total"] for group in GROUPS}, coverage, time.monotonic() - started


def annotation(text, log_path, least_pct):
    """Share of pins that the activity annotated, which must reach the least share."""
    found = re.search(r"power: annotated (\d+) of (\d+) pins", text)
    if not found or int(found.group(2)) == 0:
        raise CannotRun(f"no activity annotation count in {log_path}")
    share = 100.0 * int(found.group(1)) / int(found.group(2))
    if share < least_pct:
        raise CannotRun(f"activity covers {share:.1f}% of pins, under {least_pct}%, see {log_path}")
    return share


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    arguments.build.mkdir(parents=True, exist_ok=True)
    activity_dir = (arguments.activity_dir or arguments.build / "activity").resolve()
    require_files([arguments.layout, arguments.sdc, arguments.cell_liberty, arguments.rcx_rules, arguments.wire_rc,
                   arguments.netlist, arguments.spef, *arguments.lef, *arguments.macro_liberty, *arguments.model,
                   *arguments.bench, HARNESS, SIMULATOR])
    period_ns = clock_period(arguments.sdc, arguments.clock)
    log(f"{arguments.clock} at the SDC's period of {period_ns} ns")

    # Find the parasitics, and write the netlist where the bench needs one and none is given
    write_netlist = not arguments.netlist and not arguments.reuse_activity
    netlist, spef, parasitics = prepare_layout(arguments, write_netlist)
    if arguments.netlist:
        netlist = pathlib.Path(arguments.netlist).resolve()

    # Simulate the three workloads, or take the activity from an earlier run
    if arguments.reuse_activity:
        log(f"activity taken from {activity_dir}")
        require_files([activity_dir / f"{workload}.vcd" for workload in WORKLOADS])
    else:
        log(f"netlist {netlist}")
        make_activity(arguments, netlist, period_ns, activity_dir)
    if arguments.activity_only:
        log(f"activity written to {activity_dir} in {time.monotonic() - started:.0f} s")
        return 0

    # Measure each workload's window, side by side
    measured = {}
    workers = max(1, min(len(WORKLOADS), arguments.threads))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        jobs = [pool.submit(measure, arguments, spef, workload, activity_dir) for workload in WORKLOADS]
        for job in concurrent.futures.as_completed(jobs):
            workload, groups, coverage, seconds = job.result()
            measured[workload] = groups
            log(f"{workload}: activity on {coverage:.1f}% of pins, power in {seconds:.0f} s")

    # Split standard cells from macros
    rows = []
    for workload in WORKLOADS:
        groups = measured[workload]
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        rows.append({"workload": workload, "cells_mw": 1e3 * cells, "macros_mw": 1e3 * groups["Macro"],
                     "total_mw": 1e3 * groups["Total"], "sequential_mw": 1e3 * groups["Sequential"],
                     "combinational_mw": 1e3 * groups["Combinational"], "clock_mw": 1e3 * groups["Clock"]})
    full_load = rows[0]["cells_mw"]
    if full_load <= 0.0:
        raise CannotRun("full-load standard-cell power is not positive")
    limits = {"workload": None, "idle": arguments.idle_max_pct, "partial": arguments.partial_max_pct}
    for row in rows:
        row["ratio_pct"] = 100.0 * row["cells_mw"] / full_load
        row["limit_pct"] = limits[row["workload"]]
        row["verdict"] = "" if row["limit_pct"] is None else (
            "pass" if row["ratio_pct"] <= row["limit_pct"] else "MISS")

    # Print and keep the figures
    estimated = spef is None
    log(f"parasitics {parasitics}")
    log(f"{'workload':10} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} {'of full load':>13} {'limit':>7}")
    for row in rows:
        limit = "" if row["limit_pct"] is None else f"{row['limit_pct']:.1f}%"
        log(f"{row['workload']:10} {row['cells_mw']:9.3f} {row['macros_mw']:10.3f} {row['total_mw']:9.3f} "
            f"{row['ratio_pct']:12.1f}% {limit:>7} {row['verdict']}")
    for row in rows:
        print(f"FIGURE power_{row['workload']}_cells_mw {row['cells_mw']:.3f}")
        print(f"FIGURE power_{row['workload']}_macros_mw {row['macros_mw']:.3f}")
        if row["limit_pct"] is not None:
            print(f"FIGURE power_{row['workload']}_ratio_pct {row['ratio_pct']:.2f}")
    if estimated:
        log("estimate: the layout is not routed, so every figure rests on estimated parasitics")
    log("estimate: macro and total power rest on the SRAMs' typical Liberty, whose access energies are "
        "single values, so they are estimates; the ratios are of standard cells alone")
    summary = arguments.build / "power_ratios.csv"
    with open(summary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) + ["parasitics"])
        writer.writeheader()
        for row in rows:
            writer.writerow(dict({key: round(value, 4) if isinstance(value, float) else value
                                  for key, value in row.items()}, parasitics=parasitics))
    log(f"figures in {summary}, reports in {arguments.build / 'power'}")
    log(f"done in {time.monotonic() - started:.0f} s")

    # Judge the ratios
    misses = [row for row in rows if row["verdict"] == "MISS"]
    for row in misses:
        log(f"FAIL: {row['workload']} is {row['ratio_pct']:.1f}% of full load, over {row['limit_pct']:.1f}%")
    if misses:
        return 1
    log("PASS: idle and partial power within their limits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        log(f"FAIL: cannot run: {problem}")
        sys.exit(2)
