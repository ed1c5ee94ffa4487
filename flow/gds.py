#!/usr/bin/env python3
# ==============================================================================
# gds.py : merged GDS from the final DEF and the cell layouts
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--empty", action="append", default=[],
                    help="masters that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ==============================================================================
# DEF with the platform's layer map
# ==============================================================================

# The technology names its LEFs relative to the DEF's folder, so they are
# given here in full; otherwise the vias are lost with a warning only.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ==============================================================================
# Cell layouts
# ==============================================================================

masters = set()
for lef in args.lef:
    masters.update(re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M))

used = {cell.name for cell in layout.each_cell() if cell.name in masters}
drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for name in sorted(used - drawn):
        if library.has_cell(name):
            target = layout.cell(name)
            target.clear()
            target.copy_tree(library.cell(name))
            drawn.add(name)

# The SRAM has no layout in the kit, so its cell is left empty and the
# checks take it as a black box with its LEF pins.
for name in args.empty:
    if name in used:
        layout.cell(name).clear()
        drawn.add(name)

missing = sorted(used - drawn)
if missing:
    sys.exit(f"gds.py: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# ==============================================================================
# Output
# ==============================================================================

layout.write(args.out)
print(f"gds.py: {top.name} with {len(drawn)} masters written to {args.out}")
