#!/usr/bin/env python3
# ============================================================================
# function_nets.py  Nets of a routed netlist found by their logic function
# ============================================================================
"""Find the nets of a flat netlist whose logic cone reads only the given
registers and computes a given function of them. The map of a metal-only
ECO names each such net that it reads or takes over by its function, since
the netlist's own names for them change from build to build:

    set eco_functions {port {expression {variable register ...}} ...}

The expression is a Tcl expression of the variables, each a register bit
(u_regs.busy) or a bus (u_regs.access_addr[7:0]) read as an unsigned
number. Writes the nets found for each port, those of the function and
those of its complement, and for each port that the map's eco_net_takeovers
names the net at which every load of the function can be taken over, with
its polarity: the root of the buffers and inverters that carry it, or the
inverter's output where the root holds the complement and drives that
inverter alone.

    set eco_function_nets {port {{net ...} {complement ...}} ...}
    set eco_takeover_nets {port {net true|complement} ...}

usage: function_nets.py NETLIST.v CELLS.lib MAP.tcl OUT.tcl"""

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


def tcl_lines(path, script):
    script = f"source {{{path}}}\n" + script
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{path}: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines() if line]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, lib_path, map_path, out_path = sys.argv[1:]
    cell_functions = functions(lib_path)

    # Variables, and the expression's value in every row of the truth table
    ports = tcl_lines(map_path, """
        foreach {port item} $eco_functions {
            lassign $item expression variables
            puts [join [concat [list $port $expression] $variables] \\t]
        }""")
    takeovers = {line[0] for line in tcl_lines(map_path, """
        if {[info exists eco_net_takeovers]} {
            foreach {old new} $eco_net_takeovers { puts $old }
        }""")}

    cells = []
    drivers = {}
    loads = {}
    for master, name, pins in CELL.findall(open(netlist_path).read()):
        connections = {pin: net.replace(" ", "") for pin, net in PIN.findall(pins)}
        cells.append((master, name.lstrip("\\"), connections))
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (master, pin, connections)
            elif not pin.startswith("V"):
                loads.setdefault(net, []).append((master, pin, connections))
    if not cells:
        sys.exit(f"{netlist_path}: no cells read")
    outputs = {}
    for master, name, connections in cells:
        if "Q" in connections and "$" in name:
            outputs[name.split("$", 1)[0]] = connections["Q"]

    found = {}
    chosen = {}
    for port, expression, *words in ports:
        bits = []
        variables = []
        for variable, register in zip(words[0::2], words[1::2]):
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", register)
            if match:
                names = [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(3)), int(match.group(2)) + 1)]
            else:
                names = [register]
            variables.append((variable, len(bits), len(names)))
            for name in names:
                if name not in outputs:
                    sys.exit(f"{port}: no register {name} in {netlist_path}")
                bits.append(outputs[name])
        size = 1 << len(bits)
        rows = tcl_lines(map_path, f"""
            for {{set row 0}} {{$row < {size}}} {{incr row}} {{
                {" ".join(f"set {v} [expr {{($row >> {first}) & {(1 << width) - 1}}}];" for v, first, width in variables)}
                puts [expr {{({expression}) ? 1 : 0}}]
            }}""")
        wanted = [int(row[0]) for row in rows]

        values = {net: [(row >> index) & 1 for row in range(size)] for index, net in enumerate(bits)}

        def evaluate(net, depth=0):
            if net in values:
                return values[net]
            values[net] = None
            if depth > 24 or net not in drivers:
                return None
            master, output, connections = drivers[net]
            if SEQUENTIAL.search(master) or (master, output) not in cell_functions:
                return None
            python = python_expression(cell_functions[(master, output)])
            inputs = {}
            for pin, input_net in connections.items():
                if pin in OUTPUTS or pin.startswith("V"):
                    continue
                column = evaluate(input_net, depth + 1)
                if column is None:
                    return None
                inputs[pin] = column
            result = [int(bool(eval(python, {}, {pin: bool(column[row]) for pin, column in inputs.items()})))
                      for row in range(size)]
            values[net] = result
            return result

        complement = [1 - value for value in wanted]
        same = sorted(net for net in list(drivers) if evaluate(net) == wanted and net not in bits)
        inverse = sorted(net for net in list(drivers) if evaluate(net) == complement and net not in bits)
        if not same and not inverse:
            sys.exit(f"{port}: no net computes {expression}")
        found[port] = (same, inverse)
        print(f"{port}: {len(same)} nets compute {expression}, {len(inverse)} its complement")

        if port in takeovers:
            carriers = set(same) | set(inverse)
            roots = [net for net in carriers if drivers[net][2].get("A") not in carriers]
            if len(roots) != 1:
                sys.exit(f"{port}: {len(roots)} roots among the nets of its function, one expected")
            root = roots[0]
            followers = loads.get(root, [])
            if root in inverse and len(followers) == 1 and re.search(r"__(inv|clkinv)_", followers[0][0]):
                root = followers[0][2]["Y"]
            polarity = "true" if root in same else "complement"
            chosen[port] = (root, polarity)
            print(f"{port}: taken over at {root} ({polarity})")

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/function_nets.py from {netlist_path}\n")
        out.write("set eco_function_nets {\n")
        for port, (same, inverse) in found.items():
            words = lambda nets: "{" + " ".join("{" + net.lstrip(chr(92)) + "}" for net in nets) + "}"
            out.write(f"    {{{port}}} {{{words(same)} {words(inverse)}}}\n")
        out.write("}\nset eco_takeover_nets {\n")
        for port, (net, polarity) in chosen.items():
            out.write(f"    {{{port}}} {{{{{net.lstrip(chr(92))}}} {polarity}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
