"""The tool layer's reading of the global router's overflow verdict, which stops the routing stage."""

import pathlib
import shutil
import subprocess

HOOKS = pathlib.Path(__file__).resolve().parent / "pnr_hooks.tcl"


def overflow(text, tmp_path):
    """Run the hook on a router's text in tclsh: (exit code, what it printed)."""
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to run the tool layer's hooks"
    (tmp_path / "text.txt").write_text(text)
    script = tmp_path / "run.tcl"
    script.write_text(
        f"source {{{HOOKS}}}\n"
        f"set channel [open {{{tmp_path / 'text.txt'}}}]\n"
        "set text [read $channel]\nclose $channel\n"
        "if {[catch {hook_global_route_overflow $text} result]} { puts \"error: $result\"; exit 1 }\n"
        "puts \"overflow: $result\"\n")
    done = subprocess.run([tclsh, str(script)], capture_output=True, text=True)
    return done.returncode, done.stdout.strip()


def test_verdict_with_free_tracks(tmp_path):
    text = "[INFO GRT-9010] 2098 gcell edges exceed the adjusted capacity by 3266 tracks; all have free tracks.\n"
    assert overflow(text, tmp_path) == (0, "overflow: 2098 3266")


def test_no_overflow(tmp_path):
    assert overflow("[INFO GRT-0018] Total wirelength: 3584000 um\n", tmp_path) == (0, "overflow:")


def test_edges_short_of_tracks_fail(tmp_path):
    text = "[INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 30 tracks; 3 have no free tracks.\n"
    code, printed = overflow(text, tmp_path)
    assert code == 1 and "short of tracks" in printed


def test_overflow_without_verdict_fails(tmp_path):
    code, printed = overflow("Overflow: 12 tracks on 9 gcell edges\n", tmp_path)
    assert code == 1 and "without its verdict" in printed
