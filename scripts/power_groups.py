#!/usr/bin/env python3
# ===========================================================================
# power_groups.py  -  workload power of icf by cell group
# ===========================================================================

import argparse
import re
import sys

GROUPS = (
    ("enable flip-flops", lambda name, cell: cell.startswith("sg13g2_sdf") and "$_DFFE_" in name),
    ("other flip-flops", lambda name, cell: cell.startswith("sg13g2_sdf")),
    ("clock gates", lambda name, cell: cell.startswith("sg13g2_slgcp")),
    ("clock tree buffers", lambda name, cell: re.match(r"^(clkbuf|clkload|sram_clk)", name) is not None),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("other logic", lambda name, cell: True),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    totals = {name: [0, 0.0] for name, _ in GROUPS}
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit("power_groups: %s has no instance table header" % arguments.instances)
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit("power_groups: cannot read line '%s'" % line.strip())
            name, cell, power = fields[0], fields[1], float(fields[column])
            if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            for group, test in GROUPS:
                if test(name, cell):
                    totals[group][0] += 1
                    totals[group][1] += power
                    break

    total = sum(power for _, power in totals.values())
    print("%-20s %9s %9s" % ("group", "instances", "mW"))
    for group, _ in GROUPS:
        count, power = totals[group]
        print("%-20s %9d %9.2f" % (group, count, power * 1e3))
    print("%-20s %9s %9.2f" % ("total", "", total * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
