# =============================================================================
# netlist.py: netlist, Liberty and SAIF readers for the checks
# =============================================================================

import datetime
import glob
import gzip
import os
import re
import sys


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# =============================================================================
# Liberty
# =============================================================================

LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def typical_libraries():
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("R", "L", "SL"):
        for group in LIB_GROUPS:
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt}VT TT library in {lib_dir}, found {len(found)}")
            paths.append(found[0])
    macro = os.path.join(lib_dir, "fakeram_256x64.lib")
    if not os.path.isfile(macro):
        raise CheckError(f"missing {macro}")
    paths.append(macro)
    return paths


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "logic"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def follower(self):
        """Buffer or inverter: one input, one output that is it or its complement."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip('"')
        return function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'")


GROUP = re.compile(r"^\s*(cell|pin|bus|pg_pin|type|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line)
                if group and "{" in line:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append((depth, kind, name))
                    if kind == "cell":
                        cell = LibCell(name)
                        cells[name] = cell
                    elif kind in ("ff", "latch") and cell is not None and cell.kind != "icg":
                        cell.kind = kind
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        _, kind, name = stack[-1]
                        if kind == "cell" and key == "clock_gating_integrated_cell" and cell is not None:
                            cell.kind = "icg"
                        elif kind in ("pin", "bus") and cell is not None:
                            if key == "direction":
                                cell.directions[name] = value
                            elif key == "function":
                                cell.functions[name] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(name)
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][0]:
                    _, kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
        if depth != 0:
            raise CheckError(f"unbalanced braces in {path}")
    if not cells:
        raise CheckError("no cells read from Liberty")
    return cells


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(
    r"\\(\S+)"                                   # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"                 # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"   # sized constant
    r"|(\d+)"                                     # number
    r"|(//[^\n]*|/\*.*?\*/)"                      # comment
    r"|(\S)", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.wires = set()

    def drivers_and_loads(self, cells):
        """Net to driving pins and to loading pins, as (instance, pin) pairs."""
        drivers = {}
        loads = {}
        for instance in self.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                direction = cell.directions.get(base)
                if direction is None:
                    raise CheckError(f"pin {pin} of {instance.cell} ({instance.name}) is not in its Liberty cell")
                if direction == "output":
                    drivers.setdefault(net, []).append((instance, pin))
                else:
                    loads.setdefault(net, []).append((instance, pin))
        return drivers, loads


def _tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def _range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path, top=None):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def peek(offset=0):
        return tokens[position + offset] if position + offset < count else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "eof":
            raise CheckError(f"{path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token[1]}' at token {position}")
        position += 1
        return token

    def expression():
        """Bits of one connection, most significant first."""
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "const":
            take()
            return [None]
        if token[0] != "id":
            raise CheckError(f"{path}: unexpected '{token[1]}' in a connection at token {position}")
        name = take()[1]
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
                take("]")
                return [f"{name}[{bit}]" for bit in _range_bits(msb, lsb)]
            take("]")
            return [f"{name}[{msb}]"]
        return [name]

    def declared_names():
        bits = None
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            bits = _range_bits(msb, lsb)
        names = []
        while True:
            name = take()[1]
            if bits is None:
                names.append(name)
            else:
                names.extend(f"{name}[{bit}]" for bit in bits)
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            return names

    while peek()[0] != "eof":
        keyword = take()[1]
        if keyword != "module":
            raise CheckError(f"{path}: expected a module, found '{keyword}'")
        name = take()[1]
        while take()[1] != ";":
            pass
        if top is not None and name != top:
            while take()[1] != "endmodule":
                pass
            continue
        if netlist.module is not None:
            raise CheckError(f"{path}: more than one module {name}")
        netlist.module = name
        while True:
            word = take()
            if word[1] == "endmodule":
                break
            if word[1] in ("input", "output", "inout"):
                for port in declared_names():
                    netlist.ports[port] = word[1]
            elif word[1] == "wire":
                netlist.wires.update(declared_names())
            elif word[1] == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths at token {position}")
                netlist.assigns.extend(zip(left, right))
            elif word[0] == "id":
                instance = Instance(take()[1], word[1])
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek()[1] == ")" else expression()
                    take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances.append(instance)
            else:
                raise CheckError(f"{path}: unexpected '{word[1]}' at token {position}")
    if netlist.module is None:
        raise CheckError(f"{path}: module {top} not found")
    if not netlist.instances:
        raise CheckError(f"{path}: no instances")
    return netlist


# =============================================================================
# SAIF
# =============================================================================

SAIF_HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\b.*$")
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION\s+(\d+)\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)\s*$")
SAIF_ENTRY = re.compile(r"^\((\S+)\s+((?:\(T[01XZBC]\s+\d+\)\s*)+)\)$")
SAIF_STATE = re.compile(r"\((T[01XZBC])\s+(\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Activity:
    def __init__(self):
        self.scopes = {}
        self.timescale = None
        self.duration = None

    def nets(self, scope):
        return self.scopes.get(tuple(scope), {})


def read_saif(path):
    """Net states of every scope of a SAIF file, one entry a line."""
    if not os.path.isfile(path):
        raise CheckError(f"missing activity file {path}")
    activity = Activity()
    scope = []
    in_net = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or SAIF_HEADER.match(line):
                continue
            match = SAIF_TIMESCALE.match(line)
            if match:
                activity.timescale = (int(match.group(1)), match.group(2))
                continue
            match = SAIF_DURATION.match(line)
            if match:
                activity.duration = int(match.group(1))
                continue
            match = SAIF_INSTANCE.match(line)
            if match:
                scope.append(unescape(match.group(1)))
                continue
            if line in ("(NET", "(PORT"):
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
                continue
            match = SAIF_ENTRY.match(line)
            if match and in_net:
                states = {key: int(value) for key, value in SAIF_STATE.findall(match.group(2))}
                activity.scopes.setdefault(tuple(scope), {})[unescape(match.group(1))] = states
                continue
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if activity.timescale is None or activity.duration is None:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    if activity.duration <= 0:
        raise CheckError(f"{path}: empty window (DURATION {activity.duration})")
    if scope:
        raise CheckError(f"{path}: {len(scope)} scopes left open at the end")
    return activity


def file_origin(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{path} ({stamp:%Y-%m-%d %H:%M:%S} UTC)"
