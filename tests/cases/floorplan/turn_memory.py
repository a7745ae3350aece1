#!/usr/bin/env python3
"""Turn one placed component of a DEF to another orientation, in place, as a bad input for the floorplan check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--component", required=True, help="instance name as the netlist gives it")
    parser.add_argument("--orient", required=True, choices=["N", "S", "E", "W", "FN", "FS", "FE", "FW"])
    options = parser.parse_args()

    # DEF escapes the brackets of instance names
    name = re.sub(r"([\[\]])", r"\\\1", options.component)
    line = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)",
                      re.M)
    with open(options.def_path) as source:
        text = source.read()
    match = line.search(text)
    if match is None:
        raise SystemExit(f"no placed component {options.component} in {options.def_path}")
    print(f"{options.component}: {match.group(2)} -> {options.orient}")
    text = text[:match.start(2)] + options.orient + text[match.end(2):]
    with open(options.def_path, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
