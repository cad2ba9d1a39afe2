# ============================================================================
# handoff_wide_die.py  Hand-off views with a die one site wider
# ============================================================================

import argparse
import os
import pathlib
import sys

import klayout.db as db

# Die outline layer of the kit and the width of one placement site
DIE_LAYER = (235, 4)
SITE      = 0.46

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--design", default="xpic")
args = parser.parse_args()

layout = db.Layout()
layout.read(str(args.source / f"{args.design}.gds"))
top = layout.top_cells()[0]
index = layout.find_layer(*DIE_LAYER)
if index is None or top.shapes(index).size() != 1:
    sys.exit(f"no single die outline on {DIE_LAYER[0]}/{DIE_LAYER[1]}")

shape = next(iter(top.shapes(index).each()))
box = shape.dbox
wide = db.DBox(box.left, box.bottom, box.right + SITE, box.top)
shape.dbox = wide

args.target.mkdir(parents=True, exist_ok=True)
layout.write(str(args.target / f"{args.design}.gds"))
lef = args.target / f"{args.design}.lef"
if lef.is_symlink() or lef.exists():
    lef.unlink()
os.symlink((args.source / f"{args.design}.lef").resolve(), lef)
print(f"die outline {box} widened to {wide}")
