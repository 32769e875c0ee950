"""The design description of a patched copy, on a small copy."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_design.py"


def run(cwd, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], cwd=cwd, capture_output=True,
                            text=True, check=False)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def make_copy(root, with_bench_file=True):
    """A copy with two RTL files, a bench and a case folder under build/eco/source."""
    source = root / "build" / "eco" / "source"
    for name in ["rtl/a.sv", "rtl/top.sv", "doc/spec.rst", "model/model.py", "constraints/func.sdc"]:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        (source / name).write_text("\n")
    if with_bench_file:
        (source / "tb").mkdir()
        (source / "tb" / "top_tb.sv").write_text("\n")
    design = {"top": "top", "files": ["rtl/a.sv", "rtl/top.sv"], "inc": [],
              "bench": {"top": "top_tb", "files": ["tb/top_tb.sv"], "inc": [], "data": ["tests/cases"],
                        "plusargs": ["+test=workload"]},
              "spec": "doc/spec.rst", "model": "model/model.py",
              "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]}}
    (source / "design.json").write_text(json.dumps(design))
    return source


def test_paths_move_under_the_copy(tmp_path):
    make_copy(tmp_path)
    status, _ = run(tmp_path, "build/eco/source", "--out", "build/eco/design.json")
    assert status == 0
    design = json.loads((tmp_path / "build" / "eco" / "design.json").read_text())
    assert design["files"] == ["build/eco/source/rtl/a.sv", "build/eco/source/rtl/top.sv"]
    assert design["bench"]["files"] == ["build/eco/source/tb/top_tb.sv"]
    assert design["bench"]["data"] == ["build/eco/source/tests/cases"]
    assert design["bench"]["defines"] == ['CASES_ROOT="build/eco/source/tests/cases"']
    assert design["bench"]["plusargs"] == ["+test=workload"]
    assert design["spec"] == "build/eco/source/doc/spec.rst"
    assert design["flow"]["sdc"] == ["constraints/func.sdc"]
    assert design["top"] == "top"


def test_unchanged_description_is_left_alone(tmp_path):
    make_copy(tmp_path)
    run(tmp_path, "build/eco/source", "--out", "build/eco/design.json")
    status, output = run(tmp_path, "build/eco/source", "--out", "build/eco/design.json")
    assert status == 0
    assert "unchanged" in output


def test_missing_bench_file_fails(tmp_path):
    make_copy(tmp_path, with_bench_file=False)
    status, output = run(tmp_path, "build/eco/source", "--out", "build/eco/design.json")
    assert status == 1
    assert "top_tb.sv" in output
    assert not (tmp_path / "build" / "eco" / "design.json").exists()


def test_folder_outside_the_project_fails(tmp_path):
    make_copy(tmp_path)
    status, output = run(tmp_path, str(tmp_path / "build" / "eco" / "source"), "--out", "design_copy.json")
    assert status == 1
    assert "not a folder under the project's root" in output
