"""Spare-cell check on a small layout."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.py"

PLAN = """# Two small modules
modules 2
register_distance_um 150
cell sg13g2_nand2_1 2
cell sg13g2_inv_1 1
cell sg13g2_sdfrbpq_1 1
cell sg13g2_slgcp_1 1
"""

# Cells of the small layout: width in microns, inputs, outputs
ROW_HEIGHT = 3.78
MACROS = {
    "sg13g2_nand2_1": (1.92, ("A", "B"), ("Y",)),
    "sg13g2_inv_1": (1.44, ("A",), ("Y",)),
    "sg13g2_buf_4": (3.84, ("A",), ("X",)),
    "sg13g2_buf_8": (6.24, ("A",), ("X",)),
    "sg13g2_dlygate4sd3_1": (4.32, ("A",), ("X",)),
    "sg13g2_sdfrbpq_1": (16.8, ("D", "SCD", "SCE", "CLK", "RESET_B"), ("Q",)),
    "sg13g2_sdfrbpq_2": (17.76, ("D", "SCD", "SCE", "CLK", "RESET_B"), ("Q",)),
    "sg13g2_slgcp_1": (8.16, ("GATE", "SCE", "CLK"), ("GCLK",)),
    "sg13g2_tielo": (1.92, (), ("L_LO",)),
    "sg13g2_tiehi": (1.92, (), ("L_HI",)),
}

# Registers of the core, by chain; the spare flops head chains 0 and 1
REGISTERS = (
    ("u_regs.control[0]$_DFF_P_", 60.0, 80.0), ("u_seq.step[0]$_DFF_P_", 380.0, 150.0),
    ("u_reduce.accumulator[0]$_DFF_P_", 150.0, 60.0), ("u_obj_in.count[0]$_DFF_P_", 170.0, 140.0),
    ("u_cluster0.mask_c2[0]$_DFF_P_", 90.0, 150.0), ("u_cluster1.mask_c2[0]$_DFF_P_", 450.0, 60.0),
    ("u_cluster0.units[0].u_unit.hits[0]$_DFF_P_", 70.0, 120.0), ("u_object_rf.banks[0][0]$_DFF_P_", 200.0, 110.0),
    ("u_apb.data_pin[0]$_DFF_P_", 360.0, 80.0), ("u_apb.data_pin[1]$_DFF_P_", 470.0, 130.0),
    ("u_cluster1.units[0].u_unit.hits[0]$_DFF_P_", 420.0, 170.0), ("u_cluster1.address_c2[0]$_DFF_P_", 330.0, 110.0),
    ("u_regs.control[1]$_DFF_P_", 100.0, 180.0), ("u_seq.step[1]$_DFF_P_", 440.0, 40.0),
)
MODULE_PLACES = ((100.0, 100.0), (400.0, 100.0))


def lef_text():
    """Cell views with sizes, signal pins and supply pins."""
    lines = ["VERSION 5.8 ;"]
    for master, (width, inputs, outputs) in MACROS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY {ROW_HEIGHT} ;"]
        for pin, direction, use in [(p, "INPUT", "SIGNAL") for p in inputs] + [(p, "OUTPUT", "SIGNAL") for p in outputs] \
                + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "  END " + pin]
        lines.append(f"END {master}")
    return "\n".join(lines + ["END LIBRARY", ""])


class Case:
    """A small layout: core registers on eight chains, two spare modules, clock and scan enable trees."""

    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.chains = []
        self.extra = []
        self.output_nets = {}

        # Ports and the trees of the clock and the scan enable
        self.ports.update({"core_clk": "INPUT", "scan_en": "INPUT"})
        for chain in range(8):
            self.ports[f"scan_in[{chain}]"] = "INPUT"
            self.ports[f"scan_out[{chain}]"] = "OUTPUT"
        self.add("clkbuf_0_core_clk", "sg13g2_buf_8", 250.0, 150.0)
        self.connect("core_clk", "PIN", "core_clk")
        self.connect("core_clk", "clkbuf_0_core_clk", "A")
        self.connect("clknet_0", "clkbuf_0_core_clk", "X")
        self.add("fanout1", "sg13g2_buf_4", 250.0, 160.0)
        self.connect("scan_en", "PIN", "scan_en")
        self.connect("scan_en", "fanout1", "A")
        self.connect("scan_en_1", "fanout1", "X")

        # Spare modules: flop, clock gate and ties below, the gates above
        for module, (x, y) in enumerate(MODULE_PLACES):
            prefix = f"spare_{module:02d}"
            lower = [("sdfrbpq_0", "sg13g2_sdfrbpq_1"), ("slgcp_0", "sg13g2_slgcp_1"), ("tiehi_0", "sg13g2_tiehi"), ("tielo_0", "sg13g2_tielo")]
            upper = [("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"), ("inv_0", "sg13g2_inv_1")]
            for row, (cells, orientation) in enumerate(((lower, "N"), (upper, "FS"))):
                left = x
                for suffix, master in cells:
                    self.add(f"{prefix}_{suffix}", master, left, y + row * ROW_HEIGHT, "FIXED", orientation)
                    left += MACROS[master][0]
            self.connect(f"{prefix}_low_0", f"{prefix}_tielo_0", "L_LO")
            for instance, pin in ((f"{prefix}_nand2_0", "A"), (f"{prefix}_nand2_0", "B"), (f"{prefix}_nand2_1", "A"),
                                  (f"{prefix}_nand2_1", "B"), (f"{prefix}_inv_0", "A"), (f"{prefix}_sdfrbpq_0", "D"),
                                  (f"{prefix}_slgcp_0", "GATE")):
                self.connect(f"{prefix}_low_0", instance, pin)
            self.connect(f"{prefix}_high_0", f"{prefix}_tiehi_0", "L_HI")
            self.connect(f"{prefix}_high_0", f"{prefix}_sdfrbpq_0", "RESET_B")
            self.connect(f"{prefix}_clock", f"{prefix}_slgcp_0", "GCLK")
            self.connect(f"{prefix}_clock", f"{prefix}_sdfrbpq_0", "CLK")
            self.connect("clknet_0", f"{prefix}_slgcp_0", "CLK")
            self.connect("scan_en_1", f"{prefix}_slgcp_0", "SCE")
            self.connect("scan_en_1", f"{prefix}_sdfrbpq_0", "SCE")

        # Core registers, clocked from the tree, and their chains
        for index, (name, x, y) in enumerate(REGISTERS):
            self.add(name, "sg13g2_sdfrbpq_1", x, y)
            self.connect("clknet_0", name, "CLK")
            self.connect("scan_en" if index % 2 else "scan_en_1", name, "SCE")
        names = [name for name, _, _ in REGISTERS]
        self.chains = [["spare_00_sdfrbpq_0", names[0]], ["spare_01_sdfrbpq_0", names[1]]]
        self.chains += [names[2 + 2 * chain:4 + 2 * chain] for chain in range(6)]

        # Logic beside module 0, and a hold cell on chain 3
        self.add("_100_", "sg13g2_inv_1", 120.0, 130.0)
        self.add("_101_", "sg13g2_inv_1", 125.0, 130.0)
        self.connect("logic_0", "_100_", "Y")
        self.connect("logic_0", "_101_", "A")
        self.connect("logic_1", "_101_", "Y")
        self.add("hold1", "sg13g2_dlygate4sd3_1", 100.0, 140.0)

    def add(self, name, master, x, y, status="PLACED", orientation="N"):
        self.components[name] = [master, x, y, orientation, status]

    def disconnect(self, instance, pin):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, []).append((instance, pin))

    def remove(self, instance):
        del self.components[instance]
        for pins in self.nets.values():
            pins[:] = [(name, pin) for name, pin in pins if name != instance]

    def stitch(self):
        """Link each chain from its scan input through the flops' Q and SCD to its scan output."""
        for chain, flops in enumerate(self.chains):
            previous = f"scan_in[{chain}]"
            self.connect(previous, "PIN", previous)
            for position, flop in enumerate(flops):
                if chain == 3 and position == 1:
                    self.connect(f"chain3_hold", "hold1", "X")
                    self.connect(previous, "hold1", "A")
                    previous = "chain3_hold"
                self.connect(previous, flop, "SCD")
                previous = self.output_nets.get(flop, f"chain{chain}_q{position}")
                self.connect(previous, flop, "Q")
            self.connect(previous, "PIN", f"scan_out[{chain}]")
        self.connect("chain2_q0", "_100_", "A")

    def text(self):
        """The layout as DEF."""
        def escape(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hodder_gtl ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 600000 300000 ) ;",
                 "ROW ROW_0 CoreSite 0 0 N DO 1250 BY 1 STEP 480 0 ;"]
        lines += self.extra
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orientation, status) in self.components.items():
            lines.append(f"    - {escape(name)} {master} + SOURCE DIST + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for name, direction in self.ports.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 0 1000 ) N ;")
        nets = {name: pins for name, pins in self.nets.items() if pins}
        lines += ["END PINS", f"NETS {len(nets)} ;"]
        for name, pins in nets.items():
            connections = " ".join(f"( {'PIN' if instance == 'PIN' else escape(instance)} {pin} )" for instance, pin in pins)
            lines.append(f"    - {escape(name)} {connections} + USE SIGNAL")
            lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def write_case(folder, edit_place=None, edit_final=None):
    """Write the plan, the LEF and a placed and a final DEF, each edited as asked; return their paths."""
    paths = {}
    for tag, edit in (("place", edit_place), ("final", edit_final)):
        case = Case()
        if edit:
            edit(case)
        case.stitch()
        paths[tag] = folder / f"{tag}.def"
        paths[tag].write_text(case.text())
    paths["plan"] = folder / "spare_plan.txt"
    paths["plan"].write_text(PLAN)
    paths["lef"] = folder / "cells.lef"
    paths["lef"].write_text(lef_text())
    return paths


