"""Tests of scripts/port_slacks.py on small timing tables."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "port_slacks.py"

PORT_LINES = {
    "obj_data[3]": "slack\tmax\tsetup\t0\t2.025\tu_obj_in.data_pin[3]$_DFF_P_/D\tobj_data[3]",
    "dec_word[0]": "slack\tmax\toutput setup\t1\t1.302\tdec_word[0]\tu_reduce.dec_word[0]$_DFF_P_/Q",
    "apb_paddr[2]": "slack\tmax\tsetup\t0\t10.045\tu_apb.address_pin[2]$_DFF_P_/D\tapb_paddr[2]",
    "apb_prdata[1]": "slack\tmax\toutput setup\t1\t10.044\tapb_prdata[1]\tu_apb.apb_prdata[1]$_DFF_P_/Q",
    "scan_in[3]": "slack\tmax\tsetup\t0\t3.023\tu_a/SCD\tscan_in[3]",
    "scan_out[0]": "slack\tmax\toutput setup\t1\t3.022\tscan_out[0]\tu_b/Q",
    "scan_in[8]": "slack\tmax\tsetup\t0\t14.051\tu_c/SCD\tscan_in[8]",
    "scan_out[8]": "slack\tmax\toutput setup\t1\t14.069\tscan_out[8]\tu_d/Q",
}
RECOVERY = ["slack\tmax\trecovery\t0\t3.468\tu_core_reset.catch_stage/RESET_B\tcore_rst_n",
            "slack\tmax\trecovery\t0\t18.724\tu_apb_reset.catch_stage/RESET_B\tapb_rst_n"]


SINKS = ["sink\tcore_clk\tu_a/CLK\t1.9", "sink\tcore_clk\tu_b/CLK\t2.1", "sink\tapb_clk\tu_c/CLK\t0.6"]


def write_run(root, lines, sinks=SINKS):
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            folder = root / "timing" / mode / corner
            folder.mkdir(parents=True)
            kind = lines if corner.startswith("slow") else [line.replace("max\t", "min\t").replace("setup", "hold") for line in lines]
            (folder / "sta.tsv").write_text("sdc\tcreate_clock\n" + "\n".join(kind + sinks) + "\n")


def run(root, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(root), "--name", "test", "--out", str(out)],
                          capture_output=True, text=True)


def test_table(tmp_path):
    write_run(tmp_path / "run", list(PORT_LINES.values()) + RECOVERY)
    result = run(tmp_path / "run", tmp_path / "ports.rst")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "ports.rst").read_text()
    assert "2.025 (``obj_data[3]``)" in text
    assert "3.023 (``scan_in[3]``)" in text and "14.051 (``scan_in[8]``)" in text
    assert "recovery 3.468" in text
    assert "``core_clk``, 2 registers" in text and "1.900 / 2.000 / 2.100" in text


def test_missing_clock_fails(tmp_path):
    write_run(tmp_path / "run", list(PORT_LINES.values()) + RECOVERY, sinks=SINKS[:2])
    result = run(tmp_path / "run", tmp_path / "ports.rst")
    assert result.returncode == 1 and "apb_clk" in result.stdout


def test_missing_group_fails(tmp_path):
    lines = [line for port, line in PORT_LINES.items() if port != "dec_word[0]"] + RECOVERY
    write_run(tmp_path / "run", lines)
    result = run(tmp_path / "run", tmp_path / "ports.rst")
    assert result.returncode == 1 and "dec_*" in result.stdout


def test_unparsed_line_fails(tmp_path):
    write_run(tmp_path / "run", list(PORT_LINES.values()) + RECOVERY + ["slack\tmax\tsetup\t0\tnan-ish\tx"])
    result = run(tmp_path / "run", tmp_path / "ports.rst")
    assert result.returncode == 1 and "FAIL" in result.stdout


def test_missing_table_fails(tmp_path):
    result = run(tmp_path / "none", tmp_path / "ports.rst")
    assert result.returncode == 1 and "FAIL" in result.stdout
