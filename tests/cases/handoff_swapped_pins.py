# ============================================================================
# handoff_swapped_pins.py  Abstract with two neighbouring pins swapped
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--pins", nargs=2, default=["llr_last", "llr_valid"])
parser.add_argument("--design", default="xpic")
args = parser.parse_args()

text = (args.source / f"{args.design}.lef").read_text()

# The PORT block of each pin, which holds its layer and shape
ports = []
for pin in args.pins:
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^(    PORT\n.*?^    END\n)^  END {re.escape(pin)}\n",
                      text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"no pin {pin} with one port in the abstract")
    ports.append((match.start(1), match.end(1), match.group(1)))

# Replaced from the end of the file, so that the earlier offsets hold
first, second = ports
swapped = text
for start, end, block in sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True):
    swapped = swapped[:start] + block + swapped[end:]

args.target.mkdir(parents=True, exist_ok=True)
(args.target / f"{args.design}.lef").write_text(swapped)
print(f"shapes of {args.pins[0]} and {args.pins[1]} swapped")
