#!/usr/bin/env python3
# Clock tree picture

import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import LEFS, load_def, macro_boxes  # noqa: E402

WIDTH = 1000
MAX_BYTES = 400 * 1024
OUTPUT_PINS = ("X", "GCLK", "Q", "Y")
CLOCK_GATE = "sg13g2_slgcp"

# Parts of the tree, with colour and line width in pixels
PARTS = [
    ("ports", "clock ports", "#000000", 3),
    ("macro", "macro clock tree", "#e41a1c", 3),
    ("scan", "scan clock unit", "#984ea3", 3),
    ("shift", "shift balance stages", "#ff7f00", 2),
    ("balance", "balance and delay buffers", "#a65628", 2),
    ("split", "split buffers", "#e7298a", 1),
    ("tree", "tree buffers", "#1f5fa8", 1),
    ("gates", "clock gates", "#17a2b8", 1),
    ("leaf", "leaf buffers", "#4daf4a", 1),
    ("other", "other", "#808000", 1),
]

# Driver name prefixes, checked in this order
RULES = [
    (("macro_clock_",), "macro"),
    (("u_scan_clock.",), "scan"),
    (("clk_shift",), "shift"),
    (("clk_group", "clk_reg_port_delay_", "delaybuf_"), "balance"),
    (("clock_split_",), "split"),
    (("clkbuf_leaf_",), "leaf"),
    (("clkbuf_",), "tree"),
]

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


def fail(message):
    sys.exit(f"clock_picture.py: {message}")


def read_def(path):
    design = None
    scale = None
    die = None
    instances = {}
    directions = {}
    positions = {}
    nets = []
    section = None
    port = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()

            # Track the header and the sections of interest
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # Keep placed instances, one statement a line
            if section == "COMPONENTS":
                match = PLACEMENT.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances[name] = (master, int(x), int(y), orient)

            # Keep each top-level pin's direction and first port position
            elif section == "PINS":
                if text.startswith("- "):
                    port = text.split()[1]
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    directions[port] = direction.group(1) if direction else None
                match = PIN_PLACEMENT.search(text)
                if match and port and port not in positions:
                    positions[port] = (int(match.group(1)), int(match.group(2)))

            # Collect connections up to the first property, and keep the USE CLOCK nets
            else:
                if text.startswith("- "):
                    net = text.split()[1]
                    connections = []
                    in_connections = True
                    clock = False
                if net is None:
                    continue
                if in_connections:
                    head, plus, _ = text.partition("+")
                    connections.extend(CONNECTION.findall(head))
                    in_connections = not plus
                if "+ USE CLOCK" in text:
                    clock = True
                if text.endswith(";"):
                    if clock:
                        nets.append((net, connections))
                    net = None

    if scale is None or die is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA statement")
    ports = {name: (directions[name], positions.get(name)) for name in directions}
    return design, scale, die, instances, ports, nets


def part_of(driver, master):
    for prefixes, part in RULES:
        if driver.startswith(prefixes):
            return part
    if master.startswith(CLOCK_GATE):
        return "gates"
    return "other"


def build_stars(nets, instances, ports, sizes, scale):
    def centre(name, net, role="load"):
        if name not in instances:
            fail(f"{role} {name} of clock net {net} is not placed in COMPONENTS")
        master, x, y, orient = instances[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / scale + width / 2, y / scale + height / 2)

    stars = []
    for name, connections in nets:
        outputs = [(instance, pin) for instance, pin in connections if instance != "PIN" and pin in OUTPUT_PINS]
        if len(outputs) > 1:
            listed = ", ".join(f"{instance}/{pin}" for instance, pin in outputs)
            fail(f"clock net {name} has {len(outputs)} drivers ({listed})")

        # Take the driver from an output pin, or else from the one input port
        if outputs:
            driver = outputs[0][0]
            source = centre(driver, name, "driver")
            part = part_of(driver, instances[driver][0])
        else:
            inputs = [pin for instance, pin in connections
                      if instance == "PIN" and pin in ports and ports[pin][0] != "OUTPUT" and ports[pin][1]]
            if len(inputs) != 1:
                listed = " ".join(f"{instance}/{pin}" for instance, pin in connections[:4])
                fail(f"no driver found for clock net {name} ({listed}), it has no output pin "
                     f"{', '.join(OUTPUT_PINS)} and {len(inputs)} placed input ports")
            driver = inputs[0]
            source = (ports[driver][1][0] / scale, ports[driver][1][1] / scale)
            part = "ports"

        # Skip ports among the loads, and count an instance with several clock pins once
        loads = dict.fromkeys(instance for instance, pin in connections
                              if instance not in ("PIN", driver))
        stars.append((part, source, [centre(load, name) for load in loads]))
    return stars


