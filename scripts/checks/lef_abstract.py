#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

CHECK = "LEF abstract"

# SUPPLY PINS
# The supply pin layers come from the specification and the power grid scripts. The lane's
# supply pins are its M5 straps (specification, Power grid and IR drop). The top carries
# power on M8 and M9 (specification, Floorplan), and the chip's grid may land on either, so
# the top's abstract must give both as pins.
SUPPLY_LAYERS = {"fme_lane": ("M5",), "fme_top": ("M8", "M9")}
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, -1, -1, 0),
    "FE": (0, 1, 1, 0),
}
SKIPPED_NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                       "PROPERTY", "VOLTAGE", "WIDTH", "SPACING", "XTALK"}
SKIPPED_SECTIONS = {"COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES",
                    "STYLES", "SLOTS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
PARSED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"}


class Unreadable(Exception):
    pass


def read_text(path, what):
    if not Path(path).is_file():
        raise Unreadable(f"missing input {path} ({what})")
    return Path(path).read_text(errors="replace")


def canonical(name, busbits):
    """A name with its escapes removed and its bus bit characters as [ and ]."""
    opening, closing = busbits
    characters = []
    escaped = False
    for character in name:
        if escaped:
            characters.append(character)
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == opening:
            characters.append("[")
        elif character == closing:
            characters.append("]")
        else:
            characters.append(character)
    return "".join(characters)


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def covered(target, rects):
    """True where the union of rects covers the target rectangle."""
    x0, y0, x1, y1 = target
    edges = sorted({x0, x1} | {edge for rect in rects for edge in (rect[0], rect[2]) if x0 < edge < x1})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y1:
            return False
    return True


# LEF
class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"]+', text) if not token.startswith("#")]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path}: ends inside a statement")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def block_end(self, name):
        if self.next() != name:
            raise Unreadable(f"{self.path}: END without {name}")


class Units:
    """LEF microns to the DEF's database units, refusing a value off that grid."""

    def __init__(self, per_micron, path):
        self.per_micron = per_micron
        self.path = path

    def __call__(self, text):
        try:
            value = Decimal(text) * self.per_micron
        except InvalidOperation:
            raise Unreadable(f"{self.path}: {text} is not a number")
        if value != value.to_integral_value():
            raise Unreadable(f"{self.path}: {text} um is off the DEF's {self.per_micron} units a micron")
        return int(value)


def read_geometry(tokens, to_dbu, owner):
    """LAYER and RECT statements up to END, as {layer: [rect]}."""
    shapes = {}
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
            shapes.setdefault(layer, [])
        elif word == "RECT":
            if words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f"{tokens.path}: {owner}: RECT {' '.join(words)} unparsed")
            shapes[layer].append(normal(*map(to_dbu, words)))
        elif word not in ("WIDTH", "CLASS"):
            raise Unreadable(f"{tokens.path}: {owner}: unparsed statement {word} {' '.join(words)}")


def read_pin(tokens, name, to_dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.block_end(name)
            return pin
        if word == "PORT":
            for layer, rects in read_geometry(tokens, to_dbu, f"PIN {name}").items():
                pin["shapes"].setdefault(layer, []).extend(rects)
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = words[0]
        elif not (word.startswith("ANTENNA") or word in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                         "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")):
            raise Unreadable(f"{tokens.path}: PIN {name}: unparsed statement {word}")


