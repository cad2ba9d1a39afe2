#!/usr/bin/env python3
# ============================================================================
# eco2_loads.py  Released loads before and after ECO 2
# ============================================================================
"""Join the outputs of flow/eco2_loads.tcl on the spare build (before) and
on the ECO build (after) into a report of every released net whose driver
load changed, with its load and worst slew against their limits at each
corner. A pin that met its slew or load limit on the spare build and fails
it on the ECO build is a new miss. Nets whose load did not change are listed
only when a limit fails.

The exit status is 1 when an input is missing or holds a line that cannot
be read, and 0 otherwise, new misses included; their count is printed.

usage: eco2_loads.py BEFORE.txt AFTER.txt REPORT.rpt"""

import os
import sys

LOAD_DIGITS = 2
SLEW_DIGITS = 3


class InputError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def read_loads(path):
    """Nets by (name, corner), each with its driver, load, load limit and
    the slew and limit of every pin."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    header = {"corners": {}, "absent": []}
    nets = {}
    current = None
    end = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if end is not None:
            raise InputError(f"{path}:{line_number}: line after the end line")
        if not fields:
            raise InputError(f"{path}:{line_number}: empty line")
        kind = fields[0]
        if kind in ("database", "nets") and len(fields) == 2:
            header[kind] = fields[1]
        elif kind == "corner" and len(fields) == 3:
            header["corners"][fields[1]] = fields[2]
        elif kind == "absent" and len(fields) == 2:
            header["absent"].append(fields[1])
        elif kind == "net" and len(fields) == 7:
            name, corner, driver, pins, load, limit = fields[1:]
            if corner not in header["corners"]:
                raise InputError(f"{path}:{line_number}: unknown corner {corner}")
            if (name, corner) in nets:
                raise InputError(f"{path}:{line_number}: {name} at {corner} given twice")
            if not pins.isdigit():
                raise InputError(f"{path}:{line_number}: pin count '{pins}'")
            current = {
                "driver": driver,
                "pins": int(pins),
                "load": number(load, path, line_number),
                "load_limit": None if limit == "-" else number(limit, path, line_number),
                "slews": {},
            }
            nets[(name, corner)] = current
        elif kind == "slew" and len(fields) == 6:
            name, corner, pin, slew, limit = fields[1:]
            if current is None or (name, corner) not in nets or nets[(name, corner)] is not current:
                raise InputError(f"{path}:{line_number}: slew of {pin} outside its net's lines")
            current["slews"][pin] = (number(slew, path, line_number), number(limit, path, line_number))
        elif kind == "end" and len(fields) == 2 and fields[1].isdigit():
            end = int(fields[1])
        else:
            raise InputError(f"{path}:{line_number}: cannot read '{line}'")
    if end is None:
        raise InputError(f"{path}: no end line, the file is cut short")
    if end != len(nets):
        raise InputError(f"{path}: end line counts {end} nets, the file holds {len(nets)}")
    for key in ("database", "nets"):
        if key not in header:
            raise InputError(f"{path}: no {key} line")
    if not nets:
        raise InputError(f"{path}: no nets")
    for (name, corner), net in nets.items():
        if len(net["slews"]) != net["pins"]:
            raise InputError(f"{path}: {name} at {corner} has {net['pins']} pins, {len(net['slews'])} with a slew")
        if net["driver"] not in net["slews"]:
            raise InputError(f"{path}: {name} at {corner} has no slew at its driver {net['driver']}")
    names = {name for name, corner in nets}
    for name in names:
        for corner in header["corners"]:
            if (name, corner) not in nets:
                raise InputError(f"{path}: {name} has no lines at the {corner} corner")
    return header, nets


def worst_slew(net):
    """Pin, slew and limit of the pin with the least slew slack"""
    pin = min(net["slews"], key=lambda pin: net["slews"][pin][1] - net["slews"][pin][0])
    return (pin,) + net["slews"][pin]


def margin(net):
    """Smaller margin of load and worst slew, as a share of the limit"""
    pin, slew, limit = worst_slew(net)
    shares = [(limit - slew) / limit]
    if net["load_limit"]:
        shares.append((net["load_limit"] - net["load"]) / net["load_limit"])
    return min(shares)


def text(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def compare(before, after, corner):
    """Rows of one corner and the pins that newly miss a limit"""
    before_pins = {}
    for (name, net_corner), net in before.items():
        if net_corner == corner:
            for pin, (slew, limit) in net["slews"].items():
                before_pins[pin] = (slew, limit)
            before_pins[net["driver"] + " load"] = (net["load"], net["load_limit"])

    rows = []
    misses = []
    names = sorted({name for name, net_corner in list(before) + list(after) if net_corner == corner})
    for name in names:
        old = before.get((name, corner))
        new = after.get((name, corner))
        if new is None:
            rows.append({"name": name, "driver": old["driver"], "old": old, "new": None,
                         "verdict": "not in ECO build", "changed": True, "margin": margin(old)})
            continue

        new_misses = []
        over_before = False
        limit = new["load_limit"]
        if limit is not None and new["load"] > limit:
            previous = before_pins.get(new["driver"] + " load")
            if previous is None or previous[1] is None or previous[0] <= previous[1]:
                new_misses.append((new["driver"], "load", previous[0] if previous else None, new["load"], limit))
            else:
                over_before = True
        for pin, (slew, limit) in sorted(new["slews"].items()):
            if slew <= limit:
                continue
            previous = before_pins.get(pin)
            if previous is None or previous[0] <= previous[1]:
                new_misses.append((pin, "slew", previous[0] if previous else None, slew, limit))
            else:
                over_before = True

        if old is None:
            changed = True
            worse = True
        else:
            changed = (old["driver"] != new["driver"]
                       or round(old["load"], LOAD_DIGITS) != round(new["load"], LOAD_DIGITS))
            worse = (round(new["load"], LOAD_DIGITS) > round(old["load"], LOAD_DIGITS)
                     or round(worst_slew(new)[1], SLEW_DIGITS) > round(worst_slew(old)[1], SLEW_DIGITS))
        if new_misses:
            verdict = "NEW MISS"
        elif over_before:
            verdict = "over before too"
        elif old is None:
            verdict = "new, within limit"
        elif worse:
            verdict = "worse, within limit"
        else:
            verdict = "ok"
        misses += [(name,) + miss for miss in new_misses]
        if changed or new_misses or over_before:
            driver = new["driver"] if old is None or old["driver"] == new["driver"] else f"{old['driver']} > {new['driver']}"
            rows.append({"name": name, "driver": driver, "old": old, "new": new,
                         "verdict": verdict, "changed": changed, "margin": margin(new)})
    rows.sort(key=lambda row: (row["margin"], row["name"]))
    return rows, misses


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(cell).ljust(width) if column < 2 or column == len(row) - 1 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(before_header, before, after_header, after, out):
    corners = after_header["corners"]
    lines = [
        "ECO 2 released loads",
        "",
        f"Spare build   {before_header['database']}",
        f"ECO build     {after_header['database']}",
        f"Net list      {after_header['nets']}",
        "",
        "Written by flow/eco2_loads.py from the outputs of flow/eco2_loads.tcl on both builds. Loads are the",
        "driver's total load in fF against its Liberty limit, slews the worst over the net's pins in ns against",
        "the constraints' limit. Rows are sorted by the smaller margin after the ECO, as a share of its limit.",
        "A new miss is one pin check (the slew at a pin or the load at a driver) that met its limit on the",
        "spare build and fails on the ECO build. Pins that moved to the ECO's own nets (eco2_*) are not checked",
        "here.",
        "",
    ]
    summary = [("corner", "released nets", "load changed", "new misses", "over before too")]
    sections = []
    all_misses = []
    for corner, library in corners.items():
        rows, misses = compare(before, after, corner)
        all_misses += [(corner,) + miss for miss in misses]
        released = len({name for name, net_corner in list(before) + list(after) if net_corner == corner})
        summary.append((corner, released, sum(row["changed"] for row in rows), len(misses),
                        sum(row["verdict"] == "over before too" for row in rows)))
        body = []
        for row in rows:
            old, new = row["old"], row["new"]
            old_slew = worst_slew(old) if old else (None, None, None)
            new_slew = worst_slew(new) if new else (None, None, None)
            body.append((row["name"], row["driver"],
                         text(old and old["load"], LOAD_DIGITS), text(new and new["load"], LOAD_DIGITS),
                         text((new or old)["load_limit"], LOAD_DIGITS),
                         text(old_slew[1], SLEW_DIGITS), text(new_slew[1], SLEW_DIGITS),
                         text((new_slew if new else old_slew)[2], SLEW_DIGITS), row["verdict"]))
        sections += [f"{corner.capitalize()} corner ({library})", ""]
        sections += table(body, ("net", "driver", "load_before", "load_after", "load_limit",
                                 "slew_before", "slew_after", "slew_limit", "verdict"))
        sections.append("")

    lines += ["Summary", ""] + table([tuple(map(str, row)) for row in summary[1:]], summary[0]) + [""]
    lines += sections
    lines += ["New misses", ""]
    if all_misses:
        lines += table([(corner, pin, kind, text(old, 4), text(new, 4), text(limit, 4))
                        for corner, name, pin, kind, old, new, limit in all_misses],
                       ("corner", "pin", "check", "before", "after", "limit"))
    else:
        lines.append("None.")
    lines.append("")
    absent_before = sorted(set(before_header["absent"]))
    absent_after = sorted(set(after_header["absent"]))
    if absent_before or absent_after:
        lines += ["Nets in one build only", ""]
        lines += [f"{name}  not in the spare build, checked against its limits alone" for name in absent_before]
        lines += [f"{name}  not in the ECO build" for name in absent_after]
        lines.append("")
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(out + ".new", out)
    return summary[1:]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_path, after_path, out = sys.argv[1:]
    try:
        before_header, before = read_loads(before_path)
        after_header, after = read_loads(after_path)
        if before_header["corners"] != after_header["corners"]:
            raise InputError("the two inputs were written for different corners")
        listed_before = {name for name, corner in before} | set(before_header["absent"])
        listed_after = {name for name, corner in after} | set(after_header["absent"])
        if listed_before != listed_after:
            raise InputError("the two inputs were written from different net lists")
    except InputError as error:
        if os.path.exists(out):
            os.remove(out)
        sys.exit(f"eco2_loads: {error}")
    summary = report(before_header, before, after_header, after, out)
    for corner, released, changed, misses, over in summary:
        print(f"{corner}: {released} released nets, {changed} with a changed load, {misses} new misses")


if __name__ == "__main__":
    main()
