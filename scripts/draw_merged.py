#!/usr/bin/env python3
"""Picture of the merged top-level GDS, with the partition's cells and wires and the macros' outlines."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers and the colours they are drawn in. The platform's layer
# properties give the metals near-white pastels, which merge into one grey
# at this scale, so the layers shown are recoloured.
CELLS = ("M1", 19, 0x8c8c8c)
WIRING = [("M2", 20, 0x3465a4), ("M3", 30, 0x4e9a06), ("M4", 40, 0xc4a000)]
UPPER = [("M5", 50, 0xce5c00), ("M6", 60, 0xcc0000), ("M7", 70, 0xad7fa8)]
STRAP_LAYERS = (50, 60, 70, 80, 90)
BOUNDARY = 235

# Shapes at least 0.1 um wide on M5 to M9 are taken for the power grid, whose
# narrowest strap is 0.12 um on M5, against 0.024 to 0.032 um for signal
# wires. So is any narrower shape that lies within one, such as the enclosure
# of a grid via. The few multi-cut signal vias that are as wide go with the
# grid too, which makes no visible difference.
STRAP_WIDTH = 0.1
STRAP_COLOUR = 0x2e2e2e

# Scratch layers: the macro outlines, the upper signal wires and the straps
OUTLINE = 1000
SIGNAL_OFFSET = 1000
STRAPS = 1100
OUTLINE_COLOUR = 0xffffff
BOUNDARY_COLOUR = 0x729fcf
BACKGROUND = "#000000"


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in lef.read_text().splitlines():
            found = re.match(r"^\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        sys.exit("draw_merged: no macro SIZE in " + " ".join(map(str, lef_files)))
    return sizes


def add_outlines(layout, sizes):
    """A box for every macro instance, since the macros' cells are empty in the GDS."""
    top = layout.top_cell()
    target = layout.layer(OUTLINE, 0)
    count = 0
    for name, (width, height) in sizes.items():
        if not layout.has_cell(name):
            continue
        box = db.DBox(0, 0, width, height)
        iterator = top.begin_instances_rec()
        iterator.targets = [layout.cell_by_name(name)]
        while not iterator.at_end():
            transform = iterator.dtrans() * iterator.inst_dtrans()
            top.shapes(target).insert(transform * box)
            count += 1
            iterator.next()
    return count


def split_straps(layout):
    """Copies M5 to M9 flat into the top cell, signal wires and power straps apart."""
    top = layout.top_cell()
    limit = round(STRAP_WIDTH / layout.dbu)
    straps = layout.layer(STRAPS, 0)
    counts = {}
    for number in STRAP_LAYERS:
        source = layout.find_layer(number, 0)
        if source is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(source))
        shapes.merged_semantics = False
        wide = shapes.with_bbox_min(limit, None, False)
        narrow = shapes.with_bbox_min(limit, None, True)
        signal = narrow.not_inside(wide)
        grid = wide + narrow.inside(wide)
        top.shapes(layout.layer(SIGNAL_OFFSET + number, 0)).insert(signal)
        top.shapes(straps).insert(grid)
        counts[number] = (signal.count(), grid.count())
    return counts


def layer_node(source, colour, pattern, width=1):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path, help="merged top-level GDS")
    parser.add_argument("--lyp", required=True, type=Path, help="the platform's layer properties")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="macro LEFs, for the outlines")
    parser.add_argument("--partition", required=True, help="cell of the partition inside the top")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=900, help="width of the final picture in pixels")
    parser.add_argument("--oversize", type=int, default=6,
                        help="drawn this many times larger, for the caller to scale down")
    args = parser.parse_args()
    for path in [args.gds, args.lyp] + args.lef:
        if not path.is_file():
            sys.exit(f"draw_merged: no file {path}")

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()

    # The partition must be in the GDS with its own layout, not as an abstract
    if not layout.has_cell(args.partition):
        sys.exit(f"draw_merged: no cell {args.partition} in {args.gds}")
    partition = layout.cell(layout.cell_by_name(args.partition))
    placed = sum(1 for _ in partition.each_inst())
    if placed == 0 or args.partition not in {layout.cell(index).name for index in top.called_cells()}:
        sys.exit(f"draw_merged: {args.partition} has no cells of its own or is not placed in {top.name}")

    macros = add_outlines(layout, macro_sizes(args.lef))
    if macros == 0:
        sys.exit(f"draw_merged: no instance of the macros of {' '.join(map(str, args.lef))} in {args.gds}")
    counts = split_straps(layout)
    if not all(counts.get(number, [0])[0] for _, number, _ in UPPER):
        sys.exit(f"draw_merged: no signal wires on M5 to M7 in {args.gds}")

    # The platform's layer list, with M1 to M4 shown in the colours above and
    # every other layer hidden. The straps go below everything, and the upper
    # wiring, outlines and boundary on top, in that order.
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    view.load_layer_props(str(args.lyp))
    lower = {number: colour for _, number, colour in [CELLS] + WIRING}
    shown = set()
    for node in view.each_layer():
        visible = node.source_datatype == 0 and node.source_layer in lower
        node.visible = visible
        if visible:
            node.fill_color = node.frame_color = lower[node.source_layer]
            node.dither_pattern = 0
            shown.add(node.source_layer)
    if shown != set(lower):
        sys.exit(f"draw_merged: {args.lyp} has no entry for GDS layers {sorted(set(lower) - shown)}")
    view.insert_layer(view.begin_layers(), layer_node(f"{STRAPS}/0", STRAP_COLOUR, 0))
    nodes = [layer_node(f"{SIGNAL_OFFSET + number}/0", colour, 0) for _, number, colour in UPPER]
    nodes.append(layer_node(f"{OUTLINE}/0", OUTLINE_COLOUR, 1, 2 * args.oversize))
    nodes.append(layer_node(f"{BOUNDARY}/0", BOUNDARY_COLOUR, 1, 2 * args.oversize))
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Wires are far thinner than a pixel, so the picture is drawn large and
    # scaled down, which turns each layer's wiring density into a shade
    box = top.dbbox()
    width = args.width * args.oversize
    height = round(width * box.height() / box.width())
    view.save_image_with_options(str(args.out), width, height, 0, 1, 0, box, False)

    straps = sum(count[1] for count in counts.values())
    print(f"draw_merged: {args.out}, {width} x {height} pixels, {args.partition} with {placed} instances, "
          f"{macros} macro outlines, {straps} strap shapes on M5 to M9 drawn dim")


if __name__ == "__main__":
    main()
