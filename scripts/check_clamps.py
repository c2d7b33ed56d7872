#!/usr/bin/env python3
"""Holds the power intent's isolation rule against a final top netlist."""

import argparse
import glob
import gzip
import re
import shlex
import sys
from collections import defaultdict

# Cells that pass a signal on unchanged, which the layout adds for slew and hold
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

# Clamp cell of each clamp value, with an active-low enable
CLAMP_CELLS = {"0": re.compile(r"^AND2x\w*_ASAP7_75t_\w+$"), "1": re.compile(r"^OR2x\w*_ASAP7_75t_\w+$")}


def read_upf(path):
    words = []
    with open(path) as upf:
        text = re.sub(r"\\\n", " ", upf.read())
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            words.append(shlex.split(line.replace("{", " ").replace("}", " ")))

    domains = {}
    isolation = None
    for command in words:
        if command[0] == "create_power_domain":
            elements = option(command, "-elements", many=True)
            domains[command[1]] = elements
        elif command[0] == "set_isolation":
            if isolation:
                sys.exit(f"{path}: more than one isolation strategy, which this check does not handle")
            isolation = {
                "domain": option(command, "-domain"),
                "applies_to": option(command, "-applies_to"),
                "signal": option(command, "-isolation_signal"),
                "sense": option(command, "-isolation_sense"),
                "clamp": option(command, "-clamp_value"),
                "location": option(command, "-location"),
            }
    if not isolation:
        sys.exit(f"{path}: no set_isolation")
    missing = [key for key, value in isolation.items() if not value]
    if missing:
        sys.exit(f"{path}: set_isolation gives no {', '.join(missing)}")
    if isolation["domain"] not in domains or len(domains[isolation["domain"]]) != 1:
        sys.exit(f"{path}: the isolated domain {isolation['domain']} must hold exactly one instance")
    if isolation["applies_to"] != "outputs" or isolation["sense"] != "low" or isolation["location"] != "parent":
        sys.exit(f"{path}: only output isolation in the parent, enabled low, is checked here")
    isolation["instance"] = domains[isolation["domain"]][0]
    return isolation


def option(command, name, many=False):
    if name not in command:
        return [] if many else None
    at = command.index(name) + 1
    if not many:
        return command[at] if at < len(command) else None
    values = []
    while at < len(command) and not command[at].startswith("-"):
        values.append(command[at])
        at += 1
    return values


def read_lefs(patterns):
    """{cell: {pin: direction}} of every macro in the LEF files."""
    cells = {}
    files = [name for pattern in patterns for name in sorted(glob.glob(pattern))]
    if not files:
        sys.exit(f"no LEF file matches {' '.join(patterns)}")
    for name in files:
        cell = pin = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){},.;\[\]:]|\S")


def read_netlist(path, top):
    """Instances of module top as {name: (cell, {pin: [bit nets]})}."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    tokens = TOKEN.findall(body)
    instances = {}
    buses = {}
    at = tokens.index(";") + 1
    while at < len(tokens):
        statement = []
        while at < len(tokens) and tokens[at] != ";":
            statement.append(tokens[at])
            at += 1
        at += 1
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            if statement[1] == "[":
                msb, lsb = int(statement[2]), int(statement[4])
                for name in statement[6:]:
                    if name != ",":
                        buses[name] = (msb, lsb)
            continue
        if statement[0] == "assign":
            sys.exit(f"{path}: an assign in {top}, which this check does not follow")
        cell, name = statement[0], unescape(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth, position = 0, position + 3
                expression = []
                while depth or statement[position] != ")":
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    expression.append(statement[position])
                    position += 1
                pins[pin] = bits(expression, buses)
            position += 1
        instances[name] = (cell, pins)
    return instances


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits(expression, buses):
    """The nets of a port expression, most significant first."""
    words = [word for word in expression if word not in "{},"]
    nets = []
    for word in words:
        if re.fullmatch(r"\d+'[bhd].*", word):
            width = int(word.split("'")[0])
            nets.extend([f"constant {word}"] * width)
        elif word in buses:
            msb, lsb = buses[word]
            step = -1 if msb >= lsb else 1
            nets.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
        else:
            nets.append(unescape(word))
    return nets


def connect(instances, lefs):
    """Drivers and loads of every net, each as (instance, pin)."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown = set()
    for name, (cell, pins) in instances.items():
        if cell not in lefs:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            ports = lef_pins(lefs[cell], pin, len(nets))
            for port, net in zip(ports, nets):
                direction = lefs[cell].get(port)
                if direction is None:
                    sys.exit(f"{name}: {cell} has no pin {port}")
                (drivers if direction == "output" else loads)[net].append((name, port))
    if unknown:
        sys.exit(f"no LEF view of {', '.join(sorted(unknown))}")
    return drivers, loads


