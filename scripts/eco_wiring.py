#!/usr/bin/env python3
"""Wiring of a metal-only ECO, on DEF files: trim the nets that lost pins, and splice the routed nets back."""

import argparse
import re
import sys
from collections import defaultdict

# Masks that a metal-only change of this design may touch
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4"}
ALLOWED_VIAS = {"VIA12", "VIA23", "VIA34"}
LAYER_INDEX = {f"M{index}": index for index in range(1, 10)}
VIA_BOTTOM = re.compile(r"^VIA(\d)(\d)")


class WiringError(Exception):
    pass


def read_def(path):
    """The DEF as text lines, with the span of each regular net's entry by name."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    inside = False
    name = start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                raise WiringError(f"{path}: net {name} has no ';' before END NETS")
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name, start = match.group(1).replace("\\", ""), number
        if name is not None and line.rstrip().endswith(";"):
            nets[name] = (start, number + 1)
            name = None
    if not inside:
        raise WiringError(f"{path}: no NETS section")
    return lines, nets


def split_entry(text):
    """Header (name, pins, properties) and the routed pieces of one net entry."""
    text = " ".join(text.split())
    if text.endswith(";"):
        text = text[:-1].strip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return text, []
    header = text[:match.start()].strip()
    body = text[match.end():]
    if " + " in f" {body} ":
        raise WiringError(f"cannot read the wiring of '{header[:60]}': a property follows it")
    pieces = [piece.strip() for piece in body.split(" NEW ")]
    return header, pieces


def piece_geometry(piece):
    """Layer, points, via and whether the piece is a patch, from one routed piece."""
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] not in LAYER_INDEX:
        raise WiringError(f"cannot read the routed piece '{piece}'")
    layer = words[0]
    points, via, patch = [], None, False
    position = 1
    last = None
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) not in (2, 3):
                raise WiringError(f"cannot read a point of '{piece}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            position = close + 1
        elif word == "RECT":
            patch = True
            close = words.index(")", position)
            position = close + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            position += 2
        elif word == "TAPER":
            position += 1
        elif VIA_BOTTOM.match(word):
            via = word
            position += 1
        else:
            raise WiringError(f"cannot read '{word}' in the routed piece '{piece}'")
    if not points:
        raise WiringError(f"routed piece '{piece}' has no point")
    return layer, points, via, patch


def piece_allowed(piece):
    layer, _, via, _ = piece_geometry(piece)
    if via is not None:
        return via in ALLOWED_VIAS and layer in ALLOWED_LAYERS
    return layer in ALLOWED_LAYERS


def on_polyline(point, points):
    x, y = point
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 == y and min(x0, x1) <= x <= max(x0, x1):
            return True
    return len(points) == 1 and points[0] == point


def piece_nodes(geometry):
    """Nodes (layer index, x, y) at which a piece can meet others."""
    layer, points, via, _ = geometry
    index = LAYER_INDEX[layer]
    nodes = {(index, x, y) for x, y in points}
    if via is not None:
        x, y = points[-1]
        nodes.add((index + 1, x, y))
    return nodes


def inside(node, box):
    _, x, y = node
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def trim(pieces, lost_boxes, kept_boxes):
    """Pieces that only served the lost pins, found from each lost pin back to the nearest junction or kept pin.

    The walk stops below V4: wire from V4 up that served only the lost pins
    stays, since those masks are not made again.
    """
    geometries = [piece_geometry(piece) for piece in pieces]
    upper = {number for number, piece in enumerate(pieces) if not piece_allowed(piece)}
    nodes = [piece_nodes(geometry) for geometry in geometries]
    every_node = set().union(*nodes) if nodes else set()

    # A node lying on a piece's wire joins that piece too
    touching = defaultdict(set)
    for number, geometry in enumerate(geometries):
        layer, points, _, _ = geometry
        index = LAYER_INDEX[layer]
        for node in every_node:
            if node in nodes[number] or (node[0] == index and on_polyline(node[1:], points)):
                touching[node].add(number)
    members = defaultdict(set)
    for node, numbers in touching.items():
        for number in numbers:
            members[number].add(node)

    def pin_node(node, boxes):
        return node[0] <= 2 and any(inside(node, box) for box in boxes)

    # Wire that stays from V4 up keeps the piece it lands on, so that no via
    # is left on a pad below the minimum area
    landing = set()
    for number in upper:
        landing |= members[number]

    removed = set()
    changed = True
    while changed:
        changed = False
        for number in range(len(pieces)):
            if number in removed or number in upper or members[number] & landing:
                continue
            lost = any(pin_node(node, lost_boxes) for node in members[number])
            ends = 0
            for node in members[number]:
                others = touching[node] - removed - {number}
                if others or pin_node(node, kept_boxes):
                    ends += 1
            touches_removed = any(touching[node] & removed for node in members[number])
            if (lost or touches_removed) and ends <= 1 and not any(pin_node(node, kept_boxes) for node in members[number]):
                removed.add(number)
                changed = True
    return removed


# A kept via from M4 up whose M4 wire lost a via below is given a patch of the
# layer's minimum area (0.002 um2 at its 24 nm width), centred on the via
LANDING_PATCH = "RECT ( -42 -12 42 12 )"
LANDING_REACH = 100


def landing_patches(pieces, removed):
    geometries = [piece_geometry(piece) for piece in pieces]
    cut = [geometries[number][1][-1] for number in removed
           if geometries[number][0] == "M3" and geometries[number][2] == "VIA34"]
    patches = []
    for layer, points, via, _ in geometries:
        if layer != "M4" or via != "VIA45":
            continue
        x, y = points[-1]
        if any(abs(x - cx) <= LANDING_REACH and abs(y - cy) <= LANDING_REACH for cx, cy in cut):
            patches.append(f"M4 ( {x} {y} ) {LANDING_PATCH}")
    return patches


def read_changes(path):
    lost = defaultdict(list)
    pins = defaultdict(list)
    routed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lost" and len(words) == 8:
                lost[words[1]].append(tuple(int(value) for value in words[4:8]))
            elif words[0] == "pin" and len(words) == 8:
                pins[words[1]].append(tuple(int(value) for value in words[4:8]))
            elif words[0] == "gain" and len(words) == 4:
                continue
            elif words[0] == "route" and len(words) == 2:
                routed.append(words[1])
            else:
                raise WiringError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not routed:
        raise WiringError(f"{path}: no net to route")
    return lost, pins, routed


def entry_text(header, pieces):
    if not pieces:
        return f"    {header} ;\n"
    body = "\n      NEW ".join(pieces)
    return f"    {header}\n      + ROUTED {body} ;\n"


def command_trim(arguments):
    lines, nets = read_def(arguments.edited)
    lost, pins, routed = read_changes(arguments.changes)
    replaced = {}
    report = []
    for name in sorted(lost):
        if name not in nets:
            raise WiringError(f"net {name} lost pins but is not in {arguments.edited}")
        start, end = nets[name]
        header, pieces = split_entry("".join(lines[start:end]))
        upper = [piece for piece in pieces if not piece_allowed(piece)]
        if not upper:
            replaced[name] = entry_text(header, [])
            report.append(f"{name}: unrouted, {len(pieces)} pieces on M1 to M4 only")
            continue
        removed = trim(pieces, lost[name], pins[name])
        if not removed:
            raise WiringError(f"net {name} has wire from V4 up and no branch to its lost pins was found")
        bad = [pieces[number] for number in sorted(removed) if not piece_allowed(pieces[number])]
        if bad:
            raise WiringError(f"net {name}: the branch to its lost pins reaches above M4 ({bad[0]})")
        kept = [piece for number, piece in enumerate(pieces) if number not in removed]
        kept += landing_patches(pieces, removed)
        replaced[name] = entry_text(header, kept)
        report.append(f"{name}: trimmed {len(removed)} of {len(pieces)} pieces, wire from V4 up kept")
    with open(arguments.out, "w") as out:
        spans = sorted((nets[name][0], nets[name][1], name) for name in replaced)
        position = 0
        for start, end, name in spans:
            out.writelines(lines[position:start])
            out.write(replaced[name])
            position = end
        out.writelines(lines[position:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def command_splice(arguments):
    lines, nets = read_def(arguments.trimmed)
    routed_lines, routed_nets = read_def(arguments.routed)
    _, _, routed = read_changes(arguments.changes)
    with open(arguments.kept) as handle:
        kept = {line.strip() for line in handle if line.strip()}
    replaced = {}
    report = []
    for name in routed:
        if name in kept:
            if name in routed_nets:
                start, end = routed_nets[name]
                if split_entry("".join(routed_lines[start:end]))[1]:
                    raise WiringError(f"net {name} was to keep its trimmed wire but was routed")
            report.append(f"{name}: only trimmed")
            continue
        if name not in nets:
            raise WiringError(f"routed net {name} is missing from {arguments.trimmed}")
        start, end = nets[name]
        header, before = split_entry("".join(lines[start:end]))
        stub = f"{name}__stub"
        if stub in routed_nets:
            # Kept wire from V4 up, and the stub to the new pins beside it
            start, end = routed_nets[stub]
            _, added = split_entry("".join(routed_lines[start:end]))
            if not added:
                raise WiringError(f"net {name} has no stub after routing")
            after = before + [piece for piece in added if piece not in before]
            dropped = []
            kind = "stub"
        else:
            if name not in routed_nets:
                raise WiringError(f"routed net {name} is missing from {arguments.routed}")
            start, end = routed_nets[name]
            _, after = split_entry("".join(routed_lines[start:end]))
            if not after:
                raise WiringError(f"net {name} has no wire after routing")
            added = [piece for piece in after if piece not in before]
            dropped = [piece for piece in before if piece not in after]
            kind = "routed"
        for piece in added + dropped:
            if not piece_allowed(piece):
                raise WiringError(f"net {name}: routing changed '{piece}', above M4")
        replaced[name] = entry_text(header, after)
        report.append(f"{name}: {kind}, {len(before)} pieces before, {len(added)} added, {len(dropped)} dropped")
    with open(arguments.out, "w") as out:
        spans = sorted((nets[name][0], nets[name][1], name) for name in replaced)
        position = 0
        for start, end, name in spans:
            out.writelines(lines[position:start])
            out.write(replaced[name])
            position = end
        out.writelines(lines[position:])
    with open(arguments.report, "w") as out:
        out.write(f"nets rerouted {len(routed)}\n")
        out.write("\n".join(report) + "\n")
    print(f"nets rerouted {len(routed)}")


def command_free(arguments):
    """Nets beside the first route's violations that the second route may move: held nets with wire on M1 to M4 only."""
    lines, nets = read_def(arguments.trimmed)
    _, _, routed = read_changes(arguments.changes)
    routed = set(routed)
    with open(arguments.check) as handle:
        text = handle.read()
    named = set(re.findall(r"net:(\S+)", text))
    boxes = []
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        x0, y0, x1, y1 = (round(float(value) * arguments.dbu) for value in match.groups())
        margin = round(arguments.margin * arguments.dbu)
        boxes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    freed = []
    for name, (start, end) in sorted(nets.items()):
        if name in routed:
            continue
        near = name in named or f"{name}__stub" in named
        header, pieces = split_entry("".join(lines[start:end]))
        # Clock nets stay held, since a moved clock wire changes the tree's
        # balance, which the frozen check does not see
        if not pieces or "SPECIAL" in header or "USE CLOCK" in header:
            continue
        if not near and boxes:
            points = [point for piece in pieces for point in piece_geometry(piece)[1]]
            near = any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points for x0, y0, x1, y1 in boxes)
        if near and all(piece_allowed(piece) for piece in pieces):
            freed.append(name)
    with open(arguments.changes) as handle:
        original = handle.read()
    with open(arguments.out, "w") as out:
        out.write(original)
        out.write("# nets beside the first route's violations, free to move on M1 to M4\n")
        for name in freed:
            out.write(f"route {name}\n")
    violations = text.count("violation type")
    print(f"first route: {violations} violations, {len(freed)} nets beside them freed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="unroute or trim the nets that lost pins")
    trim_parser.add_argument("edited")
    trim_parser.add_argument("changes")
    trim_parser.add_argument("--out", required=True)
    trim_parser.add_argument("--report", required=True)
    splice_parser = commands.add_parser("splice", help="take the routed nets' wiring into the trimmed DEF")
    splice_parser.add_argument("trimmed")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changes")
    splice_parser.add_argument("--kept", required=True, help="nets that keep their trimmed wire unrouted")
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--report", required=True)
    free_parser = commands.add_parser("free", help="free the held nets beside the first route's violations")
    free_parser.add_argument("trimmed")
    free_parser.add_argument("changes")
    free_parser.add_argument("check")
    free_parser.add_argument("--out", required=True)
    free_parser.add_argument("--margin", type=float, default=0.2, help="microns around each violation")
    free_parser.add_argument("--dbu", type=int, default=1000, help="database units per micron")
    arguments = parser.parse_args()
    try:
        {"trim": command_trim, "splice": command_splice, "free": command_free}[arguments.command](arguments)
    except (WiringError, OSError, ValueError) as error:
        print(f"eco_wiring: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
