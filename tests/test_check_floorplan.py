"""Floorplan check on a small placed layout."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASE = ROOT / "tests" / "cases" / "floorplan_small.def"
CHECKS = {"outline", "utilization", "notch", "pin_edges", "taps", "macros", "routing_layers", "ties", "scan_chains"}


def run_check(def_path):
    """Run the check and return its exit code and each check's verdict."""
    result = subprocess.run([sys.executable, str(CHECK), str(def_path)], capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    verdicts = dict(re.findall(r"^check_floorplan: (\w+): (PASS|FAIL)", result.stdout, re.M))
    return result.returncode, verdicts


def move_component(text, name, x, y):
    """Give one component a new place."""
    pattern = rf"(- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))"
    return re.sub(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)


def move_pin(text, name, x, y):
    """Give the first port of one pin a new place."""
    pattern = rf"(- {re.escape(name)} \+ NET.*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))"
    return re.sub(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1, flags=re.S)


# Each fault, and the check that must catch it
FAULTS = {
    "cell_in_notch": (lambda text: move_component(text, r"u_chain1.flop_reg\[0\]", 1500000, 1600000), "notch"),
    "row_in_notch": (lambda text: text.replace("COMPONENTS", "ROW ROW_NOTCH CoreSite 1200000 1500000 N DO 100 BY 1 STEP 480 0 ;\nCOMPONENTS", 1), "notch"),
    "macro_turned": (lambda text: re.sub(r"(u_seq\S+ RM_\S+ \+ FIXED \( \d+ \d+ \)) \S+", r"\1 E", text, count=1), "macros"),
    "macro_in_wrong_arm": (lambda text: move_component(text, r"u_cluster1.u_cos_ram.u_macro", 300000, 1250000), "macros"),
    "object_pin_on_west_edge": (lambda text: move_pin(text, "obj_valid", 360, 900000), "pin_edges"),
    "decision_pin_far_from_corner": (lambda text: move_pin(text, "dec_valid", 1900000, 360), "pin_edges"),
    "tap_moved": (lambda text: move_pin(text, "VDD", 1300000, 10000), "taps"),
    "tap_on_top_metal2": (lambda text: re.sub(r"(- VSS \+ NET.*?LAYER )TopMetal1", r"\1TopMetal2", text, count=1, flags=re.S), "taps"),
    "signal_on_top_metal1": (lambda text: re.sub(r"(- chain1_q0 .*?\+ USE SIGNAL)", r"\1 + ROUTED TopMetal1 ( 300000 215120 ) ( 320000 * )", text, count=1), "routing_layers"),
    "chain_broken": (lambda text: text.replace(r"( u_chain3.flop_reg\[1\] SCD )", "", 1), "scan_chains"),
    "tie_overloaded": (lambda text: text.replace("( u_chain1.flop_reg\\[1\\] RESET_B )", "( u_chain1.flop_reg\\[1\\] RESET_B ) " + " ".join(
        f"( u_chain{chain}.flop_reg\\[{bit}\\] RESET_B )" for chain in (2, 3) for bit in (0, 1)) + " ( u_chain4.flop_reg\\[0\\] RESET_B )", 1), "ties"),
    "tie_far_from_input": (lambda text: move_component(text, "u_tie_hi", 900000, 206000), "ties"),
    "tie_far_from_sram_pin": (lambda text: move_component(text, "u_tie_lo", 226020, 676620), "ties"),
    "chain_on_wrong_output": (lambda text: text.replace("( PIN scan_out[5] )", "( PIN scan_out[6] )", 1), "scan_chains"),
}


def test_small_layout_fails_only_utilization():
    """The small layout meets every target but utilization, which its few cells can't reach."""
    code, verdicts = run_check(CASE)
    assert code == 1
    assert set(verdicts) == CHECKS
    assert verdicts.pop("utilization") == "FAIL"
    assert set(verdicts.values()) == {"PASS"}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_fault_is_caught(tmp_path, fault):
    """Each planted fault turns its own check from pass to fail."""
    edit, failing_check = FAULTS[fault]
    text = CASE.read_text()
    broken = edit(text)
    assert broken != text, "the edit changed nothing"
    path = tmp_path / f"{fault}.def"
    path.write_text(broken)
    code, verdicts = run_check(path)
    assert code == 1
    assert verdicts[failing_check] == "FAIL"


def test_missing_layout_fails():
    """A layout that isn't there is a failure, not a pass."""
    result = subprocess.run([sys.executable, str(CHECK), str(ROOT / "no_such.def")], capture_output=True, text=True, check=False)
    assert result.returncode != 0
