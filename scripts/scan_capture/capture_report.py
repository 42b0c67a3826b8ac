#!/usr/bin/env python3
# =============================================================================
# capture_report.py: capture test report and verdict
# =============================================================================

import argparse
import collections
import os
import re
import sys

ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)|\b(error|fatal)\b:", re.I)
COMPARED = re.compile(r"^COMPARED (\d+) patterns (\d+) flop bits (\d+) port bits (\d+) SRAM words (\d+) mismatches$")
CHANGED = re.compile(r"^CHANGED (\d+) flop bits (\d+) SRAM reads (\d+) SRAM writes$")
MISMATCH = re.compile(r"^MISMATCH (flop|port|sram) (.*)$")
SHOWN_PER_CAUSE = 20


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"capture_report: cannot read {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise SystemExit(f"capture_report: {path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description="capture test report and verdict")
    parser.add_argument("--dir", required=True, help="folder of the plan and both runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    flops = read_table(os.path.join(options.dir, "flops.tsv"), 5)
    macros = dict(read_table(os.path.join(options.dir, "macros.tsv"), 2))
    not_compared = read_table(os.path.join(options.dir, "not_compared.tsv"), 2) \
        if os.path.getsize(os.path.join(options.dir, "not_compared.tsv")) > 1 else []
    aliases = read_table(os.path.join(options.dir, "aliases.tsv"), 2) \
        if os.path.getsize(os.path.join(options.dir, "aliases.tsv")) > 1 else []
    from_base = read_table(os.path.join(options.dir, "from_base.tsv"), 2) \
        if os.path.getsize(os.path.join(options.dir, "from_base.tsv")) > 1 else []

    faults = []
    compared = changed = None
    mismatches = []
    finished = {"netlist.log": "NETLIST CAPTURE DONE", "rtl.log": "RTL CAPTURE DONE"}
    for log, last in finished.items():
        path = os.path.join(options.dir, log)
        if not os.path.exists(path):
            faults.append(f"{log} is missing")
            continue
        lines = open(path, errors="replace").read().splitlines()
        for line in lines:
            if MISMATCH.match(line):
                mismatches.append(MISMATCH.match(line).groups())
            elif COMPARED.match(line):
                compared = [int(value) for value in COMPARED.match(line).groups()]
            elif CHANGED.match(line):
                changed = [int(value) for value in CHANGED.match(line).groups()]
            elif ERROR.search(line):
                faults.append(f"{log}: {line.strip()}")
        if last not in lines:
            faults.append(f"{log} does not end with '{last}'")

    if compared is None or changed is None:
        faults.append("rtl.log gives no comparison summary")
        compared = [0, 0, 0, 0, 0]
        changed = [0, 0, 0]
    patterns, flop_bits, port_bits, sram_words, mismatch_count = compared
    if patterns != options.patterns or flop_bits != patterns * len(flops):
        faults.append(f"{flop_bits} flop bits compared in {patterns} patterns, expected "
                      f"{options.patterns * len(flops)} in {options.patterns}")

    # Mismatches by flop, port and SRAM
    by_flop = collections.OrderedDict()
    other = []
    for kind, text in mismatches:
        words = text.split()
        if kind == "flop" and len(words) == 4:
            pattern, index, netlist, rtl = words
            by_flop.setdefault(int(index), []).append(f"{pattern}:{netlist}/{rtl}")
        elif kind == "port" and len(words) == 4:
            other.append(f"pattern {words[0]}: port {words[1]} netlist {words[2]} RTL {words[3]}")
        elif kind == "sram" and len(words) == 5:
            place = "read register" if words[2] == "-1" else f"word {words[2]}"
            other.append(f"pattern {words[0]}: SRAM {macros.get(words[1], words[1])} {place} "
                         f"netlist {words[3]} RTL {words[4]}")
        else:
            faults.append(f"unparsed mismatch line '{kind} {text}'")

    causes = collections.OrderedDict()
    for cause, name in not_compared:
        causes.setdefault(cause, []).append(name)

    # Report
    lines = [
        f"Scan capture of {options.netlist}",
        f"along {options.chains}",
        "",
        f"patterns                     {options.patterns:8d}   seed {options.seed}, pattern 0 with rst_n and reg_rst_n low",
        f"chain flops                  {len(flops):8d}",
    ]
    if aliases:
        lines.append(f"spare flops in use           {len(aliases):8d}   each compared as the register of its fix plan entry")
    if from_base:
        lines.append(f"flops of removed registers   {len(from_base):8d}   kept by the layout, compared through the base record")
    lines += [
        f"captured flop bits compared  {flop_bits:8d}",
        f"output port bits compared    {port_bits:8d}   sampled before the capture edge",
        f"SRAM words compared          {sram_words:8d}   read register and every word, after capture",
        f"flop bits changed by capture {changed[0]:8d}",
        f"SRAM reads at capture        {changed[1]:8d}   read registers that changed",
        f"SRAM words written           {changed[2]:8d}   words that changed",
        "",
    ]
    if aliases:
        registers = {row[3]: row[4] for row in flops}
        lines.append("Spare flops in use (flop, record instance, RTL register):")
        width = max(len(flop) for flop, _ in aliases)
        for flop, instance in aliases:
            lines.append(f"  {flop:{width}s}  {instance}  {registers.get(flop, 'on no chain')}")
        lines.append("")
    if from_base:
        lines.append("Flops whose register this synthesis removed (flop, RTL register):")
        width = max(len(name) for name, _ in from_base)
        for name, source in from_base:
            lines.append(f"  {name:{width}s}  {source}")
        lines.append("")
    lines.append("Not compared (cells or bits, each once):")
    for cause, names in causes.items():
        lines.append(f"  {len(names):6d}  {cause}")
        if not cause.startswith("clock-gate"):
            for name in names[:SHOWN_PER_CAUSE]:
                lines.append(f"            {name}")
            if len(names) > SHOWN_PER_CAUSE:
                lines.append(f"            ({len(names) - SHOWN_PER_CAUSE} more in not_compared.tsv)")
    lines += ["", f"Mismatches: {mismatch_count}"]
    for index, seen in by_flop.items():
        _, chain, position, name, register = flops[index]
        lines.append(f"  flop {name} (RTL {register}, chain {chain} position {position}), "
                     f"pattern:netlist/RTL {' '.join(seen)}")
    lines += [f"  {line}" for line in other]
    if mismatch_count > len(mismatches):
        lines.append(f"  ({mismatch_count - len(mismatches)} more not shown by the RTL run)")
    for fault in faults:
        lines.append(f"ERROR: {fault}")
    passed = not faults and mismatch_count == 0 and not mismatches
    lines += ["", "SCAN CAPTURE PASS" if passed else "SCAN CAPTURE FAIL"]

    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
