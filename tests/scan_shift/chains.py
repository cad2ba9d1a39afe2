# ============================================================================
# chains.py  Scan chain trace of a netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
BUFFER      = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER    = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
STATEMENT   = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS    = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    drivers = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (len(instances) - 1, pin)
    return instances, drivers


def trace(instances, drivers, chain):
    """Flops of one chain from scan input to scan output, with the number of
    inversions between the scan input and each flop's output."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            sys.exit(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            sys.exit(f"chain {chain}: net {net} has no driver and is not {start}")
        index, pin = drivers[net]
        cell, name, pins = instances[index]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inversions += 1
            flops.append((name, inversions))
            net = pins["SCD"]
        elif BUFFER.search(cell):
            net = pins["A"]
        elif INVERTER.search(cell):
            inversions += 1
            net = pins["A"]
        else:
            sys.exit(f"chain {chain}: {name} ({cell}) drives the scan path at {net}")
    flops.reverse()
    return [(name, (inversions - after) % 2) for name, after in flops], inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file for the bench's plusargs")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sync", required=True, help="pattern of reset synchronizer flop names")
    options = parser.parse_args()

    instances, drivers = read_netlist(options.netlist)
    scan_flops = {name for cell, name, pins in instances if "SCD" in pins}

    # Unused spare flops are clocked by their cluster's tie net and stay off
    # the chains until an ECO uses them.
    spare_tie = re.compile(r"^spare_c\d+_(lo|hi)$")
    spare_flops = {name for cell, name, pins in instances
                   if "SCD" in pins and name.startswith("spare_") and spare_tie.match(pins.get("CLK", ""))
                   and pins["CLK"] in drivers and "__conb_" in instances[drivers[pins["CLK"]][0]][0]}
    scan_flops -= spare_flops
    sync_pattern = re.compile(options.sync)

    placed = {}
    lines = []
    syncs = []
    for chain in range(options.chains):
        flops, invert = trace(instances, drivers, chain)
        lines.append(f"+scan_length{chain}={len(flops)}")
        lines.append(f"+scan_invert{chain}={invert}")
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if invert else 'non-inverting'}")
        for position, (name, parity) in enumerate(flops, start=1):
            if name in placed:
                sys.exit(f"flop {name} sits in chains {placed[name]} and {chain}")
            placed[name] = chain
            if sync_pattern.search(name):
                syncs.append((chain, position, parity, name))

    missing = sorted(scan_flops - set(placed))
    if missing:
        sys.exit(f"{len(missing)} scan flops in no chain, such as {', '.join(missing[:5])}")
    if not syncs:
        sys.exit(f"no flop matches the synchronizer pattern {options.sync}")

    lines.append(f"+sync_stages={len(syncs)}")
    for number, (chain, position, parity, name) in enumerate(syncs):
        lines.append(f"+sync_chain{number}={chain}")
        lines.append(f"+sync_position{number}={position}")
        lines.append(f"+sync_invert{number}={parity}")
        print(f"synchronizer stage {name}: chain {chain}, position {position} from the scan input")
    print(f"{len(placed)} scan flops, every one in exactly one chain; {len(spare_flops)} unused spare flops apart")

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
