#!/usr/bin/env python3
# =============================================================================
# cone_patch.py: changed fan-in cones as layout edits
# =============================================================================

"""Compare a synthesized netlist of changed RTL with the netlist of the
routed database and write the edits that carry the change into it.

Synthesis of slightly changed RTL restructures logic far from the change, so
cones are compared by function, not by structure: both netlists are
simulated on the same random words, with each register output and input
port given a word by its name. Each register input, clock-gate enable,
macro input and output port of the new netlist is a sink. A sink whose word
differs from the one of the same pin in the database, or that is new, is
rebuilt: a net whose word some net of the database already carries is
taken from there, and the rest of the cone is copied. The equivalence check
of the finished layout proves what the words suggest.

The edits are written one per line:

    flop NAME MASTER             new register, as synthesized
    cell NAME MASTER             new combinational cell
    gate NAME MASTER SIBLING...  new clock gate, clocked as these start gates
    net NAME                     new net
    pin CELL PIN NET             connect a pin of a new cell
    sink CELL PIN NET            reconnect an input of a start cell
    clock CELL SIBLING...        new register, clocked as these start registers
    port PORT NET                reconnect an output port

NET is a new net's name, 'old:CELL/PIN' for the net on a start cell's pin,
'new:CELL/PIN' for the output of a new register, or 'port:NAME' for an
input port. A new register clocked by a new gate names it as 'gate:CELL'.
"""

import argparse
import gzip
import hashlib
import numpy
import subprocess
import re
import sys
from collections import defaultdict

# Words are wide and drawn at several densities of ones, so that decoders of
# near-constant buses (register addresses, counters at 0) are exercised too
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.003, 0.997, 0.5, 0.2, 0.8, 0.5)
CHUNK = 4096
WIDTH = CHUNK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
CLOCK_PINS = ('CLK', 'clk')

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


FUNCTION_TEXT = defaultdict(dict)


def read_liberty_functions(paths):
    """Output functions of combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    FUNCTION_TEXT[cell][pin] = text
                    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', text)
                    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                    if text == '1':
                        expression = 'MASK'
                    elif text == '0':
                        expression = '0'
                    functions[cell][pin] = compile(f'({expression}) & MASK', f'{cell}/{pin}', 'eval')
    return functions


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

IDENTIFIER = r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+' + IDENTIFIER + r'\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)')
NET_ITEM = re.compile(r"\\\S+|[^\s,{}]+")
PORT_DECL = re.compile(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;', re.M)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        for match in PORT_DECL.finditer(body):
            kind, _, high, low, names = match.groups()
            for name in names.split(','):
                name = name.strip()
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f'{name}[{index}]' for index in range(int(low), int(high) + step, step)]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.alias = {clean(left): clean(right) for left, right in ASSIGN.findall(body)}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = clean(name)
            if master not in directions:
                sys.exit(f'cone_patch: no LEF for {master} ({name})')
            self.masters[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith('{'):
                    # a bus pin, its most significant bit first
                    items = [clean(item) for item in NET_ITEM.findall(net)]
                    bits = [(f'{pin}[{len(items) - 1 - index}]', item) for index, item in enumerate(items)]
                else:
                    bits = [(pin, clean(net))]
                for bit_pin, bit_net in bits:
                    pins[bit_pin] = bit_net
                    if self.direction(master, bit_pin) == 'OUTPUT':
                        self.driver[bit_net] = (name, bit_pin)
            self.pins[name] = pins

    def direction(self, master, pin):
        pins = self.directions[master]
        return pins.get(pin, pins.get(pin.split('[')[0]))

    def net_of(self, name):
        """Net behind a port name, through assignments."""
        seen = 0
        while name in self.alias and seen < 8:
            name = self.alias[name]
            seen += 1
        return name

    def is_sequential(self, name):
        pins = self.directions[self.masters[name]]
        return 'CLK' in pins or 'clk' in pins

    def is_gate(self, name):
        return self.masters[name].startswith('ICG')

    def inputs_of(self, name):
        master = self.masters[name]
        return [(pin, net) for pin, net in sorted(self.pins[name].items())
                if self.direction(master, pin) != 'OUTPUT']


# -----------------------------------------------------------------------------
# Simulation on random words
# -----------------------------------------------------------------------------

WORDS = {}


def word_of(name):
    if name not in WORDS:
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
        generator = numpy.random.default_rng(seed)
        bits = numpy.concatenate([generator.random(CHUNK) < density for density in DENSITIES])
        WORDS[name] = int.from_bytes(numpy.packbits(bits).tobytes(), 'big')
    return WORDS[name]


class Simulator:
    def __init__(self, netlist, functions, holds):
        self.netlist = netlist
        self.functions = functions
        self.holds = holds
        self.memo = {"1'b0": 0, "1'b1": MASK}

    def leaf(self, net):
        netlist = self.netlist
        if net in self.holds:
            return MASK if self.holds[net] else 0
        if net in netlist.inputs:
            return word_of('port:' + net)
        if net not in netlist.driver:
            return word_of('undriven:' + net)
        cell, pin = netlist.driver[net]
        if netlist.is_sequential(cell) or netlist.masters[cell] not in self.functions:
            return word_of(f'reg:{cell}/{pin}')
        return None

    def value(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            word = self.leaf(top)
            if word is not None:
                memo[top] = word
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            inputs = netlist.inputs_of(cell)
            missing = [input_net for _, input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: memo[input_net] for input_pin, input_net in inputs}
            master = netlist.masters[cell]
            for output_pin, expression in self.functions[master].items():
                output_net = netlist.pins[cell].get(output_pin)
                if output_net is not None:
                    memo[output_net] = eval(expression, {'MASK': MASK}, {'v': values})
            if top not in memo:
                sys.exit(f'cone_patch: {master} has no function for {pin}')
            stack.pop()
        return memo[net]


def clock_source(netlist, cell):
    """Port or clock gate behind a register's clock pin, through buffers."""
    pin = next((pin for pin in CLOCK_PINS if pin in netlist.pins[cell]), None)
    if pin is None:
        return None
    net = netlist.pins[cell][pin]
    for _ in range(64):
        if net in netlist.inputs:
            return ('port', net)
        if net not in netlist.driver:
            return ('undriven', net)
        driver, _ = netlist.driver[net]
        if netlist.is_gate(driver):
            return ('gate', driver)
        inputs = netlist.inputs_of(driver)
        if len(inputs) != 1:
            return ('logic', driver)
        net = inputs[0][1]
    return ('deep', net)


