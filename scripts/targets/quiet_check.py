#!/usr/bin/env python3
# =============================================================================
# quiet_check.py: radix-3 and radix-5 nets in the 64-point run
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

LANE = re.compile(r"^(g_lane\[\d+\]\.u_lane)\.u_bfly_r[235]\.")
UNITS = ("u_bfly_r3", "u_bfly_r5")
LANE_REGISTERS = ("radix3_", "radix5_")

# Data inputs of the butterflies in the RTL. They are the lane's shared
# inputs, held only where the butterfly registers them.
RTL_DATA_INPUTS = {"u_bfly_r3": ("a", "b", "c"), "u_bfly_r5": ("x0", "x1", "x2", "x3", "x4")}


def toggles(states):
    return states.get("TC", 0)


# =============================================================================
# Final netlist
# =============================================================================

def netlist_nets(design, cells, drivers):
    """Nets of each radix-3 and radix-5 datapath, and the gated clocks that feed them."""
    lanes = sorted({match.group(1) for instance in design.instances
                    for match in [LANE.match(instance.name)] if match})
    if not lanes:
        raise reader.CheckError("no g_lane[*].u_lane.u_bfly_r* instances in the netlist")

    def clock_branch(net):
        """Nets from a clock pin up to the topmost clock gate above it."""
        path = []
        top_gate = -1
        for _ in range(200):
            found = drivers.get(net, [])
            if len(found) != 1:
                break
            path.append(net)
            instance, _ = found[0]
            cell = cells[instance.cell]
            if cell.kind == "icg":
                top_gate = len(path)
            elif not cell.follower():
                break
            net = instance.pins.get(cell.inputs()[0] if cell.kind != "icg" else "CLK")
        return path[:top_gate] if top_gate > 0 else None

    groups = {}
    ungated = collections.Counter()
    for lane in lanes:
        for unit in UNITS:
            prefix = f"{lane}.{unit}."
            data = set()
            clocks = set()
            members = [instance for instance in design.instances if instance.name.startswith(prefix)]
            registers = [instance for instance in design.instances
                         if instance.name.startswith(f"{lane}.{LANE_REGISTERS[UNITS.index(unit)]}")]
            if not members:
                raise reader.CheckError(f"no instances under {prefix}")
            for instance in members + registers:
                cell = cells[instance.cell]
                for pin in cell.outputs():
                    net = instance.pins.get(pin)
                    if net is not None:
                        data.add(net)
                if instance not in members:
                    continue
                clock_pins = cell.clock_pins if cell.kind in ("ff", "latch") else ({"CLK"} if cell.kind == "icg" else set())
                for pin in clock_pins:
                    branch = clock_branch(instance.pins.get(pin))
                    if branch is None:
                        ungated[instance.name] += 1
                    else:
                        clocks.update(branch)
            named = {net for net in design.wires if net.startswith(prefix)}
            groups[f"{lane}.{unit}"] = {"data": data | named, "clock": clocks - data}
    return lanes, groups, ungated


# =============================================================================
# RTL
# =============================================================================

def rtl_nets(activity, scope):
    """Nets of the butterfly scopes and the lane's radix-3 and radix-5 signals."""
    groups = {}
    lanes = sorted({path[len(scope):len(scope) + 2] for path in activity.scopes
                    if path[:len(scope)] == scope and len(path) > len(scope) + 2
                    and path[len(scope) + 1] == "u_lane" and path[len(scope) + 2] in UNITS})
    if not lanes:
        raise reader.CheckError("no g_lane[*]/u_lane/u_bfly_r3 or u_bfly_r5 scopes in the RTL activity")
    for lane in lanes:
        lane_scope = scope + lane
        for unit in UNITS:
            unit_scope = lane_scope + (unit,)
            inputs = RTL_DATA_INPUTS[unit]
            nets = {}
            excluded = 0
            for path, entries in activity.scopes.items():
                if path[:len(unit_scope)] != unit_scope:
                    continue
                for name, states in entries.items():
                    if path == unit_scope and name.split("[")[0] in inputs:
                        excluded += 1
                        continue
                    nets["/".join(path[len(lane_scope):] + (name,))] = states
            if excluded == 0:
                raise reader.CheckError(f"data inputs {', '.join(inputs)} of {'/'.join(unit_scope)} not found")
            marker = LANE_REGISTERS[UNITS.index(unit)]
            for path, entries in activity.scopes.items():
                if path[:len(lane_scope)] != lane_scope or len(path) > len(lane_scope) + 1:
                    continue
                for name, states in entries.items():
                    if name.startswith(marker) or name.startswith("from_" + marker.rstrip("_")):
                        nets["/".join(path[len(lane_scope):] + (name,))] = states
            groups[f"{'.'.join(lane)}.{unit}"] = nets
    return groups


