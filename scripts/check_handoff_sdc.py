#!/usr/bin/env python3
"""Boundary SDC view: ports only, every port named, read by OpenSTA against the hand-off netlist."""

import argparse
import pathlib
import re
import subprocess
import sys

# Queries that name internal objects, which a boundary constraint must not use
INTERNAL = re.compile(r"\b(get_pins|get_cells|get_nets|get_lib_pins|all_registers|-reference_pin|-through)\b")

# A port or clock query, braced or bare, as a maximum delay names its ends
QUERY = r"\[\s*(get_ports|get_clocks)\s+(?:\{([^}]*)\}|([^\]]*))\]"
ENDPOINT = re.compile(rf"(-from|-to)\s+{QUERY}")
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)([eE]-?\d+)?")


def netlist_ports(path, top):
    """The top module's port names, bit by bit."""
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def sdc_commands(text):
    """Commands of an SDC file, continuation lines joined, comments and blank lines left out."""
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(line.strip())
    return commands


def max_delays(commands):
    """Each set_max_delay as {(ends, flags): value}, and the lines that could not be read."""
    bounds = {}
    unread = []
    for command in commands:
        if not re.match(r"set_max_delay\b", command):
            continue
        body = command[len("set_max_delay"):]
        ends = tuple(sorted(
            (option, kind[4:], " ".join(sorted((braced or bare).split())))
            for option, kind, braced, bare in ENDPOINT.findall(body)))
        words = ENDPOINT.sub(" ", body).split()
        values = [word for word in words if NUMBER.fullmatch(word)]
        flags = tuple(sorted(word for word in words if word.startswith("-") and not NUMBER.fullmatch(word)))
        others = [word for word in words if word not in values and word not in flags]
        if "$" in command or len(values) != 1 or others or not ends:
            unread.append(command)
            continue
        bounds[(ends, flags)] = float(values[0])
    return bounds, unread


def bound_text(key, value):
    """A bound as one readable line."""
    ends, flags = key
    return f"set_max_delay {value:g} " + " ".join(
        [*flags, *(f"{option} {kind} {{{names}}}" for option, kind, names in ends)])


def check_bounds(view_commands, constraints_path, bounded_ports):
    """The view's maximum delays against the mode's own constraints, and the ports whose paths must be bounded."""
    failures = []
    source, source_unread = max_delays(sdc_commands(pathlib.Path(constraints_path).read_text()))
    view, view_unread = max_delays(view_commands)
    for command in source_unread:
        failures.append(f"maximum delay of the constraints not read: {command}")
    for command in view_unread:
        failures.append(f"maximum delay of the view not read: {command}")
    equal = 0
    for key, value in sorted(source.items()):
        if key not in view:
            failures.append(f"bound missing from the view: {bound_text(key, value)}")
        elif abs(view[key] - value) > 1e-9:
            failures.append(f"bound differs: {bound_text(key, view[key])} in the view, {value:g} in {constraints_path}")
        else:
            equal += 1
    for key, value in sorted(view.items()):
        if key not in source:
            failures.append(f"bound not in the constraints: {bound_text(key, value)}")
    print(f"check_sdc: maximum delays: {len(source)} in {constraints_path}, {len(view)} in the view, {equal} equal")

    # Each named port must be the start of a maximum delay in the view
    for port in bounded_ports:
        starts = [value for (ends, _), value in view.items() if ("-from", "ports", port) in ends]
        if starts:
            print(f"check_sdc: paths from {port} bounded by {', '.join(f'{value:g}' for value in starts)} ns")
        else:
            failures.append(f"no maximum delay from port {port}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell and SRAM Liberty")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--constraints", required=True,
                        help="the mode's own constraints, whose maximum delays the view must carry unchanged")
    parser.add_argument("--bounded-port", action="append", default=[],
                        help="an input whose paths the view must bound with a maximum delay")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(arguments.sdc).read_text()
    commands = sdc_commands(text)
    failures = []

    # No internal names
    internal = [line for line in commands if INTERNAL.search(line)]
    if internal:
        failures.append(f"{len(internal)} lines name internal objects, such as: {internal[0]}")

    # Every port named by a port query
    patterns = [pattern for query in re.findall(r"get_ports\s+\{([^}]*)\}|get_ports\s+(\S+?)\]", text)
                for pattern in " ".join(query).split()]
    ports = netlist_ports(arguments.netlist, arguments.top)
    regexes = [re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$") for pattern in patterns]
    unnamed = [port for port in ports if not any(regex.match(port) for regex in regexes)]
    print(f"check_sdc: {len(commands)} commands, {len(ports)} ports, {len(ports) - len(unnamed)} of them named")
    if not ports or unnamed:
        failures.append(f"ports not named: {unnamed[:8]}")

    # The reset and crossing bounds, which the Liberty views do not carry
    failures += check_bounds(commands, arguments.constraints, arguments.bounded_port)

    # Read it with OpenSTA against the netlist; any warning or error fails
    script = [f"read_liberty {library}" for library in arguments.lib]
    script += [f"read_verilog {arguments.netlist}", f"link_design {arguments.top}", f"read_sdc -echo {arguments.sdc}",
               "check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks", "exit"]
    (work / "read_sdc.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", str(work / "read_sdc.tcl")],
                            capture_output=True, text=True, check=False)
    output = result.stdout + result.stderr
    (work / "sta.log").write_text(output)
    problems = [line for line in output.splitlines() if re.search(r"\b(Error|Warning)\b", line)]
    print(f"check_sdc: OpenSTA read it with exit code {result.returncode} and {len(problems)} warnings or errors")
    if result.returncode != 0 or problems:
        failures.append("OpenSTA: " + "; ".join(problems[:5]))
    for failure in failures:
        print(f"check_sdc: {failure}")
    print(f"check_sdc: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
