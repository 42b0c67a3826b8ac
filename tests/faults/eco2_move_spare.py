#!/usr/bin/env python3
# ===========================================================================
# eco2_move_spare.py: one spare cell moved out of its window
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--to", choices=["keepout", "aside"], default="keepout")
args = parser.parse_args()
text = open(args.def_file).read()

# The first placed spare gate
pattern = re.compile(r"^(\s*- (spare_\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)", re.M)
for match in pattern.finditer(text):
    if not match.group(3).startswith("TIE"):
        break
else:
    sys.exit("eco2_move_spare.py: no placed spare gate in the DEF")
name = match.group(2)

if args.to == "keepout":
    # A site on the row grid near the centre of the square placement
    # blockage; the rows stop at the keep-out, so the cell is on none
    keepout = None
    for box in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        x1, y1, x2, y2 = map(int, box)
        if x2 - x1 == y2 - y1:
            keepout = (x1, y1, x2, y2)
    if keepout is None:
        sys.exit("eco2_move_spare.py: the DEF has no square placement blockage")
    centre_x = (keepout[0] + keepout[2]) // 2
    centre_y = (keepout[1] + keepout[3]) // 2
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    inside = [row for row in rows if keepout[1] <= int(row[1]) <= centre_y]
    if not inside:
        sys.exit("eco2_move_spare.py: no row lies at the height of the keep-out")
    row_x, row_y, orient, _, step = max(inside, key=lambda row: int(row[1]))
    x = int(row_x) + (centre_x - int(row_x)) // int(step) * int(step)
    y = int(row_y)
else:
    # Twice the window's width aside, so that no part of the cell stays in it
    x = int(match.group(4)) + 21600
    y = int(match.group(5))
    orient = match.group(7)

text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(6)}{orient}{match.group(8)}" + text[match.end():]
open(args.def_file, "w").write(text)
print(f"{name} moved from ({match.group(4)} {match.group(5)}) to ({x} {y}), {args.to}")
