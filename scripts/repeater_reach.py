#!/usr/bin/env python3
"""Longest wire, on each routing layer pair, that one buffer drives within the data transition limit."""
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap

PAIRS = (("M2", "M3"), ("M4", "M5"), ("M6", "M7"))
SECTIONS = 50
# each search round times this many points inside every bracket, so a round narrows it eightfold
POINTS = 7
LENGTH_RANGE = (1.0, 3000.0)
LOAD_RANGE = (0.5, 3000.0)
LENGTH_STEP = 0.25
LOAD_STEP = 0.25
LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
RESULT = re.compile(r"^reach (\d+) (\d+(?:\.\d+)?(?:e[-+]?\d+)?) (\d+(?:\.\d+)?(?:e[-+]?\d+)?)$")
CAPACITANCE = re.compile(r"^capacitance (\S+) (\d+(?:\.\d+)?(?:e[-+]?\d+)?)$")
CELL = re.compile(r"^cell (\S+) (\d+)$")
TIMER_ERROR = re.compile(r"^\[?(ERROR|Error)|^Error:")


class Fault(Exception):
    pass


def read_layer_rc(path):
    """Resistance in kohm and capacitance in fF per um of every layer, as the kit's layer RC gives them."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = LAYER_RC.match(line.strip())
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for pair in PAIRS:
        for layer in pair:
            if layer not in layers:
                raise Fault(f"{path} gives no resistance and capacitance for {layer}")
    return layers


def pair_name(pair):
    return "-".join(pair)


class Batch:
    """One timer session: a driver and its wire or lumped load for every point of the round."""

    def __init__(self):
        self.cells = []
        self.wires = []
        self.outputs = []
        self.nets = []
        self.loads = []
        self.pins = []

    def line(self, driver, sink, sink_pin, length, rc):
        index = len(self.pins)
        resistance, capacitance = rc
        self.cells.append(f"{driver} driver{index} (.A(in{index}), .Y(wire{index}));")
        self.cells.append(f"{sink} sink{index} (.{sink_pin}(wire{index}));")
        self.wires.append(f"wire{index}")
        nodes = [f"driver{index}:Y"] + [f"wire{index}:{section}" for section in range(1, SECTIONS)] \
            + [f"sink{index}:{sink_pin}"]
        piece = length / SECTIONS
        spef = [f"*D_NET wire{index} {capacitance * length:.6g}", "*CONN", f"*I driver{index}:Y O",
                f"*I sink{index}:{sink_pin} I", "*CAP"]
        for number, node in enumerate(nodes):
            share = 0.5 if number in (0, SECTIONS) else 1.0
            spef.append(f"{number + 1} {node} {share * capacitance * piece:.6g}")
        spef.append("*RES")
        for number in range(SECTIONS):
            spef.append(f"{number + 1} {nodes[number]} {nodes[number + 1]} {resistance * piece:.6g}")
        spef.append("*END")
        self.nets.append("\n".join(spef))
        self.pins.append((f"sink{index}/{sink_pin}", f"driver{index}/Y"))
        return index

    def load(self, driver, capacitance):
        index = len(self.pins)
        self.cells.append(f"{driver} driver{index} (.A(in{index}), .Y(out{index}));")
        self.outputs.append(f"out{index}")
        self.loads.append(f"set_load -pin_load {capacitance:.6g} [get_ports out{index}]")
        self.pins.append((f"driver{index}/Y", f"driver{index}/Y"))
        return index

    def run(self, options, folder, pins):
        count = len(self.pins)
        cells = {line.split()[0] for line in self.cells}
        inputs = [f"in{index}" for index in range(count)]
        with open(os.path.join(folder, "reach.v"), "w") as netlist:
            netlist.write(f"module reach ({', '.join(inputs + self.outputs)});\n")
            netlist.write("".join(f"  input {name};\n" for name in inputs))
            netlist.write("".join(f"  output {name};\n" for name in self.outputs))
            netlist.write("".join(f"  wire {name};\n" for name in self.wires))
            netlist.write("".join(f"  {cell}\n" for cell in self.cells))
            netlist.write("endmodule\n")
        with open(os.path.join(folder, "reach.spef"), "w") as spef:
            spef.write('*SPEF "IEEE 1481-1998"\n*DESIGN "reach"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "-"\n'
                       '*VERSION "-"\n*DESIGN_FLOW "-"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                       '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')
            spef.write("\n\n".join(self.nets) + "\n")
        # A cell that no library holds would be linked as an empty box and timed without its pins, so every
        # cell is looked up before the netlist is read.
        script = [f"read_liberty {library}" for library in options.liberty]
        script += [f'puts "cell {cell} [llength [get_lib_cells -quiet */{cell}]]"' for cell in sorted(cells)]
        script += ["read_verilog reach.v", "link_design reach"]
        if self.nets:
            script.append("read_spef reach.spef")
        script.append(f"set_input_transition {options.input_slew} [all_inputs]")
        script += self.loads
        for index, (far, near) in enumerate(self.pins):
            script.append(f'puts "reach {index} [get_property [get_pins {far}] slew_max] '
                          f'[get_property [get_pins {near}] slew_max]"')
        for name in pins:
            script.append(f'puts "capacitance {name} [get_property [get_lib_pins */{name}] capacitance]"')
        with open(os.path.join(folder, "reach.tcl"), "w") as handle:
            handle.write("\n".join(script) + "\n")

        command = shlex.split(options.timer) + ["reach.tcl"]
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        slews = {}
        capacitances = {}
        for line in result.stdout.splitlines():
            match = CELL.match(line.strip())
            if match and match.group(2) == "0":
                raise Fault(f"cell {match.group(1)} is in none of the libraries")
            if TIMER_ERROR.search(line):
                raise Fault(f"timer: {line.strip()}")
            if line.startswith("reach"):
                match = RESULT.match(line.strip())
                if not match:
                    raise Fault(f"unparsed timer line {line.strip()!r}")
                slews[int(match.group(1))] = max(float(match.group(2)), float(match.group(3)))
            elif line.startswith("capacitance"):
                match = CAPACITANCE.match(line.strip())
                if not match:
                    raise Fault(f"unparsed timer line {line.strip()!r}")
                capacitances[match.group(1)] = float(match.group(2))
        if result.returncode != 0:
            tail = "; ".join(result.stdout.strip().splitlines()[-3:])
            raise Fault(f"timer exited with {result.returncode}: {tail}")
        missing = [index for index in range(count) if index not in slews]
        if missing:
            raise Fault(f"timer gave no slew for {len(missing)} of {count} points")
        if set(capacitances) != set(pins):
            raise Fault(f"timer gave no capacitance for {sorted(set(pins) - set(capacitances))}")
        return slews, capacitances


def search(options, cases, folder, pins):
    """The largest length or load of every case whose slew stays within the limit, found by bracketing."""
    brackets = {key: list(case["range"]) for key, case in cases.items()}
    capacitances = {}
    rounds = 0
    first = True
    while first or any(high - low > cases[key]["step"] for key, (low, high) in brackets.items()):
        batch = Batch()
        points = {}
        for key, (low, high) in brackets.items():
            case = cases[key]
            if not first and high - low <= case["step"]:
                continue
            values = [low, high] if first else [low + (high - low) * (step + 1) / (POINTS + 1)
                                                   for step in range(POINTS)]
            for value in values:
                if case["kind"] == "line":
                    index = batch.line(case["cell"], case["sink"], case["sink_pin"], value, case["rc"])
                else:
                    index = batch.load(case["cell"], value)
                points[index] = (key, value)
        slews, capacitances = batch.run(options, folder, pins)
        rounds += 1
        for key in {key for key, _ in points.values()}:
            values = sorted((value, slews[index]) for index, (point_key, value) in points.items() if point_key == key)
            low, high = brackets[key]
            if first:
                if values[0][1] > options.limit or values[-1][1] <= options.limit:
                    raise Fault(f"{cases[key]['label']}: slew {values[0][1]:.1f} to {values[-1][1]:.1f} ps over "
                                f"{low:g} to {high:g} does not bracket the {options.limit:g} ps limit")
                continue
            for value, slew in values:
                if slew > options.limit:
                    high = value
                    break
                low = value
            brackets[key] = [low, high]
        first = False
    print(f"{len(cases)} searches in {rounds} timer sessions")
    return {key: low for key, (low, _) in brackets.items()}, capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--register-pins", nargs="+", required=True, metavar="CELL/PIN",
                        help="a register's input pins, the first of which is the second far end")
    parser.add_argument("--limit", type=float, required=True, help="transition limit in ps")
    parser.add_argument("--input-slew", type=float, required=True, help="slew at the driver's input in ps")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        for path in options.liberty + [options.layer_rc]:
            if not os.path.isfile(path):
                raise Fault(f"missing input {path}")
        layers = read_layer_rc(options.layer_rc)
        rc = {pair: tuple((layers[pair[0]][field] + layers[pair[1]][field]) / 2 for field in (0, 1))
              for pair in PAIRS}
        register, register_pin = options.register_pins[0].split("/")
        pins = options.register_pins + [f"{cell}/A" for cell in options.cells]

        cases = {}
        for cell in options.cells:
            cases[(cell, "load")] = {"kind": "load", "cell": cell, "range": LOAD_RANGE, "step": LOAD_STEP,
                                     "label": f"{cell} lumped load"}
            for pair in PAIRS:
                for far, sink, sink_pin in (("own", cell, "A"), ("register", register, register_pin)):
                    cases[(cell, pair, far)] = {"kind": "line", "cell": cell, "sink": sink, "sink_pin": sink_pin,
                                                "rc": rc[pair], "range": LENGTH_RANGE, "step": LENGTH_STEP,
                                                "label": f"{cell} on {pair_name(pair)} into {sink}/{sink_pin}"}
        with tempfile.TemporaryDirectory(prefix="reach") as folder:
            found, capacitances = search(options, cases, folder, pins)

        libraries = sorted({os.path.basename(path) for path in options.liberty})
        notes = [
            f"The longest wire on each layer pair that a buffer drives with every pin within the {options.limit:g} ps "
            f"data transition limit, and the largest lumped load that it drives within that limit.",
            f"Libraries: {', '.join(libraries)}; slews are not derated.",
            f"The driver's input slew is {options.input_slew:g} ps, which a repeater sees when the one before it "
            f"drives a full reach.",
            f"Wire: a uniform RC line of {SECTIONS} pi sections, half its length on each layer of the pair, with the "
            f"layers' resistance and capacitance per um from the kit's layer RC (setRC.tcl); vias and coupling are "
            f"left out. Lengths are found to {LENGTH_STEP:g} um and loads to {LOAD_STEP:g} fF, and both are rounded "
            f"down.",
        ]
        text = ["Repeater reach (generated by make repeater-reach from scripts/repeater_reach.py)", ""]
        for note in notes:
            text += textwrap.wrap(note, 116)
        text += ["", f"{'layer pair':<12}{'ohm/um':>8}{'fF/um':>8}"]
        for pair in PAIRS:
            text.append(f"{pair_name(pair):<12}{rc[pair][0] * 1000:>8.2f}{rc[pair][1]:>8.4f}")
        text += ["", f"{'register pin':<24}{'fF':>6}"]
        for name in options.register_pins:
            text.append(f"{name:<24}{capacitances[name]:>6.2f}")
        text += ["",
                 f"{'':<22}{'input':>7}{'max load':>10}{'reach into its own input, um':>32}"
                 f"{'reach into ' + register + ' ' + register_pin + ', um':>40}",
                 f"{'cell':<22}{'fF':>7}{'fF':>10}{'':>11}" + "".join(f"{pair_name(pair):>7}" for pair in PAIRS)
                 + f"{'':>19}" + "".join(f"{pair_name(pair):>7}" for pair in PAIRS)]
        for cell in options.cells:
            text.append(f"{cell:<22}{capacitances[cell + '/A']:>7.2f}{math.floor(found[(cell, 'load')]):>10d}"
                        f"{'':>11}" + "".join(f"{math.floor(found[(cell, pair, 'own')]):>7d}" for pair in PAIRS)
                        + f"{'':>19}" + "".join(f"{math.floor(found[(cell, pair, 'register')]):>7d}"
                                               for pair in PAIRS))
        with open(options.output + ".tmp", "w") as output:
            output.write("\n".join(text) + "\n")
        os.replace(options.output + ".tmp", options.output)
        print("\n".join(text))
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
