# ============================================================================
# spare_kinds.py  Spare kinds and the cells that each serves
# ============================================================================

import re

PREFIX = "sky130_fd_sc_hd__"

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Kinds of spare in the order of the list, with the cell function patterns
# that each serves. Gates of three and four inputs are served by two-input
# spares, one fewer than their inputs.
KINDS = [
    ("scan_flop",    r"s?df[rsx]t[pn]"),
    ("clock_gate",   r"s?dlclkp"),
    ("clock_buffer", r"clkbuf|clkinv"),
    ("delay",        r"(dlygate|dlymetal|clkdlybuf)\w*"),
    ("inverter",     r"inv"),
    ("buffer",       r"buf|bufinv|bufbuf"),
    ("xor",          r"x(n)?or[23]"),
    ("mux",          r"mux[24]i?"),
    ("aoi_oai",      r"[ao][0-9]+[a-z0-9]*(oi|ai|o|a)?"),
    ("gate",         r"(n)?(and|or)[234]b{0,2}"),
    ("diode",        r"diode"),
]

PHYSICAL = re.compile(r"fill_|tapvpwrvgnd|decap|conb")


def function(master):
    return re.sub(r"_[0-9]+$", "", master[len(PREFIX):] if master.startswith(PREFIX) else master)


def kind_of(master):
    name = function(master)
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return None


def weight(master):
    """Two-input spares that a gate of more inputs takes"""
    match = re.fullmatch(r"(n)?(and|or)([234])b{0,2}", function(master))
    return int(match.group(3)) - 1 if match else 1
