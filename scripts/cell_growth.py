#!/usr/bin/env python3
"""Cells of a level after each stage of the flow, by kind, from the stage DEFs."""
import argparse
import collections
import glob
import os
import re
import sys

from check_floorplan import read_def, read_lef_masters

STAGES = [
    ("floorplan", "floorplan/2_floorplan.def"),
    ("global place", "place/3_3_place_gp.def"),
    ("place", "place/3_place.def"),
    ("cts", "cts/4_cts.def"),
    ("route", "route/5_2_route.def"),
    ("eco", "eco/5_route.def"),
    ("final", "final/6_final.def"),
]
KINDS = ["logic", "flops", "hold", "clock", "rebuffer", "slew", "port", "tie", "tap", "fill", "macro", "other"]
HEADINGS = {
    "logic": "logic", "flops": "flops", "hold": "hold/delay", "clock": "clock buf", "rebuffer": "rebuffer",
    "slew": "slew/load", "port": "port buf", "tie": "tie", "tap": "tap", "fill": "fill/decap", "macro": "macros",
    "other": "other buf",
}
STANDARD_CELL = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)")

# Names that the flow's steps give the buffers they insert. Rebuffering serves setup repair and, during
# timing-driven global placement, the slew and load limits too. Synthesis names its cells _N_ or after a
# register, and timing repair names the logic that it rebuilds remapN.
LOGIC_NAME = re.compile(r"^(_|remap\d)|\$")
INSERTED = [
    ("hold", re.compile(r"^hold\d")),
    ("clock", re.compile(r"^(clk|delaybuf)")),
    ("rebuffer", re.compile(r"^(rebuffer|split|clone)\d")),
    ("slew", re.compile(r"^(load_slew|wire|max_length|max_cap|fanout|scan_repeat)\d")),
    ("port", re.compile(r"^(input|output)\d")),
]


def kind_of(name, master_name, masters):
    match = STANDARD_CELL.match(master_name)
    if not match:
        return "macro" if master_name in masters else "other"
    base = match.group(1)
    if base.startswith("TAPCELL"):
        return "tap"
    if base.startswith(("FILLER", "DECAP")):
        return "fill"
    if base.startswith("TIE"):
        return "tie"
    if SEQUENTIAL.match(base):
        return "flops"
    if BUFFER.match(base):
        for kind, pattern in INSERTED:
            if pattern.match(name):
                return kind
        if base.startswith("HB"):
            return "hold"
        if LOGIC_NAME.match(name):
            return "logic"
        return "other"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns for the cells and macros")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    masters = read_lef_masters(lefs)
    if not masters:
        print(f"FAULT no LEF read from {args.lef}")
        return 1

    rows = []
    others = collections.Counter()
    for stage, path in STAGES:
        path = os.path.join(args.build, args.level, path)
        if not os.path.exists(path):
            if stage == "route":
                continue
            print(f"FAULT no DEF of stage {stage}: {path}")
            return 1
        design = read_def(path)
        if not design["components"]:
            print(f"FAULT no components in {path}")
            return 1
        counts = collections.Counter()
        for name, component in design["components"].items():
            kind = kind_of(name, component["master"], masters)
            counts[kind] += 1
            if kind == "other":
                others[re.sub(r"\d+", "N", name) + " " + component["master"]] += 1
        rows.append((stage, counts))

    # placed cells leave out taps, fill and macros
    width = max(len(heading) for heading in HEADINGS.values()) + 1
    print(f"{args.level}: cells after each stage")
    print(f"{'stage':<13}" + "".join(f"{HEADINGS[kind]:>{width}}" for kind in KINDS) + f"{'placed':>{width}}{'added':>{width}}")
    previous = None
    for stage, counts in rows:
        placed = sum(counts[kind] for kind in KINDS if kind not in ("tap", "fill", "macro"))
        added = "" if previous is None else f"{placed - previous:+d}"
        print(f"{stage:<13}" + "".join(f"{counts[kind]:>{width}}" for kind in KINDS) + f"{placed:>{width}}{added:>{width}}")
        previous = placed
    for name, count in others.most_common(5):
        print(f"unknown buffer or master: {count} x {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
