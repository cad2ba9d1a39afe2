#!/usr/bin/env python3
# ============================================================================
# same_def.py  Whether a sign-off run read this DEF
# ============================================================================
"""Exit 0 if the sign-off report lists the DEF among its inputs with the
DEF's present hash, else 1 with the reason."""

import hashlib
import json
import sys

report, path = sys.argv[1:]
try:
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
except (OSError, ValueError) as error:
    sys.exit(f"no sign-off parasitics for {path}: {error}")
if inputs.get(path) != digest:
    sys.exit(f"no sign-off parasitics for {path}: {report} read another DEF")
