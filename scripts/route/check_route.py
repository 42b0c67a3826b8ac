#!/usr/bin/env python3
# ===========================================================================
# check_route.py: router DRC and slack gate against the open list
# ===========================================================================

import argparse
import sys

REQUIRED = ("drc", "wiring_faults", "setup_wns_ps", "hold_wns_ps")

# figures read by key
parser = argparse.ArgumentParser()
parser.add_argument("figures")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

try:
    lines = open(arguments.figures).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL cannot read {arguments.figures}: {error}")

figures = {}
for line in lines:
    words = line.split()
    if len(words) != 2:
        sys.exit(f"FAIL unparsed line in {arguments.figures}: {line!r}")
    figures[words[0]] = words[1]

for key in REQUIRED:
    if key not in figures:
        sys.exit(f"FAIL {arguments.figures} has no {key}")

# open items
try:
    pending = open(arguments.pending).read()
except FileNotFoundError:
    pending = ""

misses = []
try:
    if int(figures["drc"]) != 0:
        misses.append(("fft_engine:routing", f"{figures['drc']} router DRC violations"))
    if int(figures["wiring_faults"]) != 0:
        misses.append(("fft_engine:routing", f"{figures['wiring_faults']} wiring faults"))
    if float(figures["setup_wns_ps"]) < 0:
        misses.append(("fft_engine:slack", f"setup WNS {figures['setup_wns_ps']} ps"))
    if float(figures["hold_wns_ps"]) < 0:
        misses.append(("fft_engine:slack", f"hold WNS {figures['hold_wns_ps']} ps"))
except ValueError as error:
    sys.exit(f"FAIL unreadable figure: {error}")

# report
failed = False
for key, text in misses:
    listed = any(line.split()[0].startswith(key) for line in pending.splitlines() if line.strip() and not line.startswith("#"))
    print(f"{'listed' if listed else 'FAIL'} {text} ({key})")
    failed = failed or not listed
for key in REQUIRED:
    print(f"FIGURE {key} {figures[key]}")
sys.exit(1 if failed else 0)
