"""Constraint checks of scripts/check_layout.tcl on a netlist of two cells."""

import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_layout.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

NETLIST = """module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  sg13g2_dfrbpq_1 flop (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n1));
  sg13g2_buf_1 out (.A(n1), .X(q));
endmodule
"""

GOOD = """create_clock -name clk -period 7.5 [get_ports clk]
set_max_transition 0.75 [current_design]
set_max_transition 0.30 -clock_path [all_clocks]
set_input_delay -clock clk 1.0 [get_ports d]
set_output_delay -clock clk 1.0 [get_ports q]
"""

# A misspelled port, which matches nothing
BAD = GOOD.replace("[get_ports d]", "[get_ports dd]")


def run_check(tmp_path, sdc_text):
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not on PATH, so the check can't run")
    (tmp_path / "tiny.v").write_text(NETLIST)
    (tmp_path / "tiny.sdc").write_text(sdc_text)
    env = dict(os.environ, DESIGN_TOP="tiny", CELL_LIB_SLOW=str(PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
               MACRO_LIBS_SLOW="", TECH_LEF=str(PLATFORM / "lef" / "sg13g2_tech.lef"),
               CELL_LEF=str(PLATFORM / "lef" / "sg13g2_stdcell.lef"), MACRO_LEFS="", INPUT_DB="",
               NETLIST=str(tmp_path / "tiny.v"), MODE="func", SDC=str(tmp_path / "tiny.sdc"), CHECK_LAYOUT="0")
    result = subprocess.run([openroad, "-exit", "-no_init", str(SCRIPT)], capture_output=True, text=True, env=env,
                            timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_constraints_that_match_pass(tmp_path):
    code, output = run_check(tmp_path, GOOD)
    assert code == 0, output
    assert "check: passed in mode func" in output


def test_a_pattern_that_matches_nothing_fails(tmp_path):
    code, output = run_check(tmp_path, BAD)
    assert code != 0, output
    assert "constraint names nothing: get_ports dd" in output
