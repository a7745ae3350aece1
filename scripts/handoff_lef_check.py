#!/usr/bin/env python3
"""Check a level's LEF abstract against its routed DEF: the outline, every pin and the blockages."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}

# clauses of a net that carry no geometry, with the number of words that follow them
NET_CLAUSES = {"USE": 1, "SOURCE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "VOLTAGE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "XTALK": 1}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_READ = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
DEF_SKIPPED = {"NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS",
               "PINPROPERTIES", "FILLS", "SLOTS"}


class ParseError(Exception):
    pass


def strip_lef(text):
    # strings can span lines, so they are blanked before the comments, keeping the line count
    text = re.sub(r'"[^"]*"', lambda match: "\n" * match.group(0).count("\n"), text)
    return [line.split("#")[0].split() for line in text.split("\n")]


def read_lef(path, strict, faults):
    result = {"layers": {}, "vias": {}, "macros": {}}
    with open(path) as lef_file:
        lines = strip_lef(lef_file.read())
    stack = []
    macro = pin = None
    layer = None
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        key = words[0]
        block = stack[-1][0] if stack else None
        statement = words[-1] == ";"
        known = True
        if key == "END":
            if not stack:
                known = words[1:] == ["LIBRARY"]
            else:
                opened, name = stack.pop()
                known = len(words) == 1 or words[1] == name
                if opened == "MACRO":
                    macro = None
                elif opened == "PIN":
                    pin = None
        elif block is None:
            if not statement:
                stack.append((key, words[1] if len(words) > 1 else key))
                if key == "MACRO":
                    macro = {"pins": {}, "obs": [], "layers": set(), "size": None, "origin": None}
                    result["macros"][words[1]] = macro
                elif key == "LAYER":
                    result["layers"][words[1]] = None
                elif key == "VIA":
                    result["vias"][words[1]] = set()
        elif block == "LAYER":
            if key == "TYPE" and statement:
                result["layers"][stack[-1][1]] = words[1]
        elif block == "VIA":
            if key == "LAYER":
                result["vias"][stack[-1][1]].add(words[1])
        elif block == "UNITS":
            known = key in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
                            "FREQUENCY")
        elif block == "MACRO":
            if key in ("PIN", "OBS") and not statement:
                name = words[1] if key == "PIN" else "OBS"
                stack.append((key, name))
                layer = None
                if key == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][name] = pin
            elif key in ("SIZE", "ORIGIN") and statement:
                values = words[1:3] if key == "ORIGIN" else [words[1], words[3]]
                known = (key == "ORIGIN" and len(words) == 4) or (key == "SIZE" and len(words) == 5 and words[2] == "BY")
                macro[key.lower()] = values
            else:
                known = key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY")
        elif block == "PIN":
            if key == "PORT" and not statement:
                stack.append(("PORT", "PORT"))
                layer = None
            elif key in ("DIRECTION", "USE") and statement:
                pin[key.lower()] = words[1]
            else:
                known = key in ("SHAPE", "PROPERTY") or key.startswith("ANTENNA")
        elif block in ("PORT", "OBS"):
            target = pin["shapes"] if block == "PORT" else macro["obs"]
            if key == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif key == "RECT" and len(words) == 6 and statement and layer is not None:
                target.append((layer, words[1:5], number))
            else:
                known = key == "CLASS"
        if strict and not known:
            faults.append(f"FAIL parse {path}:{number}: {' '.join(words)}")
    if stack:
        faults.append(f"FAIL parse {path}: {' '.join(name for _, name in stack)} not closed")
    return result


def statements(path):
    # yields each ;-terminated statement of a DEF with its first line, and END lines on their own
    tokens = []
    start = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END":
                yield number, words
                continue
            if start is None:
                start = number
            if ";" not in words:
                tokens.extend(words)
            elif words[-1] == ";" and words.count(";") == 1:
                tokens.extend(words[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                for word in words:
                    if word == ";":
                        yield start, tokens
                        tokens = []
                        start = number
                    else:
                        tokens.append(word)
                if not tokens:
                    start = None
    if tokens:
        raise ParseError(f"{path}:{start}: statement not closed")


def point(tokens, index, last):
    # ( x y [ext] ) with * for a repeated value
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError("bad point")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def wiring(tokens, index, special, vias, used, shapes):
    # the wires after ROUTED, FIXED, COVER or SHIELD, up to the next clause of the net
    layer = None
    width = 0
    last = None
    after_via = False
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK") and special:
                index += 3
                continue
            return index
        if layer is None or word == "NEW":
            index += word == "NEW"
            layer = tokens[index]
            used.add(layer)
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            last = None
            after_via = False
        elif word == "(":
            # a special wire that goes on past a via changes layer, which is not followed here
            if after_via and special:
                raise ParseError("special wire continues past a via")
            here, index = point(tokens, index, last)
            if last is not None and special:
                if here[0] != last[0] and here[1] != last[1]:
                    raise ParseError("diagonal wire")
                half = Decimal(width) / 2
                box = (min(here[0], last[0]), min(here[1], last[1]), max(here[0], last[0]), max(here[1], last[1]))
                if box[0] == box[2]:
                    box = (box[0] - half, box[1], box[2] + half, box[3])
                else:
                    box = (box[0], box[1] - half, box[2], box[3] + half)
                shapes.setdefault(layer, []).append(box)
            last = here
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("RECT", "VIRTUAL") and not special:
            index = tokens.index(")", index) + 1
        elif word == "DO" and special:
            index += 7
        elif word in vias:
            used.update(vias[word])
            after_via = True
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            raise ParseError(f"unexpected {word}")
    return index


def rectangle(tokens, index):
    # ( x y ) ( x y ), as the corners of a pin shape or a special net's RECT
    first, index = point(tokens, index, None)
    second, index = point(tokens, index, None)
    return (first[0], first[1], second[0], second[1]), index


def read_pin(tokens, design):
    pin = {"net": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box, index = rectangle(tokens, index)
            ports[-1]["shapes"].append((layer, box))
        elif key in ("PLACED", "FIXED", "COVER"):
            origin, index = point(tokens, index, None)
            ports[-1]["place"] = (origin, tokens[index])
            index += 1
        elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"unexpected + {key}")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError("pin shapes without a placement")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            (x, y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            a, b = turn(x1, y1)
            c, d = turn(x2, y2)
            pin["shapes"].append((layer, (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))))
            design["used"].add(layer)
    return pin


def read_net(tokens, special, design):
    name = tokens[1]
    index = 2
    # connections, whose parentheses can hold + SYNTHESIZED
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if special and tokens[index + 1] == "PIN":
            design["supply_pins"].setdefault(name, set()).add(tokens[index + 2])
        index = end + 1
    net = design["supply"].setdefault(name, {"use": None, "shapes": {}}) if special else {"shapes": {}}
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += key == "SHIELD"
            if index < len(tokens) and tokens[index] != "+":
                index = wiring(tokens, index, special, design["vias"], design["used"], net["shapes"])
        elif key == "RECT" and special:
            layer = tokens[index]
            box, index = rectangle(tokens, index + 1)
            net["shapes"].setdefault(layer, []).append(box)
            design["used"].add(layer)
        elif key == "VIA" and special:
            design["used"].update(design["vias"][tokens[index]])
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif key in NET_CLAUSES:
            if key == "USE" and special:
                net["use"] = tokens[index]
            index += NET_CLAUSES[key]
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"unexpected + {key}")


def read_def(path, lef_vias, faults):
    design = {"units": None, "die": None, "name": None, "pins": {}, "supply": {}, "supply_pins": {},
              "vias": dict(lef_vias), "masters": set(), "used": set()}
    section = None
    ended = False
    for number, tokens in statements(path):
        key = tokens[0]
        try:
            if key == "END":
                if tokens[1:] == ["DESIGN"]:
                    ended = True
                    break
                if tokens[1:] != [section]:
                    raise ParseError("END of a section not open")
                section = None
            elif section is None:
                if key in DEF_READ or key in DEF_SKIPPED:
                    section = key
                elif key == "UNITS":
                    design["units"] = int(tokens[3])
                elif key == "DESIGN":
                    design["name"] = tokens[1]
                elif key == "DIEAREA":
                    corners = [(int(tokens[i + 1]), int(tokens[i + 2])) for i in range(1, len(tokens), 4)]
                    xs = sorted({x for x, _ in corners})
                    ys = sorted({y for _, y in corners})
                    if len(xs) != 2 or len(ys) != 2 or len(corners) not in (2, 4):
                        raise ParseError("the die is not a rectangle")
                    design["die"] = (xs[0], ys[0], xs[1], ys[1])
                elif key not in DEF_STATEMENTS:
                    raise ParseError("unknown statement")
            elif section in DEF_SKIPPED:
                pass
            elif key != "-":
                raise ParseError("unexpected item")
            elif section == "VIAS":
                layers = set()
                for index, word in enumerate(tokens):
                    if word == "LAYERS":
                        layers.update(tokens[index + 1:index + 4])
                    elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                        layers.add(tokens[index + 1])
                if not layers:
                    raise ParseError("via without layers")
                design["vias"][tokens[1]] = layers
            elif section == "COMPONENTS":
                design["masters"].add(tokens[2])
            elif section == "PINS":
                design["pins"][tokens[1]] = read_pin(tokens, design)
            else:
                read_net(tokens, section == "SPECIALNETS", design)
        except (ParseError, IndexError, ValueError, KeyError) as error:
            detail = error.args[0] if isinstance(error, ParseError) else f"{type(error).__name__} {error}"
            faults.append(f"FAIL parse {path}:{number}: {detail}: {' '.join(tokens[:12])}")
    if not ended:
        faults.append(f"FAIL parse {path}: no END DESIGN")
    for key in ("units", "die", "name"):
        if design[key] is None:
            faults.append(f"FAIL parse {path}: no {key.upper() if key != 'die' else 'DIEAREA'} statement")
    return design


def uncovered(target, boxes):
    # the first part of the target rectangle that no box covers, or None
    x1, y1, x2, y2 = target
    if x1 >= x2 or y1 >= y2:
        return target
    pieces = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in boxes
              if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2} | {p[0] for p in pieces} | {p[2] for p in pieces})
    ys = sorted({y1, y2} | {p[1] for p in pieces} | {p[3] for p in pieces})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(a <= left and right <= c and b <= bottom and top <= d for a, b, c, d in pieces):
                return (left, bottom, right, top)
    return None


def box_text(box):
    return "( {:g} {:g} ) ( {:g} {:g} )".format(*box)


def pair(values):
    return " ".join(str(value) for value in values) if values else "unreadable"


def to_units(values, units, where, faults):
    # LEF microns into DEF units, which must come out whole
    result = []
    for value in values:
        try:
            scaled = Decimal(value) * units
        except InvalidOperation:
            scaled = None
        if scaled is None or scaled != scaled.to_integral_value():
            faults.append(f"FAIL parse {where}: {value} is not a whole number of DEF units")
            return None
        result.append(int(scaled))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--library-lef", nargs="+", default=[], help="LEF of the cells and macros that the DEF places")
    args = parser.parse_args()

    faults = []
    try:
        tech = read_lef(args.tech_lef, False, faults)
        library = [read_lef(path, False, faults) for path in args.library_lef]
        abstract = read_lef(args.lef, True, faults)
        design = read_def(args.def_path, tech["vias"], faults)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        print("lef check: FAIL (input not read)")
        return 1
    if faults:
        print("\n".join(faults))
        print(f"lef check: FAIL ({len(faults)} lines not parsed)")
        return 1
    units = design["units"]
    die = design["die"]
    level = design["name"]
    print(f"lef check of {level}: {args.lef} against {args.def_path}, coordinates in DEF units ({units} per um)")

    # outline
    macro = abstract["macros"].get(level)
    if len(abstract["macros"]) != 1 or macro is None:
        print(f"FAIL outline: the LEF holds {' '.join(abstract['macros']) or 'no macro'}, not one macro {level}")
        print("lef check: FAIL")
        return 1
    size = to_units(macro["size"] or ["none", "none"], units, f"{args.lef} SIZE", faults)
    origin = to_units(macro["origin"] or ["0", "0"], units, f"{args.lef} ORIGIN", faults)
    die_size = [die[2] - die[0], die[3] - die[1]]
    die_origin = [-die[0], -die[1]]
    outline_faults = int(size != die_size or origin != die_origin)
    if outline_faults:
        faults.append(f"FAIL outline: SIZE {pair(size)} and ORIGIN {pair(origin)} in the LEF, but SIZE {pair(die_size)} "
                      f"and ORIGIN {pair(die_origin)} from DIEAREA {box_text(die)}")
    origin_note = "" if macro["origin"] else " (the LEF has no ORIGIN, which means 0 0)"
    print(f"outline: DIEAREA {box_text(die)} gives SIZE {pair(die_size)} and ORIGIN {pair(die_origin)}{origin_note}: "
          f"{outline_faults} failed")

    # pins, where a pin that the DEF splits into NAME.extraN entries is one pin of the LEF
    expected = {}
    notes = []
    for name, pin in sorted(design["pins"].items(), key=lambda item: ".extra" in item[0]):
        base = re.sub(r"\.extra\d+$", "", name)
        if base in expected:
            expected[base]["shapes"].extend(pin["shapes"])
        else:
            expected[base] = pin
    for net, names in design["supply_pins"].items():
        for name in names:
            if name not in expected:
                use = design["supply"][net]["use"] or "SIGNAL"
                expected[name] = {"net": net, "direction": None, "use": use, "special": True, "shapes": []}
                notes.append(f"note: {name} is a pin of SPECIALNETS alone, which gives no direction to compare")
    pin_faults = 0
    shape_counts = {"signal": 0, "supply": 0}
    for name, pin in sorted(expected.items()):
        kind = "supply" if pin["use"] in SUPPLY_USES else "signal"
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            faults.append(f"FAIL pin {name}: {kind} pin of the DEF missing from the LEF")
            pin_faults += 1
            continue
        for field in ("direction", "use"):
            if lef_pin[field] != pin[field] and not (field == "direction" and pin["direction"] is None):
                faults.append(f"FAIL pin {name}: {field.upper()} {lef_pin[field]} in the LEF, {pin[field]} in the DEF")
                pin_faults += 1
        allowed = {}
        for layer, box in pin["shapes"]:
            allowed.setdefault(layer, []).append(box)
        # a supply pin takes in its net's wires on the layers of its pin shapes, or on every layer without them
        if kind == "supply":
            for layer, boxes in design["supply"].get(pin["net"], {"shapes": {}})["shapes"].items():
                if layer in allowed or not pin["shapes"]:
                    allowed.setdefault(layer, []).extend(boxes)
        if not lef_pin["shapes"]:
            faults.append(f"FAIL pin {name}: no shapes in the LEF")
            pin_faults += 1
        for layer, values, number in lef_pin["shapes"]:
            box = to_units(values, units, f"{args.lef}:{number}", faults)
            if box is None:
                pin_faults += 1
                continue
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            shape_counts[kind] += 1
            if layer not in allowed:
                faults.append(f"FAIL pin {name} {layer} {box_text(box)}: the DEF's {kind} shapes of {name} are on "
                              f"{' '.join(sorted(allowed)) or 'no layer'}")
                pin_faults += 1
                continue
            outside = uncovered(box, allowed[layer])
            if outside:
                where = "pin shapes" if kind == "signal" else "pin shapes and supply wires"
                faults.append(f"FAIL pin {name} {layer} {box_text(box)}: {box_text(outside)} lies outside the DEF's "
                              f"{where} on {layer}")
                pin_faults += 1
    for name in sorted(set(macro["pins"]) - set(expected)):
        faults.append(f"FAIL pin {name}: in the LEF but not a pin of the DEF")
        pin_faults += 1
    supply_count = sum(1 for pin in expected.values() if pin["use"] in SUPPLY_USES)
    print(f"pins: {len(expected)} in the DEF ({len(expected) - supply_count} signal, {supply_count} supply), "
          f"{len(macro['pins'])} in the LEF, {shape_counts['signal']} signal and {shape_counts['supply']} supply "
          f"rectangles checked: {pin_faults} failed")

    # blockages over every routing layer of the level, its cells' and macros' included
    used = set(design["used"])
    for master in sorted(design["masters"]):
        found = [lef["macros"][master] for lef in library if master in lef["macros"]]
        if not found:
            faults.append(f"FAIL obs: master {master} of the DEF is in none of the library LEFs")
            continue
        used |= found[0]["layers"]
    unknown = sorted(layer for layer in used if tech["layers"].get(layer) is None)
    for layer in unknown:
        faults.append(f"FAIL obs: layer {layer} of the DEF is not in the technology LEF")
    routing = sorted((layer for layer in used if tech["layers"].get(layer) == "ROUTING"),
                     key=list(tech["layers"]).index)
    obs_faults = len(unknown)
    for layer in routing:
        boxes = []
        for obs_layer, values, number in macro["obs"]:
            if obs_layer == layer:
                box = to_units(values, units, f"{args.lef}:{number}", faults)
                if box:
                    boxes.append(tuple(box))
        outside = uncovered(die, boxes)
        if outside:
            faults.append(f"FAIL obs {layer}: {box_text(outside)} of the die is not blocked")
            obs_faults += 1
    print(f"obs: {len(routing)} routing layers used ({' '.join(routing)}), each blocked over the whole die: "
          f"{obs_faults} failed")

    for line in notes + faults:
        print(line)
    print(f"lef check: {'FAIL' if faults else 'PASS'} ({len(faults)} failed)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
