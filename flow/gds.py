# ============================================================================
# gds.py  Stream the routed DEF with cell and SRAM layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# Layer names, datatypes and purposes come from the platform's technology
# file. Its LEF paths count from the DEF's folder, and a LEF that is not
# found only warns while every signal via is lost, so the LEFs are given here
# by absolute path.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# Placement blockages and regions are no mask layers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Every cell and macro comes from its GDS, never from LEF geometry.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries

# The technology file names DEF fill met1.FILL and so on, which its layer map
# does not hold, so a DEF with fill is refused rather than streamed to layers
# that the decks do not read. The vias that the wiring names are collected
# for a check after streaming.
keywords = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "RECT", "MASK", "VIRTUAL", "NEW", "SHAPE", "STYLE"}
via_names = set()
section = None
with open(args.def_file) as def_text:
    for line in def_text:
        match = re.match(r"\s*(FILLS|NETS|SPECIALNETS|END)\s+(\S+)", line)
        if match:
            section = None if match.group(1) == "END" else match.group(1)
            if section == "FILLS" and int(match.group(2)) > 0:
                fail(f"{args.def_file} holds {match.group(2)} fill shapes, which this script does not map")
            continue
        if section in ("NETS", "SPECIALNETS"):
            via_names.update(name for name in re.findall(r"\)\s+([A-Za-z_]\w*)", line) if name not in keywords)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {[cell.name for cell in tops]}")
top = tops[0]

# Each placed master must have come from a GDS with its drawn shapes.
library_cells = set()
for library in libraries:
    library_cells.update(cell.name for cell in library.each_cell())
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    placed[name] = placed.get(name, 0) + 1
missing = [name for name in placed if name not in library_cells]
if missing:
    fail(f"{len(missing)} placed masters have no layout: {missing[:5]}")
empty = [name for name in placed if layout.cell(name).is_empty()]
if empty:
    fail(f"{len(empty)} placed masters are empty: {empty[:5]}")

# Routing on every signal layer, and vias, must be there: a lost LEF loses
# every via with only a warning.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20
wires = {}
for name, layer in METALS.items():
    index = layout.find_layer(layer, DRAWING)
    wires[name] = 0 if index is None else top.shapes(index).size()
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
for name in ("met1", "met2", "met3", "met4"):
    if wires[name] == 0:
        fail(f"no wires on {name}")
lost = sorted(name for name in via_names if not layout.has_cell(f"VIA_{name}"))
if lost:
    fail(f"{len(lost)} vias of the wiring were not resolved: {lost[:5]}")

# Every layer streamed from the DEF and its vias must be one that the
# technology file names.
with open(args.lyt) as lyt_text:
    named = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"'[^':]+ : (\d+)/(\d+)'", lyt_text.read())}
streamed = [top] + [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_")]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in named:
        continue
    if any(not cell.shapes(index).is_empty() for cell in streamed):
        fail(f"shapes on {info}, which the technology file does not name")

# Pin shapes
# The DEF gives each port's shape on the pin datatype only, which a chip
# router does not take as metal, so the chip's wires could stop short of the
# pins. Each pin shape of the top cell is drawn on the drawing datatype too,
# in this GDS, which sign-off judges and the hand-off delivers.
pins = {}
for name, layer in METALS.items():
    pin = layout.find_layer(layer, PIN)
    if pin is None or top.shapes(pin).is_empty():
        continue
    pins[name] = top.shapes(pin).size()
    top.shapes(layout.layer(layer, DRAWING)).insert(top.shapes(pin))
if not pins:
    fail("no pin shapes in the top cell")

layout.write(args.out)

print(f"top cell {top.name}, {sum(placed.values())} placed instances of {len(placed)} masters")
for name, count in wires.items():
    print(f"{name:6s} {count} shapes in the top cell")
print(f"vias   {vias} of {len(via_names)} kinds")
for name, count in pins.items():
    print(f"{name:6s} {count} pin shapes also drawn on datatype {DRAWING}")
print(f"wrote {args.out}")
