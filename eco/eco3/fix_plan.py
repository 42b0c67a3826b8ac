#!/usr/bin/env python3
# =============================================================================
# fix_plan.py: spare wiring and scan moves of the 1.3 fix
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

# =============================================================================
# The fix in spare cells
# =============================================================================

# Done bus bit i: the inverter after its sequencer flop, the AO33 that sets
# OVERFLOW_PASS[i], the sample flop and its inverting multiplexer
PASS_BITS = [
    # bus inverter  set gate        flop               multiplexer
    ("eco1_net_2",  "eco1_cell_1",  "spare_k36_sdf_0", "spare_k36_aoi22_0"),
    ("eco1_net_10", "eco1_cell_9",  "spare_k36_sdf_1", "spare_k36_oai22_0"),
    ("eco1_net_15", "eco1_cell_14", "spare_k36_sdf_2", "spare_k37_aoi22_0"),
    ("eco1_net_20", "eco1_cell_19", "spare_k38_sdf_2", "spare_k37_oai22_0"),
    ("eco1_net_25", "eco1_cell_24", "spare_k38_sdf_1", "spare_k38_aoi22_0"),
    ("eco1_net_30", "eco1_cell_29", "spare_k38_sdf_0", "spare_k38_oai22_0"),
]

ACCEPT = "u_reg_port._0335_"
ACCEPT_N = "u_reg_port._0388_"
ID_READ = "u_reg_port._0342_"
STATUS_GATE = "u_reg_port._0688_"
RDATA0_GATE = "eco1_cell_34"
RDATA0_TERM = "eco1_net_36"

# A scan link between flops on different clock nets counts this much
# longer, in database units
CLOCK_PENALTY = 15000

ACCEPT_BUFFERS = {"k36": "spare_k36_buf_0", "k37": "spare_k36_buf_0", "k38": "spare_k38_buf_0"}


def logic_edits():
    edits = []
    for buffer_name in sorted(set(ACCEPT_BUFFERS.values())):
        cluster = buffer_name.split("_")[1]
        edits.append((buffer_name, "A", ACCEPT))
        edits.append((buffer_name, "Y", f"eco3_accept_{cluster}"))

    for bit, (bus, set_gate, flop, mux) in enumerate(PASS_BITS):
        sample = f"eco3_sample_{bit}"
        accept = f"eco3_accept_{ACCEPT_BUFFERS[mux.split('_')[1]].split('_')[1]}"
        # AOI22 and OAI22 both give the inverted multiplexer: hold while an
        # event is taken, follow the bus bit otherwise
        if "aoi22" in mux:
            pins = {"A1": accept, "A2": sample, "B1": ACCEPT_N, "B2": bus}
        else:
            pins = {"A1": accept, "A2": bus, "B1": ACCEPT_N, "B2": sample}
        for pin, net in pins.items():
            edits.append((mux, pin, net))
        edits.append((mux, "Y", f"eco3_sample_d_{bit}"))
        edits.append((flop, "D", f"eco3_sample_d_{bit}"))
        edits.append((flop, "QN", sample))
        edits.append((set_gate, "A2", sample))

    # none of the six sampled bits set, into the C2 input of STATUS.OVERFLOW
    tree = [
        ("spare_k36_nor2_0",  {"A": "eco3_sample_0", "B": "eco3_sample_1"}, "eco3_none_01"),
        ("spare_k37_nor2_0",  {"A": "eco3_sample_2", "B": "eco3_sample_3"}, "eco3_none_23"),
        ("spare_k38_nor2_0",  {"A": "eco3_sample_4", "B": "eco3_sample_5"}, "eco3_none_45"),
        ("spare_k36_nand2_0", {"A": "eco3_none_01", "B": "eco3_none_23"},   "eco3_any_03"),
        ("spare_k38_inv_0",   {"A": "eco3_none_45"},                        "eco3_any_45"),
        ("spare_k36_nor2_1",  {"A": "eco3_any_03", "B": "eco3_any_45"},     "eco3_none"),
    ]
    for cell, pins, output in tree:
        for pin, net in pins.items():
            edits.append((cell, pin, net))
        edits.append((cell, "Y", output))
    edits.append((STATUS_GATE, "C2", "eco3_none"))

    # ID bit 0: the ID read term ORed into the C input of reg_rdata[0]
    edits.append(("spare_k36_inv_1", "A", ID_READ))
    edits.append(("spare_k36_inv_1", "Y", "eco3_id_read_n"))
    edits.append(("spare_k36_nand2_1", "A", RDATA0_TERM))
    edits.append(("spare_k36_nand2_1", "B", "eco3_id_read_n"))
    edits.append(("spare_k36_nand2_1", "Y", "eco3_rdata0_c"))
    edits.append((RDATA0_GATE, "C", "eco3_rdata0_c"))
    return edits


# =============================================================================
# Layout and chains of 1.2
# =============================================================================

def read_def(path):
    places = {}
    pins = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                pending += line
                if ";" not in line:
                    continue
                head = pending.split("+", 1)[0]
                pending = ""
                match = re.match(r"\s*-\s+(\S+)", head)
                if not match:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    pins[(inst, pin)] = match.group(1)
    return places, pins


