#!/usr/bin/env python3
"""Functional ECO: the registers whose logic changed, and their fan-in cones as edits.

The release's synthesized netlist and the patched RTL's netlist are compared
sink by sink. A sink is an input pin of a register, memory or block, or an
output port, and its signature is the structure of its fan-in cone back to
registers, memories, blocks and ports. Sinks whose signature differs, and the
registers that only the patched netlist has, get their cones copied from the
patched netlist into the routed database by the Tcl file written here, which
the ECO stage sources after flow/eco/eco_edit.tcl.
"""

import argparse
import hashlib
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|rxcfg_sc$)")
REGISTER = re.compile(r"^(DFF|SDF)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class EcoError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_lef(paths):
    """Pin directions of every cell and macro: {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not pins:
        raise EcoError("no cell read from the LEF files")
    return pins


class Netlist:
    """One flat module: ports, wire widths and instances with per-bit connections."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parse(tokens(open(path).read()))

    def parse(self, toks):
        i = 0
        modules = 0
        while i < len(toks):
            word = toks[i]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise EcoError(f"{self.path}: more than one module")
                i = toks.index(";", i) + 1
            elif word in ("input", "output", "inout", "wire"):
                i += 1
                msb = lsb = None
                if toks[i] == "[":
                    msb, lsb = int(toks[i + 1]), int(toks[i + 3])
                    i += 5
                while toks[i] != ";":
                    if toks[i] != ",":
                        name = plain(toks[i])
                        if word != "wire":
                            self.ports[name] = word
                        if msb is not None:
                            self.widths[name] = (msb, lsb)
                    i += 1
                i += 1
            elif word == "endmodule":
                i += 1
            elif word == "assign":
                raise EcoError(f"{self.path}: assign statements are not expected in a mapped netlist")
            else:
                master = word
                name = plain(toks[i + 1])
                if toks[i + 2] != "(":
                    raise EcoError(f"{self.path}: cannot read the instance {name} of {master}")
                i += 3
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    if toks[i] != ".":
                        raise EcoError(f"{self.path}: unexpected {toks[i]} in {name}")
                    pin = toks[i + 1]
                    i, bits = self.expression(toks, i + 3)
                    if toks[i] != ")":
                        raise EcoError(f"{self.path}: unclosed pin {pin} of {name}")
                    pins[pin] = bits
                    i += 1
                i += 2
                self.instances[name] = (master, pins)

    def expression(self, toks, i):
        """Bits of a connection, most significant first."""
        if toks[i] == ")":
            return i, []
        if toks[i] == "{":
            bits = []
            i += 1
            while toks[i] != "}":
                if toks[i] == ",":
                    i += 1
                    continue
                i, part = self.expression(toks, i)
                bits.extend(part)
            return i + 1, bits
        word = toks[i]
        if re.match(r"\d+'", word):
            value = word.split("'")[1]
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            width = int(word.split("'")[0])
            number = int(value[1:].replace("_", ""), base)
            return i + 1, [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = plain(word)
        i += 1
        if i < len(toks) and toks[i] == "[":
            index = int(toks[i + 1])
            if toks[i + 2] == ":":
                raise EcoError(f"{self.path}: part selects are not expected ({name})")
            return i + 3, [f"{name}[{index}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return i, [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return i, [name]


def pin_bits(pin, bits, directions, master):
    """(pin bit name, net) pairs, with the pin's bus index where the LEF has one."""
    if len(bits) == 1 and pin in directions:
        return [(pin, bits[0])]
    width = len(bits)
    pairs = []
    for position, net in enumerate(bits):
        name = f"{pin}[{width - 1 - position}]"
        if name not in directions:
            raise EcoError(f"{master} has no pin {name} in the LEF files")
        pairs.append((name, net))
    return pairs


class Design:
    """Drivers and sinks of one netlist, and the structural signature of each net."""

    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        self.masters = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in lef:
                raise EcoError(f"{netlist.path}: no LEF for {master} ({name})")
            directions = lef[master]
            self.masters[name] = master
            ins = []
            outs = []
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits, directions, master):
                    direction = directions[bit_pin]
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise EcoError(f"{netlist.path}: {net} has two drivers")
                        self.driver[net] = ("cell", name, bit_pin)
                        outs.append((bit_pin, net))
                    elif direction == "INPUT":
                        ins.append((bit_pin, net))
                    else:
                        raise EcoError(f"{netlist.path}: {master}/{bit_pin} is {direction}")
            self.inputs[name] = sorted(ins)
            self.outputs[name] = sorted(outs)
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            if port in netlist.widths:
                msb, lsb = netlist.widths[port]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.driver[f"{port}[{bit}]"] = ("port", f"{port}[{bit}]", None)
            else:
                self.driver[port] = ("port", port, None)
        self.signatures = {}

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.masters[name]))

    def sinks(self):
        """Every input pin of a register, memory or block, and every output port bit."""
        found = {}
        for name in self.netlist.instances:
            if self.is_boundary(name):
                for pin, net in self.inputs[name]:
                    found[("pin", name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction != "output":
                continue
            if port in self.netlist.widths:
                msb, lsb = self.netlist.widths[port]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    found[("port", f"{port}[{bit}]", None)] = f"{port}[{bit}]"
            else:
                found[("port", port, None)] = port
        return found

    def signature(self, net):
        """Hash of the cone that drives net, computed without recursion."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.signatures[current] = current
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signatures[current] = "undriven"
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port":
                self.signatures[current] = "port:" + name
                stack.pop()
                continue
            if self.is_boundary(name):
                self.signatures[current] = f"reg:{name}/{pin}"
                stack.pop()
                continue
            pending = [n for _, n in self.inputs[name] if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = self.masters[name] + "/" + pin + "(" + ",".join(
                f"{p}={self.signatures[n]}" for p, n in self.inputs[name]) + ")"
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]


def registers(design):
    return {name for name, master in design.masters.items() if REGISTER.match(master)}


def matches(name, patterns):
    """Glob match in which only * is a wildcard, since names hold brackets."""
    for pattern in patterns:
        regex = ".*".join(re.escape(part) for part in pattern.split("*"))
        if re.fullmatch(regex, name):
            return True
    return False


def tcl_word(text):
    if re.search(r"[{}\\\s]", text) is None:
        return "{" + text + "}"
    return "{" + text.replace("\\", "\\\\") + "}"


def build_edits(release, patched, expected):
    """Changed sinks, new registers and the Tcl edits that copy their cones."""
    old_regs = registers(release)
    new_regs = registers(patched)
    removed = sorted(old_regs - new_regs)
    added = sorted(new_regs - old_regs)
    old_sinks = release.sinks()
    new_sinks = patched.sinks()
    lost = sorted(set(old_sinks) - set(new_sinks))
    if lost:
        raise EcoError(f"sinks of the release missing from the patched netlist: {lost[:5]}")

    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            continue
        if patched.signature(net) != release.signature(old_sinks[sink]):
            changed.append(sink)

    problems = []
    if removed:
        problems.append(f"registers of the release missing from the patched netlist: {removed}")
    for name in added:
        if not matches(name, expected):
            problems.append(f"new register {name} is not among those that the patch is expected to add")
    for pattern in expected:
        if not any(matches(name, [pattern]) for name in new_regs):
            problems.append(f"no register matches the expected pattern {pattern}")
    changed_regs = []
    restructured = []
    for sink in changed:
        kind, name, pin = sink
        if kind == "pin" and pin == "D" and REGISTER.match(patched.masters[name]) and matches(name, expected):
            changed_regs.append(name)
        else:
            restructured.append(sink)
    changed_regs = sorted(set(changed_regs))
    for name in sorted(old_regs & new_regs):
        if matches(name, expected) and name not in changed_regs:
            problems.append(f"{name} is expected to change, but its cone has the release's structure")
    if problems:
        raise EcoError("\n".join(problems))

    # Cones, copied once for each group of registers that read them. A group is
    # the top of a register's hierarchical name (a lane), so that logic that
    # synthesis shares between lanes is copied into each lane instead of being
    # wired across the level, and a port is tapped near the group's registers.
    siblings = {name: nearest_sibling(name, old_regs) for name in added}
    roots = changed_regs + added
    for name in added:
        for pin, net in patched.inputs[name]:
            if pin not in ("D", "CLK"):
                raise EcoError(f"new register {name} has an unexpected input {pin}")

    def group_of(name):
        return name.split(".")[0]

    near_of_group = {}
    for name in roots:
        near_of_group.setdefault(group_of(name), siblings.get(name, name))

    cells = []
    copied = set()
    copied_cells = set()
    leaves = {}
    stack = [(dict(patched.inputs[name])["D"], group_of(name)) for name in roots]
    while stack:
        net, group = stack.pop()
        if (net, group) in copied or (net, group) in leaves:
            continue
        if net.startswith("const:"):
            raise EcoError(f"a constant ({net}) feeds a changed cone; tie cells are not handled")
        source = patched.driver.get(net)
        if source is None:
            raise EcoError(f"{net} has no driver in the patched netlist")
        kind, name, pin = source
        if kind == "port":
            leaves[(net, group)] = ("port", name, None)
            continue
        if patched.is_boundary(name):
            if name in added:
                leaves[(net, group)] = ("new", name, pin)
            elif name in release.masters:
                leaves[(net, group)] = ("cell", name, pin)
            else:
                raise EcoError(f"{name} drives a changed cone but is in neither netlist")
            continue
        copied.add((net, group))
        if (name, group) in copied_cells:
            continue
        copied_cells.add((name, group))
        cells.append((name, group))
        for _, input_net in patched.inputs[name]:
            stack.append((input_net, group))

    net_names = {}

    def new_net(net, group):
        source = patched.driver.get(net)
        if source and source[0] == "cell" and patched.is_boundary(source[1]):
            key = (net, None)
        else:
            key = (net, group)
        if key not in net_names:
            net_names[key] = f"eco1_net_{len(net_names)}"
        return net_names[key]

    lines = ["# Functional ECO edits, written by flow/eco/eco_cones.py", ""]
    lines.append("# New registers, next to a sibling of the release")
    for name in added:
        lines.append(f"eco_flop {tcl_word(name)} {patched.masters[name]} {tcl_word(siblings[name])}")
    lines.append("")
    lines.append("# Leaves of the cones: nets of the release, or of the new registers. An")
    lines.append("# input port is tapped near the registers of each group that reads it.")
    written = set()
    for (net, group), (kind, name, pin) in sorted(leaves.items()):
        target = new_net(net, group)
        if target in written:
            continue
        written.add(target)
        if kind == "port":
            lines.append(f"eco_leaf_port {target} {tcl_word(name)} {tcl_word(near_of_group[group])}")
        elif kind == "new":
            lines.append(f"eco_leaf_new {target} {tcl_word(name)} {pin}")
        else:
            lines.append(f"eco_leaf_cell {target} {tcl_word(name)} {pin}")
    lines.append("")
    lines.append("# Cells of the cones")
    for index, (name, group) in enumerate(cells):
        connections = []
        for pin, net in patched.inputs[name] + patched.outputs[name]:
            connections.append(f"{pin} {new_net(net, group)}")
        lines.append(f"eco_cell eco1_cell_{index} {patched.masters[name]} {{{' '.join(connections)}}}")
    lines.append("")
    lines.append("# Register inputs moved to the new cones")
    for name in changed_regs + added:
        target = new_net(dict(patched.inputs[name])["D"], group_of(name))
        lines.append(f"eco_drive {tcl_word(name)} D {target}")
    lines.append("")
    summary = {
        "added": added,
        "changed": changed_regs,
        "restructured": restructured,
        "cells": len(cells),
        "leaves": len(leaves),
    }
    return "\n".join(lines) + "\n", summary


def nearest_sibling(name, candidates):
    """The release register whose name shares the longest prefix with name."""
    best = None
    best_length = -1
    for other in sorted(candidates):
        length = 0
        for a, b in zip(name, other):
            if a != b:
                break
            length += 1
        if length > best_length:
            best, best_length = other, length
    return best


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pins (repeatable)")
    parser.add_argument("--expect", required=True,
                        help="file of register name patterns that the patch may add or change")
    parser.add_argument("--out", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="summary to write")
    args = parser.parse_args(argv)

    try:
        lef = parse_lef(args.lef)
        expected = [line.split("#")[0].strip() for line in open(args.expect)]
        expected = [line for line in expected if line]
        release = Design(Netlist(args.release), lef)
        patched = Design(Netlist(args.patched), lef)
        text, summary = build_edits(release, patched, expected)
    except (EcoError, OSError) as error:
        print(f"eco_cones: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(text)
    lines = [
        f"release registers {len(registers(release))}",
        f"patched registers {len(registers(patched))}",
        f"registers added {len(summary['added'])}",
        f"registers changed {len(summary['changed'])}",
        f"sinks restructured by synthesis alone {len(summary['restructured'])}",
        f"cone cells copied {summary['cells']}",
        f"cone leaves {summary['leaves']}",
    ]
    lines += [f"added {name}" for name in summary["added"]]
    lines += [f"changed {name}" for name in summary["changed"]]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    lines += [f"restructured {kind} {name} {pin or ''}".rstrip() for kind, name, pin in summary["restructured"]]
    print("\n".join(lines[:7]))
    print("eco_cones: PASS, the patched registers are the release's and the new ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
