#!/usr/bin/env python3
# =============================================================================
# capture_plan.py: register map and patterns for the capture test
# =============================================================================

import argparse
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram_(\d+)x(\d+)$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")
CHAINS = 16
INPUT_WORD_BITS = 256


def fail(message):
    print(f"capture_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    lockups = []
    ended = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            fail(f"{path}:{number}: text after end")
        if words[0] == "chain" and len(words) == 5 and words[4].isdigit():
            if words[1] != str(len(chains)):
                fail(f"{path}:{number}: chain {words[1]} out of order")
            chains.append({"declared": int(words[4]), "flops": []})
        elif words[0] in ("flop", "lockup") and len(words) == 3 and chains:
            name = words[1].replace("\\", "")
            if words[0] == "flop":
                chains[-1]["flops"].append(name)
            else:
                lockups.append(name)
        elif words == ["end"]:
            ended = True
        else:
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ended:
        fail(f"{path} has no end line")
    if len(chains) != CHAINS:
        fail(f"{path} has {len(chains)} chains, the block has {CHAINS}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["declared"]:
            fail(f"chain {index} declares {chain['declared']} flops and lists {len(chain['flops'])}")
    return chains, lockups


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    """Sequential cells and SRAMs with their pin nets, and the nets of tie cells."""
    cells = {}
    current = None
    for line in read_text(path).split("\n"):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            kind, name = match.groups()
            name = name[1:] if name.startswith("\\") else name
            current = None
            if SEQUENTIAL.match(kind) or MACRO.match(kind) or TIE.match(kind):
                current = {"kind": kind, "pins": {}}
                cells[name] = current
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = net.strip()
            if ";" in line:
                current = None
    tied = set()
    for name in [name for name, cell in cells.items() if TIE.match(cell["kind"])]:
        tied.update(cells.pop(name)["pins"].values())
    if not cells:
        fail(f"no sequential cell found in {path}")
    return cells, tied


# -----------------------------------------------------------------------------
# Register record of synthesis
# -----------------------------------------------------------------------------

def read_record(path):
    """Every RTL register bit that synthesis saw, with its fate and its cell."""
    entries = []
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line '{line}'")
        source, fate, instance, pin, polarity, detail = fields
        if fate == "kept" and (pin not in ("Q", "QN") or polarity not in ("same", "inverted")):
            fail(f"{path}:{number}: kept register with pin {pin} and polarity {polarity}")
        entries.append({"source": source, "fate": fate, "instance": instance, "detail": detail,
                        "complement": fate == "kept" and (pin == "QN") == (polarity == "same")})
    if not entries:
        fail(f"{path} lists no register")
    return entries


def rtl_bit(source):
    """RTL path of a record name, and its last index as the bit of the packed value."""
    name = source.replace("/", ".")
    match = INDEX.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# -----------------------------------------------------------------------------
# Register aliases of a fix plan
# -----------------------------------------------------------------------------

def closing_brace(text, start, where):
    """Index of the brace that closes the one at start, skipping escaped braces."""
    depth = 0
    position = start
    while position < len(text):
        if text[position] == "\\":
            position += 2
            continue
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    fail(f"{where}: unbalanced braces")


def tcl_words(text, where):
    """Elements of a Tcl list, braced words as written and bare words unescaped."""
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            end = closing_brace(text, position, where)
            if end + 1 < len(text) and not text[end + 1].isspace():
                fail(f"{where}: text right after a closing brace")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", text[position:end]))
            position = end


def read_aliases(path):
    """Spare flops of a fix plan and the record instance that each stands for."""
    text = read_text(path)
    match = re.search(r"^set fix_registers \{", text, re.M)
    if not match:
        fail(f"{path} has no fix_registers list")
    start = match.end() - 1
    body = text[start + 1:closing_brace(text, start, path)]
    aliases = {}
    for element in tcl_words(body, path):
        pair = tcl_words(element, path)
        if len(pair) != 2:
            fail(f"{path}: fix_registers entry '{element}' is not a flop and a register")
        flop, instance = pair
        if flop in aliases:
            fail(f"{path}: spare flop {flop} stands for two registers")
        if instance in aliases.values():
            fail(f"{path}: register {instance} has two spare flops")
        aliases[flop] = instance
    if not aliases:
        fail(f"{path}: fix_registers is empty")
    return aliases


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def hex_word(value, bits):
    return format(value, f"0{(bits + 3) // 4}x")


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def banner(name):
    rule = "// " + "=" * 75
    return [rule, f"// {name}: generated by capture_plan.py, not edited", rule, ""]


def macro_tasks(macros, prefix):
    lines = ["task automatic deposit_macros(int pattern);"]
    for index, name in enumerate(macros):
        path = prefix(name)
        lines += [
            "  for (int word = 0; word < WORDS; word++) begin",
            f"    {path}.memory[word] = sram_words[(pattern * MACROS + {index}) * WORDS + word];",
            "  end",
            f"  {path}.rd_out = sram_read[pattern * MACROS + {index}];",
        ]
    lines += ["endtask", "", "task automatic sample_macros(int pattern);"]
    for index, name in enumerate(macros):
        path = prefix(name)
        lines += [
            f"  sram_after[(pattern * MACROS + {index}) * (WORDS + 1)] = {path}.rd_out;",
            "  for (int word = 0; word < WORDS; word++) begin",
            f"    sram_after[(pattern * MACROS + {index}) * (WORDS + 1) + word + 1] = {path}.memory[word];",
            "  end",
        ]
    return lines + ["endtask"]


def main():
    parser = argparse.ArgumentParser(description="register map and patterns for the capture test")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--aliases", help="fix plan whose spare flops stand for registers")
    parser.add_argument("--base-registers", help="register record of the synthesis whose cells the layout keeps")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.patterns < 2:
        fail("at least two patterns are needed, the first with both resets asserted")

    chains, lockups = read_chains(options.chains)
    cells, tied = read_netlist(options.netlist)
    record = read_record(options.registers)
    kept = {entry["instance"]: entry for entry in record if entry["fate"] == "kept"}
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # A metal-only release keeps every flop of the layout that it starts
    # from, even one whose register its own synthesis removed. Such a flop is
    # compared through the record of the synthesis that made it, because its
    # RTL register still exists.
    removed = {entry["source"] for entry in record if entry["fate"] != "kept"}
    base = {}
    if options.base_registers:
        base = {entry["instance"]: entry for entry in read_record(options.base_registers)
                if entry["fate"] == "kept" and entry["source"] in removed}
    from_base = []

    # Spare flops that a fix plan puts in use
    aliases = read_aliases(options.aliases) if options.aliases else {}
    for flop, instance in aliases.items():
        if flop not in cells:
            fail(f"spare flop {flop} of {options.aliases} is not in the netlist")
        if not cells[flop]["kind"].startswith("SDF"):
            fail(f"spare flop {flop} of {options.aliases} is a {cells[flop]['kind']}, not a scan flop")
        if flop in kept:
            fail(f"spare flop {flop} of {options.aliases} is itself a register of the record")
        if instance not in kept:
            fail(f"register {instance} of {options.aliases} is no kept register of the record")
        if instance in cells:
            fail(f"register {instance} of {options.aliases} is still a cell of the netlist")

    # Chain flops against the netlist and the record
    flops = []
    on_chain = set()
    for chain_index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            cell = cells.get(name)
            if cell is None:
                fail(f"chain {chain_index} flop {name} is not in the netlist")
            if not cell["kind"].startswith("SDF"):
                fail(f"chain {chain_index} flop {name} is a {cell['kind']}, not a scan flop")
            if name in on_chain:
                fail(f"flop {name} is listed twice")
            entry = kept.get(aliases.get(name, name))
            if entry is None and name in base:
                entry = base[name]
                from_base.append(name)
            if entry is None:
                fail(f"chain {chain_index} flop {name} is no register of the record, so it has no RTL register")
            on_chain.add(name)
            path, bit = rtl_bit(entry["source"])
            flops.append((chain_index, position, name, path, bit, entry["complement"]))
    for flop in aliases:
        if flop not in on_chain:
            fail(f"spare flop {flop} of {options.aliases} is on no chain")
    for name in lockups:
        if name not in cells or not cells[name]["kind"].startswith("DLL"):
            fail(f"lockup latch {name} is not a low-transparent latch in the netlist")

    # Cells that no chain reaches
    not_compared = []
    asynchronous = []
    macros = []
    for name, cell in sorted(cells.items()):
        kind = cell["kind"]
        if name in on_chain:
            continue
        if MACRO.match(kind):
            macros.append(name)
        elif kind.startswith("ICG"):
            not_compared.append(("clock-gate latch, set by scan_en and its enable", name))
        elif name in lockups:
            not_compared.append(("lockup latch between clock domains", name))
        elif name.startswith("spare_") and all(cell["pins"].get(pin) in tied for pin in ("D", "SE", "SI")):
            not_compared.append(("spare flop, unused, inputs tied, not on a chain", name))
        elif ("RESETN" in cell["pins"] or "SETN" in cell["pins"]) and name in kept:
            asynchronous.append(rtl_bit(kept[name]["source"]))
            not_compared.append(("asynchronous reset synchronizer stage, not on a chain", name))
        else:
            not_compared.append(("flop not on a chain", name))

    # RTL register bits without a cell in the netlist
    base_sources = {base[name]["source"] for name in from_base}
    for entry in record:
        if entry["source"] in base_sources:
            continue
        if entry["fate"] != "kept":
            reason = f", {entry['detail']}" if entry["detail"] != "-" else ""
            not_compared.append((f"RTL register bit {entry['fate']} by synthesis{reason}", entry["source"]))
        elif entry["instance"] not in cells and entry["instance"] not in aliases.values():
            not_compared.append(("RTL register bit kept by synthesis, absent from the netlist", entry["source"]))

    if not macros:
        fail("no SRAM macro in the netlist")
    shapes = {MACRO.match(cells[name]["kind"]).groups() for name in macros}
    if len(shapes) != 1:
        fail(f"the SRAMs differ in size: {sorted(shapes)}")
    depth, width = (int(value) for value in shapes.pop())

    # Bench code
    longest = max(len(chain["flops"]) for chain in chains)
    state_bits = (longest + 3) // 4 * 4
    offsets = [sum(len(chain["flops"]) for chain in chains[:index]) for index in range(CHAINS)]
    total = len(flops)
    write_lines(os.path.join(out, "capture_params.svh"), banner("capture_params.svh") + [
        f"localparam int    PATTERNS    = {options.patterns};",
        f"localparam int    CHAINS      = {CHAINS};",
        f"localparam int    LONGEST     = {longest};",
        f"localparam int    STATE_BITS  = {state_bits};",
        f"localparam int    FLOPS       = {total};",
        f"localparam int    MACROS      = {len(macros)};",
        f"localparam int    WORDS       = {depth};",
        f"localparam int    WORD_BITS   = {width};",
        f"localparam string CAPTURE_DIR = \"{out}\";",
        "localparam int    CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam int    CHAIN_OFFSET [CHAINS] = '{" + ", ".join(str(o) for o in offsets) + "};",
    ])
    write_lines(os.path.join(out, "netlist_access.svh"),
                banner("netlist_access.svh") + macro_tasks(macros, lambda name: "dut." + escaped(name)))

    # A flop that stores the complement of its register is loaded and read
    # back inverted.
    deposit = ["task automatic deposit_registers();"]
    sample = ["task automatic sample_registers();"]
    for index, (_, _, _, path, bit, complement) in enumerate(flops):
        invert = " ^ 1'b1" if complement else ""
        deposit.append(f"  `CAPTURE_DEPOSIT(dut.{path}, {bit}, flop_state[{index}]{invert})")
        sample.append(f"  flop_next[{index}] = `CAPTURE_SAMPLE(dut.{path}, {bit}){invert};")
    for path, bit in asynchronous:
        deposit.append(f"  `CAPTURE_DEPOSIT(dut.{path}, {bit}, 1'b0)")
    write_lines(os.path.join(out, "rtl_access.svh"),
                banner("rtl_access.svh") + deposit + ["endtask", ""] + sample + ["endtask", ""]
                + macro_tasks(macros, lambda name: "dut." + name))

    # Tables for the report
    write_lines(os.path.join(out, "flops.tsv"),
                [f"{i}\t{c}\t{p}\t{n}\t{r}[{b}]" for i, (c, p, n, r, b, _) in enumerate(flops)])
    write_lines(os.path.join(out, "not_compared.tsv"), [f"{cause}\t{name}" for cause, name in not_compared])
    write_lines(os.path.join(out, "macros.tsv"), [f"{index}\t{name}" for index, name in enumerate(macros)])
    write_lines(os.path.join(out, "aliases.tsv"), [f"{flop}\t{instance}" for flop, instance in aliases.items()])
    write_lines(os.path.join(out, "from_base.tsv"), [f"{name}\t{base[name]['source']}" for name in from_base])

    # Random start states, inputs and SRAM contents
    generator = random.Random(options.seed)
    write_lines(os.path.join(out, "state.hex"),
                [hex_word(generator.getrandbits(len(chain["flops"])), state_bits)
                 for _ in range(options.patterns) for chain in chains])
    write_lines(os.path.join(out, "inputs.hex"),
                [hex_word(generator.getrandbits(INPUT_WORD_BITS), INPUT_WORD_BITS) for _ in range(options.patterns)])
    write_lines(os.path.join(out, "sram_words.hex"),
                [hex_word(generator.getrandbits(width), width)
                 for _ in range(options.patterns * len(macros) * depth)])
    write_lines(os.path.join(out, "sram_read.hex"),
                [hex_word(generator.getrandbits(width), width) for _ in range(options.patterns * len(macros))])

    print(f"{total} chain flops in {CHAINS} chains, longest {longest}, each mapped to an RTL register bit")
    print(f"{len(macros)} SRAMs of {depth}x{width}")
    for flop, instance in aliases.items():
        print(f"spare flop {flop} compared as {kept[instance]['source']}")
    for name in from_base:
        print(f"flop {name} compared as {base[name]['source']}, which this synthesis removed")
    causes = {}
    for cause, _ in not_compared:
        causes[cause] = causes.get(cause, 0) + 1
    for cause, count in causes.items():
        print(f"not compared: {count:5d}  {cause}")


if __name__ == "__main__":
    main()
