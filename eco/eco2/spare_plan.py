#!/usr/bin/env python3
# =============================================================================
# spare_plan.py: spare cell clusters from the 1.1 layout
# =============================================================================

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Plan constants
# -----------------------------------------------------------------------------

PREFIX = "spare_"
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_GROUP = 4

# Mix of each cluster kind: name, master, count. Flops come last and take a
# tie cell each.
MIX = {
    "control": [
        ("inv", "INVx2_ASAP7_75t_L", 2),
        ("buf", "BUFx2_ASAP7_75t_L", 1),
        ("nand2", "NAND2x1_ASAP7_75t_L", 2),
        ("nor2", "NOR2x1_ASAP7_75t_L", 2),
        ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
        ("oai22", "OAI22x1_ASAP7_75t_L", 1),
        ("ao22", "AO22x1_ASAP7_75t_L", 1),
        ("xor2", "XOR2x2_ASAP7_75t_L", 1),
        ("sdf", "SDFHx1_ASAP7_75t_L", 3),
    ],
    "datapath": [
        ("inv", "INVx2_ASAP7_75t_L", 1),
        ("nand2", "NAND2x1_ASAP7_75t_L", 1),
        ("nor2", "NOR2x1_ASAP7_75t_L", 1),
        ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
        ("oai22", "OAI22x1_ASAP7_75t_L", 1),
        ("ao22", "AO22x1_ASAP7_75t_L", 1),
        ("xor2", "XOR2x2_ASAP7_75t_L", 1),
    ],
}

CONTROL_UNITS = ["u_sequencer", "u_reg_port", "u_addr_gen", "u_line_in", "u_line_out"]

# Tiles over the band of rows between the SRAM rows, and the share of a
# tile's flops from the control units that makes it a control tile
COLUMNS = 11
ROWS = 3
CONTROL_FLOPS = 100

# A metal fix reaches spares this far from the flops of its unit, in um
CAPACITY_REACH = 25.0

# Box around each centre that holds its cluster's cells, in um (200 sites by
# 16 rows)
WINDOW = (10.8, 4.32)
CLEARANCE = 1.0

# Legalization moves a cluster's centroid from its nominal centre
REACH_ALLOWANCE = 1.0

# -----------------------------------------------------------------------------
# Layout reading
# -----------------------------------------------------------------------------


