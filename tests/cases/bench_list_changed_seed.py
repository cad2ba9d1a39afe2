#!/usr/bin/env python3
# ============================================================================
# bench_list_changed_seed.py  Design description with one run's seed changed
# ============================================================================

import json
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    description = json.load(handle)
runs = description["bench"]["plusargs"]
runs[-1] = runs[-1].replace("+seed=13", "+seed=14")
assert runs[-1].endswith("+seed=14") or "+seed=14 " in runs[-1]
with open(target, "w") as handle:
    json.dump(description, handle, indent=2)
