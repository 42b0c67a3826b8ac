#!/usr/bin/env python3
# =============================================================================
# gds_xor.py: layer by layer XOR of two GDS files
# =============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_ONLY = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"FAIL  check could not run: {message}")
    sys.exit(2)


def layer_names(platform):
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    names = {}
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        if label.strip():
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.split())
    if not names:
        fail(f"no layers read from {properties}")

    # The technology's layer map names the die area, which the properties leave blank
    for entry in ElementTree.parse(technology).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def texts_of(layout, top, layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    for text in db.Texts(shapes).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def allowed_key(token, names):
    """M2 is the drawing purpose of M2, M2.pin its pin purpose, 31/0 a number pair."""
    pair = re.match(r"^(\d+)/(\d+)$", token)
    if pair:
        return (int(pair.group(1)), int(pair.group(2)))
    layer, _, purpose = token.partition(".")
    wanted = f"{layer} {purpose or 'drawing'}".lower()
    for key, name in names.items():
        if name.lower() == wanted:
            return key
    fail(f"allowed layer {token} is not named in the kit's layer files")


def main():
    parser = argparse.ArgumentParser(description="layer by layer XOR of two GDS files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"),
                        help="kit folder that holds KLayout/asap7.lyp and asap7.lyt")
    parser.add_argument("--allowed", default=",".join(METAL_ONLY),
                        help="layers that may differ, comma separated (M2, M2.pin or 20/0)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--markers", help="write the XOR shapes to this GDS file")
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.platform)
    allowed = {allowed_key(token.strip(), names) for token in args.allowed.split(",") if token.strip()}

    first, first_top = read_layout(args.first)
    second, second_top = read_layout(args.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ ({first.dbu} and {second.dbu} um)")
    loaded = time.time() - started

    # Layer and datatype pairs of either file
    pairs = sorted({(info.layer, info.datatype) for layout in (first, second)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not pairs:
        fail("neither file holds a layer")

    def layer_index(layout, pair):
        index = layout.find_layer(*pair)
        return layout.layer(*pair) if index is None else index

    # One tiled pass over all layers, clipped to each tile
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = first.dbu
    results = {}
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", first, first_top.cell_index(), layer_index(first, pair))
        processor.input(f"b{number}", second, second_top.cell_index(), layer_index(second, pair))
        results[pair] = db.Region()
        processor.output(f"x{number}", results[pair])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("GDS XOR")
    compared = time.time() - started - loaded

    # Shapes are joined again across tile edges before counting
    rows = []
    differing = []
    for pair in pairs:
        region = results[pair]
        region.merge()
        first_texts = texts_of(first, first_top, layer_index(first, pair))
        second_texts = texts_of(second, second_top, layer_index(second, pair))
        text_changes = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        shapes = region.count()
        area = region.area() * first.dbu * first.dbu
        name = names.get(pair, "-")
        if shapes or text_changes:
            verdict = "allowed" if pair in allowed else "DIFFERS"
            differing.append((pair, name, verdict))
        else:
            verdict = "same"
        rows.append((f"{pair[0]}/{pair[1]}", name, shapes, area, text_changes, verdict))

    counted = time.time() - started - loaded - compared

    if args.markers:
        markers = db.Layout()
        markers.dbu = first.dbu
        cell = markers.create_cell(first_top.name)
        for pair, region in results.items():
            if not region.is_empty():
                cell.shapes(markers.layer(*pair)).insert(region)
        markers.write(args.markers)

    # Report
    print(f"first   {args.first} (top {first_top.name})")
    print(f"second  {args.second} (top {second_top.name})")
    print(f"allowed {', '.join(names.get(pair, '/'.join(map(str, pair))) for pair in sorted(allowed))}")
    print()
    print(f"{'layer':8s} {'name':16s} {'xor_shapes':>10s} {'xor_area_um2':>13s} {'texts':>6s}  verdict")
    for layer, name, shapes, area, texts, verdict in rows:
        print(f"{layer:8s} {name:16s} {shapes:10d} {area:13.4f} {texts:6d}  {verdict}")
    print()
    print(f"time    {loaded:.1f} s reading, {compared:.1f} s XOR on {args.threads} threads "
          f"with {args.tile:g} um tiles, {counted:.1f} s counting, {time.time() - started:.1f} s in all")
    if not differing:
        print(f"PASS  the files are equal on all {len(pairs)} layers")
        return
    print(f"differ  {', '.join(name if name != '-' else f'{pair[0]}/{pair[1]}' for pair, name, _ in differing)}")
    outside = [f"{name} ({pair[0]}/{pair[1]})" for pair, name, verdict in differing if verdict != "allowed"]
    if outside:
        print(f"FAIL  layers outside the allowed list differ: {', '.join(outside)}")
        sys.exit(1)
    print(f"PASS  only allowed layers differ ({len(differing)} of {len(pairs)})")


if __name__ == "__main__":
    main()