def run_check(paths, *options):
    """Run the check and return its exit code, its output and each verdict."""
    command = [sys.executable, str(CHECK), str(paths["place"]), str(paths["final"]), "--plan", str(paths["plan"]),
               "--lef", str(paths["lef"]), *options]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    verdicts = {f"{name} {tag}": verdict for name, tag, verdict in
                re.findall(r"^check_spares: (\w+) (place|final): (PASS|FAIL)", result.stdout, re.M)}
    return result.returncode, result.stdout, verdicts


def both(edit):
    """The same edit on the placed and the final layout."""
    return {"edit_place": edit, "edit_final": edit}


def move_to_chain(case, flop, chain):
    for flops in case.chains:
        if flop in flops:
            flops.remove(flop)
    case.chains[chain].append(flop)


def take_off_chain(case):
    case.chains[0].remove("spare_00_sdfrbpq_0")
    case.connect("spare_00_low_0", "spare_00_sdfrbpq_0", "SCD")


def move_register(case, name, x, y):
    case.components[name][1:3] = [x, y]


def overload_tie(case):
    """Two more inputs on a tie net that already holds seven."""
    case.add("_102_", "sg13g2_inv_1", 130.0, 130.0)
    case.connect("spare_00_low_0", "_101_", "A")
    case.connect("spare_00_low_0", "_102_", "A")