def read_chains(path):
    chains = {}
    ports = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain":
                chain = int(words[1])
                chains[chain] = []
                ports[chain] = words[2:4]
            elif words[0] in ("flop", "lockup"):
                chains[chain].append((words[0], words[1], words[2]))
    return chains, ports


def flop_count(chain):
    return sum(1 for kind, _, _ in chain if kind == "flop")


# =============================================================================
# Scan
# =============================================================================

class Plan:
    def __init__(self, places, pins, chains):
        self.places = places
        self.pins = pins
        self.chains = chains
        self.edits = []
        self.inserts = []
        self.moves = []
        self.touched = set()

    def where(self, name):
        _, x, y = self.places[name]
        return x, y

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.where(first), self.where(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def clock_net(self, name):
        """The clock net of a flop as the plan leaves it"""
        for inst, pin, net in reversed(self.edits):
            if inst == name and pin == "CLK":
                return net
        return self.pins.get((name, "CLK"))

    def link(self, source, target):
        """Length of a scan link, with a penalty where the two flops are on
        different clock nets, whose skew can cost the shift path its hold"""
        penalty = 0 if self.clock_net(source) == self.clock_net(target) else CLOCK_PENALTY
        return self.distance(source, target) + penalty

    def scan_net(self, name):
        """The net on a cell's scan input as the plan leaves it"""
        for inst, pin, net in reversed(self.edits):
            if inst == name and pin == "SI":
                return net
        return self.pins[(name, "SI")]

    def scan_output(self, name):
        """The net that the next element of the chain reads"""
        for chain in self.chains.values():
            for index, (_, element, _) in enumerate(chain):
                if element == name and index + 1 < len(chain):
                    return self.scan_net(chain[index + 1][1])
        raise KeyError(name)

    def insert(self, flop, output_net, clock, chain_index):
        """A spare flop goes between two neighbours of its clock and takes
        the leaf net of the next one, which must be free running. The shift
        path out of the spare then has no skew, and the one into it has
        that of the link it replaces."""
        chain = self.chains[chain_index]
        best = None
        for index in range(len(chain) - 1):
            (kind_a, before, clock_a), (kind_b, after, clock_b) = chain[index], chain[index + 1]
            if kind_a != "flop" or kind_b != "flop" or clock_a != clock or clock_b != clock:
                continue
            if before in self.touched or after in self.touched:
                continue
            if not re.match(rf"clknet_leaf_\d+_{clock}$", self.clock_net(after) or ""):
                continue
            cost = self.distance(before, flop) + self.distance(flop, after) - self.distance(before, after)
            if best is None or cost < best[0]:
                best = (cost, index)
        _, index = best
        before, after = chain[index][1], chain[index + 1][1]
        feed = self.scan_net(after)
        self.edits.append((flop, "CLK", self.clock_net(after)))
        self.edits.append((flop, "SI", feed))
        self.edits.append((flop, "SE", self.pins[(after, "SE")]))
        self.edits.append((after, "SI", output_net))
        chain.insert(index + 1, ("flop", flop, clock))
        self.touched.update((before, after, flop))
        self.inserts.append((flop, chain_index, before, after,
                             self.distance(before, flop) / 1000.0, self.distance(flop, after) / 1000.0))

    def best_move(self, source, target, length, clock="clk"):
        """A run of LENGTH clk flops of chain SOURCE into a slot of chain TARGET"""
        chain_a, chain_b = self.chains[source], self.chains[target]
        slots = []
        for index in range(len(chain_b) - 1):
            (kind_a, first, clock_a), (kind_b, second, clock_b) = chain_b[index], chain_b[index + 1]
            if kind_a == kind_b == "flop" and clock_a == clock_b == clock \
                    and first not in self.touched and second not in self.touched:
                slots.append((index, self.where(first), self.where(second),
                              self.clock_net(first), self.clock_net(second)))
        best = None
        for start in range(1, len(chain_a) - length):
            run = chain_a[start - 1:start + length + 1]
            if any(kind != "flop" or element_clock != clock or element in self.touched
                   for kind, element, element_clock in run):
                continue
            before, first, last, after = run[0][1], run[1][1], run[-2][1], run[-1][1]
            bypass = self.link(before, after)
            if best is not None and bypass >= best[0]:
                continue
            (fx, fy), (lx, ly) = self.where(first), self.where(last)
            first_clock, last_clock = self.clock_net(first), self.clock_net(last)
            for index, (px, py), (qx, qy), clock_p, clock_q in slots:
                into = abs(px - fx) + abs(py - fy) + (0 if clock_p == first_clock else CLOCK_PENALTY)
                out = abs(lx - qx) + abs(ly - qy) + (0 if clock_q == last_clock else CLOCK_PENALTY)
                cost = max(bypass, into, out)
                if best is None or cost < best[0]:
                    best = (cost, start, index)
        return best

    def move(self, source, target, length):
        cost, start, index = self.best_move(source, target, length)
        chain_a, chain_b = self.chains[source], self.chains[target]
        before, after = chain_a[start - 1][1], chain_a[start + length][1]
        first, last = chain_a[start][1], chain_a[start + length - 1][1]
        slot_first, slot_second = chain_b[index][1], chain_b[index + 1][1]
        into_run = self.scan_net(first)
        out_of_run = self.scan_net(after)
        into_slot = self.scan_net(slot_second)
        self.edits.append((after, "SI", into_run))
        self.edits.append((first, "SI", into_slot))
        self.edits.append((slot_second, "SI", out_of_run))
        run = chain_a[start:start + length]
        del chain_a[start:start + length]
        chain_b[index + 1:index + 1] = run
        self.touched.update((before, after, first, last, slot_first, slot_second))
        self.moves.append((source, target, length, first, last, before, after, slot_first, slot_second,
                           cost / 1000.0))


# =============================================================================
# Output
# =============================================================================

def write_plan(path, edits, plan, source):
    lines = [
        "# " + "=" * 77,
        "# fix.tcl: spare wiring and scan moves of the 1.3 fix, generated",
        "# " + "=" * 77,
        "",
        f"# Generated by eco/eco3/fix_plan.py from {source}; do not edit",
        "",
        "# Pin edits in order: instance pin net; a net that does not exist is created",
        "set fix_edits {",
    ]
    for inst, pin, net in edits:
        lines.append(f"    {{{{{inst}}} {pin} {{{net}}}}}")
    lines += ["}", "", "# Sample flops and the register of the 1.3 synthesis that each stands for",
              "set fix_registers {"]
    for bit, (_, _, flop, _) in enumerate(PASS_BITS):
        lines.append(f"    {{{flop} {{u_reg_port.pass_sample_n[{bit}]$_DFFE_PP_}}}}")
    lines += ["}", "", "# Spare flops into chain 7: flop chain before after, link lengths in um",
              "set fix_scan_inserts {"]
    for flop, chain, before, after, near, far in plan.inserts:
        lines.append(f"    {{{flop} {chain} {{{before}}} {{{after}}} {near:.2f} {far:.2f}}}")
    lines += ["}", "", "# Runs moved between chains: from to flops first last, longest link in um",
              "set fix_scan_moves {"]
    for source, target, length, first, last, *_, cost in plan.moves:
        lines.append(f"    {{{source} {target} {length} {{{first}}} {{{last}}} {cost:.2f}}}")
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_chains(path, chains, ports, design="fft_engine"):
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {design} in shift order, from scan_in to scan_out.\n")
        handle.write("# Every scan flop passes its data inverted (QN), so a chain inverts once per flop.\n")
        handle.write("# chain INDEX SCAN_IN SCAN_OUT FLOPS, then one line per cell: "
                     "flop NAME CLOCK or lockup NAME CLOCK\n")
        for index in sorted(chains):
            handle.write(f"chain {index} {ports[index][0]} {ports[index][1]} {flop_count(chains[index])}\n")
            for entry in chains[index]:
                handle.write(" ".join(entry) + "\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", help="plan to write")
    parser.add_argument("--chains-output", help="chain file after the fix")
    args = parser.parse_args()

    places, pins = read_def(args.def_path)
    chains, ports = read_chains(args.chains)
    plan = Plan(places, pins, chains)
    plan.edits = logic_edits()

    for bit, (_, _, flop, _) in enumerate(PASS_BITS):
        plan.insert(flop, f"eco3_sample_{bit}", "reg_clk", 7)

    # Chain 7 passes its six extra flops on, one chain at a time
    lengths = {index: flop_count(chain) for index, chain in chains.items()}
    cascade = [(7, 8), (8, 9), (9, 10), (10, 11), (11, 12), (12, 13)]
    surplus = lengths[7] - 980
    for source, target in cascade:
        length = flop_count(chains[source]) - 980
        if length <= 0:
            break
        plan.move(source, target, length)

    counts = [flop_count(chains[index]) for index in sorted(chains)]
    for flop, chain, before, after, near, far in plan.inserts:
        print(f"insert {flop} into chain {chain} after {before}: {near:.1f} um in, {far:.1f} um out")
    for source, target, length, first, last, before, after, slot_first, slot_second, cost in plan.moves:
        print(f"move {length} flops {first} .. {last} from chain {source} to chain {target} "
              f"after {slot_first}: longest link {cost:.1f} um")
    print(f"chains of {min(counts)} to {max(counts)} flops; surplus of chain 7 was {surplus}")
    if max(counts) - min(counts) > 1:
        sys.exit("fix_plan: the chains are not balanced")

    # every pin of an edit must exist in the layout, or be an output of a spare
    for inst, pin, _ in plan.edits:
        if inst not in places:
            sys.exit(f"fix_plan: no cell {inst}")
    if args.output:
        write_plan(args.output, plan.edits, plan, args.def_path)
    if args.chains_output:
        write_chains(args.chains_output, chains, ports)


if __name__ == "__main__":
    main()
