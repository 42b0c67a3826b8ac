#!/usr/bin/env python3
# =============================================================================
# capture_selftest.py: broken input copies for the capture self-test
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"capture_selftest: {message}", file=sys.stderr)
    sys.exit(1)


# Two flops of one chain trade places in the chain file, so that the state
# meant for one is loaded into the other.
def swap_flops(options):
    lines = open(options.chains).read().split("\n")
    current = None
    positions = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif words[:1] == ["flop"] and current == options.chain:
            positions.append(number)
    if len(positions) < 2:
        fail(f"chain {options.chain} has fewer than two flops")
    first, second = positions[0], positions[len(positions) // 2]
    lines[first], lines[second] = lines[second], lines[first]
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"swapped in chain {options.chain}: {lines[second].split()[1]} and {lines[first].split()[1]}")


# The functional input of one scan flop is tied low. The flop is the first
# whose RTL next state is 1 in some pattern of the passing run, so the cut
# must show.
def cut_input(options):
    flops = [line.split("\t") for line in open(options.flops).read().splitlines()]
    words = [int(re.sub("[xXzZ]", "0", line), 16)
             for line in open(options.rtl_next).read().split() if not line.startswith("//")]
    chains = 1 + max(int(row[1]) for row in flops)
    if len(words) % chains:
        fail(f"{options.rtl_next} holds {len(words)} words for {chains} chains")
    patterns = len(words) // chains
    chosen = None
    for index, chain, position, name, _ in flops:
        if any(words[pattern * chains + int(chain)] >> int(position) & 1 for pattern in range(patterns)):
            chosen = name
            break
    if chosen is None:
        fail("no flop has a next state of 1 in any pattern")

    text = open(options.netlist).read()
    start = text.find(f"\\{chosen} ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        fail(f"flop {chosen} is not in {options.netlist}")
    cell, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", text[start:end], count=1)
    if count != 1:
        fail(f"flop {chosen} has no D pin")
    with open(options.out, "w") as stream:
        stream.write(text[:start] + cell + text[end:])
    print(f"functional input tied low: {chosen}")


# A copy of a fix plan with its register list broken in one way: the first
# two spare flops trade registers, the first flop is renamed to one that the
# netlist lacks, or its register to one that the record lacks.
def break_aliases(options):
    lines = open(options.plan).read().split("\n")
    entries = []
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("set fix_registers {"):
            inside = True
        elif inside and line.strip() == "}":
            break
        elif inside:
            match = re.match(r"^(\s*)\{(\S+) \{(.*)\}\}\s*$", line)
            if not match:
                fail(f"{options.plan}: unparsed fix_registers line '{line.strip()}'")
            entries.append((number,) + match.groups())
    if len(entries) < 2:
        fail(f"{options.plan} has fewer than two entries in fix_registers")

    (first, indent, flop, register), (second, _, other_flop, other_register) = entries[:2]
    if options.case == "swap":
        lines[first] = f"{indent}{{{flop} {{{other_register}}}}}"
        lines[second] = f"{indent}{{{other_flop} {{{register}}}}}"
        print(f"registers swapped: {flop} and {other_flop}")
    elif options.case == "flop":
        lines[first] = f"{indent}{{{flop}_absent {{{register}}}}}"
        print(f"spare flop renamed: {flop}_absent")
    else:
        lines[first] = f"{indent}{{{flop} {{{register}_absent}}}}"
        print(f"register renamed: {register}_absent")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="broken input copies for the capture self-test")
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--out", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--flops", required=True)
    cut.add_argument("--rtl-next", required=True)
    cut.add_argument("--out", required=True)
    aliases = commands.add_parser("aliases")
    aliases.add_argument("--plan", required=True)
    aliases.add_argument("--case", choices=("swap", "flop", "register"), required=True)
    aliases.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.command == "swap":
        swap_flops(options)
    elif options.command == "cut":
        cut_input(options)
    else:
        break_aliases(options)


if __name__ == "__main__":
    main()
