#!/usr/bin/env python3
"""Move the routed wires of one net in a DEF from some layers to another, in place, as a bad input for the clock layers check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose wires are moved")
    parser.add_argument("--to", required=True, help="layer that takes them")
    options = parser.parse_args()

    with open(options.def_path) as source:
        lines = source.readlines()
    start = re.compile(r"^\s*-\s+" + re.escape(options.net) + r"\s")
    wire = re.compile(r"\b(ROUTED|NEW)\s+(" + "|".join(map(re.escape, options.layers)) + r")\b")
    in_nets = False
    found = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        if not in_nets:
            continue
        if not found:
            found = bool(start.match(line))
            if not found:
                continue
        lines[index], count = wire.subn(rf"\1 {options.to}", line)
        moved += count
        if line.rstrip().endswith(";"):
            break
    if not found or moved == 0:
        raise SystemExit(f"no wires of {options.net} on {' '.join(options.layers)} in {options.def_path}")
    print(f"{options.net}: {moved} wires moved from {' '.join(options.layers)} to {options.to}")
    with open(options.def_path, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
