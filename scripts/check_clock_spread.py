#!/usr/bin/env python3
# Register clock spread check

# PASS within the target. Above it the check misses (FAIL, exit 1), which make signoff counts as OPEN
# while the target's row stands in signoff/pending. Above the figure that release 1.2 listed for the
# missed target (run r36) a layout is worse than the release before it, and the check prints WORSE
# and exits 2, which make signoff counts as FAIL whatever the pending rows say.

import csv
import statistics
import sys
from pathlib import Path

SPREAD_LIMIT_NS = 1.0
LISTED_NS = 1.414
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def verdict(passed, reason):
    print(f"CLOCK_SPREAD {'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def worse(reason):
    print(f"CLOCK_SPREAD WORSE {reason}")
    sys.exit(2)


if len(sys.argv) > 2:
    verdict(False, "usage: check_clock_spread.py [BREAKDOWN_FOLDER]")
folder = Path(sys.argv[1] if len(sys.argv) == 2 else "build/clock_breakdown")

# Read the core_clk registers' late arrivals in func mode from the breakdown's path tables
arrivals = {}
for role, corner in CORNERS.items():
    path = folder / f"paths_func_{corner}.tsv"
    print(f"Reading {path}")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        verdict(False, f"cannot read {path}: {error}")
    times = []
    for number, row in enumerate(rows, start=2):
        sink, clock, arrival = row.get("sink"), row.get("clock"), row.get("arrival_ns")
        if sink is None or clock is None or arrival is None:
            verdict(False, f"{path}:{number}: missing column")
        try:
            value = float(arrival)
        except ValueError:
            verdict(False, f"{path}:{number}: arrival '{arrival}' is not a number")
        if clock == "core_clk" and sink.endswith("/CLK"):
            times.append(value)
    if not times:
        verdict(False, f"{path} holds no core_clk register")
    arrivals[role] = times

# Report each corner, judge the slow one
for role, times in arrivals.items():
    print(f"  {role}: {len(times)} registers, mean {statistics.fmean(times):.3f} ns, "
          f"{min(times):.3f} to {max(times):.3f} ns, spread {max(times) - min(times):.3f} ns")
slow = arrivals["slow"]
spread = max(slow) - min(slow)
if round(spread, 3) > LISTED_NS:
    worse(f"registers spread over {spread:.3f} ns at slow, more than release 1.2's listed {LISTED_NS:.3f} ns")
if spread > SPREAD_LIMIT_NS:
    verdict(False, f"registers spread over {spread:.3f} ns at slow, more than {SPREAD_LIMIT_NS:.3f} ns")
verdict(True, f"registers spread over {spread:.3f} ns at slow")
