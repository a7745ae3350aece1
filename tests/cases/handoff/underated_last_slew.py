"""Deliberately damaged timing view: the latest register's clock insertion without the corner's late derate at
the largest clock slew alone, which a check of the first slew misses and the clock insertion check must catch."""
import re
import sys

source, target, derate = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as view:
    text = view.read()


def underate_last(match):
    values = match.group(2).split(",")
    values[-1] = f"{float(values[-1]) / derate:.3f}"
    return match.group(1) + ",".join(values)


damaged, count = re.subn(r"(max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\")([^\"]*)", underate_last, text,
                         count=1)
if count == 0:
    sys.exit(f"{source}: no max_clock_tree_path table")
with open(target, "w") as view:
    view.write(damaged)
