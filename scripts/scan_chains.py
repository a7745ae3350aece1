#!/usr/bin/env python3
"""Trace each scan chain of a gate netlist from scan_out back to scan_in: its scan flops and its inversions."""

import argparse
import re
import sys

CHAINS = 5
CHAIN_CLOCKS = ["core_clk"] * 4 + ["ring_clk"]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def parse_range(words):
    msb, lsb = int(words[1]), int(words[3])
    return list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))


class Parser:
    """Reads module headers and declarations of any Verilog file, and the instances of a flat netlist."""

    def __init__(self, text, structural):
        self.items = list(tokens(text))
        self.position = 0
        self.structural = structural

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        word = self.items[self.position][1]
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r}")
        self.position += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def bracket_range(self):
        if self.peek() != "[":
            return None
        words = []
        while True:
            words.append(self.take())
            if words[-1] == "]":
                break
        if len(words) != 5 or words[2] != ":":
            raise NetlistError(f"unsupported range {' '.join(words)}")
        return parse_range(words)

    def modules(self):
        found = {}
        while self.position < len(self.items):
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                self.skip_to("endprimitive")
        return found

    def declaration(self, module, kind, ansi):
        while self.peek() in ("reg", "wire", "logic", "signed"):
            self.take()
        bits = self.bracket_range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                module.width[name] = bits
                if ansi:
                    module.ports.append(name)
            elif bits is not None:
                module.width.setdefault(name, bits)
            if self.peek() == "[":
                self.bracket_range()
            if self.peek() == "=" and not ansi:
                self.skip_to(";")
                return
            if self.peek() != ",":
                break
            self.take(",")
            if ansi and self.peek() in ("input", "output", "inout"):
                break
        if not ansi:
            self.take(";")

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.parenthesized()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                else:
                    module.ports.append(self.take())
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word, ansi=False)
            elif word == "assign" and self.structural:
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word == "specify":
                self.skip_to("endspecify")
            elif (self.structural and self.items[self.position][0] == "name"
                  and self.items[self.position + 1][0] == "name" and self.peek(2) == "("):
                module.instances.append(self.instance())
            elif word in ("begin", "case", "fork"):
                self.skip_block(word)
            else:
                self.take()

    def skip_block(self, opener):
        closer = {"begin": "end", "case": "endcase", "fork": "join"}[opener]
        depth = 0
        while True:
            word = self.take()
            if word == opener:
                depth += 1
            elif word == closer:
                depth -= 1
                if depth == 0:
                    return

    def parenthesized(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def expression(self):
        """A net reference as a list of parts, most significant first: (name, index or None) or a constant."""
        word = self.take()
        if word == "{":
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if word[0].isdigit():
            return [("constant", word)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return [(word, index) for index in parse_range(["[", first, ":", last, "]"])]
            self.take("]")
            return [(word, first)]
        return [(word, None)]

    def instance(self):
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Design:
    def __init__(self, netlists, libraries):
        self.modules = {}
        for path in libraries:
            with open(path) as source:
                self.modules.update(Parser(source.read(), structural=False).modules())
        self.netlist_modules = {}
        for path in netlists:
            with open(path) as source:
                found = Parser(source.read(), structural=True).modules()
            self.modules.update(found)
            self.netlist_modules.update(found)

    def expand(self, module, parts):
        bits = []
        for name, index in parts:
            if name == "constant":
                bits.append(index)
            elif index is None and module.width.get(name) is not None:
                bits.extend(bit_name(name, bit) for bit in module.width[name])
            else:
                bits.append(bit_name(name, index))
        return bits

    def connectivity(self, module):
        """For every net bit, its driver: (instance, cell, pin bit), ('port', name) or ('assign', net bit)."""
        drivers = {}
        pins_of = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in self.expand(module, [(name, None)]):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(self.expand(module, left), self.expand(module, right)):
                drivers[target] = ("assign", source)
        for cell, name, pins in module.instances:
            definition = self.modules.get(cell)
            if definition is None:
                raise NetlistError(f"no model of cell {cell} (instance {name})")
            connections = {}
            for pin, parts in pins.items():
                pin_bits = [bit_name(pin, bit) for bit in definition.width[pin]] if definition.width.get(pin) else [pin]
                net_bits = self.expand(module, parts)
                if net_bits and len(net_bits) != len(pin_bits):
                    raise NetlistError(f"{name}.{pin}: {len(net_bits)} nets on {len(pin_bits)} pins")
                for pin_bit, net_bit in zip(pin_bits, net_bits):
                    connections[pin_bit] = net_bit
                    if definition.direction.get(pin) == "output":
                        if net_bit in drivers:
                            raise NetlistError(f"net {net_bit} has two drivers")
                        drivers[net_bit] = (name, cell, pin_bit)
            pins_of[name] = connections
        return drivers, pins_of


def kind_of(cell):
    if re.match(r"BUF|HB\dx", cell):
        return "buffer"
    if re.match(r"INV", cell):
        return "inverter"
    if re.match(r"SDFH", cell):
        return "scan flop"
    if re.match(r"ICG", cell):
        return "clock gate"
    return None


class Level:
    """One module of the netlist with its chains traced, lower levels first."""

    def __init__(self, design, name, lower):
        self.design = design
        self.module = design.netlist_modules[name]
        self.drivers, self.pins = design.connectivity(self.module)
        self.lower = lower
        self.faults = []
        self.chains = [self.trace(chain) for chain in range(CHAINS)]
        on_chain = set()
        for chain in self.chains:
            on_chain.update(chain["flops"])
        self.off_chain = sorted(name for cell, name, pins in self.module.instances
                                if kind_of(cell) == "scan flop" and name not in on_chain)

    def source(self, net):
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] != "assign":
                return driver
            net = driver[1]

    def clock_root(self, net):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        for _ in range(10000):
            driver = self.source(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "port":
                return driver[1]
            name, cell, pin = driver
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                net = self.pins[name]["A"]
            elif kind == "clock gate":
                net = self.pins[name]["CLK"]
            elif cell in self.lower:
                return f"output {pin} of {name}"
            else:
                return f"{cell} {name}"
        return "a clock path too long to follow"

    def trace(self, chain):
        result = {"chain": chain, "length": 0, "parity": 0, "clocks": set(), "flops": [], "parts": []}
        net = f"scan_out[{chain}]"
        segment = 0
        seen = set()
        while True:
            if net in seen:
                self.faults.append(f"chain {chain}: loop at net {net}")
                break
            seen.add(net)
            driver = self.source(net)
            if driver is None:
                self.faults.append(f"chain {chain}: net {net} has no driver")
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    self.faults.append(f"chain {chain}: reaches input {driver[1]}, not scan_in[{chain}]")
                break
            name, cell, pin = driver
            kind = kind_of(cell)
            if kind == "buffer":
                net = self.pins[name]["A"]
            elif kind == "inverter":
                result["parity"] ^= 1
                net = self.pins[name]["A"]
            elif kind == "scan flop" and pin == "QN":
                result["length"] += 1
                segment += 1
                result["parity"] ^= 1
                result["flops"].append(name)
                result["clocks"].add(self.clock_root(self.pins[name]["CLK"]))
                net = self.pins[name]["SI"]
            elif cell in self.lower and pin.startswith("scan_out["):
                inner = self.lower[cell].chains[int(pin[9:-1])]
                if inner["chain"] != chain:
                    self.faults.append(f"chain {chain}: enters chain {inner['chain']} of {name}")
                if segment:
                    result["parts"].append(("own", segment))
                    segment = 0
                result["parts"].append((name, inner["length"]))
                result["length"] += inner["length"]
                result["parity"] ^= inner["parity"]
                for clock in inner["clocks"]:
                    port = clock
                    if clock in self.pins[name]:
                        port = self.clock_root(self.pins[name][clock])
                    result["clocks"].add(port)
                net = self.pins[name][f"scan_in[{inner['chain']}]"]
            else:
                self.faults.append(f"chain {chain}: passes through pin {pin} of {cell} {name}")
                break
        if segment:
            result["parts"].append(("own", segment))
        result["parts"].reverse()
        result["flops"].reverse()
        if result["clocks"] != {CHAIN_CLOCKS[chain]}:
            self.faults.append(f"chain {chain}: clocked from {', '.join(sorted(result['clocks'])) or 'nothing'}, "
                               f"not {CHAIN_CLOCKS[chain]} alone")
        if result["length"] == 0:
            self.faults.append(f"chain {chain}: holds no scan flop")
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--lower", action="append", default=[], help="lower level, traced first")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model")
    parser.add_argument("--plusargs", help="file of chain lengths and parities for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        design = Design(options.netlists, options.library)
        lower = {}
        for name in options.lower:
            lower[name] = Level(design, name, {})
        top = Level(design, options.top, lower)
    except (NetlistError, KeyError, ValueError) as error:
        print(f"scan chains of {options.top}: netlist not understood: {error}")
        print("SCAN CHAINS FAIL")
        return 1

    faults = []
    for level in list(lower.values()) + [top]:
        print(f"{level.module.name}")
        print(f"  {'chain':>5} {'clock':<9} {'length':>7} {'parity':>6}  segments")
        for chain in level.chains:
            parts = " + ".join(f"{length} {'own' if part == 'own' else part}" for part, length in chain["parts"])
            clocks = ",".join(sorted(chain["clocks"]))
            print(f"  {chain['chain']:>5} {clocks:<9} {chain['length']:>7} {chain['parity']:>6}  {parts}")
        print(f"  scan flops on no chain: {len(level.off_chain)}")
        for name in level.off_chain[:10]:
            print(f"    {name}")
        faults += [f"{level.module.name}: {fault}" for fault in level.faults]
        if level.off_chain:
            faults.append(f"{level.module.name}: {len(level.off_chain)} scan flops on no chain")

    if options.plusargs:
        with open(options.plusargs, "w") as plusargs:
            for chain in top.chains:
                plusargs.write(f"+chain_length{chain['chain']}={chain['length']}\n")
                plusargs.write(f"+chain_parity{chain['chain']}={chain['parity']}\n")

    for fault in faults:
        print(f"FAULT {fault}")
    print("SCAN CHAINS FAIL" if faults else "SCAN CHAINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
