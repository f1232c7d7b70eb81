#!/usr/bin/env python3
"""The design description of an ECO revision: design.json with its RTL, model and testbench taken
from the patched copy of the sources.

Usage: eco_design.py DESIGN.json SOURCE_DIR OUT.json
"""
import json
import os
import sys

design_path, source_dir, out_path = sys.argv[1:4]
design = json.load(open(design_path))
copied = ("rtl/", "model/", "tb/")


def moved(path):
    if path.startswith(copied):
        patched = os.path.join(source_dir, path)
        if not os.path.exists(patched):
            sys.exit(f"eco_design: {patched} is missing")
        return patched
    return path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path.rstrip("/") + "/").rstrip("/") for path in design["bench"]["inc"]]
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
