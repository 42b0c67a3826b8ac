#!/usr/bin/env python3
# ===========================================================================
# eco2_float_input.py: one spare input left floating in a DEF
# ===========================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco2_float_input.py DEF")
path = sys.argv[1]
text = open(path).read()

# The last load of the first tie net that has more than one; the DEF may
# wrap a long list of connections
net_pattern = re.compile(r"^    - (spare_\S+_lo\d+)((?:\s+\( \S+ \S+ \))+)", re.M)
for match in net_pattern.finditer(text):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    loads = [(inst, pin) for inst, pin in pins if "_tie" not in inst]
    if len(loads) > 1:
        break
else:
    sys.exit("eco2_float_input.py: no tie net with more than one spare input in the DEF")
inst, pin = loads[-1]
tie_net = match.group(1)

# The pin leaves its tie net for a net of its own that nothing drives
connections = match.group(2)
cut = connections.rindex(f" ( {inst} {pin} )")
connections = connections[:cut] + connections[cut + len(f" ( {inst} {pin} )"):]
text = text[:match.start(2)] + connections + text[match.end(2):]
floating = f"{inst}_{pin}_open"
nets = re.search(r"^NETS (\d+) ;", text, re.M)
end = re.search(r"^END NETS", text, re.M)
if not nets or not end:
    sys.exit("eco2_float_input.py: the DEF has no NETS section")
text = text[:end.start()] + f"    - {floating} ( {inst} {pin} ) + USE SIGNAL ;\n" + text[end.start():]
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;" + text[nets.end():]
open(path, "w").write(text)
print(f"{inst}/{pin} taken off {tie_net} onto {floating}, which has no driver")
