#!/usr/bin/env python3
# ============================================================================
# activity_groups.py  Load rates of register groups and clock gates
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

FLOP_CELL    = re.compile(r"sky130_fd_sc_hd__(sdf|df|edf)\w*$")
GATE_CELL    = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$")
OUTPUT_PINS  = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
CLOCK_PORTS  = ("core_clk", "reg_clk")

# Yosys-style register kinds in the flop names; an E marks a load enable
FLOP_NAME    = re.compile(r"^(?P<register>.+)\$_(?P<kind>[A-Z]+)_(?P<polarity>[PN01]+)_$")
SIGNAL_BIT   = re.compile(r"^(?P<signal>[A-Za-z_]\w*)(?P<index>(\[\d+\])*)$")

# Unused spare cells have their clock pins tied off; spares that an ECO used
# carry no register name
SPARE_NAME   = re.compile(r"^spare_c\d+_\d+$")
TIE_CELL     = re.compile(r"sky130_fd_sc_hd__conb_\d+$")


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    return path


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE  = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_]\w*)\s*\((?P<pins>.*)\);\s*$", re.S)
PIN       = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>\\\S+\s|[^()\s]*)\s*\)")
ASSIGN    = re.compile(r"^\s*assign\s+(?P<left>\\\S+\s|[^=\s]+)\s*=\s*(?P<right>\\\S+\s|[^;\s]+)\s*;\s*$")
HEADER    = re.compile(r"^\s*(module|endmodule|input|output|inout|wire)\b")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    driver = {}
    aliases = {}
    text = need(path).read_text()
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement or HEADER.match(statement):
            continue
        assign = ASSIGN.match(statement + ";")
        if assign:
            aliases[clean(assign["left"])] = clean(assign["right"])
            continue
        instance = INSTANCE.match(statement + ";")
        if not instance:
            raise Unreadable(f"{path}: statement {number + 1} not understood: {statement[:80]}")
        name = clean(instance["name"])
        pins = {match["pin"]: clean(match["net"]) for match in PIN.finditer(instance["pins"])}
        cells[name] = (instance["cell"], pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return cells, driver, aliases


def trace_clocks(cells, driver, aliases):
    """Clock source of every flop (a clock gate or a clock port) and the
    clock buffers between each source and its flops."""
    source_of_net = {}
    buffers = collections.defaultdict(set)

    def source(net):
        path = []
        while True:
            net = aliases.get(net, net)
            if net in source_of_net:
                found = source_of_net[net]
                break
            if net in CLOCK_PORTS:
                found = net
                break
            if net not in driver:
                raise Unreadable(f"clock net {net} has no driver and is no clock port")
            name, _ = driver[net]
            cell, pins = cells[name]
            if GATE_CELL.match(cell):
                found = name
                break
            if not CLOCK_BUFFER.match(cell) or "A" not in pins:
                raise Unreadable(f"clock net {net} is driven by {name} ({cell}), neither a buffer nor a clock gate")
            path.append((net, name))
            net = pins["A"]
        for passed, name in path:
            source_of_net[passed] = found
            buffers[found].add(name)
        return found

    def tied(pins):
        net = aliases.get(pins["CLK"], pins["CLK"])
        return net in driver and TIE_CELL.match(cells[driver[net][0]][0])

    flop_source = {}
    gate_source = {}
    for name, (cell, pins) in cells.items():
        if FLOP_CELL.match(cell) or GATE_CELL.match(cell):
            if "CLK" not in pins:
                raise Unreadable(f"{name} ({cell}) has no CLK pin")
            if SPARE_NAME.match(name) and tied(pins):
                continue
            sources = flop_source if FLOP_CELL.match(cell) else gate_source
            sources[name] = source(pins["CLK"])
    return flop_source, gate_source, buffers


# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>[^"]+)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}$')

# The closing loop that applies the figures
APPLY    = [re.compile(pattern) for pattern in (
    r"^foreach \{objects setter\} \[list .*\] \{$",
    r"^\s+foreach object \$objects \{$",
    r"^\s+set name \[string map .*\]$",
    r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$",
    r"^\s*\}$")]


def read_activity(path):
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            pin = match["pin"].replace("\\", "")
            try:
                activity[pin] = (float(match["rate"]), float(match["probability"]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: figures not understood")
            continue
        if any(pattern.match(line) for pattern in APPLY):
            continue
        raise Unreadable(f"{path}:{number}: line not understood: {line[:80]}")
    return activity


def read_power(path):
    power = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path}: header not understood")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: line not understood")
        try:
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: figures not understood")
    return power


# ----------------------------------------------------------------------------
# Simulated load conditions
# ----------------------------------------------------------------------------

LOAD = re.compile(r"^activity: load (?P<clock>\w+) (?P<instance>\S+) (?P<signals>\S+) (?P<loads>\d+) (?P<cycles>\d+)$")
SRAM = re.compile(r"^activity: sram (?P<macro>\S+) (?P<port0>\d+) (?P<port1>\d+) (?P<writes>\d+) (?P<cycles>\d+)$")
SPEC = re.compile(r"^(?P<signal>[A-Za-z_]\w*)(\[(?P<high>\d+):(?P<low>\d+)\])?$")


def read_loads(path):
    loads = []
    macros = []
    passed = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("activity:"):
            continue
        match = LOAD.match(line)
        if match:
            signals = []
            for spec in match["signals"].split(","):
                part = SPEC.match(spec)
                if not part:
                    raise Unreadable(f"{path}:{number}: signal {spec} not understood")
                bits = None if part["high"] is None else (int(part["low"]), int(part["high"]))
                signals.append((part["signal"], bits))
            cycles = int(match["cycles"])
            if cycles == 0:
                raise Unreadable(f"{path}:{number}: no cycles counted")
            loads.append(dict(clock=match["clock"], instance=match["instance"], signals=signals,
                              label=match["signals"], rate=int(match["loads"]) / cycles,
                              loads=int(match["loads"]), cycles=cycles))
            continue
        match = SRAM.match(line)
        if match:
            cycles = int(match["cycles"])
            if cycles == 0:
                raise Unreadable(f"{path}:{number}: no cycles counted")
            macros.append(dict(macro=match["macro"], ports=(int(match["port0"]), int(match["port1"])),
                               writes=int(match["writes"]), cycles=cycles))
            continue
        raise Unreadable(f"{path}:{number}: line not understood: {line[:80]}")
    if not passed:
        raise Unreadable(f"{path}: the workload run did not end in BENCH PASS")
    if not loads or not macros:
        raise Unreadable(f"{path}: no load counts")
    return loads, macros


def find_load(loads, instance, signal, bit):
    for load in loads:
        if load["instance"] != instance:
            continue
        for name, bits in load["signals"]:
            if name == signal and (bits is None or (bit is not None and bits[0] <= bit <= bits[1])):
                return load
    return None


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def split_flop(name):
    """Instance path, signal, first index and load-enable flag of a flop."""
    match = FLOP_NAME.match(name)
    if not match:
        raise Unreadable(f"flop {name}: register name not understood")
    register = match["register"]
    head, _, last = register.rpartition(".")
    part = SIGNAL_BIT.match(last)
    if not part:
        raise Unreadable(f"flop {name}: signal not understood")
    indices = re.findall(r"\[(\d+)\]", part["index"])
    bit = int(indices[-1]) if indices else None
    enable = "E" in match["kind"]
    return head or "xpic", part["signal"], bit, enable


def group_registers(cells, flop_source, power, loads):
    groups = collections.OrderedDict()
    for name in sorted(flop_source):
        if SPARE_NAME.match(name):
            instance, signal, bit, enable = "xpic", "ECO spare flops", None, False
        else:
            instance, signal, bit, enable = split_flop(name)
        source = flop_source[name]
        if source in CLOCK_PORTS and enable:
            load = find_load(loads, instance, signal, bit)
            if load is None:
                raise Unreadable(f"flop {name}: load enable on {source} with no simulated load condition")
            key = (instance, load["label"], source, True)
        elif source in CLOCK_PORTS:
            key = (instance, "", source, False)
        else:
            # Flops behind one gate form one group, those with a load enable
            # of their own inside it another
            key = (re.sub(r"\[\d+\]", "", instance), "", source, enable)
        group = groups.setdefault(key, dict(instance=key[0], signals=key[1], names=[], source=source,
                                            enable=enable, flops=0, power=0.0, internal=0.0, load=None))
        if not key[1] and signal not in group["names"]:
            group["names"].append(signal)
        if name not in power:
            raise Unreadable(f"flop {name} has no power figure")
        group["flops"] += 1
        group["power"] += power[name][2]
        group["internal"] += power[name][1]
        if source in CLOCK_PORTS and enable:
            group["load"] = load
    return groups


def gate_figures(cells, gate_source, buffers, activity, power, flop_source):
    gates = collections.OrderedDict()
    flops_by_gate = collections.Counter(flop_source.values())
    for name in sorted(gate_source):
        pins = {pin: activity.get(f"{name}.{pin}") for pin in ("CLK", "GATE", "GCLK")}
        missing = [pin for pin, value in pins.items() if value is None]
        if missing:
            raise Unreadable(f"clock gate {name}: no activity on {', '.join(missing)}")
        if pins["CLK"][0] <= 0:
            raise Unreadable(f"clock gate {name}: its clock does not toggle")
        buffer_power = 0.0
        for buffer in buffers.get(name, ()):
            if buffer not in power:
                raise Unreadable(f"clock buffer {buffer} has no power figure")
            buffer_power += power[buffer][2]
        if name not in power:
            raise Unreadable(f"clock gate {name} has no power figure")
        gates[name] = dict(duty=pins["GCLK"][0] / pins["CLK"][0], probability=pins["GATE"][1],
                           flops=flops_by_gate[name], cell_power=power[name][2],
                           buffers=len(buffers.get(name, ())), buffer_power=buffer_power,
                           source=gate_source[name])
    return gates


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                        for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def microwatts(value):
    return f"{value * 1e6:,.1f}"


def signal_list(group, shown=4):
    if group["signals"]:
        return f"``{group['signals']}``"
    names = group["names"]
    text = ", ".join(names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


def short_gate(name):
    return re.sub(r"\.u_cell$", "", name)


def port_select(macro, port, activity, cells, driver, aliases):
    """Share of the sign-off's cycles with the port's select low, or "tied"
    for a port whose select a tie cell holds and that the simulation never
    selects."""
    name = f"{macro['macro']}.u_macro"
    pin = activity.get(f"{name}.csb{port}")
    if pin is not None:
        return f"{1.0 - pin[1]:.4f}"
    if name not in cells or f"csb{port}" not in cells[name][1]:
        raise Unreadable(f"no activity on {name}.csb{port}, and the netlist does not connect it")
    net = aliases.get(cells[name][1][f"csb{port}"], cells[name][1][f"csb{port}"])
    tied = net in ("1'b0", "1'b1") or (net in driver and TIE_CELL.match(cells[driver[net][0]][0]))
    if not tied:
        raise Unreadable(f"no activity on {name}.csb{port}, which no tie cell holds")
    if macro["ports"][port]:
        raise Unreadable(f"{name}.csb{port} is tied off, but the simulation selects port {port}")
    return "tied"


def main():
    parser = argparse.ArgumentParser(description="Load rates of register groups and clock gates on the workload")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="routed netlist")
    parser.add_argument("--activity", type=pathlib.Path, required=True, help="sign-off activity (activity.tcl)")
    parser.add_argument("--power", type=pathlib.Path, required=True, help="sign-off power by instance (instances.tsv)")
    parser.add_argument("--loads", type=pathlib.Path, required=True, help="log of the load-count simulation")
    parser.add_argument("--threshold", type=float, default=0.5)
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.activity)
        power = read_power(arguments.power)
        loads, macros = read_loads(arguments.loads)
        cells, driver, aliases = read_netlist(arguments.netlist)
        flop_source, gate_source, buffers = trace_clocks(cells, driver, aliases)
        groups = group_registers(cells, flop_source, power, loads)
        gates = gate_figures(cells, gate_source, buffers, activity, power, flop_source)
    except Unreadable as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    clock_rate = activity["core_clk"][0] if "core_clk" in activity else None
    if not clock_rate:
        print("FAIL no activity on core_clk", file=sys.stderr)
        return 1

    # Clock gates
    print(f"Clock gates on the workload (core_clk {clock_rate:.6g} toggles/s)\n")
    rows = []
    for name, gate in gates.items():
        rows.append([f"``{short_gate(name)}``", gate["flops"], f"{gate['duty']:.4f}", f"{gate['probability']:.4f}",
                     gate["buffers"], microwatts(gate["cell_power"] + gate["buffer_power"])])
    print(table(["Gate", "Flops", "Duty", "GATE high", "Buffers", "Gate and tree (uW)"], rows,
                ["l", "r", "r", "r", "r", "r"]))

    # Register groups
    print("\nRegister groups by load rate\n")
    rows = []
    for group in groups.values():
        if group["source"] in CLOCK_PORTS:
            clock = group["source"]
            rate = group["load"]["rate"] if group["enable"] else 1.0
            basis = "simulation" if group["enable"] else "every cycle"
        else:
            clock = f"``{short_gate(group['source'])}``"
            rate = gates[group["source"]]["duty"]
            basis = "gate, inner enable" if group["enable"] else "gate"
        group["rate"] = rate
        rows.append([f"``{group['instance']}``", signal_list(group), clock, group["flops"],
                     f"{rate:.4f}", basis, microwatts(group["power"])])
    print(table(["Instance", "Signals", "Clock", "Flops", "Load rate", "Basis", "Power (uW)"], rows,
                ["l", "l", "l", "r", "r", "l", "r"]))

    # Candidates
    print(f"\nGroups loading in fewer than {arguments.threshold:g} of the cycles with no gate\n")
    rows = []
    total = 0.0
    for group in sorted(groups.values(), key=lambda group: -group["power"]):
        if group["source"] in CLOCK_PORTS and group["rate"] < arguments.threshold:
            total += group["power"]
            rows.append([f"``{group['instance']}``", signal_list(group), group["source"], group["flops"],
                         f"{group['rate']:.4f}", microwatts(group["power"]), microwatts(group["internal"])])
    print(table(["Instance", "Signals", "Clock", "Flops", "Load rate", "Power (uW)", "Internal (uW)"], rows,
                ["l", "l", "l", "r", "r", "r", "r"]))
    print(f"\nTotal of these groups: {microwatts(total)} uW")

    # SRAM accesses
    print("\nSRAM chip selects on the workload (access duty counts the accesses of both ports)\n")
    rows = []
    for macro in macros:
        try:
            selects = [port_select(macro, port, activity, cells, driver, aliases) for port in (0, 1)]
        except Unreadable as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        cycles = macro["cycles"]
        rows.append([f"``{macro['macro']}``", *(f"{count / cycles:.4f}" for count in macro["ports"]),
                     f"{sum(macro['ports']) / cycles:.4f}", f"{macro['writes'] / cycles:.4f}", *selects,
                     microwatts(power.get(f"{macro['macro']}.u_macro", (None, 0.0, 0.0))[2])])
    print(table(["Macro", "Port 0 duty", "Port 1 duty", "Access duty", "Write duty",
                 "csb0 low (sign-off)", "csb1 low (sign-off)", "Power (uW)"], rows,
                ["l", "r", "r", "r", "r", "r", "r", "r"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
