#!/usr/bin/env python3
# ===========================================================================
# cut_reset_stage.py: drops a reset synchronizer stage from a DEF
# ===========================================================================

import argparse
import re
import sys

SYNCHRONIZERS = ("u_core_rst", "u_reg_rst", "u_link_rst")


def pin(instance, name):
    return f"( {instance} {name} )"


def pins_of(text):
    """Instance pins of a net statement, from the part before its first property."""
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"error: no {name} section")
    return start, end


def statements(lines, start, end):
    """Index ranges of the statements of a section, each from '- ' to ';'."""
    result = []
    first = None
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- ") and first is None:
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            result.append([first, index + 1])
            first = None
    return result


def main():
    parser = argparse.ArgumentParser(description="drop the second asynchronous stage of each reset synchronizer")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")

    # Nets
    net_start, net_end = section(lines, "NETS")
    nets = {}
    for first, last in statements(lines, net_start, net_end):
        text = "\n".join(lines[first:last])
        nets[(first, last)] = text

    removed_instances = []
    removed_nets = set()
    for prefix in SYNCHRONIZERS:
        meta = f"{prefix}.async_meta$_DFF_PP1_"
        hold = f"{prefix}.async_hold$_DFF_PP1_"
        meta_out = next((key for key, text in nets.items() if pin(meta, "QN") in text), None)
        hold_out = next((key for key, text in nets.items() if pin(hold, "QN") in text), None)
        hold_in = next((key for key, text in nets.items() if pin(hold, "D") in text), None)
        if None in (meta_out, hold_out, hold_in):
            sys.exit(f"error: {prefix} has no pair of asynchronous stages")

        # The stage's readers move to the first stage's output
        readers = [pair for pair in pins_of(nets[hold_out]) if pair != (hold, "QN")]
        removed_nets.add(hold_out)

        # The first stage's inverter to the dropped stage goes with it
        feed = [pair for pair in pins_of(nets[hold_in]) if pair != (hold, "D")]
        if len(feed) != 1:
            sys.exit(f"error: the input of {hold} has {len(feed)} other pins")
        feeder = feed[0][0]
        removed_nets.add(hold_in)
        removed_instances += [hold, feeder]

        text = nets[meta_out]
        for instance in (hold, feeder):
            text = re.sub(r" \( " + re.escape(instance) + r" \S+ \)", "", text)
        name_end = text.index("(")
        text = text[:name_end] + " ".join(pin(*pair) for pair in readers) + " " + text[name_end:]
        nets[meta_out] = text
        print(f"{prefix}: {hold} and {feeder} removed, {len(readers)} readers moved to the output of {meta}")

    # Remaining references to the removed instances
    pattern = re.compile(r" \( (?:" + "|".join(re.escape(name) for name in removed_instances) + r") \S+ \)")
    for key, text in nets.items():
        if key not in removed_nets:
            nets[key] = pattern.sub("", text)

    # Components
    component_start, component_end = section(lines, "COMPONENTS")
    kept_components = []
    dropped = 0
    for index in range(component_start + 1, component_end):
        words = lines[index].split()
        if len(words) > 1 and words[0] == "-" and words[1] in removed_instances:
            dropped += 1
            continue
        kept_components.append(lines[index])
    if dropped != len(removed_instances):
        sys.exit(f"error: {dropped} of {len(removed_instances)} components found")
    count = int(lines[component_start].split()[1]) - dropped
    components = [f"COMPONENTS {count} ;"] + kept_components

    # Net section rebuilt
    kept_nets = [text for key, text in sorted(nets.items()) if key not in removed_nets]
    net_lines = [f"NETS {len(kept_nets)} ;"] + "\n".join(kept_nets).split("\n")

    output = lines[:component_start] + components + lines[component_end:net_start] + net_lines + lines[net_end:]
    with open(arguments.def_file, "w") as handle:
        handle.write("\n".join(output))


if __name__ == "__main__":
    main()
