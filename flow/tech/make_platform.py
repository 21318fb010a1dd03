#!/usr/bin/env python3
"""Build the reduced ASAP7 platform (RVT and LVT, no SLVT) under build/platform."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT"}
BARRED = ("SL", "SRAM")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
MACROS = ("fakeram_256x128",)
TECH_LEF = "asap7_tech_1x_201209.lef"


def kit_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("make_platform: FLOW_HOME is not set")
    folder = Path(home) / "platforms" / "asap7"
    if not folder.is_dir():
        sys.exit(f"make_platform: no ASAP7 platform at {folder}")
    return folder


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    temporary = path.with_suffix(path.suffix + ".part")
    temporary.write_text(text)
    temporary.replace(path)


def copy_if_changed(source, target):
    if target.exists() and target.read_bytes() == source.read_bytes():
        return
    temporary = target.with_suffix(target.suffix + ".part")
    shutil.copyfile(source, temporary)
    temporary.replace(target)


def barred_cells(text):
    pattern = r"\b\w+_ASAP7_75t_(?:%s)\b" % "|".join(BARRED)
    return sorted(set(re.findall(pattern, text)))


def liberty_cells(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)


def check_gds(path):
    # SLVT implant is layer 97/0 and SRAM-Vt is 110/0 in the kit's layer map
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in ((97, 0), (110, 0)):
            continue
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                found.append(f"{cell.name} on {info.layer}/{info.datatype}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/platform")
    options = parser.parse_args()

    kit = kit_folder()
    out = Path(options.out)
    for sub in ("lef", "lib", "gds", "verilog"):
        (out / sub).mkdir(parents=True, exist_ok=True)
    problems = []

    # technology and cell LEF
    copy_if_changed(kit / "lef" / TECH_LEF, out / "lef" / TECH_LEF)
    cell_lefs = []
    for tag in FLAVOURS:
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        text = (kit / "lef" / name).read_text()
        problems += [f"{name}: {cell}" for cell in barred_cells(text)]
        write_if_changed(out / "lef" / name, text)
        cell_lefs.append(out / "lef" / name)

    # Liberty, unzipped, per corner
    libs = {role: [] for role in CORNERS}
    for role, corner in CORNERS.items():
        for tag, flavour in FLAVOURS.items():
            for group, date in GROUPS:
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                source = kit / "lib" / "NLDM" / stem
                if not source.exists():
                    source = source.with_name(stem + ".gz")
                text = read_text(source)
                problems += [f"{stem}: {cell}" for cell in barred_cells(text)]
                foreign = [cell for cell in liberty_cells(text) if not cell.endswith(f"_ASAP7_75t_{tag}")]
                problems += [f"{stem}: {cell} is not {flavour}" for cell in foreign]
                write_if_changed(out / "lib" / stem, text)
                libs[role].append(out / "lib" / stem)

    # cell GDS
    cell_gds = []
    for tag in FLAVOURS:
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        copy_if_changed(kit / "gds" / name, out / "gds" / name)
        cell_gds.append(out / "gds" / name)
    for path in cell_gds:
        problems += [f"{path.name}: {shape}" for shape in check_gds(path)]

    # SRAM views; the kit has a typical Liberty view only and no layout
    macro_lefs, macro_libs, macro_models, macro_gds = [], [], [], []
    macro_libs_fast = []
    for macro in MACROS:
        copy_if_changed(kit / "lef" / f"{macro}.lef", out / "lef" / f"{macro}.lef")
        copy_if_changed(kit / "lib" / "NLDM" / f"{macro}.lib", out / "lib" / f"{macro}.lib")

        # OpenSTA takes a library once per session, so the fast corner gets
        # the same view under its own library name.
        text = (kit / "lib" / "NLDM" / f"{macro}.lib").read_text()
        text, count = re.subn(rf"^library\s*\(\s*{macro}\s*\)", f"library({macro}_fast)", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"make_platform: no library header in {macro}.lib")
        write_if_changed(out / "lib" / f"{macro}_fast.lib", text)
        macro_libs_fast.append(out / "lib" / f"{macro}_fast.lib")
        copy_if_changed(kit / "verilog" / f"{macro}.v", out / "verilog" / f"{macro}.v")
        macro_lefs.append(out / "lef" / f"{macro}.lef")
        macro_libs.append(out / "lib" / f"{macro}.lib")
        macro_models.append(out / "verilog" / f"{macro}.v")
        gds = kit / "gds" / f"{macro}.gds"
        if gds.exists():
            copy_if_changed(gds, out / "gds" / gds.name)
            macro_gds.append(out / "gds" / gds.name)

    if problems:
        for problem in problems:
            print(f"make_platform: barred cell or shape: {problem}", file=sys.stderr)
        sys.exit(1)

    # stale files from an earlier run
    written = {TECH_LEF, *(p.name for p in cell_lefs + macro_lefs + cell_gds + macro_gds + macro_libs + macro_libs_fast + macro_models)}
    written |= {p.name for paths in libs.values() for p in paths}
    for sub in ("lef", "lib", "gds", "verilog"):
        for path in (out / sub).iterdir():
            if path.name not in written:
                path.unlink()

    # paths count from this file's folder, so the platform can move with build/
    def tcl_path(path):
        return "$platform_dir/" + path.relative_to(out).as_posix()

    def tcl_list(paths):
        return "[list " + " ".join(tcl_path(path) for path in paths) + "]" if paths else "[list]"

    lines = [
        f"# Generated by flow/tech/make_platform.py from {kit}; do not edit",
        "set platform_dir [file dirname [file normalize [info script]]]",
        f"set tech_lef {tcl_path(out / 'lef' / TECH_LEF)}",
        f"set cell_lefs {tcl_list(cell_lefs)}",
        f"set macro_lefs {tcl_list(macro_lefs)}",
        f"set libs_slow {tcl_list(libs['slow'] + macro_libs)}",
        f"set libs_fast {tcl_list(libs['fast'] + macro_libs_fast)}",
        f"set libs_typical {tcl_list(libs['typical'] + macro_libs)}",
        f"set macro_libs {tcl_list(macro_libs)}",
        f"set macro_models {tcl_list(macro_models)}",
        f"set cell_gds {tcl_list(cell_gds)}",
        f"set macro_gds {tcl_list(macro_gds)}",
        f"set corner_slow {CORNERS['slow']}",
        f"set corner_typical {CORNERS['typical']}",
        f"set corner_fast {CORNERS['fast']}",
        "set corners [list slow fast]",
        "set site asap7sc7p5t",
        "set tap_cell TAPCELL_ASAP7_75t_R",
        "set tie_high {TIEHIx1_ASAP7_75t_R H}",
        "set tie_low {TIELOx1_ASAP7_75t_R L}",
        "set fill_cells [list FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R"
        " DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R]",
        "set sram_derate 0.10",
        "",
    ]
    write_if_changed(out / "platform.tcl", "\n".join(lines))

    digest = hashlib.sha256()
    for path in sorted(p for p in out.rglob("*") if p.is_file() and p.name != "stamp"):
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    write_if_changed(out / "stamp", digest.hexdigest() + "\n")
    print(f"make_platform: {out} ready, {sum(len(v) for v in libs.values())} Liberty files, "
          f"{len(cell_lefs)} cell LEFs, {len(macro_lefs)} macro LEFs")


if __name__ == "__main__":
    main()
