#!/usr/bin/env python3
"""Copy a gate netlist with one pin of one instance moved to another net, as a bad input for the netlist checks."""

import argparse
import re
import sys


def connection_of(body, pin):
    return re.search(rf"\.{re.escape(pin)}\s*\(\s*([^()]*?)\s*\)", body)


def reconnect(text, instance, pin, net, net_of):
    name = re.escape(instance)
    start = re.search(rf"(?:\\{name}\s|\b{name})\s*\(", text)
    if start is None:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = connection_of(body, pin)
    if connection is None:
        raise SystemExit(f"instance {instance} has no pin {pin}")

    # a net named by another pin of the same instance, so that the fault needs no generated net name
    if net_of:
        other = connection_of(body, net_of)
        if other is None or not other.group(1):
            raise SystemExit(f"instance {instance} has no net on pin {net_of}")
        net = other.group(1)
    print(f"{instance}.{pin}: {connection.group(1)} -> {net}")
    body = body[:connection.start(1)] + net + body[connection.end(1):]
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy", help="the copy to write, which may be the netlist itself")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--net-of", help="another pin of the instance, whose net the pin is moved to")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = reconnect(source.read(), options.instance, options.pin, options.net, options.net_of)
    with open(options.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
