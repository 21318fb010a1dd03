# Floorplan and scan checks of a placed level: scripts/check_floorplan.py LEVEL [--db ODB] [--settings TCL]
import argparse
import fnmatch
import os
import re
import sys
import tomllib

# The database is read through OpenROAD's own Python, so a plain python3 hands the run over to it.
try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", sys.argv[0], *sys.argv[1:]])

STARTING_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 8
PIN_CHANNEL_MIN = 8.0
RING_FROM_NORTH_MIN = 45.0
PARTITION_CHANNEL_MAX = 12.0
KEEPOUT = 40.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.1
PARTITION_CHAINS = 5
TOP_SUPPLY_LAYER = "M9"
SYNC_FIRST_STAGE = "*.meta*"
BUFFER_PREFIXES = ("BUF", "HB", "INV")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


class Level:
    def __init__(self, db_path):
        # the Tech object must outlive the design, or readDb crashes
        self.tech_view = Tech()
        self.design = Design(self.tech_view)
        self.design.readDb(db_path)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.tech = self.block.getDataBase().getTech()

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def layer_level(self, name):
        return self.tech.findLayer(name).getRoutingLevel()

    def pin(self, bterm):
        pins = bterm.getBPins()
        if not pins:
            return None, None
        boxes = pins[0].getBoxes()
        return self.box(pins[0].getBBox()), boxes[0].getTechLayer().getName()

    def edge(self, box):
        x0, y0, x1, y1 = box
        if abs(x0 - self.die[0]) < 1e-3:
            return "west"
        if abs(x1 - self.die[2]) < 1e-3:
            return "east"
        if abs(y0 - self.die[1]) < 1e-3:
            return "south"
        if abs(y1 - self.die[3]) < 1e-3:
            return "north"
        return "inside"

    def obstructions(self):
        shapes = []
        for obstruction in self.block.getObstructions():
            bbox = obstruction.getBBox()
            shapes.append((bbox.getTechLayer().getName(), self.box(bbox)))
        # A macro's obstruction layers are taken over its whole outline, which is how both the SRAM and the
        # partition's abstract draw them.
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            outline = self.box(inst.getBBox())
            layers = {shape.getTechLayer().getName() for shape in master.getObstructions() if shape.getTechLayer()}
            shapes += [(layer, outline) for layer in layers]
        return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def ports(level, pattern):
    return [bterm for bterm in level.block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)]


def check_pins(level, settings, limits):
    top = limits["routing"]["top_layer"]
    top_level = level.layer_level(top)
    low_level = level.layer_level(settings["min_routing_layer"][0])
    shapes = level.obstructions()
    bad = []
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = level.pin(bterm)
        if box is None:
            bad.append(f"{bterm.getName()} unplaced")
            continue
        if not low_level <= level.layer_level(layer) <= top_level:
            bad.append(f"{bterm.getName()} on {layer}")
            continue
        # the pin must reach 1 um into the die on its own layer
        side = level.edge(box)
        reach = {"west": (0, 0, 1, 0), "east": (-1, 0, 0, 0), "south": (0, 0, 0, 1), "north": (0, -1, 0, 0)}
        if side not in reach:
            bad.append(f"{bterm.getName()} not on the die edge")
            continue
        grow = reach[side]
        access = tuple(box[i] + grow[i] for i in range(4))
        for shape_layer, shape in shapes:
            if shape_layer == layer and overlaps(shape, access):
                bad.append(f"{bterm.getName()} blocked on {layer}")
                break
    report(not bad, "pins:reachable", "every signal pin on M2 to %s and free to enter the die" % top
           if not bad else ", ".join(bad[:8]))
    return top_level


def check_sides(level, rules):
    for pattern, allowed, condition, text in rules:
        found = ports(level, pattern)
        if not found:
            report(False, f"pins:{pattern}", "no port matches")
            continue
        wrong = []
        for bterm in found:
            box, _ = level.pin(bterm)
            if box is None or level.edge(box) not in allowed or (condition and not condition(box)):
                wrong.append(bterm.getName())
        report(not wrong, f"pins:{pattern}", f"{len(found)} on {'/'.join(allowed)}{text}" if not wrong
               else "misplaced " + ", ".join(wrong[:6]))


