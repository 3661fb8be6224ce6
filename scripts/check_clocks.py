#!/usr/bin/env python3
# ===========================================================================
# check_clocks.py  -  clock insertion delay and register spread
# ===========================================================================

import argparse
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
GROUPS = ("clk", "reg_clk", "clk_sram")


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split()[:2] != ["group", "corner"]:
        raise SystemExit("check_clocks: %s has no header line" % path)
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7:
            raise SystemExit("check_clocks: cannot read line '%s' of %s" % (line, path))
        group, corner = fields[:2]
        period, pins, low, mean, high = (float(value) for value in fields[2:])
        rows[(group, corner)] = {"pins": pins, "min": low, "mean": mean, "max": high}
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--insertion-max", type=float, required=True, help="clk mean insertion delay, ns")
    parser.add_argument("--spread-max", type=float, required=True, help="clk register arrivals, max - min, ns")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    faults = []
    for corner in CORNERS:
        missing = [group for group in GROUPS if (group, corner) not in rows]
        if missing:
            faults.append("%s: no row for %s" % (corner, ", ".join(missing)))
            continue
        registers = rows[("clk", corner)]
        srams = rows[("clk_sram", corner)]
        spread = registers["max"] - registers["min"]
        lead = registers["min"] - srams["max"]
        print("%-16s clk insertion %.3f ns, spread %.3f ns, SRAMs lead by %.3f ns"
              % (corner, registers["mean"], spread, lead))
        if registers["mean"] > arguments.insertion_max:
            faults.append("%s: clk insertion %.3f ns over %.3f ns" % (corner, registers["mean"], arguments.insertion_max))
        if spread > arguments.spread_max:
            faults.append("%s: clk register spread %.3f ns over %.3f ns" % (corner, spread, arguments.spread_max))
        if lead <= 0:
            faults.append("%s: an SRAM clock pin is clocked %.3f ns after the earliest register" % (corner, -lead))

    for fault in faults:
        print("FAIL " + fault)
    failed = bool(faults)
    if arguments.expect_fail:
        print("expected a failure: %s" % ("seen" if failed else "not seen"))
        return 0 if failed else 1
    if not failed:
        print("PASS clock insertion, spread and SRAM lead")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
