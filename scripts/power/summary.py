#!/usr/bin/env python3
# =============================================================================
# summary.py: table of the power reports by workload and corner
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "targets"))
import netlist as reader  # noqa: E402

SECTIONS = {
    "Inputs": ("run", "corner", "netlist", "layout", "parasitics", "activity", "window_ns", "clock_period_ps",
               "sram_view"),
    "Annotation": ("activity_pins", "activity_pins_missing", "activity_pct", "nets", "drivers_without_parasitics"),
    "Power (mW)": ("total_mw", "cells_mw", "cells_clock_tree_mw", "cells_sequential_mw", "cells_combinational_mw",
                   "cells_leakage_mw", "sram_mw", "sram_leakage_mw", "pad_mw"),
    "Hold buffers": ("hold_cells", "hold_mw", "hold_share_pct"),
    "Power table": (),
}
NUMBERS = SECTIONS["Annotation"] + SECTIONS["Power (mW)"] + SECTIONS["Hold buffers"] + ("clock_period_ps",)
TABLE_ROWS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNER_ORDER = {"TT": 0, "SS": 1, "FF": 2}
RUN_ORDER = {"workload": 0, "halfrate": 1, "idle": 2}
RUN_NAMES = {"workload": "full load", "halfrate": "half rate", "idle": "idle"}

# Figures are printed to a thousandth of a milliwatt
TOLERANCE_MW = 0.005


def read_report(path):
    if not os.path.isfile(path):
        raise reader.CheckError(f"missing power report {path}")
    section = None
    values = {}
    found = {}
    table_rows = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("== "):
                section = text[3:]
                found[section] = set()
                continue
            if section == "Power table":
                words = text.split()
                if words[0] in TABLE_ROWS:
                    table_rows.add(words[0])
                continue
            if section not in SECTIONS:
                raise reader.CheckError(f"{path}: line outside a known section: {text}")
            words = text.split(None, 1)
            if len(words) != 2 or words[0] not in SECTIONS[section]:
                raise reader.CheckError(f"{path}: unparsed line in {section}: {text}")
            key, value = words
            values[key] = value.strip()
            found[section].add(key)
    for section, keys in SECTIONS.items():
        if section not in found:
            raise reader.CheckError(f"{path}: no section '{section}'")
        for key in keys:
            if key not in found[section]:
                raise reader.CheckError(f"{path}: no '{key}' line in section '{section}'")
    missing_rows = [row for row in TABLE_ROWS if row not in table_rows]
    if missing_rows:
        raise reader.CheckError(f"{path}: power table lacks the rows {', '.join(missing_rows)}")
    figures = {}
    for key in NUMBERS:
        match = re.match(r"^(-?[0-9]+(\.[0-9]+)?)\b", values[key])
        if not match:
            raise reader.CheckError(f"{path}: '{key}' is not a number: {values[key]}")
        figures[key] = float(match.group(1))
    report = dict(values)
    report.update(figures)
    report["corner_tag"] = values["corner"].split()[0]
    report["path"] = path
    check_report(report)
    return report


def check_report(report):
    path = report["path"]
    if "estimate" not in report["sram_view"] and "typical only" not in report["sram_view"]:
        raise reader.CheckError(f"{path}: the SRAM view is not marked as typical only")
    parts = ("cells_clock_tree_mw", "cells_sequential_mw", "cells_combinational_mw", "cells_leakage_mw")
    split = sum(report[key] for key in parts)
    if abs(split - report["cells_mw"]) > 2 * TOLERANCE_MW * len(parts):
        raise reader.CheckError(f"{path}: the split adds to {split:.3f} mW, the cells to {report['cells_mw']:.3f} mW")
    whole = report["cells_mw"] + report["sram_mw"] + report["pad_mw"]
    if abs(whole - report["total_mw"]) > 1e-3 * report["total_mw"] + 3 * TOLERANCE_MW:
        raise reader.CheckError(f"{path}: cells, SRAM and pads add to {whole:.3f} mW, "
                                f"the total is {report['total_mw']:.3f} mW")
    if report["cells_mw"] <= 0.0 or report["sram_mw"] <= 0.0:
        raise reader.CheckError(f"{path}: standard-cell or SRAM power is not positive")
    if report["hold_cells"] <= 0 or not 0.0 < report["hold_mw"] < report["cells_mw"]:
        raise reader.CheckError(f"{path}: hold buffer power {report['hold_mw']} mW is out of range")
    share = 100.0 * report["hold_mw"] / report["cells_mw"]
    if abs(share - report["hold_share_pct"]) > 0.02:
        raise reader.CheckError(f"{path}: hold share {report['hold_share_pct']}% does not match {share:.2f}%")


