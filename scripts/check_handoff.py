#!/usr/bin/env python3
"""Hand-off views: each one read by the tool that consumes it, and the top's timing model against the
routed top."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
TIME_OUT = 3600

# Pin edges of the top, as the specification places them
EDGES = [
    (r"rx\d+_|ref\d+_|core_clk$", "west"),
    (r"out\d+_", "south"),
    (r".", "north"),
]
ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
POWER_LAYER = "M9"

# Model against routed top (ps). Both sides are the same paths timed by the same engine, so what is left
# is the interpolation of the output tables at the 10 fF load.
TOLERANCE = 2.0
LOAD = 10.0

# The model carries one clock-to-output an edge, the late path's. The SoC's early derate of that arc is
# later than the routed top's early path by the spread between the two, at most this much (ps).
EARLY_ALLOWANCE = 60.0


class Result:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, passed, name, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:28} {text}")
        if not passed:
            self.failed += 1

    def note(self, text):
        self.lines.append(f"      {text}")


def platform_lists(platform):
    """The platform's file lists, from its 'set NAME [list ...]' lines."""
    path = Path(platform) / "platform.tcl"
    lists = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set (\w+) (?:\[list ?(.*)\]|(\S+))$", line.strip())
        if match:
            words = (match.group(2) if match.group(2) is not None else match.group(3)).split()
            lists[match.group(1)] = [word.replace("$platform_dir", str(path.parent.resolve())) for word in words]
    return lists


def run(command, log, env=None, cwd=None):
    """Runs a tool to its end; returns its exit code and output, and keeps the output in the log."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    try:
        process = subprocess.run(command, env=full_env, cwd=cwd, capture_output=True, text=True, timeout=TIME_OUT)
        output = process.stdout + process.stderr
        code = process.returncode
    except FileNotFoundError as error:
        output, code = f"{command[0]} not found: {error}", 127
    except subprocess.TimeoutExpired:
        output, code = f"{command[0]} ran past {TIME_OUT} s", 124
    Path(log).write_text(" ".join(command) + "\n" + output)
    return code, output


def tool_errors(output):
    return [line for line in output.splitlines() if re.match(r"\s*(\[ERROR|Error|ERROR)", line)]


# LEF

def parse_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    pin = None
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": None, "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and pin is not None and section == "pin":
            section = None
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif words[0] == "END" and section == "obs":
            section = None
    return macro


def covered_area(boxes, window):
    """Area of the window that the union of the boxes covers."""
    wx0, wy0, wx1, wy1 = window
    clipped = [(max(x0, wx0), max(y0, wy0), min(x1, wx1), min(y1, wy1)) for x0, y0, x1, y1 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges


def expected_edge(name):
    for pattern, edge in EDGES:
        if re.match(pattern, name):
            return edge
    return None


def netlist_ports(path, top):
    """Bit names of a module's ports, with their directions."""
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, low, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 body, re.M):
        if low:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_lef(result, lef_path, ports, keepout):
    macro = parse_lef(lef_path)
    if macro["size"] is None:
        result.item(False, "lef:size", f"{lef_path} has no SIZE")
        return
    width, height = macro["size"]
    result.item(True, "lef:size", f"{macro['name']} {width} x {height} um")

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    result.item(not missing and not extra, "lef:pins",
                f"{len(signal)} signal pins; not in the LEF: {missing[:5]}; not in the netlist: {extra[:5]}"
                if missing or extra else f"{len(signal)} signal pins, one for each port of the netlist")

    wrong = []
    places = {}
    for name, pin in sorted(signal.items()):
        edges = set()
        for layer, box in pin["shapes"]:
            edges.update(edge_of(box, width, height))
        want = expected_edge(name)
        if edges != {want}:
            shapes = ", ".join(f"{layer} {box}" for layer, box in pin["shapes"][:2])
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'} ({shapes}), expected {want}")
            continue
        x0, y0, x1, y1 = pin["shapes"][0][1]
        places[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    result.item(not wrong, "lef:edges", "; ".join(wrong[:5]) if wrong else
                "receive, reference and core_clk west, cancelled bins south, the rest north")

    # channel order: channel 0 northmost on the west edge and westmost on the south edge
    def channel_mean(prefix, axis):
        means = {}
        for name, place in places.items():
            match = re.match(rf"{prefix}(\d+)_", name)
            if match:
                means.setdefault(int(match.group(1)), []).append(place[axis])
        return {channel: sum(values) / len(values) for channel, values in sorted(means.items())}

    west = channel_mean("rx", 1)
    south = channel_mean("out", 0)
    west_order = list(west) == sorted(west, key=lambda channel: -west[channel])
    south_order = list(south) == sorted(south, key=lambda channel: south[channel])
    result.item(bool(west) and bool(south) and west_order and south_order, "lef:order",
                "west by channel from the north: " + ", ".join(f"{c}: {y:.1f}" for c, y in west.items()) +
                "; south by channel from the west: " + ", ".join(f"{c}: {x:.1f}" for c, x in south.items()))

    window = (width - keepout, height - keepout, width, height)
    short = []
    for layer in ROUTING_LAYERS:
        area = covered_area(macro["obstructions"].get(layer, []), window)
        if area < keepout * keepout - 1e-6:
            short.append(f"{layer} {area:.1f} of {keepout * keepout:.0f} um2")
    result.item(not short, "lef:keepout", "; ".join(short) if short else
                f"obstructions on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} cover the {keepout:g} x {keepout:g} um "
                "keep-out at the north-east corner")
    die = []
    for layer in ROUTING_LAYERS:
        area = covered_area(macro["obstructions"].get(layer, []), (0, 0, width, height))
        die.append(f"{layer} {100 * area / (width * height):.2f}%")
    result.note("obstructed share of the outline: " + ", ".join(die))

    power = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in power.values()):
            problems.append(f"no {use} pin")
    for name, pin in power.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {POWER_LAYER}:
            problems.append(f"{name} on {', '.join(sorted(layers)) or 'no layer'}")
        boxes = [box for _, box in pin["shapes"]]
        for box in boxes:
            if covered_area(macro["obstructions"].get(POWER_LAYER, []), box) > 0:
                problems.append(f"{name} under an obstruction on {POWER_LAYER} at {box}")
                break
    result.item(not problems, "lef:power", "; ".join(problems) if problems else
                ", ".join(f"{name} ({pin['use'].lower()}) {len(pin['shapes'])} shapes on {POWER_LAYER}"
                          for name, pin in sorted(power.items())))


