#!/usr/bin/env python3
import argparse
import csv
import re
import sys

MACRO_INSTANCE = re.compile(r"^\s*(fakeram\w*)\s+(\\\S+|[\w.\[\]/$]+)\s*\(")
LANE_INSTANCE = re.compile(r"^\s*fme_lane\s+(\\\S+|\w+)\s*\(")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|FN|FS)\s*(?:\+.*)?$")
WINDOW_MACRO = re.compile(r"^u_window_store[./]g_macro\[(\d)\][./]u_sram[./]u_macro$")
PLANE_MACRO = re.compile(r"^u_plane_store[./]g_macro\[(\d)\][./]u_sram[./]u_macro$")
SOURCE_MACRO = "u_source_store.u_sram.u_macro"

# Mirror signs in x and y of the DEF orientations that a macro or a lane may take. No
# macro or lane is rotated by 90 degrees, so any other orientation fails.
MIRRORS = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
ORIENTATIONS = {signs: name for name, signs in MIRRORS.items()}

# CONTENTS
# Word placement of the plane store (macros m0 to m3), with r the footprint row and j
# the v row.
PLANE_CONTENTS = {
    0: ("h3, h5, W0, W3 of footprint rows 0 to 39 at 4r + n; v4 of v rows 0 to 32 at 160 + j", 193),
    1: ("h0, h6, W1 of footprint rows 0 to 39 at 3r + n; v0, v2, v5 of v rows 0 to 32 at 120 + 3j + n", 219),
    2: ("h2, h7, W2 of footprint rows 0 to 39 at 3r + n; v1, v3, v6 of v rows 0 to 32 at 120 + 3j + n", 219),
    3: ("h1, h4, h8, E of footprint rows 0 to 39 at 4r + n; v7 of v rows 0 to 32 at 160 + j", 193),
}
WORD_BITS = 64


class ListError(Exception):
    pass


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


# NETLISTS
def netlist_instances(path):
    macros = {}
    lanes = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if "fakeram" in line:
                found = MACRO_INSTANCE.match(line)
                if not found:
                    raise ListError(f"{path}:{number}: unparsed line naming an SRAM: {line.strip()}")
                macros[unescape(found.group(2))] = found.group(1)
            elif re.match(r"^\s*fme_lane\s", line):
                found = LANE_INSTANCE.match(line)
                if not found:
                    raise ListError(f"{path}:{number}: unparsed lane instance: {line.strip()}")
                lanes.append(unescape(found.group(1)))
    return macros, lanes


# LAYOUTS
def def_placements(path):
    units = None
    die = None
    placed = {}
    with open(path) as layout:
        text = layout.read()
    found = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if found:
        units = int(found.group(1))
    found = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if found:
        die = tuple(int(value) for value in found.groups())
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if units is None or die is None or section is None:
        raise ListError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or not (fields[2].startswith("fakeram") or fields[2] == "fme_lane"):
            continue
        found = COMPONENT.match(statement)
        if not found:
            raise ListError(f"{path}: unparsed or unplaced component: {statement}")
        name, master, x, y, orientation = found.groups()
        placed[unescape(name)] = (master, int(x) / units, int(y) / units, orientation)
    return placed, tuple(value / units for value in die)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text,
                                               re.MULTILINE | re.DOTALL):
            sizes[macro] = (float(width), float(height))
    return sizes


def place_in(parent, size, child, child_size):
    """Lower-left corner and orientation of a child box in its parent's frame."""
    parent_x, parent_y, parent_orientation = parent
    child_x, child_y, child_orientation = child
    mirror_x, mirror_y = MIRRORS[parent_orientation]
    x = child_x if mirror_x > 0 else size[0] - child_x - child_size[0]
    y = child_y if mirror_y > 0 else size[1] - child_y - child_size[1]
    child_x_sign, child_y_sign = MIRRORS[child_orientation]
    return parent_x + x, parent_y + y, ORIENTATIONS[(mirror_x * child_x_sign, mirror_y * child_y_sign)]


