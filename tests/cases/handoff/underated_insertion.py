"""Deliberately damaged timing view: the latest register's clock insertion without the corner's late derate,
as the views of release 1.1 gave it, which the clock insertion check must catch."""
import re
import sys

source, target, derate = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as view:
    text = view.read()


def underate(match):
    values = re.sub(r"[\d.]+", lambda number: f"{float(number.group(0)) / derate:.3f}", match.group(2))
    return match.group(1) + values


damaged, count = re.subn(r"(max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\()(\"[^\"]*\")", underate, text)
if count == 0:
    sys.exit(f"{source}: no max_clock_tree_path table")
with open(target, "w") as view:
    view.write(damaged)