def table(reports):
    header = ("Workload", "Corner", "Total (est.)", "Cells", "Clock tree", "Sequential", "Combinational",
              "Leakage", "SRAM (est.)", "Hold buffers", "Hold share")
    rows = []
    for report in reports:
        rows.append((RUN_NAMES.get(report["run"], report["run"]), report["corner_tag"],
                     f"{report['total_mw']:.3f}", f"{report['cells_mw']:.3f}",
                     f"{report['cells_clock_tree_mw']:.3f}", f"{report['cells_sequential_mw']:.3f}",
                     f"{report['cells_combinational_mw']:.3f}", f"{report['cells_leakage_mw']:.3f}",
                     f"{report['sram_mw']:.3f}", f"{report['hold_mw']:.3f}", f"{report['hold_share_pct']:.2f}%"))
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="table of the power reports by workload and corner")
    parser.add_argument("--out", required=True, help="summary to write")
    parser.add_argument("--run-name", default="", help="name of the run that made the reports")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        reports = [read_report(path) for path in args.reports]
    except reader.CheckError as error:
        reader.fail(str(error))

    seen = set()
    for report in reports:
        key = (report["run"], report["corner_tag"])
        if key in seen:
            reader.fail(f"two reports of {report['run']} at {report['corner_tag']}")
        seen.add(key)
    inputs = {(report["netlist"], report["layout"], report["parasitics"]) for report in reports}
    if len(inputs) != 1:
        reader.fail("the reports read different netlists, layouts or parasitics")
    netlist, layout, parasitics = inputs.pop()
    reports.sort(key=lambda report: (CORNER_ORDER.get(report["corner_tag"], 9), RUN_ORDER.get(report["run"], 9)))

    lines = [
        "..",
        "   Generated by scripts/power/summary.py from the reports of scripts/power/corner.tcl.",
        "   Do not edit; run make power-reports.",
        "",
        "Power of the final netlist",
        "==========================",
        "",
        f"The reports read the netlist ``{netlist}``,",
        f"the layout ``{layout}`` and the parasitics extracted from it",
        f"(``{parasitics}``), with the activity of the testbench's gate-level runs.",
    ]
    if args.run_name:
        lines.append(f"They belong to run {args.run_name}.")
    lines += [
        "The SRAM has a typical-only Liberty view, which is read at every corner, so every SRAM figure",
        "and every total that includes one is an estimate. Standard-cell power is split into the",
        "internal and switching power of the clock tree, the registers and the logic, and the leakage",
        "of all three. Hold buffers are the cells named ``hold*`` that hold repair inserted.",
        "",
        "Table 1 gives the power by workload and corner in mW.",
        "",
        ".. table:: Table 1. Power by workload and corner (mW)",
        "",
    ]
    lines += ["   " + row for row in table(reports)]

    typical = {report["run"]: report for report in reports if report["corner_tag"] == "TT"}
    if "workload" in typical:
        full = typical["workload"]["cells_mw"]
        shares = [f"{100.0 * typical[run]['cells_mw'] / full:.2f}% at {RUN_NAMES[run]}"
                  for run in ("idle", "halfrate") if run in typical]
        if shares:
            lines += ["", f"At TT, the standard-cell power is {' and '.join(shares)} of that at full load."]
    corners = {report["corner_tag"]: report for report in reports if report["run"] == "workload"}
    lines += ["", "Operating points: " + ", ".join(f"{corners[tag]['corner']}" for tag in corners) + "."]

    temporary = args.out + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print("\n".join(table(reports)))
    for report in reports:
        stem = f"{report['run']}_{report['corner_tag'].lower()}"
        print(f"FIGURE {stem}_total_mw {report['total_mw']:.3f} estimate")
        print(f"FIGURE {stem}_cells_mw {report['cells_mw']:.3f}")
        print(f"FIGURE {stem}_sram_mw {report['sram_mw']:.3f} estimate")
        print(f"FIGURE {stem}_hold_share_pct {report['hold_share_pct']:.2f}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
