"""A configuration copy that meets the first symbol close after initialization."""

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/fakeram_256x128_model.sv", "tb/copy_race_tb.sv"]


def rtl_files():
    files = json.loads((ROOT / "designs" / "echo_channel.json").read_text())["files"]
    # RACE_SEQUENCER stands a mutated sequencer in for the RTL's, to see the test fail
    sequencer = os.environ.get("RACE_SEQUENCER")
    if sequencer:
        files = [sequencer if name == "rtl/channel_sequencer.sv" else name for name in files]
    return files


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_copy_in_the_closing_cycle_waits_for_the_next_close(tmp_path):
    # The copy reaches the core in the cycle that the closing bin is in c0. The specification
    # applies a copy from a close only when it arrived before the closing bin entered, so this
    # symbol keeps the old setting and the next one is bypassed. A pending flag that a load
    # during initialization also sets would apply it one symbol early.
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--top-module", "copy_race_tb", "-o", "copy_race",
         "--Mdir", str(tmp_path / "obj")] + [str(ROOT / name) for name in rtl_files() + BENCH],
        cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-2000:] + build.stderr[-2000:]
    run = subprocess.run([str(tmp_path / "obj" / "copy_race")], cwd=ROOT, capture_output=True, text=True,
                         timeout=300)
    lines = run.stdout.splitlines()
    assert "BENCH PASS" in lines, "\n".join(lines[-10:])
