#!/usr/bin/env python3
# ============================================================================
# check_clocks.py  SRAM clock pins against the register tree's mean
# ============================================================================
import re
import sys

# Bound
# The SRAMs take their clock from the register tree, not from a macro tree of
# their own, so each clock pin must arrive within the tree's skew bound of the
# registers' mean arrival at both corners: clk0 of the six macros and clk1
# of the codeword store's four, whose port 1 reads.
SRAM_BOUND_NS = 0.15
SRAM_COUNT    = 10
CORNERS       = ("slow", "fast")

MEAN_LINE = re.compile(r"^(slow|fast)\s+(core_clk|reg_clk)\s+mean\s+([-+.\d]+)\s+(all|port)\s+registers\s+(\d+)\s+offset\s+([-+.\d]+)\s+to\s+([-+.\d]+)$")
SRAM_LINE = re.compile(r"^(slow|fast)\s+core_clk\s+sram\s+(\S+)\s+offset\s+([-+.\d]+)$")

report = sys.argv[1]
failures = []
means = {}
srams = {corner: {} for corner in CORNERS}

with open(report) as handle:
    lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
if not lines or not lines[0].startswith("Clock arrival"):
    sys.exit(f"FAIL {report}: no clock arrival report")

for line in lines[1:]:
    line = line.strip()
    mean = MEAN_LINE.match(line)
    sram = SRAM_LINE.match(line)
    if mean:
        corner, clock, value, group, count, low, high = mean.groups()
        means[(corner, clock, group)] = (float(value), int(count), float(low), float(high))
    elif sram:
        corner, name, offset = sram.groups()
        srams[corner][name] = float(offset)
    elif line:
        failures.append(f"unparsed line: {line}")

# Insertion delay and port registers, reported
for key in sorted(means):
    value, count, low, high = means[key]
    print(f"INFO {key[0]:5s} {key[1]:9s} {key[2]:4s} registers {count:5d} insertion {value:.3f} ns, offsets {low:+.3f} to {high:+.3f} ns")
for corner in CORNERS:
    for clock in ("core_clk", "reg_clk"):
        for group in ("all", "port"):
            if (corner, clock, group) not in means:
                failures.append(f"no {group} register line for {clock} at {corner}")

# SRAM clock pins
for corner in CORNERS:
    if len(srams[corner]) != SRAM_COUNT:
        failures.append(f"{len(srams[corner])} SRAM clock pins at {corner}, expected {SRAM_COUNT}")
    for name, offset in sorted(srams[corner].items()):
        verdict = "PASS" if abs(offset) <= SRAM_BOUND_NS else "FAIL"
        print(f"{verdict} {corner:5s} {name:41s} offset {offset:+.3f} ns (bound {SRAM_BOUND_NS})")
        if verdict == "FAIL":
            failures.append(f"{name} at {corner} is {offset:+.3f} ns from the register mean")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
