"""Hand-off view checks on small good and bad inputs."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"


def run(script, *arguments):
    """Run one check and return its exit code and output."""
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_netlist_passes_and_fails_without_an_sram(tmp_path):
    netlist = CASES / "handoff_small.v"
    assert run("check_handoff_netlist.py", netlist, "--def", CASES / "handoff_small.def", "--top", "small", "--macro", SRAM)[0] == 0
    bad = tmp_path / "bad.v"
    bad.write_text(netlist.read_text().replace(f"  {SRAM} u_ram ();\n", ""))
    code, output = run("check_handoff_netlist.py", bad, "--def", CASES / "handoff_small.def", "--top", "small", "--macro", SRAM)
    assert code == 1 and "0 of them in the netlist" in output


def test_spef_fails_without_its_header_and_on_a_missing_net(tmp_path):
    good = tmp_path / "good.spef"
    body = '*SPEF "ieee 1481-1999"\n*NAME_MAP\n*1 data_in\n*2 data_out\n\n*D_NET *1 0.001\n*END\n*D_NET *2 0.001\n*END\n'
    good.write_text("// One extraction, used at every corner: slow, typ and fast.\n" + body)
    assert run("check_handoff_spef.py", good, "--def", CASES / "handoff_small.def")[0] == 0
    headless = tmp_path / "headless.spef"
    headless.write_text(body)
    assert run("check_handoff_spef.py", headless, "--def", CASES / "handoff_small.def")[0] == 1
    short = tmp_path / "short.spef"
    short.write_text(good.read_text().replace("*D_NET *2 0.001\n*END\n", ""))
    assert run("check_handoff_spef.py", short, "--def", CASES / "handoff_small.def")[0] == 1


def sdc_libraries():
    """Typical cell and SRAM Liberty for the timer's read of a view."""
    libraries = ["--lib", PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 "--lib", PLATFORM / "lib" / f"{SRAM}_typ_1p20V_25C.lib"]
    libraries[-1] = libraries[-1] if libraries[-1].exists() else \
        pathlib.Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib") / f"{SRAM}_typ_1p20V_25C.lib"
    return libraries


@pytest.mark.parametrize("line, problem", [
    ("set_false_path -from [get_pins {u_buf/X}]", "internal"),
    ("", "not named"),
])
def test_sdc_fails_on_internal_names_and_unnamed_ports(tmp_path, line, problem):
    good = ("create_clock -name clock -period 10 [get_ports {data_in}]\n"
            "set_output_delay -clock clock 2.0 [get_ports {data_out}]\n")
    sdc = tmp_path / "good.sdc"
    sdc.write_text(good)
    netlist = tmp_path / "buffer.v"
    netlist.write_text("\n".join(line for line in (CASES / "handoff_small.v").read_text().splitlines() if SRAM not in line))
    arguments = ["--netlist", netlist, "--top", "small", *sdc_libraries(), "--work", tmp_path / "work",
                 "--constraints", sdc]
    assert run("check_handoff_sdc.py", sdc, *arguments)[0] == 0
    bad = tmp_path / "bad.sdc"
    bad.write_text(good.replace("set_output_delay -clock clock 2.0 [get_ports {data_out}]\n", "") + line + "\n"
                   if problem == "not named" else good + line + "\n")
    code, output = run("check_handoff_sdc.py", bad, *arguments)
    assert code == 1 and problem in output


# A reset that gates one input, bounded from its pin as the block's constraints bound core_rst_n
RESET_NETLIST = """module small (clock, data_in, reset_n, data_out);
  input clock;
  input data_in;
  input reset_n;
  output data_out;
  sg13g2_and2_1 u_gate (.A(data_in), .B(reset_n), .X(data_out));
endmodule
"""
RESET_SDC = """create_clock -name clock -period 6.25 [get_ports {clock}]
set_input_delay -clock clock 1.0 [get_ports {data_in}]
set_output_delay -clock clock 2.0 [get_ports {data_out}]
set_input_delay -clock clock 0.0 [get_ports {reset_n}]
# Bound the reset by one period
BOUND
set_false_path -hold -from [get_ports {reset_n}]
"""
RESET_BOUND = "set_max_delay 6.25 -ignore_clock_latency -from [get_ports {reset_n}]"


