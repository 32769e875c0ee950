"""SRAM lead check on a small layout of three SRAMs."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sram_leads.py"
MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")

DEF = """VERSION 5.8 ;
DESIGN hodder_gtl ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_seq.u_instruction_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 226020 676620 ) S ;
    - u_cluster0.parameter_rams\\[0\\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist
      + FIXED ( 68580 1334340 ) FS ;
    - u_cluster1.u_cos_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1247940 869400 ) S ;
    - clock_trunk_root sg13g2_buf_16 + PLACED ( 1000000 1000000 ) N ;
END COMPONENTS
END DESIGN
"""

LEADS = {
    "u_seq.u_instruction_ram.u_macro": (1.0829, 64),
    "u_cluster0.parameter_rams\\[0\\].u_parameter_ram.u_macro": (1.0497, 64),
    "u_cluster1.u_cos_ram.u_macro": (0.9866, 16),
}


def report_text(leads=LEADS, count=None):
    """A report as scripts/sram_leads.tcl writes it."""
    lines = ["SRAM clock lead over the capture registers at the slow corner, final layout", "Database /build/final/final.odb"]
    lines += [f"  {name:<55} {lead:.4f} ns {registers:5d} capture registers" for name, (lead, registers) in leads.items()]
    ordered = sorted(leads.items(), key=lambda item: item[1][0])
    lines.append(f"Least lead {ordered[0][1][0]:.4f} ns at {ordered[0][0]}")
    lines.append(f"Largest lead {ordered[-1][1][0]:.4f} ns at {ordered[-1][0]}")
    lines.append(f"SRAMs {len(leads) if count is None else count}")
    return "\n".join(lines) + "\n"


def run(tmp_path, report=None, def_text=DEF):
    """Judge a report against the small layout; None leaves the report out."""
    (tmp_path / "final.def").write_text(def_text)
    report_file = tmp_path / "sram_leads.txt"
    if report is not None:
        report_file.write_text(report)
    command = [sys.executable, str(SCRIPT), str(report_file), "--def", str(tmp_path / "final.def")]
    for macro in MACROS:
        command += ["--macro", macro]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_good_report_passes(tmp_path):
    code, output = run(tmp_path, report_text())
    assert code == 0
    assert "PASS 3 SRAMs lead by 0.9866 to 1.0829 ns" in output


def test_lead_below_window_fails(tmp_path):
    leads = dict(LEADS, **{"u_cluster1.u_cos_ram.u_macro": (0.8400, 16)})
    code, output = run(tmp_path, report_text(leads))
    assert code == 1
    assert "u_cluster1.u_cos_ram.u_macro leads by 0.8400 ns, outside 0.85 to 1.20 ns" in output


def test_lead_above_window_fails(tmp_path):
    leads = dict(LEADS, **{"u_seq.u_instruction_ram.u_macro": (1.2100, 64)})
    code, output = run(tmp_path, report_text(leads))
    assert code == 1
    assert "u_seq.u_instruction_ram.u_macro leads by 1.2100 ns" in output


def test_missing_sram_fails(tmp_path):
    leads = {name: value for name, value in LEADS.items() if "parameter_rams" not in name}
    code, output = run(tmp_path, report_text(leads))
    assert code == 1
    assert "u_cluster0.parameter_rams[0].u_parameter_ram.u_macro has no lead in the report" in output


def test_garbled_line_fails(tmp_path):
    report = report_text().replace("0.9866 ns", "0.98x6 ns")
    code, output = run(tmp_path, report)
    assert code == 1
    assert "unparsed line" in output


def test_report_cut_short_fails(tmp_path):
    report = "\n".join(report_text().splitlines()[:4]) + "\n"
    code, output = run(tmp_path, report)
    assert code == 1
    assert "cut short" in output


def test_summary_that_disagrees_fails(tmp_path):
    code, output = run(tmp_path, report_text(count=13))
    assert code == 1
    assert "counts 13 SRAMs and lists 3" in output


def test_empty_report_fails(tmp_path):
    code, output = run(tmp_path, "")
    assert code == 1
    assert "is empty" in output


def test_missing_report_fails(tmp_path):
    code, output = run(tmp_path, None)
    assert code == 1
    assert "not found" in output


def test_layout_without_srams_fails(tmp_path):
    def_text = "\n".join(line for line in DEF.splitlines() if "RM_IHPSG13" not in line and "FIXED" not in line)
    code, output = run(tmp_path, report_text(), def_text=def_text)
    assert code == 1
    assert "holds no instance" in output
