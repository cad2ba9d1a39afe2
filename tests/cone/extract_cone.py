# ============================================================================
# extract_cone.py  Logic cone of one register, cut at registers
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_NEXT_STATE  = "(D&!SCE)|(SCD&SCE)"
PLAIN_NEXT_STATE = "D"
SCAN_MUX         = "sky130_fd_sc_hd__mux2_1"

# Word-level cells of the reference that may stand in a cone, and the
# output ports of every word-level cell
WORD_LOGIC   = {"$add", "$sub", "$mul", "$neg", "$pos", "$not", "$and", "$or", "$xor", "$xnor",
                "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
                "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$lt", "$le", "$gt", "$ge",
                "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$mux", "$pmux", "$bmux"}
WORD_OUTPUTS = {"Y", "Q", "X", "CO"}
WORD_STATE   = re.compile(r"^\$(\w*dff\w*|\w*dlatch\w*|sr)$")


class CutError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def port_name(name, prefix=""):
    """Port of the cone modules for one register or port bit."""
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", name)


def input_name(source):
    kind, name = source
    return port_name(name, "q_" if kind == "register" else "")


def output_name(name):
    return port_name(name, "d_")


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Input and output pins of every cell, and the next state of its
    flip-flop where it has one."""
    text = Path(path).read_text()
    cells = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body, re.S):
            pins.setdefault(pin.group(1), pin.group(2))
        flop = re.search(r'\bff\s*\([^)]*\)\s*\{([^{}]*)\}', body, re.S)
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(1)) if flop else None
        cells[match.group(1)] = {
            "inputs":     {pin for pin, direction in pins.items() if direction == "input"},
            "outputs":    {pin for pin, direction in pins.items() if direction == "output"},
            "state":      bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
            "next_state": re.sub(r"\s", "", next_state.group(1)) if next_state else None,
            "set_clear":  bool(flop and re.search(r"\b(clear|preset)\s*:", flop.group(1))),
        }
    return cells


# ----------------------------------------------------------------------------
# Verilog statements
# ----------------------------------------------------------------------------

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
TOKEN      = re.compile(rf"\s*({IDENTIFIER}|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[\[\]{{}}:,])")


def statements(text):
    """Module body statements without comments, split at semicolons."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\b[^;]*;", text)
    if not header:
        raise CutError("no module header")
    body = text[header.end():text.rindex("endmodule")]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def clean(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def declarations(statement, wires):
    """Records the range of every name in a declaration; returns the kind."""
    match = re.match(r"(input|output|inout|wire|reg)\s+(?:(?:wire|reg|signed)\s+)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                     statement, re.S)
    if not match:
        return None
    kind, has_range, msb, lsb, names = match.groups()
    for name in re.findall(IDENTIFIER, names):
        if has_range:
            if int(msb) < int(lsb):
                raise CutError(f"ascending range of {clean(name)}")
            wires[clean(name)] = (int(msb), int(lsb))
        else:
            wires.setdefault(clean(name), None)
    return kind, [clean(name) for name in re.findall(IDENTIFIER, names)]


def constant_bits(token):
    """Bits of a sized or plain constant, least significant first."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        width, value = 32, int(token)
        return [str((value >> bit) & 1) for bit in range(width)]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "d":
        if re.search(r"[xz?]", digits):
            raise CutError(f"unknown decimal constant {token}")
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(max(value.bit_length(), 1))]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in reversed(digits):
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * step
            else:
                bits += [str((int(digit, 16) >> bit) & 1) for bit in range(step)]
    width = int(width) if width else len(bits)
    fill = bits[-1] if bits and bits[-1] in "xz" else "0"
    return (bits + [fill] * width)[:width]


def expression_bits(text, wires):
    """Bits of a connection or an assignment side, least significant first.
    A wire bit is (name, index), a constant bit one of '0', '1', 'x', 'z'."""
    tokens = []
    place = 0
    while text[place:].strip():
        match = TOKEN.match(text, place)
        if not match:
            raise CutError(f"unread expression {text.strip()}")
        tokens.append(match.group(1))
        place = match.end()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def item():
        token = take()
        if token == "{":
            if re.fullmatch(r"\d+", peek() or "") and tokens[position + 1] == "{":
                count = int(take())
                take()
                inner = items_until_close()
                take_close = take()
                if take_close != "}":
                    raise CutError(f"unread replication in {text.strip()}")
                return inner * count
            return items_until_close()
        if re.fullmatch(r"\d*'.+|\d+", token):
            return constant_bits(token)
        name = clean(token)
        if name not in wires:
            raise CutError(f"undeclared name {name}")
        width = wires[name]
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            if width is None:
                if (high, low) != (0, 0):
                    raise CutError(f"select of the one-bit wire {name}")
                return [(name, None)]
            return [(name, index) for index in range(low, high + 1)]
        if width is None:
            return [(name, None)]
        return [(name, index) for index in range(width[1], width[0] + 1)]

    def items_until_close():
        parts = [item()]
        while peek() == ",":
            take()
            parts.append(item())
        if take() != "}":
            raise CutError(f"unclosed concatenation in {text.strip()}")
        bits = []
        for part in reversed(parts):
            bits += part
        return bits

    bits = item()
    if position != len(tokens):
        raise CutError(f"unread expression {text.strip()}")
    return bits


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

CELL_TYPE  = re.compile(r"(\\?[A-Za-z_$][\w$]*)\s*")
NAME_PINS  = re.compile(rf"\s*({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def instance(statement):
    """Cell, parameter text, name and pin expressions of an instance."""
    match = CELL_TYPE.match(statement)
    if not match:
        raise CutError(f"unread statement {statement[:80]}")
    cell = match.group(1)
    place = match.end()
    parameters = ""
    if statement.startswith("#", place):
        opening = statement.index("(", place)
        depth = 0
        for end in range(opening, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            if depth == 0:
                break
        parameters = statement[place:end + 1]
        place = end + 1
    match = NAME_PINS.match(statement, place)
    if not match:
        raise CutError(f"unread statement {statement[:80]}")
    name, body = match.groups()
    return cell, parameters, clean(name), CONNECTION.findall(body)


def read_netlist(path, library):
    """Instances of the netlist with one net or constant on every pin."""
    wires = {}
    ports = {}
    instances = []
    for statement in statements(Path(path).read_text()):
        declared = declarations(statement, wires)
        if declared:
            kind, names = declared
            if kind in ("input", "output", "inout"):
                for name in names:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise CutError(f"assignment in the netlist: {statement[:80]}")
        cell, parameters, name, connections = instance(statement)
        if parameters:
            raise CutError(f"parameters on the cell {name}")
        pins = {}
        for pin, expression in connections:
            if not expression:
                continue
            bits = expression_bits(expression, wires)
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif cell in library:
                raise CutError(f"pin {pin} of {name} takes {len(bits)} bits")
        instances.append({"cell": cell, "name": name, "pins": pins})

    # Cells that the library lacks (fill and the like) drive nothing here, so
    # a cone that reaches one stops at a net without a driver.
    drivers = {}
    for number, cell in enumerate(instances):
        if cell["cell"] not in library:
            continue
        for pin in library[cell["cell"]]["outputs"] & cell["pins"].keys():
            bit = cell["pins"][pin]
            if isinstance(bit, tuple):
                if bit in drivers:
                    raise CutError(f"net {bit_name(bit)} has two drivers")
                drivers[bit] = (number, pin)
    return wires, ports, instances, drivers


def register_of(instance_name):
    """Register bit of a flip-flop from its instance name."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)


def netlist_cone(path, library, register):
    wires, ports, instances, drivers = read_netlist(path, library)
    pattern = re.compile(re.escape(register) + r"\[(\d+)\]$")
    targets = {}
    for number, instance in enumerate(instances):
        match = pattern.match(register_of(instance["name"]))
        if match and instance["cell"] in library and library[instance["cell"]]["state"]:
            targets[int(match.group(1))] = number
    if not targets:
        raise CutError(f"no flip-flop of {register} in the netlist")

    # Compared points: each flop's next state in functional terms
    outputs = {}
    cells = []
    extra = []
    stack = []
    for bit, number in sorted(targets.items()):
        instance = instances[number]
        next_state = library[instance["cell"]]["next_state"]
        pins = instance["pins"]
        output = f"{register}[{bit}]"
        if library[instance["cell"]]["set_clear"]:
            raise CutError(f"{instance['name']} ({instance['cell']}) has a clear or preset")
        if next_state == PLAIN_NEXT_STATE:
            outputs[output] = pins["D"]
            stack.append(pins["D"])
        elif next_state == SCAN_NEXT_STATE:
            point = ("cone_next", bit)
            extra.append({"cell": SCAN_MUX, "name": f"cone_next_{bit}",
                          "pins": {"A0": pins["D"], "A1": pins["SCD"], "S": pins["SCE"], "X": point}})
            outputs[output] = point
            stack += [pins["D"], pins["SCD"], pins["SCE"]]
        else:
            raise CutError(f"{instance['name']} ({instance['cell']}) has next state {next_state}")

    # Fan-in to register outputs and ports
    inputs = {}
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, tuple) or bit in seen:
            continue
        seen.add(bit)
        if bit in drivers:
            number, pin = drivers[bit]
            cell = instances[number]
            entry = library[cell["cell"]]
            if entry["state"]:
                if pin != "Q":
                    raise CutError(f"the cone reads pin {pin} of {cell['name']}")
                inputs[bit] = ("register", register_of(cell["name"]))
                continue
            cells.append(number)
            unknown = cell["pins"].keys() - entry["inputs"] - entry["outputs"]
            missing = entry["inputs"] - cell["pins"].keys()
            if unknown or missing:
                raise CutError(f"{cell['name']} ({cell['cell']}) has pins {', '.join(sorted(unknown | missing))} "
                               "unknown or open")
            stack += [cell["pins"][name] for name in entry["inputs"]]
        elif bit[0] in ports and ports[bit[0]] == "input":
            inputs[bit] = ("port", bit_name(bit))
        else:
            raise CutError(f"net {bit_name(bit)} in the cone has no driver")
    return inputs, outputs, [instances[number] for number in sorted(set(cells))] + extra


# ----------------------------------------------------------------------------
# Word-level reference
# ----------------------------------------------------------------------------


def read_reference(path):
    wires = {}
    ports = {}
    cells = []
    aliases = {}
    for statement in statements(Path(path).read_text()):
        declared = declarations(statement, wires)
        if declared:
            kind, names = declared
            if kind in ("input", "output", "inout"):
                for name in names:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expression_bits(left, wires)
            right_bits = expression_bits(right, wires)
            if len(right_bits) < len(left_bits):
                right_bits += ["0"] * (len(left_bits) - len(right_bits))
            for target, source in zip(left_bits, right_bits):
                if target in aliases:
                    raise CutError(f"{bit_name(target)} is assigned twice")
                aliases[target] = source
            continue
        cell, parameters, name, connections = instance(statement)
        pins = {pin: expression_bits(expression, wires) for pin, expression in connections if expression}
        cells.append({"cell": clean(cell), "parameters": parameters, "name": name, "pins": pins})
    drivers = {}
    for number, cell in enumerate(cells):
        for pin in WORD_OUTPUTS & cell["pins"].keys():
            for position, bit in enumerate(cell["pins"][pin]):
                if isinstance(bit, tuple):
                    if bit in drivers or bit in aliases:
                        raise CutError(f"{bit_name(bit)} has two drivers")
                    drivers[bit] = (number, pin, position)
    return wires, ports, cells, aliases, drivers


def reference_cone(path, register):
    wires, ports, cells, aliases, drivers = read_reference(path)
    name, _, rest = register.partition("[")
    targets = {}
    for cell in cells:
        if WORD_STATE.match(cell["cell"]):
            for position, bit in enumerate(cell["pins"]["Q"]):
                if isinstance(bit, tuple) and bit_name(bit).startswith(register + "["):
                    index = int(bit_name(bit)[len(register) + 1:-1])
                    if cell["cell"] != "$dff":
                        raise CutError(f"{bit_name(bit)} is a {cell['cell']}, not a plain register")
                    targets[index] = cell["pins"]["D"][position]
    if not targets:
        raise CutError(f"no register {register} in the reference")
    outputs = {f"{register}[{index}]": bit for index, bit in sorted(targets.items())}

    inputs = {}
    cone = set()
    seen = set()
    stack = list(targets.values())
    while stack:
        bit = stack.pop()
        if not isinstance(bit, tuple) or bit in seen:
            continue
        seen.add(bit)
        if bit in aliases:
            stack.append(aliases[bit])
        elif bit in drivers:
            number, pin, position = drivers[bit]
            cell = cells[number]
            if WORD_STATE.match(cell["cell"]):
                if pin != "Q":
                    raise CutError(f"the cone reads {pin} of {cell['name']}")
                inputs[bit] = ("register", bit_name(bit))
                continue
            if cell["cell"] not in WORD_LOGIC:
                raise CutError(f"the cone reaches {cell['name']} ({cell['cell']})")
            cone.add(number)
            for other, bits in cell["pins"].items():
                if other not in WORD_OUTPUTS:
                    stack += bits
        elif bit[0] in ports and ports[bit[0]] == "input":
            inputs[bit] = ("port", bit_name(bit))
        else:
            raise CutError(f"{bit_name(bit)} in the cone has no driver")
    return inputs, outputs, aliases, [cells[number] for number in sorted(cone)]


# ----------------------------------------------------------------------------
# Cone modules
# ----------------------------------------------------------------------------

class Nets:
    """One wire for every bit of a cone; constants stay as they are."""

    def __init__(self, inputs, aliases=None):
        self.inputs = inputs
        self.aliases = aliases or {}
        self.names = {}

    def __call__(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        if not isinstance(bit, tuple):
            return f"1'b{bit}"
        if bit in self.inputs:
            return input_name(self.inputs[bit])
        return self.names.setdefault(bit, f"n{len(self.names)}")

    def bus(self, bits):
        return "{" + ", ".join(self(bit) for bit in reversed(bits)) + "}"


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def module_text(title, ports, outputs, nets, cells):
    lines = [f"// {title}", "module cone ("]
    names = [input_name(source) for source in ports] + [output_name(name) for name in outputs]
    lines.append(",\n".join(f"  {name}" for name in names))
    lines.append(");")
    lines += [f"  input {input_name(source)};" for source in ports]
    lines += [f"  output {output_name(name)};" for name in outputs]
    body = []
    for cell in cells:
        connections = ",\n".join(f"    .{pin}({nets(bits) if not isinstance(bits, list) else nets.bus(bits)})"
                                 for pin, bits in sorted(cell["pins"].items()))
        parameters = f" {cell['parameters']}" if cell.get("parameters") else ""
        prefix = "\\" if cell["cell"].startswith("$") else ""
        body.append(f"  {prefix}{cell['cell']}{parameters} {identifier(cell['name'])} (\n{connections}\n  );")
    body += [f"  assign {output_name(name)} = {nets(bit)};" for name, bit in outputs.items()]
    lines += [f"  wire {name};" for name in nets.names.values()]
    return "\n".join(lines + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="the RTL read as word-level cells")
    parser.add_argument("--register", required=True, help="register of the RTL, such as u_branch_v.product_i[0]")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        net_inputs, net_outputs, net_cells = netlist_cone(options.netlist, library, options.register)
        ref_inputs, ref_outputs, aliases, ref_cells = reference_cone(options.reference, options.register)
    except CutError as error:
        fail(f"cone of {options.register}: {error}")

    if sorted(net_outputs) != sorted(ref_outputs):
        fail(f"cone of {options.register}: the netlist has bits {sorted(net_outputs)}, the reference {sorted(ref_outputs)}")
    ports = sorted(set(net_inputs.values()) | set(ref_inputs.values()))
    names = [input_name(source) for source in ports] + [output_name(name) for name in ref_outputs]
    if len(set(names)) != len(names):
        fail(f"cone of {options.register}: two bits give one port name")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_nets = Nets(net_inputs)
    (out / "netlist_cone.v").write_text(module_text(f"Cone of {options.register} in {options.netlist}",
                                                    ports, net_outputs, netlist_nets, net_cells))
    reference_nets = Nets(ref_inputs, aliases)
    (out / "reference_cone.v").write_text(module_text(f"Cone of {options.register} in {options.reference}",
                                                      ports, ref_outputs, reference_nets, ref_cells))

    only_netlist = sorted(set(net_inputs.values()) - set(ref_inputs.values()))
    only_reference = sorted(set(ref_inputs.values()) - set(net_inputs.values()))
    summary = [f"register          {options.register}",
               f"compared bits     {len(ref_outputs)}",
               f"netlist cells     {len(net_cells)}",
               f"reference cells   {len(ref_cells)} ({', '.join(sorted({cell['cell'] for cell in ref_cells}))})",
               f"cut inputs        {len(ports)}",
               f"netlist only      {', '.join(name for kind, name in only_netlist) or 'none'}",
               f"reference only    {', '.join(name for kind, name in only_reference) or 'none'}",
               "",
               "Port              Register or port bit"]
    summary += [f"{input_name(source):<40} {source[1]}" for source in ports]
    (out / "cone.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:5]))
    print(f"cut inputs only in the netlist: {len(only_netlist)}, only in the reference: {len(only_reference)}")


if __name__ == "__main__":
    main()
