#!/usr/bin/env python3
# Layout and congestion pictures

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
WIDTH = 1000

# Congestion bins in percent of capacity, with their colours
BINS = [(0, 50, "#2c7bb6"), (50, 70, "#abd9e9"), (70, 90, "#fdae61"), (90, 100, "#f46d43"), (100, 1e9, "#a50026")]


def load_def(path):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def macro_boxes(layout):
    top = layout.top_cell()
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            boxes.append(instance.dbbox())
    return boxes


def show(view, layout_index, layer, colour, fill=True, visible=True):
    props = lay.LayerPropertiesNode()
    props.source_layer = layer.layer
    props.source_datatype = layer.datatype
    props.source_cellview = layout_index
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.visible = visible
    view.insert_layer(view.end_layers(), props)


def save(view, layout, path):
    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(path, WIDTH, height)
    print(f"Wrote {path}")


def layout_picture(def_path, png):
    source = load_def(def_path)
    top = source.top_cell()

    # Redraw the layout as boxes: standard cells but fill, macros, keep-outs and pins
    layout = db.Layout()
    layout.dbu = 0.001
    picture = layout.create_cell("placement")
    cells = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    keepouts = layout.layer(3, 0)
    pins = layout.layer(4, 0)
    outline = layout.layer(5, 0)
    spares = layout.layer(6, 0)
    modules = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            picture.shapes(macros).insert(instance.dbbox())
        elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
            picture.shapes(cells).insert(instance.dbbox())
            instance_name = str(instance.property(1) or "")
            if instance_name.startswith("spare_m") and "sdfrbpq" not in instance_name:
                module = instance_name.split("_")[1]
                modules[module] = modules.get(module, db.DBox()) + instance.dbbox()

    # Mark each spare module by a box 12 um wider than its cells
    for box in modules.values():
        picture.shapes(spares).insert(box.enlarged(12, 12))
    if modules:
        print(f"Marked {len(modules)} spare modules")
    for info in source.layer_infos():
        name = info.name or ""
        if name == "PLACEMENT_BLK":
            target = keepouts
        elif name.endswith(".PIN"):
            target = pins
        else:
            continue
        for shape in top.shapes(source.layer(info)).each():
            if shape.is_box() or shape.is_polygon():
                picture.shapes(target).insert(shape.dbbox())
    picture.shapes(outline).insert(top.dbbox())

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.clear_layers()
    show(view, index, db.LayerInfo(3, 0), "#f0e0c0")
    show(view, index, db.LayerInfo(2, 0), "#9a9a9a")
    show(view, index, db.LayerInfo(1, 0), "#1f4e79")
    show(view, index, db.LayerInfo(4, 0), "#d62728")
    show(view, index, db.LayerInfo(6, 0), "#ff9900")
    show(view, index, db.LayerInfo(5, 0), "#000000", fill=False)
    save(view, layout, png)


def congestion_picture(def_path, csv_path, png):
    macros = macro_boxes(load_def(def_path))

    # Draw each global-route cell on the layer of its congestion bin
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    macro_layer = layout.layer(100, 0)
    worst = 0.0
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            value = float(row["value (%)"])
            worst = max(worst, value)
            box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            for index, (low, high, _) in enumerate(BINS):
                if low <= value < high:
                    top.shapes(layers[index]).insert(box)
    for box in macros:
        top.shapes(macro_layer).insert(box)
    print(f"Worst global-route cell: {worst:.1f}% of capacity")

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.clear_layers()
    for layer_index, (_, _, colour) in zip(range(len(BINS)), BINS):
        show(view, index, db.LayerInfo(layer_index + 1, 0), colour)
    show(view, index, db.LayerInfo(100, 0), "#9a9a9a")
    save(view, layout, png)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: picture.py DEF OUT_DIR [CONGESTION.csv]")
    def_path, out_dir = sys.argv[1:3]
    paths = [def_path] + sys.argv[3:]
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"picture.py: {path} does not exist")
    layout_picture(def_path, os.path.join(out_dir, "layout.png"))
    if len(sys.argv) == 4:
        congestion_picture(def_path, sys.argv[3], os.path.join(out_dir, "congestion.png"))


if __name__ == "__main__":
    main()
