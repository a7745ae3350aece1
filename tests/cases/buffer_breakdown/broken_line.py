#!/usr/bin/env python3
"""Cut the last field off one buffer's line of a hold session table, in place, as a bad input for the breakdown."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--line", type=int, default=100, help="the buffer line to cut, counted after the header")
    options = parser.parse_args()

    with open(options.table) as source:
        lines = source.readlines()
    rows = [index for index, line in enumerate(lines) if not line.startswith("#")][1:]
    if len(rows) < options.line:
        raise SystemExit(f"{options.table} has only {len(rows)} buffer lines")
    index = rows[options.line - 1]
    lines[index] = lines[index].rstrip("\n").rsplit("\t", 1)[0] + "\n"
    print(f"line {index + 1} of {options.table} cut to {lines[index].count(chr(9)) + 1} fields")
    with open(options.table, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
