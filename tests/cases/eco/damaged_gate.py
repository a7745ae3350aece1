#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with one gate given another function.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--master", default="AND2x2_ASAP7_75t_R", help="master of the gate to damage")
    parser.add_argument("--replacement", default="OR2x2_ASAP7_75t_R", help="master with the same pins")
    parser.add_argument("--instance", help="gate to damage, by default the first of its master")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    name = re.escape(args.instance) if args.instance else r"\S+"
    gate = re.compile(rf"^(\s*){re.escape(args.master)}(\s+\\?{name}\s*\()", re.M)
    found = gate.search(text)
    if found is None:
        print(f"no gate of master {args.master}" + (f" named {args.instance}" if args.instance else ""))
        return 1
    print(f"damaged {found.group(2).strip(' (')}: {args.master} -> {args.replacement}")
    text = text[:found.start()] + found.group(1) + args.replacement + found.group(2) + text[found.end():]
    with open(args.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
