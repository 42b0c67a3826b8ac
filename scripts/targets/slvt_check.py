#!/usr/bin/env python3
# =============================================================================
# slvt_check.py: share of SLVT cells in the netlist
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fft_engine")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"])
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        design = reader.read_netlist(args.netlist, args.top)
    except reader.CheckError as error:
        reader.fail(str(error))

    # Standard cells by threshold voltage; macros and physical cells apart
    flavours = collections.Counter()
    slvt_masters = collections.Counter()
    macros = 0
    physical = 0
    for instance in design.instances:
        if instance.cell in args.macro:
            macros += 1
            continue
        match = STANDARD.match(instance.cell)
        if match is None:
            reader.fail(f"cell {instance.cell} ({instance.name}) is neither a kit cell nor a macro")
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavours[match.group(2)] += 1
        if match.group(2) == "SL":
            slvt_masters[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        reader.fail("no standard cells in the netlist")
    share = 100.0 * flavours["SL"] / total

    print(f"netlist {reader.file_origin(args.netlist)}")
    print(f"{'threshold':12s} {'cells':>7s} {'share':>7s}")
    for name, key in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        print(f"{name:12s} {flavours[key]:7d} {100.0 * flavours[key] / total:6.2f}%")
    print(f"{'all':12s} {total:7d}")
    print(f"left out: {macros} macros, {physical} fill, decap and tap cells")
    print("most used SLVT masters: " + ", ".join(f"{name} {count}" for name, count in slvt_masters.most_common(6)))
    print(f"FIGURE slvt_cells_pct {share:.2f}")
    if share > args.max_pct:
        reader.fail(f"{share:.2f}% of standard cells are SLVT, over {args.max_pct}%")
    print(f"PASS {share:.2f}% of standard cells are SLVT")


if __name__ == "__main__":
    main()
