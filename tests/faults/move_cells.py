#!/usr/bin/env python3
# deliberate test bug: every fourteenth standard cell of a routed DEF is moved one site to the
# right, about 7% of the cells, which the ECO disturbance count must refuse
# usage: move_cells.py DEF
import re
import sys

path = sys.argv[1]
component = re.compile(r"^(\s*- \S+ (\S+_ASAP7_75t_(?:L|R|SL)) .*?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
lines = open(path).read().split("\n")
count = 0
moved = 0
for index, line in enumerate(lines):
    match = component.match(line)
    if not match or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
        continue
    count += 1
    if count % 14 == 0:
        lines[index] = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}"
        moved += 1
if moved == 0:
    sys.exit(f"{path}: no standard cell found to move")
open(path, "w").write("\n".join(lines))
print(f"moved {moved} of {count} cells")
