#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

# pins on the side of their interface; the slice's inner edge is south
SIDES = {
    "bfe_slice": [
        ("in_*", "west"), ("ring_clk", "west"), ("acc_*", "east"), ("ring_*", "north"), ("node_id*", "north"),
        ("core_clk", "south"), ("core_rst", "south"), ("scan_*", "south"),
    ],
    "bfe_top": [
        ("pr_*", "west"), ("rp_*", "east"), ("ring_*", "north"),
        ("core_clk", "south"), ("core_rst_n", "south"), ("scan_*", "south"),
    ],
}
LAYERS = {"bfe_slice": ("M6", "M5-M6"), "bfe_top": ("M7", "M6-M7")}
# the slice's clock pin is placed by the pin placer on an M5 track near the centre of the inner edge
CLOCK_PIN_REACH = {"bfe_slice": 2.0, "bfe_top": 1.0}
CHAIN_CLOCKS = ["core_clk"] * 4 + ["ring_clk"]
UTILIZATION = (52.0, 3.0, 65.0)
SLICE_CHANNEL_MAX = 12.0
TOP_MARGIN = 20.0
TOP_WEST_STRIP = 70.0
TOP_EAST_STRIP = 100.0
# a transport register's farther end lies at most this share of the two ends' distances away, and a slice's
# reset copy within this many um of its slice pin
SPAN_SHARE = 0.75
RESET_COPY_REACH = 20.0
# the port reset register's wires to both handshake registers add up to at most this share of their distance
PORT_RESET_DETOUR = 1.25
# spans shorter than this, such as a west slice's credit next to ingress, have no middle to keep
SHORT_SPAN = 40.0

