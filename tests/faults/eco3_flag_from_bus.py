#!/usr/bin/env python3
# ===========================================================================
# eco3_flag_from_bus.py: STATUS.OVERFLOW taken from the bus as in 1.2
# ===========================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco3_flag_from_bus.py NETLIST")
path = sys.argv[1]
text = open(path).read()

# C2 of the gate that sets STATUS.OVERFLOW goes back from the sample's OR to
# the inverted output of the core's done_overflow flop
gate = re.search(r"\\u_reg_port\._0688_\s+\((.*?)\);", text, re.S)
flop = re.search(r"\\u_sequencer\.done_overflow\$_DFFE_PP_\s+\((.*?)\);", text, re.S)
if not gate or ".C2(eco3_none)" not in gate.group(1) or not flop:
    sys.exit("eco3_flag_from_bus.py: no u_reg_port._0688_ with C2 on eco3_none, or no done_overflow flop")
output = re.search(r"\.QN\(([^()]+?)\s*\)", flop.group(1))
if not output:
    sys.exit("eco3_flag_from_bus.py: the done_overflow flop has no QN net")
body = gate.group(1).replace(".C2(eco3_none)", f".C2({output.group(1).strip()} )", 1)
text = text[:gate.start(1)] + body + text[gate.end(1):]
open(path, "w").write(text)
print(f"u_reg_port._0688_/C2 moved from eco3_none to {output.group(1).strip()}")
