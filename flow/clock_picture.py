# ============================================================================
# clock_picture.py  Clock trees of a routed layout with gates
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"], help="clock input pins")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF sizes, pins and clock pins
# ----------------------------------------------------------------------------

sizes = {}
blocks = set()
outputs = collections.defaultdict(set)
clock_pins = collections.defaultdict(set)
pin_boxes = {}
for path in args.lef:
    macro = pin = None
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro, pin = words[1], None
            elif not macro:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                blocks.add(macro)
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif pin and words[0] == "USE" and words[1] == "CLOCK":
                clock_pins[macro].add(pin)
            elif pin and words[0] == "RECT" and (macro, pin) not in pin_boxes:
                pin_boxes[(macro, pin)] = [float(value) for value in words[1:5]]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

# The kit's SRAM LEFs mark no pin as a clock, so their clock pins go by name.
for block in blocks:
    clock_pins[block] |= {name for (macro, name) in pin_boxes if macro == block and re.fullmatch(r"clk\d*", name)}

gates = {macro for macro, pins in outputs.items() if "GCLK" in pins}
tree_cell = re.compile(r"__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|clkinv|clkinvlp|inv)_\d+$")
diode = re.compile(r"__diode_\d+$")
physical = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)_")

# ----------------------------------------------------------------------------
# DEF components, pins and nets
# ----------------------------------------------------------------------------

try:
    with open(args.def_file) as file:
        text = file.read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.def_file}: {error}")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
if not (units and die and components and pins and nets):
    fail(f"{args.def_file} lacks units, die area, components, pins or nets")
dbu = int(units.group(1))
die_box = db.Box(*[int(value) for value in die.groups()])

rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    fail(f"{args.def_file} has no rows")
core_box = db.Box()
for site, x, y, orientation, count_x, count_y, step_x, step_y in rows:
    if site not in sizes:
        fail(f"no LEF size for site {site}")
    site = sizes[site]
    x, y = int(x), int(y)
    right = x + (int(count_x) - 1) * int(step_x) + round(site[0] * dbu)
    upper = y + (int(count_y) - 1) * int(step_y) + round(site[1] * dbu)
    core_box += db.Box(x, y, right, upper)

