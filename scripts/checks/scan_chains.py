#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHECK = "scan chains"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE_LOW = re.compile(r"^TIELO")
# Spare flops (specification, Release 1.2, Spare cells) stay out of the chains; their
# clock, scan enable, scan input and data input are held on tie-low nets instead.
SPARE = "SPARE_"
SPARE_PINS = ("CLK", "SE", "SI", "D")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[{}(),.;=\[\]:]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        # An escaped name keeps every character, a bit select loses its spaces.
        yield token[1:] if token.startswith("\\") else re.sub(r"\s+", "", token)


def bits(items, position):
    """The nets of one connection, most significant first, and the next position."""
    token = items[position]
    if token == "{":
        nets = []
        position += 1
        while items[position] != "}":
            if items[position] != ",":
                nets.append(items[position])
            position += 1
        return nets, position + 1
    if token == ")":
        return [], position
    return [token], position + 1


def parse(path):
    items = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        modules[module.name] = module
        while items[position] != ";":
            position += 1
        position += 1
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "inout", "wire"):
                width = 1
                position += 1
                if items[position] == "[":
                    high, low = int(items[position + 1]), int(items[position + 3])
                    width = abs(high - low) + 1
                    position += 5
                while items[position] != ";":
                    if items[position] != "," and word != "wire":
                        module.widths[items[position]] = width
                        module.directions[items[position]] = word
                    position += 1
                position += 1
            elif word == "assign":
                target, source = items[position + 1], items[position + 3]
                module.aliases[source] = target
                module.aliases.setdefault(target, source)
                while items[position] != ";":
                    position += 1
                position += 1
            else:
                cell, name = word, items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")" or items[position + 1] != ";":
                    if items[position] == ".":
                        pin = items[position + 1]
                        nets, position = bits(items, position + 3)
                        pins[pin] = nets
                        position += 1
                    else:
                        position += 1
                module.instances.append((cell, name, pins))
                position += 2
        position += 1
    return modules


def bit_name(port, index, width):
    return port if width == 1 else f"{port}[{index}]"