def lef_pins(pins, pin, width):
    if width == 1 and pin in pins:
        return [pin]
    indices = sorted((int(match[1]) for match in (re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", name) for name in pins)
                      if match), reverse=True)
    if len(indices) != width:
        sys.exit(f"pin {pin}: {width} nets connected, {len(indices)} bits in the LEF view")
    return [f"{pin}[{index}]" for index in indices]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top", default="rxcfg")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns, cells and partition")
    parser.add_argument("--clamps", default="u_clamp_*", help="instance names of the clamp gates")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files or patterns of the cells")
    parser.add_argument("--controller", default="u_domain.clamp_active",
                        help="register of the domain controller that sets the clamps")
    parser.add_argument("--test-port", default="test_mode", help="top port that opens the clamps for test")
    arguments = parser.parse_args()

    isolation = read_upf(arguments.upf)
    lefs = read_lefs(arguments.lef)
    instances = read_netlist(arguments.netlist, arguments.top)
    drivers, loads = connect(instances, lefs)
    clamp_name = re.compile(re.escape(arguments.clamps).replace(r"\*", ".*"))
    clamp_cell = CLAMP_CELLS.get(isolation["clamp"])
    if not clamp_cell:
        sys.exit(f"clamp value {isolation['clamp']} is not one this check knows")
    faults = []

    partition = isolation["instance"]
    if partition not in instances:
        sys.exit(f"{arguments.netlist}: no instance {partition}, the domain of {isolation['domain']}")
    cell, pins = instances[partition]

    def forward(net, path):
        """Every load reached from net through buffers and inverters, with the cells passed."""
        for load, pin in loads.get(net, []):
            load_cell = instances[load][0]
            if BUFFER_CELL.match(load_cell) or INVERTER_CELL.match(load_cell):
                output = instances[load][1].get("Y")
                yield from forward(output[0], path + [load]) if output else [(load, pin, path)]
            else:
                yield load, pin, path

    # Each output of the partition to its one clamp
    clamped = {}
    outputs = 0
    through_buffers = 0
    for pin, nets in pins.items():
        for port, net in zip(lef_pins(lefs[cell], pin, len(nets)), nets):
            if lefs[cell][port] != "output":
                continue
            outputs += 1
            reached = list(forward(net, []))
            gates = [(load, load_pin, path) for load, load_pin, path in reached if clamp_name.fullmatch(load)]
            others = [f"{load}/{load_pin}" for load, load_pin, path in reached if not clamp_name.fullmatch(load)]
            if others:
                faults.append(f"{partition}/{port} reaches {', '.join(others[:3])} without a clamp")
            if len(gates) != 1:
                faults.append(f"{partition}/{port} reaches {len(gates)} clamp gates, not one")
                continue
            gate, gate_pin, path = gates[0]
            if gate_pin != "A":
                faults.append(f"{partition}/{port} enters {gate} at {gate_pin}, not at its data input A")
            if any(INVERTER_CELL.match(instances[step][0]) for step in path):
                faults.append(f"{partition}/{port} is inverted before {gate}, so its clamped value is not "
                              f"{isolation['clamp']}")
            if path:
                through_buffers += 1
                faults.append(f"{partition}/{port} reaches {gate} through {len(path)} cells on the always-on side "
                              f"({path[0]} first), whose inputs float while the domain is off")
            if gate in clamped:
                faults.append(f"{gate} clamps both {clamped[gate]} and {port}")
            clamped[gate] = port

    # Every clamp gate on a partition output, of the right kind, and open
    # exactly when the test port is high or the controller's register is low
    functions = read_functions(arguments.lib)
    gates = sorted(name for name in instances if clamp_name.fullmatch(name))
    enables = defaultdict(list)
    for gate in gates:
        gate_cell, gate_pins = instances[gate]
        if gate not in clamped:
            faults.append(f"{gate} sits on no output of {partition}")
        if not clamp_cell.match(gate_cell):
            faults.append(f"{gate} is a {gate_cell}, which does not clamp to {isolation['clamp']}")
            continue
        enables[gate_pins.get("B", [None])[0]].append(gate)

    for net, names in sorted(enables.items(), key=lambda item: -len(item[1])):
        leaves = {}
        try:
            function = cone(net, instances, lefs, drivers, functions, leaves, depth=4)
        except ValueError as error:
            faults.append(f"enable of {len(names)} clamp gates ({names[0]} first): {error}")
            continue
        register = [leaf for leaf in leaves if leaf.startswith(arguments.controller)]
        port = [leaf for leaf in leaves if leaf == arguments.test_port]
        others = [leaf for leaf in leaves if leaf not in register + port]
        if others or len(register) != 1:
            faults.append(f"enable {net} of {len(names)} clamp gates ({names[0]} first) depends on "
                          f"{', '.join(sorted(leaves)) or 'nothing'}, not on {arguments.controller} "
                          f"and {arguments.test_port} alone")
            continue
        for active in (0, 1):
            for test in (0, 1):
                values = {register[0]: active if leaves[register[0]] == "Q" else 1 - active}
                if port:
                    values[port[0]] = test
                expected = 1 if test or not active else 0
                if function(values) != expected:
                    faults.append(f"enable {net} of {len(names)} clamp gates ({names[0]} first) is {1 - expected} "
                                  f"with {arguments.controller} {active} and {arguments.test_port} {test}")

    print(f"{arguments.netlist}: {outputs} outputs of {partition}, {len(gates)} clamp gates, "
          f"{len(clamped)} outputs clamped, {through_buffers} of them through buffers, "
          f"{len(enables)} enable nets (isolation signal {isolation['signal']}, clamp value {isolation['clamp']})")
    if not outputs or not gates:
        faults.append("nothing to check: no partition outputs or no clamp gates")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print("clamp check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


def read_functions(patterns):
    """{cell: (output pin, function)} of the combinational cells in the Liberty files."""
    functions = {}
    files = [name for pattern in patterns for name in sorted(glob.glob(pattern))]
    if not files:
        sys.exit(f"no Liberty file matches {' '.join(patterns)}")
    for name in files:
        with (gzip.open(name, "rt") if name.endswith(".gz") else open(name)) as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, (pin, match[1]))
    return functions


