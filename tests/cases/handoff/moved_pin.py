#!/usr/bin/env python3
"""Copy a LEF abstract with one pin moved by one routing pitch across its layer's direction, as a bad input for
the LEF check."""
import argparse
import re
import sys
from decimal import Decimal


def layer_tracks(tech_path):
    # direction and pitch of each routing layer; the second value of a pair is the one across horizontal tracks
    text = re.sub(r'"[^"]*"', "", open(tech_path).read())
    tracks = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
        if direction and pitch:
            step = pitch.group(2) if direction.group(1) == "HORIZONTAL" and pitch.group(2) else pitch.group(1)
            tracks[name] = (direction.group(1), Decimal(step))
    return tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    tracks = layer_tracks(args.tech_lef)
    lines = open(args.source).readlines()
    size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.strip().startswith("SIZE "))
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    inside = False
    layer = None
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words[:2] == ["END", args.pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (Decimal(value) for value in words[1:5])
            direction, pitch = tracks[layer]
            # to the next track, or to the one before where the next leaves the die
            if direction == "HORIZONTAL":
                step = pitch if y2 + pitch <= height else -pitch
                y1, y2 = y1 + step, y2 + step
            else:
                step = pitch if x2 + pitch <= width else -pitch
                x1, x2 = x1 + step, x2 + step
            indent = line[:len(line) - len(line.lstrip())]
            corners = " ".join(format(value.normalize(), "f") for value in (x1, y1, x2, y2))
            lines[number] = f"{indent}RECT  {corners} ;\n"
            print(f"{args.pin} {layer}: {' '.join(words[1:5])} moved to {corners}")
            moved += 1
    if moved == 0:
        sys.exit(f"{args.source}: no shapes of pin {args.pin}")
    with open(args.target, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
