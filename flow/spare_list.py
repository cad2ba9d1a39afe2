# ============================================================================
# spare_list.py  Spare-cell list from ECO 1's cells and the placed units
# ============================================================================

import argparse
import collections
import math
import re
import sys

from spare_kinds import KINDS, PHYSICAL, PREFIX, function, kind_of, weight

parser = argparse.ArgumentParser()
parser.add_argument("--difference", required=True, help="synthesized difference of ECO 1")
parser.add_argument("--eco", nargs=2, action="append", required=True, metavar=("START", "ECO"),
                    help="routed netlists of a released revision and of its ECO 1 build")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the spares go into")
parser.add_argument("--final", action="store_true", help="the final revision, whose phase loops include the joint loop")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# Spare masters of the kinds that ECO 1 used in one size only or not at all.
# Flops are taken with reset, since a reset flop serves a flop without one
# (reset tied high) and a set flop (inverted D and Q).
FIXED_MASTERS = {
    "scan_flop":  ["sdfrtp_1"],
    "clock_gate": ["sdlclkp_4"],
    "delay":      ["dlygate4sd3_1"],
    "xor":        ["xor2_1", "xnor2_1"],
    "mux":        ["mux2_1"],
    "diode":      ["diode_2"],
}

# Each kind gets at least one spare for every two clusters, so that the
# kinds that ECO 1 needed rarely or not at all are still within reach.
FLOOR_SHARE = 1.0 / 30.0


def netlist_cells(path):
    counts = collections.Counter()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s", line)
            if match:
                counts[match.group(1)] += 1
    return counts


# ----------------------------------------------------------------------------
# What ECO 1 added, by kind
# ----------------------------------------------------------------------------

difference = netlist_cells(args.difference)
added = collections.Counter()
for start_path, eco_path in args.eco:
    start = netlist_cells(start_path)
    eco = netlist_cells(eco_path)
    for master in set(start) | set(eco):
        if PHYSICAL.search(master):
            continue
        change = eco[master] - start[master]
        if change == 0:
            continue
        if change < 0:
            fail(f"{eco_path} has {-change} fewer {master} than {start_path}")
        added[master] += change

by_kind = collections.Counter()
by_master = collections.defaultdict(collections.Counter)
unknown = []
for master, count in added.items():
    kind = kind_of(master)
    if kind is None:
        unknown.append(master)
        continue
    by_kind[kind] += count * weight(master)
    if weight(master) > 1:
        by_master[kind][PREFIX + re.sub(r"[34]b{0,2}$", "2", function(master)) + "_1"] += count * weight(master)
    else:
        by_master[kind][master] += count
if unknown:
    fail(f"no spare kind for {', '.join(sorted(unknown))}")

difference_kinds = collections.Counter()
for master, count in difference.items():
    kind = kind_of(master)
    if kind is None:
        fail(f"no spare kind for {master} of the difference")
    difference_kinds[kind] += count * weight(master)

# Shares: ECO 1's own, each raised to the floor and the rest scaled down
total = sum(by_kind.values())
shares = {kind: by_kind[kind] / total for kind, _ in KINDS}
low = [kind for kind in shares if shares[kind] < FLOOR_SHARE]
rest = sum(shares[kind] for kind in shares if kind not in low)
for kind in shares:
    shares[kind] = FLOOR_SHARE if kind in low else shares[kind] * (1 - FLOOR_SHARE * len(low)) / rest

# Masters of a kind: ECO 1's most used sizes until they cover 85% of it
masters = {}
for kind, _ in KINDS:
    if kind in FIXED_MASTERS:
        chosen = [(PREFIX + name, 1.0) for name in FIXED_MASTERS[kind]]
    else:
        ranked = by_master[kind].most_common()
        kind_total = sum(count for _, count in ranked)
        chosen = []
        covered = 0
        for master, count in ranked:
            chosen.append((master, count))
            covered += count
            if covered >= 0.85 * kind_total or len(chosen) == 4:
                break
    weight_sum = sum(share for _, share in chosen)
    masters[kind] = [(master, share / weight_sum) for master, share in chosen]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

with open(args.def_file) as file:
    text = file.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

rows = [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 2.72)

