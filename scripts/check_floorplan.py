#!/usr/bin/env python3
"""Holds a placed level and the layout flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import Counter
from pathlib import Path

LEVELS = {
    "rxcfg": {
        "edges": {"W": ["grant_*", "strobe_*"], "E": ["dmap_*", "dscr_*", "ldpc_*"],
                  "S": ["clk_*", "rst_*", "cfg_*", "test_mode", "scan_*"]},
        "chains": range(10, 18),
        "aspect": (1.98, 2.02),
        "partition": "u_sc",
    },
    "rxcfg_sc": {
        "edges": {"W": ["grant_*", "strobe_*"], "E": ["dmap_*", "dscr_*", "ldpc_*"],
                  "S": ["clk_core", "rst_sc_n", "scan_*", "reg_*", "lane_*"]},
        "chains": range(0, 10),
        "aspect": None,
        "partition": None,
    },
}
UPRIGHT_OR_MIRRORED = {"N", "FN"}
MAX_CHAIN = 1000
MAX_UTILIZATION = 0.85
TOP_SIGNAL_LAYER = 7
MACRO_HALO = 1.0
ROW_MIN = 14.0
CHANNEL_MIN = ROW_MIN + 2 * MACRO_HALO
SCAN_ENABLE_FANOUT = 64
DIE_TOLERANCE = 0.001
LANE_WIDTHS = {"dmap": 128, "dscr": 48, "ldpc": 64}
PIN_SLACK = 2.5
CLOCK_PASSING = re.compile(r"(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


def glob_to_re(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
                classes[name] = kind[1] if kind else "CORE"
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [tuple(int(v) for v in row) for row in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["rows"] = rows
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, None, None, None)
    design["components"] = components
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name[1]] = (layer[1] if layer else None, tuple(int(v) for v in place.groups()) if place else None,
                         use[1] if use else "SIGNAL")
    design["pins"] = pins
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section[1].split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets
    return design


def edge_of(design, point):
    x0, y0, x1, y1 = design["die"]
    x, y = point
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def check_pins(design, level, faults):
    for edge, patterns in LEVELS[level]["edges"].items():
        for pattern in patterns:
            regex = glob_to_re(pattern)
            for name, (layer, place, use) in design["pins"].items():
                if not regex.match(name) or place is None or use != "SIGNAL":
                    continue
                if edge_of(design, place) != edge:
                    faults.append(f"pin {name} is on the {edge_of(design, place)} edge, not {edge}")
                if layer and int(layer[1:]) > TOP_SIGNAL_LAYER:
                    faults.append(f"pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")


def macro_boxes(design, sizes, classes):
    dbu = design["dbu"]
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if classes.get(master, "CORE").startswith("BLOCK") and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, master, orient)
    return boxes


def check_macros(design, sizes, classes, faults):
    dbu = design["dbu"]
    boxes = macro_boxes(design, sizes, classes)
    for name, (master, x, y, orient) in design["components"].items():
        if classes.get(master, "CORE").startswith("BLOCK"):
            if x is None:
                faults.append(f"macro {name} is not placed")
            elif orient not in UPRIGHT_OR_MIRRORED:
                faults.append(f"macro {name} is {orient}, not upright or mirrored")
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    core_x0 = min(row[0] for row in design["rows"]) / dbu if design["rows"] else x0
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu if design["rows"] else x1
    for name, (bx0, by0, bx1, by1, master, orient) in boxes.items():
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            faults.append(f"macro {name} reaches outside the die")
        # horizontal room beside the macro: none, or a channel wide enough for taps.
        # Toward the core's edge only this macro's keep-out takes room from the rows.
        for side, start, stop in (("west", core_x0, bx0), ("east", bx1, core_x1)):
            gap, channel = stop - start, ROW_MIN + MACRO_HALO
            others = [box for other, box in boxes.items() if other != name and box[1] < by1 and box[3] > by0]
            for ox0, oy0, ox1, oy1, _, _ in others:
                if side == "west" and ox1 <= bx0 and bx0 - ox1 < gap:
                    gap, channel = bx0 - ox1, CHANNEL_MIN
                if side == "east" and ox0 >= bx1 and ox0 - bx1 < gap:
                    gap, channel = ox0 - bx1, CHANNEL_MIN
            if 2 * MACRO_HALO + 0.1 < gap < channel - 0.1:
                faults.append(f"macro {name} leaves {gap:.2f} um on its {side}, under a channel of {channel} um")
    return boxes


def lane_of_bus_pin(name):
    """Lane of an east bus port, or None."""
    match = re.match(r"(dmap|dscr|ldpc)_(data|valid)\[(\d+)\]$", name)
    if not match:
        return None
    width = LANE_WIDTHS[match[1]] if match[2] == "data" else 1
    return int(match[3]) // width


def check_regions(design, boxes, level, faults, notes):
    """Lane 0's memories west of the partition, and pins beside the regions they serve."""
    name = LEVELS[level]["partition"]
    if not name:
        return
    if name not in boxes:
        faults.append(f"partition {name} is not placed")
        return
    dbu = design["dbu"]
    px0, py0, px1, py1 = boxes[name][:4]
    lane0 = {other: box for other, box in boxes.items() if other.startswith("u_lane0")}
    if not lane0:
        faults.append("no memory of lane 0 found")
        return
    for other, (bx0, by0, bx1, by1, _, _) in boxes.items():
        if other == name:
            continue
        if other in lane0 and bx1 > px0 + 1e-6:
            faults.append(f"lane 0 memory {other} is not west of the partition")
        if bx0 >= px1 - 1e-6:
            faults.append(f"memory {other} lies in the east strip")
    memory_top = max(box[3] for box in lane0.values())
    notes.append(f"lane 0 memories up to y {memory_top:.2f}, partition from x {px0:.2f} to {px1:.2f}")
    for pin, (layer, place, use) in design["pins"].items():
        if place is None or use != "SIGNAL":
            continue
        x, y = place[0] / dbu, place[1] / dbu
        if re.match(r"(grant|strobe)_", pin) and y < memory_top:
            faults.append(f"pin {pin} lies south of lane 0's memories, at y {y:.2f}")
        lane = lane_of_bus_pin(pin)
        if lane == 0 and y > py0 + PIN_SLACK:
            faults.append(f"lane 0 pin {pin} lies above the south band, at y {y:.2f}")
        elif lane is not None and lane > 0 and not py0 <= y <= py1:
            faults.append(f"pin {pin} lies beyond the partition's span, at y {y:.2f}")


