#!/usr/bin/env python3
# ===========================================================================
# eco_nets.py  -  nets that an ECO adds or changes
# ===========================================================================

"""List the regular nets of a patched DEF that are new, or whose pins differ
from the same net's in the start DEF, and the nets that the patch removed.
Only these are routed again. A kept net whose Metal2 wiring or Metal1 via
lies over a new cell's signal pin shuts the pin in: a signal net that does
is ripped up and routed again, and a clock or supply net that does is a
fault, since neither may be ripped up."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from held_nets import DefFile, Technology, connections, net_rule, regular_wiring, split_statement  # noqa: E402

# Room kept around a pin for the via and the spacing of a wire beside it,
# in microns
PIN_HALO = 0.3
BUCKET = 20000


def read_pin_rects(paths):
    """Metal1 rectangles of each signal pin of each master, and the sizes."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for raw in open(path, errors='replace'):
            words = raw.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = masters.setdefault(words[1], {'size': (0.0, 0.0), 'pins': {}})
            elif master is None:
                continue
            elif words[0] == 'SIZE':
                master['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                master['pins'][pin] = {'use': 'SIGNAL', 'rects': []}
            elif words[0] == 'USE' and pin is not None:
                master['pins'][pin]['use'] = words[1]
            elif words[0] == 'LAYER' and pin is not None:
                layer = words[1]
            elif words[0] == 'RECT' and pin is not None and layer == 'Metal1':
                master['pins'][pin]['rects'].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = layer = None
    return masters


def components(design):
    placed = {}
    for name, _, text in design.statements('COMPONENTS'):
        match = re.search(r'^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                          text, re.S)
        if match:
            placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


def pin_boxes(design, start, masters, skip, extra):
    """Boxes around the signal pins of the cells that the start lacks, and
    around the listed pins of kept cells."""
    units = design.units
    halo = round(PIN_HALO * units)
    boxes = []
    old = components(start)
    for name, (master_name, x, y, orient) in components(design).items():
        if name.startswith(skip) or master_name not in masters:
            continue
        if name in old and name not in extra:
            continue
        master = masters[master_name]
        width, height = (round(v * units) for v in master['size'])
        for pin, entry in master['pins'].items():
            if entry['use'] != 'SIGNAL' or (name in old and pin not in extra[name]):
                continue
            for x1, y1, x2, y2 in entry['rects']:
                x1, y1, x2, y2 = (round(v * units) for v in (x1, y1, x2, y2))
                if orient in ('FS', 'S'):
                    y1, y2 = height - y2, height - y1
                if orient in ('FN', 'S'):
                    x1, x2 = width - x2, width - x1
                boxes.append((name, pin, x + x1 - halo, y + y1 - halo, x + x2 + halo, y + y2 + halo))
    return boxes


def access_shapes(wiring, technology):
    """A net's Metal2 and the Metal1 ends of its vias, which shut in a pin
    below them."""
    rects = [rect[1:] for rect in wiring.rects if rect[0] == 'Metal2']
    for via, _, x, y in wiring.vias:
        if 'Metal1' in technology.via_layers.get(via, []):
            rects.append((x - 100, y - 100, x + 100, y + 100))
    return rects


def blockers(design, boxes, technology, listed):
    """Kept nets whose Metal2 or Metal1 via lies over a box."""
    grid = collections.defaultdict(list)
    for box in boxes:
        for bx in range(box[2] // BUCKET, box[4] // BUCKET + 1):
            for by in range(box[3] // BUCKET, box[5] // BUCKET + 1):
                grid[(bx, by)].append(box)
    found = {}
    for name, _, text in design.statements('NETS'):
        if name in listed:
            continue
        header, routing, _ = split_statement(text)
        if not routing:
            continue
        wiring = regular_wiring(routing, technology, design.rules, net_rule(header))
        for x1, y1, x2, y2 in access_shapes(wiring, technology):
            for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
                for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                    for box in grid.get((bx, by), []):
                        if x1 < box[4] and x2 > box[2] and y1 < box[5] and y2 > box[3]:
                            found.setdefault(name, (set(), 'USE CLOCK' in text or 'USE POWER' in text
                                                    or 'USE GROUND' in text))[0].add('%s/%s' % box[:2])
    return found


def net_pins(path, skip):
    design = DefFile(path)
    nets = {}
    for name, _, text in design.statements('NETS'):
        header, routing, _ = split_statement(text)
        pins = frozenset(pair for pair in connections(header) if not pair[0].startswith(skip))
        nets[name] = (pins, 'USE CLOCK' in text)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('patched')
    parser.add_argument('--output', required=True, help='nets to route, one a line, as the DEF names them')
    parser.add_argument('--report', required=True)
    parser.add_argument('--skip', default='FILLER', help='prefix of cells whose pins are ignored')
    parser.add_argument('--fill-prefix', default='eco_fill', help='prefix of new fill, whose pins are none')
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cells\'')
    parser.add_argument('--shut-in', help='pins of kept cells that the router found shut in, CELL/PIN a line')
    args = parser.parse_args()
    extra = collections.defaultdict(set)
    if args.shut_in:
        for line in open(args.shut_in):
            if '/' in line:
                cell, pin = line.strip().replace('\\', '').rsplit('/', 1)
                extra[cell].add(pin)

    start = net_pins(args.start, args.skip)
    patched = net_pins(args.patched, args.skip)
    added = sorted(name for name in patched if name not in start)
    changed = sorted(name for name in patched if name in start and patched[name][0] != start[name][0])
    removed = sorted(name for name in start if name not in patched)
    clocks = [name for name in changed if patched[name][1]]

    design = DefFile(args.patched)
    technology = Technology(args.lef[:1], design.units)
    technology.add_def_vias(design)
    boxes = pin_boxes(design, DefFile(args.start), read_pin_rects(args.lef[1:]), args.fill_prefix, extra)
    found = blockers(design, boxes, technology, set(added + changed))
    ripped = sorted(name for name, (pins, kept) in found.items() if not kept)
    shut = sorted(name for name, (pins, kept) in found.items() if kept)
    with open(args.output, 'w') as output:
        for name in added + changed + ripped:
            output.write(name + '\n')
    lines = ['nets added     %d' % len(added), 'nets changed   %d' % len(changed),
             'nets removed   %d' % len(removed), 'clock nets changed %d (%s)' % (len(clocks), ' '.join(clocks)),
             'nets ripped up %d' % len(ripped), 'clock or supply nets over new pins %d' % len(shut), '',
             'Kept signal nets ripped up, over the pins of']
    lines += ['  %-40s %s' % (name, ' '.join(sorted(found[name][0]))) for name in ripped]
    lines += ['', 'Clock or supply nets over new pins']
    lines += ['  %-40s %s' % (name, ' '.join(sorted(found[name][0]))) for name in shut]
    lines += ['',
             'Changed nets, pins before and after']
    lines += ['  %-48s %4d %4d' % (name, len(start[name][0]), len(patched[name][0])) for name in changed]
    lines += ['', 'Removed nets'] + ['  ' + name for name in removed]
    lines += ['', 'Added nets'] + ['  ' + name for name in added]
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:6]))
    if shut:
        print('eco_nets: %d clock or supply nets lie over new pins' % len(shut), file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
