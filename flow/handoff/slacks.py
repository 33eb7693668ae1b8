# Worst slack table of the hand-off runs

import json
import os
import re
import sys

if len(sys.argv) < 5:
    print("SLACKS FAIL usage: slacks.py LOG_DIR DATABASE_SHA256 MODES CORNERS [REPORT.json ...]")
    sys.exit(1)
log_dir, database_sum, modes, corners = sys.argv[1:5]
modes, corners = modes.split(), corners.split()

# Find a sign-off report whose inputs hold this database
report, figures = None, {}
for path in sys.argv[5:]:
    with open(path) as file:
        data = json.load(file)
    if database_sum in data.get("inputs", {}).values():
        report, figures = path, data.get("figures", {})
        break

rows = []
for corner in corners:
    for mode in modes:
        path = os.path.join(log_dir, f"sdc_{mode}_{corner}.log")
        with open(path) as file:
            text = file.read()
        found = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
        if set(found) != {"max", "min"}:
            print(f"SLACKS FAIL no worst slack in {path}")
            sys.exit(1)
        row = [mode, corner, found["max"], found["min"]]
        if report:
            for side in ("setup", "hold"):
                value = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                row.append("-" if value is None else f"{value:.4f}")
        rows.append(row)

header = ["Mode", "Corner", "Setup", "Hold"] + (["Sign-off setup", "Sign-off hold"] if report else [])
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
if report:
    print(f"\nSign-off figures from {report}, whose inputs hold this database.")
else:
    print("\nNo sign-off report given lists this database, so no sign-off figures are shown.")