def check_keepouts(design, sizes, classes, boxes, faults):
    dbu = design["dbu"]
    overlaps = 0
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or classes.get(master, "CORE").startswith("BLOCK") or master not in sizes:
            continue
        width, height = sizes[master]
        cx0, cy0, cx1, cy1 = x / dbu, y / dbu, x / dbu + width, y / dbu + height
        for bx0, by0, bx1, by1, _, _ in boxes.values():
            if cx0 < bx1 + MACRO_HALO - 1e-6 and cx1 > bx0 - MACRO_HALO + 1e-6 \
                    and cy0 < by1 + MACRO_HALO - 1e-6 and cy1 > by0 - MACRO_HALO + 1e-6:
                overlaps += 1
                if overlaps <= 5:
                    faults.append(f"cell {name} lies within {MACRO_HALO} um of a macro")
    if overlaps > 5:
        faults.append(f"{overlaps} cells in all lie within the keep-out of macros")


def check_utilization(design, sizes, level, faults, notes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    if LEVELS[level]["aspect"]:
        low, high = LEVELS[level]["aspect"]
        aspect = (x1 - x0) / (y1 - y0)
        notes.append(f"die aspect {aspect:.3f}")
        if not low <= aspect <= high:
            faults.append(f"die aspect {aspect:.3f} outside {low} to {high}")
    used = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master in sizes and x is not None:
            width, height = sizes[master]
            used += width * height
    rows = design["rows"]
    core_box = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + int(0.27 * dbu))
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) / dbu / dbu
    utilization = used / core_area
    notes.append(f"utilization {utilization:.3f} of a core of {core_area:.0f} um2")
    if utilization > MAX_UTILIZATION:
        faults.append(f"utilization {utilization:.3f} over {MAX_UTILIZATION}")


def clock_roots(nets, components, pin_of):
    """Root of each flop's clock: the port behind its CLK net, traced back through
    buffers, inverters and clock gates (GCLK to CLK). A net with any other driver
    is its own root."""
    roots = {}

    def upstream(net):
        connections = nets.get(net, [])
        for instance, pin in connections:
            master = components.get(instance, ("",))[0]
            if pin == "Y" and CLOCK_PASSING.match(master):
                return pin_of.get((instance, "A")), None
            if pin == "GCLK" and CLOCK_GATE.match(master):
                return pin_of.get((instance, "CLK")), None
        ports = [pin for instance, pin in connections if instance == "PIN"]
        return None, ports[0] if ports else net

    def root(net):
        path, found = [], None
        while found is None:
            if net in roots:
                found = roots[net]
            elif net in path:
                found = f"a loop at {net}"
            else:
                path.append(net)
                net, found = upstream(net)
                if net is None and found is None:
                    found = f"an undriven net behind {path[-1]}"
        for visited in path:
            roots[visited] = found
        return found

    return root


