#!/usr/bin/env python3
# =============================================================================
# compare_floorplan.py: die, rows, pins and keep-out of two DEFs
# =============================================================================

import argparse
import re
import sys


def section(lines, name):
    inside = False
    found = []
    for line in lines:
        if re.match(rf'^{name} \d+ ;', line):
            inside = True
            continue
        if line.startswith(f'END {name}'):
            return found
        if inside:
            found.append(line.rstrip())
    return None


# Pins as statements, one per pin, with runs of blanks made one and without
# the name of the net, which the scan chains take from their last flop
def pin_statements(lines):
    statements = []
    current = []
    for line in lines:
        text = ' '.join(line.split())
        if text.startswith('- ') and current:
            statements.append(' '.join(current))
            current = []
        current.append(text)
    if current:
        statements.append(' '.join(current))
    return {statement.split()[1]: re.sub(r' \+ NET \S+', '', statement) for statement in statements}


def read_floorplan(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f'FAIL  {path}: {error}')
    facts = {}
    for line in lines:
        if line.startswith('UNITS DISTANCE'):
            facts['units'] = line.strip()
        elif line.startswith('DIEAREA'):
            facts['die'] = line.strip()
    rows = [' '.join(line.split()[2:]) for line in lines if line.startswith('ROW ')]
    pins = section(lines, 'PINS')
    blockages = section(lines, 'BLOCKAGES')
    if 'die' not in facts or not rows or pins is None or blockages is None:
        sys.exit(f'FAIL  {path}: no DIEAREA, ROW, PINS or BLOCKAGES read')
    facts['rows'] = sorted(rows)
    facts['pins'] = pin_statements(pins)
    facts['blockages'] = sorted(' '.join(line.split()) for line in blockages)
    return facts


def main():
    parser = argparse.ArgumentParser(description='compare the die, rows, pins and keep-out of two DEFs')
    parser.add_argument('reference')
    parser.add_argument('candidate')
    args = parser.parse_args()
    reference = read_floorplan(args.reference)
    candidate = read_floorplan(args.candidate)
    faults = []
    for key in ('units', 'die'):
        if reference.get(key) != candidate.get(key):
            faults.append(f'{key}: {candidate.get(key)} against {reference.get(key)}')
    if reference['rows'] != candidate['rows']:
        faults.append(f'rows: {len(candidate["rows"])} against {len(reference["rows"])}, or placed otherwise')
    for name in sorted(set(reference['pins']) | set(candidate['pins'])):
        if reference['pins'].get(name) != candidate['pins'].get(name):
            faults.append(f'pin {name} differs')
    if reference['blockages'] != candidate['blockages']:
        faults.append('keep-out and macro blockages differ')
    if faults:
        for fault in faults[:20]:
            print(f'FAIL  {fault}')
        print(f'FAIL  {len(faults)} differences in die, rows, pins and blockages between {args.candidate} '
              f'and {args.reference}')
        sys.exit(1)
    print(f'PASS  {args.candidate} has the die, {len(candidate["rows"])} rows, {len(candidate["pins"])} pins '
          f'and {len(candidate["blockages"])} blockages of {args.reference}')


if __name__ == '__main__':
    main()
