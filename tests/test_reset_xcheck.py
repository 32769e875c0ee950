"""Four-state reset check on a small stand-in of the block."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_xcheck.py"

# A module with the block's ports whose output registers hold their value between loads
STAND_IN = """\
module hodder_gtl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        obj_valid,
  input  logic        obj_first,
  input  logic [15:0] obj_event,
  input  logic [63:0] obj_data,
  output logic        dec_valid,
  output logic        dec_error,
  output logic [15:0] dec_event,
  output logic [63:0] dec_word,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
      dec_error <= 1'b0;
      dec_event <= 16'd0;
      dec_word <= 64'd0;
    end else begin
      dec_valid <= obj_valid;
      if (obj_valid) begin
        dec_error <= obj_first;
        dec_event <= obj_event;
        dec_word <= obj_data;
      end
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= apb_psel & apb_penable;
      apb_pslverr <= apb_pwrite & (apb_paddr == 16'hFFFC);
      if (apb_psel) begin
        apb_prdata <= apb_pwdata;
      end
    end
  end

  assign scan_out = 9'd0;

endmodule
"""


# The stand-in answers an INFO read with the unit count that a define gives, 16 without it
INFO_STAND_IN = STAND_IN.replace("module hodder_gtl (", """`ifndef STAND_IN_UNITS
`define STAND_IN_UNITS 16
`endif

module hodder_gtl (""").replace("        apb_prdata <= apb_pwdata;\n",
                                "        apb_prdata <= (apb_paddr == 16'h000C) ? {16'h0002, 8'(`STAND_IN_UNITS)} : apb_pwdata;\n")


def run(tmp_path, text, environment=None, arguments=()):
    """Run the check on a design text; return its exit code and output."""
    design = tmp_path / "stand_in.sv"
    design.write_text(text)
    command = [sys.executable, str(SCRIPT), str(design), "--build", str(tmp_path / "build"), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=300, env={**os.environ, **(environment or {})})
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_reset_outputs_pass(tmp_path):
    """Every output register is reset, so every output is known."""
    code, output = run(tmp_path, STAND_IN)
    assert code == 0
    assert "0 of 5 control outputs unknown after reset, data outputs dec_word known, dec_event known, apb_prdata known" in output


def test_control_register_without_reset_fails(tmp_path):
    """dec_error loses its reset and holds X, since no object word arrives."""
    code, output = run(tmp_path, STAND_IN.replace("      dec_error <= 1'b0;\n", ""))
    assert code == 1
    assert "1 of 5 control outputs unknown after reset (dec_error)" in output


def test_data_register_without_reset_is_reported(tmp_path):
    """An unknown data output is reported, and the control outputs still pass."""
    code, output = run(tmp_path, STAND_IN.replace("      apb_prdata <= 32'd0;\n", ""))
    assert code == 0
    assert "apb_prdata unknown" in output


def test_missing_simulator_cannot_pass(tmp_path):
    """Without the simulation command the check fails."""
    code, output = run(tmp_path, STAND_IN, {"CHECK_SIMULATE": str(tmp_path / "absent.sh")})
    assert code == 2
    assert "FAIL cannot run" in output


def test_design_that_does_not_build_cannot_pass(tmp_path):
    """A design the simulator can't build leaves no results, which is a failure."""
    code, output = run(tmp_path, STAND_IN.replace("endmodule", ""))
    assert code == 2
    assert "FAIL cannot run" in output


def test_unit_count_from_info_passes(tmp_path):
    """INFO reads 16 units after the release, as asked."""
    code, output = run(tmp_path, INFO_STAND_IN, arguments=["--units", "16"])
    assert code == 0
    assert "INFO reports 16 units" in output


def test_wrong_unit_count_fails(tmp_path):
    """A design whose INFO reads 16 units fails where 20 are expected, with every output known."""
    code, output = run(tmp_path, INFO_STAND_IN, arguments=["--units", "20"])
    assert code == 1
    assert "0 of 5 control outputs unknown after reset (none)" in output
    assert "INFO reports 16 units, expected 20" in output


def test_design_without_info_fails(tmp_path):
    """A design that answers INFO with something else fails the unit count."""
    code, output = run(tmp_path, STAND_IN, arguments=["--units", "16"])
    assert code == 1
    assert "INFO reports 0 units, expected 16" in output


def test_description_defines_reach_the_rtl(tmp_path):
    """The RTL run takes its files and defines from the description that DESIGN_JSON names."""
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "stand_in.sv").write_text(INFO_STAND_IN)
    description = tmp_path / "part.json"
    description.write_text(json.dumps({"files": ["rtl/stand_in.sv"], "defines": {"STAND_IN_UNITS": "20"}}))
    environment = {**os.environ, "DESIGN_JSON": str(description)}
    outputs = {}
    for units in (20, 16):
        command = [sys.executable, str(SCRIPT), "rtl", "--rtl-root", str(tmp_path), "--units", str(units),
                   "--build", str(tmp_path / f"build_{units}")]
        result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=300, env=environment)
        print(result.stdout, result.stderr)
        outputs[units] = (result.returncode, result.stdout)
    assert "STAND_IN_UNITS=20" in outputs[20][1]
    assert outputs[20][0] == 0 and "INFO reports 20 units" in outputs[20][1]
    assert outputs[16][0] == 1 and "INFO reports 20 units, expected 16" in outputs[16][1]


def test_missing_description_cannot_pass(tmp_path):
    """A description that does not exist fails the check."""
    code, output = run(tmp_path, STAND_IN, {"DESIGN_JSON": str(tmp_path / "absent.json")})
    assert code == 2
    assert "FAIL cannot run" in output
