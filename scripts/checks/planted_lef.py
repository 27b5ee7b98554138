#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def routing_tracks(path):
    """Preferred direction and track pitch of each routing layer."""
    tracks = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+(\S+)", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING", body, re.M) and direction and pitch:
            tracks[match.group(1)] = (direction.group(1), Decimal(pitch.group(1)))
    return tracks


def annotate(lines):
    """The pin, the OBS flag and the layer that each line of the abstract lies in, and each pin's USE."""
    context = []
    uses = {}
    pin = None
    obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            layer = None
        elif words[:1] == ["OBS"]:
            obstruction = True
            layer = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["USE"] and pin:
            uses[pin] = words[1]
        context.append((pin, obstruction, layer))
        if words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words == ["END"] and obstruction:
            obstruction = False
    return context, uses


def move_pin(lines, context, uses, tracks, wanted):
    name = wanted or next(pin for pin, use in uses.items() if use == "SIGNAL")
    moved = []
    note = None
    for line, (pin, _, layer) in zip(lines, context):
        match = RECT.match(line)
        if pin == name and match:
            direction, pitch = tracks[layer]
            # A pin moves along its edge, across the layer's preferred direction.
            shift_x, shift_y = (0, pitch) if direction == "HORIZONTAL" else (pitch, 0)
            x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
            line = (f"{match.group(1)}{x0 + shift_x} {y0 + shift_y} {x1 + shift_x} {y1 + shift_y}"
                    f"{match.group(6)}")
            note = f"pin {name} moved one {layer} track ({pitch} um) in {'y' if shift_y else 'x'}"
        moved.append(line)
    return moved, note


def rename_pin(lines, uses, wanted):
    name = wanted or next(pin for pin, use in uses.items() if use == "SIGNAL")
    base, bit = re.match(r"^(.*?)(\[\d+\])?$", name).groups()
    renamed = f"{base}_renamed{bit or ''}"
    changed = [re.sub(rf"^(\s*(?:PIN|END)\s+){re.escape(name)}(\s*)$", rf"\g<1>{renamed}\g<2>", line)
               for line in lines]
    return changed, f"pin {name} renamed {renamed}"


def shape(line):
    return line.split()[:1] in (["LAYER"], ["RECT"], ["POLYGON"])


def drop_obstruction(lines, context, layer):
    kept = [line for line, (_, obstruction, line_layer) in zip(lines, context)
            if not (obstruction and line_layer == layer and shape(line))]
    return kept, f"OBS on {layer} removed"


def drop_supply(lines, context, layer):
    kept = [line for line, (pin, _, line_layer) in zip(lines, context)
            if not (pin in ("VDD", "VSS") and line_layer == layer and shape(line))]
    return kept, f"VDD and VSS shapes on {layer} removed"


def main():
    parser = argparse.ArgumentParser(description="Write copies of a LEF abstract, each with one planted fault.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", help="signal pin to move and to rename, by default the first in the abstract")
    parser.add_argument("--obstruction-layer", default="M3")
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.lef).read_text().splitlines(keepends=True)
    macro = next(line.split()[1] for line in lines if line.startswith("MACRO "))
    context, uses = annotate(lines)
    tracks = routing_tracks(arguments.tech_lef)
    plants = {
        "pin_moved": move_pin(lines, context, uses, tracks, arguments.pin),
        "pin_renamed": rename_pin(lines, uses, arguments.pin),
        "obstruction_dropped": drop_obstruction(lines, context, arguments.obstruction_layer),
        "supply_dropped": drop_supply(lines, context, arguments.supply_layer),
    }

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for plant, (changed, note) in plants.items():
        if changed == lines or note is None:
            print(f"{macro} {plant}: nothing to change in {arguments.lef}")
            return 1
        path = out / f"{macro}_{plant}.lef"
        path.write_text("".join(changed))
        print(f"{path}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
