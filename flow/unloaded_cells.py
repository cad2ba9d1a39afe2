#!/usr/bin/env python3
# ============================================================================
# unloaded_cells.py  Unused outputs and idle cells of routed netlists
# ============================================================================
"""List the cells of flat routed netlists that drive no load, that leave an
output unused, that only scan observes, or that hold a constant in functional
operation, and write the run record runs/unloaded_cells.rst from them.

usage: unloaded_cells.py --lef LEF [--lef LEF ...] --liberty LIB
                         --build LABEL=NETLIST.v [--build ...] --out RECORD.rst

Pin directions come from the LEF views (cells and macros) and cell functions
from the Liberty file. A netlist statement that the reader does not
understand, or a pin that no view describes, stops the script with an error."""

import argparse
import collections
import hashlib
import re
import sys
import textwrap

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "KAPWR"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
SCAN_PINS = {"SCD", "SCE"}
TEST_PORTS = ("scan_en", "test_mode")
SCAN_OUT_PORT = "scan_out"
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
EXAMPLES = 3


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "pins": {}, "area": 0.0}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
    return masters


def is_physical(master):
    signal_pins = [pin for pin in master["pins"] if pin not in SUPPLY_PINS]
    return not signal_pins or bool(set(master["class"].split()) & PHYSICAL_CLASSES)


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    for line in open(path):
        text = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if opened:
            stack.append(opened.group(1))
            argument = opened.group(2).split(",")[0].strip().strip('"')
            if stack == ["library", "cell"]:
                cell = {"functions": {}, "ff": {}}
                cells[argument] = cell
            elif stack == ["library", "cell", "pin"]:
                pin = argument
        elif "{" in text:
            stack.append("")
        if "}" in text:
            for _ in range(text.count("}")):
                stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"([^\"]*)\"", text)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if stack == ["library", "cell", "pin"] and key == "function":
            cell["functions"][pin] = value
        elif stack == ["library", "cell", "ff"] and key in ("next_state", "clear", "preset"):
            cell["ff"][key] = value
    if stack:
        sys.exit(f"{path}: unbalanced braces")
    return cells


# ----------------------------------------------------------------------------
# Three-valued logic
# ----------------------------------------------------------------------------

def logic_not(value):
    return None if value is None else 1 - value


