# ============================================================================
# picture_units.py  Picture of the placed xpic coloured by unit
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--final", action="store_true")
parser.add_argument("--congestion")
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Name, colour and the instance name prefixes of each unit, as instantiated in
# the top level. Cells of the top level itself (port buffers, reset
# synchronizers, the output registers) make the last group.
units = [
    ("Deskew",                 0x1f77b4, ["u_deskew."]),
    ("Equalizer H",            0xd62728, ["u_delay_h.", "u_branch_h."]),
    ("Equalizer V",            0xff9896, ["u_delay_v.", "u_branch_v."]),
    ("LMS H",                  0x2ca02c, ["u_lms_h."]),
    ("LMS V",                  0x98df8a, ["u_lms_v."]),
    ("Phase loop H",           0x9467bd, ["u_phase_h."]),
    ("Phase loop V",           0xc5b0d5, ["u_phase_v."]),
    ("Demappers",              0x8c564b, ["u_demap_h.", "u_demap_v."]),
    ("Packer and LLR output",  0xff7f0e, ["u_packer.", "u_llr_out."]),
    ("Registers and port",     0x17becf, ["u_regs.", "u_reg_port."]),
]
if args.final:
    units += [
        ("Pilot estimator H",  0xbcbd22, ["u_pilot_h."]),
        ("Pilot estimator V",  0xdbdb8d, ["u_pilot_v."]),
        ("Joint loop",         0xff00ff, ["u_joint."]),
    ]
units.append(("Top level and ports", 0x7f7f7f, []))
top_level = len(units) - 1
physical_masters = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)_")

# ----------------------------------------------------------------------------
# LEF: sizes and output pins
# ----------------------------------------------------------------------------

sizes = {}
outputs = collections.defaultdict(set)
blocks = set()
for path in args.lef:
    macro = None
    pin = None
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
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None

# ----------------------------------------------------------------------------
# DEF: die, components and nets
# ----------------------------------------------------------------------------

with open(args.def_file) as file:
    text = file.read()

units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components_match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
nets_match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not (units_match and die_match and components_match and nets_match):
    fail(f"{args.def_file} lacks units, die area, components or nets")
dbu = int(units_match.group(1))
die = [int(value) for value in die_match.groups()]

masters = {}
locations = {}
component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for record in components_match.group(1).split(";"):
    found = component.search(record)
    if not found:
        if record.strip():
            fail(f"unplaced or unread component: {record.strip()[:80]}")
        continue
    name = found.group(1).replace("\\", "")
    master = found.group(2)
    if master not in sizes:
        fail(f"no LEF size for {master}")
    masters[name] = master
    locations[name] = (int(found.group(3)), int(found.group(4)), found.group(5))

# Driver and loads of every net between cells; ports and supplies aside
drivers = {}
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for record in re.split(r";\s*\n", nets_match.group(1)):
    record = record.split("+")[0]
    net = re.match(r"\s*-\s+(\S+)", record)
    source = None
    sinks = []
    for inst, pin in terminal.findall(record):
        inst = inst.replace("\\", "")
        if inst == "PIN" or inst not in masters:
            continue
        if pin.replace("\\", "") in outputs[masters[inst]]:
            source = inst
        else:
            sinks.append(inst)
    if source is None:
        continue
    if net:
        drivers[net.group(1).replace("\\", "")] = source
    for sink in sinks:
        fanout[source].append(sink)
        fanin[sink].append(source)

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Registers and macros keep their hierarchical names, and are found by prefix.
# The gates that synthesis named afresh take the unit of the registers that
# they feed, nearest first and by majority; the few left (those that feed
# ports only) take the unit of their drivers.
unit_of = {}
how = collections.Counter()
for name, master in masters.items():
    if physical_masters.search(master):
        continue
    for index, (_, _, prefixes) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            unit_of[name] = index
            how["by name"] += 1
            break

# A prefix that finds no register means that the names have changed.
for index, (name, _, prefixes) in enumerate(units[:top_level]):
    if index not in unit_of.values():
        fail(f"no instance of {name} found by the prefixes {', '.join(prefixes)}")


def spread(neighbours, reverse, label):
    frontier = set(unit_of)
    while frontier:
        candidates = set()
        for name in frontier:
            for other in reverse[name]:
                if other not in unit_of and not physical_masters.search(masters[other]):
                    candidates.add(other)
        decided = {}
        for name in candidates:
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        unit_of.update(decided)
        how[label] += len(decided)
        frontier = set(decided)


spread(fanout, fanin, "by the registers fed")
spread(fanin, fanout, "by the drivers")
for name, master in masters.items():
    if name not in unit_of and not physical_masters.search(master) and master not in blocks:
        unit_of[name] = top_level
        how["top level, unconnected"] += 1

# ----------------------------------------------------------------------------
# Layout of boxes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("xpic_units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

