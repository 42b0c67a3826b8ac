#!/usr/bin/env python3
# ===========================================================================
# g15_drop_straps.py: VDD straps on M7 removed from a DEF
# ===========================================================================

import re
import sys

NET = "VDD"
LAYER = "M7"

if len(sys.argv) != 2:
    sys.exit("usage: g15_drop_straps.py DEF")
path = sys.argv[1]
try:
    lines = open(path).read().split("\n")
except OSError as error:
    sys.exit(f"g15_drop_straps.py: {error}")

# Die and the vias that land on the layer
die = next((re.match(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", line) for line in lines
            if line.startswith("DIEAREA")), None)
if not die:
    sys.exit(f"g15_drop_straps.py: no DIEAREA in {path}")
left, right = int(die.group(1)), int(die.group(2))
band = (left + (right - left) / 3, left + 2 * (right - left) / 3)

vias = set()
for line in lines:
    via = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
    if via and LAYER in via.group(2, 3):
        vias.add(via.group(1))
if not vias:
    sys.exit(f"g15_drop_straps.py: no via in {path} lands on {LAYER}")

# The net's routing statements, one a line
begin = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS")), None)
if begin is None:
    sys.exit(f"g15_drop_straps.py: no SPECIALNETS in {path}")
first = next((number for number in range(begin, len(lines)) if re.match(rf"\s*- {NET}\b", lines[number])), None)
if first is None:
    sys.exit(f"g15_drop_straps.py: no special net {NET} in {path}")
last = next((number for number in range(first, len(lines)) if lines[number].rstrip().endswith(";")), None)
if last is None:
    sys.exit(f"g15_drop_straps.py: special net {NET} has no end in {path}")

wire = re.compile(rf"\s*(?:\+ ROUTED|NEW) {LAYER} [1-9]\d* \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+|\*) \d+ \)")
placed = re.compile(r"\s*(?:\+ ROUTED|NEW) \S+ 0 \+ SHAPE STRIPE \( (\d+) \d+ \) (\S+)")

# Vertical straps whose centre lies in the middle third of the die
straps = set()
kept = set()
for number in range(first, last + 1):
    match = wire.match(lines[number])
    if match and match.group(2) in (match.group(1), "*"):
        x = int(match.group(1))
        (straps if band[0] <= x <= band[1] else kept).add(x)
if not straps:
    sys.exit(f"g15_drop_straps.py: no {NET} strap on {LAYER} lies in the middle third of the die")
if not kept:
    sys.exit(f"g15_drop_straps.py: no {NET} strap on {LAYER} would be left, and the net would come apart")

# The straps go with every via on them
removed = {"wires": 0, "vias": 0}
body = []
for number in range(first, last + 1):
    line = lines[number].rstrip()
    statement = line[:-1].rstrip() if number == last else line
    match = wire.match(statement)
    if match and int(match.group(1)) in straps:
        removed["wires"] += 1
        continue
    match = placed.match(statement)
    if match and match.group(2).rstrip(";") in vias and int(match.group(1)) in straps:
        removed["vias"] += 1
        continue
    body.append(statement)
if not removed["vias"]:
    sys.exit(f"g15_drop_straps.py: no via found on the {NET} straps to be removed")

# The first statement left opens the routing, and the last one ends the net
statements = [number for number, line in enumerate(body) if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
if statements:
    body[statements[0]] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", body[statements[0]])
body[-1] += " ;"

lines[first:last + 1] = body
open(path, "w").write("\n".join(lines))
print(f"{removed['wires']} {NET} straps on {LAYER} and {removed['vias']} vias on them removed "
      f"between x = {min(straps) / 1000:g} and {max(straps) / 1000:g} um; {len(kept)} straps kept")