def logic_and(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def logic_or(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        terms = [products()]
        while peek() == "|":
            take()
            terms.append(products())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def products():
        factors = [factor()]
        while peek() == "&":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = alternatives()
    if position != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return tree


def pin_names(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "not":
        return pin_names(tree[1])
    if tree[0] in ("and", "or"):
        return set().union(*(pin_names(part) for part in tree[1]))
    return set()


def uses_pins(tree):
    if tree[0] == "pin":
        return True
    if tree[0] == "not":
        return uses_pins(tree[1])
    return tree[0] in ("and", "or") and any(uses_pins(part) for part in tree[1])


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        return logic_not(evaluate(tree[1], values))
    parts = [evaluate(part, values) for part in tree[1]]
    return logic_and(parts) if kind == "and" else logic_or(parts)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(net):
    return net.strip().lstrip("\\").replace(" ", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        sys.exit(f"{path}: one flat module expected")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    ports = {}
    cells = {}
    for statement in (part.strip() for part in body.split(";")):
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*" + NAME, statement, re.S)
            if not match:
                sys.exit(f"{path}: unread port: {statement}")
            name = plain(match.group(5))
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = keyword
            else:
                ports[name] = keyword
        elif keyword == "wire":
            continue
        else:
            match = re.fullmatch(r"(\S+)\s+" + NAME + r"\s*\((.*)\)", statement, re.S)
            if not match:
                sys.exit(f"{path}: unread statement: {statement[:120]}")
            master, instance, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = net.strip("{}").split(",")
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
                elif re.search(r"['{}]", net):
                    sys.exit(f"{path}: {instance}.{pin}: constant or slice {net}")
                else:
                    pins[pin] = plain(net)
            cells[plain(instance)] = (master, pins)
    return ports, cells


# ----------------------------------------------------------------------------
# Analysis of one netlist
# ----------------------------------------------------------------------------

def kind(master):
    return master.split("__")[-1]


def flop_reset_value(ff):
    if "clear" in ff and "preset" not in ff:
        return 0
    if "preset" in ff and "clear" not in ff:
        return 1
    return None


def analyse(path, lef, liberty):
    ports, cells = read_netlist(path)
    result = {"cells": len(cells), "physical": collections.Counter()}

    # Directions and nets
    logic = {}
    for instance, (master, pins) in cells.items():
        if master not in lef:
            sys.exit(f"{path}: {instance}: no LEF view of {master}")
        if is_physical(lef[master]):
            result["physical"][kind(master)] += 1
            continue
        for pin in pins:
            if pin not in lef[master]["pins"] or lef[master]["pins"][pin] is None:
                sys.exit(f"{path}: {instance}.{pin}: no direction in the LEF view of {master}")
        logic[instance] = (master, pins)

    driver = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append(("port", port))
        else:
            driver[port] = ("port", port)
    for instance, (master, pins) in logic.items():
        for pin, net in pins.items():
            if lef[master]["pins"][pin] == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def outputs(master):
        return [pin for pin, direction in lef[master]["pins"].items()
                if direction == "OUTPUT" and pin not in SUPPLY_PINS]

    # Unloaded outputs
    no_load = []
    unused = []
    for instance, (master, pins) in logic.items():
        pins_out = outputs(master)
        if not pins_out:
            continue
        idle = [pin for pin in pins_out if not loads.get(pins.get(pin))]
        if len(idle) == len(pins_out):
            no_load.append((instance, master))
        elif idle:
            unused.append((instance, master, idle))
    result["no_load"] = no_load
    result["unused"] = unused

    # Observation through functional pins
    observed = set()
    stack = []

    def observe(net):
        source = driver.get(net)
        if source and source[0] != "port" and source[0] not in observed:
            observed.add(source[0])
            stack.append(source[0])

    for port, direction in ports.items():
        if direction == "output" and not port.startswith(SCAN_OUT_PORT):
            observe(port)
    while stack:
        master, pins = logic[stack.pop()]
        for pin, net in pins.items():
            if lef[master]["pins"][pin] != "OUTPUT" and pin not in SCAN_PINS:
                observe(net)

    scan_only = []
    for instance, (master, pins) in logic.items():
        if not outputs(master) or instance in observed:
            continue
        reached = set()
        seen = {instance}
        walk = [instance]
        while walk:
            current_master, current_pins = logic[walk.pop()]
            for pin, net in current_pins.items():
                if lef[current_master]["pins"][pin] != "OUTPUT":
                    continue
                for load, load_pin in loads.get(net, []):
                    if load == "port":
                        reached.add("chain" if load_pin.startswith(SCAN_OUT_PORT) else "function")
                    elif load_pin == "SCE":
                        reached.add("enable")
                    elif load_pin == "SCD":
                        reached.add("chain")
                    elif load not in seen:
                        seen.add(load)
                        walk.append(load)
        scan_only.append((instance, master, frozenset(reached)))
    result["scan_only"] = scan_only

    # Constants in functional operation
    # A constant cell that only scan observes is counted with the scan cells.
    scan_cells = {instance for instance, _, _ in scan_only}
    for key, held_ports in (("constant", ()), ("test_constant", TEST_PORTS)):
        result[key] = [entry for entry in constants(logic, ports, driver, lef, liberty, held_ports)
                       if not (entry[2] == "gate" and entry[0] in scan_cells)]

    # Drivers of macro bus pins alone
    macro_only = []
    for instance, (master, pins) in logic.items():
        sinks = [load for pin in outputs(master) for load in loads.get(pins.get(pin), [])]
        if sinks and all(load != "port" and logic[load][0] not in liberty and "[" in load_pin
                         for load, load_pin in sinks):
            macro_only.append((instance, master))
    result["macro_only"] = macro_only
    result["macro_cells"] = {instance for instance, (master, _) in logic.items() if master not in liberty}
    result["macros"] = len(result["macro_cells"])
    result["area"] = {instance: lef[master]["area"] for instance, (master, _) in logic.items()}
    return result


def constants(logic, ports, driver, lef, liberty, held_ports):
    """Greatest fixed point: every register with a reset starts at its reset
    value, and a register keeps that assumption only while its next state
    evaluates to the same value. A register without reset whose next state
    is constant holds it from the first clock on."""
    compiled = {}
    for instance, (master, pins) in logic.items():
        if master in liberty and master not in compiled:
            functions = {pin: compile_function(text) for pin, text in liberty[master]["functions"].items()
                         if lef[master]["pins"].get(pin) == "OUTPUT"}
            ff = liberty[master]["ff"]
            next_state = compile_function(ff["next_state"]) if ff else None
            inputs = {pin for pin, direction in lef[master]["pins"].items() if direction == "INPUT"}
            opaque = not ff and any(pin_names(tree) - inputs for tree in functions.values())
            if opaque or len(functions) < len([d for d in lef[master]["pins"].values() if d == "OUTPUT"]):
                continue
            compiled[master] = (functions, next_state, flop_reset_value(ff) if ff else None)

    order = combinational_order(logic, driver, compiled)
    registers = [instance for instance, (master, _) in logic.items()
                 if master in compiled and compiled[master][1] is not None]

    held = {port: 0 for port in held_ports if port in ports}
    assumed = {}
    for instance in registers:
        reset_value = compiled[logic[instance][0]][2]
        if reset_value is not None:
            assumed[instance] = reset_value
    first_clock = {}

    for _ in range(1000):
        values = propagate(logic, order, compiled, held, {**assumed, **first_clock}, registers)
        changed = False
        for instance in registers:
            master, pins = logic[instance]
            inputs = {pin: values.get(net) for pin, net in pins.items()}
            inputs["IQ"] = assumed.get(instance, first_clock.get(instance))
            if not held:
                inputs["SCE"] = 0
            next_value = evaluate(compiled[master][1], inputs)
            if instance in assumed and next_value != assumed[instance]:
                del assumed[instance]
                changed = True
            elif instance in first_clock and next_value != first_clock[instance]:
                del first_clock[instance]
                changed = True
            elif instance not in assumed and instance not in first_clock and next_value is not None \
                    and compiled[master][2] is None:
                first_clock[instance] = next_value
                changed = True
        if not changed:
            break
    else:
        sys.exit("constant propagation did not settle in 1000 passes")

    constant = []
    for instance, (master, pins) in logic.items():
        if instance in assumed:
            constant.append((instance, master, "reset"))
        elif instance in first_clock:
            constant.append((instance, master, "first_clock"))
        elif master in compiled and compiled[master][1] is None:
            functions = compiled[master][0]
            outs = [values.get(pins.get(pin)) for pin in functions if pins.get(pin)]
            if outs and all(value is not None for value in outs):
                tie = not any(uses_pins(tree) for tree in functions.values())
                constant.append((instance, master, "tie" if tie else "gate"))
    return constant


def combinational_order(logic, driver, compiled):
    combinational = {instance for instance, (master, _) in logic.items()
                     if master in compiled and compiled[master][1] is None}
    depends = {}
    for instance in combinational:
        master, pins = logic[instance]
        sources = set()
        for pin, net in pins.items():
            if pin in compiled[master][0]:
                continue
            source = driver.get(net)
            if source and source[0] in combinational:
                sources.add(source[0])
        depends[instance] = sources
    order = []
    state = {}
    for start in combinational:
        if start in state:
            continue
        walk = [(start, iter(depends[start]))]
        state[start] = "open"
        while walk:
            node, children = walk[-1]
            child = next(children, None)
            if child is None:
                walk.pop()
                state[node] = "done"
                order.append(node)
            elif child not in state:
                state[child] = "open"
                walk.append((child, iter(depends[child])))
            elif state[child] == "open":
                sys.exit(f"combinational loop through {child}")
    return order


def propagate(logic, order, compiled, held, register_values, registers):
    values = dict(held)
    for instance in registers:
        master, pins = logic[instance]
        value = register_values.get(instance)
        for pin in compiled[master][0]:
            if pins.get(pin):
                function = compiled[master][0][pin]
                values[pins[pin]] = evaluate(function, {"IQ": value, "IQ_N": logic_not(value)})
    for instance in order:
        master, pins = logic[instance]
        inputs = {pin: values.get(net) for pin, net in pins.items()}
        for pin, function in compiled[master][0].items():
            if pins.get(pin):
                values[pins[pin]] = evaluate(function, inputs)
    return values


# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------

def unused_reason(master, idle):
    name = kind(master)
    if name.startswith("conb"):
        return "tie cell, other level unused"
    if name.startswith(("fa", "ha")):
        if idle == ["COUT"]:
            return "adder, carry unused"
        if idle == ["SUM"]:
            return "adder, sum unused (used as majority)"
    if any(pin in ("Q_N", "QN") for pin in idle):
        return "register, inverted output unused"
    if name.startswith("sky130_sram") or "sram" in master:
        return sram_reason(master, idle)
    return "other unused output"


def sram_reason(master, idle):
    """The deskew macros read on port 0 and tie off port 1, and the codeword
    macros write on port 0 and read on port 1, so each leaves one read port's
    outputs unused and may leave the top bits of the other unloaded."""
    width = re.search(r"_(\d+)x\d+_", master)
    if not width:
        sys.exit(f"{master}: word width not found in the name")
    width = int(width.group(1))
    bits = {}
    for pin in idle:
        match = re.fullmatch(r"dout([01])\[(\d+)\]", pin)
        if not match:
            return "SRAM, output other than read data unused"
        bits.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
    whole = [port for port, found in sorted(bits.items()) if len(found) == width]
    parts = [port for port in sorted(bits) if port not in whole]
    if len(whole) != 1:
        return "SRAM, read data of both ports partly unused"
    unused = "read port 1" if whole == [1] else "dout0"
    for port in parts:
        upper = bits[port] == set(range(width - len(bits[port]), width))
        unused += f" and {'upper' if upper else 'some'} dout{port} bits"
    return f"SRAM, {unused} unused" + (" (port 0 only writes)" if whole == [0] else "")


def no_load_reason(master):
    name = kind(master)
    if name.startswith("conb"):
        return "tie cell, neither level used"
    if re.match(r"s?e?df|s?dl", name):
        return "register or latch without load"
    if "clkp" in name:
        return "clock gate without load"
    return "logic cell without load"


def scan_reason(reached):
    if not reached or "function" in reached:
        return "unobserved"
    if reached == {"enable"}:
        return "scan enable tree (SCE pins)"
    if reached <= {"chain"}:
        return "scan chain data (SCD pins, scan_out)"
    if reached <= {"enable", "chain"}:
        return "scan enable and chain data"
    return "unobserved"


def family(cell_kind):
    return re.sub(r"_\d+$", "", cell_kind)


CONSTANT_REASONS = {
    "reset": "register, holds its reset value",
    "first_clock": "register without reset, settles",
    "gate": "logic cell, constant output",
}


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=78) + [""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


def reason_rows(labels, grouped):
    keys = sorted(set(key for counter in grouped.values() for key in counter))
    return [[reason, cell_kind] + [grouped[label][key] for label in labels]
            for key in keys for reason, cell_kind in [key]]


def examples(labels, entries):
    """Up to three example instances for each reason and kind, from the first
    build that has the row."""
    chosen = {}
    for label in labels:
        for reason, cell_kind, instance in sorted(entries[label]):
            names = chosen.setdefault((reason, cell_kind), (label, []))[1]
            if chosen[(reason, cell_kind)][0] == label and len(names) < EXAMPLES:
                names.append(instance)
    if not chosen:
        return []
    rows = [[reason, cell_kind, label, ", ".join(f"``{name}``" for name in names)]
            for (reason, cell_kind), (label, names) in sorted(chosen.items())]
    return (paragraph("Example instances are listed in the following table, taken from the first",
                      "build that has each row.")
            + table(["Reason", "Cell", "Build", "Instances"], rows) + [""])


def write_record(out, labels, builds, inputs, command):
    text = [".. " + "=" * 76,
            ".. unloaded_cells.rst  Unused outputs and idle cells of the routed netlists",
            ".. " + "=" * 76, ""]
    title = "Run unloaded_cells_1: unused outputs and idle cells of the routed netlists"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text += paragraph("The lister ``flow/unloaded_cells.py`` generated this record, and it is not",
                      "edited by hand. It was written from the repository's top folder by the",
                      "following command.")
    text += ["::", "", "    " + command, ""]

    # Netlists
    text += section(1, "Netlists")
    text += paragraph(
        "Each routed netlist is read as one flat module. Pin directions come from the",
        "cells' and the SRAM macros' LEF views, and cell functions from the slow",
        "corner's Liberty. A pin that reaches an SRAM through a bus concatenation",
        "counts as a load. Physical-only cells (fill, decap, well tap and antenna",
        "diode) are counted apart and left out of every other table, because they",
        "drive nothing by design, and a diode's pin is not counted as a load.",
        "The netlists read are listed in the following table.")
    rows = []
    for label in labels:
        path, digest = inputs[label]
        physical = builds[label]["physical"]
        rows.append([label, f"``{path}``", digest[:12], builds[label]["cells"], sum(physical.values()),
                     ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"])
    text += table(["Build", "Netlist", "SHA-256", "Instances", "Physical", "Physical by kind"], rows) + [""]
    if any(not any(name.startswith("fill") for name in builds[label]["physical"]) for label in labels):
        text += paragraph("A netlist without fill, decap or tap cells is the sign-off command's",
                          "export of the routed DEF, which leaves those cells out and keeps the",
                          "diodes.")

    # No load
    text += section(2, "Cells without any load")
    counts = {label: len(builds[label]["no_load"]) for label in labels}
    if not any(counts.values()):
        text += paragraph("No logic cell or macro has every output without a load in any of the",
                          "netlists.")
    else:
        grouped = {label: collections.Counter((no_load_reason(master), kind(master))
                                              for _, master in builds[label]["no_load"]) for label in labels}
        text += paragraph("The cells whose every output drives nothing are listed in the following",
                          "table by reason and cell kind.")
        text += table(["Reason", "Cell"] + labels, reason_rows(labels, grouped)) + [""]
        text += examples(labels, {label: [(no_load_reason(m), kind(m), i) for i, m in builds[label]["no_load"]]
                                  for label in labels})
    text += paragraph(
        "A reading that drops the bus concatenations at the SRAM pins loses the",
        "loads of the cells that drive only SRAM bus pins (address, data and write",
        "mask), and the SRAMs' own outputs. It then finds these cells and every",
        "macro without a load. Their numbers are listed in the following table.")
    rows = [["Cells driving SRAM bus pins only"] + [len(builds[label]["macro_only"]) for label in labels],
            ["Tie cells among them"] + [sum(1 for _, master in builds[label]["macro_only"] if "conb" in master)
                                        for label in labels],
            ["Macros"] + [builds[label]["macros"] for label in labels],
            ["Sum"] + [len(builds[label]["macro_only"]) + builds[label]["macros"] for label in labels]]
    text += table(["Figure"] + labels, rows) + [""]

    # Unused outputs
    text += section(3, "Cells with an unused output")
    text += paragraph("The cells that use one output and leave another without a load are",
                      "listed in the following table by reason and cell kind.")
    grouped = {label: collections.Counter((unused_reason(master, idle), kind(master))
                                          for _, master, idle in builds[label]["unused"]) for label in labels}
    rows = reason_rows(labels, grouped) + [["Total", ""] + [len(builds[label]["unused"]) for label in labels]]
    text += table(["Reason", "Cell"] + labels, rows) + [""]
    text += examples(labels, {label: [(unused_reason(m, idle), kind(m),
                                       f"{i} ({idle[0]}{', ...' if len(idle) > 1 else ''})")
                                      for i, m, idle in builds[label]["unused"]] for label in labels})

    # Scan only
    text += section(4, "Cells observed only through scan")
    text += paragraph(
        "A cell is observed in functional operation when a path from one of its",
        "outputs reaches an output port other than ``scan_out`` without passing a",
        "scan data (SCD) or scan enable (SCE) pin. The cells that reach only those",
        "pins or ``scan_out`` serve the scan function alone. They are listed in the",
        "following table by reason and cell kind.")
    grouped = {label: collections.Counter((scan_reason(reached), kind(master))
                                          for _, master, reached in builds[label]["scan_only"])
               for label in labels}
    rows = reason_rows(labels, grouped) + [["Total", ""] + [len(builds[label]["scan_only"]) for label in labels]]
    text += table(["Reason", "Cell"] + labels, rows) + [""]
    text += examples(labels, {label: [(scan_reason(r), kind(m), i) for i, m, r in builds[label]["scan_only"]]
                              for label in labels})
    unobserved = sum(1 for label in labels for *_, r in builds[label]["scan_only"]
                     if scan_reason(r) == "unobserved")
    if unobserved:
        text += paragraph(f"{unobserved} cells reach no output port and no scan pin, so they serve",
                          "no function in either mode.")
    else:
        text += paragraph("Every cell that is not observed in functional operation reaches a scan",
                          "pin or ``scan_out``, so no cell is unobserved in both modes.")

    # Constants
    text += section(5, "Cells constant in functional operation")
    text += paragraph(
        "Three-valued simulation propagates the tie cells' levels through the cell",
        "functions with every input port unknown. A register with an asynchronous",
        "reset is assumed to hold its reset value, and keeps that assumption only",
        "while its next state, with SCE low, evaluates to the same value. A register",
        "without reset whose next state is constant settles to that value at the",
        "first edges that its clock gate passes, once the registers ahead of it have",
        "settled. Tie cells themselves are not listed.",
        "The cells found constant are listed in the following table by reason and",
        "cell family (drive strengths together), with their area from the LEF views.")
    grouped = {}
    area = {}
    for label in labels:
        grouped[label] = collections.Counter()
        area[label] = collections.Counter()
        for instance, master, reason in builds[label]["constant"]:
            if reason == "tie":
                continue
            key = (CONSTANT_REASONS[reason], family(kind(master)))
            grouped[label][key] += 1
            area[label][key[0]] += builds[label]["area"][instance]
    rows = reason_rows(labels, grouped)
    rows.append(["Total", ""] + [sum(grouped[label].values()) for label in labels])
    for reason in CONSTANT_REASONS.values():
        rows.append([f"Area of {reason} (um2)", ""] + [f"{area[label][reason]:.1f}" for label in labels])
    text += table(["Reason", "Family"] + labels, rows) + [""]

    register_kinds = collections.defaultdict(list)
    register_reason = {}
    for label in labels:
        for instance, master, reason in builds[label]["constant"]:
            if reason in ("reset", "first_clock"):
                if kind(master) not in register_kinds[instance]:
                    register_kinds[instance].append(kind(master))
                register_reason.setdefault(instance, CONSTANT_REASONS[reason])
    registers = [(instance, "/".join(register_kinds[instance]), register_reason[instance])
                 for instance in sorted(register_kinds)]
    present = {label: set(instance for instance, _, reason in builds[label]["constant"]
                          if reason in ("reset", "first_clock")) for label in labels}
    text += paragraph("Every constant register is listed in the following table, with an x for",
                      "each build in which it is constant.")
    rows = [[f"``{instance}``", cell_kind, reason] + ["x" if instance in present[label] else ""
                                                      for label in labels]
            for instance, cell_kind, reason in registers]
    text += table(["Register", "Cell", "Reason"] + labels, rows) + [""]
    text += examples(labels, {label: [(CONSTANT_REASONS[r], family(kind(m)), i)
                                      for i, m, r in builds[label]["constant"] if r == "gate"]
                              for label in labels})
    text += paragraph(
        "With ``scan_en`` and ``test_mode`` also held low, as the functional",
        "constraints hold them, the number of constant cells other than tie cells",
        "becomes " + ", ".join(f"{sum(1 for *_, r in builds[label]['test_constant'] if r != 'tie')} ({label})"
                               for label in labels) + ".",
        "The cells added are constant only because a test port is held, so they",
        "serve the test modes.")

    # Assessment
    text += section(6, "Assessment")
    if any(counts.values()):
        text += paragraph("Some cells drive no load at all (section 2). They serve no function and",
                          "are a weakness of the released netlist.")
    else:
        text += paragraph(
            "No cell is without a load. The unused outputs of section 3 belong to",
            "cells whose other output is used: the tie cell's second level, the carry",
            "or sum of an adder bit at the end of a chain, and the SRAM outputs that",
            "the design does not read. The cells of section 4 serve the scan function.")
    constant_total = {label: sum(grouped[label].values()) for label in labels}
    if any(constant_total.values()):
        shares = []
        for label in labels:
            cell_area = sum(area for instance, area in builds[label]["area"].items()
                            if instance not in builds[label]["macro_cells"])
            idle_area = sum(area[label].values())
            shares.append(f"{constant_total[label]} cells and {idle_area:,.0f} um2 in {label}"
                          f" ({100 * idle_area / cell_area:.2f}% of its standard-cell area)")
        text += paragraph(
            "The cells of section 5 hold a constant in functional operation, so they",
            "serve no function: " + ", ".join(shares) + ".",
            "They are a weakness of the released netlist. Synthesis keeps every",
            "register, constant ones included, so the logic that a constant register",
            "feeds stays in the netlist as well. The layout places all of it, and",
            "scans and clocks the registers. Released layouts are not changed for it.")
    else:
        text += paragraph("No cell other than a tie cell holds a constant in functional operation.")
    text += paragraph(
        "Not checked: logic whose output changes but can never change an output",
        "(redundancy that only a proof finds), registers that are constant only",
        "under some register setting, and the DEF, which the lister does not read.")

    with open(out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--build", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    liberty = read_liberty(arguments.liberty)
    labels = []
    builds = {}
    inputs = {}
    for entry in arguments.build:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"--build {entry}: LABEL=NETLIST expected")
        labels.append(label)
        inputs[label] = (path, hashlib.sha256(open(path, "rb").read()).hexdigest())
        builds[label] = analyse(path, lef, liberty)
        result = builds[label]
        print(f"{label}: {len(result['no_load'])} without load, {len(result['unused'])} with an unused output, "
              f"{len(result['scan_only'])} scan only, "
              f"{sum(1 for *_, r in result['constant'] if r != 'tie')} constant")

    command = "python3 flow/unloaded_cells.py " + " ".join(
        [f"--lef {path}" for path in arguments.lef] + [f"--liberty {arguments.liberty}"]
        + [f"--build '{entry}'" for entry in arguments.build] + [f"--out {arguments.out}"])
    write_record(arguments.out, labels, builds, inputs, command)


if __name__ == "__main__":
    main()
