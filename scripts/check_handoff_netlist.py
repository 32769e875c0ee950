#!/usr/bin/env python3
"""Netlist view against the final DEF."""

import argparse
import pathlib
import re
import sys


def def_components(path):
    """Instance name to master, from the DEF's COMPONENTS section."""
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def netlist_instances(path, top):
    """Instance name to cell, from the top module of a flat netlist."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        return None
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(0), re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return instances


def main():
    parser = argparse.ArgumentParser(description="Every SRAM and every component of the final DEF must be in the netlist, under its own name and master.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="SRAM master, once for each")
    arguments = parser.parse_args()
    components = def_components(arguments.def_file)
    instances = netlist_instances(arguments.netlist, arguments.top)
    if not components or instances is None:
        print(f"check_netlist: FAIL: no components in the DEF or no module {arguments.top} in the netlist")
        return 1
    failures = 0

    # Every SRAM, by name and master
    srams = {name: master for name, master in components.items() if master in arguments.macro}
    missing = [name for name, master in srams.items() if instances.get(name) != master]
    print(f"check_netlist: {len(srams)} SRAMs in the DEF, {len(srams) - len(missing)} of them in the netlist")
    if not srams or missing:
        print(f"check_netlist: SRAMs missing or changed: {', '.join(missing[:5]) or 'none in the DEF'}")
        failures += 1

    # Every component, fill cells included, by name and master
    print(f"check_netlist: {len(components)} DEF components, {len(instances)} netlist instances")
    differ = sorted(set(components.items()) ^ set(instances.items()))
    if len(components) != len(instances) or differ:
        print(f"check_netlist: {len(differ)} instances differ, such as {', '.join(f'{n} ({m})' for n, m in differ[:5])}")
        failures += 1
    print(f"check_netlist: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
