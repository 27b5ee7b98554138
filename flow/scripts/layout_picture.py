#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x5b8f4e, 0x4f7fbf, 0xb5563c, 0x8a5fb0, 0x2f9c95, 0xc08a2d, 0x9c4f7a, 0x6b6b6b]
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--routing", nargs="*", default=[], help="signal routing layers to draw")
    parser.add_argument("--unit", action="append", default=[], metavar="INSTANCE=LABEL",
                        help="colour and label the cells under this top-level instance")
    return parser.parse_args()


def read_layout(def_file, lefs):
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.dbu = 0.001
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.produce_labels = False
    config.produce_lef_labels = False
    config.special_routing_suffix = ".POWER"
    config.special_routing_datatype = 1
    config.pins_datatype = 2
    config.lef_pins_suffix = ".LEFPIN"
    config.lef_pins_datatype = 5
    config.obstructions_datatype = 6
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    args = arguments()
    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()
    units = dict(item.split("=", 1) for item in args.unit)

    # OUTLINES BY KIND
    # Standard cells are far below a pixel, so each group is drawn as the area of its
    # cells closed over 1 um rather than cell by cell.
    die = layout.layer(200, 0, "DIE")
    blocks = layout.layer(201, 0, "BLOCKS")
    macros = layout.layer(202, 0, "MACROS")
    labels = layout.layer(203, 0, "LABELS")
    unit_layers = {name: layout.layer(210 + index, 0, name) for index, name in enumerate(list(units) + ["other"])}
    unit_cells = {name: db.Region() for name in unit_layers}
    block_count = macro_count = cell_count = 0
    for instance in top.each_inst():
        master = instance.cell
        if master.is_ghost_cell() or master.bbox().empty():
            continue
        name = str(instance.property("name") or "").replace("\\", "")
        if master.name == top.name or master.name.startswith(SKIPPED_CELLS) or master.name.startswith("VIA"):
            continue
        box = instance.bbox()
        if master.name.startswith("fakeram"):
            top.shapes(macros).insert(box)
            macro_count += 1
        elif "_ASAP7_" in master.name:
            unit = name.split(".")[0].split("/")[0]
            unit_cells[unit if unit in units else "other"].insert(box)
            cell_count += 1
        else:
            top.shapes(blocks).insert(box)
            top.shapes(labels).insert(db.Text(name, db.Trans(box.center())))
            block_count += 1
    if macro_count == 0 or cell_count == 0:
        sys.exit(f"{args.def_file}: {macro_count} macros and {cell_count} cells found, nothing to draw")
    top.shapes(die).insert(top.bbox())
    for unit, region in unit_cells.items():
        top.shapes(unit_layers[unit]).insert(region.sized(1000).merged().sized(-1000))
        if unit in units and not region.is_empty():
            centres = [polygon.bbox().center() for polygon in region.each()]
            x = sum(point.x for point in centres) // len(centres)
            y = sum(point.y for point in centres) // len(centres)
            top.shapes(labels).insert(db.Text(units[unit], db.Trans(db.Point(x, y))))

    # DRAWING ORDER
    # Power routing is left out, because the M8 and M9 mesh and the straps below it would
    # cover the floorplan.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()

    def draw(layer, colour, stipple):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)

    draw(die, 0x000000, 1)
    draw(blocks, 0xd9e6f2, 0)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name in args.routing and info.datatype == 0:
            draw(layer, 0x8080b0 if args.routing.index(info.name) % 2 == 0 else 0xb08080, 1)
    for index, unit in enumerate(unit_layers):
        if unit == "other":
            draw(unit_layers[unit], 0xd0d0d0 if units else 0x5b8f4e, 0)
        else:
            draw(unit_layers[unit], UNIT_COLOURS[index % len(UNIT_COLOURS)], 0)
    draw(macros, 0xe0a040, 0)
    draw(labels, 0x000000, 1)

    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} pixels, {block_count} blocks, {macro_count} macros, {cell_count} cells")


if __name__ == "__main__":
    main()
