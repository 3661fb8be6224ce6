#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py  -  layout picture with an ECO's cells marked
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--start', required=True, help='DEF of the revision that the ECO started from')
    parser.add_argument('--fill-prefix', default='sg13g2_fill')
    parser.add_argument('--width', type=int, default=760)
    parser.add_argument('--mark', type=float, default=6.0, help='marker edge in um')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    design = Def(args.def_path)
    start = Def(args.start)
    added = [(x, y) for name, (master, x, y, _) in design.components.items()
             if not master.startswith(args.fill_prefix) and name not in start.components]
    removed = [(x, y) for name, (master, x, y, _) in start.components.items()
               if not master.startswith(args.fill_prefix) and name not in design.components]

    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Markers on two scratch layers, drawn over the layout
    half = args.mark / 2.0
    for number, points in ((1001, removed), (1002, added)):
        layer = layout.layer(number, 0)
        for x, y in points:
            top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
    view.add_missing_layers()
    colours = {1001: 0x40e0ff, 1002: 0xff2020}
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
    height = int(args.width * top.dbbox().height() / top.dbbox().width()) + 8
    view.save_image(args.output, args.width, height)
    print('cells marked: %d added (red), %d removed (cyan)' % (len(added), len(removed)))


if __name__ == '__main__':
    main()