# -----------------------------------------------------------------------------
# Proofs with an SMT solver
# -----------------------------------------------------------------------------

def smt_of_function(text, inputs):
    """Liberty function text as an SMT-LIB term over INPUTS (pin -> term)."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*+()]|[01]', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            term = disjunction()
            take()
            return term
        if token == '1':
            return 'true'
        if token == '0':
            return 'false'
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == '*' or (peek() not in (None, '+', ')')):
            if peek() == '*':
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def disjunction():
        terms = [conjunction()]
        while peek() == '+':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    return disjunction()


class Prover:
    """Proves a net of one netlist equal to a net of another, with the
    register outputs and input ports of both taken as the same variables."""

    def __init__(self, first, second, holds, limit=4000):
        self.netlists = (first, second)
        self.holds = holds
        self.limit = limit
        self.proofs = 0

    def cone(self, side, net, lines, leaves):
        netlist = self.netlists[side]
        names = {}
        stack = [net]
        order = []
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                names[top] = 'true' if top == "1'b1" else 'false'
                stack.pop()
                continue
            if top in self.holds:
                names[top] = 'true' if self.holds[top] else 'false'
                stack.pop()
                continue
            leaf = None
            if top in netlist.inputs:
                leaf = 'port:' + top
            elif top not in netlist.driver:
                leaf = f'undriven{side}:' + top
            else:
                cell, pin = netlist.driver[top]
                if netlist.is_sequential(cell) or netlist.masters[cell] not in FUNCTION_TEXT:
                    leaf = f'reg:{cell}/{pin}'
            if leaf is not None:
                variable = 'v' + hashlib.sha1(leaf.encode()).hexdigest()[:16]
                leaves.add(variable)
                names[top] = variable
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            inputs = netlist.inputs_of(cell)
            missing = [input_net for _, input_net in inputs if input_net not in names]
            if missing:
                stack.extend(missing)
                continue
            order.append(top)
            if len(order) > self.limit:
                return None
            term = smt_of_function(FUNCTION_TEXT[netlist.masters[cell]][pin],
                                   {input_pin: names[input_net] for input_pin, input_net in inputs})
            name = f'n{side}_{len(lines)}'
            lines.append(f'(define-fun {name} () Bool {term})')
            names[top] = name
            stack.pop()
        return names[net]

    def equal(self, first_net, second_net):
        """True if proved equal, False if a difference exists, None if the
        cones are too large to try."""
        lines = []
        leaves = set()
        first = self.cone(0, first_net, lines, leaves)
        second = self.cone(1, second_net, lines, leaves)
        if first is None or second is None:
            return None
        text = [f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + lines
        text += [f'(assert (not (= {first} {second})))', '(check-sat)']
        result = subprocess.run(['z3', '-in', '-T:60'], input='\n'.join(text), capture_output=True, text=True)
        self.proofs += 1
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ''
        if answer == 'unsat':
            return True
        if answer == 'sat':
            return False
        sys.exit(f'cone_patch: the solver gave no answer ({answer or result.stderr.strip()})')


def rename_cells(netlist, mapping):
    """Cells renamed at once, as MAPPING gives."""
    netlist.masters = {mapping.get(name, name): master for name, master in netlist.masters.items()}
    netlist.pins = {mapping.get(name, name): pins for name, pins in netlist.pins.items()}
    netlist.driver = {net: (mapping.get(cell, cell), pin) for net, (cell, pin) in netlist.driver.items()}


def gate_loads(netlist):
    """Registers behind each clock gate."""
    loads = defaultdict(set)
    for cell in netlist.masters:
        if netlist.is_sequential(cell) and not netlist.is_gate(cell):
            source = clock_source(netlist, cell)
            if source and source[0] == 'gate':
                loads[source[1]].add(cell)
    return loads


def match_gates(new, layout):
    """Synthesis may number the clock gates of a changed module afresh: a
    gate of the new netlist takes the name of the layout's gate that clocks
    the same registers."""
    new_loads = gate_loads(new)
    layout_loads = gate_loads(layout)
    by_loads = {frozenset(cells): gate for gate, cells in layout_loads.items() if cells}
    mapping = {}
    for gate, cells in new_loads.items():
        if gate in layout_loads and layout_loads[gate] == cells:
            continue
        match = by_loads.get(frozenset(cells))
        if match and match != gate:
            mapping[gate] = match
    if mapping:
        targets = set(mapping.values())
        for gate in list(new.masters):
            if gate in targets and gate not in mapping and new.is_gate(gate):
                mapping[gate] = gate + '$renamed'
        rename_cells(new, mapping)
    return mapping


# -----------------------------------------------------------------------------
# Comparison and edits
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the start database')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out, such as scan_out*')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in the comparison, such as scan_en=0')
    parser.add_argument('--prove', action='append', default=[],
                        help='cell name prefix of a changed unit, whose equal-looking inputs are proved')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco1')
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    renamed = match_gates(new, layout)
    holds = {}
    for item in args.hold:
        port, value = item.split('=')
        holds[port] = int(value)
    new_sim = Simulator(new, functions, holds)
    layout_sim = Simulator(layout, functions, holds)
    prover = Prover(new, layout, holds)
    proved = 0

    def skipped(port):
        return any(re.fullmatch(pattern.replace('*', '.*').replace('[', r'\[').replace(']', r'\]'), port)
                   for pattern in args.skip_port)

    # Sinks of the new netlist, compared with the same pins of the layout
    changed = []
    new_cells = []
    for cell in sorted(new.masters):
        if not new.is_sequential(cell):
            continue
        for pin, net in new.inputs_of(cell):
            if pin in CLOCK_PINS:
                continue
            if cell not in layout.masters:
                if cell not in new_cells:
                    new_cells.append(cell)
                changed.append((cell, pin, net))
                continue
            layout_net = layout.pins[cell].get(pin)
            if layout_net is None or layout_sim.value(layout_net) != new_sim.value(net):
                changed.append((cell, pin, net))
            elif any(cell.startswith(prefix) for prefix in args.prove):
                # random words miss rare decodes, such as one register address
                proved += 1
                if prover.equal(net, layout_net) is not True:
                    changed.append((cell, pin, net))
    for port in sorted(new.outputs):
        if skipped(port):
            continue
        if new_sim.value(new.net_of(port)) != layout_sim.value(layout.net_of(port)):
            changed.append(('port:' + port, '', new.net_of(port)))

    # Clock sources of registers present in both
    clock_faults = []
    for cell in sorted(new.masters):
        if not new.is_sequential(cell) or cell not in layout.masters:
            continue
        before = clock_source(layout, cell)
        after = clock_source(new, cell)
        if before != after:
            clock_faults.append(f'{cell}: clock from {before} in the layout, {after} in synthesis')

    vanished = sorted(cell for cell in layout.masters
                      if layout.is_sequential(cell) and not layout.masters[cell].startswith('DLL')
                      and cell not in new.masters)

    # Functions that the layout already computes, by word
    existing = {}
    for net, (cell, pin) in sorted(layout.driver.items()):
        if layout.is_sequential(cell) or layout.masters[cell].startswith(('TIEHI', 'TIELO')):
            continue
        if any(pin_net.startswith('clknet') for pin_net in layout.pins[cell].values()):
            continue
        existing.setdefault(layout_sim.value(net), (cell, pin))

    edits = []
    made = {}
    counter = {'cell': 0, 'net': 0}
    reused = set()

    def new_name(kind):
        counter[kind] += 1
        return f'{args.prefix}_{kind}_{counter[kind]}'

    def resolve(net):
        """Database net that carries the new netlist's NET."""
        if net in made:
            return made[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f'cone_patch: constant {net} on a sink; synthesis ties with cells')
        if net in new.inputs:
            made[net] = 'port:' + net
            return made[net]
        driver_cell, driver_pin = new.driver[net]
        if new.is_sequential(driver_cell):
            if driver_cell in layout.masters:
                made[net] = f'old:{driver_cell}/{driver_pin}'
            else:
                made[net] = f'new:{driver_cell}/{driver_pin}'
            return made[net]
        word = new_sim.value(net)
        if word in existing and word not in (0, MASK):
            cell, pin = existing[word]
            if prover.equal(net, layout.pins[cell][pin]) is True:
                made[net] = f'old:{cell}/{pin}'
                reused.add(cell)
                return made[net]
        inputs = new.inputs_of(driver_cell)
        if new.masters[driver_cell].startswith('BUF') and len(inputs) == 1:
            made[net] = resolve(inputs[0][1])
            return made[net]
        cell_name = new_name('cell')
        net_name = new_name('net')
        made[net] = net_name
        resolved = [(input_pin, resolve(input_net)) for input_pin, input_net in inputs]
        edits.append(f'cell {cell_name} {new.masters[driver_cell]}')
        edits.append(f'net {net_name}')
        edits.append(f'pin {cell_name} {driver_pin} {net_name}')
        for input_pin, reference in resolved:
            edits.append(f'pin {cell_name} {input_pin} {reference}')
        return net_name

    # New registers first, so that cones may read them
    for cell in new_cells:
        if not new.is_gate(cell):
            edits.append(f'flop {cell} {new.masters[cell]}')
    for cell in new_cells:
        source = clock_source(new, cell)
        if new.is_gate(cell):
            siblings = [other for other in sorted(layout.masters)
                        if layout.is_gate(other) and clock_source(layout, other) == source]
            if not siblings:
                sys.exit(f'cone_patch: no start clock gate is clocked as {cell} ({source})')
            edits.append(f'gate {cell} {new.masters[cell]} ' + ' '.join(siblings[:400]))
            continue
        if source[0] == 'gate' and source[1] not in layout.masters:
            edits.append(f'clock {cell} gate:{source[1]}')
            continue
        siblings = [other for other in sorted(layout.masters)
                    if layout.is_sequential(other) and not layout.is_gate(other)
                    and not layout.masters[other].startswith('DLL')
                    and clock_source(layout, other) == source]
        if not siblings:
            sys.exit(f'cone_patch: no start register is clocked as {cell} ({source})')
        edits.append(f'clock {cell} ' + ' '.join(siblings[:400]))

    for cell, pin, net in changed:
        target = resolve(net)
        if cell.startswith('port:'):
            edits.append(f'port {cell[5:]} {target}')
        elif cell in layout.masters:
            edits.append(f'sink {cell} {pin} {target}')
        else:
            edits.append(f'pin {cell} {pin} {target}')

    with open(args.edits, 'w') as handle:
        handle.write('# Layout edits for the changed RTL; written by eco/eco1/cone_patch.py\n')
        for line in edits:
            handle.write(line + '\n')

    with open(args.report, 'w') as handle:
        handle.write(f'registers in the layout {sum(1 for c in layout.masters if layout.is_sequential(c))}, '
                     f'in synthesis {sum(1 for c in new.masters if new.is_sequential(c))}\n')
        handle.write(f'new registers and clock gates {len(new_cells)}\n')
        for cell in new_cells:
            handle.write(f'  new {cell} {new.masters[cell]}\n')
        handle.write(f'registers of the layout missing in synthesis {len(vanished)}\n')
        for cell in vanished:
            handle.write(f'  missing {cell}\n')
        handle.write(f'changed sinks {len(changed)}\n')
        for cell, pin, net in changed:
            handle.write(f'  sink {cell}/{pin}\n')
        handle.write(f'clock changes {len(clock_faults)}\n')
        for line in clock_faults:
            handle.write(f'  {line}\n')
        handle.write(f'clock gates matched by their registers {len(renamed)}\n')
        for gate, match in sorted(renamed.items()):
            handle.write(f'  {gate} is {match}\n')
        handle.write(f'inputs proved by the solver {proved}, proofs in all {prover.proofs}\n')
        handle.write(f'cells to create {counter["cell"]}, start cells reused {len(reused)}\n')
    print(f'cone_patch: {len(new_cells)} new registers, {len(changed)} changed sinks, '
          f'{counter["cell"]} cells to create, {len(vanished)} registers missing, '
          f'{len(clock_faults)} clock changes')
    if vanished or clock_faults:
        sys.exit('cone_patch: registers missing or clocked otherwise; see ' + args.report)


if __name__ == '__main__':
    main()
