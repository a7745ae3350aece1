"""Deliberately damaged hand-off constraints: the slice's issue inputs arrive 400 ps later than the
specification's budget, which the comparison with sign-off must catch."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as sdc:
    lines = sdc.readlines()
changed = 0
for number, line in enumerate(lines):
    if line.startswith("set_input_delay") and " -max " in line and "{in_valid " in line:
        lines[number] = re.sub(r" -max (\S+)", lambda match: f" -max {float(match.group(1)) + 400:g}", line)
        changed += 1
if changed != 1:
    sys.exit(f"{source}: expected one maximum input delay of the issue inputs, found {changed}")
with open(target, "w") as sdc:
    sdc.writelines(lines)
