#!/usr/bin/env python3
# ===========================================================================
# compare_port_times.py  -  port times under two sets of constraints
# ===========================================================================

import argparse
import math
import sys

COLUMNS = tuple("%s_%s_%s" % (kind, side, edge)
                for kind in ("arrival", "required") for side in ("max", "min") for edge in ("rise", "fall"))


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("%s: %s" % (path, error.strerror))
    # Comment lines may come before the header.
    start = 0
    while start < len(lines) and lines[start].startswith("#") and not lines[start].startswith("# view "):
        start += 1
    head = lines[start].split() if start < len(lines) else []
    if len(head) != 9 or head[0] != "#" or head[1::2] != ["view", "mode", "corner", "constraints"]:
        raise ReportError("%s has no header line" % path)
    report = {"path": path, "view": head[2], "mode": head[4], "corner": head[6], "constraints": head[8],
              "references": {}, "ports": {}}
    count = None
    columns_seen = False
    for number, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["#", "reference"] and len(fields) == 4:
            report["references"][fields[2]] = fields[3]
        elif fields[:2] == ["#", "ports"] and len(fields) == 3:
            count = int(fields[2])
        elif fields[:2] == ["port", "direction"]:
            if tuple(fields[2:]) != COLUMNS:
                raise ReportError("%s:%d: columns are not %s" % (path, number, " ".join(COLUMNS)))
            columns_seen = True
        elif columns_seen and count is None and len(fields) == 2 + len(COLUMNS):
            values = []
            for text in fields[2:]:
                try:
                    values.append(float(text))
                except ValueError:
                    raise ReportError("%s:%d: cannot read '%s'" % (path, number, text))
            report["ports"][fields[0]] = (fields[1], values)
        else:
            raise ReportError("%s:%d: cannot read '%s'" % (path, number, line))
    if not columns_seen:
        raise ReportError("%s has no column line" % path)
    if count is None:
        raise ReportError("%s ends without its port count, so it is cut short" % path)
    if count != len(report["ports"]) or count == 0:
        raise ReportError("%s holds %d ports, its last line says %d" % (path, len(report["ports"]), count))
    return report


def differ(left, right, tolerance):
    # INF stands for no path, and must stand on both sides.
    if math.isinf(left) or math.isinf(right):
        return left != right, 0.0
    return abs(left - right) > tolerance, abs(left - right)


def compare(reference, candidate, tolerance):
    faults = []
    for key in ("view", "mode", "corner"):
        if reference[key] != candidate[key]:
            faults.append((None, "%s and %s differ in %s (%s, %s)"
                           % (reference["path"], candidate["path"], key, reference[key], candidate[key])))
    if faults:
        return faults, (0.0, "")
    largest = (0.0, "")
    for port in sorted(set(reference["ports"]) | set(candidate["ports"])):
        for report in (reference, candidate):
            if port not in report["ports"]:
                faults.append((port, "%s is missing from %s" % (port, report["path"])))
        if port not in reference["ports"] or port not in candidate["ports"]:
            continue
        direction, left = reference["ports"][port]
        other, right = candidate["ports"][port]
        if direction != other:
            faults.append((port, "%s is an %s in one report and an %s in the other" % (port, direction, other)))
        for column, first, second in zip(COLUMNS, left, right):
            failed, gap = differ(first, second, tolerance)
            if gap > largest[0]:
                largest = (gap, "%s %s" % (port, column))
            if failed:
                faults.append((port, "%s %s: %s %g, %s %g ns"
                               % (port, column, reference["constraints"], first, candidate["constraints"], second)))
    return faults, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="pairs of reports: the project's constraints, then the others")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="PORT@CORNER",
                        help="the comparison must fail for this port at this corner")
    arguments = parser.parse_args()

    if len(arguments.reports) % 2:
        print("FAIL an odd number of reports, which do not pair")
        return 1
    expected = set()
    for entry in arguments.expect_fail:
        port, _, corner = entry.rpartition("@")
        if not port or not corner:
            print("FAIL cannot read --expect-fail %s" % entry)
            return 1
        expected.add((port, corner))

    errors = []
    failed_at = set()
    others = 0
    largest = (0.0, "")
    for index in range(0, len(arguments.reports), 2):
        try:
            reference = read_report(arguments.reports[index])
            candidate = read_report(arguments.reports[index + 1])
        except ReportError as error:
            errors.append(str(error))
            continue
        faults, pair_largest = compare(reference, candidate, arguments.tolerance)
        label = "%s %s %s" % (reference["view"], reference["mode"], reference["corner"])
        pins = " ".join("%s %s" % item for item in sorted(reference["references"].items()))
        print("%-36s %3d ports, largest difference %.4f ns (%s), %d over %.4f ns; reference pins %s"
              % (label, len(reference["ports"]), pair_largest[0], pair_largest[1] or "none",
                 len(faults), arguments.tolerance, pins or "none"))
        if pair_largest[0] > largest[0]:
            largest = (pair_largest[0], "%s %s" % (label, pair_largest[1]))
        for port, message in faults:
            if port is None:
                errors.append(message)
            elif (port, reference["corner"]) in expected:
                failed_at.add((port, reference["corner"]))
                print("  expected: %s" % message)
            else:
                others += 1
                print("%s %s: %s" % ("  also" if expected else "FAIL", label, message))

    for message in errors:
        print("FAIL " + message)
    print("largest difference %.4f ns (%s)" % (largest[0], largest[1] or "none"))

    if arguments.expect_fail:
        missing = sorted(expected - failed_at)
        for port, corner in missing:
            print("FAIL no difference seen for %s at %s" % (port, corner))
        seen = not errors and not missing
        print("expected a failure for %s: %s" % (", ".join(sorted(arguments.expect_fail)), "seen" if seen else "not seen"))
        return 0 if seen else 1
    if errors or others:
        return 1
    print("PASS every port within %.4f ns" % arguments.tolerance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
