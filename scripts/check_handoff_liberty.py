#!/usr/bin/env python3
"""Liberty view against sign-off's port timing."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

# An arc agrees with sign-off within 20 ps or 3% of the arc's delay, its clock's mean insertion delay and its path to
# or from the port, whichever is larger. The view is timed on the router's extraction, whose
# capacitance on the layout of run signoff-3 is 3.7% above sign-off's on the median net and 3.1% above it in total on
# the clock nets; that moved arcs by up to 1.9% of the insertion (36, 23 and 16 ps at slow, typical and fast). On
# sign-off's own parasitics the slow view agreed within 8 ps, except 28 ps at scan_in[5], whose 0.12 pF port net the
# view gives its driver as a lumped pin capacitance. Up to release 1.2.1 the share was taken of the insertion alone,
# which was then the largest part of every port arc; at release 1.3 apb_clk's insertion fell from 2.05 to 0.63 ns,
# its floor of 20 ps bound, and two APB read-data arcs, whose path to the port is longer than the insertion, differed
# by 20.9 and 22.4 ps, the view on the pessimistic side (runs/release_1_3.rst). The capacitance difference scales the
# path as it scales the tree, so the share counts both. An arc's path is taken from sign-off's slack: the period less
# the budget and the slack for a setup arc, the slack and the budget for a hold arc.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.03


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Time the block's Liberty view as a chip would, with sign-off's port budgets, and compare each "
                    "port's worst slack with the slack that sign-off found for that port on the same layout.")
    parser.add_argument("lib", help="hand-off Liberty view of one corner")
    parser.add_argument("--cell-lib", required=True, help="the kit's cell Liberty of the same corner, for the port drivers")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder of the mode and corner, with sta.tsv")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--work", required=True, help="folder for the wrapper netlist, script and report")
    parser.add_argument("--driver", default="sg13g2_buf_4", help="cell that drives every input, as in sign-off")
    return parser.parse_args()


def read_signoff(path):
    """Clocks, reference latencies, budgets, loads, ports and per-port worst slacks from sign-off's sta.tsv."""
    clocks = {}
    uncertainty = collections.defaultdict(dict)
    reference = {}
    budgets = collections.defaultdict(dict)
    loads = {}
    ports = {}
    exceptions = []
    slacks = {}
    derate = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            clocks[fields[1]] = float(fields[2])
        elif kind == "reference":
            reference[fields[1]] = float(fields[3])
        elif kind == "port":
            ports[fields[1]] = fields[2]
        elif kind == "slack":
            check, name, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            port = endpoint if fields[3] == "1" else startpoint
            if port not in ports and "/" in port:
                continue
            key = (port, check, name)
            slacks[key] = min(value, slacks.get(key, value))
        elif kind == "sdc":
            command = fields[1]
            if command == "set_clock_uncertainty":
                uncertainty[fields[4]][fields[2].lstrip("-")] = float(fields[3])
            elif command in ("set_input_delay", "set_output_delay"):
                words = fields[2:]
                clock = words[words.index("-clock") + 1].split(":", 1)[1]
                side = "max" if "-max" in words else "min" if "-min" in words else "both"
                port = words[-1].split(":", 1)[1]
                sides = ("max", "min") if side == "both" else (side,)
                for one in sides:
                    budgets[port][one] = (clock, float(words[0]))
            elif command == "set_timing_derate":
                # A global derate: -early or -late, optionally -cell_delay, -net_delay or -cell_check, and the value
                words = fields[2:]
                sides = [word[1:] for word in words if word in ("-early", "-late")]
                kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
                others = [word for word in words[:-1] if word not in ("-early", "-late", "-cell_delay", "-net_delay",
                                                                      "-cell_check")]
                if len(sides) != 1 or others:
                    raise ValueError(f"unread derate: {' '.join(words)}")
                for kind in kinds or ("cell_delay", "net_delay"):
                    derate[(kind, sides[0])] = float(words[-1])
            elif command == "set_load":
                loads[fields[-1].split(":", 1)[1]] = float(fields[-2])
            elif command in ("set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path"):
                exceptions.append(fields[1:])
    return clocks, uncertainty, reference, budgets, loads, ports, exceptions, slacks, derate


