#!/usr/bin/env python3
"""Full-load power of the final layout's cells by kind, and how often each block's flops are clocked."""

import argparse
import collections
import json
import pathlib
import re
import sys

import cell_breakdown
import gate_netlist
import power_ratios

SCRIPTS = pathlib.Path(__file__).resolve().parent
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
INSTANCE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
HEADER_LINES = (
    re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
    re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
    re.compile(r"^-+$"),
)


class BreakdownError(Exception):
    """An input that can't be read, which fails the report."""


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def plain(name):
    """An instance name without the timer's escapes."""
    return name.replace("\\", "")


def read_instance_power(path):
    """Internal, switching, leakage and total power of each instance, in watts, from the timer's report."""
    if not path.is_file():
        raise BreakdownError(f"instance power report {path} not found")
    power = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or any(header.match(line) for header in HEADER_LINES):
            continue
        found = INSTANCE_LINE.match(line)
        if not found:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
        name = plain(found.group(5))
        if name in power:
            raise BreakdownError(f"{path}:{number}: instance {name} appears twice")
        power[name] = tuple(float(found.group(index)) for index in range(1, 5))
    if not power:
        raise BreakdownError(f"{path} holds no instance")
    return power


def read_masters(path):
    """Master and clock-network flag of each instance."""
    if not path.is_file():
        raise BreakdownError(f"instance list {path} not found")
    masters = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[2] not in ("clock", "-"):
            raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
        masters[plain(words[0])] = (words[1], words[2] == "clock")
    return masters


def vcd_codes(handle, scope):
    """Signal name to identifier code of the variables directly in a scope, read up to the definitions' end."""
    path = []
    codes = {}
    wanted = scope.split("/")
    for raw in handle:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            if not path:
                raise BreakdownError("activity: $upscope without a scope")
            path.pop()
        elif line.startswith("$var"):
            words = line.split()
            if len(words) < 6:
                raise BreakdownError(f"activity: unparsed variable: {line}")
            if path == wanted and words[2] == "1":
                codes[plain(words[4])] = words[3]
        elif line.startswith("$timescale"):
            found = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line)
            if not found:
                raise BreakdownError(f"activity: unparsed timescale: {line}")
            units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
            codes["<timescale_ns>"] = int(found.group(1)) * units[found.group(2)]
        elif line.startswith("$enddefinitions"):
            if "<timescale_ns>" not in codes:
                raise BreakdownError("activity: no timescale before the definitions' end")
            return codes
    raise BreakdownError("activity: no end of definitions")


def count_changes(vcd, scope, watched, start_ns, end_ns):
    """Rising edges and changes of each watched signal between two times; the first value seen sets the state."""
    with open(vcd, "rb") as handle:
        codes = vcd_codes(handle, scope)
        step_ns = codes.pop("<timescale_ns>")
        missing = sorted(name for name in watched if name not in codes)
        if missing:
            raise BreakdownError(f"activity: {len(missing)} signals not in scope {scope}, such as {missing[0]}")
        # The simulator may dump signals that always agree under one code
        wanted = {codes[name] for name in watched}
        rises = collections.Counter()
        changes = collections.Counter()
        state = {}
        time_ns = 0.0
        for raw in handle:
            if raw.startswith(b"#"):
                time_ns = int(raw[1:]) * step_ns
                if time_ns > end_ns:
                    break
                continue
            if raw[:1] not in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                continue
            code = raw[1:].strip().decode(errors="replace")
            if code not in wanted:
                continue
            value = raw[:1].lower()
            previous = state.get(code)
            state[code] = value
            if previous is None or previous == value or time_ns < start_ns:
                continue
            changes[code] += 1
            if value == b"1":
                rises[code] += 1
    return ({name: rises[codes[name]] for name in watched}, {name: changes[codes[name]] for name in watched})


def block_of(instance):
    """The design block that an instance belongs to: the first level of its name."""
    name = plain(instance)
    return name.split(".")[0] if "." in name else "top"


def cell_kinds(build):
    """Kind of each cell of the final layout, by the step that added it, as the cell breakdown sorts them."""
    synthesized = cell_breakdown.read_synthesized(build / "synth" / f"{cell_breakdown.DESIGN_TOP}.v")
    layouts = {stage: cell_breakdown.read_components(build / stage / f"{stage}.def") for stage in cell_breakdown.STAGES}
    kinds = {}
    for name, cell in layouts["final"].items():
        if cell_breakdown.SRAM.match(cell):
            continue
        if name in synthesized:
            if FLOP.match(cell):
                kinds[name] = f"synthesized flops ({cell})"
            elif CLOCK_GATE.match(cell):
                kinds[name] = "synthesized clock gates"
            else:
                kinds[name] = "synthesized logic"
            continue
        stage = next(stage for stage in cell_breakdown.STAGES if name in layouts[stage])
        kind = cell_breakdown.classify(name, cell, stage)
        if kind is None:
            raise BreakdownError(f"cell {name} ({cell}, from {stage}) that no rule of the cell breakdown explains")
        kinds[name] = kind
    return kinds


