#!/usr/bin/env python3
"""Boundary SDC view: ports only, every port named, read by OpenSTA against the hand-off netlist."""

import argparse
import pathlib
import re
import subprocess
import sys

# Queries that name internal objects, which a boundary constraint must not use
INTERNAL = re.compile(r"\b(get_pins|get_cells|get_nets|get_lib_pins|all_registers|-reference_pin|-through)\b")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell and SRAM Liberty")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(arguments.sdc).read_text()
    commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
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
