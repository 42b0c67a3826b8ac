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


def pin_sides(size, pins):
    width, height = float(size.split()[0]), float(size.split()[2])
    placed = {}
    for name, facts in pins.items():
        if 'USE POWER' in facts or 'USE GROUND' in facts:
            continue
        rects = [fact.split() for fact in facts if len(fact.split()) == 5]
        if not rects:
            sys.exit(f'FAIL  pin {name} has no shape')
        layer = rects[0][0]
        x1, y1, x2, y2 = (float(value) for value in rects[0][1:])
        edges = {'west': x1, 'east': width - x2, 'south': y1, 'north': height - y2}
        side = min(edges, key=edges.get)
        along = (y1 + y2) / 2 if side in ('west', 'east') else (x1 + x2) / 2
        kind = [fact for fact in facts if len(fact.split()) != 5]
        placed[name] = (side, layer, along, kind)
    order = {}
    for side in ('west', 'east', 'south', 'north'):
        names = sorted((along, name) for name, (edge, _, along, _) in placed.items() if edge == side)
        order[side] = [name for _, name in names]
    return placed, order


# Another outline keeps each signal pin's edge, layer, direction and place in
# the order along its edge, and the supply pins their layers; the size and
# the coordinates may differ
def compare_order(args, reference_size, reference, candidate_size, candidate):
    reference_placed, reference_order = pin_sides(reference_size, reference)
    candidate_placed, candidate_order = pin_sides(candidate_size, candidate)
    faults = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f'pin {name} missing')
        elif name not in reference:
            faults.append(f'pin {name} added')
        elif name not in reference_placed or name not in candidate_placed:
            old_layers = sorted({fact.split()[0] for fact in reference[name] if len(fact.split()) == 5})
            new_layers = sorted({fact.split()[0] for fact in candidate[name] if len(fact.split()) == 5})
            if (name in reference_placed) != (name in candidate_placed) or old_layers != new_layers:
                faults.append(f'supply pin {name} on {new_layers} against {old_layers}')
        else:
            old, new = reference_placed[name], candidate_placed[name]
            if (old[0], old[1], old[3]) != (new[0], new[1], new[3]):
                faults.append(f'pin {name} on {new[0]} {new[1]} {new[3]} against {old[0]} {old[1]} {old[3]}')
    for side in reference_order:
        if reference_order[side] != candidate_order[side]:
            faults.append(f'order of the {side} edge differs')
    if faults:
        for fault in faults[:20]:
            print(f'FAIL  {fault}')
        print(f'FAIL  {len(faults)} differences in pin edges, layers and order between {args.candidate} '
              f'and {args.reference}')
        sys.exit(1)
    counts = ', '.join(f'{len(candidate_order[side])} {side}' for side in candidate_order)
    print(f'PASS  {len(candidate)} pins of {args.candidate} keep the edges, layers and order of '
          f'{args.reference} ({counts})')
    print(f'size  {candidate_size} against {reference_size}')


def main():
    parser = argparse.ArgumentParser(description='compare the pins and size of two LEF abstracts')
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--order', action='store_true',
                        help='compare edges, layers and order only, for another outline')
    args = parser.parse_args()
    reference_size, reference = read_abstract(args.reference)
    candidate_size, candidate = read_abstract(args.candidate)
    if args.order:
        compare_order(args, reference_size, reference, candidate_size, candidate)
        return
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
