#!/usr/bin/env python3
"""Cells of a level's flat synthesis by unit: multipliers, registers and the rest."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

READ_LINE = "read_slang {*}$slang_options {*}$rtl_files"
SYNTH_LINE = "synth -top $level -flatten -booth -noabc -run :fine"
WRITE_LINE = "write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part"
FLAT_FIGURES = ["cells", "logic_cells", "flops", "clock_gates", "macros"]
MULTIPLIER_FILE = "channel_product"

# Registers and gates are placed by the RTL file of their source line. Files
# with instances in several units are placed by the instance path instead.
UNIT_FILES = {
    "echo_channel": {
        "channel_sequencer": "u_sequencer", "state_bank": "u_state_bank", "state_sram": "u_state_bank",
        "cancel_path": "u_cancel", "kalman_predict": "u_predict", "reciprocal": "u_reciprocal",
        "kalman_update": "u_update", "noise_estimator": "u_noise", "noise_statistics": "u_statistics",
        "channel_pipeline": "u_pipeline", "channel_control": "u_control", "ring_node": "u_control",
        "config_crossing": "u_control", "status_crossing": "u_control", "echo_channel": "echo_channel",
    },
    "echo_tracker": {
        "stats_channel": "statistics", "stream_stage": "stages", "top_control": "u_control",
        "ring_node": "u_control", "status_crossing": "u_control", "echo_tracker": "echo_tracker",
    },
}
UNIT_PATHS = {
    "echo_channel": [(r"(u_[a-z_]+)\.", None)],
    "echo_tracker": [(r"g_channel\[\d+\]\.u_stats\.", "statistics"),
                     (r"g_channel\[\d+\]\.u_(input|output|record)_\w+\.", "stages"),
                     (r"u_control\.", "u_control")],
}
SHARED = "shared"
PINS = ("pins", False)
ORDER = {
    "echo_channel": ["u_sequencer", "u_state_bank", "u_cancel", "u_predict", "u_reciprocal", "u_update", "u_noise",
                     "u_statistics", "u_pipeline", "u_control", "echo_channel", SHARED],
    "echo_tracker": ["statistics", "stages", "u_control", "echo_tracker", SHARED],
}

# Multiplies are counted on their own copy after coarse synthesis, kept as
# hierarchy and without booth and alumacc, which would rewrite every $mul.
COUNT_MULTIPLIES = r"""
synth -top $level -noabc -noalumacc -run :fine
select {t:$mul} {t:$macc} {t:$macc_v2}
write_rtlil -selected $build/reports/coarse_multiplies.il
select -clear
select {channel_product$*}
write_rtlil -selected $build/reports/multiplier_modules.il
select -clear
"""


def fail(message):
    print(f"size_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_stat(path):
    if not path.is_file():
        fail(f"no synthesis figures at {path}")
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r"\d+", parts[1]):
            figures[parts[0]] = int(parts[1])
    missing = [name for name in FLAT_FIGURES if name not in figures]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures


def scripts_from(synth_script):
    if not synth_script.is_file():
        fail(f"no synthesis script at {synth_script}")
    text = synth_script.read_text()
    for line in (READ_LINE, SYNTH_LINE, WRITE_LINE):
        if text.count(line) != 1:
            fail(f"{synth_script} must hold exactly one '{line}'")
    flat = text.replace(WRITE_LINE, "write_json $build/size_flat.json\n" + WRITE_LINE)
    elaboration = text[:text.index(SYNTH_LINE)]
    elaboration = elaboration.replace(READ_LINE, READ_LINE.replace(" {*}$rtl_files", " --keep-hierarchy {*}$rtl_files"))
    return flat, elaboration + COUNT_MULTIPLIES


def run_yosys(name, level, text, out, platform):
    script = out / f"{name}.tcl"
    script.write_text(text)
    log = out / f"{name}.log"
    environment = dict(os.environ, LEVEL=level, BUILD=str(out), PLATFORM=str(platform), TMPDIR="/tmp")
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run(["yosys", "-c", str(script)], stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment)
        except OSError as error:
            fail(f"yosys did not start: {error}")
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if "ERROR" in line] or lines[-3:]
        fail(f"yosys exited with {result.returncode} on {script} (log {log}): {' | '.join(errors[-3:])}")
    return time.monotonic() - start


def cell_kind(cell_type):
    if re.match(r"(DFF|SDF)\w*_ASAP7_75t_[RL]$", cell_type):
        return "flop"
    if re.match(r"ICG\w*_ASAP7_75t_[RL]$", cell_type):
        return "gate"
    if re.match(r"\w+_ASAP7_75t_[RL]$", cell_type):
        return "logic"
    if cell_type.startswith("fakeram") or cell_type == "echo_channel":
        return "macro"
    fail(f"unmapped cell type {cell_type} in the netlist")


def place(level, name, cell):
    """Unit of a register, clock gate or macro, and whether it is a multiplier's sum or carry."""
    files = {Path(part.split(":")[0]).stem for part in cell["attributes"].get("src", "").split("|") if part}
    path = cell["attributes"].get("hdlname", "").replace(" ", ".") or name
    by_path = None
    for pattern, unit in UNIT_PATHS[level]:
        match = re.match(pattern, path)
        if match and (unit or match.group(1) in ORDER[level]):
            by_path = unit or match.group(1)
            break
    units = set()
    for stem in files:
        if stem in UNIT_FILES[level]:
            units.add(UNIT_FILES[level][stem])
        elif by_path:
            units.add(by_path)
        elif stem == MULTIPLIER_FILE:
            fail(f"multiplier register {name} lies in no unit")
        else:
            units.add(level)
    if not units:
        if not by_path:
            fail(f"{name} has neither a source line nor an instance path")
        units.add(by_path)
    unit = units.pop() if len(units) == 1 else SHARED
    return unit, files == {MULTIPLIER_FILE}


