# ============================================================================
# spare_picture.py  Placement of a spare build with its spares marked
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed DEF that the spares went into")
parser.add_argument("--def", dest="def_file", required=True, help="DEF written by the spare stage")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF sizes and DEF components
# ----------------------------------------------------------------------------

sizes = {}
blocks = set()
for path in args.lef:
    macro = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

component = re.compile(r"^\s+-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} lacks units, die area or components")
    cells = {}
    for name, master, x, y, orientation in component.findall(section.group(2)):
        cells[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} placed components read of {section.group(1)}")
    return int(units.group(1)), [int(value) for value in die.groups()], cells


dbu, die, cells = read_def(args.def_file)
_, start_die, start_cells = read_def(args.start)
if die != start_die:
    fail("the spare build's die differs from the start's")

physical = re.compile(r"__(tapvpwrvgnd|decap|fill)_")
moved = [name for name, cell in start_cells.items() if name in cells and cells[name][1:3] != cell[1:3]]
if moved:
    fail(f"{len(moved)} cells moved, {moved[0]} first")

# ----------------------------------------------------------------------------
# Layout of boxes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("spare")
layers = {name: layout.layer(index, 0) for index, name in
          enumerate(["old", "clock", "logic", "tie", "reserved", "macro", "outline", "text"], start=1)}

# Spares are drawn as squares of 8 um around their centre, so that single
# cells show at the picture's scale.
mark = round(4.0 * dbu)
counts = {"clock": 0, "logic": 0, "tie": 0, "reserved": 0}
clocked = re.compile(r"__(sdfrtp|sdlclkp|clkbuf)_")
for name, (master, x, y, orientation) in cells.items():
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if master in blocks:
        top.shapes(layers["macro"]).insert(box)
    elif physical.search(master):
        continue
    elif name in start_cells:
        top.shapes(layers["old"]).insert(box)
    elif name.startswith("spare_"):
        if name.startswith("spare_id_"):
            kind = "reserved"
        elif name.endswith("_tie"):
            kind = "tie"
        elif clocked.search(master):
            kind = "clock"
        else:
            kind = "logic"
        counts[kind] += 1
        centre = box.center()
        top.shapes(layers[kind]).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
    else:
        fail(f"{name} is new but no spare")

die_box = db.Box(*die)
frame = max(1, die_box.width() // 400)
top.shapes(layers["outline"]).insert(db.Region(die_box.enlarged(frame, frame)) - db.Region(die_box))

generator = db.TextGenerator.default_generator()
line = die_box.height() // 24


def write_text(string, x, y, height):
    region = generator.text(string, layout.dbu, height / dbu)
    region.move(x, y)
    top.shapes(layers["text"]).insert(region)


released = sum(1 for c in start_cells.values() if not physical.search(c[0]) and c[0] not in blocks)
legend = [("clock", f"spare flops, clock gates and clock buffers, {counts['clock']}"),
          ("logic", f"spare gates, buffers, inverters, delay cells and diodes, {counts['logic']}"),
          ("tie", f"tie cells, one a cluster, {counts['tie']}"),
          ("reserved", f"gates reserved for the ID read term, {counts['reserved']}"),
          ("old", f"cells of the ECO 1 build, {released}")]
for row, (kind, text) in enumerate(legend):
    y = die_box.bottom - (row + 2) * line
    top.shapes(layers[kind]).insert(db.Box(die_box.left, y, die_box.left + line * 2, y + line * 7 // 10))
    write_text(text, die_box.left + line * 5 // 2, y, line * 7 // 10)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(kind, colour):
    info = layout.get_info(layers[kind])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


show("macro", 0xc8c8c8)
show("old", 0xdcdcdc)
show("logic", 0x1f77b4)
show("clock", 0xd62728)
show("tie", 0x000000)
show("reserved", 0x2ca02c)
show("outline", 0x000000)
show("text", 0x000000)

picture_box = top.dbbox().enlarged(20.0, 20.0)
height = round(args.width * picture_box.height() / picture_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture_box, False)
print(f"{sum(counts.values())} spare cells marked ({counts['tie']} ties, {counts['reserved']} reserved), no cell moved")
