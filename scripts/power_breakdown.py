#!/usr/bin/env python3
"""Group the sign-off power run's per-instance file by unit and by cell class.

Reads the per-instance power table (instance, cell, internal, switching, leakage and
total power in watts), the routed DEF that the power run read (for the clock network),
the workload's activity (for each clock gate's enable duty) and the run's report (for
its totals). Writes one table by unit and class, one of each unit's flops with the share
behind a clock gate, and one of the gates with their enable duty.

Classes:
  sram           a memory macro (its Liberty power; the fixed figure is added at the end)
  block          a hardened partition, at its own run's figure (given as --macro-mw)
  clock_gate     an integrated clock gate
  clock_buffer   a buffer or inverter on the clock network
  flop_gated     a register whose clock comes through a clock gate
  flop_ungated   a register on an ungated clock
  combinational  every other cell with power (logic, repair buffers, ties)
  spare          a spare cell, inputs tied
  physical       filler, decap and tap cells

The script stops with an error on any line of the table it can't read, on an instance
missing from the DEF, on a clock pin it can't trace to a port or a gate, on a gate
without activity, on a class that comes out empty, and when the table and the fixed
macro figures do not add up to the run's power_mw.
"""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|INV|CKINV|CKBUF)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP)")
GATE = re.compile(r"^ICG")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the components, and each net's pins."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "components":
                    masters[plain(statement[1])] = statement[2]
                else:
                    pins = []
                    i = 2
                    while i < len(statement):
                        if statement[i] == "(" and i + 3 < len(statement) and statement[i + 3] == ")":
                            pins.append((plain(statement[i + 1]), statement[i + 2]))
                            i += 4
                        elif statement[i] == "+":
                            break
                        else:
                            i += 1
                    nets[plain(statement[1])] = pins
            statement = []
    if not masters or not nets:
        fail(f"{path}: no COMPONENTS or NETS read")
    return masters, nets


