# Shift clock spacing check

import json
import math
import sys

DEFAULT_REPORT = "build/signoff/chimaera_ecc/report.json"
GROUPS = 4
DIVIDER_SPACING_NS = 5.0
SPREAD_LIMIT_NS = 0.050
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def verdict(passed, reason):
    print(f"SHIFT_SPACING {'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


if len(sys.argv) > 2:
    verdict(False, "usage: check_shift_spacing.py [REPORT_JSON]")
path = sys.argv[1] if len(sys.argv) == 2 else DEFAULT_REPORT

# Read the sign-off figures
print(f"Reading {path}")
try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    verdict(False, f"cannot read {path}: {error}")
figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict):
    verdict(False, f"no figures in {path}")

# Collect each group's mean insertion delay at each corner
# The register port's flops run on shift_clk3 and are counted in group 3 by sign-off.
means = {}
for corner in CORNERS:
    for group in range(GROUPS):
        name = f"clock_arrival_shift_clk{group}_shift_{corner}_ns"
        if name not in figures:
            verdict(False, f"figure {name} missing from {path}")
        value = figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            verdict(False, f"figure {name} is not a number: {value!r}")
        means[corner, group] = float(value)

# Print means and edge spacings at the registers
failures = []
smallest = None
for corner in CORNERS:
    print(f"Corner {corner}")
    for group in range(GROUPS):
        print(f"  shift_clk{group} mean insertion delay {means[corner, group]:.3f} ns")
    for group in range(GROUPS):
        following = (group + 1) % GROUPS
        spacing = DIVIDER_SPACING_NS + means[corner, following] - means[corner, group]
        print(f"  edge spacing {group}->{following} {spacing:.3f} ns")
        if smallest is None or spacing < smallest[0]:
            smallest = (spacing, corner, group, following)
    values = [means[corner, group] for group in range(GROUPS)]
    spread = max(values) - min(values)
    print(f"  spread of means {spread:.3f} ns (limit {SPREAD_LIMIT_NS:.3f} ns)")

    # Round to a femtosecond, so that a spread of exactly the limit passes
    if round(spread, 6) > SPREAD_LIMIT_NS:
        failures.append(f"{corner} ({spread:.3f} ns)")

spacing, corner, group, following = smallest
print(f"Smallest spacing {spacing:.3f} ns ({group}->{following} at {corner})")

if failures:
    verdict(False, f"group means more than {SPREAD_LIMIT_NS:.3f} ns apart at {' and '.join(failures)}, "
                   f"smallest spacing {spacing:.3f} ns")
verdict(True, f"group means within {SPREAD_LIMIT_NS:.3f} ns at {' and '.join(CORNERS)}, smallest spacing {spacing:.3f} ns")