def check_chains(design, level, faults, notes):
    nets, components = design["nets"], design["components"]
    pin_of, loads = {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    clock_of = clock_roots(nets, components, pin_of)

    def next_flops(net):
        """Scan inputs behind a net, through the buffers and inverters that repair added."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin == "SI":
                    found.append(instance)
                elif pin == "A" and CLOCK_PASSING.match(master):
                    output = pin_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found, visited

    for index in LEVELS[level]["chains"]:
        net = next((n for n, c in nets.items() if ("PIN", f"scan_in[{index}]") in c), None)
        out = f"scan_out[{index}]"
        length, clocks, seen, ends = 0, Counter(), set(), False
        while net is not None:
            following, reached = next_flops(net)
            if any(("PIN", out) in nets.get(n, []) for n in reached):
                ends = True
                break
            if len(following) != 1:
                if len(following) > 1:
                    faults.append(f"chain {index} forks after {length} flops")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {index} loops")
                break
            seen.add(flop)
            length += 1
            clock = pin_of.get((flop, "CLK"))
            clocks[clock_of(clock) if clock else "no clock"] += 1
            net = pin_of.get((flop, "QN"))
        if seen and re.search(r"u_sync\.meta", flop):
            faults.append(f"chain {index} ends on a synchronizer's first stage ({flop})")
        if length == 0 or not ends:
            faults.append(f"chain {index} does not run from scan_in to scan_out ({length} flops)")
        if length > MAX_CHAIN:
            faults.append(f"chain {index} has {length} flops, over {MAX_CHAIN}")
        if len(clocks) > 1:
            shares = [f"{clock} ({count} flop{'s' if count > 1 else ''})" for clock, count in sorted(clocks.items())]
            faults.append(f"chain {index} mixes clocks {', '.join(shares[:-1])} and {shares[-1]}")
        notes.append(f"chain {index}: {length} flops")
    enable = next((n for n, c in nets.items() if ("PIN", "scan_en") in c), None)
    fanout = len([c for c in nets.get(enable, []) if c[0] != "PIN"])
    notes.append(f"scan_en drives {fanout} pins directly")
    if fanout > SCAN_ENABLE_FANOUT:
        faults.append(f"scan_en drives {fanout} pins without a buffer tree")


def check_outline(path, design, boxes, level, faults, notes):
    """The die and the partition's rectangle as the outline fixes them."""
    text = Path(path).read_text()
    die = re.search(r"^die um\s+([\d.]+) x ([\d.]+)", text, re.M)
    origin = re.search(r"^partition origin um\s+([\d.]+) ([\d.]+)", text, re.M)
    size = re.search(r"^partition um\s+([\d.]+) x ([\d.]+)", text, re.M)
    if not (die and origin and size):
        raise ValueError(f"{path} gives no die or partition")
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    name = LEVELS[level]["partition"]
    width, height = (float(die[1]), float(die[2])) if name else (float(size[1]), float(size[2]))
    notes.append(f"outline: die {width:.3f} x {height:.3f} um")
    if abs(x1 - x0 - width) > DIE_TOLERANCE or abs(y1 - y0 - height) > DIE_TOLERANCE:
        faults.append(f"the die is {x1 - x0:.3f} x {y1 - y0:.3f} um, not the outline's {width:.3f} x {height:.3f}")
    if name and name in boxes:
        px0, py0, px1, py1 = boxes[name][:4]
        expected = (float(origin[1]), float(origin[2]),
                    float(origin[1]) + float(size[1]), float(origin[2]) + float(size[2]))
        if any(abs(a - b) > DIE_TOLERANCE for a, b in zip((px0, py0, px1, py1), expected)):
            faults.append(f"partition {name} spans ({px0:.3f}, {py0:.3f}) to ({px1:.3f}, {py1:.3f}), "
                          f"not the outline's ({expected[0]:.3f}, {expected[1]:.3f}) to "
                          f"({expected[2]:.3f}, {expected[3]:.3f})")


def check_settings(root, faults, notes):
    text = "".join(Path(path).read_text() for path in glob.glob(str(root / "flow" / "**" / "*.tcl"), recursive=True))
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
    if not layers:
        faults.append("the flow sets no signal routing layers")
    for low, high in layers:
        notes.append(f"signal routing M{low}-M{high}")
        if int(high) > TOP_SIGNAL_LAYER:
            faults.append(f"signal routing reaches M{high}, above M{TOP_SIGNAL_LAYER}")
    make = (root / "tools" / "pnr.mk").read_text()
    if not re.search(r"PNR_THREADS \?= [48]\b", make):
        faults.append("the thread count of the layout runs is not pinned to 4 or 8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a placed level's DEF")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, globs allowed")
    parser.add_argument("--outline", help="the outline report")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    arguments = parser.parse_args()

    faults, notes = [], []
    try:
        lefs = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
        if not lefs:
            raise FileNotFoundError("no LEF file given or found")
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        missing = {master for master, *_ in design["components"].values()} - set(sizes)
        if missing:
            faults.append(f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
        check_pins(design, arguments.level, faults)
        boxes = check_macros(design, sizes, classes, faults)
        check_regions(design, boxes, arguments.level, faults, notes)
        check_keepouts(design, sizes, classes, boxes, faults)
        check_utilization(design, sizes, arguments.level, faults, notes)
        check_chains(design, arguments.level, faults, notes)
        check_settings(arguments.root, faults, notes)
        if arguments.outline:
            check_outline(arguments.outline, design, boxes, arguments.level, faults, notes)
    except (OSError, TypeError, ValueError, KeyError) as error:
        faults.append(f"could not run: {error}")

    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
