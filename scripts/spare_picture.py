#!/usr/bin/env python3
# ===========================================================================
# spare_picture.py  -  layout picture with the spare cells marked
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402
from map_patch import read_directions  # noqa: E402


def save_marked(gds, groups, width, output):
    """A picture of a GDS with square markers of the given edge in um on
    scratch layers, each group (layer number, colour, points, edge) drawn
    over the layout, which is dimmed."""
    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    colours = {}
    for number, colour, points, edge in groups:
        half = edge / 2.0
        layer = layout.layer(number, 0)
        colours[number] = colour
        for x, y in points:
            top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        number = props.source_layer
        if number in colours:
            props.fill_color = colours[number]
            props.frame_color = colours[number]
            props.dither_pattern = 0
        else:
            props.fill_color = (props.fill_color & 0xfefefe) >> 1
            props.frame_color = (props.frame_color & 0xfefefe) >> 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    height = int(width * top.dbbox().height() / top.dbbox().width()) + 8
    view.save_image(output, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=760)
    parser.add_argument('--mark', type=float, default=14.0, help='marker edge in um')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    design = Def(args.def_path)
    outputs = read_directions(args.lef)
    net_of = {}
    for net, members in design.nets.items():
        for component, pin in members:
            net_of[(component, pin)] = net

    # A spare is used once its output drives a net.
    used, free = [], []
    for name, (master, x, y, _) in design.components.items():
        if not name.startswith('spare_') or '_tie' in name:
            continue
        driven = any((name, pin) in net_of for pin in outputs.get(master, ()))
        (used if driven else free).append((x, y))

    save_marked(args.gds, ((1001, 0xffffff, free, args.mark), (1002, 0xff2020, used, args.mark)),
                args.width, args.output)
    print('spares marked: %d free (white), %d used (red)' % (len(free), len(used)))


if __name__ == '__main__':
    main()
