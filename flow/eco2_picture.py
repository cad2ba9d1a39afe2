# ============================================================================
# eco2_picture.py  Placement of a metal-only ECO with its spares marked
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF written by the ECO")
parser.add_argument("--used", required=True, help="spares the ECO used, one a line: name master role")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF sizes, DEF components and used spares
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

with open(args.def_file) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and die and section):
    fail(f"{args.def_file} lacks units, die area or components")
dbu = int(units.group(1))
cells = {name.replace("\\", ""): (master, int(x), int(y), orientation)
         for name, master, x, y, orientation in component.findall(section.group(2))}
if len(cells) != int(section.group(1)):
    fail(f"{args.def_file}: {len(cells)} placed components read of {section.group(1)}")

roles = {}
with open(args.used) as file:
    for line in file:
        name, master, role = line.split()
        if name not in cells or cells[name][0] != master:
            fail(f"used spare {name} ({master}) is not in {args.def_file}")
        roles[name] = "difference" if role == "difference" else "repair"

spare = re.compile(r"^spare_(c\d+_\d+|id_[a-z0-9_]+)$")
physical = re.compile(r"__(tapvpwrvgnd|decap|fill|diode|conb)_")

# ----------------------------------------------------------------------------
# Layout of boxes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in
          enumerate(["cell", "unused", "repair", "difference", "macro", "outline", "text"], start=1)}

# Spares are drawn as squares of 12 um around their centre, so that single
# cells show at the picture's scale.
mark = round(6.0 * dbu)
counts = {"cell": 0, "unused": 0, "repair": 0, "difference": 0}
for name, (master, x, y, orientation) in cells.items():
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if master in blocks:
        top.shapes(layers["macro"]).insert(box)
        continue
    if spare.match(name):
        kind = roles.get(name, "unused")
        centre = box.center()
        top.shapes(layers[kind]).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
        counts[kind] += 1
    elif not physical.search(master):
        top.shapes(layers["cell"]).insert(box)
        counts["cell"] += 1
if counts["difference"] + counts["repair"] != len(roles):
    fail(f"{len(roles)} used spares listed, {counts['difference'] + counts['repair']} found by name")

die_box = db.Box(*[int(value) for value in die.groups()])
frame = max(1, die_box.width() // 400)
top.shapes(layers["outline"]).insert(db.Region(die_box.enlarged(frame, frame)) - db.Region(die_box))

generator = db.TextGenerator.default_generator()
line = die_box.height() // 24


def write_text(string, x, y, height):
    region = generator.text(string, layout.dbu, height / dbu)
    region.move(x, y)
    top.shapes(layers["text"]).insert(region)


legend = [("difference", f"spares taken by the difference, {counts['difference']}"),
          ("repair", f"spares taken by slew and hold repair, {counts['repair']}"),
          ("unused", f"unused spares, {counts['unused']}"),
          ("cell", f"other cells, {counts['cell']}")]
for row, (kind, string) in enumerate(legend):
    y = die_box.bottom - (row + 2) * line
    top.shapes(layers[kind]).insert(db.Box(die_box.left, y, die_box.left + line * 2, y + line * 7 // 10))
    write_text(string, die_box.left + line * 5 // 2, y, line * 7 // 10)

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
show("cell", 0xe4e4e4)
show("unused", 0x9bd59b)
show("repair", 0x1f77b4)
show("difference", 0xd62728)
show("outline", 0x000000)
show("text", 0x000000)

picture_box = top.dbbox().enlarged(20.0, 20.0)
height = round(args.width * picture_box.height() / picture_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture_box, False)
print(f"{counts['difference']} difference spares, {counts['repair']} repair spares and {counts['unused']} unused spares marked")
