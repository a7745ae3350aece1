"""Reference pins for the stand-alone constraints of one level.

The sign-off's procedures take, at each corner, the register whose latency (midway between early and late) lies
nearest the mean of that corner, and time a port from its early and late arrival. Registers within a hundredth of a
picosecond of the mean can differ by over a picosecond in their late arrival, so matching the midway latency is not
enough. The stand-alone constraints name one pin for every corner, and the pin taken is the one whose early and late
arrivals lie nearest those of the procedures' register of each corner, over all corners at once. The table gives the
pin, and the report its distance from those registers at each corner.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="table of clock and reference pin")
    parser.add_argument("--report", required=True, help="distance of the pin from the procedures' register of each corner")
    parser.add_argument("latencies", nargs="+", help="latency tables of the corners")
    arguments = parser.parse_args()

    # clock -> pin -> corner -> (midway, early, late)
    latencies = collections.defaultdict(lambda: collections.defaultdict(dict))
    means = collections.defaultdict(dict)
    nearest = collections.defaultdict(dict)
    for path in arguments.latencies:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "pin" and len(fields) == 7:
                        latencies[fields[1]][fields[3]][fields[2]] = tuple(float(field) for field in fields[4:])
                    elif fields[0] == "mean" and len(fields) == 4:
                        means[fields[1]][fields[2]] = float(fields[3])
                    elif fields[0] == "nearest" and len(fields) == 4:
                        nearest[fields[1]][fields[2]] = fields[3]
                    else:
                        raise ValueError
                except ValueError:
                    sys.exit(f"{path}: unreadable line: {line.rstrip()}")

    corners = sorted({corner for clock in means.values() for corner in clock})
    if not means:
        sys.exit("no clock in the latency tables")
    lines = []
    report = []
    for clock in sorted(means):
        if set(means[clock]) != set(corners):
            sys.exit(f"{clock}: no mean at every corner")
        pins = {pin: times for pin, times in latencies[clock].items() if set(times) == set(corners)}
        if not pins:
            sys.exit(f"{clock}: no register has a latency at every corner")

        if set(nearest[clock]) != set(corners):
            sys.exit(f"{clock}: no reference register of the procedures at every corner")
        missing = sorted(pin for pin in nearest[clock].values() if pin not in pins)
        if missing:
            sys.exit(f"{clock}: the procedures' register {missing[0]} has no latency at every corner")
        targets = {corner: pins[nearest[clock][corner]][corner] for corner in corners}

        ranked = []
        for pin, times in pins.items():
            distance = max(abs(times[corner][side] - targets[corner][side]) for corner in corners for side in (1, 2))
            ranked.append((distance, pin))
        distance, pin = min(ranked)
        lines.append(f"{clock}\t{pin}\n")
        offsets = "  ".join(
            f"{corner} {pins[pin][corner][1] - targets[corner][1]:+.2f} / {pins[pin][corner][2] - targets[corner][2]:+.2f}"
            for corner in corners)
        report.append(f"{clock}: reference {pin}, {len(ranked)} registers, at most {distance:.2f} ps from the procedures' "
                      f"register of each corner (early / late ps off by corner: {offsets})\n")

    with open(arguments.output, "w") as output:
        output.writelines(lines)
    with open(arguments.report, "w") as output:
        output.writelines(report)
    sys.stdout.writelines(report)


if __name__ == "__main__":
    main()
