#!/usr/bin/env python3
"""Find the nets that the last-word change joins, in the routed top's netlist."""
import argparse
import gzip
import itertools
import re
import sys

BUFFERS = re.compile(r'^(BUFx|HB\dx|INVx)')


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\)', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin \(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[(cell.group(1), pin.group(1))] = function.group(1)
    return functions


def read_netlist(path, functions):
    text = open(path).read()
    drivers = {}
    instances = {}
    for cell, name, body in re.findall(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        name = name.lstrip('\\')
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if (cell, pin) in functions or pin in ('QN', 'Q'):
                drivers[net] = (cell, name, pin, pins)
    return instances, drivers


def evaluate(expression, inputs):
    python = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    python = re.sub(r'\b([A-Z]\w*)\b', lambda m: 'inputs["%s"]' % m.group(1), python)
    return bool(eval(python, {}, {'inputs': inputs}))


def truth_table(net, variables, drivers, functions, depth=0):
    """Values of net over every assignment of variables, or None outside their cone."""
    if net in variables:
        index = variables.index(net)
        return [row[index] for row in itertools.product([0, 1], repeat=len(variables))]
    if depth > 6 or net not in drivers:
        return None
    cell, _, pin, pins = drivers[net]
    if (cell, pin) not in functions:
        return None
    tables = {}
    for input_pin, input_net in pins.items():
        if input_pin == pin or (cell, input_pin) in functions:
            continue
        table = truth_table(input_net, variables, drivers, functions, depth + 1)
        if table is None:
            return None
        tables[input_pin] = table
    rows = 2 ** len(variables)
    return [int(evaluate(functions[(cell, pin)], {p: t[i] for p, t in tables.items()})) for i in range(rows)]


def qn_net(instances, pattern):
    matches = [name for name in instances if re.fullmatch(pattern, name) and 'QN' in instances[name][1]]
    if len(matches) != 1:
        sys.exit(f'metal_nets: {len(matches)} registers match {pattern}')
    cell, pins = instances[matches[0]]
    return matches[0], pins['QN']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances, drivers = read_netlist(args.netlist, functions)

    # REGISTER AND ITS TIE
    register, _ = qn_net(instances, r'u_result_fmt\.res_data\[62\]\$\S*')
    cell, pins = instances[register]
    tie_net = pins['D']
    tie_cell = drivers.get(tie_net, (None,))[0]
    if not cell.startswith('SDFH') or not tie_cell or not tie_cell.startswith('TIELO'):
        sys.exit(f'metal_nets: {register} is {cell} with D on {tie_net} from {tie_cell}, not a tied scan flop')

    # LAST-WORD CONDITION
    # The registers keep their names, and their QN nets carry the inverted count and last
    # PU, so equality of the QN pairs is the job's last word.
    variables = []
    for field in ('current_pu', 'current_last'):
        for bit in (0, 1):
            variables.append(qn_net(instances, r'u_result_fmt\.%s\[%d\]\$\S*' % (field, bit))[1])
    last_word = [int(pu0 == last0 and pu1 == last1)
                 for pu0, pu1, last0, last1 in itertools.product([0, 1], repeat=4)]
    not_last = [1 - value for value in last_word]
    last_nets, not_last_nets = [], []
    for net in drivers:
        table = truth_table(net, variables, drivers, functions)
        if table == last_word:
            last_nets.append(net)
        elif table == not_last:
            not_last_nets.append(net)

    # CORE RESET
    # Copies of the core reset synchronizer's output through buffers and inverters. Its
    # QN is high while the reset is asserted.
    _, reset_qn = qn_net(instances, r'u_core_reset\.stage2\$\S*')
    polarity = {reset_qn: 1}
    loads = {}
    for name, (cell, pins) in instances.items():
        if BUFFERS.match(cell) and 'A' in pins and 'Y' in pins:
            loads.setdefault(pins['A'], []).append((cell, pins['Y']))
    pending = [reset_qn]
    while pending:
        net = pending.pop()
        for cell, output in loads.get(net, []):
            if output not in polarity:
                polarity[output] = polarity[net] ^ cell.startswith('INV')
                pending.append(output)
    reset_nets = sorted(net for net, high in polarity.items() if high)

    if not not_last_nets or not reset_nets:
        sys.exit(f'metal_nets: {len(not_last_nets)} inverted last-word nets, {len(reset_nets)} reset nets')
    with open(args.out, 'w') as out:
        out.write(f'register {{{register}}}\n')
        out.write(f'tie_net {{{tie_net}}}\n')
        out.write('last_nets {%s}\n' % ' '.join('{%s}' % n.lstrip('\\') for n in sorted(last_nets)))
        out.write('not_last_nets {%s}\n' % ' '.join('{%s}' % n.lstrip('\\') for n in sorted(not_last_nets)))
        out.write('reset_nets {%s}\n' % ' '.join('{%s}' % n.lstrip('\\') for n in reset_nets))
    print(f'metal_nets: {register} tied by {tie_net}; last word on {len(last_nets)} nets, '
          f'inverted on {len(not_last_nets)}; {len(reset_nets)} active-high core reset nets')


if __name__ == '__main__':
    main()