def clock_network(masters, nets, clocks):
    """Every clock net, with the gate that it lies behind (or None)."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    behind = {}
    todo = []
    for net, pins in nets.items():
        if any(inst == "PIN" and pin in clocks for inst, pin in pins):
            behind[net] = None
            todo.append(net)
    if not todo:
        fail(f"no net reaches a clock port of {sorted(clocks)}")
    while todo:
        net = todo.pop()
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = masters.get(inst, "")
            if BUFFER.match(master) and pin == "A":
                out, gate = pin_net.get((inst, "Y")), behind[net]
            elif GATE.match(master) and pin == "CLK":
                out, gate = pin_net.get((inst, "GCLK")), inst
            else:
                continue
            if out is not None and out not in behind:
                behind[out] = gate
                todo.append(out)
    return behind, pin_net


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if "." in instance and head.startswith("u_") else "(flow)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--macro-mw", action="append", default=[], help="MASTER=MW: a macro's fixed figure, or a block's own run's power_mw")
    parser.add_argument("--block-report", action="append", default=[],
                        help="MASTER=REPORT: a hardened partition and its own run's report")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    fixed = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        fixed[master] = float(value)
    for item in args.block_report:
        master, _, path = item.partition("=")
        with open(path) as handle:
            fixed[master] = json.load(handle)["figures"]["power_mw"]
    args.blocks = bool(args.block_report)

    masters, nets = read_def(args.def_file)
    behind, pin_net = clock_network(masters, nets, set(args.clock))

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(args.activity) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break  # the code that applies the table follows it
            match = pattern.match(line.strip())
            if not match:
                fail(f"{args.activity}:{number}: unread line")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{args.activity}: no activity read")

    gate_flops = collections.Counter(
        behind.get(net) for (inst, pin), net in pin_net.items()
        if pin == "CLK" and FLOP.match(masters.get(inst, "")))
    classes = ["sram", "clock_gate", "clock_buffer", "flop_gated", "flop_ungated",
               "combinational", "spare", "physical"] + (["block"] if args.blocks else [])
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    count = collections.Counter()
    flops = collections.defaultdict(lambda: [0, 0])
    gates = []
    srams = []
    fixed_mw = 0.0
    with open(args.instances) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{args.instances}:{number}: unread line")
            instance, cell = row[0], row[1]
            try:
                values = [float(v) * 1e3 for v in row[2:]]
            except ValueError:
                fail(f"{args.instances}:{number}: unread line")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{args.instances}:{number}: parts do not add up to the total")
            if masters.get(instance) != cell:
                fail(f"{args.instances}:{number}: {instance} ({cell}) is not so in the DEF")
            if cell.startswith("fakeram"):
                kind = "sram"
                clock = activity.get(f"{instance}.clk")
                enable = activity.get(f"{instance}.ce_in")
                if clock is None or enable is None:
                    fail(f"no activity on {instance}.clk or .ce_in")
                srams.append((instance, clock[0], enable[1]))
                if cell not in fixed:
                    fail(f"no fixed figure for {cell}")
                fixed_mw += fixed[cell]
            elif instance.startswith("SPARE_"):
                kind = "spare"
            elif args.blocks and cell == "fme_lane":
                kind = "block"
                if cell not in fixed:
                    fail(f"no figure for the block {cell}")
                fixed_mw += fixed[cell]
            elif PHYSICAL.match(cell):
                kind = "physical"
            elif GATE.match(cell):
                kind = "clock_gate"
                enable = activity.get(f"{instance}.ENA")
                if enable is None:
                    fail(f"no activity on {instance}.ENA")
                gates.append((instance, enable[1], enable[0], sum(values[:3])))
            elif FLOP.match(cell):
                net = pin_net.get((instance, "CLK"))
                if net not in behind:
                    fail(f"{instance}: clock pin on {net}, which no clock port reaches")
                kind = "flop_gated" if behind[net] else "flop_ungated"
                flops[unit_of(instance)][0] += 1
                flops[unit_of(instance)][1] += kind == "flop_gated"
            elif BUFFER.match(cell) and pin_net.get((instance, "A")) in behind:
                kind = "clock_buffer"
            else:
                kind = "combinational"
            key = (unit_of(instance), kind)
            for i in range(4):
                power[key][i] += values[i]
            count[key] += 1

    for kind in classes:
        if not any(k == kind for (_, k) in count):
            fail(f"class {kind} is empty")

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    total = sum(v[3] for v in power.values()) + fixed_mw
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"table {total:.3f} mW and fixed macros do not give power_mw {figures['power_mw']:.3f}")

    print(f"# {args.level}: power by unit and class (mW), from {args.instances}")
    print(f"power_mw {figures['power_mw']:.3f}; table {total - fixed_mw:.3f} + fixed macro figures {fixed_mw:.3f}")
    print("figures: " + ", ".join(f"{k} {figures[k]:.3f}" for k in (
        "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))
    print()
    print(f"{'unit':34s} " + " ".join(f"{k:>13s}" for k in classes) + f" {'total':>9s}")
    units = sorted({u for u, _ in power}, key=lambda u: -sum(power[(u, k)][3] for k in classes))
    for unit in units:
        cells = [power[(unit, k)][3] if (unit, k) in power else 0.0 for k in classes]
        print(f"{unit:34s} " + " ".join(f"{v:13.3f}" for v in cells) + f" {sum(cells):9.3f}")
    sums = [sum(power[(u, k)][3] for u in units if (u, k) in power) for k in classes]
    print(f"{'all':34s} " + " ".join(f"{v:13.3f}" for v in sums) + f" {sum(sums):9.3f}")
    print(f"{'instances':34s} " + " ".join(f"{sum(count[(u, k)] for u in units):13d}" for k in classes))
    print()
    print(f"{'unit':34s} {'flops':>7s} {'gated':>7s} {'share':>7s}")
    for unit in sorted(flops):
        total_flops, gated = flops[unit]
        print(f"{unit:34s} {total_flops:7d} {gated:7d} {100.0 * gated / total_flops:6.1f}%")
    print()
    print(f"{'SRAM':60s} {'clk toggles/s':>14s} {'ce_in duty':>10s}")
    for name, rate, duty in sorted(srams):
        print(f"{name:60s} {rate:14.4g} {100 * duty:9.1f}%")
    print()
    print(f"{'clock gate':60s} {'flops':>6s} {'duty':>7s} {'toggles/s':>10s} {'mW':>7s}")
    for name, duty, rate, mw in sorted(gates):
        print(f"{name:60s} {gate_flops[name]:6d} {100 * duty:6.1f}% {rate:10.3g} {mw:7.4f}")


if __name__ == "__main__":
    main()
