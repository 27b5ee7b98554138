#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

CHECK = "masks"
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


class Unreadable(Exception):
    pass


# LAYER NAMES
# The technology file's LEF/DEF map holds the names that the flow writes with. The
# layer properties file that it names also covers the cell library's own layers and
# fills in every pair that the map lacks.
def read_layer_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[1].lower()]
        else:
            name = " ".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_layer_map(path):
    path = Path(path)
    if path.suffix == ".lyp":
        return read_layer_properties(path)
    if path.suffix != ".lyt":
        raise Unreadable(f"layer map {path} is neither a technology (.lyt) nor a layer properties (.lyp) file")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read technology {path}: {error}")
    properties = root.findtext("layer-properties_file")
    pairs = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", root.findtext("reader-options/lefdef/layer-map") or "")
    if not properties or not pairs:
        raise Unreadable(f"technology {path} names no layer properties file or holds no LEF/DEF layer map")
    names = read_layer_properties(path.parent / properties)
    names.update({(int(layer), int(datatype)): name for name, layer, datatype in pairs})
    return names


# STREAMS
class Stream:
    def __init__(self, path, top_name):
        if not Path(path).is_file():
            raise Unreadable(f"missing stream {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read stream {path}: {error}")
        if not self.layout.has_cell(top_name):
            tops = " ".join(cell.name for cell in self.layout.top_cells()) or "none"
            raise Unreadable(f"stream {path} has no cell {top_name} (top cells: {tops})")
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        wanted = {self.top.cell_index()} | set(self.top.called_cells())
        self.cells = [index for index in self.layout.each_cell_top_down() if index in wanted]
        self.summarize()
        if not self.flat_shapes and not self.flat_texts:
            raise Unreadable(f"stream {path}: {top_name} holds no shapes")

    def summarize(self):
        # local shapes and instances
        self.digests = {}
        self.shape_counts = Counter()
        self.text_counts = Counter()
        self.instances = {}
        for index in self.cells:
            cell = self.layout.cell(index)
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                if shapes.is_empty():
                    continue
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                self.shape_counts[(index, key)] = shapes.size() - texts
                self.text_counts[(index, key)] = texts
                listing = "\n".join(sorted(str(shape) for shape in shapes.each()))
                self.digests[(index, key)] = hashlib.sha256(listing.encode()).hexdigest()
            self.instances[index] = [
                (instance.cell_index, instance.cell_inst.size(),
                 (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                  instance.na, instance.nb))
                for instance in cell.each_inst()]

        # layers below each cell
        self.occupied = {}
        for index in reversed(self.cells):
            occupied = {key for key in self.layers if (index, key) in self.digests}
            for child, _, _ in self.instances[index]:
                occupied |= self.occupied[child]
            self.occupied[index] = occupied

        # flat counts
        placed = Counter({self.top.cell_index(): 1})
        for index in self.cells:
            for child, size, _ in self.instances[index]:
                placed[child] += placed[index] * size
        self.flat_shapes = Counter()
        self.flat_texts = Counter()
        for (index, key), count in self.shape_counts.items():
            self.flat_shapes[key] += placed[index] * count
        for (index, key), count in self.text_counts.items():
            self.flat_texts[key] += placed[index] * count

    def placements(self, index, key):
        return sorted(placement for child, _, placement in self.instances[index] if key in self.occupied[child])

    def region(self, key, store):
        if key not in self.layers:
            return db.Region()
        return db.Region(self.top.begin_shapes_rec(self.layers[key]), store)

    def texts(self, key):
        if key not in self.layers:
            return Counter()
        texts = db.Texts(self.top.begin_shapes_rec(self.layers[key]))
        return Counter((text.string, text.x, text.y) for text in texts.each())


# SAME HIERARCHY
# Where both streams hold the same cells with the same local shapes on a layer and the
# same placements of every cell that reaches that layer, the flat shapes and so the
# masks are equal without an XOR.
def same_hierarchy(before, after, key):
    known = {}

    def same(name):
        if name not in known:
            first = before.layout.cell(name)
            second = after.layout.cell(name)
            if not first or not second:
                known[name] = False
                return False
            first, second = first.cell_index(), second.cell_index()
            placements = before.placements(first, key)
            known[name] = before.digests.get((first, key)) == after.digests.get((second, key)) \
                and placements == after.placements(second, key) \
                and all(same(child) for child in {placement[0] for placement in placements})
        return known[name]

    return same(before.top.name)


