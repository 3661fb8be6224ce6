#!/usr/bin/env python3
# ===========================================================================
# spare_probe.py  -  probe nets on the open outputs of spare cells
# ===========================================================================

import argparse
import re
import sys

from check_floorplan import read_lef_sizes


def output_pins(lef_paths):
    """Output pins of every cell, from the LEF."""
    outputs = {}
    for (macro, pin), direction in read_lef_sizes(lef_paths)[1].items():
        if direction == "OUTPUT":
            outputs.setdefault(macro, []).append(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="routed DEF")
    parser.add_argument("output", help="the DEF with the probe nets added")
    parser.add_argument("nets", help="file that gets the probe nets' names")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        text = handle.read()
    outputs = output_pins(arguments.lef)

    # Spares with an output, placed, and no net on that output
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    spares = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        if not name.startswith(arguments.prefix) or "_tie" in name:
            continue
        for pin in outputs.get(master, []):
            spares.append((name, pin, int(match.group(3)), int(match.group(4))))

    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    connected = set(re.findall(r"\( (\S+) (\S+) \)", text[nets_start:nets_end]))
    used = [(name, pin) for name, pin, _, _ in spares if (name, pin) in connected]
    if used:
        sys.exit("spare_probe: %d spare outputs already carry a net, such as %s/%s"
                 % (len(used), used[0][0], used[0][1]))
    if len(spares) < 2:
        sys.exit("spare_probe: fewer than two spare outputs in %s" % arguments.input)

    # Neighbours along each row are joined in pairs, the last three
    # together where a row has an odd count.
    spares.sort(key=lambda spare: (spare[3], spare[2]))
    groups = []
    index = 0
    while index < len(spares):
        rest = len(spares) - index
        size = 3 if rest == 3 else 2
        groups.append(spares[index:index + size])
        index += size

    lines = []
    names = []
    for number, group in enumerate(groups):
        name = "spare_probe_%d" % number
        names.append(name)
        terms = " ".join("( %s %s )" % (inst, pin) for inst, pin, _, _ in group)
        lines.append("    - %s %s + USE SIGNAL ;" % (name, terms))

    header = re.compile(r"\nNETS (\d+) ;")
    match = header.search(text, nets_start - 1)
    count = int(match.group(1)) + len(groups)
    text = (text[:match.start()] + "\nNETS %d ;" % count + text[match.end():nets_end]
            + "\n" + "\n".join(lines) + text[nets_end:])

    with open(arguments.output, "w") as handle:
        handle.write(text)
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("spare_probe: %d spare outputs on %d probe nets" % (len(spares), len(groups)))


if __name__ == "__main__":
    main()
