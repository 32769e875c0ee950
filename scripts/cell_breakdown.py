#!/usr/bin/env python3
"""Cells of the final layout by the step that added them."""

import argparse
import collections
import pathlib
import re
import sys

import gate_netlist

DESIGN_TOP = "hodder_gtl"
STAGES = ("floorplan", "place", "cts", "route", "eco", "final")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SRAM = re.compile(r"^RM_IHPSG13_")

# Names that each step gives its new cells: kind, stages, name pattern, cell pattern
# Hold repair can resize a port buffer or a placement buffer into a delay cell, which keeps its first kind here.
RULES = (
    ("clock tree: trunk and delay cells (flow/cts.tcl)", ("cts",), r"^clock_(trunk_root|trunk_early_root|apb_root|tap_|memory_|delay_|trim)", r"^sg13g2_(buf|inv)_"),
    ("clock tree: delay cells on early leaves after routing (flow/eco.tcl)", ("eco",), r"^clock_eco_trim", r"^sg13g2_buf_"),
    ("clock tree: delay cells ahead of SRAM clock pins after routing (flow/eco.tcl)", ("eco",), r"^clock_eco_lead", r"^sg13g2_buf_"),
    ("clock tree: copies of clock gates for far load groups (flow/cts.tcl)", ("cts",), r"^clock_copy_", r"^sg13g2_s?lgcp_"),
    ("clock tree: tree builder's buffers and inverters", ("cts",), r"^clk(buf|inv|load)_", r"^sg13g2_(buf|inv)_"),
    ("clock tree: buffers on long clock wires", ("cts",), r"^wire\d+$", r"^sg13g2_buf_"),
    ("spare flops' chain-hop buffers (flow/cts.tcl)", ("cts",), r"^chain_hop_buffer\d*$", r"^sg13g2_(buf_|dlygate)"),
    ("port buffers (buffer_ports)", ("cts",), r"^(input|output)\d+$", r"^sg13g2_(buf_|dlygate)"),
    ("repair buffers: slew, load and fanout", ("place", "route", "eco"), r"^(load_slew|max_cap|fanout|max_length|wire)\d+$", r"^sg13g2_(buf_|inv_|dlygate)"),
    ("repair buffers: timing-driven placement's rebuffering", ("place",), r"^(rebuffer|split)\d+$", r"^sg13g2_(buf_|inv_|dlygate)"),
    ("repair: single inverters in place of the placement's inverter trees", ("place",), r"^placement_inverter_\d+$", r"^sg13g2_inv_"),
    ("tie cells, shared within the fanout and distance bounds", ("place", "route", "eco"), r"_\d+$", r"^sg13g2_tie(lo|hi)$"),
    ("timing repair: setup rebuffering and restructuring", ("cts", "route", "eco"), r"^(rebuffer|split|clone|remap|gate_clone)\d+$", r"^sg13g2_"),
    ("hold buffers", ("cts", "route", "eco"), r"^hold\d+$", r"^sg13g2_(buf|dly|inv)"),
    ("antenna diodes", ("route", "eco"), r"^ANTENNA_", r"^sg13g2_antenna"),
    ("tap cells", ("floorplan", "place"), r"^(TAP|PHY)_", r"^sg13g2_"),
    ("fill", ("route", "eco"), r"^FILLER_", r"^sg13g2_(fill|decap)_"),
)

# Spare cells and their ties, matched before the rules above, whose tie rule would take the spare ties too
SPARES = ("spare cells and their ties (flow/spares.tcl)", ("place",), r"^spare_\d{2}_[a-z0-9]+_\d+$", r"^sg13g2_")
KINDS = [rule[0] for rule in RULES] + [SPARES[0]]


class BreakdownError(Exception):
    """An input that can't be read or an instance that no rule explains."""


def say(message):
    print(f"cell_breakdown: {message}", flush=True)


def read_components(path):
    """Instance name to cell name of a DEF."""
    if not path.is_file():
        raise BreakdownError(f"DEF {path} not found")
    text = path.read_text(errors="replace")
    try:
        return {words[0]: words[1] for words in gate_netlist.def_section(text, "COMPONENTS", path)}
    except gate_netlist.NetlistError as error:
        raise BreakdownError(str(error)) from None


def read_synthesized(path):
    """Instance name to cell name of the synthesized netlist."""
    try:
        design = gate_netlist.read_verilog(path)
    except gate_netlist.NetlistError as error:
        raise BreakdownError(str(error)) from None
    return {name: cell for name, (cell, _) in design.instances.items()}


