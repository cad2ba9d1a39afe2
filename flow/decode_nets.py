#!/usr/bin/env python3
# ============================================================================
# decode_nets.py  Nets of a routed netlist that decode a register's value
# ============================================================================
"""Find the nets of a flat netlist whose logic cone reads one register bus
alone and that are 1 for exactly one value of it (an address decode). The
map of a metal-only ECO names each decode that it reads by register, width
and value, since the netlist's own names for such nets change from build to
build:

    set eco_decodes {port {register width value} ...}

Writes a Tcl file with the nets found for each port, or stops if a port
has none:

    set eco_decode_nets {port {net ...} ...}

usage: decode_nets.py NETLIST.v CELLS.lib MAP.tcl OUT.tcl"""

import re
import subprocess
import sys

CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl|sdl)")


def functions(lib_path):
    """Boolean function of each output pin, by cell"""
    text = open(lib_path).read()
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
    found = {}
    for index, cell in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[cell.end():end]
        pins = list(re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for number, pin in enumerate(pins):
            if pin.group(1) not in OUTPUTS:
                continue
            pin_end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            match = re.search(r'function\s*:\s*"([^"]+)"', body[pin.end():pin_end])
            if match:
                found[(cell.group(1), pin.group(1))] = match.group(1)
    if not found:
        sys.exit(f"{lib_path}: no cell functions read")
    return found


def python_expression(function):
    expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    return re.sub(r"(\w+)'", r"(not \1)", expression)


def tcl_dict(path, name):
    script = f"source {{{path}}}; if {{[info exists {name}]}} {{foreach {{key value}} ${name} {{puts \"$key\\t$value\"}}}}"
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return [line.split("\t") for line in lines.splitlines() if line]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, lib_path, map_path, out_path = sys.argv[1:]
    cell_functions = functions(lib_path)
    decodes = tcl_dict(map_path, "eco_decodes")

    cells = []
    drivers = {}
    for master, name, pins in CELL.findall(open(netlist_path).read()):
        connections = {pin: net.replace(" ", "") for pin, net in PIN.findall(pins)}
        cells.append((master, name.lstrip("\\"), connections))
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (master, pin, connections)
    if not cells:
        sys.exit(f"{netlist_path}: no cells read")

    found = {}
    for port, query in decodes:
        register, width, value = query.split()
        width, value = int(width), int(value, 0)
        size = 1 << width

        # Each bit of the register is a column of the truth table.
        values = {}
        for master, name, connections in cells:
            match = re.fullmatch(re.escape(register) + r"\[(\d+)\]\$\S*", name)
            if match and "Q" in connections:
                bit = int(match.group(1))
                values[connections["Q"]] = [(row >> bit) & 1 for row in range(size)]
        if len(values) != width:
            sys.exit(f"{register}: {len(values)} register bits found, {width} expected")

        def evaluate(net, depth=0):
            if net in values:
                return values[net]
            values[net] = None
            if depth > 16 or net not in drivers:
                return None
            master, output, connections = drivers[net]
            if SEQUENTIAL.search(master) or (master, output) not in cell_functions:
                return None
            expression = python_expression(cell_functions[(master, output)])
            inputs = {}
            for pin, input_net in connections.items():
                if pin in OUTPUTS or pin.startswith("V"):
                    continue
                column = evaluate(input_net, depth + 1)
                if column is None:
                    return None
                inputs[pin] = column
            result = [int(bool(eval(expression, {}, {pin: bool(column[row]) for pin, column in inputs.items()})))
                      for row in range(size)]
            values[net] = result
            return result

        wanted = [int(row == value) for row in range(size)]
        nets = sorted(net for net in list(drivers) if evaluate(net) == wanted)
        if not nets:
            sys.exit(f"{port}: no net decodes {register} == {value:#x}")
        found[port] = nets
        print(f"{port}: {len(nets)} nets decode {register} == {value:#x}")

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/decode_nets.py from {netlist_path}\n")
        out.write("set eco_decode_nets {\n")
        for port, nets in found.items():
            out.write(f"    {port} {{{' '.join('{' + net.lstrip(chr(92)) + '}' for net in nets)}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