def check_routing(level, settings, limits, top_level):
    top = limits["routing"]["top_layer"]
    flow_top = settings["max_routing_layer"][0]
    report(level.layer_level(flow_top) <= top_level, "routing:flow_layers",
           f"flow routes {settings['min_routing_layer'][0]} to {flow_top}, the specification allows up to {top}")
    high = []
    for net in level.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.append(net.getName())
                break
    report(not high, "routing:signal_wires", f"no signal wire above {top}" if not high else ", ".join(high[:6]))


def check_supply_pins(level, layer):
    for name in ("VDD", "VSS"):
        bterm = level.block.findBTerm(name)
        found = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    found.add(box.getTechLayer().getName())
        report(found == {layer}, f"grid:{name}_pins", f"supply pins on {', '.join(sorted(found)) or 'nothing'}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def sinks(net, depth=0):
    found = []
    if net is None or depth > 8:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += sinks(output.getNet(), depth + 1)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def clock_port(net):
    for _ in range(16):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ""
        source = driver.findITerm("CLK") or driver.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def check_chains(level, settings):
    flops = [inst for inst in level.block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    report(not plain, "scan:all_scan_flops", f"{len(flops)} flops, all SDFH" if not plain
           else f"{len(plain)} without scan, e.g. {plain[0]}")
    chained = set()
    chains = settings["scan_chains"]
    for index, clock in zip(chains[0::2], chains[1::2]):
        item = f"scan:chain{index}"
        scan_in = level.block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or level.block.findBTerm(f"scan_out[{index}]") is None:
            report(False, item, "scan ports missing")
            continue
        net = scan_in.getNet()
        members = []
        problem = ""
        while True:
            targets = sinks(net)
            scan_pins = [t for t in targets if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SI"]
            outputs = [t for t in targets if isinstance(t, odb.dbBTerm)]
            if len(scan_pins) == 1:
                flop = scan_pins[0].getInst()
                if flop.getName() in chained:
                    problem = f"{flop.getName()} reached twice"
                    break
                chained.add(flop.getName())
                members.append(flop)
                net = flop.findITerm("QN").getNet()
                continue
            if scan_pins:
                problem = f"{len(scan_pins)} SI pins on one net after {len(members)} flops"
            elif not any(bterm.getName() == f"scan_out[{index}]" for bterm in outputs):
                problem = f"ends after {len(members)} flops without reaching scan_out[{index}]"
            break
        if not problem and not members:
            problem = "no flops"
        if not problem:
            clocks = {clock_port(flop.findITerm("CLK").getNet()) for flop in members}
            if clocks != {clock}:
                problem = f"clocks {', '.join(sorted(clocks))}, expected {clock}"
            elif fnmatch.fnmatchcase(members[-1].getName(), SYNC_FIRST_STAGE):
                problem = f"ends on the synchronizer stage {members[-1].getName()}"
            elif fnmatch.fnmatchcase(members[0].getName(), SYNC_FIRST_STAGE):
                problem = f"starts on the synchronizer stage {members[0].getName()}"
            else:
                # a first stage may drive only its own second stage, so that must follow it on the chain
                for first, following in zip(members, members[1:]):
                    if not fnmatch.fnmatchcase(first.getName(), SYNC_FIRST_STAGE):
                        continue
                    loads = [t for t in sinks(first.findITerm("QN").getNet()) if isinstance(t, odb.dbITerm)]
                    if following.findITerm("D") not in loads:
                        problem = f"synchronizer stage {first.getName()} is followed by {following.getName()}, " \
                                  "not by its own second stage"
                        break
        report(not problem, item, problem or f"{len(members)} flops on {clock}, "
               f"{members[0].getName()} to {members[-1].getName()}")
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    report(not missing, "scan:every_flop_chained", "every flop is on a chain" if not missing
           else f"{len(missing)} left out, e.g. {missing[0]}")


def check_partition(level, settings, build):
    # starting utilization: synthesized cells and macros over the core, as the floorplan stage measured it
    area_report = os.path.join(build, "reports", "2_floorplan_area.rpt")
    match = re.search(r"^starting_utilization ([\d.]+)", open(area_report).read(), re.M) \
        if os.path.exists(area_report) else None
    if not match:
        report(False, "floorplan:utilization", f"no starting utilization in {area_report}")
    else:
        utilization = float(match.group(1))
        report(abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan:utilization",
               f"{utilization:.1f}%, target {STARTING_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    # the SRAM row
    srams = sorted((inst for inst in level.block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    report(len(srams) == SRAM_COUNT, "macros:count", f"{len(srams)} {SRAM_MASTER}")
    if len(srams) != SRAM_COUNT:
        return None
    boxes = [level.box(inst.getBBox()) for inst in srams]
    row_y = {box[1] for box in boxes}
    report(len(row_y) == 1 and level.core[3] - boxes[0][3] < 0.5, "macros:north_row",
           f"one row at y {boxes[0][1]:.3f} to {boxes[0][3]:.3f}, core top {level.core[3]:.3f}")
    placed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in srams)
    report(placed, "macros:fixed", "all FIRM" if placed else "some SRAM may still move")
    wrong = []
    channels = []
    for pair in range(SRAM_COUNT // 2):
        left, right = srams[2 * pair], srams[2 * pair + 1]
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            wrong.append(f"pair {pair} is {left.getOrient()}/{right.getOrient()}")
        for inst, facing in ((left, boxes[2 * pair][2]), (right, boxes[2 * pair + 1][0])):
            pins = [level.box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            if any(abs(pin[0] - facing) > 0.05 and abs(pin[2] - facing) > 0.05 for pin in pins):
                wrong.append(f"{inst.getName()} pins not on the channel side")
        channels.append(boxes[2 * pair + 1][0] - boxes[2 * pair][2])
    report(not wrong, "macros:orientation", "four face-to-face pairs, left one mirrored (MY, R0)" if not wrong
           else "; ".join(wrong))
    report(min(channels) >= PIN_CHANNEL_MIN, "macros:pin_channels",
           f"{min(channels):.3f} um at the narrowest, at least {PIN_CHANNEL_MIN:.0f}")
    band = boxes[0][1]
    intruders = [inst.getName() for inst in level.block.getInsts()
                 if not inst.getMaster().isBlock() and level.box(inst.getBBox())[3] > band + 1e-3]
    report(not intruders, "macros:logic_band", f"every cell south of y {band:.3f}" if not intruders
           else f"{len(intruders)} cells beside the SRAMs, e.g. {intruders[0]}")
    return band


def partition_rules(level, band):
    south_half = lambda box: box[3] <= level.die[1] + band / 2
    ring = lambda box: box[3] <= band and level.die[3] - box[3] >= RING_FROM_NORTH_MIN
    return [
        ("rx_*", ("west",), south_half, ", south half of the logic band"),
        ("ref_*", ("west",), south_half, ", south half of the logic band"),
        ("out_*", ("south",), None, ""),
        ("stat_*", ("south",), None, ""),
        ("core_clk", ("south",), None, ""),
        ("ring_clk", ("south",), None, ""),
        ("ring_in_*", ("west", "east"), ring, f", in the logic band, {RING_FROM_NORTH_MIN:.0f} um or more from the north"),
        ("ring_out_*", ("west", "east"), ring, f", in the logic band, {RING_FROM_NORTH_MIN:.0f} um or more from the north"),
    ]


def partition_instances(level):
    partitions = {}
    for inst in level.block.getInsts():
        match = re.fullmatch(r"u_channel(\d)", inst.getName())
        if match and inst.getMaster().isBlock():
            partitions[int(match.group(1))] = inst
    return partitions


def check_top(level, settings, partition_layer):
    keepout = (level.die[2] - KEEPOUT, level.die[3] - KEEPOUT, level.die[2], level.die[3])

    # outline from the partition's abstract: three columns, two rows, the strips and channels of the settings
    partitions = partition_instances(level)
    report(len(partitions) == 6, "partitions:count", f"{len(partitions)} partitions")
    if len(partitions) != 6:
        return
    master = partitions[0].getMaster()
    width, height = master.getWidth() / level.dbu, master.getHeight() / level.dbu
    strip = {name: float(settings[name][0]) for name in
             ("west_strip", "east_strip", "south_strip", "north_strip", "channel_width")}
    want_width = strip["west_strip"] + 3 * width + 2 * strip["channel_width"] + strip["east_strip"]
    want_height = strip["south_strip"] + 2 * height + strip["channel_width"] + strip["north_strip"]
    die_width, die_height = level.die[2] - level.die[0], level.die[3] - level.die[1]
    ratio = die_width / die_height
    report(0 <= die_width - want_width < SITE_WIDTH and 0 <= die_height - want_height < ROW_HEIGHT
           and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "floorplan:outline",
           f"die {die_width:.3f} x {die_height:.3f} um ({ratio:.2f} : 1) for a partition of "
           f"{width:.3f} x {height:.3f} um, derived {want_width:.3f} x {want_height:.3f}")

    # utilization: cells and macros over the core, and in each strip and channel the top's own cells over
    # its rows, which must stay within the placement density
    core_area = (level.core[2] - level.core[0]) * (level.core[3] - level.core[1])
    boxes = {c: level.box(inst.getBBox()) for c, inst in partitions.items()}

    def region(x, y):
        if x < boxes[0][0]:
            return "west strip"
        if x > boxes[4][2]:
            return "east strip"
        if y < boxes[1][1]:
            return "south strip"
        if y > boxes[0][3]:
            return "north strip"
        if boxes[1][3] < y < boxes[0][1]:
            return "middle channel"
        return "column channels"

    row_area = {}
    for row in level.block.getRows():
        x0, y0, x1, y1 = level.box(row.getBBox())
        name = region((x0 + x1) / 2, (y0 + y1) / 2)
        row_area[name] = row_area.get(name, 0.0) + (x1 - x0) * (y1 - y0)
    cell_area = {}
    macro_area = 0.0
    for inst in level.block.getInsts():
        inst_master = inst.getMaster()
        area = inst_master.getWidth() * inst_master.getHeight() / level.dbu ** 2
        if inst_master.isBlock():
            macro_area += area
            continue
        x0, y0, x1, y1 = level.box(inst.getBBox())
        name = region((x0 + x1) / 2, (y0 + y1) / 2)
        cell_area[name] = cell_area.get(name, 0.0) + area
    limit = 100 * float(settings["place_density"][0])
    shares = {name: 100 * cell_area.get(name, 0.0) / area for name, area in row_area.items()}
    stray = sorted(set(cell_area) - set(row_area))
    fullest = max(shares, key=shares.get) if shares else "none"
    total = sum(cell_area.values())
    report(shares and not stray and shares[fullest] <= limit, "floorplan:utilization",
           f"{100 * (total + macro_area) / core_area:.1f}% of the core with the partitions, top cells "
           f"{100 * total / sum(row_area.values()):.1f}% of their rows, fullest {fullest} "
           f"{shares.get(fullest, 0):.1f}% (at most {limit:.0f}%)"
           + (", cells outside any row region: " + ", ".join(stray) if stray else ""))
    for name in sorted(shares):
        print(f"     {name:16s} {cell_area.get(name, 0.0):9.0f} um2 on {row_area[name]:9.0f} um2, {shares[name]:5.1f}%")

    # keep-out at the north-east corner: no cells or rows, routing blocked on M1 to M7
    inside = [inst.getName() for inst in level.block.getInsts() if overlaps(level.box(inst.getBBox()), keepout)]
    inside += [row.getName() for row in level.block.getRows() if overlaps(level.box(row.getBBox()), keepout)]
    report(not inside, "keepout:cells", "no cell, row or partition in the north-east 40 x 40 um" if not inside
           else f"{len(inside)} inside, e.g. {inside[0]}")
    blocked = {layer for layer, box in level.obstructions()
               if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    needed = {f"M{number}" for number in range(1, 8)}
    report(needed <= blocked, "keepout:routing", "M1 to M7 blocked" if needed <= blocked
           else "open on " + ", ".join(sorted(needed - blocked)))

    # partitions: channel 2k north (R0), 2k+1 south (MX), fixed, channels no wider than the limit
    wrong = [f"u_channel{c} {inst.getOrient()}" for c, inst in partitions.items()
             if inst.getOrient() != ("R0" if c % 2 == 0 else "MX")]
    report(not wrong, "partitions:orientation", "north row R0, south row mirrored (MX)" if not wrong
           else ", ".join(wrong))
    loose = [f"u_channel{c}" for c, inst in partitions.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report(not loose, "partitions:fixed", "all FIRM" if not loose else ", ".join(loose) + " may move")
    gaps = []
    misaligned = []
    for column in range(3):
        north, south = boxes[2 * column], boxes[2 * column + 1]
        gaps.append(north[1] - south[3])
        if abs(north[0] - south[0]) > 1e-3 or south[2] > north[0] + width + 1e-3:
            misaligned.append(f"column {column}")
        if column:
            gaps.append(north[0] - boxes[2 * column - 2][2])
            gaps.append(south[0] - boxes[2 * column - 1][2])
    report(min(gaps) > 0 and max(gaps) <= PARTITION_CHANNEL_MAX + 1e-3 and not misaligned, "partitions:channels",
           f"channels {min(gaps):.3f} to {max(gaps):.3f} um, limit {PARTITION_CHANNEL_MAX:.0f}"
           + (", " + ", ".join(misaligned) + " not aligned" if misaligned else ""))

    # Every partition pin must be free to leave its partition outside the keep-out (the ring pins of
    # u_channel4 face it), and the ring pins must lie at least 45 um from the partition's north end.
    unreachable = []
    for channel, inst in sorted(partitions.items()):
        box = boxes[channel]
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = level.box(iterm.getBBox())
            side = min((abs(pin[0] - box[0]), "west"), (abs(pin[2] - box[2]), "east"),
                       (abs(pin[1] - box[1]), "south"), (abs(pin[3] - box[3]), "north"))[1]
            grow = {"west": (-1, 0, 0, 0), "east": (0, 0, 1, 0), "south": (0, -1, 0, 0), "north": (0, 0, 0, 1)}[side]
            access = tuple(pin[i] + grow[i] for i in range(4))
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if overlaps(access, keepout) or access[0] < level.die[0] or access[2] > level.die[2] \
                    or access[1] < level.die[1] or access[3] > level.die[3]:
                unreachable.append(name)
            elif iterm.getMTerm().getName().startswith("ring_"):
                # the partition's own north end is its top in R0 and its bottom in MX
                from_north = box[3] - pin[3] if inst.getOrient() == "R0" else pin[1] - box[1]
                if from_north < RING_FROM_NORTH_MIN:
                    unreachable.append(f"{name} {from_north:.1f} um from the north end")
    report(not unreachable, "partitions:pins_reachable",
           "every partition pin leaves outside the keep-out, ring pins 45 um or more from the north end"
           if not unreachable else ", ".join(unreachable[:6]))

    # The partition's abstract uses nothing above its own top layer, so the top's M7 can cross it.
    partition_top = level.layer_level(partition_layer)
    high = {shape.getTechLayer().getName() for shape in master.getObstructions()
            if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > partition_top}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer and layer.getRoutingLevel() > partition_top and mterm.getSigType() not in ("POWER", "GROUND"):
                    high.add(f"{mterm.getName()} on {layer.getName()}")
    report(not high, "routing:partition_layers", f"the abstract uses nothing above {partition_layer}"
           if not high else ", ".join(sorted(high)[:6]))


def end_names(ends):
    return {end.getName() if isinstance(end, odb.dbBTerm)
            else f"{end.getInst().getName()}/{end.getMTerm().getName()}" for end in ends}


def check_passthrough_chains(level, partitions):
    # Partition chain k of channel c is top chain 5c + k, from its north scan_in pin to the partition and
    # back to its scan_out pin, through buffers only.
    wrong = []
    for channel, inst in sorted(partitions.items()):
        for chain in range(PARTITION_CHAINS):
            index = PARTITION_CHAINS * channel + chain
            scan_in = level.block.findBTerm(f"scan_in[{index}]")
            want = f"{inst.getName()}/scan_in[{chain}]"
            if scan_in is None or want not in end_names(sinks(scan_in.getNet())):
                wrong.append(f"scan_in[{index}] to {inst.getName()}")
            partition_out = inst.findITerm(f"scan_out[{chain}]")
            reached = sinks(partition_out.getNet()) if partition_out is not None else []
            if f"scan_out[{index}]" not in end_names(reached):
                wrong.append(f"{inst.getName()} to scan_out[{index}]")
    report(not wrong, "scan:partition_chains",
           f"{PARTITION_CHAINS * len(partitions)} partition chains pass through the top" if not wrong
           else ", ".join(wrong[:6]))


def top_rules(level):
    rules = []
    for channel in range(6):
        rules += [(f"rx{channel}_*", ("west",), None, ""), (f"ref{channel}_*", ("west",), None, ""),
                  (f"out{channel}_*", ("south",), None, "")]
    rules += [("core_clk", ("west",), None, ""), ("ring_clk", ("north",), None, ""),
              ("core_rst_n", ("north",), None, ""), ("ring_rst_n", ("north",), None, ""),
              ("ring_*", ("north",), None, ""), ("scan_*", ("north",), None, ""), ("test_mode", ("north",), None, "")]
    return rules


def check_channel_order(level):
    def mean(pattern, axis):
        boxes = [level.pin(bterm)[0] for bterm in ports(level, pattern)]
        return sum((box[axis] + box[axis + 2]) / 2 for box in boxes) / max(1, len(boxes))
    west = [mean(f"rx{c}_*", 1) for c in range(6)]
    south = [mean(f"out{c}_*", 0) for c in range(6)]
    report(west == sorted(west, reverse=True), "pins:west_order", "receive bins channel 0 northmost")
    report(south == sorted(south), "pins:south_order", "cancelled bins channel 0 westmost")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default=os.environ.get("LEVEL", "echo_channel"))
    parser.add_argument("--db", help="default: BUILD/4_place.odb")
    parser.add_argument("--settings", help="default: flow/LEVEL/settings.tcl")
    arguments = parser.parse_args(sys.argv[1:])
    level_name = arguments.level
    build = os.environ.get("BUILD", f"build/{level_name}")
    db_path = arguments.db or os.path.join(build, "4_place.odb")
    settings_path = arguments.settings or f"flow/{level_name}/settings.tcl"
    limits_path = f"signoff/{level_name}.limits.toml"
    needed = [db_path, settings_path, limits_path]
    if level_name == "echo_tracker":
        needed.append("signoff/echo_channel.limits.toml")
    for path in needed:
        if not os.path.exists(path):
            print(f"FAIL files: {path} is missing")
            sys.exit(1)
    settings = read_settings(settings_path)
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)

    level = Level(db_path)
    print(f"{level_name}: {db_path}, die {level.die[2]:.3f} x {level.die[3]:.3f} um")
    top_level = check_pins(level, settings, limits)
    check_routing(level, settings, limits, top_level)
    if level_name == "echo_channel":
        band = check_partition(level, settings, build)
        if band is not None:
            check_sides(level, partition_rules(level, band))
        check_supply_pins(level, limits["routing"]["top_layer"])
    else:
        with open("signoff/echo_channel.limits.toml", "rb") as stream:
            partition_layer = tomllib.load(stream)["routing"]["top_layer"]
        check_top(level, settings, partition_layer)
        check_sides(level, top_rules(level))
        check_channel_order(level)
        check_supply_pins(level, TOP_SUPPLY_LAYER)
        check_passthrough_chains(level, partition_instances(level))
    check_chains(level, settings)

    print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


main()
