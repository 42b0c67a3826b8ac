#!/usr/bin/env python3
# =============================================================================
# spare_refit.py: spare clusters moved further towards the control flops
# =============================================================================

import argparse
import math
import os
import re
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "eco", "eco2"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "g15", "flow"))
import spare_fit  # noqa: E402
import spare_plan  # noqa: E402

# Clusters nearest the flop that sets the reach, and the farthest move of
# one, in grid steps
CANDIDATES = 4
STEPS = 12


def main():
    parser = argparse.ArgumentParser(description="move spare clusters of a fitted plan towards the control flops")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan of spare_fit.py, rewritten in place")
    args = parser.parse_args()

    rows, blockages, flops = spare_plan.read_layout(args.def_file)
    placement = [box for kind, box in blockages if kind == "placement"]
    keepouts = [box for box in placement if box[2] - box[0] <= 100.0]
    band_top = min(box[1] for box in placement if box[2] - box[0] > 100.0 and box[1] > 50.0)
    band_bottom = max(box[3] for box in placement if box[2] - box[0] > 100.0 and box[1] < 50.0)
    control = [flop for flop in flops if spare_plan.is_control(flop[0])]
    clusters = spare_fit.read_clusters(args.plan)
    limit_all = 25.0 - spare_plan.REACH_ALLOWANCE

    def legal(index, x, y, trial):
        if not (band_bottom + spare_plan.WINDOW[1] / 2 <= y <= band_top - spare_plan.WINDOW[1] / 2):
            return False
        if not spare_plan.clear_of(x, y, keepouts):
            return False
        others = [spare_plan.window_box(cluster[2], cluster[3]) for number, cluster in enumerate(trial)
                  if number != index]
        return spare_plan.clear_of(x, y, others)

    control_x = numpy.array([x for _, x, _ in control])
    control_y = numpy.array([y for _, _, y in control])
    all_x = numpy.array([x for _, x, _ in flops])
    all_y = numpy.array([y for _, _, y in flops])

    def distances(xs, ys, candidate, skip=None):
        found = numpy.full(len(xs), numpy.inf)
        for number, cluster in enumerate(candidate):
            if number != skip:
                found = numpy.minimum(found, numpy.abs(xs - cluster[2]) + numpy.abs(ys - cluster[3]))
        return found

    # The control reach, then the number of control flops that set it, so
    # that two flops at the same distance are taken one after the other
    def figures(control_distance, all_distance):
        worst = float(control_distance.max())
        tied = int(numpy.count_nonzero(control_distance > worst - 0.01))
        return (worst, tied, float(all_distance.max()))

    # Each round tries every move of up to STEPS grid steps, in x, y or both,
    # of the clusters nearest the flop that sets the control reach, and
    # keeps the move that lowers it most, or the number of flops at it, while
    # the reach over all flops stays within its bound
    best = figures(distances(control_x, control_y, clusters), distances(all_x, all_y, clusters))
    print(f"refit from reach control {best[0]:.1f} um, all {best[2]:.1f} um")
    for _ in range(400):
        control_distance = distances(control_x, control_y, clusters)
        worst = int(control_distance.argmax())
        fx, fy = control_x[worst], control_y[worst]
        nearest = sorted(range(len(clusters)),
                         key=lambda number: abs(fx - clusters[number][2]) + abs(fy - clusters[number][3]))
        chosen = None
        for index in nearest[:CANDIDATES]:
            cluster = clusters[index]
            control_rest = distances(control_x, control_y, clusters, skip=index)
            all_rest = distances(all_x, all_y, clusters, skip=index)
            step_x = math.copysign(spare_fit.STEP, fx - cluster[2])
            step_y = math.copysign(0.27, fy - cluster[3])
            for steps_x in range(STEPS + 1):
                for steps_y in range(STEPS + 1):
                    if steps_x == 0 and steps_y == 0:
                        continue
                    x = spare_plan.snap(cluster[2] + steps_x * step_x, 0.054)
                    y = spare_plan.snap(cluster[3] + steps_y * step_y, 0.27)
                    if not legal(index, x, y, clusters):
                        continue
                    trial = figures(numpy.minimum(control_rest, numpy.abs(control_x - x) + numpy.abs(control_y - y)),
                                    numpy.minimum(all_rest, numpy.abs(all_x - x) + numpy.abs(all_y - y)))
                    if trial[:2] < best[:2] and trial[2] <= max(best[2], limit_all):
                        if chosen is None or trial < chosen[0]:
                            chosen = (trial, index, x, y)
        if chosen is None:
            break
        best, index, x, y = chosen
        clusters[index][2], clusters[index][3] = x, y
    print(f"refit reach control {best[0]:.1f} um, all {best[2]:.1f} um")

    with open(args.plan) as handle:
        text = handle.read()
    text = text.replace("# Generated by g15/flow/spare_fit.py",
                        "# Generated by g15b/flow/spare_refit.py after g15/flow/spare_fit.py")
    text = re.sub(r"set spare_reach_control\s+\S+",
                  f"set spare_reach_control   {math.ceil(best[0] + spare_plan.REACH_ALLOWANCE):.1f}", text)
    text = re.sub(r"set spare_reach_all\s+\S+",
                  f"set spare_reach_all       {math.ceil(best[2] + spare_plan.REACH_ALLOWANCE):.1f}", text)
    for name, kind, x, y, column, row in clusters:
        text = re.sub(rf"\n    {name} .*\n", f"\n    {name} {kind:<8} {x:8.3f} {y:8.3f} {column:2d} {row}\n", text)
    with open(args.plan, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