def main():
    parser = argparse.ArgumentParser(description="radix-3 and radix-5 nets in the 64-point run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fft_engine")
    parser.add_argument("--saif", required=True, help="activity of the final netlist in the window")
    parser.add_argument("--rtl-saif", help="activity of the RTL in the same window")
    parser.add_argument("--scope", default="fft_engine_tb/dut")
    args = parser.parse_args()

    scope = tuple(args.scope.split("/"))
    failures = []
    total_toggles = 0
    try:
        cells = reader.read_liberty(reader.typical_libraries())
        design = reader.read_netlist(args.netlist, args.top)
        drivers, _ = design.drivers_and_loads(cells)
        activity = reader.read_saif(args.saif)
        lanes, groups, ungated = netlist_nets(design, cells, drivers)
        rtl_activity = reader.read_saif(args.rtl_saif) if args.rtl_saif else None
    except reader.CheckError as error:
        reader.fail(str(error))

    nets = activity.nets(scope)
    if not nets:
        reader.fail(f"{args.saif}: no nets at scope {args.scope}")
    window_ns = activity.duration * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[activity.timescale[1]] * activity.timescale[0]
    print(f"netlist {reader.file_origin(args.netlist)}")
    print(f"window {window_ns:.1f} ns of {args.saif}")

    # The window must hold 64-point work, seen on the radix-2 datapaths
    radix2 = sum(toggles(states) for name, states in nets.items() if ".u_bfly_r2." in name)
    print(f"radix-2 toggles in the window: {radix2}")
    if radix2 == 0:
        failures.append("no radix-2 net toggles, so the window holds no 64-point work")

    print(f"{'final netlist':36s} {'nets':>7s} {'clock':>6s} {'toggling':>9s} {'toggles':>9s}")
    for name, group in groups.items():
        missing = [net for net in group["data"] | group["clock"] if net not in nets]
        if missing:
            failures.append(f"{name}: {len(missing)} nets without activity, such as {missing[0]}")
        busy = {net: toggles(nets[net]) for net in group["data"] | group["clock"]
                if net in nets and toggles(nets[net]) > 0}
        total_toggles += sum(busy.values())
        print(f"{name:36s} {len(group['data']):7d} {len(group['clock']):6d} {len(busy):9d} {sum(busy.values()):9d}")
        for net, count in sorted(busy.items(), key=lambda item: -item[1])[:5]:
            print(f"  toggles {count:6d}  {net}")
        if busy:
            failures.append(f"{name}: {len(busy)} nets toggle")
    for name in sorted(ungated):
        print(f"note: no clock gate above {name}")

    if rtl_activity is not None:
        try:
            rtl_groups = rtl_nets(rtl_activity, scope)
        except reader.CheckError as error:
            reader.fail(str(error))
        print(f"{'RTL':36s} {'nets':>7s} {'':>6s} {'toggling':>9s} {'toggles':>9s}")
        for name, group in rtl_groups.items():
            busy = {net: toggles(states) for net, states in group.items() if toggles(states) > 0}
            total_toggles += sum(busy.values())
            print(f"{name:36s} {len(group):7d} {'':>6s} {len(busy):9d} {sum(busy.values()):9d}")
            for net, count in sorted(busy.items(), key=lambda item: -item[1])[:5]:
                print(f"  toggles {count:6d}  {net}")
            if busy:
                failures.append(f"RTL {name}: {len(busy)} nets toggle")

    print(f"FIGURE quiet64_toggles {total_toggles}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS no radix-3 or radix-5 net toggles in the 64-point window")


if __name__ == "__main__":
    main()