def use_spares(case):
    """A metal-only change: one gate drives logic from logic inputs, one flop takes logic data and enable."""
    case.connect("logic_0", "spare_00_nand2_0", "A")
    case.connect("chain2_q0", "spare_00_nand2_0", "B")
    case.connect("spare_used", "spare_00_nand2_0", "Y")
    case.connect("spare_used", "_101_", "A")
    case.connect("logic_1", "spare_01_sdfrbpq_0", "D")
    case.connect("logic_0", "spare_01_slgcp_0", "GATE")


# Each fault, the DEFs that carry it, and the verdicts that must fail
FAULTS = {
    "module_missing_a_cell": (both(lambda case: case.remove("spare_01_inv_0")), {"modules place", "modules final"}),
    "spare_resized": (both(lambda case: case.components["spare_00_sdfrbpq_0"].__setitem__(0, "sg13g2_sdfrbpq_2")),
                      {"modules place", "modules final"}),
    "spare_moved": ({"edit_final": lambda case: move_register(case, "spare_00_nand2_0", 110.0, 103.78)}, {"firm final"}),
    "spare_not_firm": ({"edit_final": lambda case: case.components["spare_01_tiehi_0"].__setitem__(4, "PLACED")}, {"firm final"}),
    "gate_input_on_logic_net": ({"edit_final": lambda case: case.connect("logic_0", "spare_00_nand2_1", "B")}, {"gates final"}),
    "tie_net_with_nine_inputs": ({"edit_final": overload_tie}, {"ties final"}),
    "tie_input_too_far": ({"edit_final": lambda case: case.connect("spare_01_low_0", "spare_00_inv_0", "A")}, {"ties final"}),
    "flop_off_the_chain": ({"edit_final": take_off_chain}, {"chains final"}),
    "chains_differ_by_two": ({"edit_final": lambda case: move_to_chain(case, REGISTERS[3][0], 3)}, {"chains final"}),
    "flop_reset_on_tie_low": ({"edit_final": lambda case: case.connect("spare_00_low_0", "spare_00_sdfrbpq_0", "RESET_B")},
                              {"flops final"}),
    "gate_clock_off_the_tree": ({"edit_final": lambda case: case.connect("scan_en_1", "spare_01_slgcp_0", "CLK")}, {"flops final"}),
    "flop_scan_enable_tied": ({"edit_final": lambda case: case.connect("spare_00_low_0", "spare_00_sdfrbpq_0", "SCE")}, {"flops final"}),
    "register_too_far": ({"edit_place": lambda case: move_register(case, REGISTERS[0][0], 250.0, 260.0)}, {"distance place"}),
    "spares_used": (both(use_spares), {"gates place", "gates final", "flops place", "flops final"}),
}


