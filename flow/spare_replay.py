# ============================================================================
# spare_replay.py  ECO 1's cells matched to spares of their kind
# ============================================================================

import argparse
import collections
import math
import re
import sys

from spare_kinds import KINDS, PHYSICAL, function, kind_of, weight

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="released routed DEF that ECO 1 started from")
parser.add_argument("--eco", required=True, help="ECO 1's routed DEF")
parser.add_argument("--spare", required=True, help="spare build's routed DEF")
parser.add_argument("--distances", nargs="+", type=float, required=True, help="radii in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


component = re.compile(r"^\s+-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        fail(f"{path} lacks units or components")
    dbu = int(units.group(1))
    cells = {name: (master, int(x) / dbu, int(y) / dbu)
             for name, master, x, y in component.findall(section.group(2))}
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} placed components read of {section.group(1)}")
    return cells


start = read_def(args.start)
eco = read_def(args.eco)
spare = read_def(args.spare)

# ECO 1's own cells and repair, without fill. Reserved spares are kept for
# ECO 2 and serve nothing here.
needed = []
for name, (master, x, y) in eco.items():
    if name in start or PHYSICAL.search(master):
        continue
    kind = kind_of(master)
    if kind is None:
        fail(f"no spare kind for {master} ({name})")
    needed.append((name, master, kind, x, y))

spares = [(name, master, kind_of(master), x, y) for name, (master, x, y) in spare.items()
          if re.fullmatch(r"spare_c[0-9]{3}_[0-9]+", name)]
if not spares:
    fail(f"no spares in {args.spare}")


def two_input(master):
    return re.sub(r"[34]b{0,2}$", "2", function(master)) if weight(master) > 1 else function(master)


# Each cell takes as many spares as its weight, nearest pairs first, so that
# a spare serves at most one cell. A cell counts as served when all its
# spares lie within the radius of its origin. With exact, a spare must
# have the cell's own function (its two-input base for wider gates).
def served(radius, exact):
    pairs = []
    for index, (_, master, kind, x, y) in enumerate(needed):
        for spare_index, (_, spare_master, spare_kind, sx, sy) in enumerate(spares):
            if spare_kind != kind:
                continue
            if exact and function(spare_master) != two_input(master):
                continue
            distance = math.hypot(sx - x, sy - y)
            if distance <= radius:
                pairs.append((distance, index, spare_index))
    pairs.sort()
    taken = set()
    got = collections.Counter()
    for _, index, spare_index in pairs:
        if spare_index in taken or got[index] >= weight(needed[index][1]):
            continue
        taken.add(spare_index)
        got[index] += 1
    result = collections.Counter()
    for index, (_, master, kind, _, _) in enumerate(needed):
        if got[index] >= weight(master):
            result[kind] += 1
    return result


by_kind = collections.Counter(kind for _, _, kind, _, _ in needed)
spare_kinds = collections.Counter(kind for _, _, kind, _, _ in spares)
# The last column takes any distance, which the spares' count alone bounds.
radii = args.distances + [math.inf]
results = {radius: served(radius, False) for radius in radii}
exact = {radius: served(radius, True) for radius in radii}

headers = ["Kind", "ECO 1 cells", "Spares"] + [f"Within {radius:g} um" for radius in args.distances] + ["Anywhere"]
rows = []
for kind, _ in KINDS:
    if not by_kind[kind] and not spare_kinds[kind]:
        continue
    rows.append([kind.replace("_", " "), str(by_kind[kind]), str(spare_kinds[kind])]
                + [str(results[radius][kind]) for radius in radii])
total = sum(by_kind.values())
rows.append(["total", str(total), str(len(spares))]
            + [f"{sum(results[radius].values())} ({100.0 * sum(results[radius].values()) / total:.0f}%)"
               for radius in radii])
rows.append(["same function", str(total), str(len(spares))]
            + [f"{sum(exact[radius].values())} ({100.0 * sum(exact[radius].values()) / total:.0f}%)"
               for radius in radii])

widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)
with open(args.out, "w") as out:
    out.write(f"ECO 1 replayed on {args.spare}: {total} cells of ECO 1 ({args.eco} less {args.start}), "
              f"{len(spares)} spares, reserved gates left out\n\n")
    out.write(rule + "\n")
    out.write("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
