#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output may be unknown once the resets have acted."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("echo_channel", "echo_tracker")
ORDERS = ("core_first", "ring_first")
PHASES = 5
ICARUS_MAJOR = 13
TESTBENCH = ["tb/fakeram_256x128_model.sv", "tb/reset_xcheck_tb.sv"]
COMPILE_SECONDS = 300
RUN_SECONDS = 600

# Icarus widens the sensitivity of these processes to the whole vector, which
# costs time but changes no value, so this one message is accepted.
ACCEPTED_COMPILE = re.compile(r"^\S*:\d+: sorry: constant selects in always_\* processes are not fully supported "
                              r"\(the process will be sensitive to all bits in '.*'\)\.$")
RUN_LINE = re.compile(r"^XCHECK (start|phase|unknown|samples|PASS|FAIL)\b|^\S+:\d+: \$finish called at \d+ \(1ps\)$")


class CheckError(Exception):
    pass


def run(command, log, seconds):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {seconds} s, see {log}")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return (result.stdout + result.stderr).splitlines()


def check_simulator():
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not installed")
    # an older Icarus on the path crashes on this RTL instead of compiling it
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    found = re.match(r"Icarus Verilog version (\d+)\.", version[0] if version else "")
    if not found or int(found.group(1)) < ICARUS_MAJOR:
        raise CheckError(f"Icarus Verilog {ICARUS_MAJOR} or later is needed, found: {version[:1]}")


def compile_level(level, out, defines):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    if design["top"] != level:
        raise CheckError(f"designs/{level}.json names the top {design['top']}")
    if "fakeram_256x128" not in design.get("macros", []):
        raise CheckError(f"designs/{level}.json lists no fakeram_256x128, which the bench's model stands in for")
    files = [str(ROOT / name) for name in design["files"] + TESTBENCH]
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"missing source {name}")

    image = out / f"{level}.vvp"
    image.unlink(missing_ok=True)
    flags = [f"-D{name}" for name in defines]
    if level == "echo_channel":
        flags.append("-DXCHECK_CHANNEL")
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(image), *flags, *files]
    lines = run(command, out / f"{level}.compile.log", COMPILE_SECONDS)
    unexpected = [line for line in lines if line.strip() and not ACCEPTED_COMPILE.match(line)]
    if unexpected:
        raise CheckError(f"{level}: compiler said: {unexpected[0]}")
    if not image.is_file():
        raise CheckError(f"{level}: iverilog wrote no {image}")
    return image


def simulate(level, image, order, out):
    log = out / f"{level}.{order}.log"
    lines = run(["vvp", "-n", str(image), f"+order={order}"], log, RUN_SECONDS)
    unparsed = [line for line in lines if line.strip() and not RUN_LINE.match(line)]
    if unparsed:
        raise CheckError(f"unparsed simulator line: {unparsed[0]}")
    phases = sum(line.startswith("XCHECK phase") for line in lines)
    if phases != PHASES:
        raise CheckError(f"{phases} of {PHASES} reset phases ran, see {log}")
    samples = [re.match(r"XCHECK samples (\d+)", line) for line in lines]
    samples = [int(match.group(1)) for match in samples if match]
    if not samples or samples[0] == 0:
        raise CheckError(f"no output was sampled, see {log}")
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL") or line.startswith("XCHECK FAIL")]
    if verdicts != ["XCHECK PASS"]:
        unknown = [line.removeprefix("XCHECK unknown ") for line in lines if line.startswith("XCHECK unknown")]
        reason = "; ".join(unknown) if unknown else (verdicts[-1] if verdicts else "no verdict")
        return False, f"{reason} (see {log})"
    return True, f"{samples[0]} samples, no unknown control output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"one of {', '.join(LEVELS)}; default both")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, e.g. XCHECK_OPEN_CORE_RESET to leave the core reset pin open")
    arguments = parser.parse_args()
    arguments.levels = arguments.levels or list(LEVELS)
    for level in arguments.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    try:
        check_simulator()
    except CheckError as error:
        print(f"FAIL reset_xcheck: {error}")
        print(f"xcheck: 0 passed, {len(arguments.levels) * len(ORDERS)} failed")
        return 1

    for level in arguments.levels:
        try:
            image = compile_level(level, out, arguments.define)
        except CheckError as error:
            print(f"FAIL {level}: {error}")
            failed += len(ORDERS)
            continue
        for order in ORDERS:
            try:
                good, text = simulate(level, image, order, out)
            except CheckError as error:
                good, text = False, str(error)
            print(f"{'PASS' if good else 'FAIL'} {level} {order}: {text}")
            passed += good
            failed += not good

    print(f"xcheck: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