@pytest.mark.parametrize("view_bound, constraints_bound, problem", [
    (RESET_BOUND, "set_max_delay 6.25 -ignore_clock_latency -from [get_ports reset_n]", None),
    ("", "set_max_delay 6.25 -ignore_clock_latency -from [get_ports reset_n]", "bound missing from the view"),
    (RESET_BOUND.replace("6.25", "7.5"), "set_max_delay 6.25 -ignore_clock_latency -from [get_ports reset_n]",
     "bound differs"),
    ("", "", "no maximum delay from port reset_n"),
    (RESET_BOUND, "", "bound not in the constraints"),
    (RESET_BOUND, "set_max_delay $period -ignore_clock_latency -from [get_ports reset_n]", "not read"),
])
def test_sdc_fails_without_the_reset_bound_of_the_constraints(tmp_path, view_bound, constraints_bound, problem):
    netlist = tmp_path / "reset.v"
    netlist.write_text(RESET_NETLIST)
    view = tmp_path / "view.sdc"
    view.write_text(RESET_SDC.replace("BOUND", view_bound))
    constraints = tmp_path / "constraints.sdc"
    constraints.write_text(RESET_SDC.replace("[get_ports {reset_n}]", "[get_ports reset_n]").replace("BOUND", constraints_bound))
    code, output = run("check_handoff_sdc.py", view, "--netlist", netlist, "--top", "small", *sdc_libraries(),
                       "--work", tmp_path / "work", "--constraints", constraints, "--bounded-port", "reset_n")
    if problem is None:
        assert code == 0 and "paths from reset_n bounded by 6.25 ns" in output
    else:
        assert code == 1 and problem in output


def test_gds_fails_on_another_file(tmp_path):
    import klayout.db as db
    for name, width in (("signed", 1000), ("other", 2000)):
        layout = db.Layout()
        top = layout.create_cell("small")
        top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, width, 1000))
        layout.write(str(tmp_path / f"{name}.gds"))
    report = tmp_path / "report.json"
    report.write_text('{"verdict": "PASS"}')
    arguments = ["--signed", tmp_path / "signed.gds", "--signoff-report", report, "--top", "small"]
    assert run("check_handoff_gds.py", tmp_path / "signed.gds", *arguments)[0] == 0
    assert run("check_handoff_gds.py", tmp_path / "other.gds", *arguments)[0] == 1


def test_lef_fails_on_a_wrong_outline_and_a_missing_tap(tmp_path):
    import klayout.db as db
    layout = db.Layout()
    layout.create_cell("small")
    layout.write(str(tmp_path / "small.gds"))
    pins = "\n".join(
        f"  PIN {rail}\n    DIRECTION INOUT ;\n    USE {use} ;\n" + "".join(
            f"    PORT\n      LAYER TopMetal1 ;\n        RECT {x - 1} {y - 1} {x + 1} {y + 1} ;\n    END\n" for x, y in taps)
        + f"  END {rail}" for rail, use, taps in (
            ("VDD", "POWER", [(20, 98), (40, 98), (20, 2), (80, 2)]),
            ("VSS", "GROUND", [(24, 98), (44, 98), (24, 2), (84, 2), (44, 44)])))
    lef = tmp_path / "bad.lef"
    lef.write_text(f"VERSION 5.8 ;\nMACRO small\n  CLASS BLOCK ;\n  SIZE 100 BY 50 ;\n{pins}\n"
                   "  OBS\n    LAYER OVERLAP ;\n      RECT 0 0 100 50 ;\n  END\nEND small\nEND LIBRARY\n")
    code, output = run("check_handoff_lef.py", lef, "--def", CASES / "handoff_small.def", "--gds", tmp_path / "small.gds",
                       "--map", PLATFORM / "sg13g2.map", "--tech-lef", PLATFORM / "lef" / "sg13g2_tech.lef")
    assert code == 1
    assert "SIZE is not the die's bounding box" in output
    assert "VDD is not 5 taps" in output
    assert "pins differ" in output


