#!/usr/bin/env python3
# ===========================================================================
# eco_hookup.py  -  clock, scan enable and chain pins of new flops
# ===========================================================================

"""Join a patch's new scan flip-flops to the kept clock tree, scan enable
tree and scan chains of a placed netlist.

Each new flip-flop takes the nearest ungated leaf net of its clock that has
room within the fanout limit. Where no such leaf lies within reach, a leaf
buffer is added beside the nearest ungated leaf whose parent net has room,
one for every eight new sinks. Each flip-flop takes the nearest scan enable
net with room. The new flip-flops of each group are chained in the order
of a nearest-neighbour walk and put in the nearest chain of their clock,
between a kept flip-flop and its successor.
"""

import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_patch import Netlist, read_lef, read_positions, register_key, read_liberty  # noqa: E402

FANOUT_LIMIT = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--registers', required=True, help='names of the new flip-flops, one a line')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--reach', type=float, default=60.0, help='reach of a leaf net, in microns')
    parser.add_argument('--exclude', action='append', default=[],
                        help='register name prefix never to chain beside, such as a synchronizer')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    masters = read_lef(args.lef)
    netlist = Netlist(args.netlist, masters)
    positions = read_positions(args.def_path)
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    faults = []
    report = []

    def centre(cell):
        x, y, master = positions[cell]
        width, height = masters[master]['size']
        return (x + width / 2, y + height / 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def loads(net):
        return len(netlist.loads.get(net, []))

    def is_gate(cell):
        return library.get(netlist.cells[cell][0], {}).get('gate', False)

    def is_register(cell):
        return library.get(netlist.cells[cell][0], {}).get('sequential', False)

    # -----------------------------------------------------------------------
    # Clock leaves
    # -----------------------------------------------------------------------

    def clock_root(net):
        """The port that a clock net comes from, and whether a gate is on the way."""
        gated = False
        while net in netlist.driver:
            cell, pin = netlist.driver[net]
            if is_gate(cell):
                gated = True
                net = netlist.cells[cell][1].get('CLK')
            elif 'A' in netlist.cells[cell][1] and not is_register(cell):
                net = netlist.cells[cell][1]['A']
            else:
                return None, gated
        return net, gated

    leaves = {}
    for net, pins in netlist.loads.items():
        if not any(pin == 'CLK' and is_register(cell) for cell, pin in pins):
            continue
        root, gated = clock_root(net)
        if root != args.clock or gated or net not in netlist.driver:
            continue
        leaves[net] = netlist.driver[net][0]

    edits_nets = []
    edits_cells = []
    connections = []
    room = {net: FANOUT_LIMIT - loads(net) for net in leaves}
    new_registers = [name for name in registers if name in netlist.cells]
    if len(new_registers) != len(registers):
        faults.append('new flip-flops missing from the netlist: %s' %
                      ' '.join(sorted(set(registers) - set(new_registers))))

    # Sinks that no leaf with room reaches get leaf buffers, eight a buffer.
    unplaced = []
    leaf_of = {}
    for name in sorted(new_registers, key=lambda n: centre(n)):
        place = centre(name)
        best = None
        for net, driver in leaves.items():
            if room[net] <= 0:
                continue
            sinks = [centre(cell) for cell, pin in netlist.loads[net] if cell in positions]
            reach = min(distance(place, sink) for sink in sinks) if sinks else math.inf
            if reach <= args.reach and (best is None or reach < best[0]):
                best = (reach, net)
        if best is None:
            unplaced.append(name)
            continue
        room[best[1]] -= 1
        leaf_of[name] = best[1]
        connections.append((name, 'CLK', best[1]))

    buffers = 0
    while unplaced:
        seed = centre(unplaced[0])
        group = sorted(unplaced, key=lambda n: distance(centre(n), seed))[:FANOUT_LIMIT]
        middle = (sum(centre(n)[0] for n in group) / len(group), sum(centre(n)[1] for n in group) / len(group))
        best = None
        for net, driver in leaves.items():
            parent = netlist.cells[driver][1].get('A')
            if parent is None or loads(parent) + sum(1 for c in edits_cells if c[3] == parent) >= FANOUT_LIMIT:
                continue
            gap = distance(centre(driver), middle)
            if best is None or gap < best[0]:
                best = (gap, net, driver, parent)
        if best is None:
            faults.append('no leaf buffer of %s has a parent with room' % args.clock)
            break
        buffers += 1
        buffer_name = '%sclock_leaf_%d' % (args.prefix, buffers)
        net_name = '%sclock_leaf_net_%d' % (args.prefix, buffers)
        x, y, _ = positions[best[2]]
        edits_nets.append(net_name)
        edits_cells.append((buffer_name, netlist.cells[best[2]][0], (x, y), best[3], net_name, best[2]))
        for name in group:
            connections.append((name, 'CLK', net_name))
            leaf_of[name] = net_name
            unplaced.remove(name)
        report.append('leaf buffer %s (%s) beside %s, parent %s with %d loads, for %s' % (
            buffer_name, netlist.cells[best[2]][0], best[2], best[3], loads(best[3]), ' '.join(group)))

    # -----------------------------------------------------------------------
    # Scan enable
    # -----------------------------------------------------------------------

    enable_nets = {}
    for net, pins in netlist.loads.items():
        if pins and all(pin == 'SCE' for cell, pin in pins) and net != args.scan_enable:
            enable_nets[net] = FANOUT_LIMIT - loads(net)
    for name in new_registers:
        place = centre(name)
        best = None
        for net, free in enable_nets.items():
            if free <= 0:
                continue
            gap = min(distance(place, centre(cell)) for cell, pin in netlist.loads[net])
            if best is None or gap < best[0]:
                best = (gap, net)
        if best is None:
            faults.append('no scan enable net has room for %s' % name)
            continue
        enable_nets[best[1]] -= 1
        connections.append((name, 'SCE', best[1]))

    # -----------------------------------------------------------------------
    # Chains
    # -----------------------------------------------------------------------

    # A kept flip-flop of the clock whose Q feeds exactly one scan input,
    # that of its successor in the chain
    links = {}
    for cell in netlist.cells:
        if cell in new_registers or not is_register(cell):
            continue
        if any(register_key(cell).startswith(prefix) for prefix in args.exclude):
            continue
        master, pins = netlist.cells[cell]
        if 'SCD' not in pins or 'Q' not in pins:
            continue
        root, gated = clock_root(pins.get('CLK'))
        if root != args.clock:
            continue
        successors = [(c, p) for c, p in netlist.loads.get(pins['Q'], []) if p == 'SCD']
        if len(successors) == 1 and successors[0][0] not in new_registers:
            links[cell] = successors[0][0]

    groups = []
    remaining = list(new_registers)
    while remaining:
        seed = centre(remaining[0])
        group = [n for n in remaining if distance(centre(n), seed) <= 4 * args.reach]
        groups.append(group)
        remaining = [n for n in remaining if n not in group]
    for group in groups:
        middle = (sum(centre(n)[0] for n in group) / len(group), sum(centre(n)[1] for n in group) / len(group))
        anchor = min(links, key=lambda cell: distance(centre(cell), middle))
        successor = links.pop(anchor)
        order = []
        place = centre(anchor)
        pending = list(group)
        while pending:
            nearest = min(pending, key=lambda n: distance(centre(n), place))
            order.append(nearest)
            pending.remove(nearest)
            place = centre(nearest)
        source = netlist.cells[successor][1]['SCD']
        for name in order:
            connections.append((name, 'SCD', source))
            source = netlist.cells[name][1]['Q']
        connections.append((successor, 'SCD', source))
        report.append('chain: %s -> %s -> %s' % (anchor, ' -> '.join(order), successor))

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def word(text):
        return '{%s}' % re.sub(r'([][])', r'\\\1', text)

    lines = ['# generated by scripts/eco_hookup.py', '']
    lines.append('set hookup_nets {%s}' % ' '.join(word(n) for n in edits_nets))
    lines.append('set hookup_cells {\n%s\n}' % '\n'.join(
        '    {%s %s %.3f %.3f %s %s}' % (word(name), master, x, y, word(parent), word(net))
        for name, master, (x, y), parent, net, _ in edits_cells))
    lines.append('set hookup_connections {\n%s\n}' % '\n'.join(
        '    {%s %s %s}' % (word(cell), pin, word(net)) for cell, pin, net in connections))
    open(args.edits, 'w').write('\n'.join(lines) + '\n')

    summary = ['new flip-flops        %d' % len(new_registers),
               'on kept leaf nets     %d' % sum(1 for n in new_registers if not leaf_of.get(n, '').startswith(args.prefix)),
               'leaf buffers added    %d' % buffers,
               'chain insertions      %d' % len(groups)]
    text = summary + [''] + report + ['', 'Leaf of each new flip-flop'] + \
        ['  %-36s %s' % (name, leaf_of.get(name, '-')) for name in new_registers] + ['', 'Faults'] + \
        (['  ' + f for f in faults] if faults else ['  none'])
    open(args.report, 'w').write('\n'.join(text) + '\n')
    print('\n'.join(summary))
    if faults:
        for fault in faults:
            print('eco_hookup: ' + fault, file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
