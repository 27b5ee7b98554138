#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {"M2": 0x1f6fd0, "M3": 0x1a9850, "M4": 0xe67e00}
CUTS = {"V1": ("M2",), "V2": ("M2", "M3"), "V3": ("M3", "M4")}
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP", "VIA")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the changed top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and lane LEFs")
    parser.add_argument("--nets", help="file with one changed net a line")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--splice", help="splice list, whose 'replace NAME' lines name the changed nets")
    parser.add_argument("--mark", action="append", default=[], metavar="INSTANCE=LABEL",
                        help="cell to outline, labelled with its name when no label is given")
    parser.add_argument("--spares", action="store_true", help="outline the free spare cells and their groups")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the changed wiring")
    parser.add_argument("--detail", type=float, default=5.0, help="side in um of the square enlarged at the first mark")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    return parser.parse_args()


def plain(name):
    return str(name or "").replace("\\", "")


def net_cells(def_file, nets):
    cells, net, section = {}, None, False
    for line in open(def_file):
        if line.startswith(("NETS ", "END NETS")):
            section = line.startswith("NETS ")
        elif section and line.lstrip().startswith("- "):
            net = plain(line.split()[1]) if plain(line.split()[1]) in nets else None
        if section and net:
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line.split("+")[0])
            cells[net] = cells.get(net, []) + [plain(name) for name in pins]
            net = None if "+" in line or ";" in line else net
    return cells


