#!/usr/bin/env python3
"""RVT share of the standard cells in each netlist or DEF; fails under 30%."""

import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slvt import def_masters, netlist_masters  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SMALLEST_RVT_PCT = 30.0


def census(masters):
    counts = Counter()
    for master, number in masters.items():
        match = re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", master)
        if match and not NOT_COUNTED.match(master):
            counts[FLAVOURS[match.group(1)]] += number
    return counts


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        sys.exit("vt_census: no netlist or DEF given")
    failed = False
    print(f"{'file':<44} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>6} {'RVT %':>7}")
    for path in paths:
        if not path.is_file() or path.suffix not in (".v", ".def"):
            print(f"{str(path):<44} FAIL: not a readable netlist or DEF")
            failed = True
            continue
        text = path.read_text(errors="replace")
        counts = census(def_masters(text) if path.suffix == ".def" else netlist_masters(text))
        total = sum(counts.values())
        if not total:
            print(f"{str(path):<44} FAIL: no standard cells counted")
            failed = True
            continue
        share = 100.0 * counts["RVT"] / total
        verdict = "PASS" if share >= SMALLEST_RVT_PCT and not counts["SLVT"] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{str(path):<44} {total:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>6} {share:>6.1f}%  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