def wrapper_netlist(ports, top):
    """A top module with the block's ports, each wired to the block's pin of the same name."""
    buses = collections.defaultdict(list)
    for port, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses[(name, direction)].append(index)
    declarations = []
    connections = []
    for (name, direction), indices in sorted(buses.items()):
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    names = ", ".join(sorted({name for name, _ in buses}))
    return (f"module {top}_wrapper ({names});\n" + "\n".join(declarations) + f"\n  {top} u_block (\n"
            + ",\n".join(connections) + "\n  );\nendmodule\n")


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    library = pathlib.Path(arguments.lib)
    tsv = pathlib.Path(arguments.signoff_timing) / "sta.tsv"
    print(f"check_liberty: {library} against {tsv}")
    if not library.is_file() or not tsv.is_file():
        print(f"check_liberty: FAIL: {library if not library.is_file() else tsv} is missing")
        return 1
    try:
        clocks, uncertainty, reference, budgets, loads, ports, exceptions, slacks, derate = read_signoff(tsv)
    except ValueError as error:
        print(f"check_liberty: FAIL: {tsv}: {error}")
        return 1
    if not clocks or not ports or not slacks or set(reference) != set(clocks):
        print("check_liberty: FAIL: sta.tsv lacks clocks, ports, slacks or a reference latency for every clock")
        return 1
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', library.read_text(), re.M)
    if not cell:
        print("check_liberty: FAIL: the view has no cell")
        return 1
    top = cell.group(1)

    # Wire the view into a top of its own, as the chip would
    (work / "wrapper.v").write_text(wrapper_netlist(ports, top))

    # Take the block's derates, which the chip applies to the view's delay arcs like to its own cells
    factors = {}
    for side in ("early", "late"):
        cell_factor = derate.get(("cell_delay", side), 1.0)
        if derate.get(("net_delay", side), 1.0) != cell_factor or ("cell_check", side) in derate:
            print(f"check_liberty: FAIL: sign-off's {side} derate differs between cells and nets, or derates checks; "
                  "this check mirrors only one derate on cell and net delays")
            return 1
        factors[side] = cell_factor

    # Count budgets from the reference register's clock arrival
    # Sign-off gives the mean of its early and late arrival, and counts setup budgets from the late one and hold
    # budgets from the early one, at inputs and outputs alike. Under one derate each is the mean times its factor.
    middle = (factors["early"] + factors["late"]) / 2
    lines = [f"read_liberty {arguments.cell_lib}", f"read_liberty {library}", f"read_verilog {work / 'wrapper.v'}",
             f"link_design {top}_wrapper"]
    for clock, period in clocks.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
        for side, value in uncertainty[clock].items():
            lines.append(f"set_clock_uncertainty -{side} {value} [get_clocks {clock}]")
    # Propagate the clocks, as sign-off does, and derate as the block's constraints do
    lines.append("set_propagated_clock [all_clocks]")
    for side, factor in factors.items():
        for kind in ("cell_delay", "net_delay"):
            lines.append(f"set_timing_derate -{side} -{kind} {factor}")
    lines.append(f"set_driving_cell -lib_cell {arguments.driver} [all_inputs]")
    for port, value in loads.items():
        lines.append(f"set_load {value / 1000.0} [get_ports {{{port}}}]")
    for port, sides in budgets.items():
        for side, (clock, value) in sides.items():
            command = "set_input_delay" if ports.get(port) == "input" else "set_output_delay"
            shift = reference[clock] * factors["late" if side == "max" else "early"] / middle
            moved = value + shift if command == "set_input_delay" else value - shift
            lines.append(f"{command} -clock {clock} -{side} -add_delay {moved:.6f} [get_ports {{{port}}}]")
    for side in ("max", "min"):
        lines.append(f"report_checks -path_delay {side} -group_path_count 100000 -endpoint_path_count 1 "
                     f"-unique_paths_to_endpoint -format end -digits 6 > {work / ('view_' + side + '.txt')}")
    (work / "view.tcl").write_text("\n".join(lines) + "\nexit\n")
    result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", str(work / "view.tcl")],
                            capture_output=True, text=True, check=False)
    (work / "sta.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\b(Error|Warning)\b", line)]
    if result.returncode != 0 or errors:
        print("check_liberty: FAIL: timing the view stopped or warned:\n  " + "\n  ".join(errors[:10]))
        return 1

    # Read the view's slack at each port
    view = {}
    for side in ("max", "min"):
        for line in (work / f"view_{side}.txt").read_text().splitlines():
            match = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)", line)
            if match:
                pin = match.group(1).removeprefix("u_block/")
                view[(pin, side)] = min(float(match.group(2)), view.get((pin, side), float(match.group(2))))

    # Compare each budgeted data port; sign-off's worst slack of the port is its arc's slack
    failures = 0
    compared = 0
    rows = []
    missing = []
    # A port under a maximum delay of its own is bounded by that exception, which no Liberty arc holds
    bounded = {}
    for words in exceptions:
        if words[0] == "set_max_delay" and "-from" in words and "-to" not in words:
            source = words[words.index("-from") + 1]
            if source.startswith("ports:"):
                bounded[source.split(":", 1)[1]] = float(words[-1])
    for port, bound in sorted(bounded.items()):
        worst = min((value for (name, check, _), value in slacks.items() if name == port and check == "max"), default=None)
        if worst is None:
            print(f"check_liberty: FAIL: sign-off has no slack for {port}, which a maximum delay bounds")
            return 1
        print(f"check_liberty: {port}: bounded by set_max_delay {bound:g} from the pin; sign-off's worst slack "
              f"{worst:.3f} ns, so the block takes {bound - worst:.3f} ns of it (integration notes, not the view)")

    for port, sides in sorted(budgets.items()):
        if port in clocks or ports.get(port) is None or port in bounded:
            continue
        for side in ("max", "min"):
            checks = [(check, name) for (name_port, check, name) in slacks if name_port == port and check == side]
            if not checks:
                continue
            ordinary = [name for check, name in checks if name in ("setup", "hold", "output setup", "output hold")]
            if not ordinary:
                continue
            signoff_slack = min(slacks[(port, side, name)] for name in ordinary)
            if (port, side) not in view:
                missing.append(f"{port} {side}")
                failures += 1
                continue
            clock, budget = budgets[port][side] if side in budgets[port] else budgets[port][next(iter(budgets[port]))]
            difference = view[(port, side)] - signoff_slack
            if side == "max":
                path = max(0.0, clocks[clock] - budget - signoff_slack)
            else:
                path = max(0.0, signoff_slack + budget)
            allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * (reference[clock] + path))
            compared += 1
            rows.append((abs(difference), port, side, signoff_slack, view[(port, side)], difference, allowed))
            if abs(difference) > allowed:
                failures += 1
    # Every arc over its tolerance, then the largest differences, so that a miss under the clock with the smaller
    # tolerance is printed even where larger differences within a larger tolerance come first
    over = [row for row in rows if row[0] > row[6]]
    shown = over + [row for row in sorted(rows, reverse=True) if row not in over][:max(0, 12 - len(over))]
    for _, port, side, signoff_slack, view_slack, difference, allowed in shown:
        verdict = "over" if abs(difference) > allowed else "within"
        print(f"check_liberty: {port:16s} {side}: sign-off {signoff_slack:8.3f}, view {view_slack:8.3f}, "
              f"difference {difference * 1000:+7.1f} ps, {verdict} {allowed * 1000:.0f} ps")
    if missing:
        print(f"check_liberty: {len(missing)} arcs that sign-off timed are missing from the view: {', '.join(missing[:8])}")
    tolerances = ", ".join(f"{clock} {max(TOLERANCE_NS, TOLERANCE_SHARE * latency) * 1000:.0f} ps and 3% of each arc's path"
                           for clock, latency in sorted(reference.items()))
    largest = max((row[0] for row in rows), default=0.0)
    print(f"check_liberty: tolerance by clock: {tolerances}; largest difference {largest * 1000:.1f} ps")
    print(f"check_liberty: {compared} arcs compared, {failures} outside the tolerance or missing")
    verdict = "PASS" if failures == 0 and compared > 0 else "FAIL"
    print(f"check_liberty: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
