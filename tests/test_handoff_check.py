"""The hand-off check on the small synthetic block of tests/cases/handoff, good and with bad views."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff"


def check(views):
    command = [sys.executable, str(ROOT / "scripts" / "check_handoff.py"), "--handoff", str(views),
               "--platform", str(CASE / "platform"), "--instances", "2", "--keepout", "10",
               "--work", str(views.parent / "work")]
    process = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return process.returncode, process.stdout + process.stderr


@pytest.fixture
def views(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASE / "views", folder)
    return folder


def test_good_views_pass(views):
    code, output = check(views)
    assert code == 0, output
    assert output.rstrip().endswith("handoff check: PASS")
    for item in ("lef:edges", "lef:keepout", "lef:power", "load:gds", "load:netlist", "timing:slow:setup",
                 "timing:fast:hold", "timing:fast:late"):
        assert f"PASS  {item} " in output, output


def test_shifted_pin_fails(views):
    shutil.copy(CASE / "bad" / "echo_tracker.lef", views / "echo_tracker.lef")
    code, output = check(views)
    assert code == 1, output
    assert "FAIL  lef:edges" in output and "rx1_valid on no edge" in output, output
    assert output.rstrip().endswith("handoff check: FAIL, 1 items failed")


def test_changed_arc_fails(views):
    shutil.copy(CASE / "bad" / "echo_tracker_slow.lib", views / "echo_tracker_slow.lib")
    code, output = check(views)
    assert code == 1, output
    assert "FAIL  timing:slow:setup" in output and "+30.00 ps at rx0_valid rise" in output, output
    assert "PASS  timing:fast:setup" in output, output


def test_missing_view_fails(views):
    (views / "echo_channel_fast.spef").unlink()
    code, output = check(views)
    assert code == 1, output
    assert "FAIL  files" in output and "echo_channel_fast.spef" in output, output
