"""Port slacks of a level's Liberty views against its netlist, at every mode and corner.

Each view was timed in a wrapper with one instance of it, under the stand-alone constraints with the reference pins'
arrivals taken from the netlist's session of the same mode and corner. The netlist was timed with the hand-off
SPEF. A difference is the view's slack minus the netlist's, so a positive one means an optimistic view. A port with a
path on one side only fails, as does a log that was not read cleanly: a warning of the timer other than a Liberty
file's own, an error, a missing port line or a missing end line.
"""
import argparse
import collections
import re
import sys

HEADER = re.compile(r"^liberty check (\S+) (\S+) (\S+) (netlist|view)$")
PORT = re.compile(r"^port\t(\S+)\t(input|output|clock)\t(\S+)\t(\S+)$")
END = re.compile(r"^end\t(\d+) ports$")
LIBERTY_WARNING = re.compile(r"^Warning \d+: \S+\.lib(\.gz)? line \d+,")
CHECKS = ("setup", "hold")


def slack(text):
    if text in ("none", "-"):
        return None
    return float(text)


def read_log(path):
    header = None
    ports = {}
    count = None
    faults = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if match := HEADER.match(line):
                header = match.groups()
            elif line.startswith("port\t"):
                match = PORT.match(line)
                try:
                    if not match:
                        raise ValueError
                    name, direction = match.group(1), match.group(2)
                    ports[name] = (direction, slack(match.group(3)), slack(match.group(4)))
                except ValueError:
                    faults.append(f"unreadable port line: {line}")
            elif match := END.match(line):
                count = int(match.group(1))
            elif line.startswith("Warning") and not LIBERTY_WARNING.match(line):
                faults.append(line)
            elif line.startswith("Error"):
                faults.append(line)
    if header is None:
        faults.append("no header line")
    if count is None:
        faults.append("no end line")
    elif count != len(ports):
        faults.append(f"{len(ports)} port lines for {count} ports")
    return header, ports, faults


