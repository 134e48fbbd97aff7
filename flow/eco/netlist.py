"""Gate-level netlists as Yosys writes them, and their registers' fan-in cones."""

import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")

# Cells whose outputs start a cone and whose inputs end one
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|dl\w*|s?lgcp\w*|sighold)$|^RM_|^acq_tile$")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: cells with named pin connections, and bit-blasted ports."""

    def __init__(self, path, output_pins):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        text = open(path).read().splitlines()
        current = None
        for line in text:
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                bits = [bare(name)] if high is None else [f"{bare(name)}[{index}]" for index in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                current = bare(match.group(2))
                self.cells[current] = {"type": match.group(1), "pins": {}}
                continue
            if current is not None:
                connection = CONNECTION.match(line)
                if connection:
                    pin, net = connection.groups()
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bare(bit) for bit in net.strip("{} ").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            self.cells[current]["pins"][f"{pin}[{index}]"] = bit
                    elif net:
                        self.cells[current]["pins"][pin] = bare(net)
                elif line.strip() == ");":
                    current = None
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if re.sub(r"\[\d+\]$", "", pin) in output_pins.get(cell["type"], ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def sinks(self):
        """Every input pin of a sequential cell or macro, and every output port."""
        result = {}
        for name, cell in self.cells.items():
            if self.is_sequential(name):
                for pin, net in cell["pins"].items():
                    if (name, pin) not in [self.drivers.get(net)]:
                        result[(name, pin)] = net
        for port in self.outputs:
            result[("port", port)] = port
        return result


def constant(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1")


class Cones:
    """Structural hashes of nets: a cone's cells and their connections, back to the
    registers, macros, ports and constants that start it."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if constant(current):
                self.memo[current] = current
                stack.pop()
                continue
            if driver is None:
                key = f"port:{current}" if current in self.netlist.inputs else f"undriven:{current}"
                self.memo[current] = key
                stack.pop()
                continue
            name, pin = driver
            if self.netlist.is_sequential(name):
                self.memo[current] = f"cell:{name}/{pin}"
                stack.pop()
                continue
            cell = self.netlist.cells[name]
            inputs = [(p, n) for p, n in sorted(cell["pins"].items()) if (name, p) != self.netlist.drivers.get(n)]
            pending = [n for p, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = cell["type"] + "/" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cells(self, net):
        """The combinational cells of a net's cone."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.netlist.drivers.get(current)
            if driver is None or constant(current):
                continue
            name, pin = driver
            if name in seen or self.netlist.is_sequential(name):
                continue
            seen.add(name)
            found.append(name)
            for input_pin, input_net in self.netlist.cells[name]["pins"].items():
                if self.netlist.drivers.get(input_net) != (name, input_pin):
                    stack.append(input_net)
        return found


def liberty_output_pins(paths):
    """Output pin names of every cell in Liberty files."""
    pins = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pins.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+?)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                pins[cell].add(re.sub(r"\[.*", "", pin))
    return pins
