#!/usr/bin/env python3
import argparse
import gzip
import heapq
import random
import re
import sys
import time
from collections import defaultdict

SCAN_ENABLE = "scan_en"
SCAN_PREFIX = "scan_"
SCAN_PINS = ("SE", "SI")
MATCH_ATTEMPTS = 6
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TCL_SAFE = re.compile(r"^[A-Za-z0-9_.:/-]+$")


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = False
        self.gate_roles = {}
        self.kind = None
        self.register = None
        self.inputs = []
        self.outputs = []
        self.evaluators = {}


def read_liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)

    # table rows hold neither braces nor attributes, and dropping them first saves most of the scan
    return "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)


LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r"|(?<![\w])(direction|function|next_state|clocked_on|clear|preset|data_in|enable|state_function"
    r"|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_clock_pin|clock_gate_out_pin"
    r"|clock_gate_test_pin|bus_type|bit_from|bit_to)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = read_liberty_text(path)
        stack = []
        types = {}
        current_type = None
        master = None
        bus = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                argument = argument.replace('"', "").strip()
                stack.append(group)
                depth = len(stack)
                if group == "cell" and depth == 2:
                    master = Master(argument)
                    masters[argument] = master
                elif group == "type":
                    current_type = types.setdefault(argument, {})
                elif master is None:
                    continue
                elif group == "bus" and depth == 3:
                    bus = pin = argument
                    master.buses[bus] = {}
                elif group == "pin" and (depth == 3 or (depth == 4 and stack[2] == "bus")):
                    pin = argument
                elif group in ("ff", "latch") and depth == 3:
                    variables = [name.strip() for name in argument.split(",")]
                    setattr(master, group, {"variables": variables})
                continue
            if close:
                if not stack:
                    continue
                group = stack.pop()
                if group == "cell":
                    master = None
                elif group == "bus" and len(stack) == 2:
                    bus = pin = None
                elif group == "pin" and len(stack) in (2, 3):
                    pin = bus
                elif group == "type":
                    current_type = None
                continue
            value = value.strip().strip('"')
            if current_type is not None and attribute in ("bit_from", "bit_to"):
                current_type[attribute] = int(value)
            if master is None:
                continue
            path_in_cell = tuple(stack[2:])
            if attribute == "clock_gating_integrated_cell" and not path_in_cell:
                master.clock_gate = True
            elif path_in_cell in (("ff",), ("latch",)):
                getattr(master, path_in_cell[0])[attribute] = value
            elif path_in_cell in (("pin",), ("bus",), ("bus", "pin")) and pin is not None:
                if attribute == "direction":
                    master.directions[pin] = value
                elif attribute in ("function", "state_function"):
                    master.functions[pin] = value
                elif attribute.startswith("clock_gate_") and value == "true":
                    master.gate_roles[attribute] = pin
                elif attribute == "bus_type" and pin == bus:
                    master.buses[bus] = types.get(value, {})
    for master in masters.values():
        finish_master(master)
    return masters


def finish_master(master):
    for bus, bounds in list(master.buses.items()):
        first, last = bounds.get("bit_from", 0), bounds.get("bit_to", 0)
        step = 1 if last >= first else -1
        bits = [f"{bus}[{index}]" for index in range(first, last + step, step)]
        master.buses[bus] = bits
        for bit in bits:
            master.directions.setdefault(bit, master.directions.get(bus, "input"))
        master.directions.pop(bus, None)
        master.functions.pop(bus, None)
    master.inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
    master.outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
    if master.clock_gate:
        master.kind = "gate"
    elif master.ff or master.latch:
        master.kind = "register"
        master.register = finish_register(master)
    elif master.outputs and all(pin in master.functions for pin in master.outputs):
        master.kind = "logic"
        for pin in master.outputs:
            master.evaluators[pin] = compile_function(master.functions[pin], master.inputs)
    elif master.outputs:
        master.kind = "block"
    else:
        master.kind = "empty"


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return disjunction()


def python_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(term, names) for term in node[1]) + ")"


def compile_function(text, pins):
    names = {pin: f"p{index}" for index, pin in enumerate(pins)}
    tree = parse_function(text)
    return eval(f"lambda M, {', '.join(['_'] + list(names.values()))}: {python_expression(tree, names)}"), tree


def evaluate(evaluator, pins, values, mask=1):
    return evaluator[0](mask, 0, *[values.get(pin, 0) for pin in pins])


def finish_register(master):
    state = master.ff or master.latch
    data_expression = state.get("next_state") or state.get("data_in")
    variables = state["variables"]
    support = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", data_expression)))
    data = [pin for pin in support if pin not in SCAN_PINS]
    if len(data) != 1:
        raise SystemExit(f"register {master.name}: no single data pin in '{data_expression}'")
    next_state = compile_function(data_expression, support)
    high = evaluate(next_state, support, {data[0]: 1})
    low = evaluate(next_state, support, {data[0]: 0})
    if high == low:
        raise SystemExit(f"register {master.name}: '{data_expression}' does not follow {data[0]}")
    invert_state = high == 0
    inverted = {}
    for pin in master.outputs:
        function = master.functions.get(pin, variables[0])
        output = compile_function(function, variables)
        value = evaluate(output, variables, dict(zip(variables, (1, 0))))
        inverted[pin] = invert_state ^ (value == 0)
    clock = state.get("clocked_on") or state.get("enable") or ""
    asynchronous = set()
    for attribute in ("clear", "preset"):
        asynchronous.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", state.get(attribute, "")))
    return {"data": data[0], "inverted": inverted, "clock": re.sub(r"[!() ]", "", clock),
            "asynchronous": sorted(asynchronous)}


def is_follower(master, polarity):
    if master.kind != "logic" or len(master.inputs) != 1 or len(master.outputs) != 1:
        return False
    evaluator = master.evaluators[master.outputs[0]]
    pin = master.inputs[0]
    return [evaluate(evaluator, [pin], {pin: value}) for value in (0, 1)] == [polarity, 1 - polarity]


# verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
ASSIGN = "assign"


class Instance:
    __slots__ = ("name", "master", "connections", "pins")

    def __init__(self, name, master, connections, pins):
        self.name = name
        self.master = master
        self.connections = connections
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.port_bits = {}
        self.vectors = {}
        self.wires = []
        self.instances = {}


def constant_bits(literal):
    if "'" not in literal:
        raise SystemExit(f"unsized constant {literal} in a connection")
    width, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


def pin_bits(master, pin, width):
    if master is not None and pin in master.buses:
        bits = master.buses[pin]
        if len(bits) != width:
            raise SystemExit(f"{master.name}.{pin} has {len(bits)} bits, connected to {width}")
        return bits
    if width == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(width))]


def read_verilog(path, top, masters):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))

    netlist = Netlist()
    position = 0
    inside = False
    assigns = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != ("symbol", symbol):
            raise SystemExit(f"{path}: expected '{symbol}' near {tokens[max(position - 4, 0):position + 4]}")
        position += 1

    def bits_of(name, first=None, last=None):
        if first is not None and last is None:
            return [f"{name}[{first}]"]
        if first is None:
            if name not in netlist.vectors:
                return [name]
            first, last = netlist.vectors[name]
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if (kind, value) == ("symbol", "{"):
            bits = []
            while True:
                bits += expression()
                kind, value = tokens[position]
                position += 1
                if value == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if tokens[position] == ("symbol", "["):
            first = int(tokens[position + 1][1])
            if tokens[position + 2] == ("symbol", ":"):
                last = int(tokens[position + 3][1])
                position += 5
                return bits_of(value, first, last)
            position += 3
            return bits_of(value, first)
        return bits_of(value)

    while position < len(tokens):
        kind, value = tokens[position]
        position += 1
        if kind != "name":
            continue
        if value == "module":
            inside = tokens[position][1] == top
            if inside:
                netlist.module = top
            while tokens[position] != ("symbol", ";"):
                position += 1
            position += 1
        elif not inside:
            continue
        elif value == "endmodule":
            inside = False
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == ("symbol", "["):
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                if width:
                    netlist.vectors[name] = width
                if value == "wire":
                    netlist.wires.append(name)
                else:
                    netlist.ports.append((name, value, width))
                    for bit in bits_of(name):
                        netlist.port_bits[bit] = value
                separator = tokens[position][1]
                position += 1
                if separator == ";":
                    break
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                assigns += 1
                name = f"{ASSIGN}{assigns}"
                netlist.instances[name] = Instance(name, ASSIGN, [("A", ["A"], False), ("Y", ["Y"], False)],
                                                   {"A": source, "Y": target})
        else:
            master_name = value
            name = tokens[position][1]
            position += 1
            expect("(")
            master = masters.get(master_name)
            connections = []
            pins = {}
            while tokens[position] != ("symbol", ")"):
                if tokens[position] == ("symbol", ","):
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position] == ("symbol", ")"):
                    connections.append((pin, [], False))
                else:
                    concatenated = tokens[position] == ("symbol", "{")
                    nets = expression()
                    bits = pin_bits(master, pin, len(nets))
                    connections.append((pin, bits, concatenated or len(nets) > 1))
                    pins.update(zip(bits, nets))
                expect(")")
            expect(")")
            expect(";")
            if master is None and pins:
                raise SystemExit(f"{path}: no Liberty cell {master_name} for instance {name}")
            netlist.instances[name] = Instance(name, master_name, connections, pins)
    if netlist.module is None:
        raise SystemExit(f"{path}: no module {top}")
    return netlist


def verilog_name(name, vectors):
    if PLAIN_NAME.match(name) or name.startswith("1'b"):
        return name
    base = name.split("[")[0]
    if base in vectors and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return f"\\{name} "


def write_verilog(netlist, path):
    vectors = netlist.vectors
    with open(path, "w") as out:
        out.write(f"module {netlist.module} (" + ",\n    ".join(verilog_name(name, {}) for name, _, _ in netlist.ports)
                  + ");\n")
        for name, direction, width in netlist.ports:
            span = f" [{width[0]}:{width[1]}]" if width else ""
            out.write(f" {direction}{span} {verilog_name(name, {})};\n")
        out.write("\n")
        for name in netlist.wires:
            width = vectors.get(name)
            span = f" [{width[0]}:{width[1]}]" if width else ""
            out.write(f" wire{span} {verilog_name(name, {})};\n")
        out.write("\n")
        for instance in netlist.instances.values():
            if instance.master == ASSIGN:
                out.write(f" assign {verilog_name(instance.pins['Y'], vectors)} = "
                          f"{verilog_name(instance.pins['A'], vectors)};\n")
                continue
            parts = []
            for pin, bits, concatenated in instance.connections:
                nets = [verilog_name(instance.pins[bit], vectors) for bit in bits if bit in instance.pins]
                if not nets:
                    parts.append(f".{pin}()")
                elif concatenated:
                    parts.append(f".{pin}({{{', '.join(nets)}}})")
                else:
                    parts.append(f".{pin}({nets[0]})")
            out.write(f" {instance.master} {verilog_name(instance.name, {})} (" + ",\n    ".join(parts) + ");\n")
        out.write("endmodule\n")


