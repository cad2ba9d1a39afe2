#!/usr/bin/env python3
# ============================================================================
# compare_bench.py  Bench runs of two design descriptions compared
# ============================================================================
"""Compare the bench of two design descriptions: top, files, include
folders, time, time scale, data and every run's plus-arguments (test names
and seeds) in order. Paths are compared below each description's own build
folder, since each build copies the same bench into a folder of its own."""

import json
import re
import sys

KEYS = ("top", "files", "inc", "data", "seconds", "timescale", "plusargs")


def bench(path):
    with open(path) as handle:
        description = json.load(handle)
    if "bench" not in description:
        sys.exit(f"FAIL bench list: {path} has no bench")
    entry = description["bench"]
    missing = [key for key in KEYS if key not in entry]
    if missing:
        sys.exit(f"FAIL bench list: {path} has no {', '.join(missing)}")
    unknown = sorted(set(entry) - set(KEYS))
    if unknown:
        sys.exit(f"FAIL bench list: {path} has unread keys {', '.join(unknown)}")
    return {key: local(entry[key]) for key in KEYS}


# build/xpic_NAME/src/tb/x.sv and build/xpic_OTHER/src/tb/x.sv are the same file
def local(value):
    if isinstance(value, list):
        return [local(item) for item in value]
    if isinstance(value, str):
        return re.sub(r"^build/[^/]+/src/", "src/", value)
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_bench.py REFERENCE.json DESCRIPTION.json")
    reference, description = (bench(path) for path in sys.argv[1:])
    failures = []
    for key in KEYS:
        if key == "plusargs":
            continue
        if reference[key] != description[key]:
            failures.append(f"{key}: {description[key]!r}, the reference has {reference[key]!r}")
    runs, reference_runs = description["plusargs"], reference["plusargs"]
    for index in range(max(len(runs), len(reference_runs))):
        run = runs[index] if index < len(runs) else "(none)"
        expected = reference_runs[index] if index < len(reference_runs) else "(none)"
        if run != expected:
            failures.append(f"run {index + 1}: {run!r}, the reference has {expected!r}")
    for failure in failures:
        print(f"FAIL bench list: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS bench list: {len(runs)} runs, {description['seconds']} s, equal to {sys.argv[1]}")


if __name__ == "__main__":
    main()
