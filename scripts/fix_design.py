#!/usr/bin/env python3
# ===========================================================================
# fix_design.py  -  design file of the patched source copy
# ===========================================================================

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--clock', action='append', default=[], metavar='PORT=NS',
                        help='period and target of a clock port, for a grade at another period')
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Only files of the copy move; test data and the specification stay.
    def moved(path):
        copy = os.path.join(args.prefix, path)
        if not os.path.exists(copy):
            raise SystemExit(f'fix_design: {copy} is not in the copy')
        return copy

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
    design['model'] = moved(design['model'])

    for setting in args.clock:
        port, _, period = setting.partition('=')
        clocks = [clock for clock in design['clocks'] if clock['port'] == port]
        if len(clocks) != 1 or not period:
            raise SystemExit(f'fix_design: --clock {setting} names no single clock of the design')
        clocks[0]['period_ns'] = float(period)
        clocks[0]['target_ns'] = float(period)
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
