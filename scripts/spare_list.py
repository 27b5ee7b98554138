#!/usr/bin/env python3
"""Spare cell list of the hand-off.

Reads the final DEF of each level and writes one row for every spare cell (a cell whose
name starts with SPARE_ and that is not one of the groups' tie cells): the level, the
cell's name in the level and under the top (the lane's spares stand once in each lane
instance), its group, master, type, place and orientation in the level's coordinates,
placement status, and the tie net of each input pin with the tie cell that drives it.
A later metal-only change finds the spares by these names (get_cells SPARE_*).

The list is not written, and the script fails, when a level's DEF has no spare cells,
a spare is not FIXED, an input pin of its master (from the cell LEFs) is on no net or on
a net that no SPARE_ tie cell drives, an output is on a net, its master is in no LEF, or
a line of a component or net entry that names a spare cannot be read.

In a level named by --used, a metal-only change may have joined spares to design nets.
A spare whose output is on a net is then listed as used, with the net of every pin, and
its inputs may be on design nets or still on their tie net (a NOR2 with one input left
tied low is an inverter). Such a level still fails on a floating input, on a spare whose
inputs reach design nets while its output is on no net (a load that does nothing), on an
output that shares its net with a tie cell or another spare's output, or that drives a
net with no other pin, and on a level that has no used spare at all, since that is not
the changed layout. The lists gain the columns used and outputs only with --used.
"""
import argparse
import csv
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);?\s*$")
PLACE = re.compile(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^SPARE_g(\d+)_(.+)_(\d+)$")
TIE_NAME = re.compile(r"^SPARE_g(\d+)_tie(\d+)$")


def fail(message):
    print(f"FAIL spare list: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Input and output pin names of every macro in the LEFs."""
    pins = {}
    macro = pin = None
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {"INPUT": set(), "OUTPUT": set()}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    direction = words[1].rstrip(";")
                    if direction in pins[macro]:
                        pins[macro][direction].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_def(path):
    """Units, the components and the nets' pins of one DEF."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                entry = [text]
            elif entry:
                entry.append(text)
            else:
                continue
            if not text.endswith(";"):
                continue
            whole = " ".join(entry)
            entry = []
            if section == "components":
                match = COMPONENT.match(whole)
                if not match:
                    fail(f"{path}: unread component line: {whole[:120]}")
                name, master, rest = match.groups()
                if not name.startswith("SPARE_"):
                    continue
                place = PLACE.search(rest)
                if not place:
                    fail(f"{path}: no place for {name}: {whole[:120]}")
                components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)),
                                    place.group(4))
            else:
                head = whole[2:].split(None, 1)
                if not head:
                    fail(f"{path}: unread net line: {whole[:120]}")
                net = head[0]
                body = whole.split("+", 1)[0]
                pins = PIN.findall(body[len(net) + 2:])
                if any(inst.startswith("SPARE_") for inst, _ in pins):
                    nets[net] = pins
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    return units, components, nets


def spare_rows(level, path, instances, masters, may_use):
    units, components, nets = read_def(path)
    spares = {name: value for name, value in components.items() if not TIE_NAME.match(name)}
    ties = {name for name in components if TIE_NAME.match(name)}
    if not spares:
        fail(f"{path}: no spare cells (no component named SPARE_g<n>_<type>_<i>) in {level}")
    pin_net = {}
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in ties]
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = (net, drivers)
    rows = []
    for name in sorted(spares, key=lambda n: (int(SPARE_NAME.match(n).group(1)) if SPARE_NAME.match(n) else -1, n)):
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{path}: spare {name} does not follow SPARE_g<group>_<type>_<n>")
        master, status, x, y, orient = spares[name]
        if status != "FIXED":
            fail(f"{path}: spare {name} is {status}, not FIXED")
        if master not in masters:
            fail(f"{path}: the master {master} of spare {name} is in no LEF given")
        inputs = []
        joined = []
        for pin in sorted(masters[master]["INPUT"]):
            if (name, pin) not in pin_net:
                fail(f"{path}: input {pin} of spare {name} is on no net")
            net, drivers = pin_net[(name, pin)]
            if len(drivers) == 1:
                inputs.append(f"{pin}:{net}<{drivers[0]}")
            elif may_use and not drivers:
                inputs.append(f"{pin}:{net}")
                joined.append(pin)
            else:
                fail(f"{path}: input {pin} of spare {name} is on net {net}, which no single SPARE_ tie cell drives")

        outputs = []
        for pin in sorted(masters[master]["OUTPUT"]):
            if (name, pin) not in pin_net:
                continue
            net, drivers = pin_net[(name, pin)]
            if not may_use:
                fail(f"{path}: the output {pin} of spare {name} is on net {net}")
            if drivers:
                fail(f"{path}: the output {pin} of spare {name} is on net {net}, which the tie cell {drivers[0]} drives")
            others = [(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
            if not others:
                fail(f"{path}: the output {pin} of spare {name} drives net {net}, which has no other pin")
            rivals = [f"{inst} {other}" for inst, other in others
                      if inst in spares and other in masters.get(spares[inst][0], {}).get("OUTPUT", ())]
            if rivals:
                fail(f"{path}: the output {pin} of spare {name} shares net {net} with the output {rivals[0]}")
            outputs.append(f"{pin}:{net}")
        if not inputs:
            fail(f"{path}: spare {name} has no input pins in its LEF")
        if joined and not outputs:
            fail(f"{path}: spare {name} has {' '.join(joined)} on design nets but its output on no net")
        under = ";".join(f"{instance}/{name}" for instance in instances) if instances else name
        rows.append({
            "level": level,
            "name": name,
            "under_top": under,
            "group": match.group(1),
            "type": match.group(2),
            "master": master,
            "x_um": f"{x / units:.3f}",
            "y_um": f"{y / units:.3f}",
            "orient": orient,
            "status": status,
            "inputs": " ".join(inputs),
            "used": "yes" if outputs else "no",
            "outputs": " ".join(outputs),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level's final DEF")
    parser.add_argument("--under", action="append", default=[], metavar="LEVEL=INSTANCE",
                        help="an instance of the level under the top, once for each")
    parser.add_argument("--lef", action="append", required=True, help="a cell LEF")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL",
                        help="a level whose spares a metal-only change may have joined to design nets")
    parser.add_argument("--out", required=True, help="the CSV to write")
    args = parser.parse_args()

    masters = read_lefs(args.lef)

    instances = {}
    for entry in args.under:
        level, _, instance = entry.partition("=")
        instances.setdefault(level, []).append(instance)
    levels = [entry.partition("=")[0] for entry in args.level]
    for level in args.used:
        if level not in levels:
            fail(f"--used names {level}, which no --level gives")

    rows = []
    counts = []
    used = []
    for entry in args.level:
        level, _, path = entry.partition("=")
        level_rows = spare_rows(level, path, instances.get(level, []), masters, level in args.used)
        rows += level_rows
        groups = {row["group"] for row in level_rows}
        counts.append(f"{level} {len(level_rows)} spares in {len(groups)} groups")
        level_used = [row["name"] for row in level_rows if row["used"] == "yes"]
        if level in args.used and not level_used:
            fail(f"{path}: no spare of {level} is joined to a design net")
        used += [f"{level} {name}" for name in level_used]

    fields = ["level", "name", "under_top", "group", "type", "master", "x_um", "y_um", "orient", "status",
              "inputs"]
    if args.used:
        fields = fields[:-1] + ["used", "inputs", "outputs"]
    with open(args.out, "w", newline="") as handle:
        handle.write("# Spare cells of the hand-off (written by scripts/spare_list.py from the final DEFs);"
                     " places in each level's own coordinates\n")
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    print(f"PASS spare list: {', '.join(counts)}{', used ' + ', '.join(used) if args.used else ''}, in {args.out}")


if __name__ == "__main__":
    main()
