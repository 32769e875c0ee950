"""Floorplan check on small placed layouts of both parts."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
CASE = CASES / "floorplan_small.def"
U20_CASE = CASES / "floorplan_u20.def"
CHECKS = {"outline", "utilization", "notch", "pin_edges", "taps", "macros", "routing_layers", "ties", "scan_chains"}


def run_check(def_path, units=16):
    """Run the check and return its exit code and each check's verdict."""
    result = subprocess.run([sys.executable, str(CHECK), str(def_path), "--units", str(units)],
                            capture_output=True, text=True, check=False)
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


def port_places(text, name):
    """Places of each port of one pin, in DEF units."""
    block = re.search(rf"^    - {re.escape(name)} \+ NET.*?;", text, re.M | re.S).group(0)
    return [(int(x), int(y)) for x, y in re.findall(r"\+ FIXED \( (-?\d+) (-?\d+) \)", block)]


def move_port(text, name, index, x, y):
    """Give one port of a pin, counted from 0, a new place."""
    start = re.search(rf"^    - {re.escape(name)} \+ NET", text, re.M).start()
    places = list(re.finditer(r"\+ FIXED \( -?\d+ -?\d+ \)", text[start:]))
    place = places[index]
    return text[:start + place.start()] + f"+ FIXED ( {x} {y} )" + text[start + place.end():]


