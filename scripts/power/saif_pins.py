#!/usr/bin/env python3
# =============================================================================
# saif_pins.py: net activity of a flat netlist onto cell pins
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "targets"))
import netlist as reader  # noqa: E402

SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def entry(name, states):
    return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (
        name, states.get("T0", 0), states.get("T1", 0), states.get("TX", 0), states.get("TC", 0))


def main():
    parser = argparse.ArgumentParser(description="net activity of a flat netlist onto cell pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fft_engine")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with /")
    parser.add_argument("--min-coverage", type=float, default=99.0, help="percent of pins that must get activity")
    parser.add_argument("--clock", default="clk", help="clock port whose period is checked")
    parser.add_argument("--period-ps", type=float, required=True, help="its period in the constraints")
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    args = parser.parse_args()

    try:
        activity = reader.read_saif(args.saif_in)
        design = reader.read_netlist(args.netlist, args.top)
    except reader.CheckError as error:
        reader.fail(str(error))

    nets = activity.nets(args.scope.split("/"))
    if not nets:
        reader.fail(f"{args.saif_in}: no nets at scope {args.scope}")
    timescale = activity.timescale
    duration = activity.duration

    # The window must run the clock at the constraints' period
    scale_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}.get(timescale[1])
    if scale_ps is None or args.clock not in nets:
        reader.fail(f"{args.saif_in}: no time unit or no activity on {args.clock}")
    edges = nets[args.clock].get("TC", 0)
    period_ps = 2.0 * duration * timescale[0] * scale_ps / edges if edges else 0.0
    print(f"{args.clock}: {edges} transitions, period {period_ps:.1f} ps in the window")
    if abs(period_ps - args.period_ps) > 0.01 * args.period_ps:
        reader.fail(f"{args.clock} runs at {period_ps:.1f} ps in the window, not {args.period_ps} ps")

    # Port aliases
    aliases = {}
    for left, right in design.assigns:
        if right is not None:
            aliases[left] = right

    def states_of(net):
        if net in nets:
            return nets[net]
        return nets.get(aliases.get(net, ""))

    # The power step takes SAIF entries as pins of instances and skips the
    # nets of a flat netlist, so each net's activity goes onto its pins
    pins = 0
    annotated = 0
    missing = []
    lines = []
    for instance in design.instances:
        if not SAIF_NAME.match(instance.name):
            reader.fail(f"instance name {instance.name} cannot be written to SAIF")
        body = []
        for pin, net in sorted(instance.pins.items()):
            if net is None:
                continue
            pins += 1
            states = states_of(net)
            if states is None:
                missing.append(net)
                continue
            annotated += 1
            body.append(entry(pin, states))
        if body:
            name = instance.name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"(INSTANCE {name}\n(NET\n" + "\n".join(body) + "\n)\n)")

    ports = []
    for port in design.ports:
        states = states_of(port)
        if states is None:
            missing.append(port)
            continue
        ports.append(entry(port.replace("[", "\\[").replace("]", "\\]"), states))

    coverage = 100.0 * annotated / pins if pins else 0.0
    print(f"pins {pins}, with activity {annotated} ({coverage:.2f}%), nets without activity {len(set(missing))}")
    for net in sorted(set(missing))[:10]:
        print(f"  no activity: {net}")
    if coverage < args.min_coverage:
        reader.fail(f"activity on {coverage:.2f}% of pins, under {args.min_coverage}%")

    scopes = args.scope.split("/")
    temporary = args.saif_out + ".part"
    with open(temporary, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write('(PROGRAM_NAME "saif_pins")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale[0]} {timescale[1]})\n(DURATION {duration})\n")
        for scope in scopes:
            out.write(f"(INSTANCE {scope}\n")
        out.write("(NET\n" + "\n".join(ports) + "\n)\n")
        out.write("\n".join(lines) + "\n")
        out.write(")\n" * len(scopes))
        out.write(")\n")
    os.replace(temporary, args.saif_out)
    print(f"wrote {args.saif_out}: {len(lines)} instances, window {duration} x {timescale[0]} {timescale[1]}")


if __name__ == "__main__":
    main()
