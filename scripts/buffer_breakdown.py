#!/usr/bin/env python3
"""Inserted buffers of a routed level: hold buffers by the path that binds them, repeaters by the net they carry."""
import argparse
import collections
import glob
import math
import os
import re
import sys

from cell_growth import STANDARD_CELL, kind_of
from check_floorplan import connectivity, read_def, read_lef_masters, unescape
from clock_layers import read_def as read_routing

HOLD_KINDS = ("hold",)
REPEATER_KINDS = ("slew", "rebuffer", "port")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|INV|HB)")
MEMORY = re.compile(r"^fake(ram|regfile)")
SLICE = "bfe_slice"
TRUNK = "clktrunk_"
# a reset by its name, which leaves out words such as first
RESET = re.compile(r"(?<![a-z])(rst|reset)", re.I)
# slack differences below this, in ps, count as a tie between sessions
TIE_PS = 0.01
SESSION_FIELDS = ["buffer", "endpoint", "start", "slack", "launch_pin", "launch", "capture_pin", "capture",
                  "capture_minus_launch", "late_skew", "logic_levels", "on_path", "reached", "timed"]
LENGTH_BINS = [(10.0, "<10"), (30.0, "10-30"), (60.0, "30-60"), (100.0, "60-100"), (float("inf"), ">=100")]
PAIRS = ["M2-M3", "M4-M5", "M6-M7"]
PAIR_OF = {"M1": "M2-M3", "M2": "M2-M3", "M3": "M2-M3", "M4": "M4-M5", "M5": "M4-M5", "M6": "M6-M7", "M7": "M6-M7"}
REACH_PAIR = re.compile(r"^M\d-M\d\s+[\d.]+\s+[\d.]+$")
REACH_PIN = re.compile(r"^\S+/\S+\s+[\d.]+$")
REACH_CELL = re.compile(r"^BUF\S+(\s+\d+(\.\d+)?){8}$")
# sink kinds whose pin load is taken from a register pin other than D
REGISTER_PIN_OF = {"scan input": "SI", "scan enable": "SE", "clock gate test enable": "SE"}

# ports by interface, for both levels
PORT_GROUPS = [
    (re.compile(r"(?<![a-z])rst"), "reset"),
    (re.compile(r"^scan_(in|en)"), "scan"),
    (re.compile(r"^pr_"), "parser"),
    (re.compile(r"^rp_ready$"), "replica"),
    (re.compile(r"^(ring_|node_id)"), "ring"),
    (re.compile(r"^in_"), "issue"),
    (re.compile(r"^acc_(rd_|release)"), "emission read"),
]


class Fault(Exception):
    pass


def base_of(master):
    match = STANDARD_CELL.match(master)
    return match.group(1) if match else master


