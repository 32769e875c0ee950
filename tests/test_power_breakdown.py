"""The full-load power breakdown: the timer's instance report and the flops' clock activity."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

import power_breakdown  # noqa: E402

REPORT = """      Internal     Switching       Leakage         Total
         Power         Power         Power         Power (Watts)
--------------------------------------------------------
 1.0e-05 2.0e-06 1.0e-09 1.2001e-05 u_a.r\\[0\\]$_DFF_P_
 3.0e-06 1.0e-06 0.0e+00 4.0e-06 clkbuf_1
"""

VCD = """$timescale 1ps $end
$scope module power_dump $end
$scope module bench $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 1 " q $end
$var wire 1 ! clk_buffered $end
$var wire 8 # bus [7:0] $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
0!
0"
#1000
1!
#2000
0!
1"
#3000
1!
#4000
0!
0"
#5000
1!
"""


def test_instance_report_is_read(tmp_path):
    path = tmp_path / "instances.txt"
    path.write_text(REPORT)
    power = power_breakdown.read_instance_power(path)
    assert power["u_a.r[0]$_DFF_P_"] == (1.0e-05, 2.0e-06, 1.0e-09, 1.2001e-05)
    assert power["clkbuf_1"][3] == 4.0e-06


def test_unparsed_instance_line_fails(tmp_path):
    path = tmp_path / "instances.txt"
    path.write_text(REPORT + "Warning: 3 instances have no power model\n")
    with pytest.raises(power_breakdown.BreakdownError, match="unparsed line"):
        power_breakdown.read_instance_power(path)


def test_empty_instance_report_fails(tmp_path):
    path = tmp_path / "instances.txt"
    path.write_text(REPORT.split(" 1.0e-05")[0])
    with pytest.raises(power_breakdown.BreakdownError, match="no instance"):
        power_breakdown.read_instance_power(path)


def test_bad_cell_list_fails(tmp_path):
    path = tmp_path / "masters.txt"
    path.write_text("clkbuf_1 sg13g2_buf_8 clock\nu_a sg13g2_inv_1\n")
    with pytest.raises(power_breakdown.BreakdownError, match="unparsed line"):
        power_breakdown.read_masters(path)


def test_edges_and_changes_in_the_window(tmp_path):
    path = tmp_path / "workload.vcd"
    path.write_text(VCD)
    rises, changes = power_breakdown.count_changes(path, "power_dump/bench/dut", {"clk", "q"}, 1.5, 4.5)
    # In 1.5 to 4.5 ns: clk falls at 2, rises at 3, falls at 4; q rises at 2 and falls at 4
    assert rises["clk"] == 1 and changes["clk"] == 3
    assert rises["q"] == 1 and changes["q"] == 2


def test_signals_under_one_code_count_alike(tmp_path):
    path = tmp_path / "workload.vcd"
    path.write_text(VCD)
    rises, changes = power_breakdown.count_changes(path, "power_dump/bench/dut", {"clk", "clk_buffered"}, 1.5, 4.5)
    assert rises["clk"] == rises["clk_buffered"] == 1
    assert changes["clk"] == changes["clk_buffered"] == 3


def test_signal_missing_from_the_activity_fails(tmp_path):
    path = tmp_path / "workload.vcd"
    path.write_text(VCD)
    with pytest.raises(power_breakdown.BreakdownError, match="not in scope"):
        power_breakdown.count_changes(path, "power_dump/bench/dut", {"clk", "d"}, 0.0, 10.0)


def test_activity_without_timescale_fails(tmp_path):
    path = tmp_path / "workload.vcd"
    path.write_text(VCD.replace("$timescale 1ps $end\n", ""))
    with pytest.raises(power_breakdown.BreakdownError, match="timescale"):
        power_breakdown.count_changes(path, "power_dump/bench/dut", {"clk"}, 0.0, 10.0)


def test_block_of_an_instance():
    assert power_breakdown.block_of("u_cluster0.units[3].u_unit.r") == "u_cluster0"
    assert power_breakdown.block_of("clkbuf_1") == "top"