component = re.compile(r"^\s+-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
cells = {}
for name, master, x, y, orientation in component.findall(components.group(2)):
    cells[name.replace("\\", "")] = (master, int(x), int(y), orientation)
if len(cells) != int(components.group(1)):
    fail(f"{len(cells)} placed components read of {components.group(1)}")

# DEF orientations as KLayout transformations
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(name):
    master, x, y, orientation = cells[name]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    rotation = orientations[orientation]
    box = rotation * db.Box(0, 0, round(width * dbu), round(height * dbu))
    return db.Trans(x - box.left, y - box.bottom) * rotation


def cell_box(name):
    master = cells[name][0]
    width, height = sizes[master]
    return placement(name) * db.Box(0, 0, round(width * dbu), round(height * dbu))


def pin_point(name, pin):
    master = cells[name][0]
    if master in blocks and (master, pin) in pin_boxes:
        left, bottom, right, top = pin_boxes[(master, pin)]
        return placement(name) * db.Point(round((left + right) / 2 * dbu), round((bottom + top) / 2 * dbu))
    return cell_box(name).center()


port = re.compile(r"^\s+-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M | re.S)
ports = {}
for chunk in re.split(r"\n(?=\s+-\s)", pins.group(2)):
    match = port.match(chunk)
    if match:
        ports[match.group(2)] = db.Point(int(match.group(3)), int(match.group(4)))

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
loads = {}
net_of = {}
count = 0
for chunk in re.split(r"\n(?=\s+-\s)", nets.group(2)):
    header = re.match(r"\s+-\s+(\S+)(.*?)(?:\+|;)", chunk, re.S)
    if not header:
        continue
    count += 1
    net = header.group(1).replace("\\", "")
    members = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(header.group(2))]
    loads[net] = members
    for member in members:
        net_of[member] = net
if count != int(nets.group(1)):
    fail(f"{count} nets read of {nets.group(1)}")

# ----------------------------------------------------------------------------
# Clock networks, traced from the pins through buffers and gates
# ----------------------------------------------------------------------------

flylines = []        # (level, start, end, kind of load: tree, sink or macro)
tree = {}            # tree cell -> (clock, level of its output net)
clock_gates = {}     # gate -> (clock, level of its output net)
sinks = {}           # (instance, pin) -> (clock, level of its net)
diodes = 0
seen = set()
for clock in args.clocks:
    if clock not in ports or clock not in loads:
        fail(f"clock pin {clock} has no port or no net in the DEF")
    queue = collections.deque([(clock, 0, ports[clock], ("PIN", clock))])
    while queue:
        net, level, start, driver = queue.popleft()
        if net in seen:
            fail(f"clock net {net} reached twice")
        seen.add(net)
        members = [member for member in loads.get(net, []) if member != driver]
        if not members:
            fail(f"clock net {net} of {clock} has no loads")
        for instance, pin in members:
            if instance == "PIN":
                fail(f"clock net {net} of {clock} reaches the port {pin}")
            if instance not in cells:
                fail(f"clock net {net} reaches {instance}, which is not placed")
            master = cells[instance][0]
            if pin in outputs[master]:
                fail(f"clock net {net} has a second driver, {instance}/{pin}")
            if diode.search(master):
                diodes += 1
                continue
            end = pin_point(instance, pin)
            if master in gates and pin == "CLK":
                clock_gates[instance] = (clock, level + 1)
                output = "GCLK"
            elif tree_cell.search(master):
                tree[instance] = (clock, level + 1)
                if len(outputs[master]) != 1:
                    fail(f"{master} has {len(outputs[master])} outputs in the LEF")
                output = next(iter(outputs[master]))
            elif pin in clock_pins[master]:
                sinks[(instance, pin)] = (clock, level)
                flylines.append((level, start, end, "macro" if master in blocks else "sink"))
                continue
            else:
                fail(f"clock net {net} of {clock} reaches {instance}/{pin} ({master}), which is no buffer, gate or clock pin")
            if (instance, output) not in net_of:
                fail(f"{instance}/{output} on the clock tree of {clock} drives no net")
            flylines.append((level, start, end, "tree"))
            queue.append((net_of[(instance, output)], level + 1, cell_box(instance).center(), (instance, output)))

flops = [name for name, (master, *_) in cells.items()
         if clock_pins[master] and master not in gates and master not in blocks]
levels = max(level for level, *_ in flylines) + 1

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def short(master):
    return master.split("__")[-1]


for clock in args.clocks:
    masters = collections.Counter(short(cells[name][0]) for name, (owner, _) in tree.items() if owner == clock)
    gate_masters = collections.Counter(short(cells[name][0]) for name, (owner, _) in clock_gates.items() if owner == clock)
    clock_sinks = [level for (owner, level) in sinks.values() if owner == clock]
    print(f"{clock}: {sum(masters.values())} clock buffers, {sum(gate_masters.values())} clock gates, {len(clock_sinks)} sinks")
    for master, number in sorted(masters.items()) + sorted(gate_masters.items()):
        print(f"  {master:<20} {number}")
    for level, number in sorted(collections.Counter(clock_sinks).items()):
        print(f"  sinks at level {level:<3} {number}")
block_sinks = sorted(f"{instance}/{pin} level {level}" for (instance, pin), (_, level) in sinks.items()
                     if cells[instance][0] in blocks)
print(f"macro clock pins: {len(block_sinks)}")
for line in block_sinks:
    print(f"  {line}")
clocked = {instance for instance, _ in sinks}
print(f"flops and latches: {len(flops)}, {sum(1 for name in flops if name not in clocked)} not on a traced clock")
print(f"gates off the clock networks: {sum(1 for name, (master, *_) in cells.items() if master in gates and name not in clock_gates)}")
print(f"antenna diodes on clock nets: {diodes}")
print(f"net levels: {levels}")

# ----------------------------------------------------------------------------
# Layout of shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("clock")
layer_names = ["outline", "core", "macro", "flop", "buffer", "gate", "port", "macro_pin", "macro_line", "text"]
layer_names += [f"{kind}{level}" for kind in ("tree", "sink") for level in range(levels)]
layers = {name: layout.layer(index, 0) for index, name in enumerate(layer_names, start=1)}

frame = max(1, die_box.width() // 800)
top.shapes(layers["outline"]).insert(db.Region(die_box.enlarged(frame, frame)) - db.Region(die_box))
top.shapes(layers["core"]).insert(db.Region(core_box) - db.Region(core_box.enlarged(-frame, -frame)))
for name, (master, *_) in cells.items():
    if master in blocks:
        box = cell_box(name)
        top.shapes(layers["macro"]).insert(db.Region(box) - db.Region(box.enlarged(-2 * frame, -2 * frame)))

# Flops are dots of 3 um, buffers squares of 7 um and gates diamonds of
# 20 um, so that single cells show at 1.5 um a pixel.
def diamond(centre, radius):
    return db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                       db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])


def square(centre, radius):
    return db.Box(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)


def ring(centre, outer, inner):
    return db.Region(square(centre, outer)) - db.Region(square(centre, inner))


for name in flops:
    top.shapes(layers["flop"]).insert(square(cell_box(name).center(), round(1.5 * dbu)))

