#!/usr/bin/env python3
"""Cells of a routed level by threshold voltage, the SLVT share, and the utilization of its core."""
import argparse
import glob
import os
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components = []
    rows = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                where = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
                components.append((words[1], words[2], where))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns for the cells and macros")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="largest SLVT share of the cells, percent")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    sizes = read_sizes(lefs)
    units, rows, components = read_def(args.def_path)
    if not components or not rows:
        print(f"FAULT no components or rows in {args.def_path}")
        return 1

    # the core is the box around the rows and the macros: ROW name site x y orient DO columns BY count STEP x y
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for row in rows:
        if row[2] not in sizes:
            print(f"FAULT no size for site {row[2]}")
            return 1
        x, y = int(row[3]) / units, int(row[4]) / units
        width, height = sizes[row[2]]
        box = [min(box[0], x), min(box[1], y), max(box[2], x + int(row[7]) * width), max(box[3], y + height)]
    for name, master, where in components:
        if master in sizes and not FLAVOUR.search(master) and not PHYSICAL.match(master) and where:
            width, height = sizes[master]
            box = [min(box[0], where[0]), min(box[1], where[1]),
                   max(box[2], where[0] + width), max(box[3], where[1] + height)]
    core_area = (box[2] - box[0]) * (box[3] - box[1])

    flavours = Counter()
    cell_area = 0.0
    macro_area = 0.0
    physical_area = 0.0
    missing = set()
    for name, master, where in components:
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        match = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            physical_area += area
        elif match:
            flavours[match.group(1)] += 1
            cell_area += area
        else:
            macro_area += area
    if missing:
        print(f"FAULT no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")
        return 1

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    used = cell_area + macro_area
    print(f"{os.path.basename(args.def_path)}: {cells} logic cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"SLVT share {share:.2f}% (at most {args.slvt_max:g}%)")
    print(f"core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"taps and fill {physical_area:.1f} um2")
    print(f"utilization {100.0 * used / core_area:.1f}% of the core by cells and macros")
    ok = share <= args.slvt_max
    print(f"slvt share: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
