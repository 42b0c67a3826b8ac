#!/usr/bin/env python3
# =============================================================================
# worst_paths.py: worst paths of sign-off's timing reports, for run records
# =============================================================================
"""Print the worst paths of one or more report_checks files, each with its
start, end, slack and largest stage delays; an unparsed file is an error."""

import argparse
import re
import sys


def paths_of(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = re.match(r"^(?:\s+\S+){3}\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+)", line)
            if match:
                stages.append((float(match.group(1)), match.group(3)))
        yield float(slack.group(1)), start.group(1), end.group(1), stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--through", help="keep only paths whose stages name this text")
    parser.add_argument("--ps", action="store_true", help="the report is in ps (the flow's), not ns (sign-off's)")
    arguments = parser.parse_args()
    for path in arguments.reports:
        found = list(paths_of(open(path).read()))
        if not found:
            sys.exit(f"worst_paths: no path read from {path}")
        if arguments.through:
            found = [entry for entry in found if any(arguments.through in name for _, name in entry[3])
                     or arguments.through in entry[1]]
        print(f"# {path}")
        scale = 1.0 if arguments.ps else 1e3
        for slack, start, end, stages in sorted(found)[:arguments.count]:
            largest = ", ".join(f"{scale * delay:.1f} ps {name}" for delay, name in
                                sorted(stages, key=lambda item: -item[0])[:2])
            print(f"  {scale * slack:+.1f} ps  {start} -> {end}  (largest stages: {largest})")


if __name__ == "__main__":
    main()