def attribute(level, netlist_path):
    """Counts per unit of flip-flops, clock gates and logic, the logic split by multiplier stage."""
    netlist = json.loads(netlist_path.read_text())
    module = netlist.get("modules", {}).get(level)
    if not module:
        fail(f"{netlist_path} holds no module {level}")
    cells = module["cells"]
    consumers = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"{name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        consumers[bit].append(name)
    port_bits = {bit for port in module["ports"].values() if port["direction"] != "input"
                 for bit in port["bits"] if isinstance(bit, int)}

    kinds = {name: cell_kind(cell["type"]) for name, cell in cells.items()}
    sinks = {name: PINS if cells[name]["type"] == "echo_channel" else place(level, name, cells[name])
             for name, kind in kinds.items() if kind != "logic"}

    def outputs(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items() if cell["port_directions"][port] == "output"
                for bit in bits if isinstance(bit, int)]

    # sinks reached from each logic cell, in reverse topological order
    reach = {}
    for start in (name for name, kind in kinds.items() if kind == "logic"):
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            loads = [load for bit in outputs(name) for load in consumers[bit]]
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in loads if kinds[load] == "logic" and load not in reach)
                continue
            reached = set()
            if any(bit in port_bits for bit in outputs(name)):
                reached.add(PINS)
            for load in loads:
                if kinds[load] == "logic":
                    if load not in reach:
                        fail(f"combinational loop through {load}")
                    reached |= reach[load]
                else:
                    reached.add(sinks[load])
            reach[name] = frozenset(reached)

    # the second stage: logic fed by a multiplier's sum and carry registers
    second = set()
    frontier = [load for name, (unit, multiplier) in sinks.items() if multiplier and kinds[name] == "flop"
                for bit in outputs(name) for load in consumers[bit] if kinds[load] == "logic"]
    while frontier:
        name = frontier.pop()
        if name in second:
            continue
        second.add(name)
        frontier.extend(load for bit in outputs(name) for load in consumers[bit] if kinds[load] == "logic")

    # Logic that drives only pins (ports, partitions) goes with the registers
    # that feed it, such as the inverters after the output stages.
    drivers = {}
    for name, cell in cells.items():
        for bit in outputs(name):
            drivers[bit] = name

    def sources(start):
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "input":
                    continue
                for bit in bits:
                    driver = drivers.get(bit) if isinstance(bit, int) else None
                    if driver is None:
                        found.add((level, False))
                    elif kinds[driver] != "logic":
                        found.add(sinks[driver] if sinks[driver] != PINS else (level, False))
                    elif driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
        return frozenset(found)

    table = defaultdict(Counter)
    for name, kind in kinds.items():
        if kind == "logic":
            reached = reach[name]
            if reached == {PINS}:
                reached = frozenset((unit, False) for unit, _ in sources(name)) or frozenset({(level, False)})
            reached = frozenset((level, False) if label == PINS else label for label in reached)
            units = {unit for unit, _ in reached}
            unit = units.pop() if len(units) == 1 else (SHARED if units else level)
            if reached and all(multiplier for _, multiplier in reached):
                table[unit]["first_stage"] += 1
            elif name in second:
                table[unit]["second_stage"] += 1
            else:
                table[unit]["rest"] += 1
            if not reached:
                table[unit]["unloaded"] += 1
        elif kind == "flop":
            unit, multiplier = sinks[name]
            table[unit]["flops"] += 1
            table[unit]["multiplier_flops"] += multiplier
        elif kind == "gate":
            table[sinks[name][0]]["gates"] += 1
    return table


