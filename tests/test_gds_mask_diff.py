"""The mask comparison of a patched GDS with its base, on small layouts."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_mask_diff.py"
LAYER_MAP = pathlib.Path("/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.map")


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                            check=False)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def write(path, metal2_width, metal1_inner=False, cell_x=0):
    """A top cell with a Metal1 box in a child cell, a Metal2 wire and a Via1 cut."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    child = layout.create_cell("gate")
    child.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(cell_x, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, metal2_width, 200))
    top.shapes(layout.layer(19, 0)).insert(db.Box(100, 100, 200, 200))
    if metal1_inner:
        # A new shape wholly inside an old one leaves the mask as it was
        top.shapes(layout.layer(8, 0)).insert(db.Box(100, 100, 300, 300))
    layout.write(str(path))


def test_names_the_changed_layers_and_fails_on_a_wrong_expectation(tmp_path):
    base, patched, moved = tmp_path / "base.gds", tmp_path / "patched.gds", tmp_path / "moved.gds"
    write(base, 5000)
    write(patched, 7000, metal1_inner=True)
    write(moved, 5000, cell_x=2000)
    code, output = run(base, base, "--top", "small", "--map", LAYER_MAP, "--changed", "")
    assert code == 0 and "0 of 3 layers changed: none" in output
    code, output = run(base, patched, "--top", "small", "--map", LAYER_MAP)
    assert code == 0 and "1 of 3 layers changed: Metal2" in output
    assert run(base, patched, "--top", "small", "--map", LAYER_MAP, "--changed", "Metal2")[0] == 0
    code, output = run(base, patched, "--top", "small", "--map", LAYER_MAP, "--changed", "Metal2,Metal1")
    assert code == 1 and "FAIL" in output
    # A cell that moves changes its layers, though no shape of the top cell changed
    code, output = run(base, moved, "--top", "small", "--map", LAYER_MAP)
    assert code == 0 and "1 of 3 layers changed: Metal1" in output


def test_fails_without_its_inputs(tmp_path):
    base = tmp_path / "base.gds"
    write(base, 5000)
    assert run(base, tmp_path / "none.gds", "--top", "small", "--map", LAYER_MAP)[0] == 1
    code, output = run(base, base, "--top", "other", "--map", LAYER_MAP)
    assert code == 1 and "has no cell other" in output