class Graph:
    """Loads of each net of one module, with its ports bit by bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = defaultdict(list)
        self.scan_flops = []
        self.spare_flops = []
        self.tie_low_nets = set()
        self.blocks = []
        for cell, name, pins in module.instances:
            master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
            if cell in blocks:
                self.blocks.append(name)
                block = blocks[cell]
                for pin, nets in pins.items():
                    width = block.widths.get(pin, 1)
                    for offset, net in enumerate(nets):
                        self.loads[net].append((cell, name, bit_name(pin, width - 1 - offset, width)))
                continue
            if SCAN_FLOP.match(master):
                (self.spare_flops if name.startswith(SPARE) else self.scan_flops).append(name)
            if TIE_LOW.match(master) and len(pins.get("L", [])) == 1:
                self.tie_low_nets.add(pins["L"][0])
            for pin, nets in pins.items():
                for net in nets:
                    self.loads[net].append((master, name, pin))
        self.outputs = {}
        for source, target in module.aliases.items():
            if module.directions.get(target.split("[")[0]) == "output":
                self.outputs[source] = target
        self.pins = {(name, pin): nets[0] for cell, name, pins in module.instances for pin, nets in pins.items()
                     if len(nets) == 1}
        self.block_pins = {}
        for cell, name, pins in module.instances:
            if cell in blocks:
                for pin, nets in pins.items():
                    width = blocks[cell].widths.get(pin, 1)
                    for offset, net in enumerate(nets):
                        self.block_pins[(name, bit_name(pin, width - 1 - offset, width))] = net

    def reached(self, net):
        """Scan inputs, block pins and output ports that a net reaches through buffers and
        inverters, each with the count of inverters on the way."""
        found = []
        pending = [(net, 0)]
        for _ in range(32):
            following = []
            for net, inverted in pending:
                if net in self.outputs:
                    found.append(("port", self.outputs[net], inverted))
                if net.split("[")[0] in self.module.directions and self.module.directions[net.split("[")[0]] == "output":
                    found.append(("port", net, inverted))
                for master, name, pin in self.loads[net]:
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append(("flop", name, inverted))
                    elif pin.startswith("scan_in") and name in self.blocks:
                        found.append(("block", (name, pin), inverted))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        following.append((self.pins[(name, "Y")], inverted + bool(INVERTER.match(master))))
            pending = following
            if not pending:
                break
        return found


def spares_tied(graph, misses, prefix=""):
    """Misses for every spare flop whose clock, scan enable, scan input or data input
    is not on a tie-low net; the count of spare flops."""
    for name in graph.spare_flops:
        for pin in SPARE_PINS:
            net = graph.pins.get((name, pin))
            if net not in graph.tie_low_nets:
                misses.append(f"{prefix}spare flop {name} has {pin} on {net or 'no net'}, not on a tie-low net")
    return len(graph.spare_flops)


def trace(graph, chains, block_chains, misses):
    """Length and inversion of each chain, from scan_in[n] to scan_out[n]."""
    results = []
    used = defaultdict(int)
    width = graph.module.widths.get("scan_in", 0)
    if width != chains:
        misses.append(f"{graph.module.name} has {width} scan inputs, not {chains}")
        return results, used
    for number in range(chains):
        net = bit_name("scan_in", number, width)
        length, inverted, ended = 0, 0, False
        for _ in range(100000):
            steps = graph.reached(net)
            ahead = [step for step in steps if step[0] != "port"]
            # A chain's last flop may also drive a functional output.
            outputs = [step for step in steps if step[0] == "port" and step[1].startswith("scan_out")]
            if len(ahead) > 1:
                misses.append(f"chain {number} forks after {length} flops into {len(ahead)} scan inputs")
                break
            if not ahead:
                if [target for _, target, _ in outputs] == [f"scan_out[{number}]"]:
                    inverted += outputs[0][2]
                    ended = True
                else:
                    reached = ", ".join(target for _, target, _ in outputs) or "no scan output"
                    misses.append(f"chain {number} ends after {length} flops at {reached}, not scan_out[{number}]")
                break
            kind, where, step_inverted = ahead[0]
            inverted += step_inverted
            if kind == "flop":
                used[where] += 1
                if used[where] > 1:
                    misses.append(f"chain {number} reaches {where} a second time")
                    break
                length += 1
                inverted += 1
                net = graph.pins[(where, "QN")]
            else:
                block, pin = where
                index = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
                if index >= len(block_chains) or block_chains[index] is None:
                    misses.append(f"chain {number} enters {block} at {pin}, whose chain is broken")
                    break
                block_length, block_inverted = block_chains[index]
                used[f"{block}/chain {index}"] += 1
                length += block_length
                inverted += block_inverted
                net = graph.block_pins[(block, f"scan_out[{index}]")]
        results.append((length, inverted % 2) if ended else None)
    return results, used


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed netlist.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="number of chains at the level")
    parser.add_argument("--block", help="netlist of the hardened block that the level instantiates")
    parser.add_argument("--block-top", default="fme_lane")
    parser.add_argument("--block-chains", type=int, default=8)
    parser.add_argument("--table", required=True, help="SystemVerilog include with the chain table, for the bench")
    arguments = parser.parse_args()

    for path in filter(None, [arguments.netlist, arguments.block]):
        if not Path(path).is_file():
            print(f"FAIL {CHECK}: missing input {path}")
            return 1
    misses = []
    modules = parse(arguments.netlist)
    blocks = {}
    block_chains = []
    block_flops = 0
    if arguments.block:
        block_modules = parse(arguments.block)
        if arguments.block_top not in block_modules:
            print(f"FAIL {CHECK}: {arguments.block} holds no module {arguments.block_top}")
            return 1
        blocks = {arguments.block_top: block_modules[arguments.block_top]}
        block_graph = Graph(blocks[arguments.block_top], {})
        block_misses = []
        block_chains, block_used = trace(block_graph, arguments.block_chains, {}, block_misses)
        misses += [f"{arguments.block_top}: {miss}" for miss in block_misses]
        block_flops = len(block_graph.scan_flops)
        block_spares = spares_tied(block_graph, misses, f"{arguments.block_top}: ")
        print(f"{CHECK} {arguments.block_top}: {block_spares} spare flops left out of the chains, "
              f"each checked for CLK, SE, SI and D on tie-low nets")
        loose = block_flops - len(block_used)
        if loose:
            misses.append(f"{arguments.block_top}: {loose} scan flops lie in no chain")
    if arguments.top not in modules:
        print(f"FAIL {CHECK}: {arguments.netlist} holds no module {arguments.top}")
        return 1
    graph = Graph(modules[arguments.top], blocks)
    spares = spares_tied(graph, misses)
    print(f"{CHECK} {arguments.top}: {spares} spare flops left out of the chains, "
          f"each checked for CLK, SE, SI and D on tie-low nets")
    results, used = trace(graph, arguments.chains, block_chains, misses)
    loose = len(graph.scan_flops) - len([name for name in used if "/chain " not in name])
    if loose:
        misses.append(f"{loose} scan flops of {arguments.top} lie in no chain")
    for block in graph.blocks:
        for index in range(arguments.block_chains):
            if used.get(f"{block}/chain {index}", 0) != 1:
                misses.append(f"chain {index} of {block} is passed {used.get(f'{block}/chain {index}', 0)} times")

    total = len(graph.scan_flops) + block_flops * len(graph.blocks)
    lengths = [result[0] for result in results if result]
    for number, result in enumerate(results):
        if result:
            print(f"chain {number}: {result[0]} flops, {'inverted' if result[1] else 'upright'} at scan_out")
    if lengths:
        print(f"{CHECK} {arguments.top}: {len(lengths)} of {arguments.chains} chains traced, "
              f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in chains of {total} scan flops")
    if sum(lengths) != total and not misses:
        misses.append(f"the chains hold {sum(lengths)} flops of {total}")

    table = Path(arguments.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    if misses or len(lengths) != arguments.chains:
        table.unlink(missing_ok=True)
        for miss in misses[:20]:
            print(f"miss: {miss}")
        print(f"FAIL {CHECK}: {arguments.top}, {len(misses)} misses")
        return 1
    inverted = "".join(str(result[1]) for result in reversed(results))
    table.write_text(
        f"// Written by scripts/checks/scan_chains.py from {Path(arguments.netlist).name}.\n"
        f"localparam int CHAINS = {arguments.chains};\n"
        f"localparam int LENGTHS [{arguments.chains}] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit [{arguments.chains - 1}:0] INVERTED = {arguments.chains}'b{inverted};\n")
    print(f"PASS {CHECK}: {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
