#!/usr/bin/env python3
"""Splice the rerouted nets of a metal-only change into the start DEF."""
import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS$', text, re.S | re.M)
    if not match:
        sys.exit(f'splice: no NETS section in {path}')
    entries = re.findall(r'^ *- .*?;\n', match.group(2), re.S | re.M)
    if len(entries) != int(match.group(1)):
        sys.exit(f'splice: {path} declares {match.group(1)} nets and holds {len(entries)}')
    named = {}
    for entry in entries:
        named[entry.split()[1]] = entry
    return match, entries, named


def pins(entry):
    head = entry.split('+', 1)[0]
    return sorted(re.findall(r'\( *(\S+) +(\S+) *\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--splice', required=True)
    parser.add_argument('--port', required=True, help='the only port whose net may change')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    routed = open(args.routed).read()
    section, start_entries, start_nets = nets_section(start, args.start)
    _, _, routed_nets = nets_section(routed, args.routed)

    replace = []
    for line in open(args.splice):
        words = line.split()
        if not words:
            continue
        if words[0] == 'replace':
            replace.append(words[1])
        else:
            sys.exit(f'splice: unknown line in {args.splice}: {line.strip()}')
    if not replace:
        sys.exit('splice: nothing to splice')

    # PORT NETS
    for name in replace:
        for entry in (start_nets.get(name, ''), routed_nets.get(name, '')):
            for instance, pin in pins(entry):
                if instance == 'PIN' and pin != args.port:
                    sys.exit(f'splice: net {name} of port {pin} would change')

    # ENTRIES
    output = []
    for entry in start_entries:
        name = entry.split()[1]
        if name in replace:
            if name not in routed_nets or ('+ ROUTED' not in routed_nets[name] and len(pins(routed_nets[name])) > 1):
                sys.exit(f'splice: {name} is not routed in {args.routed}')
            entry = routed_nets[name]
        output.append(entry)
    for name in replace:
        if name not in start_nets:
            output.append(routed_nets[name])

    for name in replace:
        before = set(pins(start_nets.get(name, '')))
        after = set(pins(routed_nets[name]))
        gained = ' '.join('/'.join(pin) for pin in sorted(after - before)) or 'none'
        lost = ' '.join('/'.join(pin) for pin in sorted(before - after)) or 'none'
        print(f'splice: {name} gains {gained}, loses {lost}')

    body = f'NETS {len(output)} ;\n' + ''.join(output) + 'END NETS'
    text = start[:section.start()] + body + start[section.end():]
    open(args.out, 'w').write(text)
    held = len(start_entries) - len([name for name in replace if name in start_nets])
    print(f'splice: {len(replace)} nets rerouted, {held} held as in the start')


if __name__ == '__main__':
    main()
