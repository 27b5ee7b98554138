#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

CHECK = "LEF drop-in"
SUPPLY_USES = ("POWER", "GROUND")
PIN_STATEMENTS = ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY")
MACRO_STATEMENTS = ("SITE", "PROPERTY", "EEQ", "SOURCE")


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path):
        if not Path(path).is_file():
            raise Unreadable(f"missing input {path}")
        text = Path(path).read_text(errors="replace")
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

    def skip_block(self, name):
        while self.next() != "END":
            self.statement()
        if name is not None and self.next() != name:
            raise Unreadable(f"{self.path}: END without {name}")

    def number(self, text):
        try:
            return Decimal(text)
        except InvalidOperation:
            raise Unreadable(f"{self.path}: {text} is not a number")


def canonical(name, busbits):
    opening, closing = busbits
    return name.replace("\\", "").replace(opening, "[").replace(closing, "]")


# LEF MACROS
def read_port(tokens, owner):
    shapes = []
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f"{tokens.path}: {owner}: RECT {' '.join(words)} unparsed")
            x0, y0, x1, y1 = (tokens.number(word) for word in words)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif word not in ("WIDTH", "CLASS"):
            raise Unreadable(f"{tokens.path}: {owner}: unparsed statement {word} {' '.join(words)}")
    return shapes


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            pin["shapes"].update(read_port(tokens, f"PIN {name}"))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = words[0]
        elif not (word.startswith("ANTENNA") or word in PIN_STATEMENTS):
            raise Unreadable(f"{tokens.path}: PIN {name}: unparsed statement {word}")
    if tokens.next() != name:
        raise Unreadable(f"{tokens.path}: END without {name}")
    return pin


def read_macro(tokens, name, busbits):
    macro = {"class": None, "size": None, "origin": None, "foreign": None, "symmetry": None, "pins": {}}
    while (word := tokens.next()) != "END":
        if word == "PIN":
            pin_name = tokens.next()
            key = canonical(pin_name, busbits)
            if key in macro["pins"]:
                raise Unreadable(f"{tokens.path}: MACRO {name}: pin {pin_name} given twice")
            macro["pins"][key] = read_pin(tokens, pin_name)
        elif word == "OBS":
            tokens.skip_block(None)
        else:
            words = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
                macro["size"] = (tokens.number(words[0]), tokens.number(words[2]))
            elif word == "ORIGIN" and len(words) == 2:
                macro["origin"] = tuple(tokens.number(word) for word in words)
            elif word == "FOREIGN" and len(words) in (1, 3, 4):
                points = tuple(tokens.number(word) for word in words[1:3])
                macro["foreign"] = (words[0], points, words[3:])
            elif word == "SYMMETRY":
                macro["symmetry"] = frozenset(words)
            elif word not in MACRO_STATEMENTS:
                raise Unreadable(f"{tokens.path}: MACRO {name}: unparsed statement {word} {' '.join(words)}")
    if tokens.next() != name:
        raise Unreadable(f"{tokens.path}: END without {name}")
    if macro["size"] is None:
        raise Unreadable(f"{tokens.path}: MACRO {name} has no SIZE")
    return macro


def read_library(path, wanted):
    tokens = Tokens(path)
    busbits = "[]"
    found = None
    while (word := tokens.peek()) is not None:
        tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macro = read_macro(tokens, name, busbits)
            if name == wanted:
                found = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                raise Unreadable(f"{path}: END without LIBRARY")
        else:
            words = tokens.statement()
            if word == "BUSBITCHARS":
                busbits = words[0].strip('"')
            elif word not in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
                raise Unreadable(f"{path}: unparsed statement {word}")
    if found is None:
        raise Unreadable(f"{path}: no MACRO {wanted}")
    return found


# COMPARISON
def text(value):
    if value is None:
        return "none"
    if isinstance(value, Decimal):
        return f"{value.normalize():f}"
    if isinstance(value, frozenset):
        return " ".join(sorted(value))
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value if item != [])
    if isinstance(value, list):
        return " ".join(value)
    return str(value)


def shapes_text(shapes):
    return ", ".join(f"{layer} ({text(rect)})" for layer, rect in sorted(shapes.elements()))


def compare_pin(name, pin, reference, supply, misses):
    for field in ("direction", "use"):
        if pin[field] != reference[field]:
            misses.append(f"pin {name}: {field.upper()} {text(pin[field])} against {text(reference[field])} "
                          "in the reference")

    layers = {layer for layer, _ in pin["shapes"]}
    reference_layers = {layer for layer, _ in reference["shapes"]}
    if supply == "names" and pin["use"] in SUPPLY_USES and reference["use"] in SUPPLY_USES:
        if layers != reference_layers:
            misses.append(f"pin {name}: layers {' '.join(sorted(layers)) or 'none'} against "
                          f"{' '.join(sorted(reference_layers)) or 'none'} in the reference")
        return

    extra = pin["shapes"] - reference["shapes"]
    lacking = reference["shapes"] - pin["shapes"]
    if extra or lacking:
        parts = []
        if extra:
            parts.append(f"has {shapes_text(extra)}")
        if lacking:
            parts.append(f"lacks {shapes_text(lacking)} of the reference")
        misses.append(f"pin {name}: " + ", ".join(parts))


def compare(macro, reference, supply):
    misses = []

    # MACRO STATEMENTS
    if macro["size"] != reference["size"]:
        misses.append(f"SIZE {text(macro['size'][0])} BY {text(macro['size'][1])} against "
                      f"{text(reference['size'][0])} BY {text(reference['size'][1])} in the reference")
    for field in ("class", "origin", "foreign", "symmetry"):
        if macro[field] != reference[field]:
            misses.append(f"{field.upper()} {text(macro[field])} against {text(reference[field])} in the reference")

    # PINS
    names = set(macro["pins"])
    reference_names = set(reference["pins"])
    for name in sorted(names - reference_names):
        misses.append(f"pin {name} is not in the reference")
    for name in sorted(reference_names - names):
        misses.append(f"pin {name} of the reference is missing")
    for name in sorted(names & reference_names):
        compare_pin(name, macro["pins"][name], reference["pins"][name], supply, misses)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to another grade's abstract of the same macro.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", required=True)
    # The top's straps follow from its outline alone, so both grades give the same supply
    # shapes. The lane's pin-edge and source macro straps are placed from its SRAMs and move
    # with them, while the top's die-wide M6 straps still land on every one. Such a lane is
    # compared with --supply names.
    parser.add_argument("--supply", choices=("names", "shapes"), default="shapes",
                        help="compare the POWER and GROUND pins by name, direction, use and layers alone, "
                             "or also by their shapes")
    arguments = parser.parse_args()

    try:
        macro = read_library(arguments.lef, arguments.macro)
        reference = read_library(arguments.reference, arguments.macro)
    except (Unreadable, OSError, IndexError) as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    misses = compare(macro, reference, arguments.supply)

    print(f"{CHECK}: MACRO {arguments.macro} of {arguments.lef} against {arguments.reference}, "
          f"supply pins by {arguments.supply}")
    for miss in misses:
        print(f"miss: {arguments.macro} {miss}")
    if misses:
        print(f"FAIL {CHECK}: {arguments.macro}, {len(misses)} difference{'' if len(misses) == 1 else 's'} "
              f"from {arguments.reference}")
        return 1
    width, height = macro["size"]
    print(f"PASS {CHECK}: {arguments.macro}, {len(macro['pins'])} pins, size {text(width)} x {text(height)} um "
          f"equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
