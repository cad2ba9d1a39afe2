#!/usr/bin/env python3
# ============================================================================
# compare_arcs.py  Timing model port arcs against the routed block
# ============================================================================

import argparse
import pathlib
import re
import sys

COLUMNS = {"block": ("block", "block_no_derate"), "model": ("model",)}
KINDS   = ("setup", "hold", "output_max", "output_min")
LABELS  = {"setup": "setup", "hold": "hold", "output_max": "output, max", "output_min": "output, min"}
HEADERS = ("Ports", "Arc", "Model", "Block", "Model - block", "Block, no derates", "Model - block, no derates")

FIGURE_LINE = re.compile(r"^figure (\S+) (\S+) (\S+) (\S+) (none|-?\d+\.\d+)$")
CLOCK_LINE  = re.compile(r"^clock_port (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
HEAD_LINE   = re.compile(r"^(corner|view) (\S+)$")


class Unreadable(Exception):
    pass


def read_figures(path, corner, view):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    clocks = {}
    head = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        figure = FIGURE_LINE.match(line)
        clock = CLOCK_LINE.match(line)
        heading = HEAD_LINE.match(line)
        if figure:
            column, port, clock_name, kind, value = figure.groups()
            if column not in COLUMNS[view] or kind not in KINDS:
                raise Unreadable(f"{path}:{number}: unexpected figure: {line}")
            figures.setdefault(column, {})[(port, kind)] = (clock_name, None if value == "none" else float(value))
        elif clock:
            column, name, late, early = clock.groups()
            clocks[(column, name)] = (float(late), float(early))
        elif heading:
            head[heading.group(1)] = heading.group(2)
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if head.get("corner") != corner or head.get("view") != view:
        raise Unreadable(f"{path} is for corner {head.get('corner')} and view {head.get('view')}, not {corner} and {view}")
    for column in COLUMNS[view]:
        if not figures.get(column):
            raise Unreadable(f"{path} holds no {column} figures")
    return figures, clocks


def group_name(port):
    match = re.match(r"^(\w+)\[\d+\]$", port)
    return match.group(1) if match else port


# Rounded to the picosecond, with no negative zero
def span(differences):
    low = round(min(differences), 3) + 0.0
    high = round(max(differences), 3) + 0.0
    if low == high:
        return f"{low:+.3f}"
    return f"{low:+.3f} to {high:+.3f}"


def rst_table(rows):
    widths = [max(len(row[index]) for row in rows + [HEADERS]) for index in range(len(HEADERS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(HEADERS, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare_corner(arcs_dir, corner, detail):
    block, block_clocks = read_figures(arcs_dir / f"block_{corner}.txt", corner, "block")
    model, _ = read_figures(arcs_dir / f"model_{corner}.txt", corner, "model")
    columns = {"model": model["model"], "block": block["block"], "block_no_derate": block["block_no_derate"]}

    failures = []
    keys = list(columns["block"])
    for name, figures in columns.items():
        if set(figures) != set(keys):
            missing = sorted(set(keys) ^ set(figures))
            failures.append(f"{corner}: the {name} figures name other ports or arcs than the block's: {missing[:4]}")
    if failures:
        return [], failures

    # Groups in the order of the ports
    groups = {}
    for port, kind in keys:
        groups.setdefault((group_name(port), kind), []).append(port)

    rows = []
    for (group, kind), ports in groups.items():
        timed = []
        for port in ports:
            values = {name: figures[(port, kind)][1] for name, figures in columns.items()}
            clocks = {figures[(port, kind)][0] for figures in columns.values()}
            if len(clocks) != 1:
                failures.append(f"{corner}: {port} {kind} is related to {sorted(clocks)}")
            if all(value is None for value in values.values()):
                continue
            if any(value is None for value in values.values()):
                absent = [name for name, value in values.items() if value is None]
                failures.append(f"{corner}: {port} has a {kind} arc in some views only, not in {absent}")
                continue
            timed.append((port, values))
            detail.append(f"{corner} {port:16s} {kind:10s} model {values['model']:8.4f} block {values['block']:8.4f} "
                          f"block_no_derate {values['block_no_derate']:8.4f}")
        if not timed:
            continue
        reduce = min if kind == "output_min" else max
        worst = {name: reduce(values[name] for _, values in timed) for name in columns}
        label = f"``{group}``"
        if len(ports) > 1:
            label += f" ({len(timed)} of {len(ports)})" if len(timed) != len(ports) else f" ({len(ports)})"
        rows.append((label, LABELS[kind], f"{worst['model']:.3f}", f"{worst['block']:.3f}",
                     span([values["model"] - values["block"] for _, values in timed]),
                     f"{worst['block_no_derate']:.3f}",
                     span([values["model"] - values["block_no_derate"] for _, values in timed])))

    lines = [f".. {corner}: {arcs_dir}/model_{corner}.txt against {arcs_dir}/block_{corner}.txt",
             f".. Clock edge at the port, past the block's driving cell, late and early (ns): " +
             ", ".join(f"{clock} {late:.4f} {early:.4f} ({column})"
                       for (column, clock), (late, early) in sorted(block_clocks.items())),
             "",
             f"Port arcs at {corner}, in ns"]
    lines += [""] + rst_table(rows) + [""]
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arcs_dir", type=pathlib.Path)
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--detail", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    detail = []
    for corner in args.corners:
        try:
            lines, corner_failures = compare_corner(args.arcs_dir, corner, detail)
        except Unreadable as error:
            lines, corner_failures = [], [str(error)]
        print("\n".join(lines))
        failures += corner_failures
    if args.detail:
        args.detail.write_text("\n".join(detail) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f".. model arcs compared with the block at {len(args.corners)} corners")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
