#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py  -  functional patch between two gate netlists
# ===========================================================================

"""Compute the patch that takes a routed netlist to a new synthesized one.

Registers are matched by name. Both netlists are simulated with the same
random values on every register output, macro output and input port, and a
register whose next state differs, or that the routed netlist lacks, is a
target. The patch is the fan-in cone of each target in the new netlist,
cut wherever a net of the new netlist carries the function of a routed
net that can take one more load. The routed cells that then drive nothing
are removed.
"""

import argparse
import collections
import copy
import json
import math
import random
import re
import sys

# ---------------------------------------------------------------------------
# Library
# ---------------------------------------------------------------------------

FANOUT_LIMIT = 8
INVERTER = 'sg13g2_inv_1'
BUFFER = 'sg13g2_buf_1'
WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Output functions, sequential outputs and clock gates of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for raw in open(path, errors='replace'):
            line = raw.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {'functions': {}, 'sequential': False, 'gate': False})
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None:
                if re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', line):
                    cell['sequential'] = True
                if 'clock_gating_integrated_cell' in line:
                    cell['gate'] = True
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell['functions'][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def read_lef(paths):
    """Pin directions and sizes of each master."""
    masters = {}
    for path in paths:
        master = pin = None
        for raw in open(path, errors='replace'):
            words = raw.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = masters.setdefault(words[1], {'pins': {}, 'size': (0.0, 0.0), 'class': ''})
            elif master is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                master['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                master['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                master['pins'][pin] = {'direction': 'INPUT', 'use': 'SIGNAL'}
            elif words[0] == 'DIRECTION' and pin is not None:
                master['pins'][pin]['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                master['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == list(masters.keys())[-1]:
                    master = None
    return masters


def random_leaf(seed, name):
    """Random words, a quarter of them mostly 0 and a quarter mostly 1, so
    that wide decodes are seen both ways. Each leaf's words follow from the
    seed and its name alone, whatever the order of evaluation."""
    generator = random.Random('%d:%s' % (seed, name))
    value = 0
    for word in range(WORDS):
        bits = generator.getrandbits(64)
        if word % 4 == 1:
            bits &= generator.getrandbits(64) & generator.getrandbits(64)
        elif word % 4 == 2:
            bits |= generator.getrandbits(64) | generator.getrandbits(64)
        value |= bits << (64 * word)
    return value


def compile_function(text):
    """A Liberty function as a Python expression on ints masked to WIDTH."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: 'v[%r]' % m.group(1), expression)
    return compile('(%s) & MASK' % expression, text, 'eval')


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def unescape(name):
    """A net or cell name as the database holds it. A writer may give an
    escaped name a bus index after a space."""
    name = name.strip()
    if name.startswith('\\'):
        name = re.sub(r'\s+\[', '[', name[1:])
    return name


class Netlist:
    """A flat structural Verilog netlist of one module."""

    def __init__(self, path, masters):
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        header, body = text.split(');', 1)
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.aliases = {}
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output'):
                self._ports(words[0], words[1])
            elif words[0] in ('wire', 'endmodule', 'inout'):
                continue
            elif words[0] == 'assign':
                left, right = words[1].split('=', 1)
                self.aliases[unescape(left)] = unescape(right)
            else:
                match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise SystemExit('eco_patch: cannot read statement: %s' % statement[:120])
                master, name, pins = match.groups()
                connections = {}
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s(?:\s*\[\d+\])?|[^()\s]*)\s*\)', pins):
                    if pin.group(2).strip():
                        connections[pin.group(1)] = unescape(pin.group(2))
                if master not in masters:
                    raise SystemExit('eco_patch: no LEF view of %s' % master)
                self.cells[unescape(name)] = (master, connections)
        self.masters = masters
        self.index()

    def index(self):
        """Drivers and loads of every net."""
        masters = self.masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            pins = masters[master]['pins']
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if pins.get(pin, {}).get('direction') == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit('eco_patch: net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.resolve(port)].append(('', port))

    @staticmethod
    def _statements(body):
        return [statement.strip() for statement in body.split(';')]

    def _ports(self, kind, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text.strip())
        names = [unescape(name) for name in (match.group(3) if match else text).split(',')]
        for name in names:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == 'input' else self.outputs).extend(bits)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def register_key(name):
    """A register's name without the synthesis suffix."""
    return name.split('$', 1)[0]


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

class Simulator:
    """Random-pattern values of every net, from shared leaf values."""

    def __init__(self, netlist, library, leaf_values, constants, seed):
        self.seed = seed
        self.netlist = netlist
        self.library = library
        self.leaf_values = leaf_values
        self.constants = constants
        self.values = {}
        self.compiled = {}

    def leaf_name(self, net):
        """The leaf that a net is, or None where a gate computes it."""
        netlist = self.netlist
        if net in ("1'b0", "1'h0", '0'):
            return 'const0'
        if net in ("1'b1", "1'h1", '1'):
            return 'const1'
        if net not in netlist.driver:
            return 'port:' + net
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        entry = self.library.get(master)
        if entry is None or entry['sequential'] or entry['gate'] or pin not in entry['functions']:
            if entry is not None and entry['sequential']:
                return 'reg:%s/%s' % (register_key(cell), pin)
            return 'cell:%s/%s' % (cell, pin)
        return None

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                if leaf == 'const0':
                    values[current] = 0
                elif leaf == 'const1':
                    values[current] = MASK
                elif leaf.startswith('port:') and leaf[5:] in self.constants:
                    values[current] = MASK if self.constants[leaf[5:]] else 0
                else:
                    if leaf not in self.leaf_values:
                        self.leaf_values[leaf] = random_leaf(self.seed, leaf)
                    values[current] = self.leaf_values[leaf]
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            function = self.library[master]['functions'][pin]
            names = set(re.findall(r'\b([A-Za-z_]\w*)\b', function))
            missing = [connections.get(name, "1'b0") for name in names
                       if connections.get(name, "1'b0") not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            inputs = {name: values[connections.get(name, "1'b0")] for name in names}
            values[current] = eval(self.compiled[key], {'MASK': MASK}, {'v': inputs})
            stack.pop()
        return values[net]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def read_positions(path):
    """Lower-left corners of the placed components of a DEF, in microns."""
    positions = {}
    units = 1000.0
    in_components = False
    pending = ''
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            pending += line
            if ';' in line:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                                 pending, re.S)
                if match:
                    name = match.group(1).replace('\\', '')
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                       match.group(2))
                pending = ''
    return positions


def tcl_word(text):
    """A name as the database holds it, bus brackets escaped, in braces."""
    return '{%s}' % re.sub(r'([][])', r'\\\1', text)


def write_edits(edits, path, prefix):
    """The patch as Tcl lists: nets, cells with places and pins, moved pins
    and removed cells. Clock pins of new registers are left open."""
    tie_nets = {entry['value']: '%snet_tie_%s' % (prefix, 'hi' if entry['value'] else 'lo') for entry in edits['ties']}
    nets = set()
    lines = ['# generated by scripts/eco_patch.py', '']
    cells = []
    for entry in edits['cells']:
        pins = []
        for pin, target in sorted(entry['pins'].items()):
            if 'net' in target:
                pins.append('%s %s' % (pin, tcl_word(target['net'])))
                if target['net'].startswith(prefix) or entry['name'] in edits['new_registers']:
                    nets.add(target['net'])
            elif 'tie' in target:
                pins.append('%s %s' % (pin, tcl_word(tie_nets[target['tie']])))
        cells.append('    {%s %s %.3f %.3f {%s}}' % (tcl_word(entry['name']), entry['master'], entry['place'][0],
                                                     entry['place'][1], ' '.join(pins)))
    for entry in edits['ties']:
        tie_master = 'sg13g2_tiehi' if entry['value'] else 'sg13g2_tielo'
        tie_pin = 'L_HI' if entry['value'] else 'L_LO'
        cells.append('    {%s %s 0 0 {%s %s}}' % (tcl_word(entry['name']), tie_master, tie_pin,
                                                 tcl_word(tie_nets[entry['value']])))
        nets.add(tie_nets[entry['value']])
    new_nets = sorted(net for net in nets if net not in edits['reused_nets'])
    lines.append('set patch_nets {\n%s\n}' % '\n'.join('    ' + tcl_word(n) for n in new_nets))
    lines.append('set patch_cells {\n%s\n}' % '\n'.join(cells))
    lines.append('set patch_registers {\n%s\n}' % '\n'.join('    ' + tcl_word(n) for n in edits['new_registers']))
    lines.append('set patch_connections {\n%s\n}' % '\n'.join(
        '    {%s %s %s}' % (tcl_word(e['cell']), e['pin'], tcl_word(e.get('net') or tie_nets[e['tie']]))
        for e in edits['connections']))
    lines.append('set patch_removed {\n%s\n}' % '\n'.join('    ' + tcl_word(n) for n in edits['removed']))
    open(path, 'w').write('\n'.join(lines) + '\n')


def main():
    banned = set()
    for attempt in range(8):
        culprit = run(banned)
        if culprit is None:
            return
        print('eco_patch: %s matched by chance, taken again without it' % culprit)
        banned.add(culprit)
    raise SystemExit('eco_patch: the patch still differs after 8 attempts')


def run(banned):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='routed netlist of the start revision')
    parser.add_argument('--routed-def', required=True, help='its DEF, for the cells\' places')
    parser.add_argument('--new', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], metavar='PORT=VALUE',
                        help='input held in functional mode, such as scan_en=0')
    parser.add_argument('--clock', action='append', default=[], help='clock input of the registers')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patch', required=True, help='JSON patch written')
    parser.add_argument('--report', required=True)
    parser.add_argument('--edits', help='the patch as Tcl lists, for the layout session')
    args = parser.parse_args()

    library = read_liberty(args.lib)
    masters = read_lef(args.lef)
    routed = Netlist(args.routed, masters)
    new = Netlist(args.new, masters)
    constants = {}
    for entry in args.hold:
        port, value = entry.split('=')
        constants[port] = int(value)
    clocks = set(args.clock)
    faults = []
    report = []

    def is_register(netlist, cell):
        return library.get(netlist.cells[cell][0], {}).get('sequential', False)

    def is_gate(netlist, cell):
        return library.get(netlist.cells[cell][0], {}).get('gate', False)

    # -----------------------------------------------------------------------
    # Registers by name
    # -----------------------------------------------------------------------

    routed_registers = {register_key(c): c for c in routed.cells if is_register(routed, c)}
    new_registers = {register_key(c): c for c in new.cells if is_register(new, c)}
    added = sorted(set(new_registers) - set(routed_registers))
    missing = sorted(set(routed_registers) - set(new_registers))
    if missing:
        faults.append('registers of the routed netlist missing from the new one: %s' % ' '.join(missing[:20]))

    leaves = {}
    routed_sim = Simulator(routed, library, leaves, constants, args.seed)
    new_sim = Simulator(new, library, leaves, constants, args.seed)

    # The clock source of a register: the clock port that it reaches through
    # buffers, and the gates on the way.
    def clock_source(netlist, net):
        gates = []
        while net in netlist.driver:
            cell, pin = netlist.driver[net]
            master, connections = netlist.cells[cell]
            if is_gate(netlist, cell):
                gates.append(cell)
                net = connections.get('CLK')
            elif 'A' in connections and not is_register(netlist, cell):
                net = connections['A']
            else:
                return ('cell:' + cell, gates)
        return (net, gates)

    def enable(simulator, netlist, gates):
        value = MASK
        for cell in gates:
            connections = netlist.cells[cell][1]
            gate_on = simulator.value(connections.get('GATE', "1'b0")) | simulator.value(connections.get('SCE', "1'b0"))
            value &= gate_on
        return value

    # A register's next state: its D where its gates pass the clock, its Q
    # elsewhere. A changed register keeps its gates, so its new D must give
    # the new next state under the routed gates.
    data_pins = ('D', 'RESET_B', 'SET_B')
    targets = []
    changed = []
    for key, cell in sorted(new_registers.items()):
        master, connections = new.cells[cell]
        source, gates = clock_source(new, connections.get('CLK'))
        if key not in routed_registers:
            if source not in clocks or gates:
                faults.append('new register %s is clocked through %s' % (key, ' '.join(gates) or source))
            for pin in data_pins:
                if pin in connections:
                    targets.append((cell, pin))
            continue
        routed_cell = routed_registers[key]
        routed_connections = routed.cells[routed_cell][1]
        routed_source, routed_gates = clock_source(routed, routed_connections.get('CLK'))
        if source != routed_source:
            faults.append('register %s moves from clock %s to %s' % (key, routed_source, source))
        new_enable = enable(new_sim, new, gates)
        routed_enable = enable(routed_sim, routed, routed_gates)
        q_net = [n for p, n in connections.items() if p in ('Q', 'Q_N')]
        q_value = new_sim.value(q_net[0]) if q_net else 0
        for pin in data_pins:
            if pin not in connections:
                continue
            new_value = new_sim.value(connections[pin])
            routed_value = routed_sim.value(routed_connections.get(pin, "1'b1"))
            if pin != 'D':
                if new_value != routed_value:
                    targets.append((cell, pin))
                    changed.append((key, pin))
                continue
            new_next = (new_enable & new_value) | (~new_enable & q_value & MASK)
            routed_next = (routed_enable & routed_value) | (~routed_enable & q_value & MASK)
            if new_next == routed_next:
                continue
            if new_enable != routed_enable:
                faults.append('register %s changes its next state and its clock enable' % key)
            targets.append((cell, pin))
            changed.append((key, pin))

    for port in new.outputs:
        if port in constants or port.startswith('scan_out'):
            continue
        if new_sim.value(new.resolve(port)) != routed_sim.value(routed.resolve(port)):
            faults.append('output %s changes, which the patch does not cover' % port)

    # -----------------------------------------------------------------------
    # Routed nets by function
    # -----------------------------------------------------------------------

    # Only signal nets in functional logic may be reused: no clock, scan or
    # tie net, and none whose function is constant under the held inputs.
    clock_pins = {'CLK', 'GCLK'}
    scan_pins = {'SCE', 'SCD'}
    candidates = collections.defaultdict(list)
    for net in sorted(set(routed.driver) | set(routed.inputs)):
        loads = routed.loads.get(net, [])
        if net in clocks or net in constants:
            continue
        if any(pin in clock_pins for _, pin in loads):
            continue
        if loads and all(pin in scan_pins for _, pin in loads):
            continue
        if net in routed.driver:
            cell, pin = routed.driver[net]
            if pin in clock_pins or is_gate(routed, cell):
                continue
            if library.get(routed.cells[cell][0]) is None:
                continue
        value = routed_sim.value(net)
        if value in (0, MASK) or net in banned:
            continue
        candidates[value].append(net)

    positions = read_positions(args.routed_def)

    def centre(cell):
        x, y, master = positions[cell]
        width, height = masters[master]['size']
        return (x + width / 2, y + height / 2)

    def load_count(net):
        return len(routed.loads.get(net, []))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def net_place(net):
        driver = routed.driver.get(net)
        if driver and driver[0] in positions:
            return centre(driver[0])
        return anchor[0]

    # Reused nets are taken near the register that they feed: a changed
    # register's own place, or for a new one the middle of its module's kept
    # registers.
    module_points = collections.defaultdict(list)
    for key, cell in routed_registers.items():
        if cell in positions:
            module_points[key.split('.', 1)[0]].append(centre(cell))
    anchor = [(0.0, 0.0)]

    def target_place(cell):
        key = register_key(cell)
        if key in routed_registers and routed_registers[key] in positions:
            return centre(routed_registers[key])
        points = module_points.get(key.split('.', 1)[0]) or [p for ps in module_points.values() for p in ps]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # -----------------------------------------------------------------------
    # Cones
    # -----------------------------------------------------------------------

    def is_constant_driver(netlist, net):
        if net in ("1'b0", "1'h0", '0', "1'b1", "1'h1", '1'):
            return True
        if net not in netlist.driver:
            return False
        cell, pin = netlist.driver[net]
        function = library.get(netlist.cells[cell][0], {}).get('functions', {}).get(pin)
        return function in ('0', '1')

    def build(freed):
        """The patch's cells, nets and removals, with loads freed beforehand."""
        net_map = {}
        extra_loads = collections.Counter()
        order = []
        moved = set()

        def loads_on(net):
            return load_count(net) - freed[net] + extra_loads[net]

        def routed_net_for(value):
            """The candidate with room whose driver lies nearest the target."""
            best = None
            for candidate in candidates.get(value, []):
                if loads_on(candidate) >= FANOUT_LIMIT:
                    continue
                gap = distance(net_place(candidate), anchor[0])
                if best is None or (gap, loads_on(candidate)) < best[0]:
                    best = ((gap, loads_on(candidate)), candidate)
            return best[1] if best else None

        def map_net(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in net_map:
                    stack.pop()
                    continue
                value = new_sim.value(current)
                if is_constant_driver(new, current):
                    net_map[current] = ('const', 1 if value else 0)
                    stack.pop()
                    continue
                leaf = new_sim.leaf_name(current)
                if leaf is not None and leaf.startswith('reg:') and leaf[4:].split('/')[0] in added:
                    net_map[current] = ('new', current)
                    stack.pop()
                    continue
                found = routed_net_for(value) if value not in (0, MASK) else None
                if found is not None:
                    net_map[current] = ('routed', found)
                    extra_loads[found] += 1
                    stack.pop()
                    continue
                if leaf is not None:
                    # A full net's complement with room feeds a new inverter.
                    complement = routed_net_for(value ^ MASK)
                    if complement is None:
                        # A new buffer takes over the scan load of a full net
                        # and has room for the patch's loads.
                        split = None
                        for candidate in candidates.get(value, []):
                            for cell, pin in routed.loads.get(candidate, []):
                                if pin in scan_pins and (cell, pin) not in moved:
                                    split = (candidate, cell, pin)
                                    break
                            if split:
                                break
                        if split is None:
                            faults.append('no routed net with room carries %s or its complement (%s)' % (current, leaf))
                            net_map[current] = ('routed', current)
                        else:
                            moved.add(split[1:])
                            order.append(('split', current, split))
                            net_map[current] = ('new', current)
                    else:
                        extra_loads[complement] += 1
                        order.append(('inverter', current, complement))
                        net_map[current] = ('new', current)
                    stack.pop()
                    continue
                cell, pin = new.driver[current]
                master, connections = new.cells[cell]
                if is_gate(new, cell):
                    faults.append('the patch would hold clock gate %s' % cell)
                pending = [n for p, n in connections.items()
                           if masters[master]['pins'][p]['direction'] != 'OUTPUT' and n not in net_map]
                if pending:
                    stack.extend(pending)
                    continue
                order.append(('cell', cell))
                net_map[current] = ('new', current)
                stack.pop()
            return net_map[net]

        for cell, pin in targets:
            anchor[0] = target_place(cell)
            map_net(new.cells[cell][1][pin])

        # Routed cells that drive nothing once the changed registers moved
        disconnected = [routed.cells[routed_registers[key]][1][pin] for key, pin in changed]
        loads_left = collections.Counter()
        for net in routed.loads:
            loads_left[net] = load_count(net) + extra_loads[net]
        for net in disconnected:
            loads_left[net] -= 1
        removed = []
        queue = [net for net in disconnected if loads_left[net] == 0]
        while queue:
            net = queue.pop()
            if net not in routed.driver:
                continue
            cell, pin = routed.driver[net]
            master, connections = routed.cells[cell]
            if is_register(routed, cell) or library.get(master) is None or cell in removed:
                continue
            outputs = [n for p, n in connections.items() if masters[master]['pins'][p]['direction'] == 'OUTPUT']
            if any(loads_left[n] > 0 for n in outputs):
                continue
            removed.append(cell)
            for p, n in connections.items():
                if masters[master]['pins'][p]['direction'] != 'OUTPUT':
                    loads_left[n] -= 1
                    if loads_left[n] == 0:
                        queue.append(n)
        return {'net_map': net_map, 'extra_loads': extra_loads, 'order': order, 'removed': removed,
                'loads_left': loads_left, 'map_net': map_net}

    # Each reuse is confirmed on patterns of another seed. A routed net that
    # matched by chance, as rare decodes can, is no longer offered and the
    # cones are taken again. A second pass may use the loads that the first
    # pass's removals free.
    confirm_leaves = {}
    confirm_new = Simulator(new, library, confirm_leaves, constants, args.seed + 2)
    confirm_routed = Simulator(routed, library, confirm_leaves, constants, args.seed + 2)
    rejected = []
    for attempt in range(8):
        first_faults = len(faults)
        state = build(collections.Counter())
        if len(faults) > first_faults:
            del faults[first_faults:]
            freed = collections.Counter()
            for cell in state['removed']:
                master, connections = routed.cells[cell]
                for pin, net in connections.items():
                    if masters[master]['pins'][pin]['direction'] != 'OUTPUT':
                        freed[net] += 1
            state = build(freed)
        false = [(net, target[1]) for net, target in state['net_map'].items()
                 if target[0] == 'routed' and confirm_new.value(net) != confirm_routed.value(target[1])]
        if not false:
            break
        for net, found in false:
            rejected.append('%s for %s' % (found, net))
            value = new_sim.value(net)
            candidates[value] = [candidate for candidate in candidates[value] if candidate != found]
    else:
        faults.append('reused nets still differ after 8 attempts')
    net_map = state['net_map']
    extra_loads = state['extra_loads']
    order = state['order']
    removed = state['removed']
    map_net = state['map_net']
    for net, count in state['loads_left'].items():
        if count > FANOUT_LIMIT and extra_loads[net]:
            faults.append('routed net %s ends with %d loads' % (net, count))

    # -----------------------------------------------------------------------
    # Edits
    # -----------------------------------------------------------------------

    names = {}
    counter = 0
    for item in order:
        counter += 1
        names[item[1]] = '%s%s_%d' % (args.prefix, {'cell': 'cell', 'inverter': 'inv', 'split': 'split'}[item[0]],
                                      counter)
    for key in added:
        names[new_registers[key]] = new_registers[key]
    net_names = {}
    net_counter = 0

    def net_name(kind, net):
        nonlocal net_counter
        if kind == 'routed':
            return net
        if net not in net_names:
            driver = new.driver.get(net)
            if driver and register_key(driver[0]) in added:
                net_names[net] = net
            else:
                net_counter += 1
                net_names[net] = '%snet_%d' % (args.prefix, net_counter)
        return net_names[net]

    ties = {}
    edits = {'cells': [], 'connections': [], 'removed': [], 'new_registers': [], 'ties': []}

    def connection(net):
        kind, name = map_net(net)
        if kind == 'const':
            if name not in ties:
                ties[name] = '%stie_%s' % (args.prefix, 'hi' if name else 'lo')
            return {'tie': name}
        return {'net': net_name(kind, name)}

    for item in order + [('cell', new_registers[key]) for key in added]:
        if item[0] == 'inverter':
            _, net, complement = item
            edits['cells'].append({'name': names[net], 'master': INVERTER,
                                   'pins': {'A': {'net': complement}, 'Y': {'net': net_name('new', net)}}})
            continue
        if item[0] == 'split':
            _, net, (full, cell, pin) = item
            edits['cells'].append({'name': names[net], 'master': BUFFER,
                                   'pins': {'A': {'net': full}, 'X': {'net': net_name('new', net)}}})
            edits['connections'].append({'cell': cell, 'pin': pin, 'net': net_name('new', net)})
            continue
        cell = item[1]
        master, connections = new.cells[cell]
        pins = {}
        for pin, net in connections.items():
            if masters[master]['pins'][pin]['direction'] == 'OUTPUT':
                if net_map.get(net, ('new',))[0] == 'new' or register_key(cell) in added:
                    pins[pin] = {'net': net_name('new', net)}
            elif pin == 'CLK' and register_key(cell) in added:
                pins[pin] = {'clock': new.resolve(net)}
            else:
                pins[pin] = connection(net)
        edits['cells'].append({'name': names[cell], 'master': master, 'pins': pins})
        if register_key(cell) in added:
            edits['new_registers'].append(names[cell])

    # Changed registers take their new next-state net.
    for key, pin in changed:
        routed_cell = routed_registers[key]
        net = new.cells[new_registers[key]][1][pin]
        edits['connections'].append({'cell': routed_cell, 'pin': pin, **connection(net)})
    edits['removed'] = sorted(removed)
    edits['ties'] = [{'name': name, 'value': value} for value, name in sorted(ties.items())]

    # -----------------------------------------------------------------------
    # Check
    # -----------------------------------------------------------------------

    # The routed netlist with the patch applied must give every register of
    # the new netlist its next state, on patterns of another seed.
    patched = copy.copy(routed)
    patched.cells = {name: (master, dict(connections)) for name, (master, connections) in routed.cells.items()
                     if name not in set(edits['removed'])}
    tie_nets = {}
    for entry in edits['ties']:
        tie_nets[entry['value']] = 'tie_%d' % entry['value']
        patched.cells[entry['name']] = ('sg13g2_tiehi' if entry['value'] else 'sg13g2_tielo',
                                        {'L_HI' if entry['value'] else 'L_LO': tie_nets[entry['value']]})
    for entry in edits['cells']:
        master = entry['master']
        connections = {}
        for pin, target in entry['pins'].items():
            if 'net' in target:
                connections[pin] = target['net']
            elif 'tie' in target:
                connections[pin] = tie_nets[target['tie']]
            elif 'clock' in target:
                connections[pin] = target['clock']
        patched.cells[entry['name']] = (master, connections)
    for entry in edits['connections']:
        patched.cells[entry['cell']][1][entry['pin']] = entry.get('net') or tie_nets[entry['tie']]
    patched.index()
    check_leaves = {}
    patched_sim = Simulator(patched, library, check_leaves, constants, args.seed + 1)
    check_sim = Simulator(new, library, check_leaves, constants, args.seed + 1)
    patched_registers = {register_key(c): c for c in patched.cells if is_register(patched, c)}
    mismatches = []
    for key, cell in sorted(new_registers.items()):
        connections = new.cells[cell][1]
        other = patched.cells[patched_registers[key]][1] if key in patched_registers else {}
        source, gates = clock_source(new, connections.get('CLK'))
        other_source, other_gates = clock_source(patched, other.get('CLK'))
        new_enable = enable(check_sim, new, gates)
        other_enable = enable(patched_sim, patched, other_gates)
        q_net = connections.get('Q')
        q_value = check_sim.value(q_net) if q_net else 0
        for pin in data_pins:
            if pin not in connections:
                continue
            new_value = check_sim.value(connections[pin])
            other_value = patched_sim.value(other.get(pin, "1'b1"))
            if pin == 'D':
                new_value = (new_enable & new_value) | (~new_enable & q_value & MASK)
                other_value = (other_enable & other_value) | (~other_enable & q_value & MASK)
            if new_value != other_value:
                mismatches.append('%s/%s' % (key, pin))
    for port in new.outputs:
        if port in constants or port.startswith('scan_out'):
            continue
        if check_sim.value(new.resolve(port)) != patched_sim.value(patched.resolve(port)):
            mismatches.append(port)
    if mismatches:
        faults.append('the patched netlist differs from the new one at %d points: %s'
                      % (len(mismatches), ' '.join(mismatches[:10])))

        # The first net of the new netlist, in order from the leaves, whose
        # patched counterpart differs
        patched_name = {}
        for net, (kind, name) in net_map.items():
            if kind == 'routed':
                patched_name[net] = name
            elif kind == 'new':
                patched_name[net] = net_names.get(net, net)
        key, pin = mismatches[0].split('/') if '/' in mismatches[0] else (None, None)
        if key:
            stack = [new.cells[new_registers[key]][1][pin]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in patched_name:
                    continue
                seen.add(net)
                if check_sim.value(net) == patched_sim.value(patched_name[net]):
                    continue
                inputs = []
                if net in new.driver and net_map[net][0] == 'new':
                    cell, _ = new.driver[net]
                    master, connections = new.cells[cell]
                    inputs = [n for p, n in connections.items() if masters[master]['pins'][p]['direction'] != 'OUTPUT']
                bad = [n for n in inputs if n in patched_name and check_sim.value(n) != patched_sim.value(patched_name[n])]
                if not bad:
                    faults.append('first differing net %s, patched as %s (%s)' % (net, patched_name[net], net_map[net][0]))
                    if net_map[net][0] == 'routed':
                        return patched_name[net]
                    break
                stack.extend(bad)

    # -----------------------------------------------------------------------
    # Places
    # -----------------------------------------------------------------------

    # Each new cell starts at the mean of its routed neighbours and then
    # settles at the mean of all its neighbours.
    nets_of = collections.defaultdict(set)
    members = collections.defaultdict(set)
    fixed_points = collections.defaultdict(list)
    for entry in edits['cells']:
        for pin, target in entry['pins'].items():
            if 'net' in target:
                nets_of[entry['name']].add(target['net'])
                members[target['net']].add(entry['name'])
    for entry in edits['connections']:
        if 'net' in entry:
            fixed_points[entry['net']].append(centre(entry['cell']))
    routed_nets = {net for net in members if net in routed.driver or net in routed.loads}
    for net in routed_nets:
        pins = list(routed.loads.get(net, []))
        if net in routed.driver:
            pins.append(routed.driver[net])
        for cell, _ in pins:
            if cell and cell not in removed and cell in positions:
                fixed_points[net].append(centre(cell))
    place = {}
    for entry in edits['cells']:
        points = [p for net in nets_of[entry['name']] for p in fixed_points.get(net, [])]
        if not points:
            points = [p for points in fixed_points.values() for p in points] or [(0.0, 0.0)]
        place[entry['name']] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(60):
        for entry in edits['cells']:
            points = []
            for net in nets_of[entry['name']]:
                points.extend(fixed_points.get(net, []))
                points.extend(place[other] for other in members[net] if other != entry['name'])
            if points:
                place[entry['name']] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points))
    for entry in edits['cells']:
        entry['place'] = [round(v, 3) for v in place[entry['name']]]

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    kinds = collections.Counter(entry['master'] for entry in edits['cells'])
    removed_kinds = collections.Counter(routed.cells[c][0] for c in removed)
    reused_nets = sorted({v[1] for v in net_map.values() if v[0] == 'routed'})
    report.append('registers added     %d' % len(added))
    report.append('registers changed   %d (%s)' % (len(changed), ' '.join(sorted({k for k, _ in changed}))))
    report.append('cells added         %d' % len(edits['cells']))
    report.append('cells removed       %d' % len(removed))
    report.append('tie cells added     %d' % len(ties))
    report.append('routed nets reused  %d' % len(reused_nets))
    report.append('reuses refuted      %d (%s)' % (len(rejected), '; '.join(rejected)))
    report.append('')
    report.append('Cells added by kind')
    for master, count in sorted(kinds.items()):
        report.append('  %-24s %5d' % (master, count))
    report.append('')
    report.append('Cells removed by kind')
    for master, count in sorted(removed_kinds.items()):
        report.append('  %-24s %5d' % (master, count))
    report.append('')
    report.append('New registers')
    for key in added:
        report.append('  ' + key)
    report.append('')
    report.append('Routed nets that take a new load')
    for net in reused_nets:
        report.append('  %-48s %d+%d' % (net, load_count(net), extra_loads[net]))
    report.append('')
    report.append('Faults')
    report.extend('  ' + fault for fault in faults) if faults else report.append('  none')
    edits['faults'] = faults
    edits['reused_nets'] = reused_nets
    json.dump(edits, open(args.patch, 'w'), indent=1)
    if args.edits:
        write_edits(edits, args.edits, args.prefix)
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report[:7]))
    if faults:
        for fault in faults:
            print('eco_patch: ' + fault, file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
