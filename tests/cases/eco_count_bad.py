#!/usr/bin/env python3
"""Bad case for the ECO count: a copy of a DEF with 3% of its instances one site over and 301 new cells.

Usage: eco_count_bad.py START.def BAD.def
"""
import sys

SITE = 54
start_path, bad_path = sys.argv[1:3]
lines = open(start_path).read().split("\n")
output = []
index = 0
inside = False
extra = []
for line in lines:
    if line.startswith("COMPONENTS"):
        inside = True
        count = int(line.split()[1])
        output.append(f"COMPONENTS {count + 301} ;")
        continue
    if inside and line.startswith("END COMPONENTS"):
        inside = False
        for number in range(301):
            output.append(f"    - bad_cell_{number} INVx1_ASAP7_75t_L + PLACED ( {2160 + SITE * number} 2160 ) N ;")
        output.append(line)
        continue
    if inside and line.lstrip().startswith("- ") and " FILLER" not in line and "+ PLACED (" in line:
        if index % 33 == 0:
            head, tail = line.split("+ PLACED (", 1)
            x, rest = tail.strip().split(" ", 1)
            line = f"{head}+ PLACED ( {int(x) + SITE} {rest}"
        index += 1
    output.append(line)
open(bad_path, "w").write("\n".join(output))
