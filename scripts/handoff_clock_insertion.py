"""Clock insertion of each timing view against the level's own arrivals in the session that wrote it.

The view's min_clock_tree_path is held to the earliest register's early arrival and its max_clock_tree_path to
the latest register's late arrival, both with the corner's derates and at the clock port's slew of that session,
which is the table's first slew. A view or log without a clock's line or table fails.
"""
import argparse
import re
import sys

ARRIVALS = re.compile(r"^clock insertion (\S+): sinks from (\S+) to (\S+) ps, from \S+ to \S+ ps without the derates$")


def level_arrivals(path):
    arrivals = {}
    with open(path) as log:
        for line in log:
            if match := ARRIVALS.match(line.strip()):
                name, earliest, latest = match.groups()
                arrivals[name] = (float(earliest), float(latest))
    return arrivals


def view_insertion(path, clock):
    text = open(path).read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return None
    end = text.find("\n    pin(", start + 1)
    pin = text[start:end if end > 0 else len(text)]
    tables = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([^\",]+)", pin)
        if match is None:
            return None
        tables[kind] = float(match.group(1))
    return tables["min"], tables["max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "LOG"))
    arguments = parser.parse_args()

    failed = False
    print(f"{'corner':<8} {'clock':<10} {'table':<5} {'view':>9} {'level':>9} {'diff':>7}  verdict (ps)")
    for corner, view, log in arguments.pair:
        arrivals = level_arrivals(log)
        if not arrivals:
            print(f"FAULT {log}: no clock insertion line")
            failed = True
        for clock, (earliest, latest) in sorted(arrivals.items()):
            tables = view_insertion(view, clock)
            if tables is None:
                print(f"FAULT {view}: no clock tree tables for {clock}")
                failed = True
                continue
            for kind, value, level in (("min", tables[0], earliest), ("max", tables[1], latest)):
                difference = value - level
                verdict = "pass" if abs(difference) <= arguments.tolerance_ps else "FAIL"
                failed |= verdict == "FAIL"
                print(f"{corner:<8} {clock:<10} {kind:<5} {value:9.2f} {level:9.2f} {difference:+7.2f}  {verdict}")
    print(f"clock insertion of the views against the level (within {arguments.tolerance_ps:g} ps): "
          f"{'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
