#!/usr/bin/env python3
# =============================================================================
# layout_units.py: writes a layout PNG with cells coloured by unit
# =============================================================================

import argparse
import collections
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

GENERATOR = "scripts/picture/layout_units.py"


def fail(message):
    print(f"layout_units: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Units
# =============================================================================

# Categories in legend order: key, legend text, fill colour, pattern of the
# unescaped instance name.  The first match wins, so sub-units come before
# their unit.  The crossbars lost their names in synthesis and are the
# unnamed top-level cells.
CATEGORIES = [
    ("lane0_r2",   "lane 0 radix-2, twiddle",     0x6baed6, r"^g_lane\[0\]\.u_lane\.u_bfly_r2\."),
    ("lane0_r3",   "lane 0 radix-3",              0x2171b5, r"^g_lane\[0\]\.u_lane\.u_bfly_r3\."),
    ("lane0_r5",   "lane 0 radix-5",              0x08306b, r"^g_lane\[0\]\.u_lane\.u_bfly_r5\."),
    ("lane0_rest", "lane 0 rounding, control",    0xb3d1ec, r"^g_lane\[0\]\."),
    ("lane1_r2",   "lane 1 radix-2, twiddle",     0x74c476, r"^g_lane\[1\]\.u_lane\.u_bfly_r2\."),
    ("lane1_r3",   "lane 1 radix-3",              0x238b45, r"^g_lane\[1\]\.u_lane\.u_bfly_r3\."),
    ("lane1_r5",   "lane 1 radix-5",              0x00441b, r"^g_lane\[1\]\.u_lane\.u_bfly_r5\."),
    ("lane1_rest", "lane 1 rounding, control",    0xbfe5b8, r"^g_lane\[1\]\."),
    ("crossbar",   "crossbars, top-level logic",  0xff00ff, r"^_\d+_$"),
    ("set0",       "bank registers, set 0",       0xffd21f, r"^g_set\[0\]\."),
    ("set1",       "bank registers, set 1",       0xa6761d, r"^g_set\[1\]\."),
    ("line_in",    "line input",                  0xfd8d3c, r"^u_line_in(_gate)?\."),
    ("line_out",   "line output",                 0xd62728, r"^u_line_out(_gate)?\."),
    ("addr_gen",   "address generator",           0x8c56c8, r"^u_addr_gen(_gate)?\."),
    ("sequencer",  "sequencer",                   0x17becf, r"^u_sequencer\."),
    ("reg_port",   "register port",               0xe377c2, r"^u_reg_port\."),
    ("resets",     "reset synchronizers (boxed)", 0x000000, r"^u_(core|reg|link)_rst\."),
    ("clock",      "clock tree buffers",          0x303030, r"^(clkbuf_|clkload|sram_clock_buffer_)"),
    ("hold_scan",  "hold cells, scan shift",      0x00ffff, r"(?!)"),
    ("hold_sram",  "hold cells, SRAM inputs",     0x9900ff, r"(?!)"),
    ("hold_func",  "hold cells, functional",      0x39ff14, r"(?!)"),
    ("hold_port",  "hold cells, ports",           0x000000, r"(?!)"),
    ("hold",       "hold buffers",                0xb4b4b4, r"^hold\d"),
    ("repair",     "repair, port, scan buffers",  0x7a7a7a,
     r"^(rebuffer|remap|input|output|load_slew|split|wire|max_length|scan_enable_buffer|scan_lockup)"),
    ("eco1",       "cells of the 1.1 ECO",        0x00a0a0, r"^eco1_"),
    ("spare_used", "spares used by a fix (framed)", 0xff7f00, r"(?!)"),
    ("spare",      "spare cells and ties (boxed)", 0x0000ff, r"^spare_"),
    ("other",      "other cells",                 0xff8080, r"."),
]
FILL_COLOUR = 0xe9e9e9
FILL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_)")
FILL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_FILL = 0xdfe6f0
SRAM_FRAME = 0x1f2a44
KEEPOUT_COLOUR = 0xd00000
HALO_COLOUR = 0x303030
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")
SLVT_COLOUR = 0xffff00
STRAP_COLOURS = [0x0000ff, 0xff8000, 0xff00ff, 0x008000]