# BANKS
def window_bank(index):
    window = "AB"[index // 4]
    pair = (index // 2) % 2
    column = index % 2
    groups = ", ".join(str(group) for group in range(column, 10, 2))
    return {
        "store": "window",
        "bank": f"window {window}, pair {pair}, column {column}",
        "contents": f"window {window} rows r with r mod 2 = {pair}, 8-sample groups g = {groups}, "
                    "at 5 * floor(r / 2) + floor(g / 2)",
        "addresses": "0 to 199",
        "words": 200,
        "replaces": f"256x128 of window {window}, pair {pair}, bits {'127:64' if column else '63:0'}",
    }


def plane_bank(index):
    contents, words = PLANE_CONTENTS[index]
    pair = index // 2
    return {
        "store": "plane",
        "bank": f"m{index}, pair {pair}, column {index % 2}",
        "contents": contents,
        "addresses": f"0 to {words - 1}",
        "words": words,
        "replaces": f"256x128 of plane pair {pair} (m{2 * pair} and m{2 * pair + 1}), each macro addressed alone",
    }


def source_bank():
    return {
        "store": "source",
        "bank": "s0",
        "contents": "32x32 source block, row y columns 8k to 8k + 7 at 4y + k",
        "addresses": "0 to 127",
        "words": 128,
        "replaces": "none",
    }


def expected_macros(level):
    if level == "top":
        return {f"u_window_store.g_macro[{index}].u_sram.u_macro": ("fakeram_256x64", window_bank(index))
                for index in range(8)}
    banks = {f"u_plane_store.g_macro[{index}].u_sram.u_macro": ("fakeram_256x64", plane_bank(index))
             for index in range(4)}
    banks[SOURCE_MACRO] = ("fakeram7_128x64", source_bank())
    return banks


def canonical(name):
    """The instance name with '.' between levels, as the DEF writes it."""
    for pattern, template in ((WINDOW_MACRO, "u_window_store.g_macro[{}].u_sram.u_macro"),
                              (PLANE_MACRO, "u_plane_store.g_macro[{}].u_sram.u_macro")):
        found = pattern.match(name)
        if found:
            return template.format(found.group(1))
    return name.replace("/", ".")


# A plane pair stands in one row with the pins of its two macros facing each other, across
# the lane's read region: the left macro mirrored in x (FN or S) and the right one not
# (N or FS).
def check_plane_pairs(layout, sizes):
    for pair in range(2):
        left, right = (layout[f"u_plane_store.g_macro[{index}].u_sram.u_macro"] for index in (2 * pair, 2 * pair + 1))
        if left[2] != right[2]:
            raise ListError(f"plane pair {pair}: m{2 * pair} and m{2 * pair + 1} are not in one row")
        if left[1] + sizes[left[0]][0] > right[1]:
            raise ListError(f"plane pair {pair}: m{2 * pair} is not west of m{2 * pair + 1}")
        if MIRRORS[left[3]][0] > 0 or MIRRORS[right[3]][0] < 0:
            raise ListError(f"plane pair {pair}: the macros do not face each other ({left[3]}, {right[3]})")


def check_level(level, netlist_macros, placed):
    expected = expected_macros(level)
    netlist = {canonical(name): master for name, master in netlist_macros.items()}
    layout = {canonical(name): value for name, value in placed.items() if value[0].startswith("fakeram")}
    for name, master in list(netlist.items()) + [(name, value[0]) for name, value in layout.items()]:
        if name not in expected:
            raise ListError(f"unknown SRAM instance {name} ({master}) in the {level}")
        if master != expected[name][0]:
            raise ListError(f"{name} in the {level} is a {master}, not a {expected[name][0]}")
    for name in expected:
        if name not in netlist:
            raise ListError(f"{name} is missing from the {level}'s netlist")
        if name not in layout:
            raise ListError(f"{name} is missing from the {level}'s DEF")
    return expected, layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the SRAM macros")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        top_macros, lanes = netlist_instances(args.top_netlist)
        lane_macros, nested = netlist_instances(args.lane_netlist)
        if nested:
            raise ListError(f"{args.lane_netlist} instantiates a lane")
        if sorted(lanes) != [f"u_lane{index}" for index in range(args.lanes)]:
            raise ListError(f"the top netlist holds lanes {sorted(lanes)}, not u_lane0 to u_lane{args.lanes - 1}")
        top_placed, _ = def_placements(args.top_def)
        lane_placed, lane_die = def_placements(args.lane_def)
        if lane_die[:2] != (0, 0):
            raise ListError(f"{args.lane_def}: the die does not start at the origin")
        lane_size = lane_die[2:]
        top_banks, top_layout = check_level("top", top_macros, top_placed)
        lane_banks, lane_layout = check_level("lane", lane_macros, lane_placed)
        for lane in lanes:
            if lane not in top_placed or top_placed[lane][0] != "fme_lane":
                raise ListError(f"{lane} is missing from {args.top_def}")
        for master in {value[0] for value in expected_macros("top").values()} | \
                      {value[0] for value in expected_macros("lane").values()}:
            if master not in sizes:
                raise ListError(f"no SIZE for {master} in the LEFs given")
        check_plane_pairs(lane_layout, sizes)
    except (ListError, OSError) as error:
        sys.exit(f"FAIL memory list: {error}")

    rows = []
    for name, (master, bank) in top_banks.items():
        _, x, y, orientation = top_layout[name]
        rows.append(dict(level="fme_top", instance=name, macro=master, **bank,
                         x_um=x, y_um=y, orientation=orientation, engine_x_um=x, engine_y_um=y,
                         engine_orientation=orientation))
    for lane in sorted(lanes):
        _, lane_x, lane_y, lane_orientation = top_placed[lane]
        for name, (master, bank) in lane_banks.items():
            _, x, y, orientation = lane_layout[name]
            engine_x, engine_y, engine_orientation = place_in((lane_x, lane_y, lane_orientation), lane_size,
                                                              (x, y, orientation), sizes[master])
            rows.append(dict(level=f"fme_lane ({lane})", instance=f"{lane}/{name}", macro=master, **bank,
                             x_um=x, y_um=y, orientation=orientation, engine_x_um=engine_x,
                             engine_y_um=engine_y, engine_orientation=engine_orientation))

    columns = ["level", "instance", "macro", "store", "bank", "contents", "addresses", "words", "bits",
               "replaces", "x_um", "y_um", "orientation", "engine_x_um", "engine_y_um", "engine_orientation"]
    with open(args.out, "w", newline="") as listing:
        writer = csv.DictWriter(listing, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            row["bits"] = row["words"] * WORD_BITS
            for key in ("x_um", "y_um", "engine_x_um", "engine_y_um"):
                row[key] = f"{row[key]:.3f}"
            writer.writerow(row)

    counts = {}
    for row in rows:
        counts[row["macro"]] = counts.get(row["macro"], 0) + 1
    print(f"PASS memory list: {len(rows)} macros ({', '.join(f'{count} {macro}' for macro, count in sorted(counts.items()))}) "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
