#!/usr/bin/env python3
# ===========================================================================
# fix_wires.py: used spares, their loads and routed lengths
# ===========================================================================

import argparse
import re
import sys


def read_plan(path):
    text = open(path).read()
    body = re.search(r"set fix_edits \{(.*?)\n\}", text, re.S)
    if not body:
        sys.exit(f"fix_wires.py: {path} sets no fix_edits")
    return re.findall(r"\{\{(\S+)\} (\S+) \{(\S+)\}\}", body.group(1))


def read_def(path, wanted):
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1) if match.group(1) in wanted else None
                    if current:
                        nets[current] = {"pins": [], "length": 0}
                if current:
                    head = line.split("+ ROUTED")[0] if "+ ROUTED" in line else line
                    if "ROUTED" not in line and "NEW" not in line:
                        nets[current]["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    elif "+ ROUTED" in line:
                        nets[current]["pins"] += re.findall(r"\(\s*([^\s\d*-]\S*)\s+(\S+)\s*\)", head)
                    for wire in re.split(r"\+ ROUTED|NEW", line)[1:]:
                        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire)
                        last = None
                        for x, y in points:
                            if last is None:
                                last = (int(x), int(y))
                                continue
                            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            nets[current]["length"] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                            last = point
                    if line.rstrip().endswith(";"):
                        current = None
    return places, nets


def main():
    parser = argparse.ArgumentParser(description="used spares, their loads and routed lengths")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    edits = read_plan(args.plan)
    outputs = {}
    for inst, pin, net in edits:
        if inst.startswith("spare_") and pin in ("Y", "QN"):
            outputs[inst] = net
    places, nets = read_def(args.def_path, set(outputs.values()))

    rows = []
    for inst in sorted(outputs, key=lambda name: (name.split("_")[1], name)):
        net = outputs[inst]
        if net not in nets:
            sys.exit(f"fix_wires.py: net {net} of {inst} is not in the DEF")
        loads = [(name, pin) for name, pin in nets[net]["pins"] if name != inst]
        if not loads:
            sys.exit(f"fix_wires.py: {inst} drives nothing")
        x, y = places[inst]
        reach = max(abs(places[name][0] - x) + abs(places[name][1] - y) for name, _ in loads)
        rows.append((inst, net, len(loads), reach / 1000.0, nets[net]["length"] / 1000.0))

    print("=" * 22 + "  " + "=" * 18 + "  =====  =========  ==========")
    print(f"{'Spare':<22}  {'Output net':<18}  {'Loads':>5}  {'Reach um':>9}  {'Routed um':>10}")
    print("=" * 22 + "  " + "=" * 18 + "  =====  =========  ==========")
    for inst, net, count, reach, length in rows:
        print(f"{'``' + inst + '``':<22}  {net:<18}  {count:>5}  {reach:>9.1f}  {length:>10.1f}")
    print("=" * 22 + "  " + "=" * 18 + "  =====  =========  ==========")


if __name__ == "__main__":
    main()
