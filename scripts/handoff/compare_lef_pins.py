#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py: pins and size of two block abstracts
# =============================================================================

import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'SIZE' and name is None:
                size = ' '.join(words[1:4])
            elif words[0] == 'PIN' and len(words) == 2:
                name = words[1]
                pins[name] = []
            elif name and words[0] == 'END' and len(words) == 2 and words[1] == name:
                pins[name] = sorted(pins[name])
                name = None
                layer = None
            elif name and words[0] in ('DIRECTION', 'USE'):
                pins[name].append(' '.join(words).rstrip(' ;'))
            elif name and words[0] == 'LAYER':
                layer = words[1]
            elif name and words[0] == 'RECT':
                pins[name].append(f'{layer} ' + ' '.join(words[1:5]))
    if size is None or not pins:
        sys.exit(f'FAIL  {path}: no SIZE or no PIN read')
    return size, pins


def main():
    parser = argparse.ArgumentParser(description='compare the pins and size of two LEF abstracts')
    parser.add_argument('reference')
    parser.add_argument('candidate')
    args = parser.parse_args()
    reference_size, reference = read_abstract(args.reference)
    candidate_size, candidate = read_abstract(args.candidate)
    faults = []
    if reference_size != candidate_size:
        faults.append(f'size {candidate_size} against {reference_size}')
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f'pin {name} missing')
        elif name not in reference:
            faults.append(f'pin {name} added')
        elif reference[name] != candidate[name]:
            faults.append(f'pin {name} differs: {candidate[name]} against {reference[name]}')
    if faults:
        for fault in faults[:20]:
            print(f'FAIL  {fault}')
        print(f'FAIL  {len(faults)} differences between {args.candidate} and {args.reference}')
        sys.exit(1)
    print(f'PASS  {len(candidate)} pins and the size ({candidate_size}) of {args.candidate} equal {args.reference}')


if __name__ == '__main__':
    main()