def test_liberty_fails_where_the_view_lacks_an_arc(tmp_path):
    signoff = tmp_path / "signoff"
    signoff.mkdir()
    (signoff / "sta.tsv").write_text("\n".join([
        "clock\tclock\t10.000000\t\tclock",
        "reference\tclock\tu_flop/CLK\t1.000000",
        "port\tclock\tinput\t0\t0\t1",
        "port\tdata_in\tinput\t0\t0\t0",
        "sdc\tset_clock_uncertainty\t-setup\t0.200000\tclock",
        "sdc\tset_input_delay\t2.000000\t-clock\tclocks:clock\t-max\t-add_delay\t-reference_pin\tpins:u_flop/CLK\tports:data_in",
        "slack\tmax\tsetup\t0\t5.000000\tu_flop/D\tdata_in",
    ]) + "\n")
    library = tmp_path / "small.lib"
    library.write_text('library (small) {\n  time_unit : "1ns";\n  capacitive_load_unit (1,pF);\n'
                       '  cell ("small") {\n    pin("clock") { direction : input; clock : true; capacitance : 0.01; }\n'
                       '    pin("data_in") { direction : input; capacitance : 0.01; }\n  }\n}\n')
    code, output = run("check_handoff_liberty.py", library, "--cell-lib", PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                       "--signoff-timing", signoff, "--work", tmp_path / "work")
    assert code == 1 and "missing from the view" in output


def liberty_case(tmp_path, extra_lines):
    """A one-flop view and sign-off facts for it: an output budget counted from a register whose mean clock
    arrival is 1 ns, under sign-off's derates."""
    signoff = tmp_path / "signoff"
    signoff.mkdir(parents=True)
    (signoff / "sta.tsv").write_text("\n".join([
        "clock\tclock\t10.000000\t\tclock",
        "reference\tclock\tu_flop/CLK\t1.000000",
        "port\tclock\tinput\t0\t0\t1",
        "port\tdata_out\toutput\t0\t0\t0",
        "sdc\tset_clock_uncertainty\t-setup\t0.200000\tclock",
        "sdc\tset_output_delay\t2.000000\t-clock\tclocks:clock\t-max\t-add_delay\t-reference_pin\tpins:u_flop/CLK\tports:data_out",
        "sdc\tset_output_delay\t0.000000\t-clock\tclocks:clock\t-min\t-add_delay\t-reference_pin\tpins:u_flop/CLK\tports:data_out",
        "slack\tmax\toutput setup\t1\t5.000000\tdata_out\tu_flop/Q",
        *extra_lines,
    ]) + "\n")
    library = tmp_path / "small.lib"
    library.write_text('library (small) {\n  time_unit : "1ns";\n  capacitive_load_unit (1,pF);\n'
                       '  cell ("small") {\n    pin("clock") { direction : input; clock : true; capacitance : 0.01; }\n'
                       '    pin("data_out") { direction : output; }\n  }\n}\n')
    work = tmp_path / "work"
    code, output = run("check_handoff_liberty.py", library, "--cell-lib", PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                       "--signoff-timing", signoff, "--work", work)
    return code, output, work


def test_liberty_times_the_view_with_the_derates_and_the_reference_of_each_check(tmp_path):
    code, output, work = liberty_case(tmp_path, ["sdc\tset_timing_derate\t-early\t0.950000",
                                                 "sdc\tset_timing_derate\t-late\t1.050000"])
    script = (work / "view.tcl").read_text()
    # The chip's derates reach the view's delay arcs
    for line in ("set_timing_derate -early -cell_delay 0.95", "set_timing_derate -late -net_delay 1.05"):
        assert line in script
    # A setup budget counts from the reference register's late arrival, a hold budget from its early one
    assert "set_output_delay -clock clock -max -add_delay 0.950000 [get_ports {data_out}]" in script
    assert "set_output_delay -clock clock -min -add_delay -0.950000 [get_ports {data_out}]" in script
    assert code == 1 and "missing from the view" in output


def test_liberty_fails_on_a_derate_that_it_cannot_mirror(tmp_path):
    code, output, _ = liberty_case(tmp_path, ["sdc\tset_timing_derate\t-early\t-cell_delay\t0.950000",
                                              "sdc\tset_timing_derate\t-early\t-net_delay\t0.900000"])
    assert code == 1 and "differs between cells and nets" in output
    code, output, _ = liberty_case(tmp_path / "other", ["sdc\tset_timing_derate\t-late\t-clock\t1.050000"])
    assert code == 1 and "unread derate" in output
