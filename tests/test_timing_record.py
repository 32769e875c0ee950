"""Timing record on small sign-off runs that lack a figure."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "timing_record.py"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

SETUP_REPORT = """Startpoint: a$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: b$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

                    0.0500    1.0000 ^ a$_DFF_P_/CLK (sg13g2_dfrbpq_1)
                    0.0600    1.3000 ^ a$_DFF_P_/Q (sg13g2_dfrbpq_1)
                    0.0700    6.0000 ^ b$_DFF_P_/D (sg13g2_dfrbpq_1)
                              6.0000   data arrival time
                                        {slack}   slack (MET)
"""


def small_run(folder, corners=CORNERS, slack_lines=None, report_slack="0.5000"):
    """A sign-off run with one core_clk path at each corner."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text('{"verdict": "PASS"}\n')
    lines = slack_lines or [f"slack\tmax\tsetup\t0\t{0.5 + index * 0.1:.6f}\tb{index}$_DFF_P_/D\ta$_DFF_P_/Q" for index in range(6)]
    lines += [f"slack\tmin\thold\t0\t{0.1 + index * 0.01:.6f}\tb{index}$_DFF_P_/D\ta$_DFF_P_/Q" for index in range(6)]
    for corner in corners:
        timing = folder / "timing" / "func" / corner
        timing.mkdir(parents=True)
        (timing / "sta.tsv").write_text("\n".join(lines) + "\n")
        (timing / "setup.rpt").write_text(SETUP_REPORT.format(slack=report_slack))
        (timing / "hold.rpt").write_text(SETUP_REPORT.format(slack="0.1000").replace("Path Type: max", "Path Type: min"))
    return folder


def run(folder, tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--name", "small", "--rst", str(tmp_path / "out" / "timing.rst")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_missing_corner_fails(tmp_path):
    folder = small_run(tmp_path / "run", corners=CORNERS[:2])
    code, output = run(folder, tmp_path)
    assert code == 1
    assert "no fast corner" in output
    assert not (tmp_path / "out" / "timing.rst").exists()


def test_path_missing_from_report_fails(tmp_path):
    folder = small_run(tmp_path / "run")
    code, output = run(folder, tmp_path)
    assert code == 1
    assert "needs a timing query" in output


def test_unparsed_slack_line_fails(tmp_path):
    folder = small_run(tmp_path / "run", slack_lines=["slack\tmax\tsetup\t0\tabc\tb$_DFF_P_/D\ta$_DFF_P_/Q"])
    code, output = run(folder, tmp_path)
    assert code == 1
    assert "unparsed slack" in output


def test_no_run_fails(tmp_path):
    code, output = run(tmp_path, tmp_path)
    assert code == 1
    assert "not a sign-off run" in output