# connectivity

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.sources = []
        self.order = []
        self.endpoints = {}
        self.cuts = None
        for bit, direction in netlist.port_bits.items():
            if direction == "input":
                self.driver[bit] = (None, bit)
            else:
                self.loads[bit].append((None, bit))
        for instance in netlist.instances.values():
            master = self.master(instance)
            for pin, net in instance.pins.items():
                direction = master.directions.get(pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        raise SystemExit(f"net {net} has two drivers, {self.driver[net]} and {instance.name}.{pin}")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
            if master.kind == "register":
                self.registers[REGISTER_SUFFIX.sub("", instance.name)] = instance.name
            if master.kind in ("register", "gate", "block"):
                self.sources.append(instance)
        self.levelize()
        self.find_endpoints()

    def master(self, instance):
        if instance.master == ASSIGN:
            return ASSIGN_MASTER
        return self.masters.get(instance.master) or EMPTY_MASTER

    def levelize(self):
        waiting = {}
        ready = []
        for instance in self.netlist.instances.values():
            master = self.master(instance)
            if master.kind != "logic":
                continue
            count = 0
            for pin in master.inputs:
                driver = self.driver.get(instance.pins.get(pin))
                if driver and driver[0] is not None and self.master(self.netlist.instances[driver[0]]).kind == "logic":
                    count += 1
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        while ready:
            name = ready.pop()
            instance = self.netlist.instances[name]
            master = self.master(instance)
            self.order.append((instance, master, [instance.pins.get(pin) for pin in master.inputs],
                               [(pin, instance.pins[pin]) for pin in master.outputs if pin in instance.pins]))
            for _, net in self.order[-1][3]:
                for load, _ in self.loads.get(net, ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(waiting):
            looped = [name for name, count in waiting.items() if count > 0]
            raise SystemExit(f"combinational loop through {len(looped)} cells, such as {looped[:3]}")

    def find_endpoints(self):
        for instance in self.sources:
            master = self.master(instance)
            if master.kind == "register":
                key = REGISTER_SUFFIX.sub("", instance.name)
                self.endpoints[("data", key)] = (instance.name, master.register["data"])
                for pin in master.register["asynchronous"]:
                    self.endpoints[("asynchronous", key, pin)] = (instance.name, pin)
            elif master.kind == "gate":
                self.endpoints[("enable", instance.name)] = (instance.name, master.gate_roles["clock_gate_enable_pin"])
            else:
                for pin in master.inputs:
                    if not pin.startswith(SCAN_PREFIX):
                        self.endpoints[("pin", instance.name, pin)] = (instance.name, pin)
        for bit, direction in self.netlist.port_bits.items():
            if direction == "output" and not bit.startswith(SCAN_PREFIX):
                self.endpoints[("port", bit)] = (None, bit)

    def endpoint_net(self, key):
        name, pin = self.endpoints[key]
        if name is None:
            return pin
        return self.netlist.instances[name].pins.get(pin)

    def logic_driver(self, net):
        driver = self.driver.get(net)
        if not driver or driver[0] is None:
            return None
        instance = self.netlist.instances[driver[0]]
        return instance if self.master(instance).kind == "logic" else None

    def cone(self, nets):
        seen = set()
        stack = [net for net in nets if net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance = self.logic_driver(net)
            if instance is not None:
                stack += [instance.pins[pin] for pin in self.master(instance).inputs if pin in instance.pins]
        return seen


ASSIGN_MASTER = Master(ASSIGN)
ASSIGN_MASTER.directions = {"A": "input", "Y": "output"}
ASSIGN_MASTER.functions = {"Y": "A"}
finish_master(ASSIGN_MASTER)
EMPTY_MASTER = Master("")
finish_master(EMPTY_MASTER)


# simulation

class Patterns:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def value(self, key):
        value = self.values.get(key)
        if value is None:
            generator = random.Random(f"{self.seed}/{key!r}")
            part = self.width // 4

            def word(count, combine):
                result = generator.getrandbits(part)
                for _ in range(count - 1):
                    result = combine(result, generator.getrandbits(part))
                return result

            # uniform, a bias of its own per variable, all biased high, all biased low
            biased = word(generator.choice((2, 3, 4)), generator.choice((int.__and__, int.__or__)))
            value = (word(1, int.__and__) | biased << part | word(4, int.__or__) << 2 * part
                     | word(4, int.__and__) << 3 * part)
            self.values[key] = value
        return value


def source_keys(design):
    for bit, direction in design.netlist.port_bits.items():
        if direction == "input" and bit != SCAN_ENABLE:
            yield bit, ("port", bit), False
    for instance in design.sources:
        master = design.master(instance)
        for pin in master.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if master.kind == "register":
                key = ("state", REGISTER_SUFFIX.sub("", instance.name))
                yield net, key, master.register["inverted"][pin]
            elif master.kind == "gate":
                yield net, ("clock", instance.name), False
            else:
                yield net, ("pin", instance.name, pin), False


def simulate(design, patterns):
    mask = patterns.mask
    signature = {"1'b0": 0, "1'b1": mask, SCAN_ENABLE: 0}
    for net, key, inverted in source_keys(design):
        signature[net] = patterns.value(key) ^ mask if inverted else patterns.value(key)
    for instance, master, inputs, outputs in design.order:
        values = [signature.get(net, 0) for net in inputs]
        for pin, net in outputs:
            signature[net] = master.evaluators[pin][0](mask, 0, *values)
    return signature


def supports(design, positions):
    # Random patterns rarely tell a hold multiplexer with a wide enable from the register it holds. The cut points
    # that a net reads tell them apart, so nets that agree on patterns but not on cut points go to a proof.
    support = {}
    for net, key, _ in source_keys(design):
        support[net] = 1 << positions.setdefault(key, len(positions))
    for instance, master, inputs, outputs in design.order:
        combined = 0
        for net in inputs:
            combined |= support.get(net, 0)
        for _, net in outputs:
            support[net] = combined
    return support


def evaluate_design(design, patterns, positions):
    signature = simulate(design, patterns)
    support = supports(design, positions)
    endpoints = {}
    for key in design.endpoints:
        net = design.endpoint_net(key)
        endpoints[key] = (signature.get(net, 0), support.get(net, 0))
    return signature, support, endpoints


def compare(old, old_endpoints, new, new_endpoints, budget):
    changed = []
    unproven = []
    restructured = []
    for key in sorted(new_endpoints):
        if key not in old_endpoints:
            continue
        if new_endpoints[key][0] != old_endpoints[key][0]:
            changed.append(key)
            continue

        # patterns alone miss rare differences, such as one more address decoded, so equal patterns need a proof
        verdict = Miter(budget).equal(old, old.endpoint_net(key), new, new.endpoint_net(key))
        if not verdict:
            changed.append(key)
            if verdict is None:
                unproven.append(key)
        elif new_endpoints[key][1] != old_endpoints[key][1]:
            restructured.append(key)
    return changed, unproven, restructured


# satisfiability

def solve(count, clauses, budget):
    value = [0] * (count + 1)
    level = [0] * (count + 1)
    reason = [None] * (count + 1)
    activity = [0.0] * (count + 1)
    phase = [-1] * (count + 1)
    watches = defaultdict(list)
    trail = []
    limits = []
    heap = [(0.0, variable) for variable in range(1, count + 1)]
    bump = 1.0
    head = 0

    def literal_value(literal):
        return value[literal] if literal > 0 else -value[-literal]

    def assign(literal, why):
        variable = abs(literal)
        value[variable] = 1 if literal > 0 else -1
        level[variable] = len(limits)
        reason[variable] = why
        trail.append(literal)

    def watch(clause):
        watches[clause[0]].append(clause)
        watches[clause[1]].append(clause)

    def propagate():
        nonlocal head
        while head < len(trail):
            false = -trail[head]
            head += 1
            watching = watches[false]
            kept = []
            for position, clause in enumerate(watching):
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], clause[0]
                if literal_value(clause[0]) == 1:
                    kept.append(clause)
                    continue
                for index in range(2, len(clause)):
                    if literal_value(clause[index]) != -1:
                        clause[1], clause[index] = clause[index], clause[1]
                        watches[clause[1]].append(clause)
                        break
                else:
                    kept.append(clause)
                    if literal_value(clause[0]) == -1:
                        kept.extend(watching[position + 1:])
                        watches[false] = kept
                        return clause
                    assign(clause[0], clause)
            watches[false] = kept
        return None

    def backtrack(target):
        nonlocal head
        if len(limits) <= target:
            return
        while len(trail) > limits[target]:
            variable = abs(trail.pop())
            phase[variable] = value[variable]
            value[variable] = 0
            reason[variable] = None
            heapq.heappush(heap, (-activity[variable], variable))
        del limits[target:]
        head = len(trail)

    def analyze(conflict):
        nonlocal bump
        seen = set()
        learnt = [0]
        pending = 0
        index = len(trail) - 1
        clause = conflict
        implied = None
        while True:
            for literal in clause:
                variable = abs(literal)
                if literal == implied or variable in seen or level[variable] == 0:
                    continue
                seen.add(variable)
                activity[variable] += bump
                if level[variable] == len(limits):
                    pending += 1
                else:
                    learnt.append(literal)
            while abs(trail[index]) not in seen:
                index -= 1
            implied = trail[index]
            index -= 1
            pending -= 1
            if pending == 0:
                break
            clause = reason[abs(implied)]
        learnt[0] = -implied
        bump /= 0.95
        if bump > 1e100:
            for variable in range(1, count + 1):
                activity[variable] *= 1e-100
            bump *= 1e-100
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: level[abs(learnt[position])])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = level[abs(learnt[1])]
        return learnt, back

    for clause in clauses:
        clause = list(dict.fromkeys(clause))
        if any(-literal in clause for literal in clause):
            continue
        if len(clause) == 1:
            if literal_value(clause[0]) == -1:
                return False
            if literal_value(clause[0]) == 0:
                assign(clause[0], None)
        elif clause:
            watch(clause)
        else:
            return False

    conflicts = 0
    interval = 100
    restart = interval
    while True:
        conflict = propagate()
        if conflict is not None:
            conflicts += 1
            if not limits:
                return False
            if conflicts > budget:
                return None
            learnt, back = analyze(conflict)
            backtrack(back)
            if len(learnt) == 1:
                assign(learnt[0], None)
            else:
                watch(learnt)
                assign(learnt[0], learnt)
            continue
        if conflicts >= restart:
            interval = int(interval * 1.5)
            restart = conflicts + interval
            backtrack(0)
        variable = 0
        while heap:
            _, candidate = heapq.heappop(heap)
            if value[candidate] == 0:
                variable = candidate
                break
        if variable == 0:
            return True
        limits.append(len(trail))
        assign(variable * phase[variable], None)


class Miter:
    def __init__(self, budget):
        self.budget = budget
        self.count = 1
        self.clauses = [[1]]
        self.inputs = {}
        self.literals = {}

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, design, net):
        if design.cuts is None:
            design.cuts = {net: (key, inverted) for net, key, inverted in source_keys(design)}
        literals = self.literals.setdefault(design, {"1'b0": -1, "1'b1": 1, SCAN_ENABLE: -1})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            instance = design.logic_driver(current)
            if instance is None:
                key, inverted = design.cuts.get(current, (("open", id(design), current), False))
                if key not in self.inputs:
                    self.inputs[key] = self.variable()
                literals[current] = -self.inputs[key] if inverted else self.inputs[key]
                stack.pop()
                continue
            master = design.master(instance)
            inputs = [instance.pins.get(pin) for pin in master.inputs]
            missing = [item for item in inputs if item is not None and item not in literals]
            if missing:
                stack += missing
                continue
            stack.pop()
            values = {pin: literals[item] if item is not None else -1 for pin, item in zip(master.inputs, inputs)}
            for pin in master.outputs:
                if pin in instance.pins:
                    literals[instance.pins[pin]] = self.expression(master.evaluators[pin][1], values)
        return literals[net]

    def expression(self, node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.expression(node[1], values)
        terms = [self.expression(term, values) for term in node[1]]
        if kind == "xor":
            result = terms[0]
            for term in terms[1:]:
                output = self.variable()
                self.clauses += [[-output, result, term], [-output, -result, -term],
                                 [output, -result, term], [output, result, -term]]
                result = output
            return result
        output = self.variable()
        if kind == "or":
            terms = [-term for term in terms]
            output = -output
        self.clauses += [[-output, term] for term in terms]
        self.clauses.append([output] + [-term for term in terms])
        return output if kind == "and" else -output

    def equal(self, first_design, first, second_design, second, inverted=False):
        left = self.encode(first_design, first)
        right = self.encode(second_design, second)
        if inverted:
            right = -right
        difference = self.variable()
        clauses = self.clauses + [[-difference, left, right], [-difference, -left, -right], [difference]]
        result = solve(self.count, [list(clause) for clause in clauses], self.budget)
        return None if result is None else not result


# patch

def scan_twin(name, masters):
    match = re.match(r"^DFF([HL])QNx(\w+?)_(.*)$", name)
    twin = f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else None
    if twin is None or twin not in masters:
        raise SystemExit(f"no scan flop for {name}")
    return twin


def most_used(netlist, candidates):
    counts = defaultdict(int)
    for instance in netlist.instances.values():
        if instance.master in candidates:
            counts[instance.master] += 1
    if not counts:
        raise SystemExit(f"none of {sorted(candidates)[:4]} is used in the old netlist")
    return max(sorted(counts), key=counts.get)


class Patch:
    def __init__(self, old, new, old_signature, new_signature, old_support, new_support, mask, prefix, excluded,
                 budget):
        self.old = old
        self.new = new
        self.masters = old.masters
        self.old_signature = old_signature
        self.new_signature = new_signature
        self.old_support = old_support
        self.new_support = new_support
        self.budget = budget
        self.proofs = defaultdict(int)
        self.mask = mask
        self.prefix = prefix
        self.nets = []
        self.cells = []
        self.registers = {}
        self.connects = []
        self.memo = {}
        self.copies = {}
        self.inverters = {}
        self.ties = []
        self.far = []
        self.scopes = {}
        self.cell_count = 0
        self.taken = set(old.netlist.instances) | set(old.driver) | set(old.loads)

        self.depths = {}
        self.index = defaultdict(list)
        for net, value in old_signature.items():
            if value in (0, mask) or net in excluded or net not in old.driver:
                continue
            self.index[value ^ mask if value & 1 else value].append(net)
        inverters = {name for name, master in self.masters.items() if is_follower(master, 1)}
        self.inverter = most_used(old.netlist, inverters)

    def net_name(self):
        name = f"{self.prefix}_n{len(self.nets) + 1}"
        if name in self.taken:
            raise SystemExit(f"net {name} exists already in the old netlist")
        self.nets.append(name)
        return name

    def cell_name(self):
        self.cell_count += 1
        name = f"{self.prefix}_g{self.cell_count}"
        if name in self.taken:
            raise SystemExit(f"cell {name} exists already in the old netlist")
        return name

    def scope(self, key):
        if "." not in key:
            return set()
        prefix = key.rsplit(".", 1)[0] + "."
        if prefix not in self.scopes:
            nets = [self.old.endpoint_net(("data", register)) for register in self.old.registers
                    if register.startswith(prefix)]
            self.scopes[prefix] = self.old.cone(nets)
        return self.scopes[prefix]

    def depth(self, net):
        # buffers and inverters from the original driver, so that a repeated copy ranks behind its source
        chain = []
        while net not in self.depths:
            instance = self.old.logic_driver(net)
            master = self.old.master(instance) if instance else None
            if master is None or len(master.inputs) != 1 or instance.pins.get(master.inputs[0]) is None:
                self.depths[net] = 0
                break
            chain.append(net)
            net = instance.pins[master.inputs[0]]
        depth = self.depths[net]
        for net in reversed(chain):
            depth += 1
            self.depths[net] = depth
        return self.depths[chain[0]] if chain else depth

    def rank(self, net, polarity, near, support):
        # an input port keeps its input buffer as its only load, so the buffered copy ranks first
        # Within the endpoint's own old cone the copy nearest the endpoint ranks first, so that the release's
        # repeaters on the way stay in use; elsewhere the original driver does.
        tier = 0 if net in near[0] else 1 if net in near[1] else 2
        port = self.old.driver[net][0] is None
        depth = -self.depth(net) if tier == 0 else self.depth(net)
        return (self.old_support.get(net, 0) != support, (self.old_signature[net] & 1) != polarity, port,
                tier, depth, len(self.old.loads.get(net, ())), net)

    def match(self, net, value, near):
        polarity = value & 1
        candidates = self.index.get(value ^ self.mask if polarity else value)
        if not candidates:
            return None
        support = self.new_support.get(net, 0)
        ranked = sorted(candidates, key=lambda candidate: self.rank(candidate, polarity, near, support))
        for candidate in ranked[:MATCH_ATTEMPTS]:
            rank = self.rank(candidate, polarity, near, support)
            verdict = Miter(self.budget).equal(self.new, net, self.old, candidate, bool(rank[1]))
            self.proofs[{True: "proven", False: "refuted", None: "unknown"}[verdict]] += 1
            if not verdict:
                continue
            equal = [other for other in ranked if other != candidate
                     and self.rank(other, polarity, near, support)[:5] == rank[:5]]
            if equal:
                self.ties.append((net, candidate, equal, rank[3]))
            if rank[3] == 2:
                self.far.append((net, candidate))
            return self.invert(candidate) if rank[1] else candidate
        return None

    def invert(self, net):
        if net not in self.inverters:
            master = self.masters[self.inverter]
            output = self.net_name()
            self.cells.append({"name": self.cell_name(), "master": self.inverter, "kind": "inverter",
                               "pins": {master.inputs[0]: net, master.outputs[0]: output}})
            self.inverters[net] = output
        return self.inverters[net]

    def resolve(self, net, near):
        if net in self.memo:
            return self.memo[net]
        value = self.new_signature.get(net)
        driver = self.new.driver.get(net)
        if value is None or driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        result = None
        if value not in (0, self.mask):
            result = self.match(net, value, near)
        if result is None:
            name, pin = driver
            instance = self.new.netlist.instances.get(name)
            master = self.new.master(instance) if instance else None
            if master is not None and master.kind == "logic" and instance.master != ASSIGN:
                result = self.copy(instance, pin, near)
            elif master is not None and master.kind == "logic":
                result = self.resolve(instance.pins["A"], near)
            elif master is not None and master.kind == "register" and name in self.registers:
                result = self.register_output(name, pin)
            elif name is None and net.startswith("1'b"):
                result = self.constant(net)
            else:
                raise SystemExit(f"net {net} of the new netlist, driven by {name or 'port'} {pin}, "
                                 "matches no net of the old netlist")
        self.memo[net] = result
        return result

    def copy(self, instance, pin, near):
        record = self.copies.get(instance.name)
        if record is None:
            master = self.new.master(instance)
            pins = {}
            for input_pin in master.inputs:
                if input_pin in instance.pins:
                    pins[input_pin] = self.resolve(instance.pins[input_pin], near)
            kind = "logic" if master.inputs else "tie"
            record = {"name": self.cell_name(), "master": instance.master, "kind": kind, "pins": pins,
                      "source": instance.name}
            self.copies[instance.name] = record
            self.cells.append(record)
        if pin not in record["pins"]:
            record["pins"][pin] = self.net_name()
        return record["pins"][pin]

    def constant(self, literal):
        level = int(literal[-1])
        ties = {name for name, master in self.masters.items()
                if master.kind == "logic" and not master.inputs and len(master.outputs) == 1
                and evaluate(master.evaluators[master.outputs[0]], [], {}) == level}
        master_name = most_used(self.old.netlist, ties)
        output = self.net_name()
        self.cells.append({"name": self.cell_name(), "master": master_name, "kind": "tie",
                           "pins": {self.masters[master_name].outputs[0]: output}})
        return output

    def add_register(self, key):
        name = self.new.registers[key]
        instance = self.new.netlist.instances[name]
        clock, gates = self.trace_clock(instance)
        self.registers[name] = {"name": name, "master": scan_twin(instance.master, self.masters),
                                "source_master": instance.master, "clock": clock, "gates": gates, "pins": {}}

    def register_output(self, name, pin):
        record = self.registers[name]
        if pin not in record["pins"]:
            record["pins"][pin] = self.net_name()
        return record["pins"][pin]

    def trace_clock(self, instance):
        master = self.new.master(instance)
        net = instance.pins.get(master.register["clock"])
        gates = []
        for _ in range(1000):
            driver = self.new.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            if name is None:
                return pin, gates
            source = self.new.netlist.instances[name]
            source_master = self.new.master(source)
            if source_master.kind == "gate":
                gates.append(name)
                net = source.pins.get(source_master.gate_roles["clock_gate_clock_pin"])
            elif is_follower(source_master, 0) or is_follower(source_master, 1) or source.master == ASSIGN:
                net = source.pins.get(source_master.inputs[0])
            else:
                break
        raise SystemExit(f"the clock of new register {instance.name} leads to no clock port")

    def endpoint_pin(self, key):
        name, pin = self.old.endpoints[key]
        if name is not None:
            return name, pin
        driver = self.old.driver.get(pin)
        if driver and driver[0] is not None:
            instance = self.old.netlist.instances[driver[0]]
            master = self.old.master(instance)
            if is_follower(master, 0) and len(self.old.loads[pin]) == 1:
                return instance.name, master.inputs[0]
        raise SystemExit(f"output port {pin} is not driven by a buffer, so the patch can't move its driver")

    def near(self, key):
        own = set()
        if key in self.old.endpoints:
            own = self.old.cone([self.old.endpoint_net(key)])
        return own, self.scope(key[1])

    def run(self, changed, added):
        for key in added:
            self.add_register(key[1])
        for key in changed:
            name, pin = self.endpoint_pin(key)
            target = self.resolve(self.new.endpoint_net(key), self.near(key))
            self.connects.append((name, pin, target))
        for key in added:
            name = self.new.registers[key[1]]
            data = self.new.master(self.new.netlist.instances[name]).register["data"]
            net = self.resolve(self.new.endpoint_net(key), self.near(key))
            self.registers[name]["pins"] = {data: net, **self.registers[name]["pins"]}

    def apply(self):
        old = self.old.netlist
        patched = Netlist()
        patched.module = old.module
        patched.ports = old.ports
        patched.port_bits = old.port_bits
        patched.vectors = old.vectors
        patched.instances = dict(old.instances)
        moved = []
        for name, pin, net in self.connects:
            instance = patched.instances[name]
            pins = dict(instance.pins)
            moved.append(pins.get(pin))
            pins[pin] = net
            connections = instance.connections
            if not any(pin in bits for _, bits, _ in connections):
                connections = connections + [(pin, [pin], False)]
            patched.instances[name] = Instance(name, instance.master, connections, pins)
        for record in self.registers.values():
            patched.instances[record["name"]] = self.register_instance(record, dict(record["pins"]))
        for record in self.cells:
            connections = [(pin, [pin], False) for pin in self.masters[record["master"]].directions
                           if pin in record["pins"]]
            patched.instances[record["name"]] = Instance(record["name"], record["master"], connections,
                                                         dict(record["pins"]))
        self.removed = sweep(patched, self.masters, moved, set(old.instances))
        used = set()
        for instance in patched.instances.values():
            used.update(instance.pins.values())
        patched.wires = [net for net in old.wires if net in used] + [net for net in self.nets if net in used]
        return patched

    def register_instance(self, record, pins):
        connections = [(pin, [pin], False) for pin in self.masters[record["master"]].directions if pin in pins]
        return Instance(record["name"], record["master"], connections, pins)

    def clocked(self, patched):
        # The patch leaves clock and scan pins to the layout stage, but an equivalence proof wants every input
        # driven, so the written netlist takes the clock source and puts the scan enable port on SE and SI.
        netlist = Netlist()
        netlist.__dict__.update(patched.__dict__)
        netlist.instances = dict(patched.instances)
        for record in self.registers.values():
            master = self.masters[record["master"]]
            pins = dict(record["pins"])
            pins[master.register["clock"]] = self.clock_net(record)
            for pin in SCAN_PINS:
                pins[pin] = SCAN_ENABLE
            netlist.instances[record["name"]] = self.register_instance(record, pins)
        netlist.wires = list(patched.wires)
        return netlist

    def clock_net(self, record):
        if not record["gates"]:
            return record["clock"]
        gate = self.old.netlist.instances.get(record["gates"][0])
        if gate is None:
            raise SystemExit(f"clock gate {record['gates'][0]} of register {record['name']} is not in the old netlist")
        return gate.pins[self.masters[gate.master].gate_roles["clock_gate_out_pin"]]


def sweep(netlist, masters, nets, originals):
    design_loads = defaultdict(int)
    drivers = {}
    for instance in netlist.instances.values():
        master = masters.get(instance.master) or (ASSIGN_MASTER if instance.master == ASSIGN else EMPTY_MASTER)
        for pin, net in instance.pins.items():
            if master.directions.get(pin) == "input":
                design_loads[net] += 1
            elif master.directions.get(pin) == "output":
                drivers[net] = instance.name
    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            design_loads[bit] += 1
    removed = []
    work = [net for net in nets if net]
    while work:
        net = work.pop()
        name = drivers.get(net)
        if design_loads[net] > 0 or name is None or name not in originals or name not in netlist.instances:
            continue
        instance = netlist.instances[name]
        master = masters.get(instance.master)
        if master is None or master.kind != "logic" or not master.outputs:
            continue
        if any(design_loads[instance.pins[pin]] > 0 for pin in master.outputs if pin in instance.pins):
            continue
        del netlist.instances[name]
        removed.append(instance)
        for pin in master.inputs:
            if pin in instance.pins:
                design_loads[instance.pins[pin]] -= 1
                work.append(instance.pins[pin])
    return removed


# output

def tcl_word(word):
    if TCL_SAFE.match(word):
        return word
    if re.search(r"[{}\\]", word):
        raise SystemExit(f"name {word} can't be written as a Tcl word")
    return "{" + word + "}"


def tcl_pins(pins):
    return "{" + " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in pins.items()) + "}"


