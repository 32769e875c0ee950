"""The activity window of the power check: codes that the timer's VCD reader would take for times."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

import power_ratios  # noqa: E402

SOURCE = """$timescale 1ps $end
$scope module a $end
$var real 64 #@* drive $end
$var wire 1 ! y $end
$var wire 8 %@* z [7:0] $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
r1 #@*
0!
b1 %@*
$end
#10
r2 #@*
1!
#20
0!
"""


def test_no_code_starts_with_a_hash(tmp_path):
    source = tmp_path / "in.vcd"
    target = tmp_path / "out.vcd"
    source.write_text(SOURCE)
    changes = power_ratios.cut_window(source, target, 0.005, 0.015)
    text = target.read_text()
    assert changes == 2
    words = [word for line in text.splitlines() if not line.startswith("#") for word in line.split()]
    assert not [word for word in words if word.startswith("#")], text
    # The renamed code keeps its values and does not take another code's name
    assert "$var real 64 %%@* drive $end" in text
    assert "r1 %%@*" in text and "r2 %%@*" in text and "b1 %@*" in text
