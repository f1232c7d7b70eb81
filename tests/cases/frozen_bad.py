#!/usr/bin/env python3
"""A copy of a routed DEF with its first SRAM one site to the east and its first VDD wire 0.1 um longer."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# First macro, 0.054 um east
macro = re.compile(r"(- \S+ fakeram\S+\s+\+ \w+ \( )(-?\d+)( -?\d+ \))")
text, moved = macro.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(0.054 * units)) + m.group(3), text, count=1)

# First routed segment of VDD, its end point 0.1 um further
start = text.index("- VDD ", text.index("SPECIALNETS"))
segment = re.compile(r"(\( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \))")
head, tail = text[:start], text[start:]
tail, stretched = segment.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(0.1 * units)) + m.group(3), tail, count=1)
text = head + tail

if moved != 1 or stretched != 1:
    sys.exit("frozen_bad: no macro or no VDD segment to change")
with open(target, "w") as handle:
    handle.write(text)