for level, start, end, kind in flylines:
    top.shapes(layers[f"{'tree' if kind == 'tree' else 'sink'}{level}"]).insert(db.Edge(start, end))
    if kind == "macro":
        top.shapes(layers["macro_line"]).insert(db.Path([start, end], round(4.0 * dbu)))

for name in tree:
    top.shapes(layers["buffer"]).insert(square(cell_box(name).center(), round(3.5 * dbu)))
for name in clock_gates:
    top.shapes(layers["gate"]).insert(diamond(cell_box(name).center(), round(10.0 * dbu)))
for instance, pin in sinks:
    if cells[instance][0] in blocks:
        top.shapes(layers["macro_pin"]).insert(ring(pin_point(instance, pin), round(13.0 * dbu), round(8.0 * dbu)))
for clock in args.clocks:
    top.shapes(layers["port"]).insert(ring(ports[clock], round(16.0 * dbu), round(9.0 * dbu)))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

generator = db.TextGenerator.default_generator()
line = die_box.height() // 26
size = line * 7 // 10


def write_text(string, x, y):
    region = generator.text(string, layout.dbu, size / dbu)
    region.move(x, y)
    top.shapes(layers["text"]).insert(region)


def masters_of(names):
    counts = collections.Counter(short(cells[name][0]) for name in names)
    return ", ".join(f"{number} {master}" for master, number in sorted(counts.items(), key=lambda item: -item[1]))


symbols = [
    ("gate", f"clock gates, {len(clock_gates)}: {masters_of(clock_gates)}"),
    ("buffer", f"clock buffers, {len(tree)}: {masters_of(tree)}"),
    ("flop", f"flops and latches, {len(flops)}"),
    ("macro_pin", f"SRAM clock pins, {len(block_sinks)}, their nets drawn wide"),
    ("port", f"clock pins {' and '.join(args.clocks)}"),
]
left = die_box.left
for row, (kind, string) in enumerate(symbols):
    y = die_box.bottom - (row + 2) * line
    centre = db.Point(left + line, y + size // 2)
    if kind == "gate":
        top.shapes(layers[kind]).insert(diamond(centre, size // 2))
    elif kind in ("macro_pin", "port"):
        top.shapes(layers[kind]).insert(ring(centre, size // 2, size // 4))
    else:
        top.shapes(layers[kind]).insert(square(centre, size // 4 if kind == "buffer" else size // 8))
    write_text(string, left + line * 2, y)

left = die_box.left + die_box.width() * 3 // 5
write_text("net level from the clock pin", left, die_box.bottom - 2 * line)
columns = 5
for level in range(levels):
    x = left + (level % columns) * line * 4
    y = die_box.bottom - (level // columns + 3) * line
    top.shapes(layers[f"tree{level}"]).insert(db.Box(x, y + size // 3, x + line * 2, y + size * 2 // 3))
    write_text(str(level), x + line * 5 // 2, y)
y = die_box.bottom - ((levels - 1) // columns + 4) * line
write_text("thick to buffers and gates, thin to sinks", left, y)
write_text("die and core outlines, SRAMs as frames", left, y - line)
# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(kind, colour, width=0, frame_colour=None):
    info = layout.get_info(layers[kind])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame_colour is None else frame_colour
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Levels run from dark blue at the pin to dark red at the deepest sinks.
# The deepest levels are drawn first, so that the trunk shows on top.
ramp = [0x08306b, 0x2171b5, 0x17becf, 0x2ca02c, 0xbcbd22, 0xff7f0e, 0xd62728, 0x67000d]


def level_colour(level):
    position = level * (len(ramp) - 1) / max(1, levels - 1)
    index = min(int(position), len(ramp) - 2)
    fraction = position - index
    low, high = ramp[index], ramp[index + 1]
    channels = [round(((low >> shift) & 255) * (1 - fraction) + ((high >> shift) & 255) * fraction) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


show("flop", 0xb4b4b4)
for level in reversed(range(levels)):
    show(f"sink{level}", level_colour(level), 1)
for level in reversed(range(levels)):
    show(f"tree{level}", level_colour(level), 2)
show("macro_line", 0xe377c2)
show("buffer", 0x000000)
show("gate", 0xd62728, 1, 0x000000)
show("macro_pin", 0xe377c2)
show("port", 0x000000)
show("macro", 0x7f7f7f)
show("core", 0xa0a0a0)
show("outline", 0x000000)
show("text", 0x000000)

picture_box = top.dbbox().enlarged(20.0, 20.0)
height = round(args.width * picture_box.height() / picture_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture_box, False)
print(f"{len(flylines)} flylines drawn to {args.out}")