# Liberty

def insertion_delays(path):
    """The clock pins' insertion delays by (clock, min or max, edge), as the Liberty gives them."""
    values = {}
    pin = kind = table = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*(cell_rise|cell_fall)\(', line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'\s*values\("([-\d.e]+)"\)', line)
        if match and kind and kind.endswith("clock_tree_path") and table:
            values[(pin, kind.split("_")[0], table.split("_")[1])] = float(match.group(1))
    return values


def wrapper(ports, top, path):
    """A netlist with one instance of the model, every port on a pin of its own name."""
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    declarations = []
    connections = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    Path(path).write_text(f"module {top}_model ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
                          f"\n  {top} u_model (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        label, port, clock, kind, edge, value = line.split("\t")
        figures[(label, port, clock, kind, edge)] = float(value)
    return figures


def compare(result, corner, routed, model, model_lib):
    """Model against routed top, on the derated figures that a SoC's timing gives with the model."""
    groups = {"setup": [], "hold": [], "late": [], "early": []}
    missing = []
    for key, value in routed.items():
        label, port, clock, kind, edge = key
        if label != "derated":
            continue
        other = model.get(key)
        if other is None:
            missing.append(f"{kind} {port} {clock} {edge}")
            continue
        groups[kind].append((other - value, port, clock, edge, value, other))
    for key in model:
        if key[0] == "derated" and key not in routed:
            missing.append(f"{key[3]} {key[1]} {key[2]} {key[4]} only in the model")
    result.item(not missing, f"timing:{corner}:arcs", "; ".join(missing[:5]) if missing else
                f"every port's arcs on both sides ({sum(len(rows) for rows in groups.values())})")

    for kind in ("setup", "hold", "late"):
        rows = groups[kind]
        if not rows:
            result.item(False, f"timing:{corner}:{kind}", "no figures")
            continue
        worst = max(rows, key=lambda row: abs(row[0]))
        text = (f"{len(rows)} figures, worst {worst[0]:+.2f} ps at {worst[1]} {worst[3]} on {worst[2]} "
                f"(model {worst[5]:.2f}, routed {worst[4]:.2f}), tolerance {TOLERANCE:g}")
        result.item(abs(worst[0]) <= TOLERANCE, f"timing:{corner}:{kind}", text)
    rows = groups["early"]
    if rows:
        worst = max(rows, key=lambda row: row[0])
        text = (f"{len(rows)} figures, model later by up to {worst[0]:+.2f} ps at {worst[1]} {worst[3]} "
                f"(model {worst[5]:.2f}, routed {worst[4]:.2f}), allowance {EARLY_ALLOWANCE:g}")
        result.item(-TOLERANCE <= min(row[0] for row in rows) and worst[0] <= EARLY_ALLOWANCE,
                    f"timing:{corner}:early", text)
        by_group = {}
        for row in rows:
            name = re.sub(r"^(out|rx|ref)\d+_", r"\1_", re.sub(r"\[\d+\]$", "", row[1]))
            by_group[name] = max(by_group.get(name, -1e9), row[0])
        result.note("early spread by port group: " + ", ".join(f"{name} {value:.1f}"
                                                                for name, value in sorted(by_group.items())))
    else:
        result.item(False, f"timing:{corner}:early", "no figures")

    written = insertion_delays(model_lib)
    worst = None
    count = 0
    for key, value in routed.items():
        if key[0] != "insertion":
            continue
        other = written.get((key[1], key[3], key[4]))
        if other is None:
            missing.append(f"insertion {key[1]} {key[3]} {key[4]}")
            worst = (float("inf"), key, value, None)
            continue
        count += 1
        if worst is None or abs(other - value) > abs(worst[0]):
            worst = (other - value, key, value, other)
    if worst is None:
        result.item(False, f"timing:{corner}:insertion", "no insertion delay measured")
    else:
        result.item(abs(worst[0]) <= TOLERANCE, f"timing:{corner}:insertion",
                    f"{count} figures, worst {worst[0]:+.2f} ps at {worst[1][1]} {worst[1][3]} {worst[1][4]} "
                    f"(model {worst[3]}, routed {worst[2]:.2f}), tolerance {TOLERANCE:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--top", default="echo_tracker")
    parser.add_argument("--partition", default="echo_channel")
    parser.add_argument("--instances", type=int, default=6, help="partition instances in the top")
    parser.add_argument("--keepout", type=float, default=40.0, help="keep-out square at the north-east corner (um)")
    parser.add_argument("--clocks", default="core_clk 1111 ring_clk 20000")
    parser.add_argument("--derate", default="0.95 1.05")
    parser.add_argument("--no-hold", default="core_rst_n ring_rst_n")
    parser.add_argument("--timing-corners", default="slow fast")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report")
    parser.add_argument("--work", help="folder for the tools' scripts and logs (default: a new one under /tmp)")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    top, partition = args.top, args.partition
    result = Result()
    corners = ["slow", "typical", "fast"]
    files = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{partition}.v", f"{partition}.lef", f"{partition}.gds"]
    files += [f"{level}_{corner}.lib" for level in (top, partition) for corner in corners]
    files += [f"{level}_{corner}.spef" for level in (top, partition) for corner in ("slow", "fast")]
    files += [f"{level}.{mode}.{corner}.sdc" for level in (top, partition) for mode in ("func", "shift")
              for corner in corners]
    absent = [name for name in files if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    result.item(not absent, "files", f"missing or empty: {', '.join(absent)}" if absent else
                f"{len(files)} views in {handoff}")
    if absent:
        return finish(result, args.report)

    try:
        lists = platform_lists(args.platform)
    except OSError as error:
        result.item(False, "platform", str(error))
        return finish(result, args.report)
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="handoff_check_"))
    work.mkdir(parents=True, exist_ok=True)
    result.note(f"tool logs in {work}")

    ports = netlist_ports(handoff / f"{top}.v", top)
    if not ports:
        result.item(False, "netlist:ports", f"{handoff / f'{top}.v'} has no module {top}")
        return finish(result, args.report)
    check_lef(result, handoff / f"{top}.lef", ports, args.keepout)

    jobs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    # LEF in openroad
    script = work / "lef.tcl"
    script.write_text(f"read_lef {lists['tech_lef'][0]}\n" +
                      "".join(f"read_lef {handoff / f'{level}.lef'}\n" for level in (partition, top)) +
                      "foreach name {%s %s} {\n"
                      "  set master [[ord::get_db] findMaster $name]\n"
                      "  if {$master eq \"NULL\"} { error \"no master $name\" }\n"
                      "  puts \"LEF $name [$master getWidth] [$master getHeight] [llength [$master getMTerms]]\"\n"
                      "}\n" % (partition, top))
    jobs["lef"] = pool.submit(run, ["openroad", "-no_init", "-exit", str(script)], work / "lef.log")

    # Liberty in sta
    script = work / "liberty.tcl"
    lines = []
    for level in (top, partition):
        for corner in corners:
            lines.append(f"read_liberty {handoff / f'{level}_{corner}.lib'}")
            lines.append(f"set cell [get_lib_cells -quiet {level}_{corner}/{level}]")
            lines.append(f'if {{$cell eq ""}} {{ error "no cell {level} in {level}_{corner}" }}')
            lines.append(f'puts "LIB {level}_{corner} [llength [get_lib_pins -of_objects $cell]]"')
    script.write_text("\n".join(lines) + "\n")
    jobs["liberty"] = pool.submit(run, ["sta", "-no_init", "-exit", str(script)], work / "liberty.log")

    # netlists in yosys
    commands = [f"read_liberty -lib {lib}" for lib in lists["libs_slow"]]
    commands += [f"read_verilog {handoff / f'{partition}.v'}", f"read_verilog {handoff / f'{top}.v'}",
                 f"hierarchy -check -top {top}", f"tee -o {work / 'netlist.stat'} stat"]
    jobs["netlist"] = pool.submit(run, ["yosys", "-q", "-p", "; ".join(commands)], work / "netlist.log")

    # SPEF onto each netlist, with the SDCs of the corner
    for level in (top, partition):
        for corner in corners:
            spef = "fast" if corner == "fast" else "slow"
            env = {"PLATFORM": args.platform, "CORNER": corner, "TOP": level,
                   "LIBERTY": str(handoff / f"{partition}_{corner}.lib") if level == top else "",
                   "NETLIST": str(handoff / f"{level}.v"), "SPEF": str(handoff / f"{level}_{spef}.spef"),
                   "SDC": " ".join(str(handoff / f"{level}.{mode}.{corner}.sdc") for mode in ("func", "shift"))}
            jobs[f"spef:{level}:{corner}"] = pool.submit(run, ["sta", "-no_init", "-exit",
                                                              str(SCRIPTS / "spef_check.tcl")],
                                                         work / f"spef_{level}_{corner}.log", env)

    # port timing, routed top and model
    wrapper(ports, top, work / "model.v")
    timing_corners = args.timing_corners.split()
    for corner in timing_corners:
        common = {"CORNER": corner, "CLOCKS": args.clocks, "DERATE": args.derate, "LOAD": str(LOAD)}
        routed = dict(common, PLATFORM=args.platform, LIBERTY=str(handoff / f"{partition}_{corner}.lib"),
                      NETLIST=str(handoff / f"{top}.v"), TOP=top, SPEF=str(handoff / f"{top}_{corner}.spef"),
                      NO_HOLD=args.no_hold, OUT=str(work / f"routed_{corner}.tsv"))
        model = dict(common, LIBERTY=str(handoff / f"{top}_{corner}.lib"), NETLIST=str(work / "model.v"),
                     TOP=f"{top}_model", OUT=str(work / f"model_{corner}.tsv"))
        for side, env in (("routed", routed), ("model", model)):
            jobs[f"timing:{side}:{corner}"] = pool.submit(run, ["sta", "-no_init", "-exit",
                                                               str(SCRIPTS / "port_timing.tcl")],
                                                          work / f"timing_{side}_{corner}.log", env)

    # GDS in KLayout, beside the tools above
    check_gds(result, handoff / f"{top}.gds", handoff / f"{partition}.gds", top, partition, args.instances)

    outputs = {name: job.result() for name, job in jobs.items()}
    pool.shutdown()

    code, output = outputs["lef"]
    found = re.findall(r"^LEF (\S+) (\d+) (\d+) (\d+)$", output, re.M)
    result.item(code == 0 and len(found) == 2 and not tool_errors(output), "load:lef",
                ", ".join(f"{name} {int(w) / 1000:g} x {int(h) / 1000:g} um, {pins} pins" for name, w, h, pins in found)
                + ("" if code == 0 else f" (openroad exit {code}, {work / 'lef.log'})"))

    code, output = outputs["liberty"]
    found = re.findall(r"^LIB (\S+) (\d+)$", output, re.M)
    result.item(code == 0 and len(found) == 6 and not tool_errors(output), "load:liberty",
                ", ".join(f"{name} {pins} pins" for name, pins in found) +
                ("" if code == 0 else f" (sta exit {code}, {work / 'liberty.log'})"))

    code, output = outputs["netlist"]
    stat = (work / "netlist.stat").read_text() if (work / "netlist.stat").is_file() else ""
    instances = re.search(rf"^\s*(\d+)\s+\S*\s*{re.escape(partition)}\s*$", stat, re.M) or \
        re.search(rf"^\s*{re.escape(partition)}\s+(\d+)\s*$", stat, re.M)
    count = int(instances.group(1)) if instances else 0
    result.item(code == 0 and count == args.instances, "load:netlist",
                f"yosys hierarchy -check of {top} with {count} {partition}" +
                ("" if code == 0 else f" (yosys exit {code}, {work / 'netlist.log'})"))

    for level in (top, partition):
        for corner in corners:
            code, output = outputs[f"spef:{level}:{corner}"]
            annotation = re.search(r"^SPEF unannotated drivers (\d+), with loads (\d+)(.*)$", output, re.M)
            slack = re.search(r"^SDC slack (\S+) setup (\S+) hold (\S+)$", output, re.M)
            read = re.findall(r"^SDC read (\S+)$", output, re.M)
            passed = code == 0 and annotation and annotation.group(2) == "0" and len(read) == 2 and slack
            text = (f"unannotated drivers {annotation.group(1)}, with loads {annotation.group(2)}"
                    f"{annotation.group(3)}" if annotation else "no annotation report")
            if slack:
                text += f"; func SDC: setup {float(slack.group(2)):+.1f} ps, hold {float(slack.group(3)):+.1f} ps"
            if code != 0:
                text += f" (sta exit {code}, {work / f'spef_{level}_{corner}.log'})"
            result.item(bool(passed), f"load:spef+sdc:{level}:{corner}", text)

    for corner in timing_corners:
        sides = {}
        for side in ("routed", "model"):
            code, output = outputs[f"timing:{side}:{corner}"]
            path = work / f"{side}_{corner}.tsv"
            if code != 0 or not path.is_file():
                result.item(False, f"timing:{corner}:{side}", f"sta exit {code}, {work / f'timing_{side}_{corner}.log'}")
            else:
                sides[side] = read_figures(path)
        if len(sides) == 2:
            compare(result, corner, sides["routed"], sides["model"], handoff / f"{top}_{corner}.lib")

    return finish(result, args.report)


def check_gds(result, gds, partition_gds, top, partition, instances):
    try:
        import klayout.db as db
    except ImportError as error:
        result.item(False, "load:gds", f"no KLayout module: {error}")
        return
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        result.item(False, "load:gds", f"{gds}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    placed = 0
    shapes = 0
    fill = 0
    if layout.has_cell(top) and layout.has_cell(partition):
        top_cell = layout.cell(top)
        block = layout.cell(partition)
        placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block.cell_index())
        shapes = sum(not block.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
        fill = sum(1 for cell in layout.each_cell() if cell.name.startswith("FILLER") and cell.parent_cells())
    result.item(tops == [top] and placed == instances and shapes > 0 and fill > 0, "load:gds",
                f"top cells {tops}, {placed} placements of {partition} (its layout on {shapes} layers), "
                f"{fill} fill cell masters")

    other = db.Layout()
    try:
        other.read(str(partition_gds))
        names = [cell.name for cell in other.top_cells()]
    except RuntimeError as error:
        names = [str(error)]
    result.item(names == [partition], "load:gds:partition", f"top cells {names}")


def finish(result, report):
    text = "\n".join(result.lines)
    verdict = "handoff check: PASS" if not result.failed else f"handoff check: FAIL, {result.failed} items failed"
    print(text)
    print(verdict)
    if report:
        Path(report).write_text(text + "\n" + verdict + "\n")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
