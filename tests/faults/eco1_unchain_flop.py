#!/usr/bin/env python3
# ===========================================================================
# eco1_unchain_flop.py: one new flop taken out of its scan chain
# ===========================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco1_unchain_flop.py NETLIST NEW_CELLS")
netlist_path, cells_path = sys.argv[1:]
text = open(netlist_path).read()
names = [line.strip() for line in open(cells_path) if line.strip()]

# The first new scan flop of the netlist, with its scan input and output nets
for name in names:
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else re.escape(name)
    match = re.search(r"SDFH\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if match:
        break
else:
    sys.exit("eco1_unchain_flop.py: no new scan flop in the netlist")

pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
scan_input = pins["SI"].strip()
scan_output = pins["QN"].strip()

# Its successor now takes the flop's own scan input, so the chain skips it
pattern = re.compile(r"\.(SI|D)\(" + re.escape(scan_output) + r"\)")
successors = [found for found in pattern.finditer(text) if found.start() > match.end() or found.end() < match.start()]
port = re.compile(r"(assign scan_out\[\d+\] = )" + re.escape(scan_output) + ";")
if successors:
    found = successors[0]
    text = text[:found.start()] + f".{found.group(1)}({scan_input})" + text[found.end():]
elif port.search(text):
    text = port.sub(lambda found: found.group(1) + scan_input + ";", text, count=1)
else:
    sys.exit(f"eco1_unchain_flop.py: nothing follows {name} in its chain")

open(netlist_path, "w").write(text)
print(f"{name} left out of its chain: its successor reads {scan_input}")
