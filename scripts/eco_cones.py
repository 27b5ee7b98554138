#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")

# NETLIST READING

def read_outputs(paths):
    outputs = defaultdict(set)
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) == "output" and cell and pin:
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    header = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.S)
    body = text[header.end():]
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {net_name(left): net_name(right)
               for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)}
    cells = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
    for kind, name, pins in instance.findall(body):
        if kind in ("wire", "input", "output", "assign", "module", "endmodule", "reg"):
            continue
        connections = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', pins, re.S):
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif value:
                connections[pin] = net_name(value)
        cells[net_name(name)] = (kind, connections)
    return ports, aliases, cells


# CONES

def main():
    parser = argparse.ArgumentParser(description="List the cells and connections that a functional ECO adds.")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the pin directions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.liberty)
    ports, aliases, cells = read_netlist(arguments.synth)
    _, _, start_cells = read_netlist(arguments.start)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def is_output(kind, pin):
        return re.sub(r'\[\d+\]$', "", pin) in outputs.get(kind, ()) or pin in outputs.get(kind, ())

    def sequential(kind):
        return kind.startswith(SEQUENTIAL) or not kind.endswith(("_L", "_SL", "_R"))

    driver = {}
    for name, (kind, connections) in cells.items():
        if kind not in outputs:
            sys.exit(f"eco cones: no Liberty view of {kind} ({name})")
        for pin, net in connections.items():
            if is_output(kind, pin):
                driver[resolve(net)] = (name, pin)

    flops = {name for name, (kind, _) in cells.items() if kind.startswith("DFF")}
    new_flops = sorted(flop for flop in flops if flop not in start_cells)
    for name, (kind, _) in cells.items():
        if sequential(kind) and not kind.startswith("DFF") and name not in start_cells:
            sys.exit(f"eco cones: new sequential cell {name} ({kind}) is not a flop")

    # Fan-in of a register's data pin, back to registers, macros and ports.
    def cone(net, gates, leaves):
        stack = [resolve(net)]
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None:
                if ports.get(net) != "input":
                    sys.exit(f"eco cones: net {net} has no driver")
                leaves.add(net)
                continue
            name, _ = source
            kind, connections = cells[name]
            if sequential(kind):
                leaves.add(net)
                continue
            if name in gates:
                continue
            gates.add(name)
            for pin, input_net in connections.items():
                if not is_output(kind, pin):
                    stack.append(resolve(input_net))

    changed = {}
    for flop in sorted(flops):
        gates, leaves = set(), set()
        cone(cells[flop][1]["D"], gates, leaves)
        reaches_new = any(driver.get(leaf, ("", ""))[0] in new_flops for leaf in leaves)
        if flop in new_flops or reaches_new:
            changed[flop] = (gates, leaves)
    for flop in new_flops:
        if flop not in changed:
            sys.exit(f"eco cones: new flop {flop} has no cone")

    gates = set()
    for flop_gates, _ in changed.values():
        gates |= flop_gates

    def reference(net):
        net = resolve(net)
        source = driver.get(net)
        if source is None:
            return f"port:{net}"
        name, pin = source
        if name in gates or name in new_flops:
            return f"new:{net}"
        if name not in start_cells:
            sys.exit(f"eco cones: {name} drives {net} but is not in the start netlist")
        return f"pin:{name}/{pin}"

    # EDITS
    lines = [f"# Written by scripts/eco_cones.py from {arguments.synth} against {arguments.start}.",
             f"# {len(new_flops)} new flops, {len(changed) - len(new_flops)} changed start flops, {len(gates)} gates"]
    for name in sorted(gates) + new_flops:
        kind, connections = cells[name]
        lines.append(f"cell {name} {kind}")
        for pin, net in sorted(connections.items()):
            if name in new_flops and pin == "CLK":
                continue
            lines.append(f"pin {name} {pin} {reference(net)}")
    for flop in sorted(changed):
        if flop not in new_flops:
            if flop not in start_cells:
                sys.exit(f"eco cones: changed flop {flop} is not in the start netlist")
            lines.append(f"data {flop} D {reference(cells[flop][1]['D'])}")
    for flop in new_flops:
        clock = resolve(cells[flop][1]["CLK"])
        siblings = sorted(name for name in flops
                          if name not in new_flops and name in start_cells and resolve(cells[name][1]["CLK"]) == clock)
        # Siblings in the flop's own unit, where there are any, keep the list short.
        unit = flop.rsplit(".", 1)[0] + "." if "." in flop else ""
        own_unit = [name for name in siblings if unit and name.startswith(unit)]
        siblings = own_unit or siblings
        if not siblings:
            sys.exit(f"eco cones: no start flop shares the clock {clock} of {flop}")
        lines.append(f"clock {flop} {' '.join(siblings)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(new_flops)} new flops, {len(changed) - len(new_flops)} changed start flops, "
          f"{len(gates)} gates")


if __name__ == "__main__":
    main()
