# Small PNG of a level's layout: $PYTHON_EXE flow/scripts/picture.py ODB PNG
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as lay

WIDTH = 800

# Drawn layers by LEF layer name: cell outlines, SRAM bodies (their M4 obstruction), pins and supply straps.
# The M1 and M2 rails are left out, since at this scale they would cover the cells.
COLOURS = {
    "OUTLINE": 0xb8b8b8,
    "M4.OBS": 0xe8c890,
    "M4.PIN": 0xd08000,
    "M5.PIN": 0xd08000,
    "M5": 0xc05050,
    "M6": 0x8050c0,
    "M6.PIN": 0x8050c0,
}


# one colour a unit, in the order of the units' names
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f,
           0x393b79, 0xad494a]


def platform_files(platform):
    text = open(os.path.join(platform, "platform.tcl")).read()
    platform_dir = os.path.abspath(platform)
    values = {}
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(rf"^set {name} (.*)$", text, re.M)
        if not match:
            sys.exit(f"platform.tcl sets no {name}")
        words = match.group(1).replace("[list", "").replace("]", "").split()
        values[name] = [word.replace("$platform_dir", platform_dir) for word in words]
    return values["tech_lef"] + values["cell_lefs"] + values["macro_lefs"]


def export(odb_path, def_path, boxes_path):
    script_text = f"""read_db {odb_path}
write_def {def_path}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stream [open {boxes_path} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set box [$inst getBBox]
  puts $stream "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $stream
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(script_text)
    subprocess.run(["openroad", "-no_init", "-exit", script.name], check=True, stdout=subprocess.DEVNULL)
    os.unlink(script.name)


def add_units(layout, boxes_path):
    """Draws each standard cell on a layer of its unit (the first part of its name) and returns the layers."""
    top = layout.top_cell()
    layers = {}
    for line in open(boxes_path):
        name, master, *corners = line.split()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "." not in name:
            continue
        unit = name.split(".")[0]
        if unit not in layers:
            layers[unit] = layout.layer(kdb.LayerInfo(300 + len(layers), 0, unit))
        x0, y0, x1, y1 = (int(value) for value in corners)
        top.shapes(layers[unit]).insert(kdb.Box(x0, y0, x1, y1))
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py ODB PNG")
    odb_path, png_path = sys.argv[1:]
    platform = os.environ.get("PLATFORM", "build/platform")
    def_path = os.path.splitext(png_path)[0] + ".def"
    boxes_path = os.path.splitext(png_path)[0] + ".boxes"
    export(odb_path, def_path, boxes_path)

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in platform_files(platform)]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.produce_obstructions = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = kdb.Layout()
    layout.read(def_path, options)
    os.unlink(def_path)
    units = add_units(layout, boxes_path)
    os.unlink(boxes_path)
    unit_colours = {}
    for number, unit in enumerate(sorted(units)):
        unit_colours[units[unit]] = PALETTE[number % len(PALETTE)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = layout.top_cell()

    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = "OUTLINE" if info.layer == 200 else info.name or ""
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        colour = unit_colours.get(layer_index, COLOURS.get(name, 0))
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
        properties.visible = name in COLOURS or layer_index in unit_colours
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png_path, WIDTH, height)
    print(f"{png_path}: {WIDTH} x {height}")


main()
