# ------------------------------------------------------------------------------
# netlist.py    Structural Verilog netlists of Yosys and OpenROAD
# ------------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\{|\}|,|1'b[01]|\d+'[bh][0-9a-fA-F]+")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_liberty(paths):
    """Cell pins with their direction, buses expanded, and the sequential cells."""
    cells = {}
    sequential = set()
    for path in paths:
        cell = None
        bus = None
        buses = {}
        pin = None
        text = open(path).read()
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                buses = {}
                continue
            if cell is None:
                continue
            match = re.match(r"type\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                bus_type = match.group(1)
                continue
            match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                bus = match.group(1)
                pin = None
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match:
                if pin is not None:
                    cells[cell][pin] = match.group(1)
                elif bus is not None:
                    buses[bus] = match.group(1)
                    cells[cell][bus] = match.group(1)
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
               re.match(r"clock_gating_integrated_cell", line):
                sequential.add(cell)
    return cells, sequential


class Netlist:
    """One flat module: instances with their pin connections, ports."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.order = []
        self.wires = []
        self._parse(open(path).read())

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                self.module = words[1].split("(")[0].strip()
                continue
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                direction, _, high, low, name = match.groups()
                name = unescape(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if keyword == "wire":
                continue
            if keyword in ("endmodule", "assign"):
                if keyword == "assign":
                    raise ValueError(f"unexpected assign: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, body = match.groups()
            name = unescape(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = self._nets(expression)
            self.instances[name] = (cell, pins)
            self.order.append(name)

    def _nets(self, expression):
        """A connection as a list of bit nets, MSB first; None for unconnected."""
        tokens = TOKEN.findall(expression)
        nets = []
        for token in tokens:
            if token in "{},":
                continue
            if token.startswith("1'b"):
                nets.append(token)
                continue
            nets.append(unescape(token))
        return nets


class Design:
    """A netlist with pin directions: the driver and loads of every net."""

    def __init__(self, netlist, cells, sequential):
        self.netlist = netlist
        self.cells = cells
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = cells.get(cell)
            if directions is None:
                raise ValueError(f"no Liberty cell {cell} for {name}")
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if net is None or net.startswith("1'b"):
                        continue
                    key = (name, pin, bit)
                    if directions.get(pin) == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, 0)

    def cell_of(self, name):
        return self.netlist.instances[name][0]

    def combinational(self, name):
        cell = self.cell_of(name)
        return (cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad")
                and cell not in self.sequential)

    def input_pins(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.cells[cell]
        return sorted(pin for pin in pins if directions.get(pin) != "output")

    def bit_nets(self, name, pin):
        return list(reversed(self.netlist.instances[name][1][pin]))

    def signature(self, net, memo):
        """Structure of a net's fan-in cone up to leaf instances, ports and constants."""
        if net in memo:
            return memo[net]
        if net is None:
            return "open"
        if net.startswith("1'b"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            memo[net] = ("undriven",)
            return memo[net]
        name, pin, bit = driver
        if name == "port":
            memo[net] = ("port", pin)
            return memo[net]
        if not self.combinational(name):
            memo[net] = ("leaf", name, pin, bit)
            return memo[net]
        # Iterative walk keeps deep cones off the Python stack
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            name, pin, bit = self.driver[top]
            pending = []
            for input_pin in self.input_pins(name):
                for input_net in self.bit_nets(name, input_pin):
                    if input_net is None or input_net.startswith("1'b") or input_net in memo:
                        continue
                    source = self.driver.get(input_net)
                    if source is None or source[0] == "port" or not self.combinational(source[0]):
                        memo[input_net] = self._leaf(input_net)
                    else:
                        pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            parts = [self.cell_of(name), pin]
            for input_pin in self.input_pins(name):
                for input_net in self.bit_nets(name, input_pin):
                    parts.append((input_pin, self.signature(input_net, memo)))
            memo[top] = hash(tuple(parts))
            stack.pop()
        return memo[net]

    def _leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven",)
        name, pin, bit = driver
        if name == "port":
            return ("port", pin)
        return ("leaf", name, pin, bit)


def base_name(name):
    """A register's name without the Yosys cell type that follows '$'."""
    return name.split("$", 1)[0]


def liberty_functions(paths):
    """Output pin functions of combinational cells as Python expressions."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and pin is not None:
                text = match.group(1)
                if "IQ" in text:
                    continue
                expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b0\b", "ZERO", expression)
                expression = re.sub(r"\b1\b", "ONE", expression)
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), f"{cell}.{pin}", "eval")
    return functions
