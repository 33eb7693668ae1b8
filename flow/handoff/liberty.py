# Timing model post-edit and check

import math
import re
import sys


def fail(message):
    print(f"LIBERTY FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def pin_groups(text):
    return {match.group(1): text[match.start():group_end(text, match.start())]
            for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)}


if len(sys.argv) != 4:
    fail("usage: liberty.py MODEL.lib PINS.txt CELL")
path, pins_path, cell = sys.argv[1:]
with open(path) as file:
    text = file.read()

# Read the design's ports from the pin list
signals, supplies = set(), {}
with open(pins_path) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "pin":
            if words[2] in ("POWER", "GROUND"):
                supplies[words[1]] = words[2]
            else:
                signals.add(words[1])
if not signals or sorted(supplies.values()) != ["GROUND", "POWER"]:
    fail(f"{pins_path} lists no signal ports or not one power and one ground port")

# Close the area attribute, which write_timing_model leaves without its semicolon
text, count = re.subn(r"^(\s*area\s*:\s*[0-9.eE+-]+)\s*$", r"\1;", text, flags=re.M)
print(f"Closed {count} area attribute(s)")

# Turn the supply ports, which come out as plain inputs, into pg_pin groups with a voltage map
nominal = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
if not nominal:
    fail("no nom_voltage")
groups = pin_groups(text)
for name, use in supplies.items():
    if name not in groups:
        fail(f"no pin group for supply port {name}")
    pg_type = "primary_power" if use == "POWER" else "primary_ground"
    indent = re.match(r"[ \t]*", text[text.rfind("\n", 0, text.index(groups[name])) + 1:]).group(0)
    text = text.replace(groups[name], f'pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                        f'{indent}  pg_type : {pg_type};\n{indent}}}', 1)
maps = "".join(f"  voltage_map ({name}, {nominal.group(1) if use == 'POWER' else '0.0'});\n"
               for name, use in sorted(supplies.items()))
text = text[:nominal.end()] + "\n" + maps + text[nominal.end():]
print(f"Made pg_pin groups of {', '.join(sorted(supplies))}")

# Check the cell and its pins against the design
if not re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
    fail(f"no cell {cell}")
groups = pin_groups(text)
missing = sorted(signals - set(groups))
extra = sorted(set(groups) - signals)
if missing or extra:
    fail(f"pins differ from the design, missing {missing[:5]}, extra {extra[:5]}")

# Check that every clock pin carries its insertion delay
clocks = [name for name, body in groups.items() if re.search(r"\bclock\s*:\s*true\s*;", body)]
if not clocks:
    fail("no clock pin")
for name in clocks:
    for role in ("min_clock_tree_path", "max_clock_tree_path"):
        if role not in groups[name]:
            fail(f"clock pin {name} has no {role} arc")
    print(f"Clock pin {name} has its insertion delay")

# Check that every value is a number
arcs = re.findall(r"timing_type\s*:\s*(\w+)\s*;", text)
for values in re.findall(r'values\("([^"]*)"\)', text):
    for value in values.split(","):
        try:
            number = float(value)
        except ValueError:
            fail(f"value {value!r} is not a number")
        if not math.isfinite(number):
            fail(f"value {value!r} is not finite")
for role in ("setup_rising", "hold_rising", "rising_edge"):
    if role not in arcs:
        fail(f"no {role} arc")

with open(path, "w") as file:
    file.write(text)
counts = ", ".join(f"{arcs.count(role)} {role}" for role in sorted(set(arcs)))
print(f"LIBERTY PASS {len(signals)} signal pins, {len(clocks)} clock pins, {counts}")