area = collections.Counter()
count = collections.Counter()
centres = collections.defaultdict(list)
macros = []
for name, (x, y, orientation) in locations.items():
    width, height = sizes[masters[name]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if masters[name] in blocks:
        top.shapes(macro_layer).insert(box)
        macros.append((name.rsplit(".", 1)[0], box))
    elif name in unit_of:
        top.shapes(unit_layers[unit_of[name]]).insert(box)
        area[unit_of[name]] += width * height
        count[unit_of[name]] += 1
        centres[unit_of[name]].append((box.center().x / dbu, box.center().y / dbu, width * height))

die_box = db.Box(*die)
frame = max(1, die_box.width() // 400)
outline = db.Region(die_box.enlarged(frame, frame)) - db.Region(die_box)
top.shapes(outline_layer).insert(outline)

# Text as polygons, so that it scales with the picture
generator = db.TextGenerator.default_generator()


def write_text(string, x, y, height):
    region = generator.text(string, layout.dbu, height / dbu)
    region.move(x, y)
    top.shapes(text_layer).insert(region)


# Macro names
line = die_box.height() // 24
for name, box in macros:
    write_text(name, box.left + line // 2, box.center().y, line * 6 // 10)

# Legend in two columns below the die, units without cells left out
column = die_box.width() // 2
shown = [index for index in range(len(units)) if count[index]]
for row, index in enumerate(shown):
    name = units[index][0]
    x = die_box.left + (row % 2) * column
    y = die_box.bottom - (row // 2 + 2) * line
    top.shapes(unit_layers[index]).insert(db.Box(x, y, x + line * 2, y + line * 7 // 10))
    write_text(f"{name}: {count[index]} cells, {area[index]:,.0f} um2", x + line * 5 // 2, y, line * 7 // 10)
y = die_box.bottom - ((len(shown) + 1) // 2 + 2) * line
write_text("Placed cells by unit; macros grey, taps and end caps not drawn", die_box.left, y, line * 7 // 10)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, colour, dither):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


show(macro_layer, 0xc8c8c8, 0)
for index, (_, colour, _) in enumerate(units):
    show(unit_layers[index], colour, 0)
show(outline_layer, 0x000000, 0)
show(text_layer, 0x000000, 0)

picture_box = top.dbbox().enlarged(20.0, 20.0)
height = round(args.width * picture_box.height() / picture_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture_box, False)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(args.report, "w") as report:
    report.write(f"Cells by unit in {args.def_file} (taps, end caps, fill and diodes aside)\n")
    report.write(f"{'unit':24s} {'cells':>7s} {'area um2':>10s}\n")
    for index, (name, _, _) in enumerate(units):
        report.write(f"{name:24s} {count[index]:7d} {area[index]:10.0f}\n")
    report.write("\nUnit found\n")
    for label, number in how.items():
        report.write(f"{label:24s} {number:7d}\n")

    # Places of the units against the middle channel between the north and
    # the south row of macros, by cell area
    middle = die_box.center().y
    channel_south = max((box.top for _, box in macros if box.center().y < middle), default=die_box.bottom) / dbu
    channel_north = min((box.bottom for _, box in macros if box.center().y > middle), default=die_box.top) / dbu
    middle_line = (channel_south + channel_north) / 2
    report.write(f"\nPlaces by cell area; middle channel y {channel_south:.1f} to {channel_north:.1f} um, "
                 f"middle line y {middle_line:.1f} um\n")
    report.write(f"{'unit':24s} {'x um':>7s} {'y um':>7s} {'y - line':>9s} {'y 10% to 90%':>16s} {'in channel':>11s}\n")
    for index, (name, _, _) in enumerate(units):
        cells = sorted(centres[index], key=lambda centre: centre[1])
        whole = sum(cell_area for _, _, cell_area in cells)
        if not whole:
            continue
        mean_x = sum(x * cell_area for x, _, cell_area in cells) / whole
        mean_y = sum(y * cell_area for _, y, cell_area in cells) / whole
        inside = sum(cell_area for _, y, cell_area in cells if channel_south <= y <= channel_north) / whole
        running = 0.0
        low = high = None
        for _, y, cell_area in cells:
            running += cell_area
            if low is None and running >= 0.1 * whole:
                low = y
            if high is None and running >= 0.9 * whole:
                high = y
        report.write(f"{name:24s} {mean_x:7.0f} {mean_y:7.0f} {mean_y - middle_line:+9.0f} "
                     f"{low:7.0f} to {high:5.0f} {100 * inside:10.0f}%\n")

    # Signal nets through each congested gcell of a router report, by the
    # unit of their driver
    if args.congestion:
        entry = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\s+comment: capacity:(\d+) usage:(\d+) "
                           r"congestion:(\d+)\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)", re.S)
        with open(args.congestion) as file:
            found = entry.findall(file.read())
        report.write(f"\nCongested gcells of {args.congestion}: {len(found)} edges, "
                     f"{sum(int(item[4]) for item in found)} tracks\n")
        for direction, sources, capacity, usage, over, x, y in sorted(found, key=lambda item: (float(item[5]), float(item[6]))):
            nets = collections.Counter()
            for net in re.findall(r"net:(\S+)", sources):
                net = net.replace("\\", "")
                driver = drivers.get(net)
                if net.startswith("clknet") or "_clk" in net:
                    nets["clock"] += 1
                elif driver is None:
                    nets["port or unknown"] += 1
                else:
                    nets[units[unit_of[driver]][0] if driver in unit_of else "unassigned"] += 1
            listing = ", ".join(f"{name} {number}" for name, number in nets.most_common())
            report.write(f"({float(x):7.1f}, {float(y):6.1f}) {direction[0]} {capacity:>3s}/{usage:<3s} +{over}  {listing}\n")
