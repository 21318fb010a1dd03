# Feed points of the static IR analysis, written as TOML for a sign-off configuration
import sys

import odb

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
NETS = ("VDD", "VSS")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"{path} holds no design")
    return chip.getBlock()


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no net {net_name}")
    found = [box for wire in net.getSWires() for box in wire.getWires()
             if not box.isVia() and box.getTechLayer().getName() == layer_name]
    if not found:
        sys.exit(f"{net_name} has no {layer_name} straps")
    return found


# Bumps
# Where the SoC puts its bumps is an assumption. Each rail's bumps stand on a 50 um square grid, and the VSS
# grid is offset from the VDD grid by half a pitch both ways. Both sit on one 25 um lattice, centred on the
# die with every pad inside it. A pad feeds each strap of its own rail whose centre line it covers, over the
# pad's whole length, as points one strap width apart, since sign-off turns each point into a square as wide
# as the strap.
def bump_points(block, units):
    die = block.getDieArea()
    width, height = die.dx() / units, die.dy() / units
    step = BUMP_PITCH / 2
    columns = int((width - PAD_SIZE) // step) + 1
    rows = int((height - PAD_SIZE) // step) + 1
    left = die.xMin() / units + (width - (columns - 1) * step) / 2
    bottom = die.yMin() / units + (height - (rows - 1) * step) / 2

    pads = {net: [] for net in NETS}
    points = {net: [] for net in NETS}
    boxes = {net: straps(block, net, "M9") for net in NETS}
    for column in range(columns):
        for row in range(rows):
            if column % 2 != row % 2:
                continue
            net = NETS[column % 2]
            x, y = left + column * step, bottom + row * step
            covered = []
            for box in boxes[net]:
                box_width, box_height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
                vertical = box_height > box_width
                centre = (box.xMin() + box.xMax()) / 2 / units if vertical else (box.yMin() + box.yMax()) / 2 / units
                strap_width = min(box_width, box_height) / units
                if abs(centre - (x if vertical else y)) > PAD_SIZE / 2:
                    continue
                along = y if vertical else x
                count = round(PAD_SIZE / strap_width)
                start = along - (count - 1) * strap_width / 2
                for index in range(count):
                    position = start + index * strap_width
                    covered.append([centre, position] if vertical else [position, centre])
            if not covered:
                sys.exit(f"the {net} pad at ({x:.2f}, {y:.2f}) covers no {net} strap on M9")
            pads[net].append((x, y))
            points[net].append(covered)
    return pads, points


# Partition feeds
# The partition's supply pins are its M6 straps, which the top reaches only through V6 cuts from its M7
# straps. Each cut array becomes one feed point, moved into the partition's frame.
def partition_points(block, units, instance_name):
    instance = block.findInst(instance_name)
    if instance is None:
        sys.exit(f"no instance {instance_name}")
    outline = instance.getBBox()
    orient = instance.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"{instance_name} is placed {orient}, which this script does not turn")

    points = {net: [] for net in NETS}
    for net_name in NETS:
        for wire in block.findNet(net_name).getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if (via.getBottomLayer().getName(), via.getTopLayer().getName()) != ("M6", "M7"):
                    continue
                x, y = box.getViaXY()
                if not (outline.xMin() < x < outline.xMax() and outline.yMin() < y < outline.yMax()):
                    continue
                x = outline.xMax() - x if orient in ("MY", "R180") else x - outline.xMin()
                y = outline.yMax() - y if orient in ("MX", "R180") else y - outline.yMin()
                points[net_name].append([x / units, y / units])
        if not points[net_name]:
            sys.exit(f"no V6 cut of {net_name} lies over {instance_name}")
        points[net_name].sort(key=lambda point: (point[1], point[0]))
    return points


def write(path, header, body):
    with open(path, "w") as stream:
        stream.write("".join(f"# {line}\n" for line in header))
        stream.write("\n[power]\n")
        stream.write(body)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] not in (["bumps"], ["partition"]) or len(arguments) != {"bumps": 3, "partition": 4}[arguments[0]]:
        sys.exit("usage: openroad -python -no_init -exit scripts/ir_sources.py bumps TOP_ODB OUT\n"
                 "       openroad -python -no_init -exit scripts/ir_sources.py partition TOP_ODB INSTANCE OUT")
    kind, database, output = arguments[0], arguments[1], arguments[-1]
    block = load(database)
    units = block.getDbUnitsPerMicron()
    command = f"openroad -python -no_init -exit scripts/ir_sources.py {' '.join(arguments[:-1])} {output}"

    if kind == "bumps":
        pads, points = bump_points(block, units)
        header = [f"Generated by {command}; do not edit.",
                  f"M9 strap points under {PAD_SIZE:g} um supply pads, each rail's bumps on a {BUMP_PITCH:g} um grid."]
        body = []
        for net in NETS:
            body.append(f"sources.{net} = [\n")
            for (x, y), covered in zip(pads[net], points[net]):
                body.append(f"  # pad ({number(x)}, {number(y)})\n")
                body.append("  " + ", ".join(f'["M9", {number(px)}, {number(py)}]' for px, py in covered) + ",\n")
            body.append("]\n")
        write(output, header, "".join(body))
        for net in NETS:
            print(f"{net}: {len(pads[net])} pads, {sum(map(len, points[net]))} points")
    else:
        instance = arguments[2]
        points = partition_points(block, units, instance)
        header = [f"Generated by {command}; do not edit.",
                  f"The partition's M6 pins at the top's V6 cuts over {instance}, in the partition's coordinates."]
        body = []
        for net in NETS:
            body.append(f"sources.{net} = [\n")
            row = [f'["M6", {number(x)}, {number(y)}]' for x, y in points[net]]
            for start in range(0, len(row), 6):
                body.append("  " + ", ".join(row[start:start + 6]) + ",\n")
            body.append("]\n")
        write(output, header, "".join(body))
        for net in NETS:
            print(f"{net}: {len(points[net])} points")


main()
