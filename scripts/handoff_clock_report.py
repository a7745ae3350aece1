"""The hand-off clock report of one level at SS_aged, from the logs of make clock-report."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--clocks", required=True, help="flat insertion and skew log")
    parser.add_argument("--layers", required=True, help="layer table of the level's clock nets")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.clocks) as log:
        clocks = [line.rstrip() for line in log if re.match(r"^clock \S+: \d+ clock pins, insertion", line)]
    if sorted(line.split(":")[0] for line in clocks) != ["clock core_clk", "clock ring_clk"]:
        sys.exit(f"{arguments.clocks}: no insertion and skew of both clocks")
    with open(arguments.layers) as log:
        layers = [line.rstrip() for line in log]
    if not layers or not layers[-1].startswith("clock layers: PASS"):
        sys.exit(f"{arguments.layers}: the layer check did not pass")

    with open(arguments.output, "w") as output:
        output.write(f"Clock report of {arguments.level} at SS_aged, from make clock-report at {arguments.commit}\n\n")
        output.write("Insertion and skew from the top's clock ports to every register and memory clock pin "
                     "of the flat design, slices included:\n")
        output.write("\n".join(clocks) + "\n\n")
        output.write(f"Clock nets of {arguments.level} and their wire length by layer:\n")
        output.write("\n".join(layers) + "\n")


if __name__ == "__main__":
    main()
