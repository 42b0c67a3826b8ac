#!/usr/bin/env python3
# =============================================================================
# liberty_check.py: Liberty view against flat timing of the routed block
# =============================================================================

import argparse
import math
import re
import sys

# A setup or hold arc is read at zero slew, where its table has a
# breakpoint, so only the tables' rounding to 0.01 ps is left. A clock to
# output arc stands for the routed output net by a pin capacitance and a
# load table; that cost up to 1.5 ps over every output of the block in r05
# and 2.3 ps in r37, at SS and FF, and the tolerance leaves a third on top
# of the larger.
INPUT_TOLERANCE_PS = 0.1
OUTPUT_TOLERANCE_PS = 3.0

GROUPS = ("in_", "out_", "reg_", "scan_")
CORNER_TITLES = {"ss": "SS", "ff": "FF"}


def sdc_commands(path):
    commands, pending = [], ""
    for line in open(path).read().splitlines():
        pending += line
        if line.rstrip().endswith("\\"):
            pending = pending.rstrip()[:-1] + " "
            continue
        if pending.strip() and not pending.lstrip().startswith("#"):
            commands.append(" ".join(pending.split()))
        pending = ""
    return commands


def ports_of(command):
    return [name for names in re.findall(r"\[get_ports \{([^}]*)\}\]", command) for name in names.split()]


# =============================================================================
# Comparison constraints
# =============================================================================

def write_constraints(arguments):
    commands = sdc_commands(arguments.sdc)
    clocks = []
    port_clocks = {"input": {}, "output": {}}
    bounded = []
    kept = []
    for command in commands:
        verb = command.split()[0]
        if verb == "create_clock":
            clocks.append(re.search(r"-name (\S+)", command).group(1))
        if verb in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            for port in ports_of(command):
                port_clocks[verb[4:-6]].setdefault(port, [])
                if clock not in port_clocks[verb[4:-6]][port]:
                    port_clocks[verb[4:-6]][port].append(clock)
            continue
        if verb == "set_max_delay" and "-ignore_clock_latency" in command:
            if "-from" in command:
                bounded += ports_of(command.split("-to")[0])
            continue
        if verb == "set_driving_cell":
            continue
        kept.append(command)
    if not clocks or not port_clocks["input"] or not port_clocks["output"]:
        sys.exit(f"FAIL  {arguments.sdc} has no clocks or no port delays")

    lines = ["# Comparison constraints: the hand-off ones with every port delay at",
             "# zero, no driving cell, and the crossings cut, since a timing model",
             "# cannot hold a delay bound that ignores clock latency"]
    lines += kept
    for launch in clocks:
        for capture in clocks:
            if launch != capture:
                lines.append(f"set_false_path -from [get_clocks {{{launch}}}] -to [get_clocks {{{capture}}}]")
    for kind in ("input", "output"):
        for port, port_clock_list in sorted(port_clocks[kind].items()):
            for index, clock in enumerate(port_clock_list):
                add = " -add_delay" if index else ""
                lines.append(f"set_{kind}_delay 0 -clock [get_clocks {{{clock}}}]{add} [get_ports {{{port}}}]")
    for port in sorted(set(bounded)):
        for index, clock in enumerate(clocks):
            add = " -add_delay" if index else ""
            lines.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}]{add} [get_ports {{{port}}}]")

    # The view has no SRAM cell to derate, and holds that derate already
    model = [line for line in lines if not (line.startswith("set_timing_derate") and "get_lib_cells" in line)]
    open(arguments.flat, "w").write("\n".join(lines) + "\n")
    open(arguments.model, "w").write("\n".join(model) + "\n")


# =============================================================================
# Liberty
# =============================================================================

def read_liberty(path):
    text = open(path).read()
    start = text.find('cell ("')
    if start < 0:
        raise ValueError("no cell group")
    cell = text[start:]
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', cell, re.S):
        pins[match.group(1)] = match.group(2)
    return text, cell, pins


