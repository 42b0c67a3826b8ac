#!/usr/bin/env python3
# ===========================================================================
# eco3_float_input.py: a freed spare input left floating
# ===========================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco3_float_input.py DEF NETLIST")
def_path, netlist_path = sys.argv[1:]

# The inverter of the fix's OR tree loses its input net in both views
inst, pin, net = "spare_k38_inv_0", "A", "eco3_none_45"
floating = f"{inst}_{pin}_open"

text = open(def_path).read()
match = re.search(rf"^    - {net}((?:\s+\( \S+ \S+ \))+)", text, re.M)
nets = re.search(r"^NETS (\d+) ;", text, re.M)
end = re.search(r"^END NETS", text, re.M)
if not match or f"( {inst} {pin} )" not in match.group(1) or not nets or not end:
    sys.exit(f"eco3_float_input.py: {inst}/{pin} is not on {net} in the DEF")
connections = match.group(1).replace(f" ( {inst} {pin} )", "", 1)
text = text[:match.start(1)] + connections + text[match.end(1):]
end = re.search(r"^END NETS", text, re.M)
text = text[:end.start()] + f"    - {floating} ( {inst} {pin} ) + USE SIGNAL ;\n" + text[end.start():]
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;" + text[nets.end():]
open(def_path, "w").write(text)

netlist = open(netlist_path).read()
cell = re.search(rf"\b{inst}\s+\((.*?)\);", netlist, re.S)
if not cell or f".{pin}({net})" not in cell.group(1):
    sys.exit(f"eco3_float_input.py: {inst}/{pin} is not on {net} in the netlist")
body = cell.group(1).replace(f".{pin}({net})", f".{pin}({floating})", 1)
netlist = netlist[:cell.start(1)] + body + netlist[cell.end(1):]
netlist = netlist.replace(f" wire {net};", f" wire {net};\n wire {floating};", 1)
open(netlist_path, "w").write(netlist)
print(f"{inst}/{pin} taken off {net} onto {floating}, which has no driver")
