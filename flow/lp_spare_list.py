# ============================================================================
# lp_spare_list.py  Spare list of the low-power build from its layout
# ============================================================================

import argparse
import collections
import csv
import re
import sys

from spare_kinds import PREFIX, kind_of

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF written by flow/lp_spare.tcl")
parser.add_argument("--clusters", required=True, help="clusters.csv written by flow/lp_spare.tcl")
parser.add_argument("--start", required=True, help="placed layout that the stage read, for the list's header")
parser.add_argument("--out", required=True, help="spare list to write")
parser.add_argument("--check", metavar="LIST", help="committed spare list that the written one must match")
parser.add_argument("--tolerance", type=float, default=0.0, help="largest difference of place in um (default 0)")
args = parser.parse_args()

COLUMNS = ["cluster", "name", "master", "kind", "x_um", "y_um", "area", "anchor"]


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

try:
    with open(args.def_file) as file:
        text = file.read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
    fail(f"{args.def_file} has no units, components or nets")
dbu = int(units.group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

spares = {}
for name, master, status, x, y in re.findall(
        r"^\s*- (spare_\S+) (\S+)(?: \+ \S+ \S+)*? \+ (PLACED|FIXED|LOCKED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \))?", components, re.M):
    if status == "UNPLACED":
        fail(f"{name} is not placed")
    spares[name] = (master, int(x) / dbu, int(y) / dbu)
if not spares:
    fail(f"no spare cells in {args.def_file}")

# Each spare belongs to the cluster whose tie nets take its inputs.
cluster_of = {}
for statement in nets.split(";"):
    match = re.match(r"\s*- (spare_c\d+)_(lo|hi)\s", statement)
    if not match:
        continue
    # Connections come ahead of the first property; routed wiring follows.
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
        if instance in cluster_of and cluster_of[instance] != match.group(1):
            fail(f"{instance} is tied to {cluster_of[instance]} and {match.group(1)}")
        cluster_of[instance] = match.group(1)

try:
    with open(args.clusters) as file:
        clusters = {row["cluster"]: row for row in csv.DictReader(file)}
except OSError as error:
    fail(f"cannot read {args.clusters}: {error.strerror}")

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

ROLE_ORDER = {"tie": 0, "reserved": 1}
rows = []
for name, (master, x, y) in spares.items():
    cluster = cluster_of.get(name)
    if cluster is None:
        fail(f"{name} is on no spare tie net")
    if cluster not in clusters:
        fail(f"{name} is tied to {cluster}, which the cluster table lacks")
    if name == f"{cluster}_tie":
        kind = "tie"
    elif name.startswith("spare_id_"):
        kind = "reserved"
    elif re.fullmatch(rf"{cluster}_\d\d", name):
        kind = kind_of(master)
        if kind is None:
            fail(f"no spare kind for {master} of {name}")
    else:
        fail(f"{name} does not follow the cluster's names")
    rows.append({"cluster": cluster, "name": name, "master": master, "kind": kind,
                 "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
                 "area": clusters[cluster]["area"], "anchor": clusters[cluster]["anchor"]})
rows.sort(key=lambda row: (row["cluster"], ROLE_ORDER.get(row["kind"], 2), row["name"]))

ties = collections.Counter(row["cluster"] for row in rows if row["kind"] == "tie")
for cluster in clusters:
    if ties[cluster] != 1:
        fail(f"{cluster} has {ties[cluster]} tie cells")

areas = collections.Counter(clusters[cluster]["area"] for cluster in clusters)
kinds = collections.Counter(row["kind"] for row in rows)
with open(args.out, "w") as out:
    out.write("# Spare cells of the low-power build, written by flow/lp_spare_list.py from the DEF and cluster\n")
    out.write("# table of the spare stage (flow/lp_spare.tcl); not edited by hand. x_um and y_um are the placed\n")
    out.write(f"# lower-left corners. Start layout: {args.start}\n")
    out.write(f"# {len(rows)} cells in {len(clusters)} clusters ("
              + ", ".join(f"{count} {area}" for area, count in areas.items()) + "): "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)) + "\n")
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{len(rows)} cells in {len(clusters)} clusters written to {args.out}")

# ----------------------------------------------------------------------------
# Check against the committed list
# ----------------------------------------------------------------------------

if args.check:
    try:
        with open(args.check) as file:
            lines = [line for line in file if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {args.check}: {error.strerror}")
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        fail(f"{args.check} has the columns {reader.fieldnames}, not {COLUMNS}")
    committed = {row["name"]: row for row in reader}
    built = {row["name"]: row for row in rows}
    problems = []
    for name in sorted(set(committed) - set(built)):
        problems.append(f"{name} is listed but not built")
    for name in sorted(set(built) - set(committed)):
        problems.append(f"{name} is built but not listed")
    largest = 0.0
    for name in sorted(set(built) & set(committed)):
        for column in ("cluster", "master", "kind", "area", "anchor"):
            if built[name][column] != committed[name][column]:
                problems.append(f"{name} {column} is {built[name][column]}, listed {committed[name][column]}")
        shift = abs(float(built[name]["x_um"]) - float(committed[name]["x_um"])) \
            + abs(float(built[name]["y_um"]) - float(committed[name]["y_um"]))
        largest = max(largest, shift)
        if shift > args.tolerance:
            problems.append(f"{name} lies {shift:.2f} um from its listed place")
    if problems:
        print(f"FAIL spare_list {len(problems)} differences from {args.check}: " + "; ".join(problems[:5]))
        sys.exit(1)
    print(f"PASS spare_list {len(built)} cells as in {args.check}, places within {largest:.2f} um "
          f"(tolerance {args.tolerance:g})")