# =============================================================================
# Comparison
# =============================================================================

def read_slacks(path):
    die, ports = None, {}
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] == ["die"]:
            die = None if words[1] == "none" else (float(words[1]), float(words[2]))
        elif words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = (words[2], float(words[3].replace("INF", "inf")), float(words[4].replace("INF", "inf")))
        else:
            raise ValueError(f"unparsed line in {path}: {line!r}")
    if not ports:
        raise ValueError(f"{path} holds no port")
    return die, ports


def group_of(port):
    return next((prefix + "*" for prefix in GROUPS if port.startswith(prefix)), "other")


class Report:
    def __init__(self):
        self.lines, self.failures, self.checks = [], 0, 0

    def add(self, name, ok, detail):
        self.checks += 1
        self.failures += 0 if ok else 1
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")


def compare(arguments):
    report = Report()
    title = CORNER_TITLES[arguments.corner]
    text, cell, pins = read_liberty(arguments.liberty)
    flat_die, flat = read_slacks(arguments.flat)
    _, model = read_slacks(arguments.model)

    # Constraints of the comparison
    periods, setup_margin, hold_margin, port_clocks = {}, {}, {}, {}
    for command in sdc_commands(arguments.sdc):
        verb = command.split()[0]
        if verb == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            periods[name] = float(re.search(r"-period (\S+)", command).group(1))
            port_clocks.update({port: "clock" for port in ports_of(command)})
        elif verb == "set_clock_uncertainty":
            side, value, clock = command.split()[1:4]
            (setup_margin if side == "-setup" else hold_margin)[clock] = float(value)
        elif verb in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            for port in ports_of(command):
                port_clocks.setdefault(port, [])
                port_clocks[port].append(clock)

    # Header
    head = text[:text.find("*/")]
    ok = (re.search(r"Mode\s+functional", head) and re.search(rf"Corner\s+{title},", head)
          and "flow/handoff/timing_model.tcl" in head)
    report.add("header", bool(ok), f"functional mode, corner {title} and generator named"
               if ok else f"header does not give functional mode, corner {title} and generator")

    # Pins, clocks, capacitance, area, leakage
    faults = []
    for port, (direction, _, _) in flat.items():
        body = pins.get(port)
        if body is None:
            faults.append(f"{port} is missing")
            continue
        if f"direction : {direction};" not in body:
            faults.append(f"{port} is not an {direction}")
        if direction == "input" and not re.search(r"\n      capacitance : [0-9.]+;", body):
            faults.append(f"{port} has no capacitance")
        if port_clocks.get(port) == "clock" and "clock : true;" not in body:
            faults.append(f"{port} is not a clock pin")
    faults += [f"{pin} is not a port of the block" for pin in pins if pin not in flat]
    report.add("pins", not faults, f"{len(pins)} pins, {len(flat)} ports, {len(faults)} faults {faults[:3]}")

    area = re.search(r"\n    area : ([0-9.]+);", cell)
    die_area = flat_die[0] * flat_die[1] if flat_die else None
    report.add("area", bool(area and die_area and abs(float(area.group(1)) - die_area) < 0.01),
               f"{area.group(1) if area else 'none'} um2 in the view, die {die_area:.3f} um2" if die_area
               else "no die in the flat timing")
    leakage = re.search(r"\n    cell_leakage_power : ([0-9.eE+]+);", cell)
    report.add("leakage", bool(leakage and float(leakage.group(1)) > 0),
               f"{float(leakage.group(1)) * 1e-9:.3f} mW" if leakage else "no cell_leakage_power")

    # Port arcs: the same ports timed, within tolerance
    rows = {}
    misses, untimed, worst_diff = [], [], {}
    for port, (direction, flat_setup, flat_hold) in sorted(flat.items()):
        if port_clocks.get(port) == "clock" or port not in model:
            continue
        _, model_setup, model_hold = model[port]
        tolerance = OUTPUT_TOLERANCE_PS if direction == "output" else INPUT_TOLERANCE_PS
        clocks = port_clocks.get(port, [])
        for check, flat_slack, model_slack in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            kind = f"{direction} {check}"
            key = (group_of(port), kind)
            if math.isinf(flat_slack) and math.isinf(model_slack):
                untimed.append(f"{port} {check}")
                continue
            if math.isinf(flat_slack) != math.isinf(model_slack):
                misses.append(f"{port} {check} is timed only {'flat' if math.isinf(model_slack) else 'in the view'}")
                continue
            diff = model_slack - flat_slack
            if abs(diff) > tolerance:
                misses.append(f"{port} {check} {diff:+.2f} ps, tolerance {tolerance:.2f}")
            row = rows.setdefault(key, {"ports": 0, "diff": 0.0, "at": "", "tol": 0.0, "view": [], "flat": []})
            row["ports"] += 1
            row["tol"] = max(row["tol"], tolerance)
            if abs(diff) >= abs(row["diff"]):
                row["diff"], row["at"] = diff, port
            # Slack with zero port delays read as the arc: setup and hold
            # requirement at an input, clock to output at an output
            if len(clocks) == 1:
                clock = clocks[0]
                if check == "setup":
                    figure = lambda slack: periods[clock] - setup_margin.get(clock, 0.0) - slack
                elif direction == "input":
                    figure = lambda slack: -hold_margin.get(clock, 0.0) - slack
                else:
                    figure = lambda slack: slack + hold_margin.get(clock, 0.0)
                row["view"].append(figure(model_slack))
                row["flat"].append(figure(flat_slack))
    only = [miss for miss in misses if "timed only" in miss]
    report.add("coverage", not only,
               f"{sum(row['ports'] for row in rows.values())} port checks timed in both, {len(untimed)} in neither"
               f" {untimed[:4]}, {len(only)} in one {only[:3]}")
    arc_misses = [miss for miss in misses if "timed only" not in miss]
    report.add("arcs", not arc_misses, f"{len(arc_misses)} beyond tolerance {arc_misses[:3]}")

    # Table of port groups
    table = [f"Liberty view {arguments.liberty} against flat timing of the routed block at {title}",
             "Arcs in ps with zero port delays: setup and hold requirement at inputs, clock to output at outputs;",
             "ports on two clocks (the resets) are compared by slack alone",
             f"{'group':<8} {'check':<14} {'ports':>5} {'view':>9} {'flat':>9} {'max diff':>9} {'tolerance':>9}  at"]
    for (group, kind), row in sorted(rows.items()):
        pick = min if kind == "output hold" else max
        view = f"{pick(row['view']):9.2f}" if row["view"] else f"{'-':>9}"
        flat_figure = f"{pick(row['flat']):9.2f}" if row["flat"] else f"{'-':>9}"
        label = {"input setup": "setup", "input hold": "hold", "output setup": "clk-to-q max",
                 "output hold": "clk-to-q min"}[kind]
        table.append(f"{group:<8} {label:<14} {row['ports']:>5} {view} {flat_figure} {row['diff']:+9.2f}"
                     f" {row['tol']:9.2f}  {row['at']}")
    output = "\n".join(table + [""] + report.lines + [f"{report.checks} checks, {report.failures} failed"])
    print(output)
    if arguments.report:
        open(arguments.report, "w").write(output + "\n")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    constraints = commands.add_parser("constraints")
    constraints.add_argument("sdc")
    constraints.add_argument("--flat", required=True)
    constraints.add_argument("--model", required=True)
    check = commands.add_parser("compare")
    check.add_argument("liberty")
    check.add_argument("--corner", choices=sorted(CORNER_TITLES), required=True)
    check.add_argument("--sdc", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.command == "constraints":
        write_constraints(arguments)
        return 0
    try:
        return compare(arguments)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
