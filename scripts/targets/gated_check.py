#!/usr/bin/env python3
# =============================================================================
# gated_check.py: share of flops behind clock gates
# =============================================================================

import argparse
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402


def unit_of(name):
    parts = name.split(".")[:-1]
    return ".".join(parts[:3]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description="share of flops behind clock gates")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fft_engine")
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    try:
        cells = reader.read_liberty(reader.typical_libraries())
        design = reader.read_netlist(args.netlist, args.top)
        drivers, _ = design.drivers_and_loads(cells)
    except reader.CheckError as error:
        reader.fail(str(error))

    ports = {name for name, direction in design.ports.items() if direction == "input"}

    # A gate whose enable or test enable is tied high gates nothing
    def tied_high(net):
        inverted = False
        for _ in range(50):
            found = drivers.get(net, [])
            if len(found) != 1:
                return False
            instance, pin = found[0]
            cell = cells[instance.cell]
            function = cell.functions.get(pin, "").strip('"')
            if function in ("0", "1"):
                return (function == "1") != inverted
            if not cell.follower():
                return False
            inverted ^= function.startswith("!")
            net = instance.pins.get(cell.inputs()[0])
        return False

    def tied_open(gate):
        return tied_high(gate.pins.get("ENA")) or tied_high(gate.pins.get("SE"))

    # Clock source of each net: walk up through buffers and inverters of the
    # tree, and stop at the first clock gate, port or other driver
    source_of = {}

    def clock_source(net):
        path = []
        while True:
            if net in source_of:
                result = source_of[net]
                break
            path.append(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                result = ("port", net) if net in ports else ("undriven" if not found else "multiple", net)
                break
            instance, _ = found[0]
            cell = cells[instance.cell]
            if cell.kind == "icg":
                result = ("open gate" if tied_open(instance) else "gate", instance.name)
                break
            if not cell.follower():
                result = ("logic", instance.name)
                break
            net = instance.pins.get(cell.inputs()[0])
            if net is None or len(path) > 200:
                result = ("undriven", instance.name)
                break
        for visited in path:
            source_of[visited] = result
        return result

    # Sequential cells by class
    counts = collections.Counter()
    gated = collections.Counter()
    ungated_units = collections.Counter()
    ungated_sources = collections.Counter()
    for instance in design.instances:
        cell = cells[instance.cell]
        if cell.kind not in ("ff", "latch"):
            continue
        if len(cell.clock_pins) != 1:
            reader.fail(f"{instance.cell} has {len(cell.clock_pins)} clock pins")
        if "_ASAP7_75t_" not in instance.cell:
            reader.fail(f"sequential cell {instance.cell} ({instance.name}) is not a standard cell")
        clock_pin = next(iter(cell.clock_pins))
        if cell.kind == "latch":
            kind = "latch"
        elif instance.cell.startswith("SDF"):
            kind = "scan flop"
        else:
            kind = "non-scan flop"
        counts[kind] += 1
        net = instance.pins.get(clock_pin)
        source = clock_source(net) if net is not None else ("undriven", instance.name)
        if source[0] == "gate":
            gated[kind] += 1
        else:
            ungated_units[unit_of(instance.name)] += 1
            ungated_sources[f"{source[0]} {source[1]}"] += 1

    total = sum(counts.values())
    if total == 0:
        reader.fail("no sequential cells in the netlist")
    behind = sum(gated.values())
    share = 100.0 * behind / total

    print(f"netlist {reader.file_origin(args.netlist)}")
    print(f"{'class':32s} {'cells':>7s} {'gated':>7s}")
    for kind in sorted(counts):
        print(f"{kind:32s} {counts[kind]:7d} {gated[kind]:7d}")
    print(f"{'all sequential cells':32s} {total:7d} {behind:7d}")
    print("ungated cells by unit:")
    for unit, count in ungated_units.most_common(12):
        print(f"  {unit:40s} {count:6d}")
    print("ungated clock sources:")
    for source, count in ungated_sources.most_common(8):
        print(f"  {source:60s} {count:6d}")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < args.min_pct:
        reader.fail(f"{share:.2f}% of sequential cells behind clock gates, under {args.min_pct}%")
    print(f"PASS {share:.2f}% of sequential cells behind clock gates")


if __name__ == "__main__":
    main()
