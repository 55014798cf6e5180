#!/usr/bin/env python3
"""Every tile output of the top's netlist must reach a clamp before anything else."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TILE_OUTPUT_BITS = 1 + 464 + 2 + 2 + 14 + 2
CLAMP_CELL = re.compile(r"^AND2x\w+_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(FILLER\w*|DECAPx\w+|TAPCELL\w*)_ASAP7_75t_(R|L|SL|SRAM)$")
CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")


class NetlistError(Exception):
    pass


# Liberty

class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.flop = False

    def buffer_sense(self):
        """1 for a buffer, 0 for an inverter, None for any other cell."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        if function == self.inputs[0]:
            return 1
        if function in ("!" + self.inputs[0], self.inputs[0] + "'"):
            return 0
        return None


def liberty_paths():
    if "FLOW_HOME" not in os.environ:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = sorted(lib_dir.glob("asap7sc7p5t_*_RVT_SS_*.lib*"))
    if not paths:
        raise NetlistError(f"no RVT SS Liberty files in {lib_dir}")
    return paths


def read_liberty(paths):
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    state_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")
    flop_pattern = re.compile(r"^\s*(ff|ff_bank)\s*\(")
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), CellType(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin:
                    target = cell.outputs if match.group(1) == "output" else cell.inputs
                    if pin not in cell.inputs and pin not in cell.outputs:
                        target.append(pin)
                    continue
                match = function_pattern.match(line)
                if match and pin:
                    cell.functions[pin] = match.group(1)
                    continue
                if state_pattern.search(line):
                    cell.sequential = True
                    cell.flop = cell.flop or bool(flop_pattern.match(line))
    return cells


def kit_type(cells, name):
    """Liberty entry of a kit cell of any threshold flavour, from the RVT library."""
    match = KIT_CELL.match(name)
    if not match:
        return None
    return cells.get(match.group(1) + "_ASAP7_75t_R")


# Boolean functions of Liberty

def evaluate_function(text, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value ^= term()
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value |= xor_term()
        return value

    result = expression()
    if position != len(tokens):
        raise NetlistError(f"cannot read Liberty function {text!r}")
    return result


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<punctuation>[()\[\]{},;.:#=])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            name = value[1:]
            tokens.append(("identifier", name if SIMPLE_NAME.match(name) else "\\" + name, line))
        elif kind == "number":
            tokens.append(("number", re.sub(r"\s+", "", value), line))
        elif kind in ("identifier", "punctuation"):
            tokens.append((kind, value, line))
        elif kind == "directive" and not value.startswith("`timescale"):
            raise NetlistError(f"{path}:{line}: unparsed directive {value.strip()!r}")
        line += value.count("\n")
        position = match.end()
    return tokens


def display(name):
    return name.replace("\\", "")


def constant_bits(text):
    if "'" not in text:
        width, digits, base = 32, text, 10
    else:
        size, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width)]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in reversed(digits.lower()):
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(str((int(digit, base) >> i) & 1) for i in range(step))
        fill = bits[-1] if bits and bits[-1] in "xz" else "0"
        bits = (bits + [fill] * width)[:width]
    return ["1'b" + bit for bit in reversed(bits)]


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, message):
        token = self.tokens[min(self.position, len(self.tokens) - 1)]
        raise NetlistError(f"{self.path}:{token[2]}: {message} (at {token[1]!r})")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}")
        self.position += 1
        return token[1]

    def name(self):
        token = self.tokens[self.position] if self.position < len(self.tokens) else None
        if token is None or token[0] != "identifier":
            self.fail("expected a name")
        self.position += 1
        return token[1]

    def integer(self):
        text = self.take()
        if not text.isdigit():
            self.fail("expected an integer")
        return int(text)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail("expected a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def skip_parentheses(self):
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                return

    def module(self):
        line = self.tokens[self.position][2]
        self.take("module")
        module = Module(self.name(), line)
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def declaration(self, module, ansi=False):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic", "tri"):
            self.take()
        if self.peek() == "signed":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if kind in ("supply0", "supply1"):
                module.supplies[name] = "1'b0" if kind == "supply0" else "1'b1"
            if ansi or self.peek() != ",":
                break
            self.take(",")
            if self.peek() in ("input", "output", "inout"):
                break
        if not ansi:
            self.take(";")

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.declaration(module)
        elif keyword == "assign":
            line = self.tokens[self.position][2]
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    right = ([right[0] if right[0] == "1'bx" else "1'b0"] * len(left) + right)[-len(left):]
                module.assigns.append((left, right, line))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword in ("parameter", "localparam"):
            while self.take() != ";":
                pass
        elif self.position < len(self.tokens) and self.tokens[self.position][0] == "identifier":
            self.instance(module)
        else:
            self.fail("unparsed statement")

    def instance(self, module):
        line = self.tokens[self.position][2]
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail("instance arrays are not read")
            self.take("(")
            connections = {}
            positional = []
            while self.peek() != ")":
                if self.peek() == ".":
                    self.take()
                    pin = display(self.name())
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                else:
                    positional.append(self.expression(module))
                if self.peek() == ",":
                    self.take()
            self.take(")")
            module.instances.append((cell, name, connections, positional, line))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = []
                while True:
                    inner += self.expression(module)
                    if self.peek() != ",":
                        break
                    self.take()
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take()
            self.take("}")
            return bits
        token = self.tokens[self.position]
        if token[0] == "number":
            self.position += 1
            return constant_bits(token[1])
        name = self.name()
        if name in module.supplies:
            return [module.supplies[name]]
        if self.peek() == "[":
            self.take()
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# Flat connectivity

class Leaf:
    def __init__(self, path, cell, parent):
        self.path = path
        self.cell = cell
        self.parent = parent
        self.pins = {}

    @property
    def name(self):
        return display(".".join(self.path))


class Design:
    def __init__(self, modules, top, leaf_modules):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.top = modules[top]
        self.modules = modules
        self.leaf_modules = leaf_modules
        self.parent = {}
        self.leaves = []
        for bit in CONSTANTS:
            self.parent[bit] = bit
        self.expand(self.top, (), {}, top)

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the root so that a tied net is recognised as one.
        if second in CONSTANTS:
            first, second = second, first
        self.parent[second] = first

    def expand(self, module, path, port_nets, module_name):
        def net(bit):
            if bit in CONSTANTS:
                return bit
            if bit in port_nets:
                return port_nets[bit]
            return "/".join(path + (bit,))

        for left, right, _ in module.assigns:
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for cell, name, connections, positional, line in module.instances:
            child = self.modules.get(cell)
            if child is not None and cell not in self.leaf_modules and child.instances + child.assigns:
                self.expand(child, path + (name,), self.bind(child, connections, positional, net, line), cell)
                continue
            if positional:
                raise NetlistError(f"line {line}: positional connections on {display(name)} ({cell})")
            leaf = Leaf(path + (name,), cell, module_name)
            for pin, bits in connections.items():
                if len(bits) == 1 and not (child and pin in child.ranges):
                    leaf.pins[pin] = net(bits[0])
                    continue
                if child is not None and pin in child.ranges:
                    pin_bits = child.bits(pin)
                else:
                    pin_bits = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"line {line}: {display(name)}.{pin} has {len(bits)} bits, "
                                       f"the port {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    leaf.pins[pin_bit] = net(bit)
            self.leaves.append(leaf)

    def bind(self, child, connections, positional, net, line):
        bound = {}
        if positional:
            connections = dict(zip(child.ports, positional))
        for pin, bits in connections.items():
            if pin not in child.directions:
                raise NetlistError(f"line {line}: {child.name} has no port {pin}")
            port_bits = child.bits(pin)
            if bits and len(bits) != len(port_bits):
                raise NetlistError(f"line {line}: {pin} of {child.name} has {len(bits)} bits connected, "
                                   f"the port {len(port_bits)}")
            for port_bit, bit in zip(port_bits, bits):
                bound[port_bit] = net(bit)
        return bound


class Connectivity:
    def __init__(self, design, cells, tile):
        self.design = design
        self.cells = cells
        self.tile = tile
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        self.unknown = set()
        tile_module = design.modules.get(tile)
        top = design.top
        for port in top.ports:
            for bit in top.bits(port):
                root = design.find(bit)
                direction = top.directions.get(port)
                if direction is None:
                    raise NetlistError(f"port {port} of {top.name} has no direction")
                self.ports[root].append((display(bit), direction))
                if direction == "input":
                    self.drivers[root].append((None, display(bit)))
        for leaf in design.leaves:
            for pin, net in leaf.pins.items():
                root = design.find(net)
                direction = self.pin_direction(leaf, pin, tile_module)
                if direction == "output":
                    self.drivers[root].append((leaf, pin))
                elif direction == "input":
                    self.loads[root].append((leaf, pin))
                else:
                    self.unknown.add(leaf.cell)

    def pin_direction(self, leaf, pin, tile_module):
        if leaf.cell == self.tile:
            base = pin.split("[")[0]
            if tile_module is not None and base in tile_module.directions:
                return tile_module.directions[base]
            return "output" if base.startswith("out_") or base == "scan_out" else "input"
        cell_type = kit_type(self.cells, leaf.cell)
        if cell_type is None:
            return None
        if pin in cell_type.outputs:
            return "output"
        if pin in cell_type.inputs:
            return "input"
        return None


def is_clamp(leaf, connectivity):
    if not CLAMP_CELL.match(leaf.cell):
        return False
    if re.split(r"[./]", leaf.name)[-1] != "u_and":
        return False
    return leaf.parent in ("fec_clamp", connectivity.design.top.name)


# Forward trace from the tile pins

def trace_forward(connectivity, net, start, offences, clamps, seen):
    design = connectivity.design
    root = design.find(net)
    if root in seen:
        return
    seen.add(root)
    if root in CONSTANTS:
        offences.append(f"{start}: tied to {root}")
        return
    for port, direction in connectivity.ports.get(root, []):
        offences.append(f"{start}: reaches the port {port} without a clamp")
    loads = connectivity.loads.get(root, [])
    if not loads and root not in connectivity.ports:
        offences.append(f"{start}: drives nothing, so no clamp")
    for leaf, pin in loads:
        # Timing repair may swap the AND's inputs, so the tile bit can arrive on either pin.
        if is_clamp(leaf, connectivity) and pin in ("A", "B"):
            clamps.append((leaf, pin))
            continue
        cell_type = kit_type(connectivity.cells, leaf.cell)
        sense = cell_type.buffer_sense() if cell_type else None
        if sense is not None:
            trace_forward(connectivity, leaf.pins[cell_type.outputs[0]], start, offences, clamps, seen)
            continue
        offences.append(f"{start}: reaches {leaf.name} ({leaf.cell} pin {pin}) without a clamp")


# Pass cones of the clamps

class Cone:
    LIMIT = 64

    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.sources = {}

    def source(self, root):
        """Sources of a net: ports, register outputs and tile pins, or None for an odd cone."""
        if root in self.sources:
            return self.sources[root]
        self.sources[root] = None
        result = self.walk(root)
        self.sources[root] = result
        return result

    def walk(self, root):
        if root in CONSTANTS:
            return frozenset()
        drivers = self.connectivity.drivers.get(root, [])
        if len(drivers) != 1:
            return None
        leaf, pin = drivers[0]
        if leaf is None:
            return frozenset([("port", pin)])
        cell_type = kit_type(self.connectivity.cells, leaf.cell)
        if cell_type is None or cell_type.sequential:
            return frozenset([("register", f"{leaf.name}.{pin}")])
        result = set()
        for input_pin in cell_type.inputs:
            inner = self.source(self.connectivity.design.find(leaf.pins.get(input_pin, "1'bz")))
            if inner is None:
                return None
            result |= inner
            if len(result) > self.LIMIT:
                return None
        return frozenset(result)

    def value(self, root, assignment, memo):
        if root in memo:
            return memo[root]
        if root in CONSTANTS:
            return {"1'b0": 0, "1'b1": 1}.get(root, 0)
        leaf, pin = self.connectivity.drivers[root][0]
        if leaf is None:
            result = assignment[("port", pin)]
        else:
            cell_type = kit_type(self.connectivity.cells, leaf.cell)
            if cell_type is None or cell_type.sequential:
                result = assignment[("register", f"{leaf.name}.{pin}")]
            else:
                values = {}
                for input_pin in cell_type.inputs:
                    values[input_pin] = self.value(self.connectivity.design.find(leaf.pins[input_pin]),
                                                   assignment, memo)
                result = evaluate_function(cell_type.functions[pin], values)
        memo[root] = result
        return result


def describe_pass(cone, root, register_pattern):
    """Checks a data clamp's pass: pass = 1 with scan_mode high, and a function of one sequencer
    register with scan_mode low. Returns (register, problem)."""
    sources = cone.source(root)
    if sources is None:
        return None, "its pass cone has several drivers or is too large to read"
    scan = ("port", "scan_mode")
    registers = [source for source in sources if source[0] == "register"]
    others = [source for source in sources if source != scan and source[0] != "register"]
    if scan not in sources or len(registers) != 1 or others:
        names = ", ".join(sorted(source[1] for source in sources)) or "constants only"
        return None, f"its pass comes from {names}"
    register = registers[0]
    if not re.search(register_pattern, register[1]):
        return register[1], f"its pass comes from {register[1]}, which is not the sequencer's clamp register"
    table = {}
    for scan_value in (0, 1):
        for state in (0, 1):
            table[scan_value, state] = cone.value(root, {scan: scan_value, register: state}, {})
    if table[1, 0] != 1 or table[1, 1] != 1:
        return register[1], "scan_mode does not open it"
    if table[0, 0] == table[0, 1]:
        return register[1], "with scan_mode low its pass does not follow the register"
    return register[1], None


def describe_scan_pass(cone, root):
    sources = cone.source(root)
    scan = ("port", "scan_mode")
    if sources != frozenset([scan]):
        names = ", ".join(sorted(source[1] for source in sources or [])) or "an unreadable cone"
        return f"its pass comes from {names}, not from scan_mode alone"
    if cone.value(root, {scan: 0}, {}) != 0 or cone.value(root, {scan: 1}, {}) != 1:
        return "its pass is not scan_mode"
    return None


def reaches_scan_out(connectivity, leaf):
    pending = [connectivity.design.find(leaf.pins.get("Y", "1'bz"))]
    seen = set()
    while pending:
        root = pending.pop()
        if root in seen:
            continue
        seen.add(root)
        for port, direction in connectivity.ports.get(root, []):
            if direction == "output" and port.startswith("scan_out"):
                return port
        for load, pin in connectivity.loads.get(root, []):
            cell_type = kit_type(connectivity.cells, load.cell)
            if cell_type and cell_type.buffer_sense() is not None:
                pending.append(connectivity.design.find(load.pins[cell_type.outputs[0]]))
    return None


def check(path, top, tile, register_pattern):
    problems = []
    modules = read_netlist(path)
    cells = read_liberty(liberty_paths())
    design = Design(modules, top, {tile})
    connectivity = Connectivity(design, cells, tile)

    tiles = [leaf for leaf in design.leaves if leaf.cell == tile]
    kit = [leaf for leaf in design.leaves if KIT_CELL.match(leaf.cell)]
    physical = [leaf for leaf in kit if PHYSICAL_CELL.match(leaf.cell)]
    unknown = sorted({leaf.cell for leaf in design.leaves if leaf.cell != tile and not KIT_CELL.match(leaf.cell)})
    unknown += sorted(cell for cell in connectivity.unknown if cell not in unknown)
    print(f"netlist {path}, top {top}: {len(design.leaves)} cells, {len(tiles)} {tile} instances, "
          f"{len(physical)} fill, decap and tap cells")
    if unknown:
        problems.append("cells or pins not in the ASAP7 libraries: " + ", ".join(unknown[:10]))
    if not tiles:
        problems.append(f"no {tile} instance in {top}")
    tile_module = modules.get(tile)
    print(f"tile pin directions from {'the netlist' if tile_module else 'the port names (out_*, scan_out)'}")

    data_clamps = {}
    scan_clamps = {}
    unclamped = 0
    for leaf in sorted(tiles, key=lambda item: item.name):
        outputs = [pin for pin in leaf.pins if connectivity.pin_direction(leaf, pin, tile_module) == "output"]
        if len(outputs) != TILE_OUTPUT_BITS:
            problems.append(f"{leaf.name} has {len(outputs)} output pins connected, expected {TILE_OUTPUT_BITS}")
        for pin in sorted(outputs):
            start = f"{leaf.name}/{pin}"
            offences = []
            clamps = []
            trace_forward(connectivity, leaf.pins[pin], start, offences, clamps, set())
            if offences:
                unclamped += 1
                problems.extend(offences)
            target = scan_clamps if pin.startswith("scan_out") else data_clamps
            for clamp, data_pin in clamps:
                target[clamp.name] = (clamp, start, "B" if data_pin == "A" else "A")
    print(f"tile outputs: {len(tiles) * TILE_OUTPUT_BITS} expected, {unclamped} not clamped; "
          f"{len(data_clamps)} data clamps and {len(scan_clamps)} scan_out clamps reached")

    # Pass nets
    cone = Cone(connectivity)
    registers = defaultdict(int)
    for name, (clamp, start, pass_pin) in sorted(data_clamps.items()):
        register, problem = describe_pass(cone, design.find(clamp.pins.get(pass_pin, "1'bz")), register_pattern)
        if problem:
            problems.append(f"{start}: clamp {name} is wrong, {problem}")
        elif register:
            registers[register] += 1
    for register, count in sorted(registers.items()):
        print(f"data clamps opened by {register} or scan_mode: {count}")

    chain_gates = [leaf for leaf in design.leaves
                   if is_clamp(leaf, connectivity) and leaf.name not in data_clamps and leaf.name not in scan_clamps
                   and reaches_scan_out(connectivity, leaf)]
    scan_good = 0
    scan_passes = [(clamp, pass_pin) for clamp, _, pass_pin in scan_clamps.values()]
    for clamp, pass_pin in scan_passes + [(gate, "B") for gate in chain_gates]:
        problem = describe_scan_pass(cone, design.find(clamp.pins.get(pass_pin, "1'bz")))
        if problem:
            problems.append(f"scan_out clamp {clamp.name}: {problem}")
        else:
            scan_good += 1
    print(f"scan_out clamps opened by scan_mode alone: {scan_good} of {len(scan_clamps) + len(chain_gates)} "
          f"({len(scan_clamps)} on tile chains, {len(chain_gates)} on top chains)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--tile", default="fec_tile")
    parser.add_argument("--clamp-register", default=r"^u_seq[./]\S*clamp",
                        help="pattern of the sequencer's clamp register output")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        problems = check(args.netlist, args.top, args.tile, args.clamp_register)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        print("check_clamps: FAIL (the netlist could not be read)")
        return 1
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_clamps: FAIL ({len(problems)} problem{'' if len(problems) == 1 else 's'})")
        return 1
    print("check_clamps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
