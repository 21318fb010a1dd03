#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed level through every chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "tb" / "scan_shift_tb.sv"
PARTITION = "echo_channel"
CHANNEL_CHAINS = 5
CHECK_BITS = 256
SEED = 7
FIXED_PORTS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}

# The kit's flops change their output at the clock edge itself. With zero delays a flop behind a deeper
# clock tree or gate could take its neighbour's new value in the same edge, so flop outputs get a delay.
FLOP_DELAY_NS = 0.02


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def write_cell_models(path):
    """The kit's standard-cell models, made usable by a simulator without timing checks."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    models = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(models.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [models / "empty.v"]
    if len(sources) < 6 or not all(source.exists() for source in sources):
        raise CheckError(f"cell models missing in {models}")

    text = "\n".join(source.read_text() for source in sources)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

    # Timing checks drove the delayed_ copies of the inputs. With the checks gone they follow the pins.
    def module(match):
        body = match.group(0)
        header = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?", body).group(1) or ""
        ports = set(re.sub(r"\s", "", header).split(","))
        delayed = [name for name in re.findall(r"\bdelayed_(\w+)", body) if name in ports]
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted(set(delayed)))
        if "altos_dff" in body:
            body, outputs = re.subn(r"^(\s*buf\s*)\((\s*Q\w*\s*,)", rf"\1#{FLOP_DELAY_NS} (\2", body, flags=re.M)
            if not outputs:
                raise CheckError(f"no flop output found in the kit's model of {body.split()[1]}")
        return body.replace("endmodule", assigns + "endmodule")

    text = re.sub(r"^module\b.*?^endmodule\b", module, text, flags=re.S | re.M)
    modules = re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)
    if not any(body.startswith("module SDFHx1_ASAP7_75t_R") for body in modules):
        raise CheckError("the kit's models lack SDFHx1_ASAP7_75t_R")

    # The models cover RVT only. The LVT cells have the same function under their own names.
    low_vt = "\n".join(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", body) for body in modules)
    path.write_text("// Generated from the ASAP7 kit's cell models by scripts/scan_shift.py\n"
                    + text + "\n`timescale 1ns/10ps\n" + low_vt + "\n")


def write_netlist(odb, netlist, out):
    if not odb.exists():
        raise CheckError(f"{odb} does not exist")
    # An instance that shares its name with a net makes the netlist illegal Verilog, so in this copy such
    # instances are renamed before it is written.
    script = out / f"write_{netlist.stem}.tcl"
    script.write_text(f"""read_db {odb}
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {{
  if {{[$block findNet [$inst getName]] ne "NULL"}} {{
    $inst rename "[$inst getName]_cell"
    incr renamed
  }}
}}
puts "instances renamed: $renamed"
write_verilog {netlist}
""")
    netlist.unlink(missing_ok=True)
    log = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], out / f"write_{netlist.stem}.log", 1800)
    renamed = re.search(r"^instances renamed: (\d+)$", log, re.M)
    if not netlist.exists() or not renamed:
        raise CheckError(f"openroad wrote no {netlist}")
    if renamed.group(1) != "0":
        print(f"note: {odb} has {renamed.group(1)} instances named like a net, renamed in {netlist}")


def read_chains(report):
    """Chain index to (clock, flops, first, last), from the stitching report."""
    if not report.exists():
        raise CheckError(f"{report} does not exist")
    chains = {}
    lines = report.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{report} has no chain table")
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{report}: cannot read '{line}'")
        chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    if not chains:
        raise CheckError(f"{report} lists no chain")
    return chains


def module_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{netlist} has no module {module}")
    ports = {}
    for line in text[start.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$\[\].]+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            ports[name] = (direction, 1 if high is None else abs(int(high) - int(low)) + 1)
        elif re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\\?\S+\s*\()", line):
            break
    return ports


def expected_chains(level, report, partition_report):
    if level == PARTITION:
        return read_chains(report)
    partition = read_chains(partition_report)
    top = read_chains(report)
    if sorted(partition) != list(range(CHANNEL_CHAINS)):
        raise CheckError(f"{partition_report} lists chains {sorted(partition)}, not 0 to {CHANNEL_CHAINS - 1}")
    chains = {}
    for index in range(min(top)):
        clock, flops, first, last = partition[index % CHANNEL_CHAINS]
        channel = index // CHANNEL_CHAINS
        chains[index] = (clock, flops, f"u_channel{channel}/{first}", f"u_channel{channel}/{last}")
    chains.update(top)
    return chains


def measure(pattern, output):
    """Shifts at which the output repeats the pattern over at least CHECK_BITS cycles, with the polarity."""
    inverted = pattern.translate(str.maketrans("01", "10"))
    found = []
    for shift in range(len(pattern) - CHECK_BITS + 1):
        tail = output[shift:]
        if tail == pattern[:len(tail)]:
            found.append((shift, False))
        if tail == inverted[:len(tail)]:
            found.append((shift, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, "echo_tracker"])
    parser.add_argument("--odb", type=Path, required=True, help="placed or routed database of the level")
    parser.add_argument("--partition-odb", type=Path, help="the partition's database, for the top")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--netlist", type=Path, help="use this netlist instead of writing one from --odb")
    parser.add_argument("--partition-netlist", type=Path, help="likewise for the partition")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="simulation limit in seconds")
    args = parser.parse_args()
    if args.level != PARTITION and not args.partition_odb:
        parser.error("the top needs --partition-odb")

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if not shutil.which("iverilog") or not shutil.which("vvp"):
            raise CheckError("Icarus Verilog (iverilog, vvp) is not installed")

        # chains and netlists
        report = args.odb.parent / "reports" / "scan_chains.rpt"
        partition_report = args.partition_odb.parent / "reports" / "scan_chains.rpt" if args.partition_odb else None
        chains = expected_chains(args.level, report, partition_report)
        netlists = []
        if args.level != PARTITION:
            netlist = args.partition_netlist or args.out / f"{PARTITION}.v"
            if not args.partition_netlist:
                write_netlist(args.partition_odb, netlist, args.out)
            netlists.append(netlist)
        netlist = args.netlist or args.out / f"{args.level}.v"
        if not args.netlist:
            write_netlist(args.odb, netlist, args.out)
        netlists.append(netlist)

        ports = module_ports(netlist, args.level)
        width = ports.get("scan_in", (None, 0))[1]
        if sorted(chains) != list(range(width)) or ports.get("scan_out", (None, 0))[1] != width:
            raise CheckError(f"the netlist has {width} scan ports, the reports list chains {sorted(chains)}")
        missing = FIXED_PORTS - set(ports)
        if missing:
            raise CheckError(f"{netlist} lacks ports {', '.join(sorted(missing))}")

        # stimulus and testbench
        cycles = max(flops for _, flops, _, _ in chains.values()) + CHECK_BITS
        generator = random.Random(SEED)
        patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
        pattern_file = args.out / "pattern.mem"
        pattern_file.write_text("".join("".join(patterns[chain][cycle] for chain in reversed(range(width))) + "\n"
                                        for cycle in range(cycles)))
        ties = "".join(f"    .{name}('0),\n" if direction == "input" else f"    .{name}(),\n"
                       for name, (direction, _) in sorted(ports.items()) if name not in FIXED_PORTS)
        testbench = args.out / "scan_shift_tb.sv"
        testbench.write_text(TEMPLATE.read_text().replace("@CHAINS@", str(width)).replace("@CYCLES@", str(cycles))
                             .replace("@DUT@", args.level).replace("@TIES@\n", ties))
        cells = args.out / "cells.v"
        write_cell_models(cells)
        # Icarus cannot parse the SRAM model's edge-sensitive path delay, so its specify block goes too.
        kit_sram = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "fakeram_256x128.v"
        if not kit_sram.exists():
            raise CheckError(f"{kit_sram} does not exist")
        sram = args.out / kit_sram.name
        sram.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", kit_sram.read_text(), flags=re.S | re.M))

        # simulation
        image = args.out / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(testbench), str(cells), str(sram),
             *map(str, netlists)], args.out / "compile.log", 3600)
        output_file = args.out / "scan_out.txt"
        output_file.unlink(missing_ok=True)
        log = run(["vvp", "-n", str(image), f"+pattern={pattern_file}", f"+output={output_file}"],
                  args.out / "simulate.log", args.timeout)
        if f"scan shift: {cycles} cycles done" not in log:
            raise CheckError(f"the simulation did not finish, see {args.out / 'simulate.log'}")
        rows = output_file.read_text().splitlines() if output_file.exists() else []
        if len(rows) != cycles or not all(re.fullmatch(rf"[01xz]{{{width}}}", row) for row in rows):
            raise CheckError(f"{output_file} does not hold {cycles} rows of {width} bits")
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # per chain: shift and polarity against the report
    print(f"{args.level}: {width} chains, {cycles} shift cycles, {netlist}")
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'measured':>8}  {'inverts':<7}  result  first and last flop")
    failed = 0
    for chain in range(width):
        clock, flops, first, last = chains[chain]
        output = "".join(row[width - 1 - chain] for row in rows)
        found = measure(patterns[chain], output)
        inverts = flops % 2 == 1
        if len(found) == 1:
            shift, polarity = found[0]
            measured, seen = str(shift), "yes" if polarity else "no"
            ok = shift == flops and polarity == inverts
        else:
            measured, seen = ("none", "-") if not found else ("many", "-")
            ok = False
        failed += not ok
        print(f"{chain:>5}  {clock:<9} {flops:>6} {measured:>8}  {seen:<7}  {'PASS' if ok else 'FAIL':<6}  "
              f"{first} {last}")
    print(f"scan shift: {'PASS' if not failed else 'FAIL'}, {width - failed} of {width} chains shift their pattern "
          f"after their length{', inverted where the length is odd' if not failed else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
