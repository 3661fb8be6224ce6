#!/usr/bin/env python3
# ===========================================================================
# compare_budget_pins.py  -  reference pins of a standalone SDC
# ===========================================================================

import argparse
import re
import sys

REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))


def report_pins(path):
    label = None
    pins = {}
    for line in read_lines(path):
        fields = line.split()
        if fields[:2] == ["#", "view"] and len(fields) == 9:
            label = "%s %s %s" % (fields[2], fields[4], fields[6])
        elif fields[:2] == ["#", "reference"]:
            if len(fields) != 4 or fields[2] in pins:
                raise InputError("%s: cannot read '%s'" % (path, line))
            pins[fields[2]] = fields[3]
    if label is None:
        raise InputError("%s has no header line" % path)
    if not pins:
        raise InputError("%s names no reference pin" % path)
    return label, pins


def sdc_pins(path):
    found = {}
    for line in read_lines(path):
        if line.lstrip().startswith("#"):
            continue
        for clock, pin in REFERENCE.findall(line):
            found.setdefault(clock, set()).add(pin)
    if not found:
        raise InputError("%s has no -reference_pin" % path)
    for clock, pins in found.items():
        if len(pins) != 1:
            raise InputError("%s gives %s %d reference pins" % (path, clock, len(pins)))
    return {clock: pins.pop() for clock, pins in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="pairs: a port-time report under the views' SDC, then the standalone SDC")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="CLOCK",
                        help="the pin of this clock must differ")
    arguments = parser.parse_args()

    if len(arguments.files) % 2:
        print("FAIL an odd number of files, which do not pair")
        return 1

    errors = []
    differ = []
    for index in range(0, len(arguments.files), 2):
        try:
            label, picked = report_pins(arguments.files[index])
            written = sdc_pins(arguments.files[index + 1])
        except InputError as error:
            errors.append(str(error))
            continue
        for clock in sorted(set(picked) | set(written)):
            left, right = picked.get(clock, "none"), written.get(clock, "none")
            status = "same" if left == right else "DIFFERENT"
            print("%-32s %-8s %-9s picked %s, written %s" % (label, clock, status, left, right))
            if left != right:
                differ.append(clock)

    for message in errors:
        print("FAIL " + message)
    if arguments.expect_fail:
        missing = sorted(set(arguments.expect_fail) - set(differ))
        others = sorted(set(differ) - set(arguments.expect_fail))
        for clock in missing:
            print("FAIL the pin of %s was expected to differ" % clock)
        for clock in others:
            print("FAIL the pin of %s differs as well" % clock)
        seen = not errors and not missing and not others
        print("expected a different pin for %s: %s" % (", ".join(sorted(arguments.expect_fail)), "seen" if seen else "not seen"))
        return 0 if seen else 1
    if differ:
        print("FAIL %d pins differ" % len(differ))
    if errors or differ:
        return 1
    print("PASS every written pin is the helper's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