def read_abstract(path, per_micron):
    tokens = Tokens(read_text(path, "LEF abstract"), path)
    to_dbu = Units(per_micron, path)
    busbits = "[]"
    macros = {}
    while (word := tokens.peek()) is not None:
        tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}, "busbits": busbits}
            macros[name] = macro
            while (word := tokens.next()) != "END":
                if word == "PIN":
                    pin_name = tokens.next()
                    macro["pins"][pin_name] = read_pin(tokens, pin_name, to_dbu)
                elif word == "OBS":
                    for layer, rects in read_geometry(tokens, to_dbu, f"MACRO {name} OBS").items():
                        macro["obstructions"].setdefault(layer, []).extend(rects)
                else:
                    words = tokens.statement()
                    if word == "SIZE" and len(words) == 3 and words[1] == "BY":
                        macro["size"] = (to_dbu(words[0]), to_dbu(words[2]))
                    elif word == "ORIGIN" and len(words) == 2:
                        macro["origin"] = (to_dbu(words[0]), to_dbu(words[1]))
                    elif word not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                        raise Unreadable(f"{path}: MACRO {name}: unparsed statement {word}")
            tokens.block_end(name)
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.block_end("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.block_end("PROPERTYDEFINITIONS")
        elif word == "END":
            tokens.block_end("LIBRARY")
        else:
            words = tokens.statement()
            if word == "BUSBITCHARS":
                busbits = words[0].strip('"')
            elif word not in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
                raise Unreadable(f"{path}: unparsed statement {word}")
    return macros


def read_technology(path):
    """Routing layers with their default widths in microns, and the fixed vias' shapes."""
    tokens = Tokens(read_text(path, "technology LEF"), path)
    layers = {}
    vias = {}
    while (word := tokens.peek()) is not None:
        tokens.next()
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next() != "END":
                tokens.statement()
            tokens.block_end(word)
        elif word in ("LAYER", "VIA", "VIARULE", "SITE"):
            name = tokens.next()
            while tokens.peek() in ("DEFAULT", "Default", "GENERATE"):
                tokens.next()
            kind = width = layer = None
            shapes = {}
            while (inner := tokens.next()) != "END":
                words = tokens.statement()
                if word == "LAYER" and inner == "TYPE":
                    kind = words[0]
                elif word == "LAYER" and inner == "WIDTH" and len(words) == 1:
                    width = Decimal(words[0])
                elif word == "VIA" and inner == "LAYER":
                    layer = words[0]
                elif word == "VIA" and inner == "RECT":
                    shapes.setdefault(layer, []).append(tuple(Decimal(value) for value in words[-4:]))
            tokens.block_end(name)
            if word == "LAYER" and kind == "ROUTING":
                layers[name] = width
            elif word == "VIA":
                vias[name] = shapes
        elif word == "END":
            tokens.block_end("LIBRARY")
        else:
            tokens.statement()
    if not layers:
        raise Unreadable(f"{path}: no routing layer")
    return layers, vias


# DEF
def def_tokens(line):
    items = re.findall(r'"[^"]*"|[^\s"]+', line) if '"' in line else line.split()
    for item in items:
        if item != ";" and item.endswith(";") and not item.endswith("\\;"):
            yield item[:-1]
            yield ";"
        else:
            yield item


def def_statements(path):
    """(section, words) for each statement, with the sections that the check does not read passed over."""
    if not Path(path).is_file():
        raise Unreadable(f"missing input {path} (final DEF)")
    section = None
    skipping = False
    words = []
    with open(path, errors="replace") as lines:
        for line in lines:
            if skipping:
                if line.split()[:2] == ["END", section]:
                    skipping = False
                    section = None
                continue
            for item in def_tokens(line):
                words.append(item)
                if words[0] == "END" and len(words) == 2:
                    yield section, words
                    section = None
                    words = []
                elif item == ";":
                    if section is None and words[0] in SKIPPED_SECTIONS | PARSED_SECTIONS:
                        section = words[0]
                        skipping = section in SKIPPED_SECTIONS
                    yield section, words
                    words = []
                    if skipping:
                        break
            if section is None and words == ["PROPERTYDEFINITIONS"]:
                section = words[0]
                skipping = True
                words = []
    if words:
        raise Unreadable(f"{path}: ends inside a statement ({' '.join(words[:6])})")


class Layout:
    def __init__(self, path, level, layers, tech_vias):
        self.path = path
        self.level = level
        self.routing_layers = layers
        self.tech_vias = tech_vias
        self.design = None
        self.per_micron = None
        self.die = None
        self.busbits = "[]"
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.counts = {}
        self.entries = {}
        self.wiring = {}
        self.supply_wires = {}
        self.supply_layers = set(SUPPLY_LAYERS[level])
        self.seen = set()
        for section, words in def_statements(path):
            self.statement(section, words)
        for name in ("DESIGN", "UNITS", "DIEAREA", "PINS", "SPECIALNETS", "NETS", "END DESIGN"):
            if name not in self.seen:
                raise Unreadable(f"{path}: no {name}")
        for name, count in self.counts.items():
            if self.entries[name] != count:
                raise Unreadable(f"{path}: {name} announces {count} entries and holds {self.entries[name]}")

    def fail(self, text):
        raise Unreadable(f"{self.path}: {text}")

    def statement(self, section, words):
        head = words[0]
        if head == "END":
            if section is not None and words[1] != section:
                self.fail(f"{section} ends with END {words[1]}")
            self.seen.add(f"END {words[1]}")
            return
        if section is None:
            self.seen.add(head)
            self.header(words)
            return
        if head == section:
            self.seen.add(head)
            if section in PARSED_SECTIONS:
                if len(words) != 3:
                    self.fail(f"unparsed statement {' '.join(words)}")
                self.counts[section] = int(words[1])
                self.entries[section] = 0
            return
        if head != "-":
            self.fail(f"{section}: unparsed statement {' '.join(words[:6])}")
        self.entries[section] += 1
        if section == "VIAS":
            self.via(words)
        elif section == "NONDEFAULTRULES":
            self.rule(words)
        elif section == "PINS":
            self.pin(words)
        else:
            self.net(words, section == "SPECIALNETS")

    # HEADER
    def header(self, words):
        head = words[0]
        if head == "DESIGN":
            self.design = words[1]
        elif head == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                self.fail(f"unparsed statement {' '.join(words)}")
            self.per_micron = int(words[3])
        elif head == "BUSBITCHARS":
            self.busbits = words[1].strip('"')
        elif head == "DIEAREA":
            points = [item for item in words[1:-1] if item not in "()"]
            if len(points) != 4:
                self.fail(f"DIEAREA is not a rectangle: {' '.join(words)}")
            self.die = normal(*map(int, points))

    # VIAS
    def via(self, words):
        name = words[1]
        shapes = {}
        options = self.options(words[2:-1])
        if "POLYGON" in options:
            self.fail(f"VIAS: via {name} has polygons, which the check does not read")
        if "VIARULE" in options:
            cut_width, cut_height = map(int, options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            spacing_x, spacing_y = map(int, options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, options["ENCLOSURE"])
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
            half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
            half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes.setdefault(layer, []).append((x - half_width - enclose_x, y - half_height - enclose_y,
                                                     x + half_width + enclose_x, y + half_height + enclose_y))
        elif "RECT" in options:
            for layer, *points in options["RECT"]:
                values = [int(item) for item in points if item not in "()"]
                shapes.setdefault(layer, []).append(normal(*values))
        else:
            self.fail(f"VIAS: via {name} unparsed")
        self.vias[name] = shapes

    def options(self, words):
        """'+ KEY values' groups; RECT and POLYGON may repeat."""
        options = {}
        key = None
        for item in words:
            if item == "+":
                key = None
                continue
            if key is None:
                key = item
                if key in ("RECT", "POLYGON"):
                    options.setdefault(key, []).append([])
                else:
                    options[key] = []
                continue
            (options[key][-1] if key in ("RECT", "POLYGON") else options[key]).append(item)
        return options

    # NONDEFAULTRULES
    def rule(self, words):
        widths = {}
        for index, item in enumerate(words):
            if item == "LAYER" and words[index - 1] == "+" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    # PINS
    def pin(self, words):
        name = words[1]
        pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                self.fail(f"PINS: pin {name}: unparsed {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "PORT" or port is None and key in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if key == "PORT":
                continue
            if key == "NET":
                pin["net"] = words[index]
                index += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = words[index]
                index += 1
                if words[index] == "TRISTATE":
                    pin["direction"] += " TRISTATE"
                    index += 1
            elif key == "USE":
                pin["use"] = words[index]
                index += 1
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = words[index:index + 8]
                if values[0] != "(" or values[3:5] != [")", "("] or values[7] != ")":
                    self.fail(f"PINS: pin {name}: LAYER {layer} unparsed")
                port["shapes"].append((layer, normal(*map(int, values[1:3] + values[5:7]))))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                    self.fail(f"PINS: pin {name}: {key} unparsed")
                port["place"] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                index += 5
            elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                self.fail(f"PINS: pin {name}: unparsed + {key}")
        placed = []
        for port in pin["ports"]:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                self.fail(f"PINS: pin {name} has shapes and no placement")
            x, y, orientation = port["place"]
            a, b, c, d = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                placed.append((layer, normal(x + a * x0 + b * y0, y + c * x0 + d * y0,
                                             x + a * x1 + b * y1, y + c * x1 + d * y1)))
        pin["shapes"] = placed
        key = canonical(name, self.busbits)
        if key in self.pins:
            self.fail(f"PINS: pin {name} given twice")
        self.pins[key] = pin

    # NETS AND SPECIALNETS
    def net(self, words, special):
        name = words[1]
        index = 2
        while words[index] in ("(", "MUSTJOIN"):
            if words[index] == "MUSTJOIN":
                index += 1
            index = words.index(")", index) + 1
        rule = None
        for position in range(index, len(words) - 1):
            if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
                rule = words[position + 2]
                if rule not in self.rules:
                    self.fail(f"net {name}: unknown rule {rule}")
        while words[index] != ";":
            if words[index] != "+":
                self.fail(f"net {name}: unparsed {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.path_wiring(words, index, name, special, rule)
            elif key == "SHIELD":
                index = self.path_wiring(words, index + 1, name, False, None)
            elif special and key == "RECT":
                layer = words[index]
                values = [int(item) for item in words[index + 1:index + 7] if item not in "()"]
                self.add_shape(name, layer, normal(*values), special)
                index += 7
            elif special and key == "POLYGON":
                layer = words[index]
                end = index + 1
                while words[end] not in ("+", ";"):
                    end += 1
                values = [int(item) for item in words[index + 1:end] if item not in "()"]
                xs, ys = values[0::2], values[1::2]
                self.add_wiring(layer, (min(xs), min(ys), max(xs), max(ys)))
                index = end
            elif key == "NONDEFAULTRULE" or key in SKIPPED_NET_OPTIONS:
                depth = 0
                while depth or words[index] not in ("+", ";"):
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
            else:
                self.fail(f"net {name}: unparsed + {key}")

    def path_wiring(self, words, index, name, special, rule):
        """One ROUTED (or FIXED, COVER, SHIELD) group with its NEW parts. Returns the index after it."""
        while True:
            layer = words[index]
            index += 1
            if layer not in self.routing_layers:
                self.fail(f"net {name}: wiring on {layer}, which is not a routing layer")
            if special:
                width = int(words[index])
                index += 1
            else:
                width = self.default_width(layer, rule)
            while True:
                if words[index] in ("TAPER",):
                    width = self.default_width(layer, None)
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE", "MASK"):
                    if words[index] == "TAPERRULE":
                        width = self.default_width(layer, words[index + 1])
                    index += 2
                elif words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    break
            last = None
            while True:
                item = words[index]
                if item == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                        self.fail(f"net {name}: point {' '.join(values)} unparsed")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else (0 if special else width / 2)
                    point = (x, y, extension)
                    if last is not None:
                        self.add_segment(name, layer, last, point, width, special)
                    last = point
                    index = close + 1
                elif item == "VIRTUAL":
                    close = words.index(")", index)
                    values = words[index + 2:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y, 0)
                    index = close + 1
                elif item == "MASK":
                    index += 2
                elif item == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.fail(f"net {name}: RECT unparsed")
                    x0, y0, x1, y1 = map(int, words[index + 2:index + 6])
                    self.add_shape(name, layer, normal(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1),
                                   special)
                    index += 7
                elif item == "NEW":
                    index += 1
                    break
                elif item in ("+", ";"):
                    return index
                elif item in self.vias or item in self.tech_vias:
                    if last is None:
                        self.fail(f"net {name}: via {item} without a point")
                    index = self.place_via(words, index, name, layer, last)
                    other = [via_layer for via_layer in self.via_shapes(item) if via_layer in self.routing_layers
                             and via_layer != layer]
                    if len(other) == 1:
                        layer = other[0]
                else:
                    self.fail(f"net {name}: unparsed {item} in the wiring on {layer}")

    def default_width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        width = self.routing_layers[layer]
        if width is None:
            self.fail(f"layer {layer} has no default width in the technology LEF")
        return int(width * self.per_micron)

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        return {layer: [tuple(float(value * self.per_micron) for value in rect) for rect in rects]
                for layer, rects in self.tech_vias[name].items()}

    def place_via(self, words, index, name, layer, point):
        via = words[index]
        index += 1
        orientation = "N"
        if words[index] in ORIENTATIONS:
            orientation = words[index]
            index += 1
        count_x = count_y = 1
        step_x = step_y = 0
        if words[index] == "DO":
            count_x, count_y, step_x, step_y = (int(words[index + 1]), int(words[index + 3]),
                                                int(words[index + 6]), int(words[index + 7]))
            index += 8
        a, b, c, d = ORIENTATIONS[orientation]
        for via_layer, rects in self.via_shapes(via).items():
            if via_layer not in self.routing_layers:
                continue
            for x0, y0, x1, y1 in rects:
                box = normal(a * x0 + b * y0, c * x0 + d * y0, a * x1 + b * y1, c * x1 + d * y1)
                self.add_wiring(via_layer, (point[0] + box[0], point[1] + box[1],
                                            point[0] + box[2] + (count_x - 1) * step_x,
                                            point[1] + box[3] + (count_y - 1) * step_y))
        return index

    def add_segment(self, name, layer, start, end, width, special):
        half = width / 2
        if start[1] == end[1]:
            low, high = sorted((start, end))
            rect = (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            rect = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        else:
            rect = normal(start[0], start[1], end[0], end[1])
            rect = (rect[0] - half, rect[1] - half, rect[2] + half, rect[3] + half)
        self.add_shape(name, layer, rect, special)

    def add_shape(self, name, layer, rect, special):
        self.add_wiring(layer, rect)
        if special and layer in self.supply_layers:
            self.supply_wires.setdefault((name, layer), []).append(rect)

    def add_wiring(self, layer, rect):
        box = self.wiring.get(layer)
        if box is None:
            self.wiring[layer] = list(rect)
        else:
            box[0] = min(box[0], rect[0])
            box[1] = min(box[1], rect[1])
            box[2] = max(box[2], rect[2])
            box[3] = max(box[3], rect[3])


# COMPARISON
class Misses:
    shown = 12

    def __init__(self, level):
        self.level = level
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.kinds.values())

    def report(self):
        for kind, texts in self.kinds.items():
            for text in texts[:self.shown]:
                print(f"miss: {self.level} {text}")
            if len(texts) > self.shown:
                print(f"miss: {self.level} {kind}: {len(texts) - self.shown} more")


def um(value):
    return f"{value / 1000:.3f}"


def box_text(rect):
    return "(" + " ".join(um(value) for value in rect) + ")"


def compare(level, macro, layout, misses):
    figures = {}

    # SIZE AND NAME
    if macro["name"] != level or layout.design != level:
        misses.add("name", f"macro {macro['name']} and DEF design {layout.design}, not the level's name")
    x0, y0, x1, y1 = layout.die
    if (x0, y0) != (0, 0):
        misses.add("size", f"DIEAREA starts at {um(x0)} {um(y0)}, not at 0 0")
    if macro["origin"] != (0, 0):
        misses.add("size", f"ORIGIN {um(macro['origin'][0])} {um(macro['origin'][1])}, not 0 0")
    if macro["size"] is None:
        misses.add("size", "no SIZE")
    elif macro["size"] != (x1 - x0, y1 - y0):
        misses.add("size", f"SIZE {um(macro['size'][0])} BY {um(macro['size'][1])} against the DEF's die "
                           f"{um(x1 - x0)} BY {um(y1 - y0)}")

    # SIGNAL PINS
    abstract_pins = {}
    for name, pin in macro["pins"].items():
        key = canonical(name, macro["busbits"])
        if key in abstract_pins:
            misses.add("pins", f"pin {name} given twice")
        abstract_pins[key] = pin
    signal = {key for key, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    abstract_signal = {key for key, pin in abstract_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for key in sorted(signal - abstract_signal):
        misses.add("pins", f"pin {key} of the DEF is missing from the LEF")
    for key in sorted(abstract_signal - signal):
        misses.add("pins", f"pin {key} of the LEF is not a signal pin of the DEF")
    for key in sorted(signal & abstract_signal):
        placed = layout.pins[key]
        pin = abstract_pins[key]
        if placed["direction"] != pin["direction"]:
            misses.add("pins", f"pin {key}: DIRECTION {pin['direction']} in the LEF, {placed['direction']} in the DEF")
        expected = sorted(set(placed["shapes"]))
        found = sorted({(layer, rect) for layer, rects in pin["shapes"].items() for rect in rects})
        if expected != found:
            misses.add("pins", f"pin {key}: LEF " + ", ".join(f"{layer} {box_text(rect)}" for layer, rect in found)
                       + " against DEF " + ", ".join(f"{layer} {box_text(rect)}" for layer, rect in expected))
    figures["pins"] = len(signal & abstract_signal)

    # OBSTRUCTIONS
    routing = [layer for layer in layout.routing_layers if layer in layout.wiring]
    whole_die = 0
    details = []
    for layer in routing:
        box = tuple(layout.wiring[layer])
        rects = macro["obstructions"].get(layer, [])
        if not rects:
            misses.add("obstructions", f"{layer}: no obstruction in the LEF, and the level routes on it over "
                                       f"{box_text(box)}")
        elif not covered(box, rects):
            misses.add("obstructions", f"{layer}: the obstructions do not cover the wiring {box_text(box)}")
        whole = bool(rects) and covered(layout.die, rects)
        whole_die += whole
        details.append(f"    {layer}: wiring {box_text(box)}, {len(rects)} obstruction{'' if len(rects) == 1 else 's'}"
                       f"{', the whole die' if whole else ''}")
    figures["layers"] = routing
    figures["details"] = details
    figures["whole_die"] = whole_die

    # SUPPLY PINS
    layers = SUPPLY_LAYERS[level]
    rectangles = 0
    for net, use in SUPPLY_USE.items():
        pin = abstract_pins.get(net)
        if pin is None:
            misses.add("supply", f"no pin {net} in the LEF")
            continue
        if pin["use"] != use:
            misses.add("supply", f"pin {net} has USE {pin['use']}, not {use}")
        placed = [shape for key, item in layout.pins.items() if item["net"] == net for shape in item["shapes"]]
        for layer in layers:
            rects = pin["shapes"].get(layer, [])
            if not rects:
                in_layout = sum(1 for shape_layer, _ in placed if shape_layer == layer)
                misses.add("supply", f"pin {net} has no rectangle on {layer} in the LEF "
                                     f"(the DEF has {in_layout} {net} pin shapes on {layer})")
                continue
            shapes = layout.supply_wires.get((net, layer), []) + [rect for shape_layer, rect in placed
                                                                 if shape_layer == layer]
            for rect in rects:
                rectangles += 1
                if not any(contains(shape, rect) for shape in shapes):
                    misses.add("supply", f"pin {net} {layer} {box_text(rect)} lies on no {net} special wire or "
                                         "pin shape of the DEF")
            for shape_layer, rect in placed:
                if shape_layer == layer and rect not in rects:
                    misses.add("supply", f"{net} pin shape {layer} {box_text(rect)} of the DEF is missing "
                                         "from the LEF")
        for layer in pin["shapes"]:
            if layer not in layers:
                misses.add("supply", f"pin {net} has rectangles on {layer}, which is not a supply pin layer of "
                                     f"{level} ({' '.join(layers)})")
    for key, pin in abstract_pins.items():
        if pin["use"] in ("POWER", "GROUND") and key not in SUPPLY_USE:
            misses.add("supply", f"pin {key} with USE {pin['use']} is not a supply of the level")
    figures["supply"] = rectangles
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold a level's LEF abstract to its final DEF.")
    parser.add_argument("--level", required=True, choices=sorted(SUPPLY_LAYERS))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        layers, tech_vias = read_technology(arguments.tech_lef)
        layout = Layout(arguments.layout, level, layers, tech_vias)
        macros = read_abstract(arguments.lef, layout.per_micron)
        if list(macros) != [level]:
            raise Unreadable(f"{arguments.lef}: macros {' '.join(macros) or 'none'}, not {level} alone")
        misses = Misses(level)
        figures = compare(level, macros[level], layout, misses)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        reason = error if isinstance(error, Unreadable) else f"{type(error).__name__} {error}"
        print(f"FAIL {CHECK} {level}: {reason}")
        return 1

    print(f"{CHECK} {level}: {arguments.lef} against {arguments.layout}")
    print(f"{CHECK} {level}: routing on {' '.join(figures['layers'])}, obstructions over the whole die on "
          f"{figures['whole_die']} of them")
    for line in figures["details"]:
        print(line)
    misses.report()
    summary = (f"{figures['pins']} signal pins compared, {len(figures['layers'])} routing layers, "
               f"{figures['supply']} power rectangles on {' '.join(SUPPLY_LAYERS[level])}")
    if misses.count():
        print(f"FAIL {CHECK} {level}: {misses.count()} miss{'' if misses.count() == 1 else 'es'}, {summary}")
        return 1
    print(f"PASS {CHECK} {level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