# where the pins of a macro lie once it is turned, for macros with all pins on their west edge
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        if not passed:
            self.items.append(text)
        return passed


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    """Size, class and pin directions of each macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "shapes": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "RECT" and pin not in masters[name]["shapes"]:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    masters[name]["shapes"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0, "rows": [], "soft": []}
    section = None
    with open(path) as handle:
        text = handle.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                design["rows"].append(words)
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            component = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][name] = component
        elif section == "PINS":
            name = unescape(words[1])
            pin = {"net": None, "layer": None, "x": None, "y": None, "direction": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "FIRM") and pin["x"] is None:
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words and "SOFT" in words and "COMPONENT" not in words and "RECT" in words:
                numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                design["soft"].append(tuple(numbers[:4]))
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            design["nets"][name] = connections
    return design


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def netlist_area(path, masters):
    """Cell and macro area of a synthesized netlist, by the LEF sizes of its masters."""
    area = 0.0
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def check_utilization(design, masters, units, failures):
    core = [float(value) for value in ARGS.core.split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"].startswith(("CORE", "BLOCK")):
            placed += width * height
    placed = 100.0 * placed / core_area
    target, tolerance, ceiling = UTILIZATION
    starting = None
    if ARGS.netlist:
        starting = 100.0 * netlist_area(ARGS.netlist, masters) / core_area
        failures.check(abs(starting - target) <= tolerance,
                       f"the synthesized netlist fills {starting:.1f}% of the core, not {target:.0f}% within {tolerance:.0f} points")
    else:
        failures.check(False, "no synthesized netlist given, so the starting utilization is unknown")
    failures.check(placed <= ceiling, f"the placed cells fill {placed:.1f}% of the core, over {ceiling:.0f}%")
    return starting, placed


def check_halos(design, masters, units, settings, failures):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [(name, box_of(component, masters, units)) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    failures.check(all(design["components"][name]["status"] in ("FIXED", "FIRM") for name, _ in macros),
                   "a macro is not fixed")
    keepouts = [(name, (box[0] - round(halo_x * units), box[1] - round(halo_y * units),
                        box[2] + round(halo_x * units), box[3] + round(halo_y * units))) for name, box in macros]
    intruders = 0
    example = None
    for name, component in design["components"].items():
        kind = masters[component["master"]]["class"]
        if not kind.startswith("CORE") or component["status"] is None:
            continue
        box = box_of(component, masters, units)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                example = example or f"{name} in the keep-out of {macro}"
                break
    failures.check(intruders == 0, f"{intruders} cells in macro keep-outs, first {example}")
    for index, (first, box) in enumerate(macros):
        for second, other in macros[index + 1:]:
            failures.check(not overlaps(box, other), f"macros {first} and {second} overlap")
    return len(macros), intruders


def check_pins(design, level, failures):
    die = design["die"]
    maximum = int(LAYERS[level][0][1:])
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            failures.check(False, f"pin {name} has no place")
            continue
        wanted = next((side for pattern, side in SIDES[level] if matches(name, pattern)), None)
        failures.check(wanted is not None, f"pin {name} belongs to no interface")
        if wanted:
            failures.check(side_of(pin, die) == wanted, f"pin {name} is on the {side_of(pin, die)} edge, not the {wanted}")
        failures.check(pin["layer"] is not None and int(pin["layer"][1:]) <= maximum,
                       f"pin {name} is on {pin['layer']}, above {LAYERS[level][0]}")


def check_clock_pin(design, masters, units, level, failures):
    die = design["die"]
    pin = design["pins"].get("core_clk")
    if not failures.check(pin is not None and pin["x"] is not None, "core_clk has no place"):
        return
    if level == "bfe_slice":
        centre = (die[0] + die[2]) / 2
        failures.check(pin["layer"] == "M5", f"core_clk is on {pin['layer']}, not M5")
    else:
        edges = sorted({edge for component in design["components"].values() if component["master"] == "bfe_slice"
                        for edge in box_of(component, masters, units)[0:3:2]})
        centre = (edges[1] + edges[2]) / 2 if len(edges) == 4 else (die[0] + die[2]) / 2
        failures.check(pin["layer"] == "M7", f"core_clk is on {pin['layer']}, not M7")
    failures.check(abs(pin["x"] - centre) <= CLOCK_PIN_REACH[level] * units,
                   f"core_clk is {abs(pin['x'] - centre) / units:.2f} um from its centre")


def check_settings(settings, level, failures):
    top, clock = LAYERS[level]
    failures.check(settings.get("MAX_ROUTING_LAYER") == top,
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    failures.check(settings.get("BFE_CLOCK_LAYERS") == clock,
                   f"BFE_CLOCK_LAYERS is {settings.get('BFE_CLOCK_LAYERS')}, not {clock}")
    failures.check(settings.get("SCAN_CHAINS", "").split() == CHAIN_CLOCKS,
                   f"SCAN_CHAINS is '{settings.get('SCAN_CHAINS')}', not four chains on core_clk and one on ring_clk")


def check_slice_macros(design, masters, units, failures):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    rows = {"north": [], "south": []}
    for name, component in design["components"].items():
        if component["master"] in ("fakeram7_256x34", "fakeregfile_64x64"):
            box = box_of(component, masters, units)
            rows["north" if box[1] > middle else "south"].append((box[0], name, component, box))
    failures.check(len(rows["north"]) == 8 and len(rows["south"]) == 8, "the memories are not two rows of eight")
    for row, members in rows.items():
        members.sort()
        kinds = [component["master"] for _, _, component, _ in members]
        failures.check(kinds == ["fakeram7_256x34"] * 4 + ["fakeregfile_64x64"] * 4,
                       f"the {row} row is not four bit-index banks west of four accumulator banks")
        for _, name, component, box in members:
            edge = (die[3] - box[3]) if row == "north" else (box[1] - die[1])
            failures.check(edge <= round(2.0 * units), f"{name} does not stand against the {row} edge")
            # turned so that the clock pins, at one end of the pin edge, face the band
            allowed = ("S", "FS") if row == "north" else ("N", "FN")
            failures.check(component["orient"] in allowed, f"{name} is turned {component['orient']} in the {row} row")
        for first, second in zip(members[0::2], members[1::2]):
            facing = PIN_EDGE.get(first[2]["orient"]) == "east" and PIN_EDGE.get(second[2]["orient"]) == "west"
            failures.check(facing and second[3][0] > first[3][2],
                           f"{first[1]} and {second[1]} are no facing pair with a pin channel")


def check_top_macros(design, masters, units, failures):
    die = design["die"]
    slices = sorted((name, component) for name, component in design["components"].items()
                    if component["master"] == "bfe_slice")
    failures.check(len(slices) == 4, f"{len(slices)} slices, not 4")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    failures.check(abs(width / height - 1.5) <= 0.01, f"the die is {width:.2f} x {height:.2f} um, not 3:2")
    boxes = [box_of(component, masters, units) for _, component in slices]
    if len(boxes) == 4:
        xs = sorted({box[0] for box in boxes})
        ys = sorted({box[1] for box in boxes})
        failures.check(len(xs) == 2 and len(ys) == 2, "the slices are no 2x2 block")
        if len(xs) == 2 and len(ys) == 2:
            west_column = [box for box in boxes if box[0] == xs[0]]
            south_row = [box for box in boxes if box[1] == ys[0]]
            column_gap = (xs[1] - west_column[0][2]) / units
            row_gap = (ys[1] - south_row[0][3]) / units
            failures.check(0 < column_gap <= SLICE_CHANNEL_MAX and 0 < row_gap <= SLICE_CHANNEL_MAX,
                           f"channels of {column_gap:.2f} and {row_gap:.2f} um, not above 0 and at most {SLICE_CHANNEL_MAX} um")
            north = (die[3] - max(box[3] for box in boxes)) / units
            south = (min(box[1] for box in boxes) - die[1]) / units
            failures.check(abs(north - TOP_MARGIN) <= 1.0 and abs(south - TOP_MARGIN) <= 1.0,
                           f"margins of {north:.2f} and {south:.2f} um north and south, not {TOP_MARGIN} um")
            west = (xs[0] - die[0]) / units
            east = (die[2] - max(box[2] for box in boxes)) / units
            failures.check(abs(west - TOP_WEST_STRIP) <= 1.0, f"the west strip is {west:.2f} um, not {TOP_WEST_STRIP} um")
            failures.check(east >= TOP_EAST_STRIP - 0.5, f"the east strip is {east:.2f} um, under {TOP_EAST_STRIP} um")
    middle = (die[1] + die[3]) / 2
    for (name, component), box in zip(slices, boxes):
        wanted = "N" if box[1] > middle else "FS"
        failures.check(component["orient"] == wanted, f"{name} is turned {component['orient']}, not {wanted}")
    for name, component in design["components"].items():
        if component["master"] == "fakeram7_64x256":
            box = box_of(component, masters, units)
            failures.check(box[2] <= die[0] + TOP_WEST_STRIP * units and PIN_EDGE.get(component["orient"]) == "east",
                           f"the reach mask {name} is not in the west strip with its pins to the east")
        if component["master"] == "fakeram_256x64":
            box = box_of(component, masters, units)
            failures.check(box[0] >= die[2] - TOP_EAST_STRIP * units and PIN_EDGE.get(component["orient"]) == "west",
                           f"the egress record {name} is not in the east strip with its pins to the west")


def connectivity(design, masters):
    """Each net's driver and loads, and the net on each pin."""
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
                continue
            master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return driver, loads, net_of


