#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the reduced platform's cell layouts."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def platform_lists(platform_tcl):
    """The platform's file lists, from its 'set NAME [list ...]' lines."""
    platform_dir = str(platform_tcl.parent.resolve())
    lists = {}
    for line in platform_tcl.read_text().splitlines():
        match = re.match(r"set (\w+) (?:\[list ?(.*)\]|(\S+))$", line.strip())
        if match:
            words = (match.group(2) if match.group(2) is not None else match.group(3)).split()
            lists[match.group(1)] = [word.replace("$platform_dir", platform_dir) for word in words]
    return lists


def lef_macros(names):
    """Names of the macros that the LEF files define."""
    macros = set()
    for name in names:
        macros.update(re.findall(r"^MACRO (\S+)", Path(name).read_text(), re.M))
    return macros


def def_masters(def_file):
    """Masters of the DEF's components."""
    masters = set()
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                masters.add(match.group(2))
    return masters


def same_shapes(layout, cell, other, other_cell):
    """Whether two cells draw the same shapes on every layer, their children included."""
    layers = {(info.layer, info.datatype) for source in (layout, other) for info in source.layer_infos()}
    for number, datatype in layers:
        regions = []
        for source, source_cell in ((layout, cell), (other, other_cell)):
            index = source.find_layer(number, datatype)
            regions.append(db.Region() if index is None else db.Region(source_cell.begin_shapes_rec(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default="build/platform/platform.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", help="build folder with each hardened block's BLOCK/views/BLOCK.lef and "
                        "BLOCK.gds (default: the folder above the DEF's)")
    args = parser.parse_args()

    lists = platform_lists(Path(args.platform))
    lefs = lists["tech_lef"] + lists["cell_lefs"] + lists["macro_lefs"]
    layouts = lists["cell_gds"] + lists["macro_gds"]

    # Hardened blocks are the masters that no platform LEF defines. Their abstract and layout come from
    # the block's own views, as the top's flow reads them.
    views = Path(args.views) if args.views else Path(args.def_file).resolve().parent.parent
    blocks = {}
    for block in sorted(def_masters(args.def_file) - lef_macros(lists["cell_lefs"] + lists["macro_lefs"])):
        lef = views / block / "views" / f"{block}.lef"
        gds = views / block / "views" / f"{block}.gds"
        missing = [str(name) for name in (lef, gds) if not name.is_file()]
        if missing:
            sys.exit(f"{block} has no view {' or '.join(missing)}")
        blocks[block] = gds
        lefs.append(str(lef))
    slvt = [name for name in lefs + layouts if re.search(r"_SL_|SLVT", Path(name).name)]
    if slvt:
        sys.exit(f"SLVT files in the platform: {', '.join(slvt)}")

    # Reader options come from the kit's technology, but its LEF paths count from the DEF's folder, where
    # they would miss and the vias would be dropped with only a warning. The LEFs are given in full instead.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(name).resolve()) for name in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # The cells' LEF abstracts give way to their layouts. Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in layouts:
        layout.read(name)

    # A block's layout holds its own copies of the kit's cells and of its vias. They replace the cells of
    # the same name, which is safe only where both draw the same shapes, so any other case stops here.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block, gds in blocks.items():
        block_layout = db.Layout()
        block_layout.read(str(gds))
        if block_layout.top_cell().name != block:
            sys.exit(f"{gds} has the top cell {block_layout.top_cell().name}, not {block}")
        for cell in block_layout.each_cell():
            if cell.name != block and layout.has_cell(cell.name) and \
                    not same_shapes(layout, layout.cell(cell.name), block_layout, cell):
                sys.exit(f"{gds}: cell {cell.name} differs from the top's cell of that name")
        layout.read(str(gds), replace)
        print(f"{block}: layout from {gds}")

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(layout.cell(top_index))

    # Macros with no layout in the kit stay empty and are black boxes to the decks.
    macros = lef_macros(lists["macro_lefs"])
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if cell.name in macros:
                print(f"{cell.name} has no layout in the platform and stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, {args.gds_file} not written")

    # Without timestamps, the same layout streams to the same bytes, which sign-off's GDS comparisons need.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(args.gds_file, options)
    print(f"{args.gds_file}: {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