def read_layout(def_file, lefs):
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.dbu = 0.001
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.net_property_name = "net"
    config.produce_labels = config.produce_lef_labels = False
    config.special_routing_datatype, config.pins_datatype = 1, 2
    config.lef_pins_datatype, config.obstructions_datatype = 5, 6
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    args = arguments()
    nets = args.net + (open(args.nets).read().split() if args.nets else [])
    nets += [line.split()[1] for line in open(args.splice) if line.startswith("replace ")] if args.splice else []
    nets = [plain(net) for net in nets]
    marks = {plain(item.split("=", 1)[0]): plain(item.split("=", 1)[-1]) for item in args.mark}
    connections = net_cells(args.def_file, set(nets))
    if not nets or set(nets) - set(connections):
        sys.exit(f"{args.def_file}: no net {' '.join(sorted(set(nets) - set(connections))) or 'given'}")
    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()
              if layout.get_info(index).datatype == 0}

    # CHANGED WIRING
    wires = {metal: db.Region() for metal in WIRE_COLOURS}
    drawn = {net: db.Region() for net in nets}
    for metal in WIRE_COLOURS:
        for shape in top.shapes(layers[metal]).each():
            if plain(shape.property("net")) in drawn:
                wires[metal].insert(shape.polygon)
                drawn[plain(shape.property("net"))].insert(shape.polygon)
    cuts = db.Region()
    reach = sum((region.bbox() for region in wires.values()), db.Box())
    for cut, metals in CUTS.items():
        region = db.Region(top.begin_shapes_rec_touching(layers[cut], reach))
        for metal in metals:
            region = region.interacting(wires[metal])
        cuts += region

    # CELLS
    # A changed net left without wiring (a tie whose load moved) is drawn through its cells.
    cells = {plain(instance.property("name")): instance for instance in top.each_inst()
             if not instance.cell.name.startswith(SKIPPED_CELLS) and not instance.cell.is_ghost_cell()}
    loose = {net: [cells[name].bbox() for name in connections[net] if name in cells]
             for net in nets if drawn[net].is_empty()}
    empty = set(marks) - set(cells) | {net for net, boxes in loose.items() if not boxes}
    if empty:
        sys.exit(f"{args.def_file}: nothing to draw for {' '.join(sorted(empty))}")
    outlined = [cells[name].bbox() for name in marks] + [box for boxes in loose.values() for box in boxes]
    window = sum([region.bbox() for region in drawn.values()] + outlined, db.Box())
    window = window.enlarged(round(args.margin * 1000))

    # The detail square around the first mark is enlarged in a column right of the window.
    side = min(window.width(), window.height() // 2)
    pixel = (window.width() + side * 21 // 20) / (args.width - 20)
    centre = (outlined[:len(marks)] + [polygon.bbox() for region in drawn.values() for polygon in region.each()]
              + outlined)[0].center()
    detail = db.Box(centre, centre).enlarged(round(args.detail * 500))
    inset = db.Box(window.right + side // 20, window.top - side, window.right + side * 21 // 20, window.top)
    zoom = db.ICplxTrans(side / detail.width(), 0, False, inset.p1 - detail.p1 * (side / detail.width()))

    # DRAWING LAYERS
    names = ["CELLS", "MACROS", "GROUPS", "SPARES", "M2.CHANGED", "M3.CHANGED", "M4.CHANGED", "CUTS", "MARKED",
             "FRAMES", "TEXTS"]
    drawing = {name: layout.layer(db.LayerInfo(300 + index, 0, name)) for index, name in enumerate(names)}
    groups = {}
    for name, instance in cells.items():
        kind = "CELLS" if "_ASAP7_" in instance.cell.name else "MACROS"
        if kind == "CELLS" and args.spares and name.startswith("SPARE_") and name not in marks:
            kind, group = "SPARES", name.split("_")[1]
            groups[group] = groups.get(group, db.Box()) + instance.bbox().enlarged(round(3 * pixel))
        if instance.bbox().touches(window) and name not in marks:
            top.shapes(drawing[kind]).insert(instance.bbox())
    groups = {group: box for group, box in groups.items() if box.touches(window)}
    for box in outlined:
        top.shapes(drawing["MARKED"]).insert(box)
    for box in groups.values():
        top.shapes(drawing["GROUPS"]).insert(box)
    for metal, region in wires.items():
        top.shapes(drawing[f"{metal}.CHANGED"]).insert(region)
    picture = layout.create_cell("PICTURE")
    picture.insert(db.CellInstArray(layout.clip(top.cell_index(), window), db.Trans()))
    picture.insert(db.CellInstArray(layout.clip(top.cell_index(), detail), zoom))

    def text(point, string, halign=db.HAlign.HAlignLeft):
        label = db.Text(string, db.Trans(point), round(11 * pixel), 0)
        label.halign, label.valign = halign, db.VAlign.VAlignCenter
        picture.shapes(drawing["TEXTS"]).insert(label)

    # LABELS AND CUTS
    # Cut squares and labels keep one size in the window and in the detail, so they are
    # placed in the picture after the zoom. A label takes the first spot beside its point
    # that covers no changed wiring, cut, marked cell or other label.
    labels, blocked = [], db.Region()
    for source, transform in ((window, db.ICplxTrans()), (detail, zoom)):
        shown = sum(wires.values(), db.Region(top.shapes(drawing["MARKED"])))
        blocked += (shown & db.Region(source)).transformed(transform)
        for polygon in cuts.each():
            if source.contains(polygon.bbox().center()):
                box = db.Box(polygon.bbox().center(), polygon.bbox().center())
                box = box.transformed(transform).enlarged(round(3 * pixel))
                picture.shapes(drawing["CUTS"]).insert(box)
                blocked.insert(box)
        points = [(db.Point(cells[name].bbox().right, cells[name].bbox().top), label) for name, label in marks.items()]
        points += [(db.Point(box.right, box.bottom), f"{net} (no wiring)")
                   for net, boxes in loose.items() for box in boxes]
        for net, region in drawn.items():
            hull = [point for polygon in (region & db.Region(source)).each() for point in polygon.each_point_hull()]
            points += [(max(hull, key=lambda point: point.distance(centre)), net)] if hull else []
        points += [(db.Point(box.left, box.top), f"spare group {group}") for group, box in groups.items()]
        if source == window:
            points = [(point, string) for point, string in points
                      if string in marks.values() or not detail.contains(point)]
        labels += [(transform * point, string, transform * source) for point, string in points
                   if source.contains(point)]
    for point, string, view_box in labels:
        width = round(8 * pixel * len(string))
        spots = [(direction, rise) for rise in (0, 14, -14, 28, -28, 42, -42) for direction in (1, -1)]
        for direction, rise in spots + [(1, 0)]:
            left = point.x + round(6 * pixel) if direction > 0 else point.x - round(6 * pixel) - width
            box = db.Box(left, point.y + round((rise - 7) * pixel), left + width, point.y + round((rise + 7) * pixel))
            if box.inside(view_box) and blocked.interacting(db.Region(box)).is_empty():
                break
        blocked.insert(box)
        if direction > 0:
            text(db.Point(box.left, box.center().y), string)
        else:
            text(db.Point(box.right, box.center().y), string, db.HAlign.HAlignRight)
    for name, instance in cells.items():
        visible = instance.bbox() & window
        if "_ASAP7_" not in instance.cell.name and not visible.empty() and visible.width() > 150 * pixel:
            parts = name.split(".")
            while len(parts) > 1 and len(".".join(parts)) * 8 * pixel > visible.width() * 1.5:
                parts.pop(0)
            text(db.Point(visible.left + round(6 * pixel), visible.center().y), ".".join(parts))

    # LEGEND AND SCALE
    picture.shapes(drawing["FRAMES"]).insert(inset)
    picture.shapes(drawing["FRAMES"]).insert(detail & window)
    row = round(18 * pixel)
    subject = next(iter(marks.values()), "a changed net")
    text(db.Point(inset.left, inset.bottom - row * 2), f"{args.detail:g} um square around {subject}")
    entries = [("M2.CHANGED", "M2 wiring"), ("M3.CHANGED", "M3 wiring"), ("M4.CHANGED", "M4 wiring"),
               ("CUTS", "V1 to V3 cut"), ("MARKED", "marked cell"), ("MACROS", "macro")]
    entries += [("SPARES", "free spare"), ("GROUPS", "spare group")] if args.spares else []
    for index, (layer, string) in enumerate(entries):
        y = inset.bottom - row * (index + 4)
        picture.shapes(drawing[layer]).insert(db.Box(inset.left, y - row // 3, inset.left + row * 2, y + row // 3))
        text(db.Point(inset.left + row * 3, y), string)
    bar = next(length for length in (1, 2, 5, 10, 20, 50, 100) if length * 1000 >= window.width() / 5)
    y = inset.bottom - row * (len(entries) + 5)
    picture.shapes(drawing["CUTS"]).insert(db.Box(inset.left, y, inset.left + bar * 1000, y + round(4 * pixel)))
    text(db.Point(inset.left, y - row), f"{bar} um")

    # RENDERING
    # The text layer's frame is white because the viewer marks each text origin in it.
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-font", "0")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.select_cell(picture.cell_index(), 0)
    view.clear_layers()
    styles = [(layers[metal], 0xe6e6ee, 0, 1) for metal in WIRE_COLOURS]
    styles += [(drawing["CELLS"], 0xd4d4d4, 1, 1), (drawing["MACROS"], 0xc08a2d, 1, 2),
               (drawing["GROUPS"], 0x60a060, 1, 1), (drawing["SPARES"], 0x40a040, 1, 1)]
    styles += [(drawing[f"{metal}.CHANGED"], colour, 0, 3) for metal, colour in WIRE_COLOURS.items()]
    styles += [(drawing["CUTS"], 0x000000, 1, 1), (drawing["MARKED"], 0xd01030, 1, 3),
               (drawing["FRAMES"], 0x808080, 1, 1), (drawing["TEXTS"], 0xffffff, 1, 1)]
    for layer, colour, stipple, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern, properties.width = stipple, width
        properties.line_style = 2 if layer == drawing["GROUPS"] else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = (window + inset + db.Box(inset.left, y - row * 2, inset.right, inset.bottom)).enlarged(round(10 * pixel))
    view.zoom_box(frame.to_dtype(layout.dbu))
    view.save_image(args.png, args.width, round(args.width * frame.height() / frame.width()))
    print(f"{args.png}: {len(nets)} nets, {cuts.count()} cuts, {len(marks)} marked cells, "
          f"window {window.to_dtype(layout.dbu)} um")


if __name__ == "__main__":
    main()
