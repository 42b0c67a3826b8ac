#!/usr/bin/env python3
# =============================================================================
# spare_clocks.py: clock net and clock gate of each spare flop
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "targets"))
import netlist as reader  # noqa: E402

SPARE_FLOP = re.compile(r"^spare_(k\d+)_sdf_(\d+)$")


def fail(message):
    print(f"spare_clocks: {message}", file=sys.stderr)
    sys.exit(1)


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="clock net and clock gate of each spare flop")
    parser.add_argument("--netlist", default="build/eco2/pnr/final.v")
    parser.add_argument("--top", default="fft_engine")
    parser.add_argument("--caption", help="wrap the table in a table directive with this title")
    args = parser.parse_args()

    try:
        cells = reader.read_liberty(reader.typical_libraries())
        design = reader.read_netlist(args.netlist, args.top)
        drivers, _ = design.drivers_and_loads(cells)
    except reader.CheckError as error:
        fail(str(error))

    input_ports = {name for name, direction in design.ports.items() if direction == "input"}

    # Gates from the leaf up to the port, through the tree buffers
    def trace(net):
        gates = []
        for _ in range(200):
            found = drivers.get(net, [])
            if not found:
                if net in input_ports:
                    return gates, net
                fail(f"clock net {net} has no driver and is no input port")
            if len(found) > 1:
                fail(f"clock net {net} has {len(found)} drivers")
            instance, _ = found[0]
            cell = cells[instance.cell]
            if cell.kind == "icg":
                gates.append(instance.name)
                net = instance.pins.get("CLK")
            elif cell.follower():
                net = instance.pins.get(cell.inputs()[0])
            else:
                fail(f"clock net {net} is driven by {instance.cell} {instance.name}, neither buffer nor gate")
            if net is None:
                fail(f"{instance.name} has an open input on the clock path")
        fail(f"clock path through {net} is longer than 200 cells")

    # Spare flops in cluster order
    spares = []
    for instance in design.instances:
        match = SPARE_FLOP.match(instance.name)
        if match:
            cell = cells[instance.cell]
            if cell.kind != "ff" or len(cell.clock_pins) != 1:
                fail(f"{instance.name} is a {instance.cell}, not a flop with one clock pin")
            spares.append((match.group(1), int(match.group(2)), instance))
    if not spares:
        fail(f"no spare flop (spare_k*_sdf_*) in {args.netlist}")
    spares.sort(key=lambda item: (item[0], item[1]))

    rows = []
    roots = collections.Counter()
    depths = collections.Counter()
    leaves = set()
    nearest_gates = set()
    for cluster, _, instance in spares:
        net = instance.pins.get(next(iter(cells[instance.cell].clock_pins)))
        if net is None:
            fail(f"{instance.name} has no clock net")
        gates, root = trace(net)
        roots[root] += 1
        leaves.add(net)
        depths[len(gates)] += 1
        nearest_gates.update(gates[:1])
        nearest = f"``{gates[0]}``" if gates else f"none (``{root}``)"
        above = ", ".join(f"``{name}``" for name in gates[1:]) or "none"
        rows.append([f"``{instance.name}``", f"``{net}``", nearest, above])

    # Table and counts
    header = ["Spare flop", "Clock net", "Clock gate", "Gate above"]
    lines = rst_table(header, rows)
    if args.caption:
        lines = [f".. table:: {args.caption}", ""] + [f"   {line}" for line in lines]
    print("\n".join(lines))
    clusters = len({cluster for cluster, _, _ in spares})
    print()
    print(f"spare flops      {len(spares)} in {clusters} clusters")
    print(f"clock nets       {len(leaves)}")
    print(f"clock gates      {len(nearest_gates)} nearest the flops")
    print(f"free running     {depths[0]}")
    for depth in sorted(depth for depth in depths if depth):
        print(f"behind {depth} gate{'s' if depth > 1 else ' '}  {depths[depth]}")
    for root, count in sorted(roots.items()):
        print(f"root {root:11s} {count}")

if __name__ == "__main__":
    main()
