#!/usr/bin/env python3
"""Layers of the non-leaf clock nets of a routed level, read from its DEF."""
import argparse
import re
import sys
from collections import defaultdict

# cells of a clock tree, and the pins that the clock enters and leaves them by
TREE_MASTER = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"Y", "GCLK"}


def read_def(path):
    masters = {}
    ports = {}
    nets = {}
    units = 1000
    section = None
    current = None
    layer = None
    last = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                ports[words[1]] = words[4] if len(words) > 4 and words[3] == "NET" else None
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "length": defaultdict(float)}
                    nets[words[1]] = current
                    words = words[2:]
                if current is None:
                    continue
                text = " ".join(words)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        current["pins"].append((inst, pin))
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)", text):
                    layer = match.group(1)
                    points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            current["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                if line.rstrip().endswith(";"):
                    current = None
    return masters, ports, nets


def tree_nets(port, masters, ports, nets):
    driven = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            driven[(inst, pin)].append(name)
    outputs = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if pin in TREE_OUTPUTS:
                outputs[inst].append(name)
    start = ports.get(port)
    if start is None:
        return {}
    found = {}
    queue = [start]
    while queue:
        name = queue.pop()
        if name in found:
            continue
        loads = []
        for inst, pin in nets[name]["pins"]:
            master = masters.get(inst, "")
            if pin in TREE_INPUTS and TREE_MASTER.match(master):
                loads.append(inst)
        found[name] = bool(loads)
        for inst in loads:
            queue.extend(outputs[inst])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--layers", nargs="+", required=True, help="layers allowed above the leaf level")
    parser.add_argument("--access-um", type=float, default=1.0,
                        help="wire off the allowed layers that each pin of a net may take for its access")
    args = parser.parse_args()

    masters, ports, nets = read_def(args.def_path)
    faults = 0
    for port in args.clock:
        found = tree_nets(port, masters, ports, nets)
        if not found:
            print(f"FAULT {port}: no clock net found at this port")
            faults += 1
            continue
        non_leaf = sorted(name for name, is_non_leaf in found.items() if is_non_leaf)
        print(f"{port}: {len(found)} clock nets, {len(non_leaf)} above the leaf level")
        print(f"  {'net':40s} {'pins':>5s} {'um on ' + '/'.join(args.layers):>14s} {'um elsewhere':>13s}  layers")
        for name in non_leaf:
            net = nets[name]
            allowed = sum(length for layer, length in net["length"].items() if layer in args.layers)
            other = sum(length for layer, length in net["length"].items() if layer not in args.layers)
            used = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(net["length"].items()) if length > 0)
            mark = ""
            if allowed + other == 0:
                mark = "  FAULT unrouted"
                faults += 1
            elif other > args.access_um * len(net["pins"]):
                mark = "  FAULT off the clock layers"
                faults += 1
            print(f"  {name:40s} {len(net['pins']):5d} {allowed:14.1f} {other:13.1f}  {used}{mark}")
    print(f"clock layers: {'FAIL' if faults else 'PASS'} ({faults} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
