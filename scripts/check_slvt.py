#!/usr/bin/env python3
"""Fail on any SLVT (or SRAM-Vt) cell in a netlist or DEF, or any shape on the SLVT implant layer in a GDS."""

import re
import sys
from collections import Counter
from pathlib import Path

BARRED = re.compile(r"_ASAP7_75t_(SL|SRAM)$")
SLVT_LAYER = (97, 0)


def netlist_masters(text):
    # instance statements: CELL NAME ( ... ); names may be escaped
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = Counter()
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found[master] += 1
    return found


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def gds_shapes(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    index = layout.find_layer(*SLVT_LAYER)
    if index is None:
        return []
    places = []
    for top in layout.top_cells():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            places.append(f"{layout.cell(shapes.cell_index()).name} at {box.to_dtype(layout.dbu).center()}")
            shapes.next()
    return places


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        sys.exit("check_slvt: no netlist, DEF or GDS given")
    failed = False
    for path in paths:
        if not path.is_file():
            print(f"FAIL {path}: no such file")
            failed = True
            continue
        if path.suffix == ".gds":
            places = gds_shapes(path)
            if places:
                print(f"FAIL {path}: {len(places)} shapes on layer {SLVT_LAYER[0]}/{SLVT_LAYER[1]}, first {places[0]}")
                failed = True
            else:
                print(f"PASS {path}: no shape on layer {SLVT_LAYER[0]}/{SLVT_LAYER[1]}")
            continue
        text = path.read_text(errors="replace")
        if path.suffix == ".def":
            masters = def_masters(text)
        elif path.suffix in (".v", ".sv"):
            masters = netlist_masters(text)
        else:
            print(f"FAIL {path}: neither a netlist, a DEF nor a GDS")
            failed = True
            continue
        if not any("_ASAP7_75t_" in master for master in masters):
            print(f"FAIL {path}: no ASAP7 cell found, so the file was not read as a mapped design")
            failed = True
            continue
        barred = {master: count for master, count in masters.items() if BARRED.search(master)}
        if barred:
            listed = ", ".join(f"{count} {master}" for master, count in sorted(barred.items()))
            print(f"FAIL {path}: {sum(barred.values())} barred instances ({listed})")
            failed = True
        else:
            print(f"PASS {path}: {sum(masters.values())} instances, none SLVT or SRAM-Vt")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
