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
    options = parser.parse_args()
    if options.command == "swap":
        swap_flops(options)
    else:
        cut_input(options)


if __name__ == "__main__":
    main()
