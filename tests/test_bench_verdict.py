"""Bench verdict and its unit count check on small logs."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bench_verdict.py"

# The lines of a passing 20-unit run, as the bench prints them
PASSING = """\
bench: test idle
bench: NUM_UNITS 20, version 2
bench: 12 expected decisions from tests/cases/u20/idle.decisions
bench: 12 decisions, 0 outside the contract, 160 APB accesses
FIGURE latency_cycles 23
BENCH PASS
"""


def verdict(tmp_path, text, *arguments):
    """Judge a log text; return the exit code and the output."""
    log = tmp_path / "test=idle.log"
    log.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(log), *arguments], capture_output=True, text=True,
                            check=False, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_expected_units_pass(tmp_path):
    """A passing run that reports the expected unit count passes."""
    code, output = verdict(tmp_path, PASSING, "--units", "20")
    assert code == 0
    assert "NUM_UNITS 20 as expected" in output
    assert "test=idle.log passed" in output


def test_wrong_units_fail(tmp_path):
    """A passing run of the 16-unit design fails where 20 units are expected, and says why."""
    code, output = verdict(tmp_path, PASSING.replace("NUM_UNITS 20", "NUM_UNITS 16"), "--units", "20")
    assert code == 1
    assert "FAILED: the design reports NUM_UNITS 16, expected 20" in output
    assert "passed" not in output


def test_missing_units_line_fails(tmp_path):
    """A run that never printed its unit count fails where one is expected."""
    text = "".join(line + "\n" for line in PASSING.splitlines() if not line.startswith("bench: NUM_UNITS"))
    code, output = verdict(tmp_path, text, "--units", "20")
    assert code == 1
    assert "FAILED: no 'bench: NUM_UNITS' line" in output


def test_units_not_asked_are_not_read(tmp_path):
    """Without --units a unit bench's log, which has no unit line, passes on its verdict alone."""
    text = "".join(line + "\n" for line in PASSING.splitlines() if not line.startswith("bench: NUM_UNITS"))
    code, output = verdict(tmp_path, text)
    assert code == 0
    assert "test=idle.log passed" in output


def test_failing_run_with_right_units_fails(tmp_path):
    """The unit count does not pass a run that failed."""
    code, output = verdict(tmp_path, PASSING.replace("BENCH PASS", "ERROR: at 10.0 ns, cycle 1: wrong word\nBENCH FAIL"),
                           "--units", "20")
    assert code == 1
    assert "FAILED: ERROR: at 10.0 ns" in output


def test_wrong_units_and_failure_both_reported(tmp_path):
    """Both reasons are given where a run fails and reports the wrong unit count."""
    text = PASSING.replace("NUM_UNITS 20", "NUM_UNITS 12").replace("BENCH PASS", "BENCH FAIL")
    code, output = verdict(tmp_path, text, "--units", "20")
    assert code == 1
    assert "reports NUM_UNITS 12, expected 20" in output
    assert "FAILED: BENCH FAIL" in output


def test_no_closing_pass_fails(tmp_path):
    """A log cut off before the verdict fails, whatever its unit count."""
    code, output = verdict(tmp_path, PASSING.replace("BENCH PASS\n", ""), "--units", "20")
    assert code == 1
    assert "no closing BENCH PASS" in output
