"""Reference pins for the stand-alone constraints of one level.

Each clock's port delays count from one register's clock pin in every corner, so the pin taken is the one whose
latency lies nearest the registers' mean over all corners at once. The table gives the pin, and the report its
distance from the mean at each corner.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="table of clock and reference pin")
    parser.add_argument("--report", required=True, help="distance of each pin from the mean, by corner")
    parser.add_argument("latencies", nargs="+", help="latency tables of the corners")
    arguments = parser.parse_args()

    latencies = collections.defaultdict(lambda: collections.defaultdict(dict))
    means = collections.defaultdict(dict)
    for path in arguments.latencies:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "pin" and len(fields) == 5:
                    latencies[fields[1]][fields[3]][fields[2]] = float(fields[4])
                elif fields[0] == "mean" and len(fields) == 4:
                    means[fields[1]][fields[2]] = float(fields[3])
                else:
                    sys.exit(f"{path}: unreadable line: {line.rstrip()}")

    corners = sorted({corner for clock in means.values() for corner in clock})
    if not means:
        sys.exit("no clock in the latency tables")
    lines = []
    report = []
    for clock in sorted(means):
        if set(means[clock]) != set(corners):
            sys.exit(f"{clock}: no mean at every corner")
        ranked = []
        for pin, times in latencies[clock].items():
            if set(times) != set(corners):
                continue
            distance = max(abs(times[corner] - means[clock][corner]) for corner in corners)
            ranked.append((distance, pin))
        if not ranked:
            sys.exit(f"{clock}: no register has a latency at every corner")
        distance, pin = min(ranked)
        lines.append(f"{clock}\t{pin}\n")
        offsets = "  ".join(
            f"{corner} {latencies[clock][pin][corner] - means[clock][corner]:+.2f}" for corner in corners)
        report.append(f"{clock}: reference {pin}, {len(ranked)} registers, at most {distance:.2f} ps "
                      f"from the mean (ps off by corner: {offsets})\n")

    with open(arguments.output, "w") as output:
        output.writelines(lines)
    with open(arguments.report, "w") as output:
        output.writelines(report)
    sys.stdout.writelines(report)


if __name__ == "__main__":
    main()