def classify(name, cell, stage):
    """The kind of an instance that synthesis didn't make, or None."""
    for kind, stages, name_pattern, cell_pattern in (SPARES,) + RULES:
        if stage in stages and re.search(name_pattern, name) and re.search(cell_pattern, cell):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the final layout's cells by the step that added them.")
    parser.add_argument("build", type=pathlib.Path, help="build folder with synth/ and the stages' DEFs")
    parser.add_argument("--name", help="name of the run, for the heading")
    parser.add_argument("--rst", type=pathlib.Path, help="reStructuredText table to write")
    arguments = parser.parse_args()

    # Read the synthesized netlist and every stage's DEF
    try:
        netlist = arguments.build / "synth" / f"{DESIGN_TOP}.v"
        say(f"reading {netlist}")
        synthesized = read_synthesized(netlist)
        layouts = {}
        for stage in STAGES:
            path = arguments.build / stage / f"{stage}.def"
            say(f"reading {path}")
            layouts[stage] = read_components(path)
    except BreakdownError as error:
        say(f"ERROR {error}")
        say("FAIL cannot run")
        return 2
    final = layouts["final"]

    # Sort the final cells: kept from synthesis, or added at the first stage that holds them
    counts = collections.Counter()
    unexplained = []
    swapped = resized = 0
    for name, cell in final.items():
        if name in synthesized:
            before = synthesized[name]
            if SRAM.match(cell):
                counts[("SRAMs", "synthesis")] += 1
                continue
            counts[("synthesized cells kept", "synthesis")] += 1
            if SCAN_FLOP.match(cell) and not SCAN_FLOP.match(before):
                swapped += 1
            elif layouts["floorplan"].get(name) != cell:
                resized += 1
            continue
        stage = next(stage for stage in STAGES if name in layouts[stage])
        kind = classify(name, cell, stage)
        if kind is None:
            unexplained.append(f"{name} ({cell}, from {stage})")
        else:
            counts[(kind, stage)] += 1
    removed = collections.Counter()
    for name in synthesized:
        if name not in final:
            removed[next(stage for stage in STAGES if name not in layouts[stage])] += 1
    added_then_removed = sum(1 for stage in STAGES[:-1] for name in layouts[stage]
                             if name not in synthesized and name not in final and name not in layouts[STAGES[STAGES.index(stage) + 1]])

    # Reconcile the totals
    kept = len(synthesized) - sum(removed.values())
    added = len(final) - kept
    order = [("SRAMs", "synthesis"), ("synthesized cells kept", "synthesis")]
    order += sorted((key for key in counts if key not in order), key=lambda key: (KINDS.index(key[0]), STAGES.index(key[1])))
    rows = [(kind, stage, counts[(kind, stage)]) for kind, stage in order]
    for kind in KINDS:
        if not any(row[0] == kind for row in rows):
            rows.append((kind, "-", 0))
    width = max(len(row[0]) for row in rows)
    print(f"{'Kind':<{width}}  {'Stage':<9}  {'Cells':>7}")
    for kind, stage, count in rows:
        print(f"{kind:<{width}}  {stage:<9}  {count:7d}")
    print(f"{'Total':<{width}}  {'':<9}  {sum(counts.values()):7d}")
    fill = sum(count for (kind, _), count in counts.items() if kind == "fill")
    sram = counts[("SRAMs", "synthesis")]
    notes = [
        f"synthesized netlist: {len(synthesized)} cells, of which {sum(removed.values())} were removed "
        f"({', '.join(f'{count} in {stage}' for stage, count in removed.items()) or 'none'}) and {kept} kept",
        f"kept cells: {swapped} flops swapped for scan flops, {resized} others resized after the floorplan",
        f"added and kept: {added}, added and later removed: {added_then_removed}",
        f"final layout: {len(final)} cells, {len(final) - fill - sram} placed cells without fill and SRAMs",
    ]
    for note in notes:
        say(note)
    if sum(counts.values()) + len(unexplained) != len(final) or kept + added != len(final):
        say("FAIL the counts don't add up to the final layout")
        return 1
    if unexplained:
        say(f"ERROR {len(unexplained)} cells that no rule explains, such as:")
        for line in unexplained[:20]:
            print(f"    {line}")
        say("FAIL unclassified cells")
        return 1

    # Write the table
    if arguments.rst:
        title = f"Cells of run {arguments.name}" if arguments.name else "Cells of the final layout"
        table = [[kind, stage, str(count)] for kind, stage, count in rows] + [["Total", "", str(sum(counts.values()))]]
        widths = [max(len(row[column]) for row in table + [["Kind", "Stage", "Cells"]]) for column in range(3)]
        rule = "  ".join("=" * width for width in widths)
        lines = [title, "-" * len(title), "", f"Cells of ``{arguments.build.name}/final/final.def`` by the step that added them, "
                 f"against the synthesized netlist. The stage is the first whose DEF holds the cell.", "", rule,
                 "  ".join(header.ljust(width) for header, width in zip(("Kind", "Stage", "Cells"), widths)).rstrip(), rule]
        for row in table:
            lines.append("  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].rjust(widths[2])]).rstrip())
        lines += [rule, ""] + [note[0].upper() + note[1:] + "." for note in notes] + [""]
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n".join(lines))
        say(f"wrote {arguments.rst}")
    say(f"PASS all {len(final)} cells classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
