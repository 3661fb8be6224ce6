#!/usr/bin/env python3
# ===========================================================================
# setup_classes.py  -  failing setup endpoints of a sign-off run by class
# ===========================================================================

# Reads the endpoint slacks that a sign-off run wrote for one mode and
# corner (timing/MODE/CORNER/sta.tsv, rows "slack max setup") and counts
# the endpoints under a slack bound by class of path:
#   512x32 reads    from a 512x32 bank's read data to its capture register
#   stretch offset  from the probe length into the engine's stretch offset
#   products        into a multiplier's product or partial product register
#   others          every other path
# Exit status 1 if the file holds no setup rows.

import argparse
import re
import sys

CLASSES = [
    ("512x32 reads", lambda end, start: re.match(r"u_probe\.g_bank\[\d\]\.u_sram\.u_macro/", start)),
    ("stretch offset", lambda end, start: end.startswith("u_rls.u_seq.stretch_offset")),
    ("products", lambda end, start: re.search(
        r"\.(prod_\w+|product_\w+|(rr|ri|ir|ii)_(high|low)|sp_(re|im)_(high|low)|sq_(re|im))\[", end)),
    ("others", lambda end, start: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ns (default 0)")
    args = parser.parse_args()

    rows = []
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"] and len(fields) >= 7:
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        print("setup_classes: %s holds no setup slacks" % args.tsv)
        return 1

    table = {name: [] for name, _ in CLASSES}
    for slack, end, start in rows:
        if slack >= args.below:
            continue
        for name, rule in CLASSES:
            if rule(end, start):
                table[name].append((slack, end, start))
                break

    print("%d setup endpoints, %d under %.3f ns" % (len(rows), sum(len(v) for v in table.values()), args.below))
    print("%-16s %9s %10s %10s  %s" % ("class", "endpoints", "worst_ns", "total_ns", "worst path"))
    for name, _ in CLASSES:
        ends = sorted(table[name])
        if ends:
            worst = ends[0]
            print("%-16s %9d %10.3f %10.3f  %s to %s" % (name, len(ends), worst[0], sum(e[0] for e in ends),
                                                         worst[2], worst[1]))
        else:
            print("%-16s %9d %10s %10s" % (name, 0, "-", "-"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
