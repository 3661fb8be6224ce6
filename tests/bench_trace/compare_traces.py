#!/usr/bin/env python3
# ===========================================================================
# compare_traces.py  -  edge-by-edge comparison of two port traces
# ===========================================================================

import argparse
import re
import sys

# time, clocks, resets, then the ports as icf_trace.sv writes them
LINE = re.compile(r'^\d+ [01xz]{2}( [0-9a-fA-FxXzZ]+){14}$')
FIELDS = ('time', 'clk reg_clk', 'rst_n reg_rst_n', 'in_valid in_ready', 'in_data',
          'in_flag_sym in_flag_pfx in_flag_probe', 'out_valid out_ready', 'out_data',
          'out_flag_sym out_flag_pfx out_flag_probe', 'reg_req reg_ack reg_write', 'reg_addr',
          'reg_wdata', 'reg_rdata', 'scan_mode scan_en', 'scan_in', 'scan_out')
SHOWN = 5


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError('cannot read %s: %s' % (path, error.strerror))
    if not lines:
        raise TraceError('%s holds no edge' % path)
    for number, line in enumerate(lines, 1):
        if not LINE.match(line):
            raise TraceError('%s line %d is not a trace line: %r' % (path, number, line[:120]))
    return lines


def changed_fields(first, second):
    return [name for name, a, b in zip(FIELDS, first.split(), second.split()) if a != b]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--expect-fail', action='store_true')
    arguments = parser.parse_args()

    # A trace that cannot be read fails in either mode.
    try:
        reference = read_trace(arguments.reference)
        candidate = read_trace(arguments.candidate)
    except TraceError as error:
        print('TRACE ERROR %s' % error)
        return 2

    differing = [number for number, (a, b) in enumerate(zip(reference, candidate), 1) if a != b]
    print('reference  %s, %d edges' % (arguments.reference, len(reference)))
    print('candidate  %s, %d edges' % (arguments.candidate, len(candidate)))
    for number in differing[:SHOWN]:
        print('edge %d differs in %s' % (number, ', '.join(changed_fields(reference[number - 1],
                                                                         candidate[number - 1]))))
        print('  reference  %s' % reference[number - 1])
        print('  candidate  %s' % candidate[number - 1])
    if len(reference) != len(candidate):
        print('lengths differ by %d edges' % (len(candidate) - len(reference)))
    failed = bool(differing) or len(reference) != len(candidate)
    print('%d differing edges, verdict %s' % (len(differing), 'FAIL' if failed else 'PASS'))

    if arguments.expect_fail:
        print('expected a failure: %s' % ('seen' if failed else 'not seen'))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
