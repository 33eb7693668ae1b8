#!/usr/bin/env python3
"""Design description of the patched tree, with its sources named from the project's root."""

import json
import sys

design_path, tree = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as file:
    design = json.load(file)

# Point the RTL and the bench at the patched copy; test data and documents are the project's
design["files"] = [f"{tree}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
design["flow"]["config"] = f"{tree}/{design['flow']['config']}"

json.dump(design, sys.stdout, indent=2)
print()
