#!/usr/bin/env python3
# ===========================================================================
# eco1_unchain_flop.py: one new flop taken out of its scan chain
# ===========================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco1_unchain_flop.py NETLIST NEW_CELLS SCAN_CHAINS")
netlist_path, cells_path, chains_path = sys.argv[1:]
text = open(netlist_path).read()


def plain(name):
    return name.replace("\\", "")


new_cells = {plain(line.strip()) for line in open(cells_path) if line.strip()}

# The first new flop that another flop follows in its chain
chain = []
target = None
for line in open(chains_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        chain = []
        continue
    if words[0] in ("flop", "lockup"):
        name = plain(words[1])
        if chain and chain[-1][0] == "flop" and chain[-1][1] in new_cells and words[0] == "flop":
            target = (chain[-1][1], name)
            break
        chain.append((words[0], name))
if target is None:
    sys.exit("eco1_unchain_flop.py: no new flop with a flop after it in the chains")
flop, successor = target


def instance(name):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eco1_unchain_flop.py: no cell {name} in the netlist")
    return match


scan_input = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance(flop).group(1)))["SI"].strip()

# The successor reads the flop's own scan input, so the chain skips the flop
match = instance(successor)
body = match.group(1)
changed = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input})", body, count=1)
if changed == body:
    sys.exit(f"eco1_unchain_flop.py: {successor} has no scan input")
text = text[:match.start(1)] + changed + text[match.end(1):]
open(netlist_path, "w").write(text)
print(f"{flop} left out of its chain: {successor} reads {scan_input}")
