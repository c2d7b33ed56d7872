"""Flat gate-level netlists as a graph of drivers and loads, for the power scripts."""

import gzip
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){},.;\[\]:]|\S")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
FLIP_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
MEMORY = re.compile(r"^fakeram\w*$")

# Register kind that synthesis leaves at the end of a register's name
REGISTER_KIND = re.compile(r"\$_(\w+?)_$")


class NetlistError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_lef_pins(paths):
    """Pin directions of every LEF macro as {cell: {pin: direction}}, bus bits under their base name."""
    cells = {}
    for path in paths:
        with open_text(path) as lef:
            cell = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    if not cells:
        raise NetlistError(f"no LEF macro in {' '.join(map(str, paths))}")
    return cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: its ports, instances with their pin nets, and each net's driver and loads."""

    def __init__(self, path, lef_pins, top=None):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.buses = {}
        self._read(top)
        self._connect(lef_pins)

    def _read(self, top):
        try:
            with open_text(self.path) as netlist:
                text = netlist.read()
        except OSError as error:
            raise NetlistError(f"{self.path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        pattern = rf"^\s*module\s+{re.escape(top)}\b" if top else r"^\s*module\s+(\w+)"
        start = re.search(pattern, text, re.M)
        if not start:
            raise NetlistError(f"{self.path}: no module {top or ''}".rstrip())
        self.module = top or start.group(1)
        end = text.find("endmodule", start.end())
        if end < 0:
            raise NetlistError(f"{self.path}: module {self.module} has no endmodule")

        tokens = TOKEN.findall(text[start.end():end])
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise NetlistError(f"{self.path}: statement without ';' at the end of {self.module}")

        for number, statement in enumerate(statements[1:], 2):
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                raise NetlistError(f"{self.path}: an assign in {self.module}, which this reader does not follow")
            else:
                self._instance(statement, number)

    def _declare(self, statement):
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                raise NetlistError(f"{self.path}: cannot read the range of '{' '.join(statement)}'")
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = unescape(word)
            if width:
                self.buses[name] = width
            if statement[0] != "wire":
                for bit in self._bits_of(name):
                    self.ports[bit] = statement[0]

    def _bits_of(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _instance(self, statement, number):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.path}: statement {number} of {self.module} is no instance: "
                               f"'{' '.join(statement[:6])} ...'")
        cell, name = statement[0], unescape(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise NetlistError(f"{self.path}: cannot read the pins of {name} near '{statement[position]}'")
            pin = statement[position + 1]
            depth, position = 0, position + 3
            expression = []
            while depth or statement[position] != ")":
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                expression.append(statement[position])
                position += 1
            pins[pin] = self._expression_bits(expression, name)
            position += 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def _expression_bits(self, expression, instance):
        nets = []
        words = [word for word in expression if word not in "{},"]
        at = 0
        while at < len(words):
            word = words[at]
            if re.fullmatch(r"\d+'[bhdo].*", word):
                nets.extend([None] * int(word.split("'")[0]))
                at += 1
                continue
            name = unescape(word)
            if at + 2 < len(words) and words[at + 1] == "[":
                if words[at + 3] == "]":
                    nets.append(f"{name}[{words[at + 2]}]")
                    at += 4
                elif words[at + 3] == ":" and words[at + 5] == "]":
                    msb, lsb = int(words[at + 2]), int(words[at + 4])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    at += 6
                else:
                    raise NetlistError(f"{self.path}: cannot read a select of {name} at {instance}")
                continue
            if not re.fullmatch(r"[^\s\[\]{}(),.;:]+", name):
                raise NetlistError(f"{self.path}: cannot read '{word}' in a pin of {instance}")
            nets.extend(self._bits_of(name))
            at += 1
        return nets

    def _connect(self, lef_pins):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in self.instances.items():
            directions = lef_pins.get(cell)
            if directions is None:
                raise NetlistError(f"{self.path}: no LEF view of {cell} ({name})")
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: {cell} has no pin {pin} in its LEF view ({name})")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

    def cell(self, name):
        return self.instances[name][0]

    def pin_nets(self, name, pin):
        return self.instances[name][1].get(pin, [])

    def fanout(self, name):
        """Instances loaded by the outputs of name, with the pin they load."""
        for net in self.outputs.get(name, []):
            for load in self.loads.get(net, []):
                yield net, load

    def driver_of(self, net):
        return self.driver.get(net, (None, None))[0]
