#!/usr/bin/env python3
# ============================================================================
# eco2_drivers.py  Strong spare drivers by cluster, before and after ECO 2
# ============================================================================

import argparse
import collections
import csv
import sys

STRONG = ("buf_2", "buf_4", "clkbuf_4", "clkbuf_16")


def strong(master):
    return master.rsplit("__", 1)[-1] in STRONG


def fail(message):
    sys.stderr.write(f"eco2_drivers: {message}\n")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Spare list: every strong spare is free before the change
place = {}
held = collections.Counter()
with open(args.list) as handle:
    rows = csv.reader(line for line in handle if not line.startswith("#"))
    header = next(rows, None)
    if header is None or header[:4] != ["cluster", "name", "master", "kind"]:
        fail(f"{args.list} has no spare list header")
    for row in rows:
        if len(row) != len(header):
            fail(f"{args.list}: unreadable row {row}")
        cluster, name, master = row[0], row[1], row[2]
        place[cluster] = row[header.index("area")]
        if strong(master):
            held[cluster] += 1

# Used spares with their role (difference, slew, tap, hold)
used = collections.defaultdict(collections.Counter)
with open(args.used) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 3:
            fail(f"{args.used}: unreadable line {line.rstrip()}")
        name, master, role = words
        if strong(master):
            used[name.rsplit("_", 1)[0]][role] += 1

roles = ("difference", "slew", "tap", "hold")
with open(args.out, "w") as out:
    out.write("Strong spare drivers (buf_2, buf_4, clkbuf_4, clkbuf_16) by cluster, counted from the\n")
    out.write(f"spare list {args.list} and the used spares {args.used}\n\n")
    out.write(f"{'cluster':10s} {'class':14s} {'held':>5s} " + " ".join(f"{role:>10s}" for role in roles) + f" {'left':>5s}\n")
    totals = collections.defaultdict(lambda: [0, 0])
    for cluster in sorted(place):
        taken = sum(used[cluster].values())
        out.write(f"{cluster:10s} {place[cluster]:14s} {held[cluster]:5d} "
                  + " ".join(f"{used[cluster][role]:10d}" for role in roles)
                  + f" {held[cluster] - taken:5d}\n")
        totals[place[cluster]][0] += held[cluster]
        totals[place[cluster]][1] += taken
        if taken > held[cluster]:
            fail(f"cluster {cluster} uses {taken} strong drivers of {held[cluster]}")
    out.write("\nclass          held   used\n")
    for name, (count, taken) in sorted(totals.items()):
        out.write(f"{name:14s} {count:5d} {taken:6d}\n")
print(f"eco2_drivers: {sum(held.values())} strong drivers held, "
      f"{sum(sum(counter.values()) for counter in used.values())} used")