def write_patch(patch, path):
    lines = [f"add_net {tcl_word(net)}" for net in patch.nets]
    for record in patch.registers.values():
        lines.append(f"add_register {tcl_word(record['name'])} {record['master']} {tcl_word(record['clock'])} "
                     f"{tcl_pins(record['pins'])}")
    for record in patch.cells:
        lines.append(f"add_cell {tcl_word(record['name'])} {record['master']} {tcl_pins(record['pins'])}")
    for name, pin, net in patch.connects:
        lines.append(f"connect {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}")
    for instance in patch.removed:
        lines.append(f"remove_cell {tcl_word(instance.name)}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))


def describe(key):
    if key[0] == "data":
        return key[1]
    if key[0] == "port":
        return f"port {key[1]}"
    return "/".join(key[1:])


def natural_order(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", describe(key))]


def bus_groups(keys):
    groups = defaultdict(list)
    for key in keys:
        text = describe(key)
        match = re.match(r"^(.*)\[(\d+)\]$", text)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[text].append(None)
    lines = []
    for name in sorted(groups):
        bits = sorted(bit for bit in groups[name] if bit is not None)
        if bits:
            lines.append(f"  {name}[{compress(bits)}]  ({len(bits)} bit{'s' if len(bits) > 1 else ''})")
        else:
            lines.append(f"  {name}")
    return lines


def compress(bits):
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{high}:{low}" for low, high in reversed(spans))


TIERS = ("cone", "module", "elsewhere")


def load_counts(design):
    return {net: len(loads) for net, loads in design.loads.items()}


def main():
    parser = argparse.ArgumentParser(description="Netlist patch for a functional ECO on a routed netlist.")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch")
    parser.add_argument("--report")
    parser.add_argument("--netlist")
    parser.add_argument("--bits", type=int, default=2048, help="simulation patterns, a multiple of 256")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=20000, help="conflicts per equivalence proof")
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="exit 1 when an endpoint differs, for netlists of the same RTL")
    args = parser.parse_args()
    started = time.time()

    masters = read_liberty(args.liberty)
    old = Design(read_verilog(args.old, args.top, masters), masters)
    new = Design(read_verilog(args.new, args.top, masters), masters)
    parsed = time.time()

    # compare endpoints
    patterns = Patterns(args.seed, args.bits)
    positions = {}
    old_signature, old_support, old_endpoints = evaluate_design(old, patterns, positions)
    new_signature, new_support, new_endpoints = evaluate_design(new, patterns, positions)
    changed, unproven, restructured = compare(old, old_endpoints, new, new_endpoints, args.budget)
    added = sorted((key for key in new_endpoints if key not in old_endpoints), key=natural_order)
    dropped = sorted(key for key in old_endpoints if key not in new_endpoints)
    unsupported = [key for key in added if key[0] != "data"]
    if unsupported:
        raise SystemExit(f"endpoints only in the new netlist that are no register inputs: {unsupported[:5]}")
    for line in bus_groups(changed):
        print(f"changed {line.strip()}")
    for line in bus_groups(added):
        print(f"new register {line.strip()}")
    print(f"{len(new_endpoints)} endpoints compared, {len(changed)} changed, {len(added)} new registers, "
          f"{len(dropped)} endpoints only in the old netlist")
    if args.expect_unchanged and (changed or added):
        print("FAIL the netlists differ")
        return 1

    # carry cones
    excluded = {key[1] for key in changed if key[0] == "port"}
    patch = Patch(old, new, old_signature, new_signature, old_support, new_support, patterns.mask, args.prefix,
                  excluded, args.budget)
    patch.run(changed, added)
    patched_netlist = patch.apply()
    patched = Design(patched_netlist, masters)

    # check with fresh patterns
    fresh = Patterns(args.seed + 1000003, args.bits)
    check_new = evaluate_design(new, fresh, positions)[2]
    check_patched = evaluate_design(patched, fresh, positions)[2]
    mismatched, _, _ = compare(patched, check_patched, new, check_new, args.budget)
    mismatched += sorted(key for key in check_new if key not in check_patched)
    for key in mismatched[:20]:
        print(f"mismatch after patch {describe(key)}")
    elapsed = time.time() - started

    before = load_counts(old)
    after = load_counts(patched)
    load_changes = sorted((net, before.get(net, 0), after.get(net, 0)) for net in set(before) | set(after)
                          if net not in patch.nets and before.get(net, 0) != after.get(net, 0))
    kinds = defaultdict(int)
    by_master = defaultdict(int)
    for record in patch.cells:
        kinds[record["kind"]] += 1
        by_master[record["master"]] += 1
    for record in patch.registers.values():
        kinds["register"] += 1
        by_master[record["master"]] += 1

    summary = [
        f"old netlist: {args.old} ({len(old.netlist.instances)} cells)",
        f"new netlist: {args.new} ({len(new.netlist.instances)} cells)",
        f"patterns: {args.bits} per net, seed {args.seed}",
        f"endpoints compared: {len(new_endpoints)}",
        f"changed endpoints: {len(changed)}, of which {len(unproven)} are taken as changed for want of a proof",
        f"unchanged endpoints, each proven: {len(new_endpoints) - len(added) - len(changed)}, of which "
        f"{len(restructured)} read other cut points",
        f"new registers: {len(added)}",
        f"endpoints only in the old netlist: {len(dropped)}",
        f"cells added: {sum(kinds.values())} (logic {kinds['logic']}, tie {kinds['tie']}, "
        f"inverters for complements {kinds['inverter']}, registers {kinds['register']})",
        f"cells removed: {len(patch.removed)}",
        f"pins moved: {len(patch.connects)}",
        f"nets added: {len(patch.nets)}",
        f"nets whose loads change: {len(load_changes)}",
        f"matches proven {patch.proofs['proven']}, refuted {patch.proofs['refuted']}, "
        f"unknown {patch.proofs['unknown']}",
        f"signature ties among original drivers: {len(patch.ties)}, "
        f"{sum(1 for tie in patch.ties if tie[3] == 2)} of them outside the endpoint's cone and module",
        f"nets taken from outside the endpoint's cone and module: {len(patch.far)}",
        f"check of the patched netlist, fresh patterns and a proof at each endpoint: {len(check_new)} endpoints, "
        f"{len(mismatched)} differ or remain unproven",
        f"run time: {elapsed:.1f} s (reading {parsed - started:.1f} s)",
    ]
    for line in summary:
        print(line)

    if args.report:
        lines = ["eco netlist patch", ""] + summary + ["", "changed endpoints"] + bus_groups(changed)
        lines += ["", "new registers"]
        for record in patch.registers.values():
            gated = f", gated by {', '.join(record['gates'])}" if record["gates"] else ""
            lines.append(f"  {record['name']}  {record['source_master']} -> {record['master']}  "
                         f"clock {record['clock']}{gated}")
        lines += ["", "endpoints only in the old netlist"] + bus_groups(dropped)
        lines += ["", "endpoints taken as changed without a proof"] + bus_groups(unproven)
        lines += ["", "unchanged endpoints that read other cut points"] + bus_groups(restructured)
        lines += ["", "cells added by master"]
        lines += [f"  {master}  {count}" for master, count in sorted(by_master.items())]
        lines += ["", "cells added"]
        for record in list(patch.registers.values()) + patch.cells:
            source = f"  from {record['source']}" if record.get("source") else ""
            kind = record.get("kind", "register")
            lines.append(f"  {record['name']}  {record['master']}  {kind}{source}")
        lines += ["", "pins moved"]
        lines += [f"  {name} {pin} -> {net}" for name, pin, net in patch.connects]
        lines += ["", "cells removed"]
        lines += [f"  {instance.name}  {instance.master}" for instance in patch.removed]
        lines += ["", "nets whose loads change (before, after)"]
        lines += [f"  {net}  {count_before}  {count_after}" for net, count_before, count_after in load_changes]
        lines += ["", "signature ties among equally ranked original drivers (new net, chosen old net, tier, others)"]
        lines += [f"  {net}  {chosen}  {TIERS[tier]}  {' '.join(others[:4])}" + (" ..." if len(others) > 4 else "")
                  for net, chosen, others, tier in patch.ties]
        lines += ["", "nets taken from outside the endpoint's cone and module (new net, old net)"]
        lines += [f"  {net}  {chosen}" for net, chosen in patch.far]
        lines += ["", "differences after the patch"]
        lines += [f"  {describe(key)}" for key in mismatched] or ["  none"]
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    if args.patch:
        write_patch(patch, args.patch)
    if args.netlist:
        write_verilog(patch.clocked(patched_netlist), args.netlist)
    if mismatched:
        print("FAIL the patched netlist differs from the new netlist")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
