#!/usr/bin/env python3
# ============================================================================
# spare_dont_use.py  Cells kept out of a metal-only ECO's synthesis
# ============================================================================
"""Print every cell of a Liberty file that no spare of a routed DEF can
serve, on one line, for the synthesis of a metal-only ECO's difference.
A spare scan flop serves its plain twin, which synthesis maps before the
layout's scan swap, and a spare clock gate serves a gate of any size. Clock
buffers, delay cells and diodes stay out of the logic; they serve the ECO's
clock, hold and antenna repair.

With --difference, the synthesized difference is counted against the
spares as well: a master that it uses more often than the spares hold is
added to the list, and the exit status is 1 until the difference fits.

usage: spare_dont_use.py START.def CELLS.lib [--difference NETLIST.v DONT_USE.txt]"""

import collections
import re
import sys

SPARE = re.compile(r"^spare_(c\d+_\d+|id_[a-z0-9_]+)$")
REPAIR = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|diode)")
GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")


def spare_masters(def_path):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = collections.Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        if SPARE.match(name):
            counts[master] += 1
    if not counts:
        sys.exit(f"{def_path}: no spare cells")
    return counts


# Spare master that serves a synthesized master
def serving(master, spares):
    match = re.fullmatch(r"(sky130_fd_sc_hd__)(df\w+)", master)
    if match:
        return match.group(1) + "s" + match.group(2)
    if GATE.match(master):
        return "clock_gate"
    return master


def main():
    arguments = sys.argv[1:]
    difference = None
    if "--difference" in arguments:
        index = arguments.index("--difference")
        difference, previous = arguments[index + 1:index + 3]
        del arguments[index:index + 3]
    if len(arguments) != 2:
        sys.exit(__doc__)
    def_path, lib_path = arguments

    spares = spare_masters(def_path)
    allowed = {master for master in spares if not REPAIR.match(master)}
    for master in list(allowed):
        match = re.fullmatch(r"(sky130_fd_sc_hd__)s(df\w+)", master)
        if match:
            allowed.add(match.group(1) + match.group(2))

    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', open(lib_path).read(), re.M)
    if not cells:
        sys.exit(f"{lib_path}: no cells read")
    dont_use = {cell for cell in cells if cell not in allowed}

    status = 0
    if difference:
        dont_use |= set(open(previous).read().split())
        available = collections.Counter()
        for master, count in spares.items():
            available["clock_gate" if GATE.match(master) else master] += count
        used = collections.Counter()
        for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(difference).read(), re.M):
            used[serving(master, spares)] += 1
        for master, count in sorted(used.items()):
            if count > available[master]:
                print(f"{master}: {count} in the difference, {available[master]} spares", file=sys.stderr)
                if master == "clock_gate" or master not in cells and not master.startswith("sky130_fd_sc_hd__sdf"):
                    sys.exit(f"{master} cannot be left out of synthesis")
                dont_use.add(master)
                dont_use.add(re.sub(r"__s(df)", r"__\1", master))
                status = 1
    print(" ".join(sorted(dont_use)))
    sys.exit(status)


if __name__ == "__main__":
    main()
