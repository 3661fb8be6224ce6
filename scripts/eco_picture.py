#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py  -  layout picture with an ECO's cells marked
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402
from spare_picture import save_marked  # noqa: E402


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

    save_marked(args.gds, ((1001, 0x40e0ff, removed, args.mark), (1002, 0xff2020, added, args.mark)),
                args.width, args.output)
    print('cells marked: %d added (red), %d removed (cyan)' % (len(added), len(removed)))


if __name__ == '__main__':
    main()
