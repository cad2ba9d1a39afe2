# ============================================================================
# lp_spare_list_faults.py  Spare list with a changed, a lost and a moved cell
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="committed spare list")
parser.add_argument("target", help="faulty copy to write")
args = parser.parse_args()

# One master changed, one cell dropped and one cell moved by one site
CHANGED = "spare_c005_00"
DROPPED = "spare_c010_03"
MOVED = "spare_c020_05"
PREFIX = "sky130_fd_sc_hd__"

found = set()
lines = []
with open(args.source) as file:
    for line in file:
        fields = line.rstrip("\n").split(",")
        if line.startswith("#") or len(fields) < 8:
            lines.append(line)
            continue
        name = fields[1]
        if name == DROPPED:
            found.add(name)
            continue
        if name == CHANGED:
            fields[2] = PREFIX + ("nand3_1" if fields[2] != PREFIX + "nand3_1" else "nand4_1")
            found.add(name)
        if name == MOVED:
            fields[4] = f"{float(fields[4]) + 0.46:.2f}"
            found.add(name)
        lines.append(",".join(fields) + "\n")
if found != {CHANGED, DROPPED, MOVED}:
    sys.exit(f"cells {sorted({CHANGED, DROPPED, MOVED} - found)} not in {args.source}")

with open(args.target, "w") as file:
    file.writelines(lines)
