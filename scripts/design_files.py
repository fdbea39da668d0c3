#!/usr/bin/env python3
# =============================================================================
# design_files.py
# RTL and bench file lists from a design description
# =============================================================================

import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "bench"):
    sys.exit("usage: design_files.py DESIGN.json files|bench")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
if sys.argv[2] == "files":
    names = design["files"]
else:
    names = design["files"] + design["bench"]["files"]
print(" ".join(names))