def add_layer(view, index, number, colour, width=1, fill=True):
    props = lay.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = 0
    props.source_cellview = index
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


def draw(png, design, die, macros, stars, counts):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    dots = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    part_layers = {key: layout.layer(10 + number, 0) for number, (key, *_) in enumerate(PARTS)}

    # Size the picture from the die width, with the legend below the die
    die_box = db.DBox(*die)
    pixel = die_box.width() * 1.02 / WIDTH
    margin = die_box.width() * 0.01
    rows = (len(PARTS) + 2) // 3
    row = 21 * pixel
    legend = db.DBox(die_box.left, die_box.bottom - margin - (rows + 1.6) * row,
                     die_box.right, die_box.bottom - margin)
    picture = die_box.enlarged(margin, margin) + legend.enlarged(margin, margin)

    # Draw the die, macros, star lines and driver dots
    top.shapes(outline).insert(die_box)
    top.shapes(outline).insert(legend)
    for box in macros:
        top.shapes(macro_layer).insert(box)
    dot = 1.2 * pixel
    for part, (x, y), loads in stars:
        shapes = top.shapes(part_layers[part])
        for load in loads:
            shapes.insert(db.DEdge(x, y, *load))
        if part != "ports":
            top.shapes(dots).insert(db.DBox(x - dot, y - dot, x + dot, y + dot))

    # Write the legend in three columns
    font = db.TextGenerator.default_generator()
    magnification = 12 * pixel / font.dheight()

    def label(text, x, y):
        region = font.text(text, layout.dbu, magnification)
        top.shapes(text_layer).insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))

    column = legend.width() / 3
    label(f"{design} clock nets by part of the tree ({len(stars)} nets)",
          legend.left + 8 * pixel, legend.top - row)
    for number, (key, name, _, _) in enumerate(PARTS):
        x = legend.left + 8 * pixel + column * (number // rows)
        y = legend.top - row * (2 + number % rows)
        top.shapes(part_layers[key]).insert(db.DBox(x, y + 2 * pixel, x + 20 * pixel, y + 11 * pixel))
        label(f"{name}: {counts[key]}", x + 28 * pixel, y)

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.clear_layers()
    add_layer(view, index, 2, "#c8c8c8")

    # Draw thin leaves first and wide trunks over them
    for number, (key, _, colour, width) in sorted(enumerate(PARTS), key=lambda item: item[1][3]):
        add_layer(view, index, 10 + number, colour, width)
    add_layer(view, index, 3, "#202020")
    add_layer(view, index, 1, "#000000", fill=False)
    add_layer(view, index, 4, "#000000")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    height = int(WIDTH * picture.height() / picture.width())
    view.save_image_with_options(png, WIDTH, height, 0, 2, 0, picture, False)

    # Save without smoothing if the picture is too large, because smoothed lines compress poorly
    if os.path.getsize(png) > MAX_BYTES:
        print(f"Smoothed picture is {os.path.getsize(png) // 1024} KB, saving it again without smoothing")
        view.save_image_with_options(png, WIDTH, height, 0, 1, 0, picture, False)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_picture.py DEF OUT.png")
    def_path, png = sys.argv[1:]
    for path in [def_path] + LEFS:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    folder = os.path.dirname(os.path.abspath(png))
    if not os.path.isdir(folder):
        fail(f"output folder {folder} does not exist")
    start = time.time()

    # Read placement and clock nets from the DEF
    print(f"Reading {def_path}")
    design, scale, die, instances, ports, nets = read_def(def_path)
    if not nets:
        fail(f"{def_path} has no net with USE CLOCK")
    print(f"Found {len(nets)} clock nets among {len(instances)} placed instances ({time.time() - start:.1f} s)")

    # Load the layout for the macro boxes and cell sizes
    print("Loading the layout with klayout for macros and cell sizes")
    layout = load_def(def_path)
    macros = macro_boxes(layout)
    sizes = {}
    for cell in layout.each_cell():
        box = cell.dbbox()
        if not box.empty():
            sizes[cell.name] = (box.width(), box.height())
    print(f"Found {len(macros)} SRAM macros ({time.time() - start:.1f} s)")

    # Count nets and loads per part
    stars = build_stars(nets, instances, ports, sizes, scale)
    counts = {key: 0 for key, *_ in PARTS}
    loads = {key: 0 for key, *_ in PARTS}
    for part, _, ends in stars:
        counts[part] += 1
        loads[part] += len(ends)
    print(f"{'part':30} {'nets':>6} {'loads':>7}")
    for key, name, _, _ in PARTS:
        print(f"{name:30} {counts[key]:6} {loads[key]:7}")

    print(f"Writing {png}")
    draw(png, design, tuple(value / scale for value in die), macros, stars, counts)
    print(f"Wrote {png} ({os.path.getsize(png) // 1024} KB, {time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
