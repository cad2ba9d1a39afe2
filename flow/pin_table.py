#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin table of the xpic abstract, checked against pin order
# ============================================================================

import argparse
import pathlib
import re
import sys
import textwrap
import tomllib
from decimal import Decimal

EDGES        = ("west", "north", "east", "south")
SUPPLY_USES  = {"POWER", "GROUND"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(path):
    lines = path.read_text().splitlines()
    size = None
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index].split("#", 1)[0].strip()
        index += 1
        if match := re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$", line):
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif match := re.match(r"^PIN\s+(\S+)$", line):
            name = match.group(1)
            if name in pins:
                raise Unreadable(f"{path}:{index}: pin {name} given twice")
            pin = {"DIRECTION": None, "USE": None, "shapes": []}
            layer = None
            while True:
                if index >= len(lines):
                    raise Unreadable(f"{path}: pin {name} has no END")
                text = lines[index].split("#", 1)[0].strip()
                index += 1
                words = text.rstrip(";").split()
                if text == f"END {name}":
                    break
                if not words or words[0].startswith("ANTENNA") or text == "PORT" or text == "END":
                    continue
                if words[0] in PIN_KEYWORDS:
                    pin[words[0]] = " ".join(words[1:])
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    x1, y1, x2, y2 = (Decimal(word) for word in words[1:])
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise Unreadable(f"{path}:{index}: unparsed line in pin {name}: {text}")
            if not pin["shapes"]:
                raise Unreadable(f"{path}: pin {name} has no shape")
            pins[name] = pin
    if size is None:
        raise Unreadable(f"{path} has no SIZE")
    if not pins:
        raise Unreadable(f"{path} has no pins")
    return size, pins


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    touches = [edge for edge, flag in (("west", x1 == 0), ("east", x2 == size[0]),
                                       ("south", y1 == 0), ("north", y2 == size[1])) if flag]
    return touches


# ----------------------------------------------------------------------------
# Pin order script
# ----------------------------------------------------------------------------

def expand(token):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", token)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if re.match(r"^\w+(\[\d+\])?$", token):
        return [token]
    raise Unreadable(f"unparsed pin name {token}")


def read_pin_order(path):
    text = re.sub(r"(?m)^\s*#.*$", "", path.read_text())
    order = {}
    for match in re.finditer(r"set\s+pin_order\((\w+)\)\s*\{([^{}]*)\}", text):
        edge, body = match.groups()
        if edge in order:
            raise Unreadable(f"{path} sets the {edge} edge twice")
        order[edge] = [name for token in body.split() for name in expand(token)]
    if set(order) != set(EDGES):
        raise Unreadable(f"{path} sets the edges {sorted(order)}, not {sorted(EDGES)}")
    return order


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def signal_order(size, pins):
    edges = {edge: [] for edge in EDGES}
    faults = []
    for name, pin in pins.items():
        if pin["USE"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, one expected")
            continue
        shape = pin["shapes"][0]
        touches = edge_of(shape, size)
        if len(touches) != 1:
            faults.append(f"{name} touches the edges {touches or 'none'}")
            continue
        layer, x1, y1, x2, y2 = shape
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        along = centre[1] if touches[0] in ("west", "east") else centre[0]
        edges[touches[0]].append((along, name, centre))
    for edge in EDGES:
        edges[edge].sort()
    return edges, faults


def compare_order(edges, order):
    faults = []
    for edge in EDGES:
        found = [name for _, name, _ in edges[edge]]
        wanted = order[edge]
        if found == wanted:
            continue
        missing = [name for name in wanted if name not in found]
        extra = [name for name in found if name not in wanted]
        if missing or extra:
            faults.append(f"{edge}: pins {missing[:4]} of the order are not on the edge, pins {extra[:4]} on it are not in the order")
            continue
        position = next(index for index, (a, b) in enumerate(zip(found, wanted)) if a != b)
        faults.append(f"{edge}: position {position + 1} holds {found[position]}, the order gives {wanted[position]}")
    return faults


def supply_straps(size, pins):
    straps = []
    for name, pin in sorted(pins.items()):
        if pin["USE"] not in SUPPLY_USES:
            continue
        long = [shape for shape in pin["shapes"] if shape[1] == 0 and shape[3] == size[0]]
        ends = [shape for shape in pin["shapes"] if shape not in long]
        for layer, x1, y1, x2, y2 in long:
            feeds = [shape for shape in ends if shape[0] == layer and shape[2] == y1 and shape[4] == y2]
            west = [shape for shape in feeds if shape[1] == 0]
            east = [shape for shape in feeds if shape[3] == size[0]]
            if len(west) != 1 or len(east) != 1 or len(feeds) != 2:
                raise Unreadable(f"{name}: the strap at y {y1} to {y2} has no pin shape at each end")
            straps.append({"net": name, "use": pin["USE"], "layer": layer, "y1": y1, "y2": y2,
                           "west": west[0], "east": east[0]})
            for shape in feeds:
                ends.remove(shape)
        if ends:
            raise Unreadable(f"{name}: {len(ends)} shapes are neither a strap across the die nor one of its ends")
    if not straps:
        raise Unreadable("no supply straps in the abstract")
    return straps


# The sign-off configuration's supply sources must sit on the inner edge of
# each end shape, at the strap's centre line.
def compare_sources(straps, config):
    power = tomllib.loads(config.read_text()).get("power", {})
    sources = power.get("sources", {})
    faults = []
    for net in sorted({strap["net"] for strap in straps}):
        wanted = set()
        for strap in (strap for strap in straps if strap["net"] == net):
            middle = (strap["y1"] + strap["y2"]) / 2
            wanted.add((strap["layer"], strap["west"][3], middle))
            wanted.add((strap["layer"], strap["east"][1], middle))
        given = {(layer, Decimal(str(x)), Decimal(str(y))) for layer, x, y in sources.get(net, [])}
        if given != wanted:
            faults.append(f"{net}: sources in {config} differ from the strap ends, "
                          f"first unmatched {sorted(given ^ wanted)[:1]}")
    return faults


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:.3f}"