def cone(net, instances, lefs, drivers, functions, leaves, depth):
    """The function of net over its leaves: top ports and register outputs, which leaves collects.
    Buffers and inverters of the layout's trees count no depth."""
    if net.startswith("constant "):
        value = int(any(digit not in "0_" for digit in net.split("'")[1][1:]))
        return lambda values: value
    driver = drivers.get(net)
    if not driver:
        leaves[net] = "port"
        return lambda values: values[net]
    name, pin = driver[0]
    cell, pins = instances[name]
    if "CLK" in lefs[cell]:
        leaves[name] = pin
        return lambda values: values[name]
    passing = BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)
    if depth == 0 and not passing:
        raise ValueError(f"more than four logic gates deep at {name}")
    if cell not in functions or functions[cell][0] != pin:
        raise ValueError(f"no function of {cell} pin {pin}")
    inputs = {input_pin: cone(nets[0], instances, lefs, drivers, functions, leaves, depth if passing else depth - 1)
              for input_pin, nets in pins.items() if lefs[cell].get(input_pin) == "input"}
    evaluate = parse_function(functions[cell][1])
    return lambda values: evaluate({input_pin: function(values) for input_pin, function in inputs.items()})


def parse_function(text):
    """A Liberty function as a Python function of its pin values."""
    tokens = re.findall(r"\w+|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            right = both()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return left

    def both():
        left = single()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            right = single()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def single():
        token = take()
        if token == "!":
            inner = single()
            value = lambda v: 1 - inner(v)
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = (lambda constant: lambda v: constant)(int(token))
        else:
            value = (lambda pin: lambda v: v[pin])(token)
        while peek() == "'":
            take()
            value = (lambda inner: lambda v: 1 - inner(v))(value)
        return value

    return either()


if __name__ == "__main__":
    sys.exit(main())
