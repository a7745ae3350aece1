#!/usr/bin/env python3
"""Bump points on the top's M9 supply straps, as the sign-off configuration's power sources."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch along a strap, um")
    args = parser.parse_args()

    units = 1000
    net = None
    straps = {"VDD": [], "VSS": []}
    inside = False
    with open(args.def_path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and net in straps:
                match = re.search(rf"\b{args.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    straps[net].append((x0 / units, y0 / units, x1 / units, y1 / units))

    for name, found in straps.items():
        if not found:
            print(f"no {args.layer} straps of {name} in {args.def_path}", file=sys.stderr)
            return 1
        points = []
        for x0, y0, x1, y1 in found:
            # a bump every pitch along the strap, the first half a pitch in
            length = abs(x1 - x0) + abs(y1 - y0)
            steps = int(length // args.pitch)
            for step in range(steps):
                share = (args.pitch / 2 + step * args.pitch) / length
                points.append(f'["{args.layer}", {x0 + share * (x1 - x0):.2f}, {y0 + share * (y1 - y0):.2f}]')
        print(f"sources.{name} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