def check_chains(design, masters, level, failures):
    components = design["components"]
    driver, loads, net_of = connectivity(design, masters)

    def master_of(instance):
        return components[instance]["master"] if instance in components else ""

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            inputs = [name for name, direction in masters[master_of(source)]["pins"].items() if direction == "INPUT"]
            following = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if following is None:
                return None
            net = net_of.get((source, following))
        return None

    def next_elements(net):
        found = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = master_of(instance)
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", instance))
                elif masters.get(master, {}).get("class", "").startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append(("block", instance, pin))
                elif re.match(r"(BUF|INV|HB)", master):
                    output = [name for name, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
                    if output and (instance, output[0]) in net_of:
                        queue.append(net_of[(instance, output[0])])
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    clocks = {name: clock_of(name) for name in scan_flops}
    # a first stage takes its data from a flop of another clock, directly or through gates such as the
    # synchronizer's own reset gate
    def source_flops(net):
        found = set()
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen or current not in driver:
                continue
            seen.add(current)
            source, _ = driver[current]
            if source == "PIN":
                continue
            if source in clocks:
                found.add(source)
                continue
            if masters.get(master_of(source), {}).get("class", "").startswith("BLOCK"):
                continue
            pins = masters.get(master_of(source), {}).get("pins", {})
            for pin, direction in pins.items():
                if direction == "INPUT" and (source, pin) in net_of:
                    queue.append(net_of[(source, pin)])
        return found

    first_stages = set()
    for name in scan_flops:
        net = net_of.get((name, "D"))
        if any(clocks[source] != clocks[name] for source in source_flops(net)):
            first_stages.add(name)

    on_chain = set()
    count = 0
    for chain, clock in enumerate(CHAIN_CLOCKS):
        head = design["pins"].get(f"scan_in[{chain}]")
        if not failures.check(head is not None and head["net"], f"scan_in[{chain}] is not connected"):
            continue
        net = head["net"]
        flops = []
        blocks = []
        ended = False
        last = None
        for _ in range(len(scan_flops) + 16):
            found = next_elements(net)
            if len(found) != 1:
                failures.check(False, f"chain {chain} forks or stops after {last or 'its input'} ({len(found)} next elements)")
                break
            element = found[0]
            if element[0] == "port":
                ended = failures.check(element[1] == f"scan_out[{chain}]", f"chain {chain} ends at {element[1]}")
                break
            if element[0] == "flop":
                name = element[1]
                failures.check(clocks[name] == clock, f"chain {chain} on {clock} holds {name} on {clocks[name]}")
                failures.check(name not in on_chain, f"{name} is on two chains")
                on_chain.add(name)
                flops.append(name)
                last = name
                net = net_of.get((name, "QN"))
            else:
                instance, pin = element[1], element[2]
                failures.check(pin == f"scan_in[{chain}]", f"chain {chain} enters {instance} at {pin}")
                blocks.append(instance)
                last = instance
                net = net_of.get((instance, f"scan_out[{chain}]"))
        if ended:
            count += 1
            failures.check(not flops or blocks or flops[-1] not in first_stages,
                           f"chain {chain} ends on the synchronizer's first stage {flops[-1] if flops else ''}")
            if level == "bfe_top":
                failures.check(blocks == sorted(blocks, key=lambda name: [int(part) if part.isdigit() else part
                                                                         for part in re.split(r"(\d+)", name)])
                               and len(blocks) == 4, f"chain {chain} passes {len(blocks)} slices out of order")
        print(f"chain {chain} on {clock}: {len(flops)} flops, {len(blocks)} blocks, {'ends at its port' if ended else 'broken'}")
    failures.check(count == len(CHAIN_CLOCKS), f"{count} whole chains, not {len(CHAIN_CLOCKS)}")
    missing = scan_flops - on_chain
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    plain = [name for name, component in components.items() if re.match(r"DFF[HL]Q", component["master"])]
    failures.check(not plain, f"{len(plain)} plain flops left unswapped, such as {plain[:3]}")
    return count, len(on_chain)


def centre_of(component, masters, units):
    box = box_of(component, masters, units)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_point(component, pin, masters, units):
    """Where a pin of a placed block lies, for the orientations of the slices."""
    width, height = masters[component["master"]]["size"]
    x, y = masters[component["master"]]["shapes"][pin]
    if component["orient"] in ("FN", "S"):
        x = width - x
    if component["orient"] in ("FS", "S"):
        y = height - y
    return (component["x"] + x * units, component["y"] + y * units)


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_spans(design, masters, units, failures):
    """Transport registers and reset copies against the ends of the wires they drive."""
    components = design["components"]
    driver, loads, net_of = connectivity(design, masters)
    pins_of = defaultdict(list)
    for (instance, pin), net in net_of.items():
        pins_of[instance].append((pin, net))

    def kind(instance):
        if instance not in components:
            return "port"
        master = components[instance]["master"]
        if masters[master]["class"].startswith("BLOCK"):
            return "block"
        return "register" if re.match(r"(SDF|DFF|ICG)", master) else "logic"

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin)

    def reached(queue, group, forward):
        """Block pins and registers reached through logic from the given nets."""
        seen = set()
        block_pins = []
        registers = []
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            ends = loads[net] if forward else [driver[net]] if net in driver else []
            for instance, pin in ends:
                if pin == "SI" or pin.startswith("scan_in"):
                    continue
                found = kind(instance)
                if found == "block":
                    block_pins.append(pin_point(components[instance], pin, masters, units))
                elif found == "register":
                    if instance not in group:
                        registers.append(instance)
                elif found == "logic":
                    wanted = "OUTPUT" if forward else "INPUT"
                    queue.extend(other for other_pin, other in pins_of[instance] if direction(instance, other_pin) == wanted)
        return block_pins, registers

    def flow_end(group, forward):
        """The slice pins or the unit registers at one end of a group's data flow, as a point."""
        if forward:
            queue = deque(net for instance in group for pin, net in pins_of[instance] if direction(instance, pin) == "OUTPUT")
        else:
            queue = deque(net for instance in group for pin, net in pins_of[instance]
                          if direction(instance, pin) == "INPUT" and pin not in ("CLK", "SE", "SI"))
        block_pins, registers = reached(queue, group, forward)
        registers = [centre_of(components[name], masters, units) for name in registers if name.startswith("u_")]
        if block_pins:
            return "slice", mean(block_pins)
        return ("strip", mean(registers)) if registers else (None, None)

    # no transport register stands at one end of its span
    groups = defaultdict(list)
    for name in components:
        match = re.match(r"(u_[a-z]+_transport(\[\d+\])?)\.", name)
        if match and kind(name) == "register":
            groups[match.group(1)].append(name)
    failures.check(len(groups) > 0, "no transport registers found")
    worst = 0.0
    for name, group in sorted(groups.items()):
        centre = mean([centre_of(components[instance], masters, units) for instance in group])
        ends = [flow_end(group, False)[1], flow_end(group, True)[1]]
        if not failures.check(None not in ends, f"{name} has an end that reaches no register or slice pin"):
            continue
        near, far = sorted(distance(centre, end) for end in ends)
        if far <= SHORT_SPAN * units:
            continue
        share = far / (near + far)
        worst = max(worst, share)
        failures.check(share <= SPAN_SHARE, f"{name} stands at one end of its span, {far / units:.0f} um from the other "
                                            f"and {near / units:.0f} um from this one")

    # each slice's reset copy at its slice pin
    copies = 0
    for name in components:
        if kind(name) != "register" or name.startswith("u_") or "." in name:
            continue
        ending, point = flow_end([name], True)
        if ending == "slice":
            copies += 1
            gap = distance(centre_of(components[name], masters, units), point) / units
            failures.check(gap <= RESET_COPY_REACH, f"the reset copy {name} is {gap:.0f} um from its slice pin")
    slices = sum(1 for component in components.values() if component["master"] == "bfe_slice")
    failures.check(copies == 2 * slices, f"{copies} reset copies drive slice pins, not a core and a ring copy for each slice")

    # the register that clears both port handshake registers stands between them
    handshake = []
    for port in ("pr_ready", "rp_valid"):
        net = design["pins"].get(port, {}).get("net")
        handshake.append(reached(deque([net]), [], False)[1] if net else [])
    if failures.check(all(len(registers) == 1 for registers in handshake), "the port handshake registers are not found"):
        ends = [centre_of(components[registers[0]], masters, units) for registers in handshake]
        clearing = [name for name in components if kind(name) == "register" and not name.startswith("u_")
                    and all(registers[0] in reached(deque(net for pin, net in pins_of[name]
                                                          if direction(name, pin) == "OUTPUT"), [name], True)[1]
                            for registers in handshake)]
        if failures.check(len(clearing) == 1, f"{len(clearing)} registers clear both port handshake registers, not one"):
            near, far = sorted(distance(centre_of(components[clearing[0]], masters, units), end) for end in ends)
            direct = distance(ends[0], ends[1])
            failures.check(far / (near + far) <= SPAN_SHARE and near + far <= PORT_RESET_DETOUR * direct,
                           f"{clearing[0]} stands {far / units:.0f} and {near / units:.0f} um from the port handshake "
                           f"registers, which lie {direct / units:.0f} um apart")

    # transport registers and reset copies stand in the windows of the channels' soft blockages
    def blocked_at(point):
        return any(box[0] < point[0] < box[2] and box[1] < point[1] < box[3] for box in design["soft"])

    blocked = [name for name in components if (name.startswith("u_") and "_transport" in name.split(".")[0]
                                               or re.match(r"slice_\w+_rst", name)) and kind(name) == "register"
               and blocked_at(centre_of(components[name], masters, units))]
    failures.check(not blocked, f"{len(blocked)} transport or reset registers under a soft blockage, such as {blocked[:2]}")
    print(f"{len(groups)} transport groups, the farther end at most {100 * worst:.0f}% of a span; {copies} reset copies")


