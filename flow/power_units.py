#!/usr/bin/env python3
# ============================================================================
# power_units.py  Power by unit from sign-off's instance power
# ============================================================================
"""Sum the power of each instance of power/instances.tsv by the unit that
holds it (the first level of its name), and the cells that the layout added
by kind. Several runs give one column each. Stops on a missing file, a
missing column or a line that does not parse."""

import argparse
import csv
import re
import sys

KINDS = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|lp_clk|cts_|delay_clk)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_length|wire|buffer)\d*")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("spare cells", re.compile(r"^spare_")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
)


def classify(instance, cell):
    if instance.startswith("u_"):
        return instance.split(".")[0]
    for kind, pattern in KINDS:
        if pattern.match(instance):
            return kind
    if cell.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__fill")):
        return "taps and fill"
    return "top level and synthesis"


def read(path):
    units = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(rows, start=2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: unreadable power {row.get('total_w')!r}")
            unit = classify(row["instance"], row["cell"])
            count, total = units.get(unit, (0, 0.0))
            units[unit] = (count + 1, total + power)
    if not units:
        sys.exit(f"{path}: no instance")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=INSTANCES.TSV")
    args = parser.parse_args()
    columns = []
    for item in args.runs:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give NAME=PATH")
        columns.append((name, read(path)))
    units = sorted({unit for _, data in columns for unit in data},
                   key=lambda unit: -max(data.get(unit, (0, 0.0))[1] for _, data in columns))
    labels = {unit: f"``{unit}``" if unit.startswith("u_") else unit for unit in units}
    width = max(len(label) for label in list(labels.values()) + ["Total"])
    rule = " ".join(["=" * width] + ["=" * 21] * len(columns))
    print(rule)
    print(" ".join(["Unit".ljust(width)] + [f"{name:>21}" for name, _ in columns]))
    print(rule)
    for unit in units + ["Total"]:
        cells = []
        for _, data in columns:
            if unit == "Total":
                count, total = sum(c for c, _ in data.values()), sum(t for _, t in data.values())
            else:
                count, total = data.get(unit, (0, 0.0))
            cells.append(f"{count:>8,} {total * 1e3:8.3f} mW")
        print(" ".join([labels.get(unit, unit).ljust(width)] + cells))
    print(rule)


if __name__ == "__main__":
    main()
