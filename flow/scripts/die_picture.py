# Die picture from the merged GDS, partitions outlined and named: $PYTHON_EXE flow/scripts/die_picture.py GDS DEF PNG
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

WIDTH = 900
PARTITION = "echo_channel"
KEEPOUT = 40.0

# The cells' routing on M2 to M4 shows where the logic is. The top's own M7 signal wires, narrower than its
# straps, show the north row's outputs crossing the south row.
LAYERS = [
    ((20, 0), "M2", 0xd0dcee),
    ((30, 0), "M3", 0xb4c6e4),
    ((40, 0), "M4", 0x90aad8),
]
M7 = (70, 0)
SIGNALS = (302, 0)
STRAP_WIDTH = 0.2
OUTLINE = (300, 0)
LABEL = (301, 0)
LABEL_SIZE = 14.0


def placements(def_path):
    """Lower-left corners (um) of the partition instances in the DEF, by instance name."""
    found = {}
    scale = 1000.0
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
            match = re.match(rf"\s*- (\S+) {PARTITION} \+ \w+ \( (-?\d+) (-?\d+) \)", line)
            if match:
                found[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            if line.startswith("END COMPONENTS"):
                break
    return found


def label(layout, cell, layer, text, centre, size=LABEL_SIZE):
    """Text as polygons, so that it scales with the picture."""
    region = kdb.TextGenerator.default_generator().text(text, layout.dbu, size)
    box = region.bbox()
    move = kdb.Trans(int(centre.x / layout.dbu - box.center().x), int(centre.y / layout.dbu - box.center().y))
    cell.shapes(layer).insert(region.transformed(move))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: die_picture.py GDS DEF PNG")
    gds, def_path, png = sys.argv[1:]
    names = placements(def_path)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()

    # Partition outlines and names go on layers of their own in the top cell.
    outline = layout.layer(*OUTLINE)
    label_layer = layout.layer(*LABEL)
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name != PARTITION:
            continue
        box = instance.dbbox()
        top.shapes(outline).insert(kdb.DPath([kdb.DPoint(box.left, box.bottom), kdb.DPoint(box.left, box.top),
                                              kdb.DPoint(box.right, box.top), kdb.DPoint(box.right, box.bottom),
                                              kdb.DPoint(box.left, box.bottom)], 1.5))
        name = [name for name, corner in names.items()
                if abs(corner[0] - box.left) < 0.01 and abs(corner[1] - box.bottom) < 0.01]
        if len(name) != 1:
            sys.exit(f"{PARTITION} at ({box.left}, {box.bottom}) matches {len(name)} instances of {def_path}")
        label(layout, top, label_layer, name[0], box.center())
        placed += 1
    if placed != len(names):
        sys.exit(f"{gds} places {placed} {PARTITION}, {def_path} {len(names)}")
    label(layout, top, label_layer, "keep-out", kdb.DPoint(die.right - KEEPOUT / 2, die.top - KEEPOUT / 2), 6.0)

    # the top's own M7 signal wires
    m7 = layout.find_layer(*M7)
    if m7 is not None:
        wires = kdb.Region(top.shapes(m7))
        narrow = wires - wires.sized(-int(STRAP_WIDTH / 2 / layout.dbu)).sized(int(STRAP_WIDTH / 2 / layout.dbu))
        top.shapes(layout.layer(*SIGNALS)).insert(narrow)
    keepout = kdb.DBox(die.right - KEEPOUT, die.top - KEEPOUT, die.right, die.top)
    top.shapes(outline).insert(kdb.DPath([keepout.p1, kdb.DPoint(keepout.left, keepout.top), keepout.p2,
                                          kdb.DPoint(keepout.right, keepout.bottom), keepout.p1], 1.0))
    top.shapes(outline).insert(kdb.DPath([die.p1, kdb.DPoint(die.left, die.top), die.p2,
                                          kdb.DPoint(die.right, die.bottom), die.p1], 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    drawn = LAYERS + [(SIGNALS, "M7 signals", 0xc02020), (OUTLINE, "outline", 0x000000), (LABEL, "label", 0x000000)]
    for (number, datatype), name, colour in drawn:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_box(die.enlarged(4.0, 4.0))
    height = int(WIDTH * (die.height() + 8.0) / (die.width() + 8.0))
    view.save_image(png, WIDTH, height)
    print(f"{png}: {WIDTH} x {height}, {placed} partitions")


main()
