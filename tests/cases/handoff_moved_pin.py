# ============================================================================
# handoff_moved_pin.py  Hand-off views with one signal pin moved
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

# One routing track along the pin's edge: met3 on west and east, met2 on
# north and south
TRACK = {"met3": 0.68, "met2": 0.46}

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--pin", default="llr_data[0]")
parser.add_argument("--design", default="xpic")
args = parser.parse_args()

text = (args.source / f"{args.design}.lef").read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
start = text.find(f"  PIN {args.pin}\n")
end = text.find(f"  END {args.pin}\n", start)
if not size or start < 0 or end < 0:
    sys.exit(f"no SIZE or no pin {args.pin} in the abstract")
width = float(size.group(1))

pin = text[start:end]
layer = re.search(r"LAYER\s+(\S+)\s*;", pin).group(1)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)
x1, y1, x2, y2 = (float(value) for value in rect.groups())

# Along a west or east edge the pin moves up, along the others to the right.
if x1 == 0 or x2 == width:
    y1 += TRACK[layer]
    y2 += TRACK[layer]
else:
    x1 += TRACK[layer]
    x2 += TRACK[layer]
moved = pin[:rect.start()] + f"RECT  {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f} ;" + pin[rect.end():]

args.target.mkdir(parents=True, exist_ok=True)
(args.target / f"{args.design}.lef").write_text(text[:start] + moved + text[end:])
gds = args.target / f"{args.design}.gds"
if gds.is_symlink() or gds.exists():
    gds.unlink()
os.symlink((args.source / f"{args.design}.gds").resolve(), gds)
before = " ".join(rect.groups())
print(f"{args.pin} moved by one {layer} track, from ({before}) to ({x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f})")