def test_good_layout_passes(tmp_path):
    """The small layout meets every check."""
    code, output, verdicts = run_check(write_case(tmp_path))
    assert code == 0
    assert set(verdicts) == {"modules place", "modules final", "gates place", "gates final", "ties place", "ties final",
                             "flops place", "flops final", "chains place", "chains final", "distance place", "firm final"}
    assert set(verdicts.values()) == {"PASS"}
    assert "u_cluster0: 1 registers" in output
    assert "core chain lengths [2, 2, 2, 2, 2, 2, 2, 2], spare flops on them [1, 1, 0, 0, 0, 0, 0, 0]" in output
    assert "flops final: PASS 2 free (2 gate enable tied low) and 0 used spare flops" in output


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_fault_is_caught(tmp_path, fault):
    """Each planted fault fails its own checks and no other."""
    edits, failing = FAULTS[fault]
    code, _, verdicts = run_check(write_case(tmp_path, **edits))
    assert code == 1
    assert {name for name, verdict in verdicts.items() if verdict == "FAIL"} == failing


def hold_gate_from_output(case):
    """The flow's other form of a free flop: the gate's enable on the flop's own output, which also feeds the chain."""
    for module in (0, 1):
        case.connect(f"spare_{module:02d}_output", f"spare_{module:02d}_slgcp_0", "GATE")
        case.output_nets[f"spare_{module:02d}_sdfrbpq_0"] = f"spare_{module:02d}_output"


def test_gate_enable_from_the_flop_output_is_free(tmp_path):
    """A gate held shut by its flop's tied-low data counts as free."""
    code, output, verdicts = run_check(write_case(tmp_path, **both(hold_gate_from_output)))
    assert code == 0
    assert set(verdicts.values()) == {"PASS"}
    assert "flops final: PASS 2 free (2 gate enable from the flop's output) and 0 used spare flops" in output


def test_used_spares_allowed_after_an_eco(tmp_path):
    """With used spares allowed, the changed layout passes and lists what the used spares connect to."""
    code, output, verdicts = run_check(write_case(tmp_path, edit_final=use_spares), "--used-allowed")
    assert code == 0
    assert set(verdicts.values()) == {"PASS"}
    assert "used spare_00_nand2_0 (sg13g2_nand2_1): A=logic_0" in output
    assert "used spare_01_sdfrbpq_0: D=logic_1" in output


def test_layout_without_spares_fails_on_modules(tmp_path):
    """A release 1.1 layout, without spares, fails the module count and stops there."""
    def strip(case):
        for name in [name for name in case.components if name.startswith("spare_")]:
            case.remove(name)
        case.chains[0].remove("spare_00_sdfrbpq_0")
        case.chains[1].remove("spare_01_sdfrbpq_0")

    code, output, verdicts = run_check(write_case(tmp_path, **both(strip)))
    assert code == 1
    assert verdicts == {"modules place": "FAIL", "modules final": "FAIL"}
    assert "no spare cells in the place and final layout" in output


def test_unparsed_statement_fails(tmp_path):
    """A DEF statement that the reader doesn't know stops the check."""
    code, output, _ = run_check(write_case(tmp_path, edit_final=lambda case: case.extra.append("SHAPES 3 ;")))
    assert code == 1
    assert "unparsed statement 'SHAPES 3 ;'" in output


def test_missing_layout_fails(tmp_path):
    """A layout that isn't there is a failure, not a pass."""
    paths = write_case(tmp_path)
    paths["final"].unlink()
    code, output, _ = run_check(paths)
    assert code == 1
    assert "final.def not found" in output
