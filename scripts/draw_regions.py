#!/usr/bin/env python3
"""Draws the placed top with the partition inside it, cells coloured by region and lane."""

import argparse
import glob
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

from check_floorplan import read_def, read_lef_sizes

COLOURS = {
    "lane0": (52, 101, 164),
    "west": (114, 159, 207),
    "lane1": (245, 121, 0),
    "lane2": (78, 154, 6),
    "lane3": (117, 80, 123),
    "partition": (193, 125, 17),
    "east": (204, 0, 0),
    "south": (136, 138, 133),
}
BACKGROUND = (255, 255, 255)
MACRO_FILL = (211, 215, 207)
EDGE = (0, 0, 0)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOP_ANCHORS = [
    ("lane0", r"^u_lane0\."),
    ("west", r"^(u_ingress|u_strobe|u_clamp_grant)\."),
    ("east", r"^(u_east|u_clamp_dmap|u_clamp_dscr|u_clamp_ldpc)\."),
]


def anchor_label(name, level):
    """Label of a cell that keeps its RTL name, or None."""
    plain = name.replace("\\", "")
    if level == "partition":
        match = re.match(r"^g_lane\[(\d+)\]\.", plain)
        return f"lane{int(match[1]) + 1}" if match else None
    for label, pattern in TOP_ANCHORS:
        if re.match(pattern, plain):
            return label
    return None


def label_cells(design, level, fallback, fanout_limit=16, passes=12):
    """Cells named freely by synthesis or repair take the label of most neighbours on small nets.

    A cell that keeps a module path outside the anchors takes the fallback."""
    labels, free = {}, []
    for name, (master, x, _, _) in design["components"].items():
        if x is None or SKIPPED.match(master):
            continue
        label = anchor_label(name, level)
        if label:
            labels[name] = label
        elif "." in name:
            labels[name] = fallback
        else:
            free.append(name)
    neighbours = {}
    for connections in design["nets"].values():
        cells = [instance for instance, _ in connections if instance != "PIN"]
        if len(cells) > fanout_limit:
            continue
        for cell in cells:
            neighbours.setdefault(cell, []).extend(cells)
    for _ in range(passes):
        left = []
        for name in free:
            votes = Counter(labels[other] for other in neighbours.get(name, []) if other in labels)
            if votes:
                labels[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(free):
            break
        free = left
    for name in free:
        labels[name] = fallback
    return labels


class Canvas:
    def __init__(self, width_um, height_um, width_px):
        self.scale = width_px / width_um
        self.height_px = int(round(height_um * self.scale))
        self.pixels = np.full((self.height_px, width_px, 3), BACKGROUND, dtype=np.uint8)

    def box(self, x0, y0, x1, y1):
        height, width = self.pixels.shape[:2]
        left = min(max(int(x0 * self.scale), 0), width - 1)
        right = min(max(int(np.ceil(x1 * self.scale)), left + 1), width)
        top = min(max(height - int(np.ceil(y1 * self.scale)), 0), height - 1)
        bottom = min(max(height - int(y0 * self.scale), top + 1), height)
        return left, right, top, bottom

    def fill(self, x0, y0, x1, y1, colour):
        left, right, top, bottom = self.box(x0, y0, x1, y1)
        self.pixels[top:bottom, left:right] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        left, right, top, bottom = self.box(x0, y0, x1, y1)
        self.pixels[top:top + thickness, left:right] = colour
        self.pixels[bottom - thickness:bottom, left:right] = colour
        self.pixels[top:bottom, left:left + thickness] = colour
        self.pixels[top:bottom, right - thickness:right] = colour

    def write_png(self, path):
        height, width = self.pixels.shape[:2]
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                               + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_level(canvas, design, sizes, classes, labels, origin):
    dbu = design["dbu"]
    ox, oy = origin
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = ox + x / dbu, oy + y / dbu
        if classes.get(master, "CORE").startswith("BLOCK"):
            macros.append((x0, y0, x0 + width, y0 + height))
        elif name in labels:
            canvas.fill(x0, y0, x0 + width, y0 + height, COLOURS[labels[name]])
    return macros


def read_outline(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"^set ::outline\((\w+)\) (\S+)", text, re.M))
    return {key: float(value) for key, value in values.items() if re.match(r"^-?[\d.]+$", value)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def", help="the placed top's DEF")
    parser.add_argument("partition_def", help="the placed partition's DEF")
    parser.add_argument("--outline", required=True, help="outline.tcl of the build")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, globs allowed")
    parser.add_argument("--partition", default="u_sc")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lefs = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    if not lefs:
        sys.exit("no LEF file given or found")
    sizes, classes = read_lef_sizes(lefs)
    outline = read_outline(arguments.outline)
    top = read_def(arguments.top_def)
    partition = read_def(arguments.partition_def)
    dbu = top["dbu"]
    _, _, die_x, die_y = (value / dbu for value in top["die"])
    canvas = Canvas(die_x, die_y, arguments.width)

    # The partition's own placement stands in for its macro in the top
    _, x, y, _ = top["components"][arguments.partition]
    origin = (x / dbu, y / dbu)
    del top["components"][arguments.partition]
    macros = draw_level(canvas, top, sizes, classes, label_cells(top, "top", "south"), (0.0, 0.0))
    macros += draw_level(canvas, partition, sizes, classes, label_cells(partition, "partition", "partition"), origin)
    for box in macros:
        canvas.fill(*box, MACRO_FILL)
        canvas.frame(*box, EDGE)

    # Region edges of the outline
    margin = outline["margin"]
    top_edge = die_y - margin
    canvas.frame(origin[0], origin[1], origin[0] + outline["partition_width"],
                 origin[1] + outline["partition_height"], EDGE, 2)
    canvas.frame(margin, outline["partition_y"], outline["partition_x"], top_edge, EDGE)
    canvas.frame(outline["east_x"], margin, die_x - margin, top_edge, EDGE)
    canvas.frame(margin, margin, outline["east_x"], outline["partition_y"], EDGE)
    canvas.frame(0, 0, die_x, die_y, EDGE, 2)
    canvas.write_png(arguments.output)
    print(f"{arguments.output}: {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