def rst_table(headers, rows):
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(out, size, pins, edges, straps, pin_order):
    signal_count = sum(len(items) for items in edges.values())
    lines = [
        ".. " + "=" * 76,
        f".. {out.name}  Pins of the xpic abstract, by edge",
        ".. " + "=" * 76,
        "",
        ".. Generated by flow/pin_table.py (make pin-table) from the hand-off",
        f".. abstract xpic.lef, whose pin order it checks against {pin_order}.",
        ".. Changes belong in the abstract or the pin order, not in this file.",
        "",
        f"The abstract is {size[0]} um by {size[1]} um and holds {signal_count} signal pins and "
        f"{len({strap['net'] for strap in straps})} supply pins. Each edge's signal pins are listed in "
        "the order of the pin order script, which runs west and east from south to north and north and "
        "south from west to east. The centre of each pin shape is given in um from the die's "
        "south-west corner, and the position counts from 1 along the edge.",
        "",
    ]
    for edge in EDGES:
        items = edges[edge]
        shapes = [pins[name]["shapes"][0] for _, name, _ in items]
        layers = sorted({shape[0] for shape in shapes})
        sizes = sorted({(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes})
        steps = [b[0] - a[0] for a, b in zip(items, items[1:])]
        pitch = f"{number(min(steps))} um" if len(set(steps)) == 1 else f"{number(min(steps))} to {number(max(steps))} um"
        size_text = ", ".join(f"{number(width)} by {number(height)} um" for width, height in sizes)
        lines.append(f"The {edge} edge holds {len(items)} pins on {', '.join(layers)}, each shape {size_text}, "
                     f"at a pitch of {pitch}.")
        lines.append("")
        rows = []
        for position, (_, name, centre) in enumerate(items, 1):
            pin = pins[name]
            rows.append((str(position), f"``{name}``", pin["DIRECTION"].lower(), pin["shapes"][0][0],
                         number(centre[0]), number(centre[1])))
        lines += rst_table(("Position", "Pin", "Direction", "Layer", "x", "y"), rows)
        lines.append("")

    lines.append(f"The supply pins are the block's straps on {', '.join(sorted({strap['layer'] for strap in straps}))}, "
                 "which run across the whole die. Each strap ends in a pin shape at the west and at the east "
                 "edge, and the chip grid must feed every strap at both of these shapes and nowhere else. The "
                 "sign-off configuration takes its supply sources for the static IR drop at the inner edge of "
                 "the same shapes. The straps are listed in the following table from south to north.")
    lines.append("")
    rows = []
    for strap in sorted(straps, key=lambda strap: strap["y1"]):
        west, east = strap["west"], strap["east"]
        rows.append((f"``{strap['net']}``", strap["use"].lower(), strap["layer"],
                     number((strap["y1"] + strap["y2"]) / 2), number(strap["y2"] - strap["y1"]),
                     f"{number(west[1])} to {number(west[3])}", f"{number(east[1])} to {number(east[3])}"))
    lines += rst_table(("Net", "Use", "Layer", "Centre y", "Width", "West feed, x", "East feed, x"), rows)
    lines.append("")
    text = []
    for line in lines:
        if line and line[0].isalpha():
            text += textwrap.wrap(line, 78, break_on_hyphens=False)
        else:
            text.append(line)
    out.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--pin-order", type=pathlib.Path, default=pathlib.Path("flow/pin_order.tcl"))
    parser.add_argument("--config", type=pathlib.Path, required=True, help="sign-off configuration with the supply sources")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        size, pins = read_abstract(args.lef)
        order = read_pin_order(args.pin_order)
        edges, faults = signal_order(size, pins)
        faults += compare_order(edges, order)
        straps = supply_straps(size, pins)
        faults += compare_sources(straps, args.config)
    except (Unreadable, OSError, ValueError, ArithmeticError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{args.out} not written")
        sys.exit(1)
    write_table(args.out, size, pins, edges, straps, args.pin_order)
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES)
    print(f"PASS pin order: {counts} pins in the order of {args.pin_order}")
    print(f"PASS supply pins: {len(straps)} straps, each fed at both ends where {args.config} takes its sources")
    print(f"{args.out} written")


if __name__ == "__main__":
    main()