# COMPARISON
def compare(before, after, key, store, dbu):
    figures = {"xor_area": 0.0, "xor_pieces": 0, "text_changes": 0, "window": ""}
    difference = before.region(key, store) ^ after.region(key, store)
    if not difference.is_empty():
        box = difference.bbox()
        figures["xor_area"] = difference.area() * dbu * dbu
        figures["xor_pieces"] = difference.count()
        figures["window"] = f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"
    if before.flat_texts[key] or after.flat_texts[key]:
        first = before.texts(key)
        second = after.texts(key)
        figures["text_changes"] = sum(((first - second) + (second - first)).values())
    return figures


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}{'es' if noun.endswith('s') else 's'}"


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose masks differ between two streams of a top.")
    parser.add_argument("--before", required=True, help="stream of the released top")
    parser.add_argument("--after", required=True, help="stream of the changed top")
    parser.add_argument("--allow", nargs="+", default=[],
                        help="names of the pairs that the change may alter (M2 is the drawing, M2.PIN its pins)")
    parser.add_argument("--layer-map", required=True, help="the kit's technology (.lyt) or layer properties (.lyp)")
    parser.add_argument("--out", required=True, help="table of every layer/datatype pair, as CSV")
    parser.add_argument("--top", default="fme_top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--xor-every-layer", action="store_true",
                        help="XOR every layer, also where both hierarchies are the same")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    allowed = {name for word in arguments.allow for name in word.split(",") if name}

    try:
        names = read_layer_map(arguments.layer_map)
        unknown = sorted(allowed - set(names.values()))
        if unknown:
            raise Unreadable(f"allowed layer {' '.join(unknown)} has no entry in {arguments.layer_map}")
        before = Stream(arguments.before, arguments.top)
        after = Stream(arguments.after, arguments.top)
        if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
            raise Unreadable(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
    except Unreadable as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    dbu = before.layout.dbu
    print(f"{CHECK}: before {arguments.before}, {len(before.cells)} cells")
    print(f"{CHECK}: after {arguments.after}, {len(after.cells)} cells")
    print(f"{CHECK}: {len(names)} layer names from {arguments.layer_map}, allowed to differ: "
          f"{' '.join(sorted(allowed)) or 'none'}")
    print(f"{CHECK}: read in {time.time() - started:.0f} s")

    # LAYERS
    # Labels are no part of a mask, so a layer's texts are compared on their own, by
    # string and position. A moved, renamed, added or removed text is a difference of
    # its layer/datatype pair.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(set(before.layers) | set(after.layers)):
        name = names.get(key, "")
        hierarchical = not arguments.xor_every_layer and same_hierarchy(before, after, key)
        if hierarchical:
            figures = {"xor_area": 0.0, "xor_pieces": 0, "text_changes": 0, "window": ""}
        else:
            figures = compare(before, after, key, store, dbu)
        differs = figures["xor_pieces"] > 0 or figures["text_changes"] > 0
        rows.append({
            "layer": name,
            "gds": f"{key[0]}/{key[1]}",
            "shapes_before": before.flat_shapes[key],
            "shapes_after": after.flat_shapes[key],
            "texts_before": before.flat_texts[key],
            "texts_after": after.flat_texts[key],
            "compared": "hierarchy" if hierarchical else "xor",
            "differs": "yes" if differs else "no",
            "xor_area_um2": f"{figures['xor_area']:.6f}",
            "xor_pieces": figures["xor_pieces"],
            "text_changes": figures["text_changes"],
            "xor_window_um": figures["window"],
            "allowed": "yes" if name in allowed else "no",
        })

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]) if rows else ["layer", "gds"])
        writer.writeheader()
        writer.writerows(rows)

    # VERDICT
    misses = []
    for row in rows:
        label = f"{row['layer'] or 'unnamed'} {row['gds']}"
        if not row["layer"]:
            misses.append(f"{label} has no name in {arguments.layer_map}")
        if row["differs"] == "no":
            continue
        window = f" within ({row['xor_window_um']}) um" if row["xor_window_um"] else ""
        print(f"differs: {label}: XOR {row['xor_area_um2']} um2 in {plural(row['xor_pieces'], 'piece')}"
              f"{window}, {plural(row['text_changes'], 'text change')}, shapes {row['shapes_before']} -> "
              f"{row['shapes_after']}, {'allowed' if row['allowed'] == 'yes' else 'not allowed'}")
        if row["allowed"] == "no":
            misses.append(f"{label} differs and is not allowed")
    compared = sum(1 for row in rows if row["compared"] == "xor")
    differing = [f"{row['layer'] or 'unnamed'} {row['gds']}" for row in rows if row["differs"] == "yes"]
    print(f"{CHECK}: {len(rows)} layer/datatype pairs, {compared} compared by XOR, "
          f"{len(rows) - compared} the same hierarchy in both streams, in {time.time() - started:.0f} s")
    print(f"{CHECK}: table {arguments.out}")
    for miss in misses:
        print(f"miss: {CHECK}: {miss}")
    if misses:
        print(f"FAIL {CHECK}: {plural(len(misses), 'miss')}, {plural(len(differing), 'pair')} differing"
              f"{' (' + ', '.join(differing) + ')' if differing else ''}")
        return 1
    if differing:
        print(f"PASS {CHECK}: {plural(len(differing), 'pair')} differing, all allowed ({', '.join(differing)})")
    else:
        print(f"PASS {CHECK}: no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