ESCAPE = re.compile(r"\\(.)")
BANK_NAME = re.compile(r"g_set\[(\d+)\]\.g_half\[(\d+)\]\.g_bank\[(\d+)\]")


# =============================================================================
# LEF and DEF
# =============================================================================

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def def_statements(path):
    """Statements of a DEF up to its nets, each a list of words."""
    words = []
    with open(path) as source:
        for line in source:
            if line.startswith(("SPECIALNETS", "NETS")):
                return

            # A section's END line has no semicolon
            if line.startswith("END ") and not words:
                yield line.split()
                continue
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield words
                    words = []


def read_def(path):
    design = {"components": [], "placement_blockages": [], "layer_blockages": []}
    section = None
    for words in def_statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "DESIGN":
                design["name"] = words[1]
            elif head in ("COMPONENTS", "BLOCKAGES"):
                section = head
            continue
        if head == "END":
            section = None
            continue
        if head != "-":
            fail(f"unparsed statement in {section}: {' '.join(words[:8])}")
        if section == "COMPONENTS":
            name, master = ESCAPE.sub(r"\1", words[1]), words[2]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    design["components"].append((name, master, x, y, orient))
                    break
            else:
                fail(f"component {name} is not placed")
        else:
            rect = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][-4:]
            box = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            if words[1] == "PLACEMENT":
                design["placement_blockages"].append(box)
            elif words[1] == "LAYER":
                design["layer_blockages"].append((words[2], box))
    for key in ("dbu", "die", "name"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    if not design["components"]:
        fail(f"{path} has no placed components")
    return design


def special_net_statements(path):
    """Statements of a DEF's SPECIALNETS, each a list of words."""
    words = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("NETS"):
                    break
                inside = line.startswith("SPECIALNETS")
                continue
            if line.startswith("END SPECIALNETS"):
                return
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield words
                    words = []
    fail(f"{path} has no SPECIALNETS")


def read_wire(words, index, wires):
    """One wire of a special net, from its layer on; returns the index after it."""
    layer, width = words[index], int(words[index + 1])
    points = []
    index += 2
    while words[index] not in ("NEW", ";"):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+":
            break
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = words.index(")", index) + 1

        # Vias, single or as an array
        elif words[index + 1] == "DO":
            index += 8
        else:
            index += 1
    wires.append((layer, width, points))
    return index


def read_straps(path, layers):
    """Straps of the power and ground nets on the given layers."""
    straps = {layer: [] for layer in layers}
    nets = set()
    for words in special_net_statements(path):
        if words[0] != "-":
            fail(f"unparsed statement in SPECIALNETS: {' '.join(words[:8])}")
        use = None
        wires = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                use = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON") and words[index + 2] in straps:
                fail(f"{words[index + 1]} shape of {words[1]} on {words[index + 2]} cannot be drawn")
            elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
                index = read_wire(words, index + 1, wires)
            elif word == "SHIELD":
                index = read_wire(words, index + 2, wires)
            else:
                index += 1
        if use not in ("POWER", "GROUND"):
            continue
        nets.add(use)

        # Each pair of points is one straight strap
        for layer, width, points in wires:
            if layer not in straps or width == 0:
                continue
            if len(points) < 2:
                fail(f"{words[1]} has a {layer} wire of one point")
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    straps[layer].append((words[1], width, "V", x1, min(y1, y2), max(y1, y2)))
                elif y1 == y2:
                    straps[layer].append((words[1], width, "H", y1, min(x1, x2), max(x1, x2)))
                else:
                    fail(f"{words[1]} has a diagonal {layer} wire at ({x1} {y1})")
    if nets != {"POWER", "GROUND"}:
        fail(f"{path} has no special net of use {' or '.join(sorted({'POWER', 'GROUND'} - nets))}")
    for layer, wires in straps.items():
        if not wires:
            fail(f"no power or ground strap on {layer}")
    return straps


def strap_label(layer, wires, dbu):
    """Legend text of a layer's straps, with widths and the commonest same-net pitch."""
    widths = sorted({width / dbu for _, width, _, _, _, _ in wires})
    direction = collections.Counter(direction for _, _, direction, _, _, _ in wires).most_common(1)[0][0]
    steps = collections.Counter()
    for net in {net for net, _, _, _, _, _ in wires}:
        centres = sorted({centre for name, _, way, centre, _, _ in wires if name == net and way == direction})
        steps.update(high - low for low, high in zip(centres, centres[1:]))
    label = f"{layer} {'/'.join(f'{value:.3f}' for value in widths)} um"
    if steps:
        label += f", pitch {steps.most_common(1)[0][0] / dbu:.2f} um"
    return label


# =============================================================================
# Picture
# =============================================================================

HOLD_CLASS_KEYS = {"scan_shift": "hold_scan", "sram_input": "hold_sram", "functional": "hold_func",
                   "port": "hold_port"}


# Hold cells by class, "name class" a line, as the hold cell count writes them
def read_hold_classes(path):
    classes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[1] not in HOLD_CLASS_KEYS:
                fail(f"{path}: unreadable line {line.strip()!r}")
            classes[words[0]] = HOLD_CLASS_KEYS[words[1]]
    if not classes:
        fail(f"{path} lists no hold cell")
    return classes


def classify(design, sizes, blocks, used=frozenset(), hold_classes=None):
    patterns = [(key, re.compile(pattern)) for key, _, _, pattern in CATEGORIES]
    boxes = {key: [] for key, _, _, _ in CATEGORIES}
    boxes["fill"] = []
    boxes["clusters"] = {}
    boxes["used_clusters"] = {}
    boxes["slvt"] = []
    boxes["standard"] = 0
    srams = []
    unknown = sorted({master for _, master, _, _, _ in design["components"] if master not in sizes})
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters, first {unknown[:5]}")
    scale = design["dbu"] / 1000.0
    for name, master, x, y, orient in design["components"]:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(round(x / scale), round(y / scale),
                     round(x / scale + width * 1000), round(y / scale + height * 1000))
        # Standard cells as the flow's SLVT figure counts them
        if master not in blocks and not FILL_MASTER.match(master):
            boxes["standard"] += 1
            if SLVT_MASTER.search(master):
                boxes["slvt"].append(box)

        if master in blocks:
            srams.append((name, box))
        elif FILL_NAME.match(name) or FILL_MASTER.match(master):
            boxes["fill"].append(box)
        else:
            key = next(key for key, pattern in patterns if pattern.search(name))
            if hold_classes is not None and key == "hold":
                plain = ESCAPE.sub(r"\1", name)
                if plain not in hold_classes:
                    fail(f"hold cell {plain} has no class in the class list")
                key = hold_classes[plain]
            boxes[key].append(box)
            if key == "spare":
                cluster = ESCAPE.sub(r"\1", name).split("_")[1]
                boxes["clusters"][cluster] = boxes["clusters"].get(cluster, db.Box()) + box
                if ESCAPE.sub(r"\1", name) in used:
                    boxes["spare"].pop()
                    boxes["spare_used"].append(box)
                    boxes["used_clusters"][cluster] = boxes["used_clusters"].get(cluster, db.Box()) + box
            if key == "other" and len(boxes[key]) <= 5:
                print(f"layout_units: unclassified cell {name} ({master})", file=sys.stderr)
    return boxes, srams


def text(shapes, string, x, y, size, halign=db.Text.HAlignLeft, valign=db.Text.VAlignCenter):
    label = db.Text(string, db.Trans(db.Point(round(x), round(y))), round(size), 2)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def render(design, boxes, srams, run, width, output, slvt=False, straps=None):
    straps = straps or {}
    to_nm = 1000.0 / design["dbu"]
    die = db.Box(*(round(value * to_nm) for value in design["die"]))

    # Text keeps a readable height in pixels, so the legend takes a larger
    # share of a small picture, which also leaves out the cell counts
    margin_px = max(8, width // 100)
    nm_per_px = die.width() / (width - 2 * margin_px)
    text_size = max(13.0, width / 100.0) * nm_per_px
    char_width = 0.78 * text_size
    margin = margin_px * nm_per_px
    with_counts = width >= 1200

    keepout_layers = {}
    for layer, box in design["layer_blockages"]:
        keepout_layers.setdefault(box, []).append(layer)
    keepouts = [box for box in design["placement_blockages"] if box in keepout_layers]
    row_blockages = [box for box in design["placement_blockages"] if box not in keepout_layers]
    if not keepouts:
        fail("no placement blockage matches a routing blockage, so the keep-out is not found")
    blocked = sorted(keepout_layers[keepouts[0]], key=lambda name: int(re.sub(r"\D", "", name) or 0))

    # Legend rows: label, count, fill, frame, pattern, frame width, line style
    legend = [(label, len(boxes[key]), colour, colour, 0, 1, -1)
              for key, label, colour, _ in CATEGORIES if boxes[key]]
    legend += [
        ("fill, decap, taps", len(boxes["fill"]), FILL_COLOUR, FILL_COLOUR, 0, 1, -1),
        ("SRAM (S set, B bank)", len(srams), SRAM_FILL, SRAM_FRAME, 0, 2, -1),
        (f"keep-out, {blocked[0]}-{blocked[-1]} blocked", len(keepouts), KEEPOUT_COLOUR, KEEPOUT_COLOUR, 9, 2, -1),
        ("SRAM row blockage", len(row_blockages), HALO_COLOUR, HALO_COLOUR, 1, 2, 2),
    ]
    outlines = legend[-3:]
    if slvt:
        share = 100.0 * len(boxes["slvt"]) / boxes["standard"]
        legend.append((f"SLVT, {share:.1f}% of standard cells", len(boxes["slvt"]), SLVT_COLOUR, SLVT_COLOUR,
                       0, 1, -1))
    strap_colours = dict(zip(straps, STRAP_COLOURS))
    for layer, wires in straps.items():
        legend.append((strap_label(layer, wires, design["dbu"]), len(wires), strap_colours[layer],
                       strap_colours[layer], 2, 0, -1))
    swatch = 1.6 * text_size
    count_width = 8 * char_width if with_counts else 0
    column_width = swatch + 0.6 * text_size + max(len(row[0]) for row in legend) * char_width \
        + count_width + 1.5 * text_size
    columns = max(1, int(die.width() // column_width))
    rows = -(-len(legend) // columns)
    column_width = die.width() / columns
    row_pitch = 1.55 * text_size

    title_height = 2.2 * text_size
    legend_height = (rows + 0.9) * row_pitch
    view_box = db.DBox((die.left - margin) / 1000, (die.bottom - margin - legend_height) / 1000,
                       (die.right + margin) / 1000, (die.top + margin + title_height) / 1000)
    height = round(view_box.height() * 1000 / nm_per_px)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design["name"])
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("markers-visible", "false")
    view.clear_layers()

    # Layers later in the list are drawn over earlier ones
    layer_count = 0

    def new_layer(fill, frame, pattern=0, line_width=1, line_style=-1):
        nonlocal layer_count
        layer_count += 1
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_count}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.text_color = frame
        node.dither_pattern = pattern
        node.width = line_width
        node.line_style = line_style
        view.insert_layer(view.end_layers(), node)
        return top.shapes(layout.layer(layer_count, 0))

    # Cells over the pale fill
    fill_shapes = new_layer(FILL_COLOUR, FILL_COLOUR)
    for box in boxes["fill"]:
        fill_shapes.insert(box)
    for key, _, colour, _ in CATEGORIES:
        shapes = new_layer(colour, colour)
        for box in boxes[key]:
            shapes.insert(box)

    # SLVT cells get a frame a few pixels wide, so a single cell still shows
    if slvt:
        slvt_shapes = new_layer(SLVT_COLOUR, SLVT_COLOUR, 0, max(1, width // 500))
        for box in boxes["slvt"]:
            slvt_shapes.insert(box)

    # Outlines
    swatches = []
    for _, _, fill, frame, pattern, line_width, line_style in outlines:
        swatches.append(new_layer(fill, frame, pattern, line_width, line_style))
    sram_shapes, keepout_shapes, row_shapes = swatches
    for box in row_blockages:
        row_shapes.insert(db.Box(*(round(value * to_nm) for value in box)))
    for box in keepouts:
        keepout_shapes.insert(db.Box(*(round(value * to_nm) for value in box)))
    for _, box in srams:
        sram_shapes.insert(box)

    # Straps at their own width, dotted without a frame, so the cells below
    # show through once the image is downsampled
    for layer, wires in straps.items():
        strap_shapes = new_layer(strap_colours[layer], strap_colours[layer], 2, 0)
        for _, strap_width, direction, centre, low, high in wires:
            across = (round((centre - strap_width / 2) * to_nm), round((centre + strap_width / 2) * to_nm))
            along = (round(low * to_nm), round(high * to_nm))
            if direction == "V":
                strap_shapes.insert(db.Box(across[0], along[0], across[1], along[1]))
            else:
                strap_shapes.insert(db.Box(along[0], across[0], along[1], across[1]))
    new_layer(0xffffff, 0x000000, 1, 2).insert(die)

    # Reset synchronizers are a few cells each, so each gets a box
    reset_shapes = new_layer(0x000000, 0x000000, 1, 2)
    for box in boxes["resets"]:
        reset_shapes.insert(box.enlarged(round(0.4 * text_size)))

    # Spare clusters likewise, each boxed around its cells
    if boxes["clusters"]:
        cluster_shapes = new_layer(0x0000ff, 0x0000ff, 1, 3)
        for box in boxes["clusters"].values():
            cluster_shapes.insert(box.enlarged(round(0.4 * text_size)))

    # Spares that a fix took: one thick frame around those of each cluster
    if boxes["spare_used"]:
        used_shapes = new_layer(0xff7f00, 0xff7f00, 1, 5)
        for box in boxes["used_clusters"].values():
            used_shapes.insert(box.enlarged(round(1.2 * text_size)))

    text_shapes = new_layer(0x000000, 0x000000)

    # SRAM names, sized to fit the narrowest macro
    sram_text = min(text_size, 0.8 * min(box.width() for _, box in srams) / (5 * 0.78))
    for name, box in srams:
        match = BANK_NAME.search(name)
        if match:
            text(text_shapes, f"S{match.group(1)} B{match.group(3)}", box.center().x, box.center().y,
                 sram_text, db.Text.HAlignCenter)

    # Title
    title = f"{design['name']}, run {run}: routed cells coloured by unit, wires hidden"
    if boxes["clusters"]:
        title = f"{design['name']}, run {run}: cells by unit, spare clusters boxed"
    if boxes["spare_used"]:
        title = f"{design['name']}, run {run}: cells by unit, spares boxed, fix framed"
    hold_classed = any(boxes[key] for key in HOLD_CLASS_KEYS.values())
    if slvt or straps or hold_classed:
        title = f"{design['name']}, run {run}: cells by unit"
        if hold_classed:
            title += ", hold cells by class"
        if slvt:
            title += ", SLVT marked"
        if straps:
            title += ", power straps"
    text(text_shapes, title, die.left, die.top + margin + 0.9 * text_size, 1.1 * text_size)

    # Legend
    legend_shapes = {}
    for index, (label, count, fill, frame, pattern, line_width, line_style) in enumerate(legend):
        column, row = divmod(index, rows)
        x = die.left + column * column_width
        y = die.bottom - margin - (row + 0.8) * row_pitch
        key = (fill, frame, pattern, line_width, line_style)
        if key not in legend_shapes:
            legend_shapes[key] = new_layer(*key)
        legend_shapes[key].insert(db.Box(round(x), round(y - 0.45 * text_size),
                                         round(x + swatch), round(y + 0.45 * text_size)))
        text(text_shapes, label, x + swatch + 0.6 * text_size, y, text_size)
        if with_counts:
            text(text_shapes, f"{count:,}", x + column_width - 1.5 * text_size, y, text_size,
                 db.Text.HAlignRight)

    view.max_hier()
    view.set_config("text-font", "2")
    view.save_image_with_options(output, width, height, 2, 3, 0, view_box, False)
    return width, height


# =============================================================================
# PNG text
# =============================================================================

def tag_png(path, entries):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    chunks = []
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position:position + 12 + length]))
        position += 12 + length
    out = [data[:8], chunks[0][1]]
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        out.append(struct.pack(">I", len(body)) + b"tEXt" + body
                   + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff))

    # The view's own text chunks give its first window, not the picture's
    for kind, raw in chunks[1:]:
        if kind != b"tEXt":
            out.append(raw)
    open(path, "wb").write(b"".join(out))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file with cell sizes; every *.lef of the ASAP7 platform when none is given")
    parser.add_argument("--run", required=True, help="run name printed in the title")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--copy", help="reduced copy for the README")
    parser.add_argument("--copy-width", type=int, default=800)
    parser.add_argument("--used", help="fix plan whose pin edits name the spares it uses")
    parser.add_argument("--slvt", action="store_true", help="mark the SLVT cells over the unit colours")
    parser.add_argument("--grid", help="layers whose power and ground straps are drawn, such as M5,M6,M7")
    parser.add_argument("--hold-classes", help="hold cells and their classes, one 'name class' a line")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set and no --lef was given")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        fail("no LEF files found")
    for path in [arguments.def_file] + lefs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    sizes, blocks = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    used = set()
    if arguments.used:
        if not os.path.isfile(arguments.used):
            fail(f"cannot read {arguments.used}")
        used = set(re.findall(r"^\s*\{\{(spare_[^}\s]+)\}", open(arguments.used).read(), re.M))
        if not used:
            fail(f"{arguments.used} names no spare")
    hold_classes = None
    if arguments.hold_classes:
        if not os.path.isfile(arguments.hold_classes):
            fail(f"cannot read {arguments.hold_classes}")
        hold_classes = read_hold_classes(arguments.hold_classes)
    boxes, srams = classify(design, sizes, blocks, used, hold_classes)
    if hold_classes is not None:
        coloured = sum(len(boxes[key]) for key in HOLD_CLASS_KEYS.values())
        if coloured != len(hold_classes):
            fail(f"{len(hold_classes)} hold cells in {arguments.hold_classes}, {coloured} of them in the layout")
    if used and len(boxes["spare_used"]) != len(used):
        fail(f"{len(used)} spares in {arguments.used}, {len(boxes['spare_used'])} of them in the layout")
    if not srams:
        fail("no SRAM macros (LEF CLASS BLOCK) in the design")
    if arguments.slvt and not boxes["standard"]:
        fail("no standard cells to count SLVT against")
    straps = {}
    if arguments.grid is not None:
        layers = arguments.grid.split(",")
        if not all(layers) or len(set(layers)) != len(layers):
            fail(f"--grid {arguments.grid} is not a list of distinct layers")
        if len(layers) > len(STRAP_COLOURS):
            fail(f"--grid takes at most {len(STRAP_COLOURS)} layers")
        straps = read_straps(arguments.def_file, layers)

    print(f"{design['name']}: {len(design['components'])} components, {len(srams)} SRAMs")
    for key, label, _, _ in CATEGORIES:
        print(f"  {label:42s} {len(boxes[key]):7d}")
    print(f"  {'fill, decap, taps and endcaps':42s} {len(boxes['fill']):7d}")
    if arguments.slvt:
        print(f"  {'SLVT of the standard cells':42s} {len(boxes['slvt']):7d} of {boxes['standard']}"
              f" ({100.0 * len(boxes['slvt']) / boxes['standard']:.1f}%)")
    for layer, wires in straps.items():
        print(f"  {strap_label(layer, wires, design['dbu']):42s} {len(wires):7d}")

    targets = [(arguments.output, arguments.width)]
    if arguments.copy:
        targets.append((arguments.copy, arguments.copy_width))
    for output, width in targets:
        os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
        size = render(design, boxes, srams, arguments.run, width, output, arguments.slvt, straps)
        tag_png(output, [
            ("Software", GENERATOR),
            ("Title", f"{design['name']} routed layout by unit, run {arguments.run}"),
            ("Source", os.path.basename(arguments.def_file)),
        ])
        print(f"wrote {output} ({size[0]} x {size[1]})")


if __name__ == "__main__":
    main()
