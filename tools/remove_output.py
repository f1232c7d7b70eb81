#!/usr/bin/env python3
"""Copy a netlist with one output port of the top turned into a wire."""
import re
import sys

port, top, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"module {top} not found in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{top} has no port {port}")
ports.remove(port)
start, end = header.span(1)
text = text[:start] + ", ".join(ports) + text[end:]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")

open(target, "w").write(text)
