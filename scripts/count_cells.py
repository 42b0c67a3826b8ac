#!/usr/bin/env python3
# =============================================================================
# count_cells.py: standard cells by unit from a flat netlist
# =============================================================================

import argparse
import collections
import glob
import gzip
import os
import re
import sys

GENERATE_SCOPE = re.compile(r"^(\w+\[\d+\]|genblk\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL_AREA = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)", re.S)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"count_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_areas(liberty_dir):
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(liberty_dir, "fakeram*.lib")))
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    areas = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name, area in CELL_AREA.findall(text):
            areas.setdefault(name, float(area))
    return areas


def unit_of(instance, depth):
    parts = instance.lstrip("\\").split(".")
    unit = []
    levels = 0
    for part in parts[:-1]:
        if levels == depth:
            break
        unit.append(part)
        if not GENERATE_SCOPE.match(part):
            levels += 1
    return ".".join(unit) if unit else "(top level)"


def read_instances(netlist):
    modules = 0
    instances = []
    if not os.path.isfile(netlist):
        fail(f"{netlist} does not exist")
    with open(netlist) as stream:
        for line in stream:
            if re.match(r"^\s*module\b", line):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances.append((match.group(1), match.group(2)))
    if modules != 1:
        fail(f"{netlist} holds {modules} modules; a flat netlist has one")
    if not instances:
        fail(f"{netlist} holds no cell instances")
    return instances


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"^(DFF|SDF)", cell):
        return "flop"
    if re.match(r"^(DHL|DLL)", cell):
        return "latch"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"^(BUF|HB|INV|TIE)", cell):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Standard cells by unit from a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of instances that name a unit")
    options = parser.parse_args()

    areas = read_areas(options.liberty_dir)
    macros = {name for name in areas if name.startswith("fake")}
    instances = read_instances(options.netlist)

    unknown = sorted({cell for cell, _ in instances if cell not in areas})
    if unknown:
        fail("cells without a Liberty area: " + " ".join(unknown[:10]))

    rows = collections.defaultdict(collections.Counter)
    unit_area = collections.Counter()
    flavours = collections.Counter()
    for cell, name in instances:
        unit = unit_of(name, options.depth)
        kind = kind_of(cell, macros)
        rows[unit][kind] += 1
        if kind != "macro":
            rows[unit]["cells"] += 1
            unit_area[unit] += areas[cell]
            suffix = cell.rsplit("_", 1)[-1]
            flavours[FLAVOURS.get(suffix, suffix)] += 1

    groups = collections.defaultdict(list)
    for unit in rows:
        groups[re.sub(r"\[\d+\]", "[*]", unit)].append(unit)

    total = collections.Counter()
    for unit in rows:
        total.update(rows[unit])
    total_area = sum(unit_area.values())

    width = max(len(name) for name in list(groups) + ["total"])
    header = f"{'unit':<{width}} {'copies':>6} {'cells':>8} {'share':>6} {'area um2':>10} {'flops':>7} {'ICGs':>6} {'buf/inv':>8} {'macros':>6}"
    print(header)
    print("-" * len(header))
    for group in sorted(groups, key=lambda name: (-sum(rows[u]["cells"] for u in groups[name]), name)):
        counts = collections.Counter()
        for unit in groups[group]:
            counts.update(rows[unit])
        area = sum(unit_area[unit] for unit in groups[group])
        share = 100.0 * counts["cells"] / max(total["cells"], 1)
        print(f"{group:<{width}} {len(groups[group]):>6} {counts['cells']:>8} {share:>5.1f}% {area:>10.1f} "
              f"{counts['flop']:>7} {counts['gate']:>6} {counts['buffer']:>8} {counts['macro']:>6}")
    print("-" * len(header))
    print(f"{'total':<{width}} {'':>6} {total['cells']:>8} {100.0:>5.1f}% {total_area:>10.1f} "
          f"{total['flop']:>7} {total['gate']:>6} {total['buffer']:>8} {total['macro']:>6}")
    print()
    logic_cells = total["cells"] - total["buffer"]
    print(f"standard cells {total['cells']}, without buffers, inverters and ties {logic_cells}")
    mix = ", ".join(f"{name} {count} ({100.0 * count / total['cells']:.1f}%)" for name, count in sorted(flavours.items()))
    print(f"threshold flavours: {mix}")


if __name__ == "__main__":
    main()
