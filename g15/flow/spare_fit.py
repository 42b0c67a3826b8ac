#!/usr/bin/env python3
# =============================================================================
# spare_fit.py: the released spare plan fitted to the grade's placement
# =============================================================================

import argparse
import contextlib
import io
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco", "eco2"))
import spare_plan  # noqa: E402

CONTROL_CLUSTERS = 16
STEP = 0.54


def make_plan(def_file, output, threshold):
    spare_plan.CONTROL_FLOPS = threshold
    saved = sys.argv
    sys.argv = ["spare_plan.py", "--def", def_file, "--output", output]
    report = io.StringIO()
    try:
        with contextlib.redirect_stdout(report):
            spare_plan.main()
    finally:
        sys.argv = saved
    with open(output) as handle:
        count = sum(1 for line in handle if re.match(r"\s+k\d+ control ", line))
    return count, report.getvalue()


def read_clusters(path):
    clusters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s+(k\d+) (control|datapath)\s+([\d.]+)\s+([\d.]+)\s+(\d+) (\d+)$", line)
            if match:
                name, kind, x, y, column, row = match.groups()
                clusters.append([name, kind, float(x), float(y), int(column), int(row)])
    if not clusters:
        sys.exit(f"spare_fit: no clusters in {path}")
    return clusters


def reach(points, clusters):
    worst, where = 0.0, None
    for name, x, y in points:
        distance = min(abs(x - cluster[2]) + abs(y - cluster[3]) for cluster in clusters)
        if distance > worst:
            worst, where = distance, (name, x, y)
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Control tiles: the released rule takes every tile with enough control
    # flops, which on another placement gives another count. The threshold
    # is lowered from the released one until the plan has the
    # specification's count of control clusters.
    threshold = spare_plan.CONTROL_FLOPS
    while threshold > 0 and make_plan(args.def_file, args.output, threshold)[0] < CONTROL_CLUSTERS:
        threshold -= 1
    count, report = make_plan(args.def_file, args.output, threshold)
    if count != CONTROL_CLUSTERS:
        sys.exit(f"spare_fit: no threshold gives {CONTROL_CLUSTERS} control clusters")
    print(report, end="")
    print(f"control tiles: {threshold} or more control flops")

    rows, blockages, flops = spare_plan.read_layout(args.def_file)
    placement = [box for kind, box in blockages if kind == "placement"]
    keepouts = [box for box in placement if box[2] - box[0] <= 100.0]
    band_top = min(box[1] for box in placement if box[2] - box[0] > 100.0 and box[1] > 50.0)
    band_bottom = max(box[3] for box in placement if box[2] - box[0] > 100.0 and box[1] < 50.0)
    control = [flop for flop in flops if spare_plan.is_control(flop[0])]
    clusters = read_clusters(args.output)

    # Nominal centres move a row or a column at a time towards the flop that
    # sets the control reach, while both reaches improve or hold and the
    # window stays clear of the keep-out and inside the band
    def cost(candidate):
        return (reach(control, candidate)[0], reach(flops, candidate)[0])

    best = cost(clusters)
    print(f"nominal reach control {best[0]:.1f} um, all {best[1]:.1f} um")
    for _ in range(400):
        _, (name, fx, fy) = reach(control, clusters)
        nearest = min(clusters, key=lambda cluster: abs(fx - cluster[2]) + abs(fy - cluster[3]))
        moved = False
        for dx, dy in ((math.copysign(STEP, fx - nearest[2]), 0.0), (0.0, math.copysign(STEP, fy - nearest[3]))):
            x, y = nearest[2] + dx, nearest[3] + dy
            if not (band_bottom + spare_plan.WINDOW[1] / 2 <= y <= band_top - spare_plan.WINDOW[1] / 2):
                continue
            if not spare_plan.clear_of(x, y, keepouts):
                continue
            others = [spare_plan.window_box(cluster[2], cluster[3]) for cluster in clusters if cluster is not nearest]
            if not spare_plan.clear_of(x, y, others):
                continue
            trial = [list(cluster) for cluster in clusters]
            index = clusters.index(nearest)
            trial[index][2], trial[index][3] = spare_plan.snap(x, 0.054), spare_plan.snap(y, 0.27)
            figures = cost(trial)
            if figures[0] < best[0] and figures[1] <= max(best[1], 25.0 - spare_plan.REACH_ALLOWANCE):
                clusters, best, moved = trial, figures, True
                break
        if not moved:
            break
    print(f"fitted reach control {best[0]:.1f} um, all {best[1]:.1f} um")

    # The plan is written again with the fitted centres and their bounds
    with open(args.output) as handle:
        text = handle.read()
    text = text.replace("# Generated by eco/eco2/spare_plan.py", "# Generated by g15/flow/spare_fit.py with eco/eco2/spare_plan.py")
    text = re.sub(r"set spare_reach_control\s+\S+",
                  f"set spare_reach_control   {math.ceil(best[0] + spare_plan.REACH_ALLOWANCE):.1f}", text)
    text = re.sub(r"set spare_reach_all\s+\S+",
                  f"set spare_reach_all       {math.ceil(best[1] + spare_plan.REACH_ALLOWANCE):.1f}", text)
    for name, kind, x, y, column, row in clusters:
        text = re.sub(rf"\n    {name} .*\n", f"\n    {name} {kind:<8} {x:8.3f} {y:8.3f} {column:2d} {row}\n", text)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