def component_place(text, name):
    """Place of one component, in DEF units."""
    match = re.search(rf"- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    return int(match.group(1)), int(match.group(2))


def die_points(text):
    """Vertices of the die, in DEF units."""
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    return [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]


def core_box(text):
    """West and east ends of the rows, in DEF units."""
    rows = [(int(x), int(x) + int(count) * int(step))
            for x, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return min(r[0] for r in rows), max(r[1] for r in rows)


def old_fraction_taps(text):
    """The VDD north taps where the check before the derivative put them, at 1/8 and 3/8 of the core's width."""
    west, east = core_box(text)
    for index, fraction in enumerate((1 / 8, 3 / 8)):
        _, y = port_places(text, "VDD")[index]
        text = move_port(text, "VDD", index, round(west + fraction * (east - west)) - 15000, y)
    return text


def fifth_sram_in_band(text):
    """Cluster 0's fifth parameter SRAM just above the instruction SRAM, in the band that the crossbars keep."""
    x, y = component_place(text, "u_seq.u_instruction_ram.u_macro")
    return move_component(text, r"u_cluster0.parameter_rams\[4\].u_parameter_ram.u_macro", x, y + 140000)


def fifth_sram_at_arm_end(text):
    """Cluster 1's fifth parameter SRAM at the south end of its own arm, outside the corner square."""
    x, _ = component_place(text, r"u_cluster1.parameter_rams\[3\].u_parameter_ram.u_macro")
    return move_component(text, r"u_cluster1.parameter_rams\[4\].u_parameter_ram.u_macro", x, 60480)


def object_pin_at_square_notch(text):
    """obj_valid on the line of the notch's west edge, but where a square box of the core's width would start it."""
    west, east = core_box(text)
    x, _ = port_places(text, "obj_valid")[0]
    return move_pin(text, "obj_valid", x, 56000 + (east - west) - 1040000 + 56000 + 20000)


def notch_at_north_west(text):
    """The die's mirror image, with its notch at the north-west corner."""
    points = die_points(text)
    width = max(x for x, _ in points)
    mirrored = " ".join(f"( {width - x} {y} )" for x, y in points)
    return re.sub(r"^DIEAREA.*?;", f"DIEAREA {mirrored} ;", text, count=1, flags=re.M)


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


# Faults on the small layout of the 20-unit part, whose core box is taller than wide
U20_FAULTS = {
    "taps_at_old_fractions": (old_fraction_taps, "taps"),
    "tap_off_quarter_point": (lambda text: move_port(text, "VSS", 3, port_places(text, "VSS")[3][0] + 40000,
                                                     port_places(text, "VSS")[3][1]), "taps"),
    "two_taps_at_one_place": (lambda text: move_port(text, "VDD", 1, *port_places(text, "VDD")[0]), "taps"),
    "corner_tap_in_notch": (lambda text: move_port(text, "VDD", 4, port_places(text, "VDD")[4][0] + 40000,
                                                   port_places(text, "VDD")[4][1] + 40000), "taps"),
    "west_pin_off_edge": (lambda text: move_pin(text, "apb_clk", 40000, port_places(text, "apb_clk")[0][1]), "pin_edges"),
    "decision_pin_off_south_edge": (lambda text: move_pin(text, "dec_valid", port_places(text, "dec_valid")[0][0], 30000), "pin_edges"),
    "object_pin_at_square_notch": (object_pin_at_square_notch, "pin_edges"),
    "fifth_sram_in_band": (fifth_sram_in_band, "macros"),
    "fifth_sram_at_arm_end": (fifth_sram_at_arm_end, "macros"),
    "fifth_sram_missing": (lambda text: re.sub(r"^.*u_cluster1\.parameter_rams\\\[4\\\].*\n", "", text, count=1, flags=re.M), "macros"),
    "cell_in_notch": (lambda text: move_component(text, r"u_chain5.flop_reg\[0\]", 1500000, 1700000), "notch"),
}


def test_cases_match_generator():
    """The small layouts of the 20-unit part are what their generator writes."""
    result = subprocess.run([sys.executable, str(CASES / "make_floorplan_cases.py"), "--check"],
                            capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 0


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


def test_taps_of_release_13_are_the_old_fractions():
    """On release 1.3's square, the quarter points are 1/8 and 3/8 of the side on the north edge and 1/4 and 3/4 on
    the south edge, to within a site, since the rows end on the site grid."""
    result = subprocess.run([sys.executable, str(CHECK), str(CASE), "--units", "16"], capture_output=True, text=True, check=False)
    found = re.search(r"north at x (\S+) and (\S+), south at x (\S+) and (\S+),", result.stdout)
    west, east = (value / 1000 for value in core_box(CASE.read_text()))
    side = east - west
    old = [west + side / 8, west + 3 * side / 8, west + side / 4, west + 3 * side / 4]
    assert found and all(abs(float(value) - point) <= 0.48 for value, point in zip(found.groups(), old))


def test_u20_layout_fails_only_utilization():
    """The small layout of the 20-unit part meets every target but utilization, with its fifth parameter SRAMs in
    the corner square and its taps at the quarter points of a box that is not square."""
    code, verdicts = run_check(U20_CASE, units=20)
    assert code == 1
    assert set(verdicts) == CHECKS
    assert verdicts.pop("utilization") == "FAIL"
    assert set(verdicts.values()) == {"PASS"}


@pytest.mark.parametrize("fault", sorted(U20_FAULTS))
def test_u20_fault_is_caught(tmp_path, fault):
    """Each planted fault turns its own check of the 20-unit layout from pass to fail, and no other but utilization."""
    edit, failing_check = U20_FAULTS[fault]
    text = U20_CASE.read_text()
    broken = edit(text)
    assert broken != text, "the edit changed nothing"
    path = tmp_path / f"{fault}.def"
    path.write_text(broken)
    code, verdicts = run_check(path, units=20)
    assert code == 1
    assert verdicts[failing_check] == "FAIL"
    assert {name for name, verdict in verdicts.items() if verdict == "FAIL"} == {failing_check, "utilization"}


@pytest.mark.parametrize("case", ["floorplan_notch_wide.def", "floorplan_notch_low.def"])
def test_notch_of_other_size_fails_outline(case):
    """A notch 60 um off the link receiver bank's 1,040 um fails the outline, and only the outline."""
    code, verdicts = run_check(CASES / case, units=20)
    assert code == 1
    assert verdicts.pop("outline") == "FAIL"
    assert verdicts.pop("utilization") == "FAIL"
    assert set(verdicts.values()) == {"PASS"}


@pytest.mark.parametrize("edit", [notch_at_north_west, lambda text: re.sub(
    r"^DIEAREA.*?;", "DIEAREA ( 0 0 ) ( 2270000 2512000 ) ;", text, count=1, flags=re.M)], ids=["notch_north_west", "no_notch"])
def test_die_without_north_east_notch_stops(tmp_path, edit):
    """A die that is no L with its notch at the north-east fails the outline, and nothing else is judged."""
    path = tmp_path / "outline.def"
    path.write_text(edit(U20_CASE.read_text()))
    code, verdicts = run_check(path, units=20)
    assert code == 1
    assert verdicts == {"outline": "FAIL"}


@pytest.mark.parametrize("case, units", [(CASE, 20), (U20_CASE, 16)], ids=["u16_layout_as_u20", "u20_layout_as_u16"])
def test_other_part_fails_macros(case, units):
    """A layout judged against the other part's unit count fails on its parameter SRAMs."""
    code, verdicts = run_check(case, units=units)
    assert code == 1
    assert verdicts["macros"] == "FAIL"


def test_missing_layout_fails():
    """A layout that isn't there is a failure, not a pass."""
    result = subprocess.run([sys.executable, str(CHECK), str(ROOT / "no_such.def")], capture_output=True, text=True, check=False)
    assert result.returncode != 0