def port_group(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for pattern, group in PORT_GROUPS:
        if pattern.search(name):
            return group
    raise Fault(f"port {port} belongs to no interface")


def split_pin(pin):
    if "/" not in pin:
        return "PIN", pin
    instance, name = pin.rsplit("/", 1)
    return instance, name


class Level:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef_masters(lef_paths)
        if not self.masters:
            raise Fault(f"no LEF read from {lef_paths}")
        self.design = read_def(def_path)
        self.components = self.design["components"]
        if not self.components:
            raise Fault(f"no components in {def_path}")
        missing = sorted({component["master"] for component in self.components.values()} - set(self.masters))
        if missing:
            raise Fault(f"masters without LEF: {' '.join(missing[:5])}")
        self.units = self.design["units"]
        self.driver, self.loads, self.net_of = connectivity(self.design, self.masters)
        self.kinds = {name: kind_of(name, component["master"], self.masters)
                      for name, component in self.components.items()}

    def master(self, instance):
        if instance not in self.components:
            raise Fault(f"instance {instance} is not in the DEF")
        return self.components[instance]["master"]

    def passes(self, instance):
        return instance != "PIN" and PASSING.match(base_of(self.master(instance))) is not None

    def output_net(self, instance):
        for pin, direction in self.masters[self.master(instance)]["pins"].items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def input_net(self, instance):
        """The net on the input of a buffer, inverter or delay cell, which have one."""
        for pin, direction in self.masters[self.master(instance)]["pins"].items():
            if direction == "INPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def location(self, instance, pin):
        """Where a pin lies in um: a port's own place, a macro pin's shape, or a standard cell's centre."""
        if instance == "PIN":
            port = self.design["pins"][pin]
            return port["x"] / self.units, port["y"] / self.units
        component = self.components[instance]
        master = self.masters[component["master"]]
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = width / 2, height / 2
        if master["class"].startswith("BLOCK") and pin in master["shapes"]:
            x, y = master["shapes"][pin]
            if component["orient"] in ("FN", "S"):
                x = width - x
            if component["orient"] in ("FS", "S"):
                y = height - y
        return component["x"] / self.units + x, component["y"] / self.units + y

    def endpoint_class(self, instance, pin):
        if instance == "PIN":
            return "output port"
        master = self.master(instance)
        base = base_of(master)
        if master == SLICE:
            return "slice input pin"
        if MEMORY.match(master):
            return "memory input"
        if CLOCK_GATE.match(base):
            return {"ENA": "clock gate enable", "SE": "clock gate test enable"}.get(pin) or self.unknown(instance, pin)
        if SEQUENTIAL.match(base):
            if pin == "SI":
                return "scan input"
            if pin == "D":
                return "register data input"
            if pin == "SE":
                return "scan enable"
            if pin in ("RESETN", "SETN", "RESET", "SET"):
                return "register set/reset"
        return self.unknown(instance, pin)

    def start_class(self, instance, pin):
        if instance == "PIN":
            return f"input port ({port_group(pin)})"
        master = self.master(instance)
        if master == SLICE:
            return "slice output pin"
        if MEMORY.match(master):
            return "memory output"
        if SEQUENTIAL.match(base_of(master)):
            return "register"
        return self.unknown(instance, pin)

    def unknown(self, instance, pin):
        raise Fault(f"pin {pin} of {instance} ({self.master(instance)}) has no class")

    def origin(self, net):
        """The driver behind a chain of buffers, inverters and delay cells, and the cells of that chain."""
        chain = []
        seen = set()
        while True:
            if net in seen:
                raise Fault(f"net {net} lies on a loop of buffers")
            seen.add(net)
            if net not in self.driver:
                raise Fault(f"net {net} has no driver")
            instance, pin = self.driver[net]
            if not self.passes(instance):
                return (instance, pin), chain
            chain.append(instance)
            net = self.input_net(instance)
            if net is None:
                raise Fault(f"buffer {instance} has no input net")

    def tree(self, net):
        """The sinks of a net beyond its buffers, inverters and delay cells, and those cells."""
        sinks = []
        cells = []
        queue = [net]
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if self.passes(instance):
                    cells.append(instance)
                    output = self.output_net(instance)
                    if output is not None:
                        queue.append(output)
                else:
                    sinks.append((instance, pin))
        return sinks, cells

    def clock_path(self, pin_name):
        """The leaf driver of a clock pin, the first clock gate and the trunk buffers above it, nearest first."""
        instance, pin = split_pin(pin_name)
        if instance == "PIN":
            return {"leaf": pin, "gate": None, "trunk": [], "port": True}
        net = self.net_of.get((instance, pin))
        if net is None or net not in self.driver:
            raise Fault(f"clock pin {pin_name} has no driven net")
        leaf = self.driver[net][0]
        gate = None
        trunk = []
        driver = leaf
        for _ in range(256):
            if driver == "PIN":
                return {"leaf": leaf, "gate": gate, "trunk": trunk, "port": False}
            if driver.startswith(TRUNK):
                trunk.append(driver)
            if gate is None and CLOCK_GATE.match(base_of(self.master(driver))):
                gate = driver
            net = self.net_of.get((driver, "CLK")) or self.net_of.get((driver, "A"))
            if net is None or net not in self.driver:
                raise Fault(f"clock cell {driver} has no driven input")
            driver = self.driver[net][0]
        raise Fault(f"clock path of {pin_name} does not end at a port")


def tap_of(path):
    """The first trunk buffer above a clock pin that is not a delay pad."""
    if path["port"]:
        return "input port"
    for name in path["trunk"]:
        if not name.startswith(TRUNK + "pad"):
            return name
    return "none"


def hops(first, second):
    """Trunk buffers between two taps, counted along the trunk through their nearest common buffer."""
    first = first[next((index for index, name in enumerate(first) if not name.startswith(TRUNK + "pad")), 0):]
    second = second[next((index for index, name in enumerate(second) if not name.startswith(TRUNK + "pad")), 0):]
    if first == second:
        return 0
    if not first or not second:
        return None
    above = {name: index for index, name in enumerate(first)}
    for index, name in enumerate(second):
        if name in above:
            return index + above[name]
    return None


def mean(values):
    return sum(values) / len(values) if values else None


def values_of(records, field):
    return [float(record[field]) for record in records if record[field] != "none"]


def text_of(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_buffers(args):
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    level = Level(args.def_path, lefs)
    rows = [(name, kind, level.components[name]["master"]) for name, kind in sorted(level.kinds.items())
            if kind in HOLD_KINDS + REPEATER_KINDS]
    if not any(kind in HOLD_KINDS for _, kind, _ in rows):
        raise Fault(f"no hold buffers in {args.def_path}")
    with open(args.output + ".tmp", "w") as output:
        output.write(f"# generated by make buffer-breakdown from scripts/buffer_breakdown.py: inserted buffers of "
                     f"{args.def_path}\n")
        output.write("buffer\tkind\tmaster\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    os.replace(args.output + ".tmp", args.output)
    counts = collections.Counter(kind for _, kind, _ in rows)
    print(f"{args.output}: " + ", ".join(f"{counts[kind]} {kind}" for kind in HOLD_KINDS + REPEATER_KINDS))
    return 0


def read_table(path, fields):
    """Rows of a TSV with its header, each line checked for its field count and no empty field."""
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            words = line.split("\t")
            if header is None:
                if words != fields:
                    raise Fault(f"{path}:{number}: unexpected header {line!r}")
                header = words
                continue
            if len(words) != len(fields) or "" in words:
                raise Fault(f"{path}:{number}: unparsed line {line!r}")
            rows.append(dict(zip(fields, words)))
    if header is None:
        raise Fault(f"{path}: no header")
    return rows


def number(row, field, path):
    try:
        return float(row[field])
    except ValueError:
        raise Fault(f"{path}: {field} {row[field]!r} of {row['buffer']} is not a number") from None


def binding_of(rows):
    """The session of least slack, with the modes that tie with it at its corner."""
    timed = [row for row in rows if row["slack"] != "none"]
    if not timed:
        return dict(rows[0], binding="none", ties="-")
    best = min(timed, key=lambda row: row["slack_value"])
    tied = [row for row in timed if row["slack_value"] - best["slack_value"] < TIE_PS]
    modes = [row["mode"] for row in tied if row["corner"] == best["corner"]]
    mode = best["mode"] if len(modes) == 1 else "+".join(modes)
    return dict(best, binding=f"{mode} {best['corner']}",
                ties=",".join(f"{row['mode']}:{row['corner']}" for row in tied))


def hold_breakdown(level, buffers, sessions, report):
    names = [name for name, kind in buffers.items() if kind in HOLD_KINDS]
    rows_of = collections.defaultdict(list)
    for mode, corner, path in sessions:
        seen = set()
        for row in read_table(path, SESSION_FIELDS):
            name = row["buffer"]
            if buffers.get(name) not in HOLD_KINDS:
                raise Fault(f"{path}: {name} is not a hold buffer of the list")
            if name in seen:
                raise Fault(f"{path}: {name} appears twice")
            seen.add(name)
            if row["slack"] != "none":
                row["slack_value"] = number(row, "slack", path)
                for field in ("launch", "capture", "capture_minus_launch"):
                    number(row, field, path)
                if "/" in row["start"] or row["late_skew"] != "none":
                    number(row, "late_skew", path)
            rows_of[name].append(dict(row, mode=mode, corner=corner))
        missing = set(names) - seen
        if missing:
            raise Fault(f"{path}: {len(missing)} hold buffers missing, such as {sorted(missing)[:3]}")

    # classes, from the binding path or, for a buffer that no session times, from its structure
    records = []
    for name in sorted(names):
        row = binding_of(rows_of[name])
        if row["endpoint"] == "none":
            raise Fault(f"hold buffer {name} reaches no endpoint")
        record = dict(row)
        record["endpoint_class"] = level.endpoint_class(*split_pin(row["endpoint"]))
        if row["binding"] == "none":
            (instance, pin), _ = level.origin(level.input_net(name))
            record["start"] = instance if instance != "PIN" else pin
            try:
                record["start_class"] = level.start_class(instance, pin) + ", untimed"
            except Fault:
                record["start_class"] = "logic, untimed"
        else:
            record["start_class"] = level.start_class(*split_pin(row["start"]))
        records.append(record)

    # scan paths by clock leaf, clock gate and trunk tap
    for record in records:
        record.update(same_leaf="-", same_gate="-", launch_tap="-", capture_tap="-", tap_hops="-")
        if record["endpoint_class"] != "scan input" or record["binding"] == "none":
            continue
        launch = level.clock_path(record["launch_pin"])
        capture = level.clock_path(record["capture_pin"])
        record["same_leaf"] = "yes" if launch["leaf"] == capture["leaf"] else "no"
        if launch["gate"] is None and capture["gate"] is None:
            record["same_gate"] = "ungated"
        else:
            record["same_gate"] = "yes" if launch["gate"] == capture["gate"] else "no"
        if launch["trunk"] or capture["trunk"]:
            record["launch_tap"] = tap_of(launch)
            record["capture_tap"] = tap_of(capture)
            distance = hops(launch["trunk"], capture["trunk"])
            record["tap_hops"] = "-" if distance is None else str(distance)

    # counts by class against the binding mode and corner
    order = {session: index for index, session in enumerate(f"{mode} {corner}" for mode, corner, _ in sessions)}
    columns = sorted({record["binding"] for record in records},
                     key=lambda binding: (binding == "none", order.get(binding, len(order)), binding))
    width = max(len(column) for column in columns) + 2
    classes = collections.defaultdict(list)
    for record in records:
        classes[f"{record['start_class']} -> {record['endpoint_class']}"].append(record)
    label = max(len(name) for name in classes) + 1
    bound = [record for record in records if record["binding"] != "none"]
    report.append(f"hold buffers: {len(records)}, by the class of their binding path (start -> endpoint) and the "
                  f"sessions of least slack (func+shift: both modes within {TIE_PS} ps)")
    report.append("means over the bound buffers in ps: early launch and late capture clock arrival, their difference, "
                  "the skew with both arrivals late (none for a port), and the slack")
    report.append(f"{'class':<{label}}" + "".join(f"{column:>{width}}" for column in columns)
                  + f"{'total':>7}{'launch':>9}{'capture':>9}{'cap-lau':>9}{'skew':>8}{'slack':>8}")
    totals = collections.Counter()
    for name in sorted(classes, key=lambda name: -len(classes[name])):
        group = classes[name]
        counts = collections.Counter(record["binding"] for record in group)
        totals.update(counts)
        timed = [record for record in group if record["binding"] != "none"]
        values = [mean(values_of(timed, field))
                  for field in ("launch", "capture", "capture_minus_launch", "late_skew", "slack")]
        report.append(f"{name:<{label}}" + "".join(f"{counts[column] or '.':>{width}}" for column in columns)
                      + f"{len(group):>7}" + "".join(f"{text_of(value):>9}" for value in values[:3])
                      + "".join(f"{text_of(value):>8}" for value in values[3:]))
    report.append(f"{'total':<{label}}" + "".join(f"{totals[column] or '.':>{width}}" for column in columns)
                  + f"{len(records):>7}")
    through_logic = sum(1 for record in bound if record["logic_levels"] != "0")
    off_path = sum(1 for record in bound if record["on_path"] == "no")
    report.append(f"bound through combinational cells: {through_logic}; the binding endpoint's worst path passes "
                  f"another way than the buffer: {off_path} of {len(bound)}")
    if any(record["start_class"] == "slice output pin" for record in bound):
        report.append("a slice output pin launches at the slice's clock pin, so the slice's own insertion lies in "
                      "its view's arc and not in the launch arrival")

    # scan input split
    scan = [record for record in bound if record["endpoint_class"] == "scan input"]
    if scan:
        report.append("")
        report.append(f"hold buffers on scan input paths: {len(scan)}, by the clock of the launch and capture flop")
        splits = [("same_leaf", "yes", "same leaf driver"), ("same_leaf", "no", "different leaf drivers"),
                  ("same_gate", "yes", "same clock gate"), ("same_gate", "no", "different clock gates"),
                  ("same_gate", "ungated", "both flops ungated")]
        for field, value, text in splits:
            group = [record for record in scan if record[field] == value]
            report.append(f"  {text:<24}{len(group):>7}  mean capture-launch "
                          f"{text_of(mean([float(r['capture_minus_launch']) for r in group]))} ps, late skew "
                          f"{text_of(mean(values_of(group, 'late_skew')))} ps")
        taps = collections.defaultdict(list)
        for record in scan:
            if record["launch_tap"] != "-":
                taps[(record["launch_tap"], record["capture_tap"], record["tap_hops"])].append(record)
        if taps:
            label = max(len(launch) + len(capture) for launch, capture, _ in taps) + 6
            report.append("  by trunk tap (launch -> capture), with the trunk buffers between the taps")
            report.append(f"  {'taps':<{label}}{'hops':>5}{'buffers':>9}{'same leaf':>10}{'same gate':>10}"
                          f"{'cap-lau':>9}{'skew':>8}")
            for key in sorted(taps, key=lambda key: -len(taps[key])):
                group = taps[key]
                same_leaf = sum(1 for record in group if record["same_leaf"] == "yes")
                same_gate = sum(1 for record in group if record["same_gate"] == "yes")
                report.append(f"  {key[0] + ' -> ' + key[1]:<{label}}{key[2]:>5}{len(group):>9}{same_leaf:>10}"
                              f"{same_gate:>10}"
                              f"{text_of(mean([float(record['capture_minus_launch']) for record in group])):>9}"
                              f"{text_of(mean(values_of(group, 'late_skew'))):>8}")
    return records


def source_kind(level, instance, pin):
    if instance == "PIN":
        return f"input port ({port_group(pin)})"
    master = level.master(instance)
    base = base_of(master)
    if master == SLICE:
        return "slice output"
    if MEMORY.match(master):
        return "memory output"
    if CLOCK_GATE.match(base):
        return "clock gate"
    if SEQUENTIAL.match(base):
        return "register"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def sink_kind(level, instance, pin):
    if instance == "PIN":
        return "output port"
    master = level.master(instance)
    base = base_of(master)
    if pin in ("CLK", "clk", "core_clk", "ring_clk"):
        return "clock pin"
    if master == SLICE or MEMORY.match(master) or CLOCK_GATE.match(base) or SEQUENTIAL.match(base):
        return level.endpoint_class(instance, pin)
    return "logic"


def read_reach(path):
    """The strongest buffer's reach on each layer pair and its largest load, and the register's pin loads."""
    pairs = {}
    pins = {}
    cells = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if REACH_PAIR.match(line):
                pairs[line.split()[0]] = line
            elif REACH_PIN.match(line):
                name, value = line.split()
                pins[name.split("/")[1]] = float(value)
            elif line.startswith("BUF"):
                if not REACH_CELL.match(line):
                    raise Fault(f"{path}: unparsed line {line!r}")
                words = line.split()
                cells[words[0]] = {"load": float(words[2]), "reach": dict(zip(PAIRS, map(float, words[3:6])))}
    missing = [pair for pair in PAIRS if pair not in pairs] + [pin for pin in ("D", "SI", "SE") if pin not in pins]
    if missing or not cells:
        raise Fault(f"{path}: no {' '.join(missing) or 'buffer'} lines")
    reach = {}
    for pair in PAIRS:
        cell = max(cells, key=lambda name: cells[name]["reach"][pair])
        reach[pair] = (cells[cell]["reach"][pair], cell)
    cell = max(cells, key=lambda name: cells[name]["load"])
    return {"reach": reach, "load": (cells[cell]["load"], cell), "pins": pins}


def repeater_breakdown(level, buffers, routing, reach, report):
    repeaters = sorted(name for name, kind in buffers.items() if kind in REPEATER_KINDS)
    transported = {}
    records = []
    for name in repeaters:
        net = level.input_net(name)
        if net is None:
            raise Fault(f"repeater {name} has no input net")
        (instance, pin), chain = level.origin(net)
        source_net = level.net_of.get((instance, pin))
        if source_net not in transported:
            sinks, cells = level.tree(source_net)
            if not sinks:
                raise Fault(f"net {source_net} behind {name} reaches no sink")
            source = source_kind(level, instance, pin)
            kinds = sorted({sink_kind(level, *sink) for sink in sinks})
            origin = level.location(instance, pin)
            span = max(abs(x - origin[0]) + abs(y - origin[1]) for x, y in (level.location(*sink) for sink in sinks))
            function = ""
            if any(level.kinds[cell] == "clock" for cell in cells + chain) or "clock pin" in kinds:
                function = "clock"
            elif source == "input port (reset)" or RESET.search(f"{instance} {source_net}"):
                function = "reset"
            elif source == "input port (scan)" and pin == "scan_en":
                function = "scan enable"
            layers = collections.Counter()
            for tree_net in [source_net] + [level.output_net(cell) for cell in cells]:
                if tree_net is None:
                    continue
                if tree_net not in routing:
                    raise Fault(f"net {tree_net} behind {name} is not in the routed DEF")
                layers.update(routing[tree_net])
            main = max(layers, key=layers.get) if sum(layers.values()) > 0 else "M1"
            if main not in PAIR_OF:
                raise Fault(f"net {source_net} runs mostly on {main}, which has no reach")
            pair = PAIR_OF[main]
            load = sum(reach["pins"][REGISTER_PIN_OF.get(sink_kind(level, *sink), "D")] for sink in sinks)
            minimum = max(math.ceil(span / reach["reach"][pair][0]) - 1, math.ceil(load / reach["load"][0]) - 1, 0)
            transported[source_net] = {"function": function, "source": source, "sinks": kinds, "count": len(sinks),
                                       "span": span, "driver": f"{instance}/{pin}" if instance != "PIN" else pin,
                                       "repeaters": sum(1 for cell in cells if buffers.get(cell) in REPEATER_KINDS),
                                       "pair": pair, "load": load, "minimum": minimum}
        net = transported[source_net]
        output = level.output_net(name)
        served, _ = level.tree(output) if output is not None else ([], [])
        served_kinds = sorted({sink_kind(level, *sink) for sink in served})
        if not served:
            net_class = "unloaded"
        elif net["function"]:
            net_class = net["function"]
        else:
            net_class = f"{net['source']} -> {' + '.join(served_kinds)}"
        lengths = {} if output is None else routing.get(output)
        if lengths is None:
            raise Fault(f"output net {output} of {name} is not in the routed DEF")
        length = sum(lengths.values())
        layer = max(lengths, key=lengths.get) if length > 0 else "none"
        records.append({"repeater": name, "kind": buffers[name], "master": level.master(name), "net_class": net_class,
                        "driver": net["driver"], "sinks": " + ".join(net["sinks"]), "sink_count": str(net["count"]),
                        "served": " + ".join(served_kinds) or "none", "served_count": str(len(served)),
                        "output_net": output, "length": f"{length:.2f}", "layer": layer,
                        "span": f"{net['span']:.1f}", "net_repeaters": str(net["repeaters"]), "net": source_net,
                        "net_pair": net["pair"], "net_load": f"{net['load']:.1f}", "net_minimum": str(net["minimum"])})

    classes = collections.defaultdict(list)
    for record in records:
        classes[record["net_class"]].append(record)
    layers = sorted({record["layer"] for record in records}, key=lambda layer: (layer == "none", layer))
    width = max(len(name) for name in classes) + 1
    report.append(f"repeaters: {len(records)} (slew/load {sum(1 for r in records if r['kind'] == 'slew')}, "
                  f"rebuffer {sum(1 for r in records if r['kind'] == 'rebuffer')}, "
                  f"port {sum(1 for r in records if r['kind'] == 'port')}), by the source of the net they carry "
                  f"and the sinks behind them")
    report.append("bins by the routed length of the repeater's own output net in um; the distinct nets carried, "
                  "repeaters per net, and the mean span of those nets from driver to farthest sink")
    report.append(f"{'net class':<{width}}{'count':>7}" + "".join(f"{label:>8}" for _, label in LENGTH_BINS)
                  + f"{'nets':>7}{'per net':>8}{'span um':>9}")
    order = sorted(classes, key=lambda name: -len(classes[name]))
    for name in order:
        group = classes[name]
        bins = collections.Counter(next(label for limit, label in LENGTH_BINS if float(record["length"]) < limit)
                                   for record in group)
        nets = {record["net"] for record in group}
        report.append(f"{name:<{width}}{len(group):>7}"
                      + "".join(f"{bins[label] or '.':>8}" for _, label in LENGTH_BINS)
                      + f"{len(nets):>7}{len(group) / len(nets):>8.1f}"
                      + f"{mean([transported[net]['span'] for net in nets]):>9.1f}")
    report.append(f"{'total':<{width}}{len(records):>7}")
    report.append("")
    report.append("repeaters by the layer that carries most of their own output net")
    report.append(f"{'net class':<{width}}" + "".join(f"{layer:>7}" for layer in layers))
    for name in order:
        counts = collections.Counter(record["layer"] for record in classes[name])
        report.append(f"{name:<{width}}" + "".join(f"{counts[layer] or '.':>7}" for layer in layers))

    # against the reach of the strongest buffer
    carried = collections.Counter(record["net"] for record in records)
    strongest = ", ".join(f"{pair} {reach['reach'][pair][0]:g} um ({reach['reach'][pair][1]})" for pair in PAIRS)
    pins = reach["pins"]
    report.append("")
    report.append("repeaters against the physics minimum of the nets they carry, the fewest repeaters that the repeater "
                  "reach table allows for a net: max(ceil(span / reach) - 1, ceil(pin load / max load) - 1, 0)")
    report.append(f"reach: the strongest buffer's into its own input, on the pair of the layer that carries most of the "
                  f"net's routed length over all its buffered segments (M1 counts as M2-M3, and M6 as M6-M7 in the "
                  f"slice): {strongest}; max load {reach['load'][0]:g} fF ({reach['load'][1]})")
    report.append(f"pin load: every sink as the register's D pin ({pins['D']:.2f} fF), scan inputs as SI "
                  f"({pins['SI']:.2f} fF) and scan enables as SE ({pins['SE']:.2f} fF); wire capacitance and the "
                  f"driver's own strength are left out, so the minimum is a lower bound")
    report.append("a net whose repeaters fall in several classes shares its minimum among them by its repeaters; "
                  "fanout and span are means over the nets, and the pair columns count nets by their main layer pair")
    report.append(f"{'net class':<{width}}{'count':>7}{'nets':>7}{'per net':>8}{'fanout':>8}{'span um':>9}"
                  + "".join(f"{pair:>7}" for pair in PAIRS) + f"{'minimum':>9}{'excess':>8}")
    total_minimum = 0.0
    for name in order:
        group = classes[name]
        nets = {record["net"] for record in group}
        minimum = sum(transported[record["net"]]["minimum"] / carried[record["net"]] for record in group)
        total_minimum += minimum
        pairs = collections.Counter(transported[net]["pair"] for net in nets)
        report.append(f"{name:<{width}}{len(group):>7}{len(nets):>7}{len(group) / len(nets):>8.1f}"
                      f"{mean([transported[net]['count'] for net in nets]):>8.1f}"
                      f"{mean([transported[net]['span'] for net in nets]):>9.1f}"
                      + "".join(f"{pairs[pair] or '.':>7}" for pair in PAIRS)
                      + f"{minimum:>9.0f}{len(group) - minimum:>8.0f}")
    report.append(f"{'total':<{width}}{len(records):>7}{len(carried):>7}{len(records) / len(carried):>8.1f}"
                  f"{'':>17}" + "".join(f"{'':>7}" for _ in PAIRS)
                  + f"{total_minimum:>9.0f}{len(records) - total_minimum:>8.0f}")
    return records


def write_tsv(path, fields, records, title):
    with open(path + ".tmp", "w") as output:
        output.write(f"# generated by make buffer-breakdown from scripts/buffer_breakdown.py: {title}\n")
        output.write("\t".join(fields) + "\n")
        for record in records:
            output.write("\t".join(str(record[field]) for field in fields) + "\n")
    os.replace(path + ".tmp", path)


def write_report(args):
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    level = Level(args.def_path, lefs)
    buffers = {row["buffer"]: row["kind"] for row in read_table(args.buffers, ["buffer", "kind", "master"])}
    inserted = {name: kind for name, kind in level.kinds.items() if kind in HOLD_KINDS + REPEATER_KINDS}
    if inserted != buffers:
        different = sorted(set(inserted.items()) ^ set(buffers.items()))
        raise Fault(f"{args.buffers} and the DEF differ in {len(different)} buffers, such as {different[:3]}")
    _, _, nets = read_routing(args.def_path)
    routing = {unescape(name): net["length"] for name, net in nets.items()}

    report = [f"{args.level}: inserted buffers of the routed level (generated by make buffer-breakdown from "
              f"scripts/buffer_breakdown.py)", ""]
    hold = hold_breakdown(level, buffers, args.session, report)
    report.append("")
    repeaters = repeater_breakdown(level, buffers, routing, read_reach(args.reach), report)

    write_tsv(args.hold, ["buffer", "binding", "slack", "start_class", "endpoint_class", "start", "endpoint", "launch",
                          "capture", "capture_minus_launch", "late_skew", "launch_pin", "capture_pin", "logic_levels",
                          "on_path", "ties", "same_leaf", "same_gate", "launch_tap", "capture_tap", "tap_hops"], hold,
              f"hold buffers of {args.level} by their binding path")
    write_tsv(args.repeaters, ["repeater", "kind", "master", "net_class", "driver", "sinks", "sink_count", "served",
                               "served_count", "output_net", "length", "layer", "span", "net_repeaters", "net_pair",
                               "net_load", "net_minimum"], repeaters,
              f"repeaters of {args.level} by the net they carry")
    with open(args.text + ".tmp", "w") as output:
        output.write("\n".join(report) + "\n")
    os.replace(args.text + ".tmp", args.text)
    print("\n".join(report))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("buffers", help="list the hold buffers and repeaters of a routed DEF")
    listing.add_argument("--def", dest="def_path", required=True)
    listing.add_argument("--lef", nargs="+", required=True)
    listing.add_argument("--output", required=True)
    report = commands.add_parser("report", help="merge the timing sessions and classify every buffer")
    report.add_argument("--level", required=True)
    report.add_argument("--def", dest="def_path", required=True)
    report.add_argument("--lef", nargs="+", required=True)
    report.add_argument("--buffers", required=True)
    report.add_argument("--session", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "TSV"))
    report.add_argument("--hold", required=True)
    report.add_argument("--repeaters", required=True)
    report.add_argument("--reach", required=True, help="the repeater reach table")
    report.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_path] + ([args.buffers, args.reach] + [session[2] for session in args.session]
                                       if args.command == "report" else []):
            if not os.path.exists(path):
                raise Fault(f"missing input {path}")
        return write_buffers(args) if args.command == "buffers" else write_report(args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
