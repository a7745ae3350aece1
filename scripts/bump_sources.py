#!/usr/bin/env python3
"""Power sources under the top's bump array, on the M9 supply straps, for the sign-off configuration.

VDD bumps stand at (25 + 50 i, 25 + 50 j) um and VSS bumps 25 um east of them. Each bump's pad feeds every M9
strap of its net that passes under the pad, at the bump's height."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    args = parser.parse_args()

    units = 1000
    net = None
    die = None
    straps = {"VDD": [], "VSS": []}
    inside = False
    with open(args.def_path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and net in straps:
                match = re.search(rf"\b{args.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
                    y1 = y0 if match.group(5) == "*" else int(match.group(5)) / units
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if die is None:
        print(f"no die area in {args.def_path}", file=sys.stderr)
        return 1

    for name, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        if not straps[name]:
            print(f"no {args.layer} straps of {name} in {args.def_path}", file=sys.stderr)
            return 1
        points = []
        x = args.pitch / 2 + shift
        while x < die[2]:
            y = args.pitch / 2
            while y < die[3]:
                for strap_x, low, high in straps[name]:
                    if abs(strap_x - x) <= args.pad / 2 and low <= y <= high:
                        points.append(f'["{args.layer}", {strap_x:.3f}, {y:.2f}]')
                y += args.pitch
            x += args.pitch
        print(f"sources.{name} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