macro_sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (480.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}
macros = []
positions = collections.defaultdict(list)
logic_cells = 0
anchor = None
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    x, y = int(x) / dbu, int(y) / dbu
    if master in macro_sizes:
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
        continue
    if PHYSICAL.search(master):
        continue
    logic_cells += 1
    plain = name.replace("\\", "")
    positions[re.sub(r"\[.*", "", plain.split(".")[0])].append((x, y))
    if plain.startswith("u_regs.core_rdata[13]$"):
        anchor = (plain, x, y)
if anchor is None:
    fail("no register u_regs.core_rdata[13] in the DEF")
if len(macros) != 6:
    fail(f"{len(macros)} macros in the DEF, 6 expected")

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Count: about 1% of the revision's logic cells, ties and reserved gates
# included, within 400 to 500
spare_total = max(400, min(500, round(0.01 * logic_cells)))

MACRO_KEEP = 25.0
EDGE_KEEP = 20.0


def free(x, y):
    if not (core[0] + EDGE_KEEP <= x <= core[2] - EDGE_KEEP and core[1] + EDGE_KEEP <= y <= core[3] - EDGE_KEEP):
        return False
    return not any(left - MACRO_KEEP <= x <= right + MACRO_KEEP and bottom - MACRO_KEEP <= y <= top + MACRO_KEEP
                   for left, bottom, right, top in macros)


def percentile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


# Priority units: one cluster per 40,000 um2 of the box that holds the middle
# 80% of their cells, up to three, spread along its longer side
priority_units = {
    "phase loops":   ["u_phase_h", "u_phase_v"] + (["u_joint"] if args.final else []),
    "register file": ["u_regs"],
    "LMS units":     ["u_lms_h", "u_lms_v"],
}
priority_size = 18
RESERVED = 3
clusters = []
for area_name, units in priority_units.items():
    for unit in units:
        points = positions.get(unit)
        if not points:
            fail(f"no cells of {unit} in the DEF")
        left, right = percentile([p[0] for p in points], 0.1), percentile([p[0] for p in points], 0.9)
        bottom, top = percentile([p[1] for p in points], 0.1), percentile([p[1] for p in points], 0.9)
        count = max(1, min(3, round((right - left) * (top - bottom) / 40000.0)))
        if unit == "u_regs":
            clusters.append({"x": anchor[1], "y": anchor[2], "area": area_name, "unit": unit,
                             "size": priority_size - RESERVED, "anchor": anchor[0]})
            count -= 1
        for index in range(count):
            fraction = (index + 0.5) / count
            if right - left >= top - bottom:
                x, y = left + fraction * (right - left), (bottom + top) / 2
            else:
                x, y = (left + right) / 2, bottom + fraction * (top - bottom)
            # A point over a macro moves to the unit's nearest cell in the open.
            if not free(x, y):
                x, y = min((p for p in points if free(*p)), key=lambda p: math.hypot(p[0] - x, p[1] - y))
            clusters.append({"x": x, "y": y, "area": area_name, "unit": unit, "size": priority_size, "anchor": ""})

# Grid over the rest of the standard-cell area, away from the priority
# points. The step is the widest, in 5 um steps, that gives grid clusters
# of 14 spares or fewer with the cells that the priority clusters leave.
PRIORITY_KEEP = 120.0


