"""The stage-time table: the last run of each stage, and failures on bad logs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stage_times"


def run(log):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "stage_times.py"), str(CASES / log),
                           "--run", "case"], capture_output=True, text=True)


def test_last_run_of_each_stage():
    result = run("good.log")
    assert result.returncode == 0, result.stderr
    lines = [l for l in result.stdout.splitlines() if l.startswith(("echo_", "signoff"))]
    assert [l.split()[0:2] for l in lines] == [["echo_channel", "pdn"], ["echo_channel", "synth"],
                                               ["signoff-xcheck", "24"]]
    assert "150 s" in lines[1]
    assert "1 line(s) of 0 s left out" in result.stdout
    assert "Sum of the wall times above: 214 s" in result.stdout


def test_failed_step_fails():
    result = run("failed_step.log")
    assert result.returncode != 0
    assert "signoff-channel" in result.stderr


def test_unparsed_line_fails():
    result = run("unparsed.log")
    assert result.returncode != 0
    assert "line 2 does not parse" in result.stderr


def test_missing_log_fails():
    result = run("no_such.log")
    assert result.returncode != 0
