"""Deliberately damaged Liberty view: the delay tables of one output pin's clock-to-output arc are scaled by a
factor, which the check of the views against the netlist must catch."""
import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as view:
    lines = view.readlines()


def scaled(match):
    numbers = [float(number) * factor for number in match.group(1).split(",")]
    return '"' + ",".join(f"{number:.2f}" for number in numbers) + '"'


depth = 0
pin_depth = None
table_depth = None
arc = False
changed = 0
for number, line in enumerate(lines):
    if pin_depth is None and re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        pin_depth = depth
    elif pin_depth is not None:
        if re.match(r"\s*timing\(\)", line):
            arc = False
        if "timing_type : rising_edge;" in line:
            arc = True
        if arc and re.match(r"\s*cell_(rise|fall)\(", line):
            table_depth = depth
            changed += 1
        if table_depth is not None:
            lines[number] = re.sub(r'"([-0-9.,e]+)"', scaled, line)
    depth += line.count("{") - line.count("}")
    if table_depth is not None and depth <= table_depth:
        table_depth = None
    if pin_depth is not None and depth <= pin_depth:
        if changed:
            break
        pin_depth = None
        arc = False

if not changed:
    sys.exit(f"{source}: pin {pin} has no clock-to-output arc")
with open(target, "w") as view:
    view.writelines(lines)
print(f"{target}: {changed} delay tables of {pin} scaled by {factor:g}")