def read_layout(path):
    component = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    rows = []
    blockages = []
    flops = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END BLOCKAGES"):
                break
            elif section == "components":
                match = component.match(line)
                if match and match.group(2).startswith(("SDF", "DFF")):
                    name = match.group(1).replace("\\", "")
                    flops.append((name, int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
            elif section == "blockages":
                match = re.search(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    box = tuple(int(value) / 1000.0 for value in match.groups())
                    kind = "placement" if "PLACEMENT" in line else "routing"
                    blockages.append((kind, box))
    if not rows or not flops:
        sys.exit(f"spare_plan: no rows or no flops in {path}")
    return rows, blockages, flops


def is_control(name):
    return any(name.startswith(unit + ".") for unit in CONTROL_UNITS)


# -----------------------------------------------------------------------------
# Cluster centres
# -----------------------------------------------------------------------------


def overlaps(box, other, margin):
    return not (box[2] + margin <= other[0] or other[2] + margin <= box[0] or
                box[3] + margin <= other[1] or other[3] + margin <= box[1])


def window_box(x, y):
    return (x - WINDOW[0] / 2, y - WINDOW[1] / 2, x + WINDOW[0] / 2, y + WINDOW[1] / 2)


def clear_of(x, y, keepouts):
    return not any(overlaps(window_box(x, y), box, CLEARANCE) for box in keepouts)


def nearest_clear(x, y, keepouts, band):
    # Search outwards on a 0.54 um grid for the nearest free centre
    if clear_of(x, y, keepouts):
        return x, y
    best = None
    for step in range(1, 200):
        for dx in range(-step, step + 1):
            for dy in (-step, step) if abs(dx) != step else range(-step, step + 1):
                cx = x + 0.54 * dx
                cy = y + 0.54 * dy
                if not (band[0] + WINDOW[0] / 2 <= cx <= band[2] - WINDOW[0] / 2 and
                        band[1] + WINDOW[1] / 2 <= cy <= band[3] - WINDOW[1] / 2):
                    continue
                if clear_of(cx, cy, keepouts):
                    distance = abs(cx - x) + abs(cy - y)
                    if best is None or distance < best[0]:
                        best = (distance, cx, cy)
        if best:
            return best[1], best[2]
    sys.exit(f"spare_plan: no free centre near {x:.2f} {y:.2f}")


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows, blockages, flops = read_layout(args.def_file)

    # Band of rows between the SRAM row blockages
    placement = [box for kind, box in blockages if kind == "placement"]
    sram_rows = [box for box in placement if box[2] - box[0] > 100.0]
    keepouts = [box for box in placement if box[2] - box[0] <= 100.0]
    low = max(box[3] for box in sram_rows if box[1] < 50.0)
    high = min(box[1] for box in sram_rows if box[1] > 50.0)
    xs = [row[0] / 1000.0 for row in rows]
    x_low = min(xs)
    x_high = max(row[0] / 1000.0 + row[2] / 1000.0 for row in rows)
    band = (x_low, low, x_high, high)
    tile_width = (band[2] - band[0]) / COLUMNS
    tile_height = (band[3] - band[1]) / ROWS

    # Control flops by tile
    control = {}
    for name, x, y in flops:
        column = min(COLUMNS - 1, int((x - band[0]) / tile_width))
        row = min(ROWS - 1, int((y - band[1]) / tile_height))
        if is_control(name):
            control[(column, row)] = control.get((column, row), 0) + 1

    # A datapath tile gets one datapath cluster at its centre; a control tile
    # gets a control cluster and a datapath cluster a quarter tile to each side
    clusters = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = band[0] + (column + 0.5) * tile_width
            y = band[1] + (row + 0.5) * tile_height
            if control.get((column, row), 0) >= CONTROL_FLOPS:
                places = [("control", x - tile_width / 4, y), ("datapath", x + tile_width / 4, y)]
            else:
                places = [("datapath", x, y)]
            for kind, cx, cy in places:
                cx, cy = nearest_clear(cx, cy, keepouts, band)
                clusters.append((kind, snap(cx, 0.054), snap(cy, 0.27), column, row))

    # Reach from flops to the nearest centre, Manhattan
    def reach(selection):
        worst = 0.0
        for name, x, y in selection:
            distance = min(abs(x - cx) + abs(y - cy) for _, cx, cy, _, _ in clusters)
            worst = max(worst, distance)
        return worst

    reach_control = reach([flop for flop in flops if is_control(flop[0])])
    reach_all = reach(flops)

    # Cells, area and ties
    sizes = lef_sizes()
    cell_count = {kind: sum(count for _, _, count in mix) for kind, mix in MIX.items()}
    tie_count = {}
    area = {}
    for kind, mix in MIX.items():
        gates = sum(count for name, _, count in mix if name != "sdf")
        flops_in = sum(count for name, _, count in mix if name == "sdf")
        tie_count[kind] = -(-gates // TIE_GROUP) + flops_in
        area[kind] = sum(sizes[master] * count for _, master, count in mix) + sizes[TIE_MASTER] * tie_count[kind]

    with open(args.output, "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# spares.tcl: spare cell plan, generated by spare_plan.py\n")
        out.write("# " + "=" * 77 + "\n\n")
        out.write(f"# Generated by eco/eco2/spare_plan.py from {args.def_file}; do not edit\n\n")
        out.write(f"set spare_prefix          {PREFIX}\n")
        out.write(f"set spare_tie_master      {TIE_MASTER}\n")
        out.write(f"set spare_tie_group       {TIE_GROUP}\n")
        out.write(f"set spare_window          {{{WINDOW[0]} {WINDOW[1]}}}\n")
        out.write(f"set spare_control_units   {{{' '.join(CONTROL_UNITS)}}}\n")
        out.write("\n# Reach bounds in um, Manhattan, from any flop to the nearest cluster: the\n")
        out.write("# reach of the nominal centres plus 1 um for legalization, rounded up\n")
        out.write(f"set spare_reach_control   {math.ceil(reach_control + REACH_ALLOWANCE):.1f}\n")
        out.write(f"set spare_reach_all       {math.ceil(reach_all + REACH_ALLOWANCE):.1f}\n\n")
        out.write("# Spare flops take the clock net of their nearest scan flop\n")
        out.write("set spare_flop_clock      clock_net\n\n")
        out.write("# Cell mix by cluster kind: name master count\n")
        for kind, mix in MIX.items():
            out.write(f"set spare_mix({kind}) {{\n")
            for name, master, count in mix:
                out.write(f"    {name:<6} {master:<22} {count}\n")
            out.write("}\n")
        out.write("\n# Clusters: name kind centre x and y in um, tile column and row\n")
        out.write("set spare_clusters {\n")
        for index, (kind, x, y, column, row) in enumerate(clusters):
            out.write(f"    k{index:02d} {kind:<8} {x:8.3f} {y:8.3f} {column:2d} {row}\n")
        out.write("}\n")

    kinds = [cluster[0] for cluster in clusters]
    total_cells = sum(cell_count[kind] + tie_count[kind] for kind in kinds)
    total_area = sum(area[kind] for kind in kinds)
    print(f"band {band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f}, tiles {tile_width:.3f} x {tile_height:.3f} um")
    for kind in MIX:
        print(f"{kind}: {kinds.count(kind)} clusters of {cell_count[kind]} spares and {tie_count[kind]} ties, "
              f"{area[kind]:.4f} um2 each")
    print(f"clusters {len(clusters)}, cells {total_cells}, area {total_area:.3f} um2")
    print(f"reach control {reach_control:.1f} um, all {reach_all:.1f} um")

    # Capacity of each control unit: spares in clusters within CAPACITY_REACH
    # of the box around the unit's flops
    flops_per = {kind: sum(count for name, _, count in MIX[kind] if name == "sdf") for kind in MIX}
    gates_per = {kind: cell_count[kind] - flops_per[kind] for kind in MIX}
    for unit in CONTROL_UNITS:
        points = [(x, y) for name, x, y in flops if name.startswith(unit + ".")]
        left = min(x for x, _ in points)
        right = max(x for x, _ in points)
        bottom = min(y for _, y in points)
        top = max(y for _, y in points)
        near = [cluster for cluster in clusters
                if max(left - cluster[1], 0, cluster[1] - right) +
                max(bottom - cluster[2], 0, cluster[2] - top) <= CAPACITY_REACH]
        print(f"capacity {unit}: {len(points)} flops in {left:.1f}-{right:.1f} x {bottom:.1f}-{top:.1f} um, "
              f"{len(near)} clusters, {sum(flops_per[c[0]] for c in near)} spare flops, "
              f"{sum(gates_per[c[0]] for c in near)} spare gates within {CAPACITY_REACH:.0f} um")


def lef_sizes():
    import glob
    import os
    sizes = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "asap7sc7p5t_28_L_1x_*.lef")):
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not sizes:
        sys.exit("spare_plan: no cell LEF found")
    return sizes


if __name__ == "__main__":
    main()
