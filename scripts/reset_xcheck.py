#!/usr/bin/env python3
"""Four-state reset check of the outputs."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import design_json
import gate_netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATE = str(ROOT / os.environ.get("CHECK_SIMULATE", "tools/check_sim.sh"))
BUILD = os.environ.get("CHECKS_BUILD", "/var/cache/hodder/checks")
BENCH = ROOT / "tests" / "reset" / "reset_xcheck_tb.sv"
OUTPUT_LINE = re.compile(r"^XCHECK output (\w+) kind (control|data) unknown_samples (\d+) samples (\d+) unknown_bits_at_end (\d+) width (\d+) value ([01xzXZ]+)$")
UNITS_LINE = re.compile(r"^XCHECK units expected (\d+) read (\d+|none)")
CONTROL_OUTPUTS = ["dec_valid", "dec_error", "apb_pready", "apb_pslverr", "scan_out"]
DATA_OUTPUTS = ["dec_word", "dec_event", "apb_prdata"]


def description_path():
    """The design description that DESIGN_JSON names, else design.json, from the repository."""
    path = pathlib.Path(os.environ.get("DESIGN_JSON") or "design.json")
    return path if path.is_absolute() else ROOT / path


def rtl_files(description, root):
    """The RTL files that the description lists, under root."""
    return [str(pathlib.Path(root) / name) for name in description["files"]]


def main():
    parser = argparse.ArgumentParser(description="Hold both resets with the clocks running from an unknown start, release them and find unknown outputs.")
    parser.add_argument("design", help="a gate netlist, or 'rtl' for the RTL that the design description lists")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds the description's RTL files (default: the repository)")
    parser.add_argument("--units", type=int, help="unit count that INFO must report after the release (default: not read)")
    parser.add_argument("--model", action="append", help="a Verilog model of the cells or macros (default: the kit's)")
    parser.add_argument("--build", default=f"{BUILD}/reset", help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Read the design description, whose defines every run takes
    described = description_path()
    if not described.is_file():
        print(f"reset_xcheck: ERROR design description {described} not found")
        print("reset_xcheck: FAIL cannot run")
        return 2
    description = json.loads(described.read_text())
    defines = design_json.defines(description)

    # Gather the models, the design and the bench
    models = arguments.model or gate_netlist.cell_models()
    if arguments.design == "rtl":
        label = "rtl" if pathlib.Path(arguments.rtl_root).resolve() == ROOT else f"rtl in {arguments.rtl_root}"
        sources = rtl_files(description, arguments.rtl_root)
    else:
        label = arguments.design
        sources = [str(pathlib.Path(arguments.design).resolve())]
    missing = [path for path in models + sources + [str(BENCH)] if not pathlib.Path(path).is_file()]
    if missing:
        print(f"reset_xcheck: ERROR {missing[0]} not found")
        print("reset_xcheck: FAIL cannot run")
        return 2
    build = pathlib.Path(arguments.build).absolute()
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL"] + [f"+define+{word}" for word in defines] + models + sources
                                   + [str(BENCH)]) + "\n")
    shown_defines = ", ".join(defines) or "no defines"
    print(f"reset_xcheck: simulating {label} from an unknown start, {len(sources)} design files, {shown_defines} "
          f"from {described.relative_to(ROOT) if described.is_relative_to(ROOT) else described}", flush=True)
    plusargs = [] if arguments.units is None else [f"+units={arguments.units}"]
    if arguments.units is not None:
        print(f"reset_xcheck: INFO must report {arguments.units} units after the release", flush=True)

    # Simulate through the tool layer
    log = build / "reset_xcheck.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run([SIMULATE, str(file_list), "reset_xcheck_tb", *plusargs], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, check=False, cwd=build)
        code = result.returncode
    except OSError:
        print(f"reset_xcheck: ERROR simulation command {SIMULATE} not found")
        print("reset_xcheck: FAIL cannot run")
        return 2
    except subprocess.TimeoutExpired:
        print(f"reset_xcheck: ERROR simulation ran past {arguments.timeout} s")
        print("reset_xcheck: FAIL cannot run")
        return 2
    print(f"reset_xcheck: simulation ended with exit {code} in {time.monotonic() - start:.1f} s, log {log}", flush=True)

    # Read every output's counts and the bench's verdict
    results = {}
    verdicts = []
    others = []
    units_read = []
    for line in log.read_text(errors="replace").splitlines():
        match = OUTPUT_LINE.match(line)
        units_match = UNITS_LINE.match(line)
        if match:
            counts = [int(value) for value in match.groups()[2:6]]
            results[match.group(1)] = (match.group(2), *counts, match.group(7)[-counts[3]:].lower())
        elif units_match:
            units_read.append(units_match.group(2))
        elif line in ("XCHECK PASS", "XCHECK FAIL"):
            verdicts.append(line)
        elif not line.startswith(("XCHECK ", "check_sim: ")):
            others.append(line)
    wanted = CONTROL_OUTPUTS + DATA_OUTPUTS
    if sorted(results) != sorted(wanted) or len(verdicts) != 1 or any(results[name][2] == 0 for name in wanted):
        print(f"reset_xcheck: ERROR the log holds {len(results)} of {len(wanted)} outputs and {len(verdicts)} verdicts")
        print("reset_xcheck: FAIL cannot run")
        return 2
    if arguments.units is not None and len(units_read) != 1:
        print(f"reset_xcheck: ERROR the log holds {len(units_read)} INFO results, expected one")
        print("reset_xcheck: FAIL cannot run")
        return 2

    # Report each output after the release
    print(f"reset_xcheck: {'output':12} {'kind':8} {'unknown samples':>16} {'unknown bits at end':>20}   value at end")
    unknown_controls = []
    for name in wanted:
        kind, unknown, samples, bits_at_end, width, value = results[name]
        shown = value if kind == "control" else "known" if bits_at_end == 0 else "unknown"
        print(f"reset_xcheck: {name:12} {kind:8} {unknown:>7} of {samples:<6} {bits_at_end:>10} of {width:<4}   {shown}")
        if kind == "control" and unknown:
            unknown_controls.append(name)

    # Relay what else the simulation printed, such as a failed assertion
    for line in others[:8]:
        print(f"reset_xcheck: simulation: {line}")
    data_state = "data outputs " + ", ".join(f"{name} {'known' if results[name][3] == 0 else 'unknown'}" for name in DATA_OUTPUTS)

    # Judge the unit count that INFO gave
    units_state = ""
    wrong_units = arguments.units is not None and units_read[0] != str(arguments.units)
    if arguments.units is not None:
        units_state = f", INFO reports {units_read[0]} units"
        if wrong_units:
            units_state += f", expected {arguments.units}"
        print(f"reset_xcheck: INFO after the release reports {units_read[0]} units, expected {arguments.units}")

    # Judge the control outputs and the unit count, and only report the data outputs
    if unknown_controls or wrong_units or code != 0 or verdicts != ["XCHECK PASS"]:
        names = ", ".join(unknown_controls) or ("none" if wrong_units else f"none, but the simulation failed with exit {code}")
        print(f"reset_xcheck: FAIL {label}, {len(unknown_controls)} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset ({names}), {data_state}{units_state}")
        return 1
    print(f"reset_xcheck: PASS {label}, 0 of {len(CONTROL_OUTPUTS)} control outputs unknown after reset, {data_state}{units_state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
