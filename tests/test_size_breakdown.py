"""Failures of the size breakdown on bad inputs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def breakdown(tmp_path, *arguments):
    platform = tmp_path / "platform"
    platform.mkdir(exist_ok=True)
    (platform / "platform.tcl").write_text("")
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "size_breakdown.py"), "echo_channel",
                           "--platform", str(platform), "--out", str(tmp_path / "out"), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def test_missing_figure_fails(tmp_path):
    result = breakdown(tmp_path, "--flat-stat", str(CASES / "size_stat_no_cells.stat"))
    assert result.returncode == 1
    assert "gives no cells" in result.stderr


def test_missing_stat_fails(tmp_path):
    result = breakdown(tmp_path, "--flat-stat", str(tmp_path / "1_synth.stat"))
    assert result.returncode == 1
    assert "no synthesis figures" in result.stderr


def test_synthesis_script_without_flat_step_fails(tmp_path):
    result = breakdown(tmp_path, "--flat-stat", str(CASES / "size_stat.stat"),
                       "--synth-script", str(CASES / "size_synth_no_flatten.tcl"))
    assert result.returncode == 1
    assert "must hold exactly one 'synth -top $level -flatten" in result.stderr


def test_yosys_failure_fails(tmp_path):
    result = breakdown(tmp_path, "--flat-stat", str(CASES / "size_stat.stat"),
                       "--synth-script", str(CASES / "size_synth_broken.tcl"))
    assert result.returncode == 1
    assert "yosys exited with" in result.stderr
    assert "slang_options" in result.stderr
