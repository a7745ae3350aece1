"""Clock insertion of each timing view against the level's own arrivals in the session that wrote it.

Every entry of a clock pin's rising min_clock_tree_path table is held to the earliest register's early arrival,
and every entry of its max_clock_tree_path table to the latest register's late arrival, both with the corner's
derates and at that entry's slew at the clock port. A missing or unreadable view or log, a clock without its
tables or lines, and a table whose slews are not exactly the logged ones fail.
"""
import argparse
import re
import sys

ARRIVAL = re.compile(r"^clock insertion (\S+) at slew (\S+) ps: sinks from (\S+) to (\S+) ps, "
                     r"from \S+ to \S+ ps without the derates$")
SLEW_MATCH_PS = 0.001


def level_arrivals(path, faults):
    """{clock: [(slew, earliest, latest), ...]} in slew order"""
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return arrivals
    for line in lines:
        line = line.strip()
        if not line.startswith("clock insertion "):
            continue
        match = ARRIVAL.match(line)
        try:
            clock, *numbers = match.groups()
            slew, earliest, latest = (float(number) for number in numbers)
        except (AttributeError, ValueError):
            faults.append(f"{path}: unreadable line: {line}")
            continue
        if any(abs(slew - logged[0]) < SLEW_MATCH_PS for logged in arrivals.get(clock, [])):
            faults.append(f"{path}: {clock} logged twice at slew {slew:g} ps")
            continue
        arrivals.setdefault(clock, []).append((slew, earliest, latest))
    if not arrivals:
        faults.append(f"{path}: no clock insertion line")
    return {clock: sorted(rows) for clock, rows in arrivals.items()}


def group_body(text, start):
    """the text of the braced group whose opening brace follows start"""
    open_brace = text.find("{", start)
    depth = 0
    for position in range(open_brace, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[open_brace + 1:position]
    return text[open_brace + 1:]


def numbers(row):
    return [float(value) for value in row.split(",")]


def view_tables(path, faults):
    """{pin: {kind: (slews, delays)}} of the rising clock tree tables"""
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return None
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        index = re.search(r'index_1\("([^"]*)"\)', group_body(text, match.end()))
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    tables = {}
    for match in re.finditer(r'pin\("([^"]+)"\)', text):
        pin_body = group_body(text, match.end())
        for kind in ("min", "max"):
            table = re.search(kind + r"_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)", pin_body)
            if table is None:
                continue
            template, values = table.groups()
            rows = re.findall(r'"([^"]*)"', values)
            try:
                if len(rows) != 1 or template not in templates:
                    raise ValueError
                tables.setdefault(match.group(1), {})[kind] = (templates[template], numbers(rows[0]))
            except ValueError:
                faults.append(f"{path}: unreadable {kind}_clock_tree_path table of {match.group(1)}")
    return tables


def compare(corner, view, log, faults):
    """a row (corner, clock, kind, count, index, slew, value, level, difference) for each table"""
    arrivals = level_arrivals(log, faults)
    tables = view_tables(view, faults)
    if tables is None:
        return []
    for pin in sorted(set(tables) - set(arrivals)):
        faults.append(f"{view}: clock tree tables of {pin}, which {log} does not give")
    rows = []
    for clock, logged in sorted(arrivals.items()):
        for kind, column in (("min", 1), ("max", 2)):
            if kind not in tables.get(clock, {}):
                faults.append(f"{view}: no {kind}_clock_tree_path table of {clock}")
                continue
            slews, delays = tables[clock][kind]
            if len(slews) != len(delays) or len(slews) != len(logged):
                faults.append(f"{view}: {kind}_clock_tree_path of {clock} has {len(delays)} values at {len(slews)} "
                              f"slews, {log} gives {len(logged)} slews")
                continue
            if any(abs(slew - row[0]) >= SLEW_MATCH_PS for slew, row in zip(slews, logged)):
                faults.append(f"{view}: slews of the {kind}_clock_tree_path of {clock} ({', '.join(map(str, slews))}) "
                              f"are not those of {log}")
                continue
            differences = [value - row[column] for value, row in zip(delays, logged)]
            worst = max(range(len(differences)), key=lambda index: abs(differences[index]))
            rows.append((corner, clock, kind, len(slews), worst + 1, slews[worst], delays[worst],
                         logged[worst][column], differences[worst]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "LOG"))
    arguments = parser.parse_args()

    faults = []
    rows = []
    for corner, view, log in arguments.pair:
        rows += compare(corner, view, log, faults)

    print("worst entry of each table against the level's arrival at the same clock slew (index 1 is the first)")
    print(f"{'corner':<8} {'clock':<10} {'table':<5} {'slews':>5} {'index':>5} {'slew':>8} {'view':>9} "
          f"{'level':>9} {'diff':>7}  verdict (ps)")
    failed = bool(faults)
    for corner, clock, kind, count, index, slew, value, level, difference in rows:
        verdict = "pass" if abs(difference) <= arguments.tolerance_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{corner:<8} {clock:<10} {kind:<5} {count:>5} {index:>5} {slew:8.3f} {value:9.2f} {level:9.2f} "
              f"{difference:+7.2f}  {verdict}")
    for fault in faults:
        print(f"FAULT {fault}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[-1]))
        print(f"largest difference {worst[-1]:+.2f} ps: {worst[0]} {worst[1]} {worst[2]}, index {worst[4]} "
              f"of {worst[3]} (slew {worst[5]:g} ps)")
    entries = sum(row[3] for row in rows)
    print(f"clock insertion of the views against the level, {entries} entries in {len(rows)} tables "
          f"(within {arguments.tolerance_ps:g} ps): {'FAIL' if failed or not rows else 'PASS'}")
    sys.exit(1 if failed or not rows else 0)


if __name__ == "__main__":
    main()