def grid_points(step):
    points = []
    columns = int((core[2] - core[0]) // step)
    rows_count = int((core[3] - core[1]) // step)
    x_offset = core[0] + ((core[2] - core[0]) - (columns - 1) * step) / 2
    y_offset = core[1] + ((core[3] - core[1]) - (rows_count - 1) * step) / 2
    for row in range(rows_count):
        for column in range(columns):
            x, y = x_offset + column * step, y_offset + row * step
            if free(x, y) and all(math.hypot(x - c["x"], y - c["y"]) >= PRIORITY_KEEP for c in clusters):
                points.append({"x": x, "y": y, "area": "grid", "unit": "", "size": 0, "anchor": ""})
    return points


spares_for_grid = spare_total - (priority_size + 1) * len(clusters)
for grid_step in range(250, 95, -5):
    grid = grid_points(float(grid_step))
    if grid and spares_for_grid // len(grid) - 1 <= 14:
        break
base_size, extra = divmod(spares_for_grid - len(grid), len(grid))
if not 10 <= base_size <= 20 - (1 if extra else 0):
    fail(f"grid clusters of {base_size} cells, 10 to 20 expected")
for index, cluster in enumerate(grid):
    cluster["size"] = base_size + (1 if index < extra else 0)
clusters += grid

# West to east in bands of the grid step, so that numbers run across the die
clusters.sort(key=lambda c: (round(c["y"] // grid_step), c["x"]))

# ----------------------------------------------------------------------------
# Mix of each cluster
# ----------------------------------------------------------------------------

# Each cluster takes its share of every master, and what rounding leaves
# over carries to the next cluster, so that the totals follow the shares.
master_shares = [(kind, master, shares[kind] * share) for kind, _ in KINDS for master, share in masters[kind]]
carry = collections.Counter()
for cluster in clusters:
    wanted = {master: cluster["size"] * share + carry[master] for _, master, share in master_shares}
    taken = {master: max(0, math.floor(value)) for master, value in wanted.items()}
    left = cluster["size"] - sum(taken.values())
    for master in sorted(wanted, key=lambda m: wanted[m] - taken[m], reverse=True)[:left]:
        taken[master] += 1
    for master in wanted:
        carry[master] = wanted[master] - taken[master]
    cluster["cells"] = [(kind, master) for kind, master, _ in master_shares for _ in range(taken[master])]

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

lines = []
spare_count = collections.Counter()
for number, cluster in enumerate(clusters):
    name = f"spare_c{number:03d}"
    cluster["name"] = name
    where = f"{cluster['x']:.2f},{cluster['y']:.2f}"
    lines.append(f"{name},{name}_tie,{PREFIX}conb_1,tie,{where},{cluster['area']},{cluster['anchor']}")
    if cluster["anchor"]:
        for gate, master in (("or2", "or2_1"), ("nor2", "nor2_1"), ("inv", "inv_1")):
            lines.append(f"{name},spare_id_{gate},{PREFIX}{master},reserved,{where},{cluster['area']},{cluster['anchor']}")
    for index, (kind, master) in enumerate(cluster["cells"]):
        lines.append(f"{name},{name}_{index:02d},{master},{kind},{where},{cluster['area']},{cluster['anchor']}")
        spare_count[kind] += 1

cell_count = len(lines)
if cell_count != spare_total:
    fail(f"{cell_count} cells listed, {spare_total} planned")

with open(args.out, "w") as out:
    out.write("# Spare cells, written by flow/spare_list.py (make spare-list); not edited by hand\n")
    out.write(f"# Start layout: {args.def_file}, {logic_cells} logic cells; {cell_count} cells listed "
              f"({cell_count - len(clusters) - RESERVED} spares, {len(clusters)} ties, {RESERVED} reserved)\n")
    out.write("# Mix: the cells that ECO 1 added to both revisions (routed ECO netlists less their start netlists,\n")
    out.write("# fill and ties left out), by kind, a gate of n inputs counted as n - 1 two-input gates. Each kind\n")
    out.write(f"# takes at least {FLOOR_SHARE:.4f} of the spares, and the others share the rest in ECO 1's proportions.\n")
    out.write("# A kind's masters are ECO 1's most used sizes up to 85% of that kind (at most four).\n")
    out.write("# The difference column is the synthesized difference, the same for both revisions; the ECO_1_added\n")
    out.write("# column counts both revisions' routed ECO 1 cells, the difference included.\n")
    out.write("#   kind           difference  ECO_1_added  share   spares\n")
    for kind, _ in KINDS:
        out.write(f"#   {kind:<14} {difference_kinds[kind]:10d}  {by_kind[kind]:11d}  {shares[kind]:.4f}  {spare_count[kind]:6d}\n")
    out.write(f"#   {'total':<14} {sum(difference_kinds.values()):10d}  {sum(by_kind.values()):11d}  {1:.4f}  {sum(spare_count.values()):6d}\n")
    out.write("# Clusters: priority points in the phase loops, the register file and the LMS units "
              f"({priority_size} spares each), and a {grid_step} um grid elsewhere.\n")
    out.write("# The register-file cluster sits at its read-back register's bit 13 and holds the reserved ID read gates.\n")
    out.write("cluster,name,master,kind,x_um,y_um,area,anchor\n")
    out.write("\n".join(lines) + "\n")

print(f"{cell_count} cells in {len(clusters)} clusters: "
      + ", ".join(f"{kind} {spare_count[kind]}" for kind, _ in KINDS))
