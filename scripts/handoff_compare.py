"""Worst slack of the hand-off files in a plain timer against the sign-off's, at each mode and corner.

The constraint logs were timed with the sign-off's own parasitics, so they differ from sign-off only by the
constraints. The parasitic logs were timed with the hand-off SPEF. Both are held to one tolerance. A log that was
not read cleanly fails: a warning of the timer, other than the kit Liberty's own, an error, or a missing slack.
"""
import argparse
import json
import re
import sys

HEADER = re.compile(r"^hand-off timing (\S+) (\S+) (\S+)$")
SLACK = re.compile(r"^worst slack (max|min) (\S+)$")
LIBERTY_WARNING = re.compile(r"^Warning \d+: \S+\.lib(\.gz)? line \d+,")


def read_log(path):
    level = mode = corner = None
    slack = {}
    faults = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if match := HEADER.match(line):
                level, mode, corner = match.groups()
            elif match := SLACK.match(line):
                slack[match.group(1)] = float(match.group(2))
            elif line.startswith("Warning") and not LIBERTY_WARNING.match(line):
                faults.append(line)
            elif line.startswith("Error") or "not found" in line:
                faults.append(line)
    if level is None:
        faults.append("no header line")
    for side in ("max", "min"):
        if side not in slack:
            faults.append(f"no worst slack {side}")
    return level, mode, corner, slack, faults


def compare(paths, figures, tolerance, kind):
    rows = []
    failed = False
    for path in paths:
        level, mode, corner, slack, faults = read_log(path)
        for fault in faults:
            print(f"FAULT {path}: {fault}")
            failed = True
        if faults:
            continue
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"FAULT {path}: the sign-off report has no {key}")
                failed = True
                continue
            signed = figures[key] * 1000
            difference = slack[side] - signed
            verdict = "pass" if abs(difference) <= tolerance else "FAIL"
            failed |= verdict == "FAIL"
            rows.append(f"{kind:<12} {mode:<6} {corner:<8} {word:<6} {signed:10.2f} {slack[side]:10.2f} "
                        f"{difference:+8.2f}  {verdict}")
    return rows, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--constraints", nargs="+", required=True, help="logs timed with the sign-off's parasitics")
    parser.add_argument("--parasitics", nargs="*", default=[], help="logs timed with the hand-off parasitics")
    arguments = parser.parse_args()

    with open(arguments.report) as report:
        figures = json.load(report)["figures"]
    print(f"{'parasitics':<12} {'mode':<6} {'corner':<8} {'check':<6} {'sign-off':>10} {'hand-off':>10} "
          f"{'diff':>8}  verdict (ps)")
    rows, failed = compare(arguments.constraints, figures, arguments.tolerance_ps, "sign-off")
    if arguments.parasitics:
        more, worse = compare(arguments.parasitics, figures, arguments.tolerance_ps, "hand-off")
        rows += more
        failed |= worse
    print("\n".join(rows))
    parasitics = "the sign-off's and the hand-off's parasitics" if arguments.parasitics else "the sign-off's parasitics"
    print(f"hand-off timing against sign-off (within {arguments.tolerance_ps:g} ps with {parasitics}): "
          f"{'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
