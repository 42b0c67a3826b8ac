#!/usr/bin/env python3
# =============================================================================
# hold_causes_summary.py: hold cause tables by class and gate pair
# =============================================================================

import argparse
import collections
import csv
import re
import statistics
import sys

NUMBERS = ('cells', 'launch', 'capture', 'skew', 'margin', 'uncertainty', 'bare_delay', 'hold_delay',
           'slack', 'slack_bare')
CLASSES = ('scan_shift', 'sram_input', 'functional', 'port')


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith('#')]
    rows = list(csv.DictReader(lines))
    if not rows:
        sys.exit(f'FAIL  {path}: no ends')
    for row in rows:
        for key in NUMBERS:
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                sys.exit(f'FAIL  {path}: unreadable {key} at {row.get("end")}')
    return rows


# Lanes, sets, halves and banks fold together, and so do a unit's inferred
# gates
def fold(name):
    name = name.replace('\\', '')
    name = re.sub(r'(g_lane|g_set|g_half|g_bank)\[\d+\]', r'\1[*]', name)
    name = re.sub(r'clockgate\$_\d+', 'clockgate', name)
    return name


def median(rows, key):
    return statistics.median(row[key] for row in rows)


def class_table(label, rows, margin):
    print(f'{label}: ends behind hold cells by class (ps, medians)')
    print(f'{"class":<12} {"ends":>6} {"cells":>6} {"skew":>7} {"bare":>7} {"margin":>7} {"unc":>7} '
          f'{"hold":>7} {"bare sl":>8} {"need":>6} {"gates":>6}')
    for name in CLASSES:
        members = [row for row in rows if row['class'] == name]
        if not members:
            print(f'{name:<12} {0:>6}')
            continue
        need = sum(1 for row in members if row['slack_bare'] < margin)
        apart = 100.0 * sum(1 for row in members if row['launch_gate'] != row['capture_gate']) / len(members)
        print(f'{name:<12} {len(members):>6} {int(sum(row["cells"] for row in members)):>6} '
              f'{median(members, "skew"):>7.1f} {median(members, "bare_delay"):>7.1f} '
              f'{median(members, "margin"):>7.1f} {median(members, "uncertainty"):>7.1f} '
              f'{median(members, "hold_delay"):>7.1f} {median(members, "slack_bare"):>8.1f} '
              f'{need:>6} {apart:>5.0f}%')
    print(f'need: ends whose slack without their hold cells is under the {margin:.0f} ps repair margin; '
          f'gates: ends whose launch and capture registers sit behind different clock gates')


def pair_table(label, rows, name, count):
    pairs = collections.defaultdict(list)
    for row in rows:
        if row['class'] != name:
            continue
        key = (row['start_unit'], fold(row['launch_gate']), row['end_unit'], fold(row['capture_gate']))
        pairs[key].append(row)
    ranked = sorted(pairs.items(), key=lambda item: -sum(row['cells'] for row in item[1]))
    print(f'{label}: {name} ends by launch and capture unit and gate, most cells first')
    print(f'{"ends":>6} {"cells":>6} {"skew":>6} {"bare":>6}  launch unit, gate -> capture unit, gate')
    for key, members in ranked[:count]:
        print(f'{len(members):>6} {int(sum(row["cells"] for row in members)):>6} '
              f'{median(members, "skew"):>6.1f} {median(members, "bare_delay"):>6.1f}  '
              f'{key[0]}, {key[1]} -> {key[2]}, {key[3]}')


def main():
    parser = argparse.ArgumentParser(description='summarise a hold cause table')
    parser.add_argument('table', nargs='+', help='LABEL=PATH of a table written by hold_causes.tcl')
    parser.add_argument('--margin', type=float, default=5.0, help='hold repair margin, ps')
    parser.add_argument('--pairs', type=int, default=12, help='gate pairs to list for each class')
    args = parser.parse_args()
    for item in args.table:
        label, _, path = item.partition('=')
        if not path:
            sys.exit(f'FAIL  {item}: give LABEL=PATH')
        rows = read_table(path)
        class_table(label, rows, args.margin)
        print()
        for name in ('functional', 'sram_input'):
            pair_table(label, rows, name, args.pairs)
            print()


if __name__ == '__main__':
    main()
