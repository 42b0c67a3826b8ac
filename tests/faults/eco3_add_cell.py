#!/usr/bin/env python3
# ===========================================================================
# eco3_add_cell.py: one inverter added to a metal-only layout
# ===========================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco3_add_cell.py DEF")
path = sys.argv[1]
text = open(path).read()

# Placed on top of the first sample flop, as a careless fix might leave it
flop = re.search(r"^\s*- spare_k36_sdf_0 \S+ \+ PLACED \( (\d+) (\d+) \) (\S+) ;", text, re.M)
components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
end = re.search(r"^END COMPONENTS", text, re.M)
if not flop or not components or not end:
    sys.exit("eco3_add_cell.py: no placed spare_k36_sdf_0 or no COMPONENTS section in the DEF")
line = f"    - eco3_extra_inv INVx1_ASAP7_75t_R + PLACED ( {flop.group(1)} {flop.group(2)} ) {flop.group(3)} ;\n"
text = text[:end.start()] + line + text[end.start():]
text = text[:components.start()] + f"COMPONENTS {int(components.group(1)) + 1} ;" + text[components.end():]
open(path, "w").write(text)
print(f"eco3_extra_inv added at ({flop.group(1)}, {flop.group(2)})")
