"""Cell breakdown on a small build."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_breakdown.py"

NETLIST = """module hodder_gtl (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  sg13g2_dfrbpq_1 flop (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n1));
  sg13g2_buf_1 _10_ (.A(n1), .X(q));
endmodule
"""


def components(cells):
    lines = [f"COMPONENTS {len(cells)} ;"] + [f"    - {name} {cell} + PLACED ( 0 0 ) N ;" for name, cell in cells] + ["END COMPONENTS"]
    return "\n".join(["VERSION 5.8 ;", "DESIGN hodder_gtl ;", "UNITS DISTANCE MICRONS 1000 ;"] + lines + ["END DESIGN", ""])


def small_build(folder, extra=()):
    """A build whose flow swaps the flop, adds spares and a tie, buffers the port, adds hold and fill, and drops a synthesized buffer."""
    (folder / "synth").mkdir(parents=True)
    (folder / "synth" / "hodder_gtl.v").write_text(NETLIST)
    stages = {
        "floorplan": [("flop", "sg13g2_sdfrbpq_1"), ("_10_", "sg13g2_buf_1")],
        "place": [("flop", "sg13g2_sdfrbpq_1"), ("fanout1", "sg13g2_buf_2"), ("spare_00_nand2_0", "sg13g2_nand2_1"),
                  ("spare_00_tielo_0", "sg13g2_tielo"), ("u_tie_7", "sg13g2_tielo")],
    }
    stages["cts"] = stages["place"] + [("input2", "sg13g2_buf_1"), ("clkbuf_0_clk", "sg13g2_buf_8"), ("hold3", "sg13g2_dlygate4sd3_1")]
    stages["route"] = stages["cts"] + [("FILLER_0_0", "sg13g2_fill_8"), ("ANTENNA_1", "sg13g2_antennanp")] + list(extra)
    stages["eco"] = stages["route"]
    stages["final"] = stages["eco"]
    for stage, cells in stages.items():
        (folder / stage).mkdir()
        (folder / stage / f"{stage}.def").write_text(components(cells))
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_small_build_reconciles(tmp_path):
    code, output = run(small_build(tmp_path))
    assert code == 0, output
    assert "1 flops swapped for scan flops" in output
    assert "of which 1 were removed (1 in place)" in output
    assert "PASS all 10 cells classified" in output
    assert re.search(r"^spare cells and their ties \(flow/spares.tcl\) +place +2$", output, re.M)
    assert re.search(r"^tie cells, shared within the fanout and distance bounds +place +1$", output, re.M)


def test_spare_added_late_fails(tmp_path):
    code, output = run(small_build(tmp_path, extra=[("spare_01_inv_0", "sg13g2_inv_1")]))
    assert code == 1
    assert "spare_01_inv_0 (sg13g2_inv_1, from route)" in output


def test_unknown_cell_fails(tmp_path):
    code, output = run(small_build(tmp_path, extra=[("mystery7", "sg13g2_buf_1")]))
    assert code == 1
    assert "mystery7 (sg13g2_buf_1, from route)" in output


def test_missing_stage_fails(tmp_path):
    folder = small_build(tmp_path)
    (folder / "cts" / "cts.def").unlink()
    code, output = run(folder)
    assert code == 2
    assert "cts.def not found" in output
