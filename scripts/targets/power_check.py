#!/usr/bin/env python3
# =============================================================================
# power_check.py: idle and half-rate power against full load
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
HEADER_KEYS = ("run", "netlist", "corner", "parasitics", "activity", "window_ns")


def read_report(path, run):
    if not os.path.isfile(path):
        raise reader.CheckError(f"missing power report {path}")
    header = {}
    rows = {}
    annotated = unannotated = None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in HEADER_KEYS and words[0] not in header:
                header[words[0]] = words[1].strip()
                continue
            match = re.match(r"^saif\s+(\d+)$", line.strip())
            if match:
                annotated = int(match.group(1))
                continue
            match = re.match(r"^unannotated\s+(\d+)$", line.strip())
            if match:
                unannotated = int(match.group(1))
                continue
            match = ROW.match(line.strip())
            if match and match.group(1) in GROUPS:
                try:
                    rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
                except ValueError:
                    raise reader.CheckError(f"{path}: unparsed row: {line.strip()}")
    for key in HEADER_KEYS:
        if key not in header:
            raise reader.CheckError(f"{path}: no '{key}' line")
    if header["run"] != run:
        raise reader.CheckError(f"{path}: report of run {header['run']}, {run} expected")
    for group in GROUPS:
        if group not in rows:
            raise reader.CheckError(f"{path}: no {group} row in the power table")
    if annotated is None or unannotated is None:
        raise reader.CheckError(f"{path}: no activity annotation counts")
    coverage = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0

    # Standard cells are every group but the macros and pads. The total row
    # is summed apart from the groups and differs from them by about 0.01%.
    cells_w = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
    rest_w = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    if abs(cells_w - rest_w) > 1e-3 * rows["Total"][3]:
        raise reader.CheckError(f"{path}: groups add to {cells_w:.6e} W, total less macros is {rest_w:.6e} W")
    return {"header": header, "rows": rows, "cells_mw": cells_w * 1e3, "coverage": coverage}


def main():
    parser = argparse.ArgumentParser(description="idle and half-rate power against full load")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--halfrate", required=True)
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--halfrate-max-pct", type=float, default=62.0)
    parser.add_argument("--min-coverage", type=float, default=95.0)
    args = parser.parse_args()

    try:
        reports = {run: read_report(getattr(args, run), run) for run in ("workload", "idle", "halfrate")}
    except reader.CheckError as error:
        reader.fail(str(error))

    failures = []
    netlists = {report["header"]["netlist"] for report in reports.values()}
    if len(netlists) != 1:
        failures.append(f"the runs read different netlists: {', '.join(sorted(netlists))}")
    netlist = netlists.pop()
    print(f"netlist    {reader.file_origin(netlist) if os.path.isfile(netlist) else netlist}")
    print(f"corner     {reports['workload']['header']['corner']}")
    print(f"parasitics {reports['workload']['header']['parasitics']}")
    print(f"{'run':10s} {'window ns':>16s} {'activity':>9s} {'seq mW':>8s} {'comb mW':>8s} {'clock mW':>9s} "
          f"{'cells mW':>9s} {'macro mW':>9s}")
    for run, report in reports.items():
        rows = report["rows"]
        print(f"{run:10s} {report['header']['window_ns']:>16s} {report['coverage']:8.2f}% "
              f"{rows['Sequential'][3] * 1e3:8.3f} {rows['Combinational'][3] * 1e3:8.3f} "
              f"{rows['Clock'][3] * 1e3:9.3f} {report['cells_mw']:9.3f} {rows['Macro'][3] * 1e3:9.3f}")
        if report["coverage"] < args.min_coverage:
            failures.append(f"{run}: activity on {report['coverage']:.2f}% of pins, under {args.min_coverage}%")

    full = reports["workload"]["cells_mw"]
    if full <= 0.0:
        reader.fail("standard-cell power at full load is not positive")
    idle_pct = 100.0 * reports["idle"]["cells_mw"] / full
    halfrate_pct = 100.0 * reports["halfrate"]["cells_mw"] / full
    for run in ("workload", "idle", "halfrate"):
        print(f"FIGURE {run}_cell_power_mw {reports[run]['cells_mw']:.3f}")
    print(f"FIGURE idle_power_pct {idle_pct:.2f}")
    print(f"FIGURE halfrate_power_pct {halfrate_pct:.2f}")
    if idle_pct > args.idle_max_pct:
        failures.append(f"idle at {idle_pct:.2f}% of full load, over {args.idle_max_pct}%")
    if halfrate_pct > args.halfrate_max_pct:
        failures.append(f"half rate at {halfrate_pct:.2f}% of full load, over {args.halfrate_max_pct}%")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"PASS idle {idle_pct:.2f}% and half rate {halfrate_pct:.2f}% of full load")


if __name__ == "__main__":
    main()
