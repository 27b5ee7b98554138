#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, name):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{name}:{line}: unreadable text {text[position:position + 20]!r}")
        word = match.group()
        if not (word[0].isspace() or word.startswith(("/*", "//", "\\"))):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise CheckError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise CheckError(f"{path}:{line}: unexpected {word!r}")
            following, _ = take()
            if following == ":":
                parts = []
                while True:
                    part, part_line = take()
                    if part == ";":
                        break
                    if part in "(){}:,":
                        raise CheckError(f"{path}:{part_line}: unexpected {part!r} in {word}")
                    parts.append(value(part))
                group.attributes[word] = " ".join(parts)
            elif following == "(":
                arguments = []
                while True:
                    part, part_line = take()
                    if part == ")":
                        break
                    if part != ",":
                        arguments.append(value(part))
                ending, ending_line = take()
                if ending == "{":
                    child = Group(word, arguments)
                    statements(child)
                    group.groups.append(child)
                elif ending == ";":
                    group.attributes[word] = arguments
                else:
                    raise CheckError(f"{path}:{ending_line}: expected '{{' or ';' after {word}(...)")
            else:
                raise CheckError(f"{path}:{line}: {word} is followed by {following!r}")

    word, _ = take()
    if word != "library":
        raise CheckError(f"{path}: does not start with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [value(name)])
    statements(library)
    if index != len(stream):
        raise CheckError(f"{path}:{stream[index][1]}: text after the library group")
    return library


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item != ""]