def rst_table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Full-load power of the final layout's cells by kind and the clock "
                                     "activity of each block's flops, from the power check's netlist, parasitics and "
                                     "workload activity.")
    parser.add_argument("build", type=pathlib.Path, help="build folder with synth/ and the stages' DEFs")
    parser.add_argument("--power-build", type=pathlib.Path, help="the power check's folder (default: BUILD/power)")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in order")
    parser.add_argument("--cell-liberty", required=True, help="standard cells' Liberty at the typical corner")
    parser.add_argument("--macro-liberty", action="append", default=[], help="an SRAM's Liberty at the typical corner")
    parser.add_argument("--wire-rc", required=True, help="the kit's wire RC file, which the session setup names")
    parser.add_argument("--clock", default="core_clk", help="clock whose period sets the cycle (default core_clk)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the timer (default 4)")
    parser.add_argument("--tolerance-pct", type=float, default=0.1,
                        help="largest gap between the cells' sum and the timer's groups (default 0.1%%)")
    parser.add_argument("--name", help="name of the run, for the heading")
    parser.add_argument("--rst", type=pathlib.Path, help="reStructuredText tables to write")
    arguments = parser.parse_args()
    power_build = (arguments.power_build or arguments.build / "power").resolve()
    folder = power_build / "breakdown"

    try:
        layout = arguments.build / "final" / "final.def"
        netlist = power_build / "prepare" / f"{cell_breakdown.DESIGN_TOP}.v"
        spef = power_build / "prepare" / "layout.spef"
        vcd = power_build / "activity" / "workload.vcd"
        window = power_build / "activity" / "workload.window"
        for path in (layout, netlist, spef, vcd, window, arguments.sdc, arguments.cell_liberty, arguments.wire_rc,
                     *arguments.lef, *arguments.macro_liberty):
            if not pathlib.Path(path).is_file():
                raise BreakdownError(f"missing input {path}")
        words = window.read_text().split()
        if len(words) != 2:
            raise BreakdownError(f"{window}: expected a start and an end time in ns")
        start_ns, end_ns = (float(word) for word in words)
        period_ns = power_ratios.clock_period(arguments.sdc, arguments.clock)
        cycles = (end_ns - start_ns) / period_ns
        if cycles < 1:
            raise BreakdownError(f"{window}: the window is shorter than a clock cycle")

        # Power of every instance in the workload's window
        folder.mkdir(parents=True, exist_ok=True)
        session = argparse.Namespace(cell_liberty=arguments.cell_liberty, macro_liberty=arguments.macro_liberty,
                                     lef=arguments.lef, layout=layout, sdc=arguments.sdc, wire_rc=arguments.wire_rc)
        environment = power_ratios.view_environment(session, spef.resolve())
        environment.update({
            "POWER_THREADS": str(arguments.threads),
            "POWER_VCD": str(vcd.resolve()),
            "POWER_SCOPE": power_ratios.SCOPE,
            "POWER_JSON": str(folder / "groups.json"),
            "POWER_INSTANCES": str(folder / "instances.txt"),
            "POWER_MASTERS": str(folder / "masters.txt"),
        })
        for name in ("groups.json", "instances.txt", "masters.txt"):
            (folder / name).unlink(missing_ok=True)
        say(f"power of every cell in the window of {vcd}")
        text = power_ratios.run_openroad(SCRIPTS / "power_instances.tcl", environment, folder / "instances.log",
                                         arguments.threads)
        power_ratios.annotation(text, folder / "instances.log", 95.0)
        groups = json.loads((folder / "groups.json").read_text())
        power = read_instance_power(folder / "instances.txt")
        masters = read_masters(folder / "masters.txt")
        if set(power) != set(masters):
            raise BreakdownError(f"the power report names {len(power)} instances and the cell list {len(masters)}")

        # Sum the standard cells by kind
        kinds = cell_kinds(arguments.build)
        cells_total = sum(value[3] for name, value in power.items() if not cell_breakdown.SRAM.match(masters[name][0]))
        groups_total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        gap_pct = 100.0 * abs(cells_total - groups_total) / groups_total
        say(f"standard cells {cells_total * 1e3:.3f} mW by instance, {groups_total * 1e3:.3f} mW by group "
            f"({gap_pct:.3f}% apart)")
        if gap_pct > arguments.tolerance_pct:
            raise BreakdownError(f"the cells' sum is {gap_pct:.3f}% from the timer's groups, over "
                                 f"{arguments.tolerance_pct}%")
        by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        clock_network = [0, 0.0, 0.0, 0.0]
        for name, (master, in_clock) in masters.items():
            if cell_breakdown.SRAM.match(master):
                continue
            if name not in kinds:
                raise BreakdownError(f"instance {name} of the power report is not in {layout}")
            internal, switching, _, total = power[name]
            for row in (by_kind[kinds[name]], clock_network if in_clock else None):
                if row is not None:
                    row[0] += 1
                    row[1] += internal
                    row[2] += switching
                    row[3] += total

        # Clock edges and output changes of every flop in the window
        design = gate_netlist.read_verilog(netlist)
        flops = {name: pins for name, (cell, pins) in design.instances.items() if FLOP.match(cell)}
        if not flops:
            raise BreakdownError(f"{netlist} holds no flop")
        for name, pins in flops.items():
            if "CLK" not in pins or "Q" not in pins:
                raise BreakdownError(f"flop {name} has no CLK or Q net in {netlist}")
        watched = {plain(pins[pin]) for pins in flops.values() for pin in ("CLK", "Q")}
        say(f"clock edges and output changes of {len(flops)} flops over {cycles:.0f} cycles")
        rises, changes = count_changes(vcd, power_ratios.SCOPE, watched, start_ns, end_ns)
        by_block = collections.defaultdict(lambda: [0, 0, 0, 0])
        for name, pins in flops.items():
            edges = rises[plain(pins["CLK"])]
            outputs = changes[plain(pins["Q"])]
            row = by_block[block_of(name)]
            row[0] += 1
            row[1] += edges
            row[2] += outputs
            row[3] += 1 if edges >= 0.9 * cycles else 0
    except (BreakdownError, power_ratios.CannotRun, cell_breakdown.BreakdownError, gate_netlist.NetlistError,
            KeyError, ValueError, OSError) as error:
        say(f"ERROR {error}")
        say("FAIL cannot run")
        return 2

    # Tables
    def milliwatts(value):
        return f"{value * 1e3:.2f}"
    kind_rows = [[kind, row[0], milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3])]
                 for kind, row in sorted(by_kind.items(), key=lambda item: -item[1][3])]
    kind_rows.append(["Total", sum(row[0] for row in by_kind.values()), milliwatts(sum(r[1] for r in by_kind.values())),
                      milliwatts(sum(r[2] for r in by_kind.values())), milliwatts(sum(r[3] for r in by_kind.values()))])
    kind_rows.append(["of which in the clock network", clock_network[0], milliwatts(clock_network[1]),
                      milliwatts(clock_network[2]), milliwatts(clock_network[3])])
    block_rows = []
    for block, (count, edges, outputs, busy) in sorted(by_block.items(), key=lambda item: -item[1][1]):
        block_rows.append([block, count, f"{edges / count / cycles:.2f}", f"{outputs / count / cycles:.3f}", busy])
    all_edges = sum(row[1] for row in by_block.values())
    all_outputs = sum(row[2] for row in by_block.values())
    block_rows.append(["Total", len(flops), f"{all_edges / len(flops) / cycles:.2f}",
                       f"{all_outputs / len(flops) / cycles:.3f}", sum(row[3] for row in by_block.values())])
    kind_table = rst_table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)"], kind_rows)
    block_table = rst_table(["Block", "Flops", "Clock edges a cycle", "Output changes a cycle",
                             "Flops clocked in 90% of cycles"], block_rows)
    for line in kind_table + [""] + block_table:
        print(line)
    idle_edges = max(0, all_edges - all_outputs)
    say(f"at least {100.0 * idle_edges / all_edges:.0f}% of the flops' clock edges change no output")
    if arguments.rst:
        run = f"run {arguments.name}" if arguments.name else "the final layout"
        title = f"Full-load power of {run} by kind of cell"
        activity_title = f"Clock activity of the flops of {run}"
        lines = [title, "-" * len(title), "",
                 f"Standard cells of ``{arguments.build.name}/final/final.def`` in the full-load workload's window "
                 f"({start_ns:.1f} to {end_ns:.1f} ns, {cycles:.0f} cycles of {period_ns} ns), typical corner, "
                 f"parasitics extracted from the routed layout, kinds as in the cell breakdown. The cells' sum is "
                 f"{cells_total * 1e3:.2f} mW, {gap_pct:.3f}% from the timer's groups.", ""]
        lines += kind_table + ["", activity_title, "-" * len(activity_title), "",
                               "Rising clock edges and output changes of each block's flops in the same window, "
                               "mean per flop and cycle. At least "
                               f"{100.0 * idle_edges / all_edges:.0f}% of all clock edges change no flop output.", ""]
        lines += block_table + [""]
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n".join(lines))
        say(f"wrote {arguments.rst}")
    say("PASS breakdown written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