def port_class(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Extreme:
    """The largest difference one way, with where it was found."""

    def __init__(self, sign):
        self.sign = sign
        self.value = None
        self.where = ""

    def add(self, value, where):
        if value * self.sign > 0 and (self.value is None or value * self.sign > self.value * self.sign):
            self.value = value
            self.where = where

    def text(self):
        if self.value is None:
            return f"{'-':>8}  {'':<40}"
        return f"{self.value:+8.2f}  {self.where:<40}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True, help="largest view slack above the netlist's")
    parser.add_argument("--pessimistic-ps", type=float, required=True, help="largest view slack below the netlist's")
    parser.add_argument("--pairs", nargs="+", required=True, help="netlist log and view log of each mode and corner")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        sys.exit("--pairs takes a netlist log and a view log for each mode and corner")

    failures = []
    classes = collections.OrderedDict()
    cases = []
    compared = 0
    for netlist_path, view_path in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        netlist_header, netlist_ports, netlist_faults = read_log(netlist_path)
        view_header, view_ports, view_faults = read_log(view_path)
        for path, faults in ((netlist_path, netlist_faults), (view_path, view_faults)):
            failures += [f"{path}: {fault}" for fault in faults]
        if netlist_faults or view_faults:
            continue
        level, mode, corner, side = netlist_header
        if side != "netlist" or view_header != (level, mode, corner, "view") or level != arguments.level:
            failures.append(f"{netlist_path} and {view_path} are not the netlist and view of one mode and corner "
                            f"of {arguments.level}")
            continue

        case = {"mode": mode, "corner": corner, "optimistic": Extreme(1), "pessimistic": Extreme(-1), "failed": 0}
        cases.append(case)
        for name in sorted(set(netlist_ports) | set(view_ports)):
            direction = (netlist_ports.get(name) or view_ports[name])[0]
            if direction == "clock" and netlist_ports.get(name) == view_ports.get(name):
                continue
            entry = classes.setdefault(port_class(name), {"direction": direction, "ports": set(), "constrained": 0,
                                                         "failed": 0, "optimistic": Extreme(1),
                                                         "pessimistic": Extreme(-1), "cases": {}})
            by_case = entry["cases"].setdefault((mode, corner), (Extreme(1), Extreme(-1)))
            entry["ports"].add(name)
            if name not in netlist_ports or name not in view_ports:
                failures.append(f"{mode} {corner} {name}: missing from the "
                                f"{'view' if name in netlist_ports else 'netlist'} log")
                case["failed"] += 1
                entry["failed"] += 1
                continue
            netlist_slacks, view_slacks = netlist_ports[name][1:], view_ports[name][1:]
            if view_ports[name][0] != direction:
                failures.append(f"{mode} {corner} {name}: {direction} in the netlist, {view_ports[name][0]} in the view")
                case["failed"] += 1
                entry["failed"] += 1
                continue
            for check, netlist_slack, view_slack in zip(CHECKS, netlist_slacks, view_slacks):
                if netlist_slack is None and view_slack is None:
                    continue
                if netlist_slack is None or view_slack is None:
                    side = "netlist" if view_slack is None else "view"
                    failures.append(f"{mode} {corner} {name} {check}: a path in the {side} only")
                    case["failed"] += 1
                    entry["failed"] += 1
                    continue
                compared += 1
                entry["constrained"] += 1
                difference = view_slack - netlist_slack
                where = f"{name} {check} {mode} {corner}"
                for extreme in (entry["optimistic"], entry["pessimistic"], case["optimistic"], case["pessimistic"],
                                *by_case):
                    extreme.add(difference, where)
                if difference > arguments.optimistic_ps or difference < -arguments.pessimistic_ps:
                    failures.append(f"{where}: view {view_slack:.2f}, netlist {netlist_slack:.2f}, "
                                    f"difference {difference:+.2f} ps")
                    case["failed"] += 1
                    entry["failed"] += 1

    limits = f"+{arguments.optimistic_ps:g} ps optimistic, -{arguments.pessimistic_ps:g} ps pessimistic"
    print(f"Liberty views of {arguments.level} against its netlist with the hand-off SPEF, view slack minus netlist "
          f"slack in ps, limits {limits}")
    print()
    print(f"{'port class':<24} {'dir':<6} {'ports':>5} {'checks':>6}  {'optimistic':>8}  {'port, check, mode, corner':<40}"
          f"  {'pessimistic':>8}  {'port, check, mode, corner':<40}  verdict")
    for name, entry in classes.items():
        optimistic, pessimistic = entry["optimistic"], entry["pessimistic"]
        if entry["failed"]:
            verdict = f"FAIL ({entry['failed']})"
        elif entry["constrained"] == 0:
            verdict = "no paths"
        else:
            verdict = "pass"
        print(f"{name:<24} {entry['direction']:<6} {len(entry['ports']):>5} {entry['constrained']:>6}  "
              f"{optimistic.text()}  {pessimistic.text()}  {verdict}")
    print()
    print(f"{'mode':<6} {'corner':<8}  {'optimistic':>8}  {'port, check, mode, corner':<40}  {'pessimistic':>8}  "
          f"{'port, check, mode, corner':<40}  failing")
    for case in cases:
        print(f"{case['mode']:<6} {case['corner']:<8}  {case['optimistic'].text()}  {case['pessimistic'].text()}  "
              f"{case['failed']}")
    print()
    print("largest difference each way by mode and corner")
    print(f"{'port class':<24}" + "".join(f" {case['mode'] + ' ' + case['corner']:>16}" for case in cases))
    for name, entry in classes.items():
        cells = []
        for case in cases:
            optimistic, pessimistic = entry["cases"].get((case["mode"], case["corner"]), (Extreme(1), Extreme(-1)))
            if optimistic.value is None and pessimistic.value is None:
                cells.append("-")
            else:
                cells.append(" ".join("-" if extreme.value is None else f"{extreme.value:+.2f}"
                                      for extreme in (optimistic, pessimistic)))
        print(f"{name:<24}" + "".join(f" {cell:>16}" for cell in cells))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures or not compared else "PASS"
    print(f"Liberty views of {arguments.level}: {compared} port slacks compared in {len(cases)} modes and corners, "
          f"{len(failures)} failures: {verdict}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