class Table:
    def __init__(self, group, templates):
        template = group.arguments[0] if group.arguments else "scalar"
        variables = []
        axes = []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"table template {template} is not defined")
            variables, axes = templates[template]
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.attributes:
                axes = list(axes)
                axes[number - 1] = numbers(group.attributes[key][0])
        rows = [numbers(row) for row in group.attributes.get("values", [])]
        if not rows:
            raise CheckError(f"table {group.kind} has no values")
        self.variables = variables
        self.axes = axes
        self.rows = rows
        if len(axes) == 0:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise CheckError(f"scalar table {group.kind} holds {sum(map(len, rows))} values")
        elif len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0]):
                raise CheckError(f"table {group.kind} does not fit its index")
        elif len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise CheckError(f"table {group.kind} does not fit its indices")

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    # Outside the index the end segment is extended, as the timers do.
    right = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[right - 1], axis[right]
    y0, y1 = values[right - 1], values[right]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
        axes = [numbers(template.attributes[f"index_{n}"][0]) for n in (1, 2, 3) if f"index_{n}" in template.attributes]
        templates[template.arguments[0]] = (variables, axes)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path}: units are not ps and fF")
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: holds {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        pins[pin.arguments[0]] = pin
    return pins, templates


# MODEL ARCS
TABLES = {
    "setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "rising_edge": ("output", {"cell_rise": "rise", "cell_fall": "fall"}),
    "min_clock_tree_path": ("tree", {"cell_rise": "rise", "cell_fall": "fall"}),
    "max_clock_tree_path": ("tree", {"cell_rise": "rise", "cell_fall": "fall"}),
}
NOT_COMPARED = {"min_pulse_width", "minimum_period"}


def model_arcs(pins, templates):
    arcs = []
    skipped = []
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in NOT_COMPARED:
                skipped.append(f"{name} {kind}")
                continue
            if kind not in TABLES:
                raise CheckError(f"{name} has a {kind} arc from {related or 'no pin'}, which the check cannot match")
            figure, tables = TABLES[kind]
            if figure == "output":
                delay = "min" if "sdf_cond" in timing.attributes else "max"
            elif figure == "tree":
                delay = kind.split("_")[0]
                related = name
            else:
                delay = ""
            for group in timing.groups:
                if group.kind in tables:
                    arcs.append((figure, name, related, delay, tables[group.kind], Table(group, templates)))
                elif not group.kind.endswith("_transition"):
                    raise CheckError(f"{name} {kind} holds a {group.kind} table, which the check cannot match")
    return arcs, skipped


# TIMER FIGURES
def read_figures(path):
    figures = {}
    timed = {}
    slews = {}
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "timed":
                timed[fields[2]] = fields[3]
            elif fields[0] in ("untimed", "block"):
                pass
            elif fields[0] in ("setup", "hold"):
                figures[(fields[0], fields[1], fields[2], "", fields[3])] = (float(fields[4]), fields[5])
            elif fields[0] == "output":
                figures[("output", fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), fields[6])
            elif fields[0] == "tree":
                figures[("tree", fields[1], fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
            elif fields[0] == "slew":
                slews[fields[1]] = dict(zip(("min_rise", "max_rise", "min_fall", "max_fall"), map(float, fields[2:6])))
            elif fields[0] == "load":
                loads[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
    return figures, timed, slews, loads


# PORT GROUPS
# As the SDC arranges its constraints, by interface.
GROUPS = [
    ("command", re.compile(r"^cmd_")),
    ("source", re.compile(r"^src_")),
    ("reference", re.compile(r"^ref_")),
    ("result", re.compile(r"^res_")),
    ("reset", re.compile(r"_rst_n$")),
    ("scan", re.compile(r"^scan_")),
    ("clock", re.compile(r"_clk$")),
]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return "other"


def describe(key):
    figure, port, clock, delay, edge = key
    if figure == "output":
        return f"{port} {delay} {edge} from {clock}"
    if figure == "tree":
        return f"{port} {delay} {edge}"
    return f"{port} {edge} to {clock}"


def figure_name(key):
    figure, _, _, delay, _ = key
    return {"setup": "setup", "hold": "hold", "output": "clock to output", "tree": "clock tree"}[figure] + \
        (f" {delay}" if figure in ("output", "tree") else "")


# OPERATING POINT
# The inputs at the slew that the timer gives them without drivers, the outputs at the
# model's own pin capacitance (the wire inside) and the SDC's external load.
def operating_point(key, pins, slews, loads):
    figure, port, clock, _, edge = key
    clock_slew = slews[clock]["max_rise"]
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
    if figure in ("setup", "hold"):
        point["constrained_pin_transition"] = slews[port][f"max_{edge}"]
    if figure == "output":
        if port not in loads:
            raise CheckError(f"the timer gives no external load on {port}")
        point["total_output_net_capacitance"] = float(pins[port].attributes["capacitance"]) + loads[port]
    return point


# LANE SINKS
# Read with the lane's timing view, each lane is one clock sink whose tree arcs give the
# insertion inside it. The writer adds them to the pin's arrival.
def add_lane_sinks(path, figures, lane_model):
    pins, templates = read_model(lane_model)
    arcs, _ = model_arcs(pins, templates)
    trees = {(arc[1], arc[3], arc[4]): arc[5] for arc in arcs if arc[0] == "tree"}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "block":
            continue
        try:
            _, pin, clock, edge = fields[:4]
            early, late, early_slew, late_slew = map(float, fields[4:8])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
        lane_port = pin.rsplit("/", 1)[1]
        for delay, arrival, slew, pick in (("min", early, early_slew, min), ("max", late, late_slew, max)):
            table = trees.get((lane_port, delay, edge))
            if table is None:
                raise CheckError(f"the lane view has no {delay}_clock_tree_path {edge} arc on {lane_port}")
            value = arrival + table.at({"input_net_transition": slew})
            key = ("tree", clock, clock, delay, edge)
            if key not in figures or pick(value, figures[key][0]) == value:
                figures[key] = (value, f"{pin} and the lane's tree")


def compare(arcs, figures, pins, slews, loads):
    differences = {}
    unmatched = []
    for figure, port, related, delay, edge, table in arcs:
        key = (figure, port, related, delay, edge)
        if key not in figures:
            unmatched.append(key)
            continue
        model = table.at(operating_point(key, pins, slews, loads))
        differences[key] = (model - figures[key][0], model, figures[key][0], figures[key][1])
    return differences, unmatched


def largest(differences):
    worst = {}
    for key, entry in differences.items():
        slot = (figure_name(key), group_of(key[1]))
        if slot not in worst or abs(entry[0]) > abs(worst[slot][1][0]):
            worst[slot] = (key, entry)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing model with the timer's figures.")
    parser.add_argument("--model", required=True, help="the top's Liberty view at the corner")
    parser.add_argument("--lane-model", required=True, help="the lane's Liberty view at the same corner")
    parser.add_argument("--views", required=True, help="figures of the top read with the lane's view")
    parser.add_argument("--flat", required=True, help="figures of the top with the lanes' netlists")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps, either way")
    parser.add_argument("--scan-tolerance", type=float, default=None,
                        help="largest difference in ps on the scan ports, which carry data in shift mode only")
    arguments = parser.parse_args()
    corner = arguments.corner
    check = f"timing model {corner}"
    scan_tolerance = arguments.tolerance if arguments.scan_tolerance is None else arguments.scan_tolerance

    def limit(key):
        return scan_tolerance if group_of(key[1]) == "scan" else arguments.tolerance

    try:
        for path in (arguments.model, arguments.lane_model, arguments.views, arguments.flat):
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        pins, templates = read_model(arguments.model)
        arcs, skipped = model_arcs(pins, templates)
        views, _, view_slews, view_loads = read_figures(arguments.views)
        add_lane_sinks(arguments.views, views, arguments.lane_model)
        flat, timed, slews, loads = read_figures(arguments.flat)
        rebuilt, rebuilt_unmatched = compare(arcs, views, pins, view_slews, view_loads)
        differences, unmatched = compare(arcs, flat, pins, slews, loads)
    except CheckError as error:
        print(f"FAIL {check}: {error}")
        return 1
    except KeyError as error:
        print(f"FAIL {check}: the figures give no slew or load for {error}, so a session stopped early")
        return 1

    print(f"{check}: {len(arcs)} tables on {len(pins)} pins of {arguments.model}, "
          f"{len(skipped)} pulse width and period checks not compared")
    misses = []

    # REBUILT FROM THE VIEWS
    # The model's own configuration must give the model's figures, or the check does not
    # count what the writer counts.
    worst = max(rebuilt.items(), key=lambda item: abs(item[1][0]), default=None)
    if worst:
        print(f"{check}: rebuilt from the views, largest model - timer {worst[1][0]:+.2f} ps at {describe(worst[0])}")
    for key in rebuilt_unmatched:
        misses.append(f"{describe(key)} has no figure when rebuilt from the views")
    for key, entry in rebuilt.items():
        if abs(entry[0]) > arguments.tolerance:
            misses.append(f"rebuilt from the views, {figure_name(key)} {describe(key)} differs by {entry[0]:+.2f} ps")

    # AGAINST FLAT TIMING
    worst = largest(differences)
    for (name, group), (key, entry) in sorted(worst.items()):
        difference, model, figure, point = entry
        print(f"{check}: {name}, {group}: largest model - flat {difference:+.2f} ps at {describe(key)} "
              f"(model {model:.2f}, flat {figure:.2f} ps, {point})")
    over = sorted((key for key, entry in differences.items() if abs(entry[0]) > limit(key)),
                  key=lambda key: -abs(differences[key][0]))
    for key in over:
        misses.append(f"{figure_name(key)} {describe(key)}: model - flat {differences[key][0]:+.2f} ps")
    for key in unmatched:
        misses.append(f"model arc {figure_name(key)} {describe(key)} has no flat figure")
    modelled = {(arc[0], arc[1], arc[2], arc[3], arc[4]) for arc in arcs}
    for key in flat:
        if key not in modelled:
            misses.append(f"flat timing gives {figure_name(key)} {describe(key)}, which the model lacks")
    modelled_ports = {arc[1] for arc in arcs}
    for port in timed:
        if port not in modelled_ports:
            misses.append(f"flat timing times {port}, which has no arc in the model")

    for miss in misses[:20]:
        print(f"miss: {check}: {miss}")
    if misses:
        groups = [f"{name} {group} {describe(key).split()[0]} {entry[0]:+.1f}"
                  for (name, group), (key, entry) in sorted(worst.items()) if abs(entry[0]) > limit(key)]
        print(f"FAIL {check}: {len(misses)} misses over {arguments.tolerance:.0f} ps ({scan_tolerance:.0f} ps on scan ports) "
              "or unmatched"
              + (f", over in {', '.join(groups)} ps" if groups else f", first {misses[0]}"))
        return 1
    largest_flat = max(differences.items(), key=lambda item: abs(item[1][0]))
    functional = [item for item in differences.items() if group_of(item[0][1]) != "scan"]
    largest_functional = max(functional, key=lambda item: abs(item[1][0]))
    print(f"PASS {check}: {len(differences)} arcs within {arguments.tolerance:.0f} ps of flat timing "
          f"({scan_tolerance:.0f} ps on scan ports), largest {largest_flat[1][0]:+.2f} ps at "
          f"{figure_name(largest_flat[0])} {describe(largest_flat[0])}, on a functional port "
          f"{largest_functional[1][0]:+.2f} ps at {figure_name(largest_functional[0])} {describe(largest_functional[0])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
