#!/usr/bin/env python3
"""Copy a gate netlist with one pin of one instance moved to another net, as a bad input for the netlist checks."""

import argparse
import re
import sys


def reconnect(text, instance, pin, net):
    name = re.escape(instance)
    start = re.search(rf"(?:\\{name}\s|\b{name})\s*\(", text)
    if start is None:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*([^()]*?)\s*\)", body)
    if connection is None:
        raise SystemExit(f"instance {instance} has no pin {pin}")
    print(f"{instance}.{pin}: {connection.group(1)} -> {net}")
    body = body[:connection.start(1)] + net + body[connection.end(1):]
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = reconnect(source.read(), options.instance, options.pin, options.net)
    with open(options.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
