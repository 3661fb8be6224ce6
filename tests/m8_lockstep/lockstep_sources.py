#!/usr/bin/env python3
# ===========================================================================
# lockstep_sources.py  -  renamed module sets of the lockstep testbench
# ===========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Both copies are placed under one top, so every module that a tree defines
# gets the prefix of its side. Kit models are shared and keep their names.
PREFIXES = {'reference': 'ref_', 'derivative': 'm8_'}


def load(path):
    with open(path) as handle:
        return json.load(handle)


# ---------------------------------------------------------------------------
# Module renaming
# ---------------------------------------------------------------------------

def prefixed_copy(design, prefix, folder):
    texts = {}
    for path in design['files']:
        if not os.path.isfile(path):
            raise SystemExit(f'lockstep_sources: {path} is missing')
        with open(path) as handle:
            texts[path] = handle.read()

    names = set()
    for path, text in texts.items():
        for name in re.findall(r'^\s*module\s+(\w+)', text, re.M):
            if name in names:
                raise SystemExit(f'lockstep_sources: module {name} is defined twice')
            names.add(name)
    if 'icf' not in names:
        raise SystemExit('lockstep_sources: the tree defines no module icf')

    pattern = re.compile(r'\b(' + '|'.join(sorted(names, key=len, reverse=True)) + r')\b')
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(copy)
    return copies


# ---------------------------------------------------------------------------
# Bench entries
# ---------------------------------------------------------------------------

# A folder name from the plusargs, such as stalls_seed3 for
# "+test=stalls +seed=3". Chained tests are joined by a hyphen.
def entry_name(plusargs):
    words = dict(word[1:].split('=', 1) for word in plusargs.split())
    name = words.pop('test', 'workload').replace(',', '-')
    for key, value in sorted(words.items()):
        name += f'_{key}{value}'
    return name


def write_entries(design, folder, period):
    os.makedirs(folder, exist_ok=True)
    names = []
    for plusargs in design['bench']['plusargs']:
        name = entry_name(plusargs)
        if name in names:
            raise SystemExit(f'lockstep_sources: two bench entries are named {name}')
        names.append(name)
        with open(os.path.join(folder, name + '.args'), 'w') as handle:
            handle.write(f'{plusargs} +period_ns={period}\n')
    with open(os.path.join(folder, 'entries.txt'), 'w') as handle:
        handle.write('\n'.join(names) + '\n')


# ---------------------------------------------------------------------------
# Derivative probes
# ---------------------------------------------------------------------------

# The checks read the queue's hold inside the derivative. A tree whose
# queue is still on the two-port macro has no hold, and the checks then
# see an empty one.
HOLD_SIGNALS = ('hold_valid', 'hold_addr_0', 'hold_addr_1', 'hold_addr_2')


def write_probes(derivative_files, path):
    queue = [name for name in derivative_files if os.path.basename(name) == 'icf_diff_queue.v']
    if len(queue) != 1:
        raise SystemExit('lockstep_sources: the derivative has no icf_diff_queue.v')
    with open(queue[0]) as handle:
        text = handle.read()
    found = [name for name in HOLD_SIGNALS if re.search(r'\b' + name + r'\b', text)]
    if found and len(found) != len(HOLD_SIGNALS):
        raise SystemExit(f'lockstep_sources: the queue has only {", ".join(found)} of its hold')
    # The definition is read ahead of the testbench top, which tests it.
    with open(path, 'w') as handle:
        if found:
            handle.write('`define LOCKSTEP_QUEUE_HOLD\n')
        else:
            handle.write('`undef LOCKSTEP_QUEUE_HOLD\n')
            print('lockstep_sources: the derivative queue has no hold, it is checked as empty')


# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

# A failing case is a patch on a copy of the derivative tree, so only the
# copy's design file changes its paths.
def patched_design(design, patch, folder):
    tree = os.path.dirname(os.path.commonpath(design['files']))
    copy = os.path.join(folder, 'tree')
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(tree, copy)
    result = subprocess.run(['patch', '-d', copy, '-p1', '--quiet', '--no-backup-if-mismatch', '-i',
                             os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f'lockstep_sources: {patch} does not apply to {tree}')
    design = dict(design)
    design['files'] = [os.path.join(copy, os.path.relpath(path, tree)) for path in design['files']]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='design file of the reference copy')
    parser.add_argument('--derivative', required=True, help='design file of the derivative copy')
    parser.add_argument('--patch', help='failing case applied to a copy of the derivative')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    reference = load(args.reference)
    derivative = load(args.derivative)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    if args.patch:
        derivative = patched_design(derivative, args.patch, args.out)

    files = []
    for side, design in (('reference', reference), ('derivative', derivative)):
        copies = prefixed_copy(design, PREFIXES[side], os.path.join(args.out, side))
        if side == 'derivative':
            probes = os.path.join(args.out, 'lockstep_probes.vh')
            write_probes(copies, probes)
            files.insert(0, probes)
        files += copies

    macros = sorted(set(reference['macros']) | set(derivative['macros']))
    period = reference['clocks'][0]['period_ns']
    write_entries(reference, os.path.join(args.out, 'entries'), period)

    with open(os.path.join(args.out, 'macros.txt'), 'w') as handle:
        handle.write('\n'.join(macros) + '\n')
    with open(os.path.join(args.out, 'bench.txt'), 'w') as handle:
        handle.write('\n'.join(reference['bench']['files']) + '\n')
    with open(os.path.join(args.out, 'rtl.txt'), 'w') as handle:
        handle.write('\n'.join(files) + '\n')


if __name__ == '__main__':
    main()
