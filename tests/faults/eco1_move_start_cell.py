#!/usr/bin/env python3
# ===========================================================================
# eco1_move_start_cell.py: one start cell moved by a site in a DEF
# ===========================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco1_move_start_cell.py DEF")
path = sys.argv[1]
text = open(path).read()

# The first placed register of the sequencer that the ECO did not add
pattern = re.compile(r"^(\s*- u_sequencer\.\S+ SDFH\S+ .*?\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)", re.M)
match = pattern.search(text)
if not match:
    sys.exit("eco1_move_start_cell.py: no placed sequencer register in the DEF")
x = int(match.group(2)) + 54
text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
open(path, "w").write(text)
print(f"moved by one site: {match.group(0).split()[1]}")
