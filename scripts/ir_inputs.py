#!/usr/bin/env python3
"""Inputs of the top's own static drop check, from its sign-off configuration and the power that sign-off gave.

Writes a Tcl file with the drop limit, the feed points of each rail, each instance's power and each hardened
block's power, taken from that block's own sign-off report."""
import argparse
import json
import pathlib
import sys
import tomllib


def read_config(path):
    config = tomllib.loads(path.read_text())
    merged = {}
    for name in ([config["include"]] if "include" in config else []):
        merged.update(tomllib.loads(pathlib.Path(name).read_text()))
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--power", required=True, type=pathlib.Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="report.json of a hardened block's own sign-off run")
    parser.add_argument("--source-size", type=float, default=2.0, help="side of each feed square, um")
    parser.add_argument("--volts", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    config = read_config(args.config)
    limit = config.get("limits", {}).get("ir_drop_pct")
    sources = config.get("power", {}).get("sources", {})
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if limit is None:
        print(f"no ir_drop_pct in {args.config} or its include", file=sys.stderr)
        return 1
    if not sources:
        print(f"no power sources in {args.config}", file=sys.stderr)
        return 1

    blocks = {}
    for entry in args.block_report:
        master, _, report = entry.partition("=")
        figures = json.loads(pathlib.Path(report).read_text()).get("figures", {})
        if "power_mw" not in figures:
            print(f"no power_mw in {report}", file=sys.stderr)
            return 1
        blocks[master] = figures["power_mw"] / 1000

    watts = []
    hardened = {}
    with args.power.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            print(f"unexpected header in {args.power}: {header}", file=sys.stderr)
            return 1
        total = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"{args.power}:{number}: {len(fields)} fields", file=sys.stderr)
                return 1
            name, cell, power = fields[0].replace("\\", ""), fields[1], float(fields[total])
            if cell in blocks:
                hardened[name] = blocks[cell]
                continue
            power += macro_mw.get(cell, 0.0) / 1000
            watts.append(f"{tcl_word(name)} {power:.6e}")
    if not hardened:
        print(f"no instance of {sorted(blocks)} in {args.power}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as inputs:
        inputs.write(f"set limit_pct {limit}\n")
        inputs.write(f"set supply_volts {args.volts}\n")
        inputs.write(f"set source_size {args.source_size}\n")
        inputs.write("set sources {" + " ".join(
            f"{net} {{" + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points) + "}"
            for net, points in sources.items()) + "}\n")
        inputs.write("set hardened_watts {" + " ".join(f"{tcl_word(k)} {v:.6e}" for k, v in hardened.items()) + "}\n")
        inputs.write("set cell_watts {" + " ".join(watts) + "}\n")
    print(f"{len(watts)} instances, {len(hardened)} hardened blocks, "
          f"{sum(len(points) for points in sources.values())} sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