def read_rtlil_modules(path):
    if not path.is_file():
        fail(f"yosys wrote no {path}")
    modules = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            name = words[1].lstrip("\\")
            modules[name] = []
        elif words[:1] == ["end"] and line == "end":
            name = None
        elif name is not None:
            modules[name].append(line)
    return modules


def multiplier_shapes(level, path):
    shapes = []
    for module, lines in sorted(read_rtlil_modules(path).items()):
        match = re.fullmatch(r"channel_product\$" + level + r"\.(\S+)", module)
        if not match:
            fail(f"{path} holds {module}, which is no multiplier instance")
        widths = {}
        for line in lines:
            wire = re.match(r"\s+wire (?:width (\d+) )?(?:input|output) \d+ \\(\w+)$", line)
            if wire:
                widths[wire.group(2)] = int(wire.group(1) or 1)
        terms = len({term for line in lines for term in re.findall(r"\\g_term\[(\d+)\]\.multiplicand", line)})
        if not terms or not all(port in widths for port in ("a", "b", "sum")):
            fail(f"{module} has no recognizable multiplier ports")
        shapes.append((match.group(1), terms, widths["a"] // terms, widths["b"] // terms, widths["sum"]))
    return shapes


def inferred_multiplies(path):
    found = []
    for module, lines in read_rtlil_modules(path).items():
        source = ""
        cell = None
        for line in lines:
            words = line.split()
            if words[:2] == ["attribute", "\\src"]:
                source = words[2].strip('"')
            elif words[:1] == ["cell"]:
                cell = {"module": module, "type": words[1], "src": source, "parameters": {}}
                if cell["type"] in ("$mul", "$macc", "$macc_v2"):
                    found.append(cell)
            elif words[:1] == ["parameter"] and cell is not None:
                cell["parameters"][words[1].lstrip("\\")] = words[-1]
            elif words[:1] == ["end"]:
                cell = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UNIT_FILES))
    parser.add_argument("--platform", type=Path, default=Path("build/platform"))
    parser.add_argument("--flat-stat", type=Path, required=True, help="1_synth.stat of the level's synthesis stage")
    parser.add_argument("--synth-script", type=Path, default=Path("flow/scripts/synth.tcl"))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    level = arguments.level
    out = arguments.out

    stage = read_stat(arguments.flat_stat)
    flat_script, count_script = scripts_from(arguments.synth_script)
    if not (arguments.platform / "platform.tcl").is_file():
        fail(f"no platform at {arguments.platform}")
    (out / "reports").mkdir(parents=True, exist_ok=True)
    for stale in ("size_flat.json", "1_synth.stat", "1_synth.v", "reports/coarse_multiplies.il",
                  "reports/multiplier_modules.il"):
        (out / stale).unlink(missing_ok=True)

    seconds = run_yosys("size_count", level, count_script, out, arguments.platform)
    seconds += run_yosys("size_synth", level, flat_script, out, arguments.platform)

    # the rerun must be the synthesis stage's netlist, cell for cell
    rerun = read_stat(out / "1_synth.stat")
    for figure in FLAT_FIGURES:
        if rerun[figure] != stage[figure]:
            fail(f"{figure} is {rerun[figure]} in the rerun against {stage[figure]} in {arguments.flat_stat}")
    netlist = arguments.flat_stat.with_name("1_synth.v")
    if not netlist.is_file() or netlist.read_bytes() != (out / "1_synth.v").read_bytes():
        fail(f"the rerun's netlist differs from {netlist}")
    if not (out / "size_flat.json").is_file():
        fail(f"yosys wrote no {out / 'size_flat.json'}")
    table = attribute(level, out / "size_flat.json")
    shapes = multiplier_shapes(level, out / "reports" / "multiplier_modules.il")
    inferred = inferred_multiplies(out / "reports" / "coarse_multiplies.il")
    if level == "echo_channel" and not shapes:
        fail("no multiplier instance found in the partition")

    products = Counter()
    multipliers = Counter()
    for path, terms, *_ in shapes:
        unit = path.split(".")[0]
        if unit not in ORDER[level]:
            fail(f"multiplier {path} lies in no unit of {level}")
        products[unit] += terms
        multipliers[unit] += 1
    strays = set(table) - set(ORDER[level])
    if strays:
        fail(f"cells placed in {', '.join(sorted(strays))}, which is no unit of {level}")
    groups = re.search(r"NOISE_GROUPS\s*=\s*(\d+)", Path("rtl/echo_pkg.sv").read_text())
    if not groups:
        fail("rtl/echo_pkg.sv sets no NOISE_GROUPS")

    rows = []
    for unit in (unit for unit in ORDER[level] if unit in table):
        counts = table[unit]
        rows.append([unit, multipliers[unit], products[unit], counts["first_stage"], counts["second_stage"],
                     counts["flops"], counts["multiplier_flops"], counts["gates"], counts["rest"],
                     counts["first_stage"] + counts["second_stage"] + counts["flops"] + counts["gates"]
                     + counts["rest"]])
    total = ["total"] + [sum(row[column] for row in rows) for column in range(1, 10)]
    if total[9] != rerun["cells"] or total[5] != rerun["flops"] or total[7] != rerun["clock_gates"]:
        fail(f"the breakdown counts {total[9]} cells, {total[5]} flops and {total[7]} gates "
             f"against {rerun['cells']}, {rerun['flops']} and {rerun['clock_gates']}")

    widths = [14, 11, 8, 9, 9, 6, 9, 5, 7, 7]
    header = ["unit", "multipliers", "products", "stage 1", "stage 2", "flops", "in mult", "gates", "rest", "total"]

    def line(values):
        return " ".join(f"{value:<{width}}" if column == 0 else f"{value:>{width}}"
                        for column, (value, width) in enumerate(zip(values, widths)))

    lines = [f"size breakdown of {level}, NOISE_GROUPS = {groups.group(1)}", "", line(header)]
    lines += [line(row) for row in rows + [total]]
    lines += ["",
              "stage 1: logic that feeds only multiplier sum and carry registers",
              "stage 2: other logic fed by those registers, up to the next register",
              "in mult: the multipliers' sum and carry registers, counted under flops",
              "rest: logic outside the multipliers; a cell that feeds several units counts as shared"]
    unloaded = sum(table[unit]["unloaded"] for unit in table)
    if unloaded:
        lines.append(f"logic cells that reach no register or pin: {unloaded}")
    if shapes:
        lines += ["", "multipliers (channel_product): products x a bits x b bits -> sum and carry bits"]
        lines += [f"  {path:<36} {terms} x {a_width:>2} x {b_width:>2} -> {width:>2}"
                  for path, terms, a_width, b_width, width in shapes]
    lines += ["", f"inferred multiplies after coarse synthesis ($mul, $macc): {len(inferred)}"]
    for cell in inferred:
        parameters = cell["parameters"]
        lines.append(f"  {cell['module']} {cell['type']} ({cell['src']}) A {parameters.get('A_WIDTH', '?')} "
                     f"B {parameters.get('B_WIDTH', '?')} Y {parameters.get('Y_WIDTH', '?')}")
    lines += ["",
              f"flat synthesis: cells {rerun['cells']} flops {rerun['flops']} clock_gates {rerun['clock_gates']} "
              f"logic_cells {rerun['logic_cells']}, the same netlist as {netlist}",
              f"yosys runs: {seconds:.0f} s"]
    report = "\n".join(lines) + "\n"
    (out / "size_breakdown.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
