#!/usr/bin/env python3
"""Split a sign-off power report by unit and group, and read the workload's register activity."""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC)')
GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|INV|HB)')
INVERTER = re.compile(r'^INV')
MASTER = re.compile(r'^([A-Za-z0-9]+?)(x[p0-9]+f?)?_ASAP7_75t_(SL|L|R)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_PINS = ('CLK', 'clk')


class InputError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        need = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != need:
            raise InputError(f'{path}: header {header}, expected {need}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{path} line {number}: {len(fields)} fields')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f'{path} line {number}: unread figure')
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f'{path}: no instance')
    return rows


def read_netlist(path):
    text = open(path).read()
    start = text.find('module ')
    if start < 0:
        raise InputError(f'{path}: no module')
    body = text[text.find(';', start) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module', 'endmodule'):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.strip():
                connections[pin] = unescape(net)
        cells[unescape(name)] = (master, connections)
    if not cells:
        raise InputError(f'{path}: no instance read')
    return cells


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                raise InputError(f'{path}: unread line {line[:80]!r}')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            rates[name] = (float(match.group(2)), float(match.group(3)))
    if 'clk' not in rates:
        raise InputError(f'{path}: no activity for the port clk')
    return rates


def unit_of(instance):
    parts = instance.split('/')
    return parts[0] if len(parts) > 1 else '(top)'


def register_of(instance):
    leaf = instance.split('/')[-1]
    leaf = re.sub(r'\$_\w+_$', '', leaf)
    leaf = re.sub(r'(\[\d+\])+$', '', leaf)
    return re.sub(r'\[\d+\]', '[*]', leaf)


def family(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def clock_network(cells, loads):
    """Nets from the clock port through buffers, inverters and gates, and the cells that drive them."""
    nets, drivers = {'clk'}, set()
    frontier = ['clk']
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, ()):
            master, connections = cells[name]
            kind = family(master)
            if GATE.match(kind) and pin == 'CLK':
                output = connections.get('GCLK')
            elif BUFFER.match(kind) and pin == 'A':
                output = connections.get('Y')
            else:
                continue
            drivers.add(name)
            if output and output not in nets:
                nets.add(output)
                frontier.append(output)
    return nets, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--power', required=True, help='power/instances.tsv of a sign-off run')
    parser.add_argument('--netlist', required=True, help='the final netlist that the report was made on')
    parser.add_argument('--activity', required=True, help='activity/activity.tcl of the same run')
    parser.add_argument('--macro-mw', action='append', default=[], metavar='MASTER=MW',
                        help='fixed power of each instance of an SRAM master, added to its Liberty figure')
    parser.add_argument('--registers', type=int, default=40, help='register groups to list')
    args = parser.parse_args()

    fixed = {}
    for entry in args.macro_mw:
        master, _, value = entry.partition('=')
        fixed[master] = float(value)
    power = read_power(args.power)
    cells = read_netlist(args.netlist)
    rates = read_activity(args.activity)
    clock_hz = rates['clk'][0] / 2
    cycles = f'{clock_hz / 1e6:.2f} MHz clock'

    missing = [name for name in power if name not in cells and not name.startswith(('FILLER', 'TAP', 'PHY'))]
    if missing:
        raise InputError(f'{len(missing)} instances of the power report are not in the netlist, e.g. {missing[0]}')
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    tree_nets, tree_cells = clock_network(cells, loads)

    # GROUPS
    flop_outputs = {}
    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = 0.0
    for name, (master, internal, switching, leak, total) in power.items():
        kind = family(master)
        if master.startswith('fakeram'):
            group = 'SRAM'
            internal += fixed.get(master, 0.0) / 1e3
        elif SEQUENTIAL.match(kind):
            group = 'flops'
            net = cells[name][1].get('QN') or cells[name][1].get('Q')
            if net:
                flop_outputs[net] = name
        elif GATE.match(kind):
            group = 'clock gates'
        elif name in tree_cells:
            group = 'tree buffers and wire'
        else:
            group = 'logic'
        dynamic = internal + switching
        groups[group] += dynamic
        leakage += leak
        units[unit_of(name)][group] += dynamic + leak
    if fixed and not any(master.startswith('fakeram') for master, *_ in power.values()):
        raise InputError('SRAM figures given but no SRAM in the report')
    groups['leakage'] = leakage
    total = sum(groups.values())

    print(f'POWER BY GROUP (mW, workload at the report corner; SRAM includes the fixed figures)')
    for group in ['flops', 'clock gates', 'tree buffers and wire', 'logic', 'SRAM', 'leakage']:
        print(f'{group:24s} {groups[group] * 1e3:8.2f} {100 * groups[group] / total:6.1f}%')
    print(f'{"total":24s} {total * 1e3:8.2f}')
    print()

    print('POWER BY UNIT (mW, leakage included)')
    order = ['flops', 'clock gates', 'tree buffers and wire', 'logic', 'SRAM']
    print(f'{"unit":28s}' + ''.join(f'{group[:12]:>13s}' for group in order) + f'{"total":>10s}')
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f'{unit:28s}' + ''.join(f'{values[group] * 1e3:13.2f}' for group in order)
              + f'{sum(values.values()) * 1e3:10.2f}')
    print()

    # REGISTERS
    # A flop's clock pin toggles twice in a cycle that its gate lets through, and its output
    # once in a cycle that loads a changed value.
    registers = collections.defaultdict(lambda: {'bits': 0, 'power': 0.0, 'enabled': 0.0, 'changed': 0.0,
                                                 'most': 0.0, 'gates': set()})
    for name, (master, *figures) in power.items():
        if not SEQUENTIAL.match(family(master)):
            continue
        connections = cells[name][1]
        if not (connections.get('QN') or connections.get('Q')):
            continue
        key = name.replace('/', '.')
        output = 'QN' if 'QN' in connections else 'Q'
        if f'{key}.CLK' not in rates or f'{key}.{output}' not in rates:
            raise InputError(f'no activity for the clock or output pin of {name}')
        enabled = rates[f'{key}.CLK'][0] / 2 / clock_hz
        changed = rates[f'{key}.{output}'][0] / clock_hz
        entry = registers[(unit_of(name), register_of(name))]
        entry['bits'] += 1
        entry['power'] += figures[3]
        entry['enabled'] += enabled
        entry['changed'] += changed
        entry['most'] = max(entry['most'], changed)
    print(f'REGISTER GROUPS BY POWER ({cycles}; fractions of cycles, mean over the bits; '
          'most = the bit that changes most often)')
    print(f'{"unit":22s} {"register":28s} {"bits":>5s} {"mW":>7s} {"enabled":>8s} {"changed":>8s} {"most":>7s}')
    listed = sorted(registers.items(), key=lambda item: -item[1]['power'])
    for (unit, register), entry in listed[:args.registers]:
        bits = entry['bits']
        print(f'{unit:22s} {register[:28]:28s} {bits:5d} {entry["power"] * 1e3:7.3f} '
              f'{entry["enabled"] / bits:8.4f} {entry["changed"] / bits:8.4f} {entry["most"]:7.4f}')
    clocked = [entry for entry in registers.values() if entry['enabled'] / entry['bits'] > 0.5]
    seldom = [entry for entry in clocked if entry['most'] < 0.05]
    print(f'registers clocked in over half the cycles: {sum(e["bits"] for e in clocked)} bits, '
          f'{sum(e["power"] for e in clocked) * 1e3:.2f} mW; of them changing in under 5% of cycles '
          f'(every bit): {sum(e["bits"] for e in seldom)} bits, {sum(e["power"] for e in seldom) * 1e3:.2f} mW')
    print()

    # INVERTERS BEHIND FLOPS
    behind = []
    for name, (master, connections) in cells.items():
        if INVERTER.match(family(master)) and connections.get('A') in flop_outputs:
            behind.append(name)
    fanout = collections.Counter()
    driven = collections.Counter()
    inverter_power = 0.0
    for name in behind:
        output = cells[name][1].get('Y')
        readers = [reader for reader in loads.get(output, ()) if reader[0] != name]
        fanout[min(len(readers), 9)] += 1
        for reader, pin in readers:
            driven[family(cells[reader][0])] += 1
        inverter_power += power[name][4] if name in power else 0.0
    print(f'INVERTERS BEHIND FLOPS: {len(behind)} of {sum(1 for m, c in cells.values() if INVERTER.match(family(m)))} '
          f'inverters, {inverter_power * 1e3:.2f} mW')
    print('fanout (9 = 9 or more): ' + ', '.join(f'{count}: {number}' for count, number in sorted(fanout.items())))
    print('driven pins by cell: ' + ', '.join(f'{kind} {number}' for kind, number in driven.most_common(12)))
    print()

    # CLOCK TREE
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name in tree_cells:
        master = cells[name][0]
        kind = 'clock gates' if GATE.match(family(master)) else 'buffers'
        leaf = name.split('/')[-1]
        if kind == 'clock gates':
            role = re.sub(r'\d+$', '', leaf)
        elif leaf.startswith('clkbuf'):
            role = 'tree buffers from the clock pin'
        elif re.search(r'_leaf\d*$', leaf):
            role = 'leaf buffers behind gates'
        else:
            role = re.sub(r'\d+$', '', leaf).rstrip('_')
        tree[(kind, role)][0] += 1
        tree[(kind, role)][1] += power[name][4] if name in power else 0.0
    print(f'CLOCK NETWORK: {len(tree_nets)} nets, {len(tree_cells)} cells')
    for (kind, role), (count, watts) in sorted(tree.items(), key=lambda item: -item[1][1])[:12]:
        print(f'{kind:12s} {role[:36]:36s} {count:6d} {watts * 1e3:8.2f} mW')
    print()

    # SRAM ACCESSES
    print('SRAM ACCESSES (fractions of cycles)')
    print(f'{"instance":44s} {"enabled":>8s} {"write":>8s} {"clocked":>8s} {"mW":>7s}')
    for name, (master, internal, switching, leak, total) in sorted(power.items()):
        if not master.startswith('fakeram'):
            continue
        key = name.replace('/', '.')
        try:
            enabled = rates[f'{key}.ce_in'][1]
            write = rates[f'{key}.we_in'][1]
            clocked = rates[f'{key}.clk'][0] / 2 / clock_hz
        except KeyError as missing_pin:
            raise InputError(f'no activity for {missing_pin}')
        print(f'{name[:44]:44s} {enabled:8.4f} {write:8.4f} {clocked:8.4f} '
              f'{(total + fixed.get(master, 0.0) / 1e3) * 1e3:7.3f}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f'power_groups: {error}', file=sys.stderr)
        sys.exit(1)
