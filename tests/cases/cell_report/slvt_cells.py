#!/usr/bin/env python3
"""Swap a share of the RVT cells of a DEF to their SLVT twins, in place, as a bad input for the cell report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--every", type=int, default=2, help="swap one RVT cell in this many")
    options = parser.parse_args()

    component = re.compile(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\S+)_ASAP7_75t_R(\s)")
    in_components = False
    seen = 0
    swapped = 0
    with open(options.def_path) as source:
        lines = source.readlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        if not in_components or not component.match(line):
            continue
        seen += 1
        if seen % options.every == 0:
            lines[index] = component.sub(r"\1_ASAP7_75t_SL\2", line)
            swapped += 1
    if swapped == 0:
        raise SystemExit(f"no RVT cells in {options.def_path}")
    print(f"{swapped} of {seen} RVT cells swapped to SLVT")
    with open(options.def_path, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
