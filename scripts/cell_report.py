#!/usr/bin/env python3
"""Cells of a routed level by threshold voltage, the SLVT share, and the utilization of its core."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import read_def, read_lef_masters

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns for the cells and macros")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="largest SLVT share of the cells, percent")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    masters = read_lef_masters(lefs)
    design = read_def(args.def_path)
    units = design["units"]
    if not design["components"] or not design["rows"]:
        print(f"FAULT no components or rows in {args.def_path}")
        return 1
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        print(f"FAULT no LEF size for {len(missing)} masters, such as {missing[:3]}")
        return 1

    # the core is the box around the rows and the macros: ROW name site x y orient DO columns BY count STEP x y
    heights = sorted({int(row[4]) for row in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for row in design["rows"]:
        x, y = int(row[3]), int(row[4])
        box = [min(box[0], x), min(box[1], y), max(box[2], x + int(row[7]) * int(row[11])), max(box[3], y + row_height)]

    flavours = {"L": 0, "R": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    physical_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
            box = [min(box[0], component["x"]), min(box[1], component["y"]),
                   max(box[2], component["x"] + round(width * units)), max(box[3], component["y"] + round(height * units))]
            continue
        match = FLAVOUR.search(component["master"])
        if PHYSICAL.match(component["master"]):
            physical_area += width * height
        elif match:
            flavours[match.group(1)] += 1
            cell_area += width * height
    core_width, core_height = (box[2] - box[0]) / units, (box[3] - box[1]) / units
    core_area = core_width * core_height

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    print(f"{os.path.basename(args.def_path)}: {cells} logic cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"SLVT share {share:.2f}% (at most {args.slvt_max:g}%)")
    print(f"core {core_width:.2f} x {core_height:.2f} um, {core_area:.1f} um2, cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, taps and fill {physical_area:.1f} um2")
    print(f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% of the core by cells and macros")
    ok = share <= args.slvt_max
    print(f"slvt share: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
