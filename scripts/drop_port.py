#!/usr/bin/env python3
"""Copy a netlist with one port of its top module turned into an inner wire."""

import re
import sys


def drop_port(text, port):
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        raise SystemExit(f"{port} is no port of {header.group(1)}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(2)] + kept + text[header.end(2):]
    declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\3" + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no declaration of {port} found")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_port.py PORT NETLIST COPY")
    with open(sys.argv[2]) as source:
        result = drop_port(source.read(), sys.argv[1])
    with open(sys.argv[3], "w") as copy:
        copy.write(result)
