#!/usr/bin/env python3
# ===========================================================================
# compare_outline.py  -  a layout that takes another's place
# ===========================================================================

# Compares two DEFs of the block on what the chip top sees of it: the die,
# every pin (layer, position, net), every macro (master, position,
# orientation) and the supply wiring of the special nets (every routed
# shape, the rails and the grid with them). Cells, signal wiring and the
# special nets' connection lists may differ. Exit status 1 on a difference,
# or with --expect-fail, on none.

import argparse
import re
import sys

from check_floorplan import Def


def special_wiring(path):
    """Every routed shape of the special nets, by net, as sorted text."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise SystemExit("compare_outline: %s has no SPECIALNETS section" % path)
    wiring = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        # Drop the connection list, which names the cells, and keep the shapes.
        body = re.split(r"\+\s+(?=ROUTED|FIXED|COVER|SHIELD)", statement, maxsplit=1)
        if len(body) < 2:
            wiring[name] = []
            continue
        shapes = re.split(r"\s+(?:\+\s+)?(?:ROUTED|FIXED|COVER|NEW)\s+", " " + body[1])
        shapes = [" ".join(shape.split()) for shape in shapes]
        shapes = [shape for shape in shapes if shape and not shape.startswith("+ USE")]
        shapes = [re.sub(r"\s*\+\s+USE\s+\w+$", "", shape) for shape in shapes]
        wiring[name] = sorted(shapes)
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF whose place is taken")
    parser.add_argument("layout", help="DEF that takes it")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    reference = Def(args.reference)
    layout = Def(args.layout)
    faults = []

    if reference.die != layout.die:
        faults.append("die %s um against %s um" % (layout.die, reference.die))

    for name in sorted(set(reference.pins) | set(layout.pins)):
        first = reference.pins.get(name)
        second = layout.pins.get(name)
        if first != second:
            faults.append("pin %s: %s against %s" % (name, second, first))

    def macros(design):
        return {name: component for name, component in design.components.items() if component[0].startswith("RM_")}

    first_macros = macros(reference)
    second_macros = macros(layout)
    for name in sorted(set(first_macros) | set(second_macros)):
        if first_macros.get(name) != second_macros.get(name):
            faults.append("macro %s: %s against %s" % (name, second_macros.get(name), first_macros.get(name)))

    first_wiring = special_wiring(args.reference)
    second_wiring = special_wiring(args.layout)
    shapes = sum(len(value) for value in first_wiring.values())
    for name in sorted(set(first_wiring) | set(second_wiring)):
        first = first_wiring.get(name)
        second = second_wiring.get(name)
        if first is None or second is None:
            faults.append("special net %s is only in one layout" % name)
        elif first != second:
            only_first = len(set(first) - set(second))
            only_second = len(set(second) - set(first))
            faults.append("special net %s: %d shapes only in the reference, %d only in the layout"
                          % (name, only_first, only_second))

    width = reference.die[2] - reference.die[0]
    height = reference.die[3] - reference.die[1]
    print("compare_outline: die %.2f x %.2f um, %d pins, %d macros, %d supply shapes compared"
          % (width, height, len(reference.pins), len(first_macros), shapes))
    if not reference.pins or not first_macros or not shapes:
        faults.append("the reference has no pins, macros or supply shapes to compare")
    for fault in faults[:20]:
        print("    " + fault)
    if len(faults) > 20:
        print("    and %d more" % (len(faults) - 20))

    if args.expect_fail:
        if faults:
            print("FAIL as expected: %d differences" % len(faults))
            return 0
        print("compare_outline: the layouts were expected to differ and do not")
        return 1
    if faults:
        print("FAIL: %d differences" % len(faults))
        return 1
    print("PASS the layout takes the reference's place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
