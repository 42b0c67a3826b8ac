#!/usr/bin/env python3
# ===========================================================================
# eco2_wire_spare.py: a spare gate's output wired into the function
# ===========================================================================

import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: eco2_wire_spare.py DEF [NETLIST]")
def_path = sys.argv[1]
netlist_path = sys.argv[2] if len(sys.argv) == 3 else None
text = open(def_path).read()

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
spare = re.search(r"^\s*- (spare_\S+) NAND2\S* ", components, re.M)
if not spare:
    sys.exit("eco2_wire_spare.py: no spare NAND2 in the DEF")
spare = spare.group(1)

# Registers that capture from the register port's clock are left alone, so
# that the fault changes the function and no crossing
sequencer_flops = {name for name in re.findall(r"^\s*- (u_sequencer\.\S+) SDFH\S* ", components, re.M)
                   if not name.startswith(("u_sequencer.front_", "u_sequencer.done_"))}

# The first net of the function with more than one load, one of which is a
# sequencer register's data input; the DEF may wrap a long list of
# connections
net_pattern = re.compile(r"^    - (\S+)((?:\s+\( \S+ \S+ \))+)", re.M)
for match in net_pattern.finditer(text, text.index("\nNETS ")):
    if match.group(1).startswith("spare_"):
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    sinks = [inst for inst, pin in pins if pin == "D" and inst in sequencer_flops]
    if sinks and len(pins) > 2:
        break
else:
    sys.exit("eco2_wire_spare.py: no sequencer register data input on a shared net")
net = match.group(1)
sink = sinks[0]

# The register's input leaves its net for the spare's output
connections = match.group(2)
cut = connections.index(f" ( {sink} D )")
connections = connections[:cut] + connections[cut + len(f" ( {sink} D )"):]
text = text[:match.start(2)] + connections + text[match.end(2):]
wired = f"{spare}_wired"
nets = re.search(r"^NETS (\d+) ;", text, re.M)
end = re.search(r"^END NETS", text, re.M)
text = text[:end.start()] + f"    - {wired} ( {spare} Y ) ( {sink} D ) + USE SIGNAL ;\n" + text[end.start():]
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;" + text[nets.end():]
if netlist_path is None:
    open(def_path, "w").write(text)
    print(f"{sink}/D taken off {net} onto {wired}, driven by {spare}/Y")
    sys.exit(0)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return plain
    return "\\" + plain + " "


netlist = open(netlist_path).read()


def instance(name):
    found = re.search(r"^\s*\S+ " + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not found:
        sys.exit(f"eco2_wire_spare.py: no cell {name} in the netlist")
    return found


# The same change in the netlist
body = instance(sink)
changed = re.sub(r"\.D\(" + re.escape(verilog_name(net)) + r"\)", f".D({wired})", body.group(1), count=1)
if changed == body.group(1):
    sys.exit(f"eco2_wire_spare.py: {sink} does not read {net} on D in the netlist")
netlist = netlist[:body.start(1)] + changed + netlist[body.end(1):]
body = instance(spare)
if re.search(r"\.Y\(", body.group(1)):
    sys.exit(f"eco2_wire_spare.py: {spare}/Y is already connected in the netlist")
netlist = netlist[:body.end(1)] + f",\n    .Y({wired})" + netlist[body.end(1):]
declaration = re.search(r"^ wire ", netlist, re.M)
if not declaration:
    sys.exit("eco2_wire_spare.py: the netlist declares no wire")
netlist = netlist[:declaration.start()] + f" wire {wired};\n" + netlist[declaration.start():]

# Both files are written only once both changes are made
open(def_path, "w").write(text)
open(netlist_path, "w").write(netlist)
print(f"{sink}/D taken off {net} onto {wired}, driven by {spare}/Y, in the DEF and the netlist")
