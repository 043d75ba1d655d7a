#!/usr/bin/env python3
"""Writes a design.json whose paths point into a patched copy, for a level signed off from the root.

Usage: scripts/level_design.py COPY_DIR OUT
"""
import json
import sys

copy_dir, out = sys.argv[1], sys.argv[2]
with open(f"{copy_dir}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
# The bench opens its vectors by paths from the root, so the data stays the root's
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
