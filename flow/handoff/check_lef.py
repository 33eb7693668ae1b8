# Abstract LEF check against the database

import collections
import sys

TOP_LAYER = "TopMetal2"


def fail(message):
    print(f"LEF FAIL {message}")
    sys.exit(1)


def rect(words):
    return tuple(f"{float(value):.3f}" for value in words[1:5])


if len(sys.argv) != 4:
    fail("usage: check_lef.py ABSTRACT.lef PINS.txt CELL")
lef_path, pins_path, cell = sys.argv[1:]

# Read the database's outline, layers and pins
outline, layers = None, []
design_pins = collections.defaultdict(lambda: {"use": None, "direction": None, "shapes": []})
with open(pins_path) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "outline":
            outline = tuple(f"{float(value):.3f}" for value in words[1:5])
        elif words[0] == "layer":
            layers.append(words[1])
        elif words[0] == "pin":
            name, use, direction, layer = words[1:5]
            design_pins[name].update(use=use, direction=direction)
            design_pins[name]["shapes"].append((layer, tuple(words[5:9])))
        else:
            fail(f"unparsed line in {pins_path}: {line.strip()}")
if outline is None or TOP_LAYER not in layers or not design_pins:
    fail(f"{pins_path} lacks the outline, {TOP_LAYER} or the pins")
covered_layers = layers[:layers.index(TOP_LAYER) + 1]

# Read the abstract
macro, size, pins, obstructions = None, None, {}, collections.defaultdict(list)
pin, layer, in_obs = None, None, False
with open(lef_path) as file:
    for number, line in enumerate(file, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (f"{float(words[1]):.3f}", f"{float(words[3]):.3f}")
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "direction": None, "shapes": []}
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obs, pin = True, None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if pin:
                pins[pin]["shapes"].append((layer, rect(words)))
            elif in_obs:
                obstructions[layer].append(rect(words))
            else:
                fail(f"line {number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False

# Check the outline
if macro != cell:
    fail(f"macro {macro}, expected {cell}")
if outline[:2] != ("0.000", "0.000"):
    fail(f"the outline {outline} does not start at the origin")
if size != outline[2:]:
    fail(f"SIZE {size} differs from the outline {outline}")

# Check every pin: direction, use and shapes as in the database, supplies on the top layer
if set(pins) != set(design_pins):
    fail(f"pins differ, missing {sorted(set(design_pins) - set(pins))[:5]}, extra {sorted(set(pins) - set(design_pins))[:5]}")
uses = {"SIGNAL": {"SIGNAL", "CLOCK"}, "CLOCK": {"CLOCK"}, "POWER": {"POWER"}, "GROUND": {"GROUND"}}
for name, design in design_pins.items():
    written = pins[name]
    if written["use"] not in uses.get(design["use"], set()):
        fail(f"pin {name} has USE {written['use']}, the database says {design['use']}")
    if written["direction"] != design["direction"]:
        fail(f"pin {name} has DIRECTION {written['direction']}, the database says {design['direction']}")
    if sorted(written["shapes"]) != sorted(design["shapes"]):
        fail(f"pin {name} shapes {sorted(written['shapes'])[:3]} differ from the database's {sorted(design['shapes'])[:3]}")
    if design["use"] in ("POWER", "GROUND") and {layer for layer, _ in written["shapes"]} != {TOP_LAYER}:
        fail(f"supply pin {name} is not on {TOP_LAYER} alone")
supplies = sorted(pins[name]["use"] for name in pins if pins[name]["use"] in ("POWER", "GROUND"))
if "POWER" not in supplies or "GROUND" not in supplies:
    fail(f"no POWER and GROUND pins: {supplies}")

# Check that the obstructions cover the outline on every layer up to the top one
x0, y0, x1, y1 = (float(value) for value in outline)
for layer in covered_layers:
    boxes = [[float(value) for value in box] for box in obstructions[layer]]
    if not any(box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1 for box in boxes):
        fail(f"no obstruction covers the outline on {layer}")

signal_count = sum(1 for design in design_pins.values() if design["use"] not in ("POWER", "GROUND"))
supply_shapes = sum(len(pins[name]["shapes"]) for name in pins if pins[name]["use"] in ("POWER", "GROUND"))
print(f"LEF PASS {signal_count} signal pins, {len(supplies)} supply pins with {supply_shapes} {TOP_LAYER} shapes, "
      f"outline covered on {', '.join(covered_layers)}")