def main():
    level = ARGS.level
    settings = read_config(ARGS.config)
    lefs = sorted(glob.glob(os.path.join(ARGS.kit, "lef", "*.lef"))) + ARGS.block_lef
    masters = read_lef_masters(lefs)
    design = read_def(ARGS.def_file)
    units = design["units"]
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        print(f"FAIL: masters without a LEF: {sorted(unknown)[:5]}")
        return 1
    failures = Failures()
    failures.check(design["die"] is not None, "the DEF has no die")
    check_settings(settings, level, failures)
    check_pins(design, level, failures)
    check_clock_pin(design, masters, units, level, failures)
    macros, intruders = check_halos(design, masters, units, settings, failures)
    if level == "bfe_slice":
        width = design["die"][2] - design["die"][0]
        height = design["die"][3] - design["die"][1]
        failures.check(width == height, "the slice is not square")
        starting, placed = check_utilization(design, masters, units, failures)
        print(f"utilization {starting or 0:.1f}% from synthesis, {placed:.1f}% placed")
        check_slice_macros(design, masters, units, failures)
    else:
        check_top_macros(design, masters, units, failures)
        check_spans(design, masters, units, failures)
    chains, flops = check_chains(design, masters, level, failures)
    print(f"{macros} macros, {intruders} cells in keep-outs, {chains} chains with {flops} flops")
    for item in failures.items:
        print(f"FAIL: {item}")
    print(f"{level}: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} failed)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--kit", required=True, help="the platform folder, with lef/")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--core", help="core box in um, for the utilization; default: from the config")
    parser.add_argument("--netlist", help="the synthesized netlist, for the starting utilization")
    ARGS = parser.parse_args()
    if ARGS.core is None:
        ARGS.core = read_config(ARGS.config).get("CORE_AREA")
    sys.exit(main())
