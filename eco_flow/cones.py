#!/usr/bin/env python3
"""Functional ECO patch from a new synthesis onto the routed netlist of release 1.0.

The Makefile runs this script for $(ECO1)/eco1.patch. Its inputs are:
  --old        flat netlist of the final database ($(BUILD)/final.v)
  --old-synth  synthesised netlist of the release ($(BUILD)/synth.v)
  --new        synthesised netlist with the change ($(ECO1)/synth.v)
  --liberty    Liberty files, which give the cell functions and flop next states
  --hold       input ports held constant in both netlists (scan_en=0, test_mode=0)
  --dont-use   cells that the mapped difference logic may not use
  --prefix     start of the names of added cells and nets (eco1_)
The synthesised netlist of the release is only compared as text with the new
one, with attributes removed, to find the modules that differ. The patch goes
to --out as net, cell, pin and remove lines. Beside it go <out>.proofs.smt2,
which holds the z3 queries that the patch and the self-check rest on (each
expected unsat), and <out>.report.txt. Work files of z3 and ABC go to a
temporary folder unless --scratch names one.

Registers are paired by instance name, and a register output is one free
variable shared by both netlists. Endpoints (flop D functions, asynchronous
pins, inputs of clock gates, macros and latches, and output ports other than
scan_out) are paired by name too. A clock gate copy in the old netlist
(suffix _copyN) is paired with its original in the new one. Combinational nets
are paired by logic instead, because the new synthesis does not reproduce the
release gate for gate. Both netlists are simulated with 8192 random patterns,
and each new gate in the cone of a suspect endpoint is matched to an old net
of equal or complemented signature, ranked by name and by structure.

Each match is proved with z3 on a miter of the new net against the old net.
Proved new nets are cut points, and the old side is first expanded for 400
gates and then over its full cone. Input ports and register outputs are free,
and held ports are constants, so the proofs cover functional mode only. An
endpoint counts as changed when its signatures differ, or when it reaches a
module that differs and z3 finds an input that tells the netlists apart.

For each changed endpoint, the one input pin that sets it in functional mode
is rewired. Up to two builds are tried and the smaller is kept: a copy of the
new cone down to the proved cut points, or the old pin net combined through
one AND, OR or XOR gate with a difference signal from runeco in ABC
(yosys-abc). Old combinational cells left without loads are removed. The
patch is then applied in memory, all endpoint pairs must agree in simulation,
and z3 must prove each changed endpoint equal to the new netlist.

The script stops with "cones: FAILED" and exit code 1, writing no patch, when:
  - a register or endpoint of the new netlist has no partner in the old one
  - a net with loads is undriven, or a combinational loop is found
  - an endpoint differs in simulation outside the modules that differ
  - z3 answers unknown or runs past its time limit on a query
  - more than --max-changed (40) endpoints change, or a changed endpoint is an
    output port or is not set by a single pin in functional mode
  - runeco finds no verified patch, or the difference logic disagrees with the
    new netlist in simulation
  - the self-check fails in simulation or in z3
"""
import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import deque
from concurrent.futures import ThreadPoolExecutor


class EcoError(Exception):
    pass


# BOOLEAN EXPRESSIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])\b|(.))")


def parse_function(text):
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise EcoError("unbalanced parenthesis in '%s'" % text)
        elif kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise EcoError("cannot parse function '%s'" % text)
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                terms.append(primary())
            elif kind == "var" or (kind == "op" and value in "!(") or kind == "const":
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == ("op", "^"):
            take()
            terms.append(conjunction())
        node = terms[0]
        for term in terms[1:]:
            node = ("xor", node, term)
        return node

    def disjunction():
        terms = [exclusive()]
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    node = disjunction()
    if position != len(tokens):
        raise EcoError("trailing text in function '%s'" % text)
    return node


def variables_of(node, found=None):
    if found is None:
        found = set()
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables_of(child, found)
    return found


def substitute(node, mapping):
    if node[0] == "var":
        return mapping.get(node[1], node)
    if node[0] == "const":
        return node
    return (node[0],) + tuple(substitute(child, mapping) for child in node[1:])


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    if kind == "and":
        result = mask
        for child in node[1:]:
            result &= evaluate(child, values, mask)
        return result
    if kind == "or":
        result = 0
        for child in node[1:]:
            result |= evaluate(child, values, mask)
        return result
    return evaluate(node[1], values, mask) ^ evaluate(node[2], values, mask)


def python_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return "(m ^ %s)" % python_source(node[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_source(child, names) for child in node[1:]) + ")"


def smt_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_source(node[1], names)
    return "(%s %s)" % (kind, " ".join(smt_source(child, names) for child in node[1:]))


def truth_table(node, variables):
    table = 0
    for row in range(1 << len(variables)):
        values = {name: (row >> index) & 1 for index, name in enumerate(variables)}
        if evaluate(node, values, 1):
            table |= 1 << row
    return table


# LIBERTY

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}             # pin bit -> direction
        self.functions = {}        # output pin -> expression
        self.clock_pins = set()
        self.ff = None             # (state, state_inverse, attributes)
        self.latch = False
        self.statetable = False
        self.icg = None
        self.bus_types = {}
        self.kind = None
        self.state_polarity = None


LIBERTY_PIECE = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]|[^{};"]+', re.S)
LIBERTY_HEADER = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", re.S)
LIBERTY_ATTRIBUTE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*?)\s*$", re.S)


def read_liberty(path, cells, types):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    statement = []
    cell = None

    def attributes_from(lines):
        for line in lines:
            match = LIBERTY_ATTRIBUTE.match(line)
            if match and stack:
                stack[-1][2][match.group(1)] = match.group(2).strip('"')

    for piece in LIBERTY_PIECE.findall(text):
        if piece not in "{};":
            statement.append(piece)
            continue
        # Some libraries end an attribute with a newline instead of a semicolon.
        lines = [line for line in "".join(statement).split("\n") if line.strip()]
        statement = []
        if piece == ";":
            attributes_from(lines)
            continue
        if piece == "{":
            header = LIBERTY_HEADER.match(lines[-1]) if lines else None
            if not header:
                raise EcoError("%s: unparsed group header" % path)
            attributes_from(lines[:-1])
            kind, arguments = header.group(1), header.group(2).strip().strip('"')
            stack.append([kind, arguments, {}])
            if kind == "cell" and len(stack) == 2:
                cell = LibertyCell(arguments)
            continue
        attributes_from(lines)
        if not stack:
            raise EcoError("%s: unbalanced braces" % path)
        kind, arguments, attributes = stack.pop()
        depth = len(stack)
        if kind == "type" and depth == 1:
            types[arguments] = attributes
        elif kind == "cell" and depth == 1:
            if "clock_gating_integrated_cell" in attributes:
                cell.icg = attributes["clock_gating_integrated_cell"]
            if cell.name in cells:
                raise EcoError("cell %s defined twice" % cell.name)
            cells[cell.name] = cell
            cell = None
        elif cell is not None and kind in ("pin", "bus") and depth in (2, 3):
            add_liberty_pin(cell, kind, arguments, attributes, stack, types)
        elif cell is not None and kind == "ff" and depth == 2:
            names = [name.strip() for name in arguments.split(",")]
            cell.ff = (names[0], names[1], attributes)
        elif cell is not None and kind == "latch" and depth == 2:
            cell.latch = True
        elif cell is not None and kind == "statetable" and depth == 2:
            cell.statetable = True
    if stack:
        raise EcoError("%s: unterminated group %s" % (path, stack[-1][0]))


def add_liberty_pin(cell, kind, arguments, attributes, stack, types):
    direction = attributes.get("direction")
    if kind == "pin" and len(stack) == 3:
        parent = stack[-1]
        if parent[0] != "bus":
            return
        direction = direction or parent[2].get("direction")
    for name in [name.strip() for name in arguments.split(",")]:
        if kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise EcoError("cell %s bus %s has no known bus_type" % (cell.name, name))
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            cell.bus_types[name] = (first, last)
            step = 1 if last >= first else -1
            for index in range(first, last + step, step):
                cell.pins["%s[%d]" % (name, index)] = direction
            continue
        if direction is None:
            raise EcoError("cell %s pin %s has no direction" % (cell.name, name))
        cell.pins[name] = direction
        if attributes.get("clock") == "true":
            cell.clock_pins.add(name)
        if direction == "output" and "function" in attributes:
            cell.functions[name] = parse_function(attributes["function"])


def classify_cells(cells):
    for cell in cells.values():
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.ff is not None:
            if cell.latch or cell.statetable:
                raise EcoError("cell %s mixes ff and latch groups" % cell.name)
            cell.kind = "flop"
            state, inverse, attributes = cell.ff
            if "next_state" not in attributes or "clocked_on" not in attributes:
                raise EcoError("cell %s ff group lacks next_state or clocked_on" % cell.name)
            cell.next_state = parse_function(attributes["next_state"])
            cell.async_pins = [attributes[key] for key in ("clear", "preset") if key in attributes]
            if "D" not in cell.pins:
                raise EcoError("flop %s has no D pin" % cell.name)
            # State polarity: +1 when the ff variable equals the captured D value.
            others = sorted(variables_of(cell.next_state) - {"D"})
            positive = negative = True
            for row in range(1 << len(others)):
                values = {name: (row >> index) & 1 for index, name in enumerate(others)}
                low = evaluate(cell.next_state, dict(values, D=0), 1)
                high = evaluate(cell.next_state, dict(values, D=1), 1)
                positive &= low <= high
                negative &= low >= high
            if positive == negative:
                raise EcoError("flop %s next_state is not unate in D" % cell.name)
            cell.state_polarity = 1 if positive else -1
            for pin in outputs:
                if pin not in cell.functions:
                    raise EcoError("flop %s output %s has no function" % (cell.name, pin))
        elif cell.icg is not None:
            cell.kind = "icg"
        elif cell.latch or cell.statetable:
            cell.kind = "latch"
        elif outputs and all(pin in cell.functions for pin in outputs):
            cell.kind = "comb"
        elif outputs:
            cell.kind = "macro"
        else:
            cell.kind = "physical"


def load_liberty(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells, {})
    classify_cells(cells)
    return cells


# VERILOG

VERILOG_TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}      # port -> direction
        self.ranges = {}          # net -> (msb, lsb) or None
        self.instances = []       # (master, name, {pin: expression})


def tokenize_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            raise EcoError("%s: unexpected character %r" % (path, match.group()))
        value = match.group(kind)
        tokens.append(("name" if kind == "escaped" else kind, value))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise EcoError("unknown bits in constant %s" % text)
    number = int(digits, base)
    width = int(width) if width else 32
    return [("const", (number >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_verilog(path):
    tokens = tokenize_verilog(path)
    modules = {}
    position = 0

    def fail(message):
        context = " ".join(value for _, value in tokens[position:position + 8])
        raise EcoError("%s: %s near '%s'" % (path, message, context))

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail("expected %s" % (value or kind))
        position += 1
        return token[1]

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def range_spec():
        take("punct", "[")
        msb = int(take("number"))
        take("punct", ":")
        lsb = int(take("number"))
        take("punct", "]")
        return msb, lsb

    def expression():
        # Bits of a connection, most significant first.
        kind, value = peek()
        if kind == "punct" and value == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ("punct", ","):
                    take()
                    continue
                take("punct", "}")
                return bits
        if kind == "constant":
            take()
            return constant_bits(value)
        if kind == "name":
            take()
            if peek() == ("punct", "["):
                take()
                high = int(take("number"))
                if peek() == ("punct", ":"):
                    take()
                    low = int(take("number"))
                    take("punct", "]")
                    step = -1 if high >= low else 1
                    return [("bit", value, index) for index in range(high, low + step, step)]
                take("punct", "]")
                return [("bit", value, high)]
            return [("whole", value)]
        fail("unsupported connection expression")

    while position < len(tokens):
        take("name", "module")
        module = Module(take("name"))
        if peek() == ("punct", "("):
            take()
            while peek() != ("punct", ")"):
                module.ports.append(take("name"))
                if peek() == ("punct", ","):
                    take()
            take()
        take("punct", ";")
        while True:
            kind, value = peek()
            if kind == "name" and value == "endmodule":
                take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire", "reg"):
                take()
                if peek() == ("name", "signed"):
                    take()
                width = range_spec() if peek() == ("punct", "[") else None
                while True:
                    name = take("name")
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if width is not None or name not in module.ranges:
                        module.ranges[name] = width
                    if peek() == ("punct", ","):
                        take()
                        continue
                    take("punct", ";")
                    break
                continue
            if kind == "name" and value == "assign":
                fail("assign statements are not supported")
            master = take("name")
            name = take("name")
            take("punct", "(")
            connections = {}
            while peek() != ("punct", ")"):
                take("punct", ".")
                pin = take("name")
                take("punct", "(")
                connections[pin] = [] if peek() == ("punct", ")") else expression()
                take("punct", ")")
                if peek() == ("punct", ","):
                    take()
            take()
            take("punct", ";")
            module.instances.append((master, name, connections))
        if module.name in modules:
            raise EcoError("%s: module %s defined twice" % (path, module.name))
        modules[module.name] = module
    return modules


def module_bodies(path):
    # Module text with attributes and layout removed, for comparing two synthesis runs.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    bodies = {}
    for match in re.finditer(r"^module\s+(\S+)(.*?)^endmodule", text, re.S | re.M):
        bodies[match.group(1).lstrip("\\")] = " ".join(match.group(2).split())
    return bodies


# NETLISTS

class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}           # instance -> master
        self.pins = {}            # instance -> {pin bit: net}
        self.module_of = {}       # instance -> defining module
        self.inputs = []          # input port bits
        self.outputs = []         # output port bits
        self.nets = set()


def expand_bits(bits, ranges, where):
    result = []
    for bit in bits:
        if bit[0] == "const":
            result.append(bit)
        elif bit[0] == "bit":
            result.append(("net", "%s[%d]" % (bit[1], bit[2])))
        else:
            width = ranges.get(bit[1], "undeclared")
            if width == "undeclared":
                raise EcoError("%s: net %s is not declared" % (where, bit[1]))
            if width is None:
                result.append(("net", bit[1]))
            else:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(("net", "%s[%d]" % (bit[1], index)) for index in range(high, low + step, step))
    return result


def pin_bits(pin, width):
    if width is None:
        return [pin]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (pin, index) for index in range(high, low + step, step)]


def check_name_clashes(module):
    # An escaped scalar such as \a[3] would otherwise merge with bit 3 of bus a.
    scalars = {name for name, width in module.ranges.items() if width is None}
    for name, width in module.ranges.items():
        if width is not None:
            clash = scalars & set(pin_bits(name, width))
            if clash:
                raise EcoError("module %s: escaped name %s clashes with a bus bit" % (module.name, sorted(clash)[0]))


def flatten(modules, top, library, label):
    netlist = Netlist(label)
    if top not in modules:
        raise EcoError("%s: top module %s not found" % (label, top))
    top_module = modules[top]
    for port in top_module.ports:
        bits = pin_bits(port, top_module.ranges.get(port))
        direction = top_module.directions.get(port)
        if direction == "input":
            netlist.inputs.extend(bits)
        elif direction == "output":
            netlist.outputs.extend(bits)
        else:
            raise EcoError("%s: port %s has direction %s" % (label, port, direction))
    stack = [(top, "", {})]
    while stack:
        name, path, port_nets = stack.pop()
        module = modules[name]
        check_name_clashes(module)
        where = "%s module %s" % (label, name)

        def resolve(bit):
            if bit[0] == "const":
                return "<const%d>" % bit[1]
            return port_nets.get(bit[1], path + bit[1])

        for master, instance, connections in module.instances:
            full = path + instance
            if master in modules:
                child = modules[master]
                child_ports = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise EcoError("%s: %s has no port %s" % (where, master, pin))
                    names = pin_bits(pin, child.ranges.get(pin))
                    nets = [resolve(bit) for bit in expand_bits(bits, module.ranges, where)]
                    if len(nets) != len(names):
                        raise EcoError("%s: width mismatch on %s.%s" % (where, instance, pin))
                    child_ports.update(zip(names, nets))
                stack.append((master, full + "/", child_ports))
                continue
            cell = library.get(master)
            if cell is None:
                if connections:
                    raise EcoError("%s: cell %s has no Liberty model" % (where, master))
                netlist.cells[full] = master
                netlist.pins[full] = {}
                netlist.module_of[full] = name
                continue
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                width = cell.bus_types.get(pin)
                names = pin_bits(pin, width)
                nets = [resolve(bit) for bit in expand_bits(bits, module.ranges, where)]
                if len(nets) != len(names):
                    raise EcoError("%s: width mismatch on %s.%s" % (where, instance, pin))
                for pin_name, net in zip(names, nets):
                    if pin_name not in cell.pins:
                        raise EcoError("%s: %s has no pin %s" % (where, master, pin_name))
                    pins[pin_name] = net
            if full in netlist.cells:
                raise EcoError("%s: instance %s appears twice" % (label, full))
            netlist.cells[full] = master
            netlist.pins[full] = pins
            netlist.module_of[full] = name
    for pins in netlist.pins.values():
        netlist.nets.update(pins.values())
    netlist.nets.update(netlist.inputs)
    netlist.nets.update(netlist.outputs)
    return netlist


def read_netlist(path, library, label, top=None):
    modules = parse_verilog(path)
    if top is None:
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise EcoError("%s: cannot tell the top module from %s" % (path, tops))
        top = tops[0]
    return flatten(modules, top, library, label)


# FUNCTIONAL MODEL

COPY_SUFFIX = re.compile(r"_copy\d+$")


class Model:
    def __init__(self, netlist, library, holds, scan_ports):
        self.netlist = netlist
        self.library = library
        self.label = netlist.label
        self.driver = {}
        self.loads = {net: [] for net in netlist.nets}
        self.defs = {}
        self.endpoints = {}       # name -> (kind, instance, pseudo net)
        self.undriven = []
        for instance, pins in netlist.pins.items():
            cell = library.get(netlist.cells[instance])
            for pin, net in pins.items():
                direction = cell.pins[pin]
                if direction == "output":
                    if net in self.driver:
                        raise EcoError("%s: net %s has two drivers" % (self.label, net))
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                else:
                    raise EcoError("%s: %s pin %s is %s" % (self.label, instance, pin, direction))
        for port in netlist.inputs:
            if port in self.driver:
                raise EcoError("%s: input port %s is also driven by a cell" % (self.label, port))
            self.driver[port] = ("<port>", port)
        for port in netlist.outputs:
            self.loads[port].append(("<port>", port))
        self.build_defs(holds)
        self.build_endpoints(scan_ports)

    def build_defs(self, holds):
        library, netlist = self.library, self.netlist
        for net in sorted(self.netlist.nets):
            if net.startswith("<const"):
                self.defs[net] = ("const", int(net[6]))
                continue
            source = self.driver.get(net)
            if source is None:
                if self.loads[net]:
                    self.undriven.append(net)
                self.defs[net] = ("pi", "undriven:%s:%s" % (self.label, net))
                continue
            instance, pin = source
            if instance == "<port>":
                base = pin.split("[")[0]
                if base in holds:
                    self.defs[net] = ("const", holds[base])
                else:
                    self.defs[net] = ("pi", "port:" + pin)
                continue
            cell = library[netlist.cells[instance]]
            if cell.kind == "comb":
                fanins = {}
                for name in sorted(variables_of(cell.functions[pin])):
                    fanins[name] = self.input_net(instance, name)
                self.defs[net] = ("gate", instance, pin, cell.functions[pin], fanins)
            elif cell.kind == "flop":
                state, inverse, _ = cell.ff
                value = ("var", "S")
                if cell.state_polarity < 0:
                    mapping = {state: ("not", value), inverse: value}
                else:
                    mapping = {state: value, inverse: ("not", value)}
                function = substitute(cell.functions[pin], mapping)
                stray = variables_of(function) - {"S"}
                if stray:
                    raise EcoError("%s: %s output %s depends on %s" % (self.label, instance, pin, sorted(stray)))
                state_net = "@state:" + instance
                self.defs[state_net] = ("pi", "state:" + instance)
                self.defs[net] = ("gate", instance, pin, function, {"S": state_net})
            else:
                self.defs[net] = ("pi", "out:%s/%s" % (instance, pin))

    def input_net(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        if net is None:
            net = "<open>%s/%s" % (instance, pin)
            if net not in self.defs:
                self.defs[net] = ("pi", "undriven:%s:%s" % (self.label, net))
                self.undriven.append(net)
        return net

    def build_endpoints(self, scan_ports):
        library, netlist = self.library, self.netlist
        self.scan_ports = []
        for instance in sorted(netlist.cells):
            cell = library.get(netlist.cells[instance])
            if cell is None:
                continue
            if cell.kind == "flop":
                if cell.async_pins:
                    for pin in sorted(set().union(*(variables_of(parse_function(text)) for text in cell.async_pins))):
                        self.add_endpoint("%s/%s" % (instance, pin), "async", instance, ("var", pin))
                function = cell.next_state if cell.state_polarity > 0 else ("not", cell.next_state)
                self.add_endpoint(instance, "flop", instance, function)
            elif cell.kind in ("icg", "macro", "latch"):
                for pin in sorted(cell.pins):
                    if cell.pins[pin] == "input" and not (cell.kind == "icg" and pin in cell.clock_pins):
                        self.add_endpoint("%s/%s" % (instance, pin), cell.kind, instance, ("var", pin))
        for port in netlist.outputs:
            if port.split("[")[0] in scan_ports:
                self.scan_ports.append(port)
                continue
            pseudo = "@end:" + port
            self.defs[pseudo] = ("gate", "<port>", port, ("var", "P"), {"P": port})
            self.endpoints[port] = ("port", None, pseudo)

    def add_endpoint(self, name, kind, instance, function):
        fanins = {pin: self.input_net(instance, pin) for pin in sorted(variables_of(function))}
        pseudo = "@end:" + name
        self.defs[pseudo] = ("gate", instance, None, function, fanins)
        self.endpoints[name] = (kind, instance, pseudo)

    def fanin_nets(self, net):
        definition = self.defs[net]
        if definition[0] != "gate":
            return ()
        return definition[4].values()

    def topological(self, roots=None):
        order, state = [], {}
        for root in (sorted(self.defs) if roots is None else roots):
            if root in state:
                continue
            stack = [(root, iter(self.fanin_nets(root)))]
            state[root] = 1
            while stack:
                net, children = stack[-1]
                for child in children:
                    mark = state.get(child)
                    if mark is None:
                        state[child] = 1
                        stack.append((child, iter(self.fanin_nets(child))))
                        break
                    if mark == 1:
                        raise EcoError("%s: combinational loop through %s" % (self.label, child))
                else:
                    stack.pop()
                    state[net] = 2
                    order.append(net)
        return order


# RANDOM SIMULATION

class Simulator:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}
        self.inputs = {}

    def input_value(self, key):
        value = self.inputs.get(key)
        if value is None:
            value = random.Random("%d:%s" % (self.seed, key)).getrandbits(self.width)
            self.inputs[key] = value
        return value

    def function(self, node):
        entry = self.compiled.get(node)
        if entry is None:
            names = sorted(variables_of(node))
            arguments = {name: "a%d" % index for index, name in enumerate(names)}
            source = "lambda m%s: %s" % ("".join(", " + arguments[name] for name in names), python_source(node, arguments))
            entry = (names, eval(source))
            self.compiled[node] = entry
        return entry

    def run(self, model, order=None):
        values = {}
        mask = self.mask
        for net in (order if order is not None else model.topological()):
            definition = model.defs[net]
            kind = definition[0]
            if kind == "gate":
                names, function = self.function(definition[3])
                fanins = definition[4]
                values[net] = function(mask, *[values[fanins[name]] for name in names])
            elif kind == "pi":
                values[net] = self.input_value(definition[1])
            else:
                values[net] = mask if definition[1] else 0
        return values


# Z3 QUERIES

class Query:
    def __init__(self, tag, text, leaves):
        self.tag = tag
        self.text = text
        self.leaves = leaves      # new nets taken as equal to their old match
        self.result = None


class Z3Runner:
    def __init__(self, binary, threads, timeout, scratch):
        self.binary = binary
        self.threads = threads
        self.timeout = timeout
        self.scratch = scratch
        self.calls = 0
        self.seconds = 0.0
        self.batches = 0

    def run(self, queries):
        if not queries:
            return
        start = time.time()
        chunks = [queries[index::self.threads] for index in range(self.threads)]
        chunks = [chunk for chunk in chunks if chunk]
        self.batches += 1
        with ThreadPoolExecutor(max_workers=len(chunks)) as pool:
            list(pool.map(self.run_chunk, enumerate(chunks)))
        self.calls += len(queries)
        self.seconds += time.time() - start

    def run_chunk(self, item):
        index, chunk = item
        path = os.path.join(self.scratch, "batch%d_%d.smt2" % (self.batches, index))
        with open(path, "w") as handle:
            for query in chunk:
                handle.write(query.text)
                handle.write("(check-sat)\n(echo \"@%s\")\n(reset)\n" % query.tag)
        # Hard limit per process, on top of the per-query limit.
        limit = self.timeout * (len(chunk) + 1)
        try:
            done = subprocess.run([self.binary, "-smt2", "parallel.enable=false", "-t:%d" % (self.timeout * 1000), path],
                                  capture_output=True, text=True, timeout=limit)
        except subprocess.TimeoutExpired:
            raise EcoError("z3 exceeded %d s on %s" % (limit, path))
        answers, position = [], 0
        for line in done.stdout.splitlines():
            line = line.strip()
            if line in ("sat", "unsat", "unknown"):
                answers.append(line)
            elif line.startswith("@"):
                if position >= len(chunk) or line[1:] != chunk[position].tag or len(answers) != 1:
                    raise EcoError("z3 output out of step at query %s in %s" % (line[1:], path))
                chunk[position].result = answers.pop()
                position += 1
            elif line:
                raise EcoError("z3 reported '%s' on %s" % (line, path))
        if position != len(chunk):
            raise EcoError("z3 stopped after %d of %d queries on %s (exit %d): %s"
                           % (position, len(chunk), path, done.returncode, done.stderr.strip()[:200]))
        os.remove(path)


# EQUIVALENCE

class Prover:
    def __init__(self, old, new, runner, local_limit, prefix="q", given=()):
        self.old = old
        self.new = new
        self.runner = runner
        self.local_limit = local_limit
        self.prefix = prefix
        self.given = set(given)   # new nets that are old nets of the same name
        self.names = {}
        self.count = 0

    def symbol(self, side, net):
        key = (side, net)
        name = self.names.get(key)
        if name is None:
            name = "%s%d" % (side, len(self.names))
            self.names[key] = name
        return name

    def pi_symbol(self, key):
        return self.symbol("p", key)

    def expand(self, model, side, roots, stop, limit, lines, defined, leaf_terms=None):
        # Definitions of the cone of roots, cut at stop nets and after limit gates.
        queue = deque(roots)
        expanded = 0
        order = []
        seen = set(queue)
        while queue:
            net = queue.popleft()
            if net in stop and net not in roots:
                continue
            definition = model.defs[net]
            if definition[0] == "gate":
                if limit is not None and expanded >= limit:
                    continue
                expanded += 1
                order.append(net)
                for child in definition[4].values():
                    if child not in seen:
                        seen.add(child)
                        queue.append(child)
        expanded_set = set(order)

        def term(net):
            if leaf_terms is not None and net in leaf_terms and net not in roots:
                return leaf_terms[net]
            definition = model.defs[net]
            if definition[0] == "const":
                return "true" if definition[1] else "false"
            if definition[0] == "pi":
                symbol = self.pi_symbol(definition[1])
                if symbol not in defined:
                    defined.add(symbol)
                    lines.append("(declare-const %s Bool)" % symbol)
                return symbol
            symbol = self.symbol(side, net)
            if net not in expanded_set and symbol not in defined:
                defined.add(symbol)
                lines.append("(declare-const %s Bool)" % symbol)
            return symbol

        # Emit in dependency order.
        state = {}
        for start in order:
            if start in state:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) == 2:
                    stack.pop()
                    continue
                children = [child for child in model.defs[net][4].values()
                            if child in expanded_set and state.get(child) != 2
                            and not (leaf_terms is not None and child in leaf_terms)]
                if state.get(net) is None and children:
                    state[net] = 1
                    stack.extend(children)
                    continue
                stack.pop()
                if state.get(net) == 2:
                    continue
                state[net] = 2
                definition = model.defs[net]
                names = {var: term(child) for var, child in definition[4].items()}
                symbol = self.symbol(side, net)
                defined.add(symbol)
                lines.append("(define-fun %s () Bool %s)" % (symbol, smt_source(definition[3], names)))
        return {net: term(net) for net in roots}

    def query(self, new_root, old_root, polarity, matches, exact=False, extra=None, relation="xor", new_sign=1):
        # Miter of a new net against an old net or constant; matched new nets are cut points.
        # With extra = (operator, side, net, sign) the old side becomes operator(old, net).
        # The relation "new-only" asks for new and not old, "old-only" for old and not new.
        lines, defined = [], set()
        leaves = set()
        leaf_terms = {}
        old_stop = set()
        bound = {}
        new_roots = [new_root] + ([extra[2]] if extra and extra[1] == "new" else [])
        queue, seen = list(new_roots), set(new_roots)
        while queue:
            net = queue.pop()
            if net not in new_roots and (net in self.given or net in matches):
                if net in self.given:
                    bound[net] = (("net", net), 1)
                else:
                    leaves.add(net)
                    bound[net] = matches[net]
                target, sign = bound[net]
                if target[0] == "const":
                    leaf_terms[net] = "true" if target[1] ^ (sign < 0) else "false"
                else:
                    old_stop.add(target[1])
                continue
            for child in self.new.fanin_nets(net):
                if child not in seen:
                    seen.add(child)
                    queue.append(child)
        old_roots = old_stop | ({old_root[1]} if old_root[0] == "net" else set())
        if extra and extra[1] == "old":
            old_roots.add(extra[2])
        old_terms = self.expand(self.old, "o", sorted(old_roots), set(), None if exact else self.local_limit,
                                lines, defined)
        for net, (target, sign) in bound.items():
            if target[0] == "net":
                value = old_terms[target[1]]
                leaf_terms[net] = value if sign > 0 else "(not %s)" % value
        new_terms = self.expand(self.new, "n", new_roots, set(bound), None, lines, defined, leaf_terms)
        new_term = new_terms[new_root]
        if new_sign < 0:
            new_term = "(not %s)" % new_term
        if old_root[0] == "const":
            old_term = "true" if old_root[1] else "false"
        else:
            old_term = old_terms[old_root[1]]
        if polarity < 0:
            old_term = "(not %s)" % old_term
        if extra:
            operand = (new_terms if extra[1] == "new" else old_terms)[extra[2]]
            if extra[3] < 0:
                operand = "(not %s)" % operand
            old_term = "(%s %s %s)" % (extra[0], old_term, operand)
        if relation == "new-only":
            lines.append("(assert (and %s (not %s)))\n" % (new_term, old_term))
        elif relation == "old-only":
            lines.append("(assert (and %s (not %s)))\n" % (old_term, new_term))
        else:
            lines.append("(assert (xor %s %s))\n" % (new_term, old_term))
        self.count += 1
        return Query("%s%d" % (self.prefix, self.count), "\n".join(lines), leaves)


# CANDIDATE CUT POINTS

def hierarchy(instance):
    return instance.rsplit("/", 1)[0] if "/" in instance else ""


class OldIndex:
    def __init__(self, model, values, mask):
        self.model = model
        self.mask = mask
        self.values = values
        self.clock_nets = clock_nets(model)
        self.by_signature = {}
        self.root = {}
        self.eligible = set()
        self.fanout = {}
        for net in sorted(model.defs):
            if net.startswith("@") or net.startswith("<") or net in self.clock_nets:
                continue
            definition = model.defs[net]
            if definition[0] == "const" or (definition[0] == "pi" and definition[1].startswith("undriven:")):
                continue
            self.eligible.add(net)
            self.by_signature.setdefault(values[net], []).append(net)
        for net in sorted(self.eligible):
            definition = model.defs[net]
            if definition[0] == "gate":
                for child in definition[4].values():
                    self.fanout.setdefault(self.origin(child)[0], []).append(net)

    def origin(self, net):
        # Start of a chain of buffers and inverters, with its polarity.
        cached = self.root.get(net)
        if cached is not None:
            return cached
        sign, current, steps = 1, net, 0
        while steps < 64:
            definition = self.model.defs.get(current)
            if definition is None or definition[0] != "gate" or len(definition[4]) != 1 or definition[2] is None:
                break
            function = definition[3]
            if function[0] == "var":
                pass
            elif function[0] == "not" and function[1][0] == "var":
                sign = -sign
            else:
                break
            current = next(iter(definition[4].values()))
            steps += 1
        self.root[net] = (current, sign)
        return current, sign

    def functional_loads(self, net):
        return any(instance == "<port>" or pin not in ("SE", "SI")
                   for instance, pin in self.model.loads.get(net, ()))


def clock_nets(model):
    nets = set()
    work = []
    for instance, pins in model.netlist.pins.items():
        cell = model.library.get(model.netlist.cells[instance])
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.clock_pins:
                work.append(net)
    while work:
        net = work.pop()
        if net in nets:
            continue
        nets.add(net)
        definition = model.defs.get(net)
        if definition and definition[0] == "gate" and definition[2] is not None and len(definition[4]) == 1:
            work.extend(definition[4].values())
    return nets


def rank_candidates(index, new_model, net, new_values, matches, limit=3, scan=32):
    value = new_values[net]
    complement = index.mask ^ value
    definition = new_model.defs[net]
    instance = definition[1] if definition[0] == "gate" else ""
    place = hierarchy(instance)
    fanin_origins = set()
    if definition[0] == "gate":
        for child in definition[4].values():
            match = matches.get(child)
            if match and match[0][0] == "net":
                fanin_origins.add(index.origin(match[0][1])[0])
    pool = {}

    def consider(old):
        if old in index.eligible and old not in pool:
            if index.values[old] == value:
                pool[old] = 1
            elif index.values[old] == complement:
                pool[old] = -1

    consider(net)
    for origin in sorted(fanin_origins):
        for old in index.fanout.get(origin, ()):
            consider(old)
    for key in (value, complement):
        for old in index.by_signature.get(key, ())[:scan]:
            consider(old)
    constant = value == 0 or value == index.mask
    scored = []
    for old, sign in pool.items():
        old_definition = index.model.defs[old]
        structure = 0
        if old_definition[0] == "gate" and fanin_origins:
            origins = {index.origin(child)[0] for child in old_definition[4].values()}
            structure = len(origins & fanin_origins)
        driver = old_definition[1] if old_definition[0] == "gate" else ""
        comb = old_definition[0] == "gate" and index.model.library[index.model.netlist.cells[driver]].kind == "comb"
        known = old == net or structure > 0
        if constant and not known:
            continue
        score = (known, old == net, structure, hierarchy(driver) == place and comb, comb,
                 index.functional_loads(old), sign > 0)
        scored.append((tuple(-int(item) for item in score), old, sign))
    scored.sort()
    ranked = [(("net", old), sign) for _, old, sign in scored]
    if constant:
        ranked.append((("const", 1 if value else 0), 1))
    return ranked[:limit]


def sweep(prover, index, new_model, new_values, targets, log):
    candidates, position = {}, {}
    # Given nets rank their fanout like proved cut points, but need no proof.
    matches = {net: (("net", net), 1) for net in sorted(prover.given)}
    for net in targets:
        ranked = rank_candidates(index, new_model, net, new_values, matches)
        candidates[net] = ranked
        position[net] = 0
        if ranked:
            matches[net] = ranked[0]
    pending = [net for net in targets if net in matches]
    proved, users = {}, {}
    rounds = 0
    while pending:
        rounds += 1
        queries = []
        for net in pending:
            target, sign = matches[net]
            query = prover.query(net, target, sign, matches)
            query.net = net
            queries.append(query)
        prover.runner.run(queries)
        changed, requeue = [], set()
        for query in queries:
            net = query.net
            if query.result == "unsat":
                proved[net] = query
                for leaf in query.leaves:
                    users.setdefault(leaf, set()).add(net)
            elif query.result == "sat":
                position[net] += 1
                if position[net] < len(candidates[net]):
                    matches[net] = candidates[net][position[net]]
                    requeue.add(net)
                else:
                    del matches[net]
                changed.append(net)
            else:
                raise EcoError("z3 gave '%s' for cut point %s" % (query.result, net))
        for net in changed:
            for user in users.pop(net, ()):
                if user in proved and net in proved[user].leaves:
                    del proved[user]
                    if user in matches:
                        requeue.add(user)
        pending = [net for net in targets if net in requeue]
        log("sweep round %d: %d queries, %d refuted, %d to redo" % (rounds, len(queries), len(changed), len(pending)))
    for net in matches:
        if net not in proved and net not in prover.given:
            raise EcoError("cut point %s was left without a proof" % net)
    return matches, proved


# PATCH

def constant_nets(model, order):
    values = {}
    for net in order:
        definition = model.defs[net]
        if definition[0] == "const":
            values[net] = definition[1]
        elif definition[0] == "gate":
            known = {var: values[child] for var, child in definition[4].items() if child in values}
            rest = sorted(var for var in definition[4] if var not in known)
            if not known or len(rest) > 8:
                continue
            node = substitute(definition[3], {var: ("const", value) for var, value in known.items()})
            table = truth_table(node, rest)
            if table == 0:
                values[net] = 0
            elif table == (1 << (1 << len(rest))) - 1:
                values[net] = 1
    return values


def driving_pin(model, endpoint, constants):
    # The one input pin that sets the endpoint in functional mode, and its sense.
    kind, instance, pseudo = model.endpoints[endpoint]
    definition = model.defs[pseudo]
    known = {var: ("const", constants[child]) for var, child in definition[4].items() if child in constants}
    node = substitute(definition[3], known)
    rest = sorted(var for var in definition[4] if var not in known)
    table = truth_table(node, rest)
    for var in rest:
        if table == truth_table(("var", var), rest):
            return var, 1
        if table == truth_table(("not", ("var", var)), rest):
            return var, -1
    raise EcoError("%s endpoint %s does not reduce to one pin in functional mode" % (model.label, endpoint))


class Patch:
    def __init__(self, prefix, library, inverter, tie_high, tie_low):
        self.prefix = prefix
        self.library = library
        self.inverter = inverter
        self.ties = {1: tie_high, 0: tie_low}
        self.cells = []           # (instance, master)
        self.nets = []
        self.pins = []            # (instance, pin, net)
        self.removed = []
        self.inverted = {}

    def new_net(self):
        name = "%sn%d" % (self.prefix, len(self.nets) + 1)
        self.nets.append(name)
        return name

    def new_cell(self, master):
        name = "%sg%d" % (self.prefix, len(self.cells) + 1)
        self.cells.append((name, master))
        return name

    def output_pin(self, master):
        outputs = [pin for pin, direction in self.library[master].pins.items() if direction == "output"]
        if len(outputs) != 1:
            raise EcoError("cell %s must have exactly one output" % master)
        return outputs[0]

    def connect(self, instance, pin, signal):
        if signal[0] == "const":
            tie = self.new_cell(self.ties[signal[1]])
            net = self.new_net()
            self.pins.append((tie, self.output_pin(self.ties[signal[1]]), net))
            self.pins.append((instance, pin, net))
        else:
            self.pins.append((instance, pin, signal[1]))

    def invert(self, signal):
        if signal[0] == "const":
            return ("const", 1 - signal[1])
        net = self.inverted.get(signal[1])
        if net is None:
            cell = self.new_cell(self.inverter)
            net = self.new_net()
            input_pin = sorted(variables_of(self.library[self.inverter].functions[self.output_pin(self.inverter)]))[0]
            self.connect(cell, input_pin, signal)
            self.pins.append((cell, self.output_pin(self.inverter), net))
            self.inverted[signal[1]] = net
        return ("net", net)


class Source:
    # A netlist that patch gates are copied from: the new netlist or the mapped difference logic.
    def __init__(self, label, model, values, prover, matches, cut_proofs):
        self.label = label
        self.model = model
        self.values = values
        self.prover = prover
        self.matches = matches
        self.cut_proofs = cut_proofs


class Builder:
    def __init__(self, eco, patch, source):
        self.eco = eco
        self.patch = patch
        self.source = source
        self.memo = {}
        self.copies = {}
        self.record = None

    def realize(self, net):
        # An old-side signal equal to the source net, copying source gates where no cut is proved.
        if net in self.memo:
            return self.memo[net]
        eco, source = self.eco, self.source
        definition = source.model.defs[net]
        kind = definition[0]
        if kind == "const":
            signal = ("const", definition[1])
        elif kind == "pi":
            signal = ("net", eco.old_input_net(definition[1]))
            self.record["inputs"].append((net, signal))
        elif eco.library[source.model.netlist.cells[definition[1]]].kind == "flop":
            old_net, sign = eco.old_register_net(definition[1], definition[3])
            signal = ("net", old_net) if sign > 0 else self.patch.invert(("net", old_net))
            self.record["inputs"].append((net, signal))
        else:
            cut = eco.cut_point(source, net)
            if cut is not None:
                (target, sign), how = cut
                signal = target if sign > 0 else self.patch.invert(target)
                self.record["cuts"].append((net, target, sign, how))
            elif definition[3][0] == "var":
                signal = self.realize(definition[4][definition[3][1]])
            else:
                signal = self.copy_gate(net, definition)
        self.memo[net] = signal
        return signal

    def estimate(self, net):
        # Gates a realization of net would copy, given the cut points known so far.
        eco, source = self.eco, self.source
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current in self.memo or current in source.matches:
                continue
            definition = source.model.defs[current]
            if definition[0] != "gate" or eco.library[source.model.netlist.cells[definition[1]]].kind != "comb":
                continue
            if source.values[current] in (0, eco.simulator.mask):
                continue
            seen.add(current)
            stack.extend(definition[4].values())
        return len(seen)

    def copy_gate(self, net, definition):
        eco, model = self.eco, self.source.model
        instance, pin = definition[1], definition[2]
        copy = self.copies.get(instance)
        master = model.netlist.cells[instance]
        if copy is None:
            name = self.patch.new_cell(master)
            copy = {"name": name, "outputs": {}}
            self.copies[instance] = copy
            self.record["copied"].append((name, master, instance))
            cell = eco.library[master]
            for input_pin in sorted(p for p, direction in cell.pins.items() if direction == "input"):
                source = model.netlist.pins[instance].get(input_pin)
                if source is None:
                    raise EcoError("%s cell %s has pin %s open" % (self.source.label, instance, input_pin))
                self.patch.connect(name, input_pin, self.realize(source))
        output = copy["outputs"].get(pin)
        if output is None:
            output = self.patch.new_net()
            copy["outputs"][pin] = output
            self.patch.pins.append((copy["name"], pin, output))
        return ("net", output)


# DIFFERENCE LOGIC

def fold(node):
    kind = node[0]
    if kind in ("var", "const"):
        return node
    children = [fold(child) for child in node[1:]]
    if kind == "not":
        child = children[0]
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    if kind == "xor":
        first, second = children
        if first[0] == "const" and second[0] == "const":
            return ("const", first[1] ^ second[1])
        if first[0] == "const" or second[0] == "const":
            constant, other = (first, second) if first[0] == "const" else (second, first)
            return other if constant[1] == 0 else ("not", other)
        return ("xor", first, second)
    absorbing = 0 if kind == "and" else 1
    if ("const", absorbing) in children:
        return ("const", absorbing)
    children = [child for child in children if child != ("const", 1 - absorbing)]
    if not children:
        return ("const", 1 - absorbing)
    return children[0] if len(children) == 1 else (kind,) + tuple(children)


PRIMITIVES = {
    "and": lambda bits: all(bits), "or": lambda bits: any(bits), "xor": lambda bits: sum(bits) % 2 == 1,
    "nand": lambda bits: not all(bits), "nor": lambda bits: not any(bits), "xnor": lambda bits: sum(bits) % 2 == 0,
    "not": lambda bits: not bits[0], "buf": lambda bits: bits[0],
}


WEIGHT_SCHEMES = ["level", "flat"]


def is_comb(model, net):
    definition = model.defs.get(net)
    return (definition is not None and definition[0] == "gate" and definition[2] is not None
            and definition[1] in model.netlist.cells
            and model.library[model.netlist.cells[definition[1]]].kind == "comb")


class GateWriter:
    # A network of Verilog primitives in the form that ABC's runeco reads.
    def __init__(self, helper_prefix):
        self.helper_prefix = helper_prefix
        self.lines = []
        self.wires = []
        self.helpers = {}         # helper wire -> (primitive, operands)

    def gate(self, primitive, output, operands):
        self.lines.append("  %s (%s, %s);" % (primitive, output, ", ".join(operands)))

    def expression(self, node, names, output=None):
        kind = node[0]
        if kind == "var":
            if output is None:
                return names[node[1]]
            self.gate("buf", output, [names[node[1]]])
            return output
        if kind == "const":
            raise EcoError("constant left in a folded function")
        operands = [self.expression(child, names) for child in node[1:]]
        if output is None:
            output = "%s%d" % (self.helper_prefix, len(self.helpers) + 1)
            self.helpers[output] = (kind, operands)
            self.wires.append(output)
        self.gate(kind, output, operands)
        return output

    def text(self, inputs, outputs):
        wires = [wire for wire in dict.fromkeys(self.wires) if wire not in inputs and wire not in outputs]
        declarations = ["  input %s;" % ", ".join(inputs), "  output %s;" % ", ".join(outputs)]
        if wires:
            declarations.append("  wire %s;" % ", ".join(wires))
        return "module top(%s);\n%s\n%s\nendmodule\n" % (
            ", ".join(inputs + outputs), "\n".join(declarations), "\n".join(self.lines))


def read_primitive_patch(path):
    # Runeco writes the module patch with one primitive or assign per statement.
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", " ", handle.read())
    match = re.search(r"\bmodule\s+patch\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise EcoError("%s: no module patch" % path)
    inputs, outputs, gates = [], [], []
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "wire"):
            names = [name.strip() for name in statement[len(keyword):].split(",") if name.strip()]
            if keyword == "input":
                inputs.extend(names)
            elif keyword == "output":
                outputs.extend(names)
            continue
        assign = re.match(r"assign (\S+) = (1'b[01]|~?\S+)$", statement)
        if assign:
            target, value = assign.groups()
            if value.startswith("1'b"):
                gates.append(("const%s" % value[-1], target, []))
            elif value.startswith("~"):
                gates.append(("not", target, [value[1:]]))
            else:
                gates.append(("buf", target, [value]))
            continue
        primitive = re.match(r"(\w+) (?:\w+ )?\( ?(.*?) ?\)$", statement)
        if primitive is None or primitive.group(1) not in PRIMITIVES:
            raise EcoError("%s: unparsed statement '%s'" % (path, statement))
        operands = [operand.strip() for operand in primitive.group(2).split(",")]
        gates.append((primitive.group(1), operands[0], operands[1:]))
    return inputs, outputs, gates


def blif_gate(primitive, output, operands):
    # Cubes rather than truth tables, because runeco writes wide AND and OR gates.
    width = len(operands)
    head = ".names %s %s" % (" ".join(operands), output) if operands else ".names %s" % output
    if primitive in ("const0", "const1"):
        return head + ("\n1" if primitive == "const1" else "")
    if primitive in ("buf", "not"):
        return head + ("\n1 1" if primitive == "buf" else "\n0 1")
    if primitive in ("and", "nand"):
        return head + "\n%s %d" % ("1" * width, primitive == "and")
    if primitive in ("or", "nor"):
        rows = ["-" * index + "1" + "-" * (width - index - 1) for index in range(width)]
        return head + "".join("\n%s %d" % (row, primitive == "or") for row in rows)
    if width != 2:
        lines, previous = [], operands[0]
        for index, operand in enumerate(operands[1:-1]):
            middle = "%s_%d" % (output, index)
            lines.append(blif_gate("xor", middle, [previous, operand]))
            previous = middle
        lines.append(blif_gate(primitive, output, [previous, operands[-1]]))
        return "\n".join(lines)
    return head + ("\n10 1\n01 1" if primitive == "xor" else "\n00 1\n11 1")


def genlib_expression(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "CONST%d" % node[1]
    if kind == "not":
        return "!%s" % genlib_expression(node[1])
    if kind == "xor":
        first, second = genlib_expression(node[1]), genlib_expression(node[2])
        return "(%s*!%s+!%s*%s)" % (first, second, first, second)
    operator = "*" if kind == "and" else "+"
    return "(%s)" % operator.join(genlib_expression(child) for child in node[1:])


def mapping_cells(library, flavour, dont_use):
    # ABC maps to one cell per function, the weakest drive that is not a dont_use cell.
    chosen = {}
    for name in sorted(library):
        cell = library[name]
        if cell.kind != "comb" or not name.endswith("_" + flavour):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        if re.match(r"(TIE|HB|CKINV|BUFx\d+f)", name):
            continue
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if len(outputs) != 1:
            continue
        function = cell.functions[outputs[0]]
        inputs = sorted(variables_of(function))
        drive = re.search(r"x(\d+)", name)
        if not inputs or drive is None:
            continue
        key = (tuple(inputs), truth_table(function, inputs))
        rank = (int(drive.group(1)), name)
        if key not in chosen or rank < chosen[key][0]:
            chosen[key] = (rank, name, outputs[0], function)
    return sorted((name, pin, function) for _, name, pin, function in chosen.values())


def write_genlib(path, cells):
    # Unit area, so that mapping counts cells.
    with open(path, "w") as handle:
        for name, pin, function in cells:
            handle.write("GATE %s 1 %s=%s;\nPIN * UNKNOWN 1 999 1 0 1 0\n" % (name, pin, genlib_expression(function)))


MAP_SCRIPTS = [
    "strash; dc2; dch; map -a; topo",
    "strash; map -a; topo",
    "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance;"
    " dch; map -a; topo",
    "strash; dc2; dch -f; map -a; topo",
]


def run_abc(binary, commands, folder, timeout, log_name):
    try:
        done = subprocess.run([binary, "-c", commands], cwd=folder, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise EcoError("ABC binary %s not found" % binary)
    except subprocess.TimeoutExpired:
        raise EcoError("ABC exceeded %d s in %s" % (timeout, folder))
    with open(os.path.join(folder, log_name), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0 or "** cmd error" in done.stdout:
        raise EcoError("ABC failed in %s (exit %d), see %s" % (folder, done.returncode, log_name))
    return done.stdout


def map_blif(binary, folder, genlib, blif, timeout):
    # All scripts run in one ABC call. The one with the fewest cells wins, the first on a tie.
    commands = ["read_genlib %s" % genlib]
    for index, script in enumerate(MAP_SCRIPTS):
        commands.append("read_blif %s; %s; write_verilog mapped%d.v" % (blif, script, index))
        if os.path.exists(os.path.join(folder, "mapped%d.v" % index)):
            os.remove(os.path.join(folder, "mapped%d.v" % index))
    run_abc(binary, "; ".join(commands), folder, timeout, "map.log")
    best = None
    for index in range(len(MAP_SCRIPTS)):
        path = os.path.join(folder, "mapped%d.v" % index)
        if not os.path.exists(path):
            raise EcoError("ABC wrote no %s" % path)
        with open(path) as handle:
            cells = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*\.", handle.read(), re.M))
        if best is None or cells < best[0]:
            best = (cells, index, path)
    return best


def read_mapped(path, library, label):
    # ABC writes a bare input or constant output as an assign, which the netlist reader does not take.
    with open(path) as handle:
        text = handle.read()
    aliases = {}
    for target, value in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        if not re.match(r"(1'b[01]|[A-Za-z_][\w$]*)$", value):
            raise EcoError("%s: unexpected assign of %s" % (path, value))
        aliases[target] = ("const", int(value[-1])) if value.startswith("1'b") else ("net", value)
    text = re.sub(r"^\s*assign\s[^;]*;", "", text, flags=re.M)
    stripped = path + ".cells.v"
    with open(stripped, "w") as handle:
        handle.write(text)
    return read_netlist(stripped, library, label), aliases


# FLOW

class Eco:
    def __init__(self, args):
        self.args = args
        self.start = time.time()

    def log(self, message):
        print("[%6.1f s] %s" % (time.time() - self.start, message), flush=True)

    def run(self):
        args = self.args
        self.library = load_liberty(args.liberty)
        self.log("read %d Liberty cells" % len(self.library))
        for master in (args.inverter, args.tie_high, args.tie_low, args.and_cell, args.or_cell, args.xor_cell):
            if master not in self.library:
                raise EcoError("cell %s is not in the Liberty files" % master)

        old_bodies, new_bodies = module_bodies(args.old_synth), module_bodies(args.new)
        self.changed_modules = sorted(name for name in set(old_bodies) | set(new_bodies)
                                      if old_bodies.get(name) != new_bodies.get(name))
        self.log("modules that differ between the synthesized netlists: %s" % ", ".join(self.changed_modules))

        old_netlist = read_netlist(args.old, self.library, "old")
        new_netlist = read_netlist(args.new, self.library, "new")
        self.log("old netlist %d cells, new netlist %d cells" % (len(old_netlist.cells), len(new_netlist.cells)))
        self.check_registers(old_netlist, new_netlist)

        holds = dict(args.hold)
        scan_ports = set(args.scan_port)
        self.old = Model(old_netlist, self.library, holds, scan_ports)
        self.new = Model(new_netlist, self.library, holds, scan_ports)
        for model in (self.old, self.new):
            if model.undriven:
                raise EcoError("%s netlist has %d undriven nets with loads, first %s"
                               % (model.label, len(model.undriven), model.undriven[0]))
        self.old_order = self.old.topological()
        self.new_order = self.new.topological()

        self.simulator = Simulator(args.patterns, args.seed)
        self.old_values = self.simulator.run(self.old, self.old_order)
        self.new_values = self.simulator.run(self.new, self.new_order)
        self.log("simulated %d random patterns" % args.patterns)

        self.pair_endpoints()
        self.compare_endpoints()
        self.build_patch()
        self.sweep_removals()
        self.self_check()
        self.write_outputs()

    def check_registers(self, old_netlist, new_netlist):
        def registers(netlist):
            return {name for name, master in netlist.cells.items()
                    if master in self.library and self.library[master].kind == "flop"}

        old_registers, new_registers = registers(old_netlist), registers(new_netlist)
        self.missing_registers = sorted(new_registers - old_registers)
        self.old_only_registers = sorted(old_registers - new_registers)
        self.register_count = len(new_registers)
        self.log("registers: %d new, %d missing from the old netlist, %d only in the old netlist"
                 % (len(new_registers), len(self.missing_registers), len(self.old_only_registers)))
        if self.missing_registers:
            raise EcoError("registers of the new netlist missing from the old one: %s"
                           % ", ".join(self.missing_registers[:20]))

    def pair_endpoints(self):
        self.partner = {}
        unpaired = []
        for name, (kind, instance, _) in sorted(self.old.endpoints.items()):
            if name in self.new.endpoints:
                self.partner[name] = name
                continue
            if kind == "icg":
                base = COPY_SUFFIX.sub("", instance) + name[len(instance):]
                if base in self.new.endpoints:
                    self.partner[name] = base
                    continue
            unpaired.append(name)
        self.unpaired_old = unpaired
        paired_new = set(self.partner.values())
        self.unpaired_new = sorted(name for name in self.new.endpoints if name not in paired_new)
        copies = sum(1 for old, new in self.partner.items() if old != new)
        self.log("endpoints: %d old, %d new, %d pairs (%d clock gate copies), unpaired %d old and %d new"
                 % (len(self.old.endpoints), len(self.new.endpoints), len(self.partner), copies,
                    len(self.unpaired_old), len(self.unpaired_new)))
        if self.unpaired_new:
            raise EcoError("new endpoints without an old partner: %s" % ", ".join(self.unpaired_new[:20]))

    def reaches_changed(self):
        changed = set(self.changed_modules)
        reach = {}
        for net in self.new_order:
            definition = self.new.defs[net]
            result = False
            if definition[0] == "gate":
                instance = definition[1]
                if definition[2] is not None and self.new.netlist.module_of.get(instance) in changed:
                    result = self.library[self.new.netlist.cells[instance]].kind == "comb"
                result = result or any(reach[child] for child in definition[4].values())
            reach[net] = result
        return reach

    def compare_endpoints(self):
        reach = self.reaches_changed()
        self.changed = {}
        to_prove = []
        for old_name, new_name in sorted(self.partner.items()):
            old_net = self.old.endpoints[old_name][2]
            new_net = self.new.endpoints[new_name][2]
            if self.old_values[old_net] != self.new_values[new_net]:
                self.changed[old_name] = "signature"
            elif reach[new_net]:
                to_prove.append(old_name)
        self.log("%d endpoints differ in signature, %d agree and reach a changed module"
                 % (len(self.changed), len(to_prove)))
        unexpected = [name for name in self.changed if not reach[self.new.endpoints[self.partner[name]][2]]]
        if unexpected:
            raise EcoError("endpoints differ outside the changed modules: %s" % ", ".join(unexpected[:20]))

        roots = sorted({self.new.endpoints[self.partner[name]][2] for name in list(self.changed) + to_prove})
        cone = set(self.new.topological(roots))
        targets = [net for net in self.new_order if net in cone and not net.startswith("@")
                   and self.new.defs[net][0] == "gate"]
        self.runner = Z3Runner(self.args.z3, self.args.threads, self.args.z3_timeout, self.args.scratch)
        self.prover = Prover(self.old, self.new, self.runner, self.args.local_limit)
        self.index = OldIndex(self.old, self.old_values, self.simulator.mask)
        self.log("sweeping %d new gates for cut points" % len(targets))
        self.matches, self.cut_proofs = sweep(self.prover, self.index, self.new, self.new_values, targets, self.log)
        self.log("%d of %d new gates have a proved old equivalent" % (len(self.matches), len(targets)))

        queries = []
        for name in to_prove:
            query = self.prover.query(self.new.endpoints[self.partner[name]][2],
                                      ("net", self.old.endpoints[name][2]), 1, self.matches)
            query.endpoint = name
            queries.append(query)
        self.runner.run(queries)
        self.endpoint_local = sum(1 for query in queries if query.result == "unsat")
        retry = []
        for query in queries:
            if query.result == "unsat":
                continue
            if query.result != "sat":
                raise EcoError("z3 gave '%s' for endpoint %s" % (query.result, query.endpoint))
            exact = self.prover.query(self.new.endpoints[self.partner[query.endpoint]][2],
                                      ("net", self.old.endpoints[query.endpoint][2]), 1, self.matches, exact=True)
            exact.endpoint = query.endpoint
            retry.append(exact)
        self.runner.run(retry)
        self.endpoint_exact = []
        for query in retry:
            if query.result == "sat":
                self.changed[query.endpoint] = "proof (z3 found a differing input)"
            elif query.result == "unsat":
                self.endpoint_exact.append(query.endpoint)
            else:
                raise EcoError("z3 gave '%s' for endpoint %s" % (query.result, query.endpoint))
        self.proved_endpoints = len(to_prove)
        self.log("endpoint proofs: %d with cut points, %d more on the full old cone, %d differ"
                 % (self.endpoint_local, len(self.endpoint_exact), len(retry) - len(self.endpoint_exact)))
        for name in sorted(self.changed):
            self.log("changed endpoint %s (%s)" % (name, self.changed[name]))
        if len(self.changed) > self.args.max_changed:
            raise EcoError("%d changed endpoints exceed the limit of %d" % (len(self.changed), self.args.max_changed))

    def cut_point(self, source, net):
        # Trial builds ask again for the same nets, so answers and their proofs are kept.
        key = (source.label, net)
        if key not in self.cut_cache:
            start = len(self.used_proofs)
            found = self.find_cut_point(source, net)
            self.cut_cache[key] = (found, self.used_proofs[start:])
            return found
        found, proofs = self.cut_cache[key]
        self.used_proofs.extend(proofs)
        return found

    def find_cut_point(self, source, net):
        prover, matches = source.prover, source.matches
        value = source.values[net]
        if value in (0, self.simulator.mask):
            constant = ("const", 1 if value else 0)
            query = prover.query(net, constant, 1, matches, exact=True)
            self.runner.run([query])
            if query.result == "unsat":
                self.used_proofs.append((query, "%s is constant %d" % (net, constant[1])))
                return (constant, 1), "constant, %s" % query.tag
        if net in matches and net not in prover.given:
            (target, sign) = matches[net]
            if target[0] == "net" and sign < 0:
                positive = self.positive_cut(source, net, target[1])
                if positive is not None:
                    return positive
            proof = source.cut_proofs[net]
            self.used_proofs.append((proof, "cut point %s" % net))
            return matches[net], "cut point sweep, %s" % proof.tag
        for target, sign in rank_candidates(self.index, source.model, net, source.values, matches):
            if target[0] == "const":
                continue
            query = prover.query(net, target, sign, matches, exact=True)
            self.runner.run([query])
            if query.result == "unsat":
                matches[net] = (target, sign)
                source.cut_proofs[net] = query
                self.used_proofs.append((query, "cut point %s" % net))
                return (target, sign), "full old cone, %s" % query.tag
            if query.result != "sat":
                raise EcoError("z3 gave '%s' for cut point %s" % (query.result, net))
        return None

    def positive_cut(self, source, net, old_net):
        # An old net of the same sense saves an inverter: look beside the inverters on the match.
        model = self.old
        options = []
        definition = model.defs[old_net]
        if definition[0] == "gate" and definition[3][0] == "not" and definition[3][1][0] == "var":
            options.append(definition[4][definition[3][1][1]])
        for instance, pin in model.loads.get(old_net, ()):
            if instance == "<port>":
                continue
            for output, output_net in model.netlist.pins[instance].items():
                other = model.defs.get(output_net)
                if other and other[0] == "gate" and other[2] is not None and other[3] == ("not", ("var", pin)):
                    options.append(output_net)
        for option in sorted(set(options)):
            if option not in self.index.eligible:
                continue
            query = source.prover.query(net, ("net", option), 1, source.matches)
            self.runner.run([query])
            if query.result == "unsat":
                self.used_proofs.append((query, "cut point %s = %s" % (net, option)))
                return (("net", option), 1), "cut point beside inverter, %s" % query.tag
        return None

    def old_input_net(self, key):
        # The old net behind an input of the new netlist or of the difference logic.
        old = self.old
        if key.startswith("old:"):
            if key[4:] not in old.defs:
                raise EcoError("difference logic input %s is not an old net" % key[4:])
            return key[4:]
        if key.startswith("port:"):
            port = key[5:]
            if port not in old.netlist.inputs:
                raise EcoError("input port %s is missing from the old netlist" % port)
            return port
        if key.startswith("out:"):
            instance, pin = key[4:].rsplit("/", 1)
            net = old.netlist.pins.get(instance, {}).get(pin)
            if net is None:
                raise EcoError("old netlist has no net on %s/%s" % (instance, pin))
            return net
        raise EcoError("cannot take %s into the old netlist" % key)

    def old_register_net(self, instance, function):
        old = self.old
        master = old.netlist.cells.get(instance)
        if master is None:
            raise EcoError("register %s is missing from the old netlist" % instance)
        cell = self.library[master]
        wanted = truth_table(function, ["S"])
        for pin in sorted(cell.functions):
            net = old.netlist.pins[instance].get(pin)
            definition = old.defs.get(net) if net else None
            if definition is None or definition[0] != "gate":
                continue
            table = truth_table(definition[3], ["S"])
            if table == wanted:
                return net, 1
            if table == 3 - wanted:
                return net, -1
        raise EcoError("register %s has no connected output to use" % instance)

    def decompose(self, builder, record, old_net, source):
        endpoint = record["endpoint"]
        if endpoint not in self.decompositions:
            self.decompositions[endpoint] = self.find_decomposition(builder, record, old_net, source)
        found = self.decompositions[endpoint]
        if found is None:
            return None
        operator, side, net, sign, query, cost, full = found
        patch = builder.patch
        record["decomposed"] = (operator, side, net, sign, query.tag, cost, full)
        self.used_proofs.append((query, "%s = old pin net %s %s" % (endpoint, operator, net)))
        operand = builder.realize(net) if side == "new" else ("net", net)
        if sign < 0:
            operand = patch.invert(operand)
        master = self.args.and_cell if operator == "and" else self.args.or_cell
        return self.combine(patch, record, master, old_net, operand, "%s of the old pin net and %s" % (operator, net))

    def combine(self, patch, record, master, old_net, operand, note):
        cell = patch.new_cell(master)
        inputs = sorted(p for p, direction in self.library[master].pins.items() if direction == "input")
        if len(inputs) != 2:
            raise EcoError("cell %s must have two inputs" % master)
        patch.connect(cell, inputs[0], ("net", old_net))
        patch.connect(cell, inputs[1], operand)
        output = patch.new_net()
        patch.pins.append((cell, patch.output_pin(master), output))
        record["copied"].append((cell, master, note))
        return ("net", output)

    def find_decomposition(self, builder, record, old_net, source):
        # Try new = old AND x or old OR x, with x an old net or a new net cheaper to copy than the cone.
        full = builder.estimate(source)
        target = self.new_values[source]
        old_value = self.old_values[old_net]
        mask = self.simulator.mask
        options = []

        old_cone = set(self.old.topological([old_net]))
        place = hierarchy(record["endpoint"])

        def consider(side, net, value, cost):
            # Old nets near the endpoint come first, because few patterns may tell the options apart.
            near = 0 if side == "new" or net in old_cone else 1 if hierarchy(net) == place else 2
            for sign in (1, -1):
                operand = value if sign > 0 else mask ^ value
                for operator, combined in (("and", old_value & operand), ("or", old_value | operand)):
                    if combined == target and cost + 1 + (sign < 0) < full:
                        options.append((cost + 1 + (sign < 0), near, side != "old", net, sign, operator, side))

        # Old nets can only be told apart from the old function when simulation already shows the change.
        if target != old_value:
            for net in sorted(self.index.eligible):
                consider("old", net, self.old_values[net], 0)
        for net in self.new.topological([source]):
            definition = self.new.defs[net]
            if net != source and not net.startswith("@") and definition[0] == "gate":
                consider("new", net, self.new_values[net], builder.estimate(net))
        options.sort()
        for cost, _, _, net, sign, operator, side in options[:self.args.decompose_tries]:
            query = self.prover.query(source, ("net", old_net), 1, self.matches, exact=True,
                                      extra=(operator, side, net, sign))
            self.runner.run([query])
            if query.result == "sat":
                continue
            if query.result != "unsat":
                raise EcoError("z3 gave '%s' on a decomposition of %s" % (query.result, record["endpoint"]))
            return operator, side, net, sign, query, cost, full
        return None

    def build_patch(self):
        args = self.args
        self.used_proofs = []
        self.cut_cache = {}
        self.decompositions = {}
        self.new_source = Source("new", self.new, self.new_values, self.prover, self.matches, self.cut_proofs)
        old_constants = constant_nets(self.old, self.old_order)
        new_constants = constant_nets(self.new, self.new_order)
        self.records = []
        for name in sorted(self.changed):
            kind, instance, _ = self.old.endpoints[name]
            new_name = self.partner[name]
            new_kind, new_instance, _ = self.new.endpoints[new_name]
            if kind == "port" or new_kind == "port":
                raise EcoError("changed output port %s needs a driver change, which the patch format lacks" % name)
            old_pin, old_sign = driving_pin(self.old, name, old_constants)
            new_pin, new_sign = driving_pin(self.new, new_name, new_constants)
            self.records.append({
                "endpoint": name, "instance": instance, "pin": old_pin, "inverted": old_sign * new_sign < 0,
                "positive": old_sign > 0 and new_sign > 0,
                "old_net": self.old.netlist.pins[instance].get(old_pin),
                "new_net": self.new.netlist.pins[new_instance][new_pin],
                "copied": [], "cuts": [], "inputs": [], "reason": self.changed[name], "decomposed": None,
                "form": None, "difference": None, "combine": None, "sizes": {}})
        self.decide_forms()
        self.difference = self.difference_logic()

        # TRIAL BUILDS
        for record in self.records:
            methods = ["whole cone"] + (["difference"] if record["difference"] else [])
            for method in methods:
                trial = Patch(args.prefix, self.library, args.inverter, args.tie_high, args.tie_low)
                scratch = dict(record, copied=[], cuts=[], inputs=[], decomposed=None)
                start = len(self.used_proofs)
                self.realize_endpoint(scratch, method, trial, self.builders(trial))
                del self.used_proofs[start:]
                record["sizes"][method] = len(trial.cells)
            record["method"] = min(methods, key=lambda method: (record["sizes"][method], method != "difference"))
            self.log("%s: %s" % (record["endpoint"], ", ".join(
                "%s %d cells" % (method, record["sizes"][method]) for method in methods)))

        self.patch = Patch(args.prefix, self.library, args.inverter, args.tie_high, args.tie_low)
        builders = self.builders(self.patch)
        for record in self.records:
            signal = self.realize_endpoint(record, record["method"], self.patch, builders)
            if signal == ("net", record["old_net"]):
                raise EcoError("endpoint %s differs but its pin already has the new function" % record["endpoint"])
            self.patch.connect(record["instance"], record["pin"], signal)
            record["signal"] = signal
        self.inject_fault()
        self.log("patch: %d cells, %d nets, %d pin connections"
                 % (len(self.patch.cells), len(self.patch.nets), len(self.patch.pins)))

    def decide_forms(self):
        queries = []
        for record in self.records:
            definition = self.old.defs.get(record["old_net"])
            if definition is None or definition[0] == "const":
                continue
            for relation in ("new-only", "old-only"):
                query = self.prover.query(record["new_net"], ("net", record["old_net"]), 1, self.matches, exact=True,
                                          relation=relation, new_sign=-1 if record["inverted"] else 1)
                query.record, query.relation = record, relation
                queries.append(query)
        self.runner.run(queries)
        answers = {}
        for query in queries:
            if query.result not in ("sat", "unsat"):
                raise EcoError("z3 gave '%s' on the form of %s" % (query.result, query.record["endpoint"]))
            answers[query.record["endpoint"], query.relation] = query
        for record in self.records:
            if (record["endpoint"], "new-only") not in answers:
                continue
            new_only = answers[record["endpoint"], "new-only"]
            old_only = answers[record["endpoint"], "old-only"]
            if new_only.result == "unsat" and old_only.result == "unsat":
                raise EcoError("z3 finds %s unchanged after all" % record["endpoint"])
            if new_only.result == "unsat":
                record["form"] = ("and", new_only, "new implies old")
            elif old_only.result == "unsat":
                record["form"] = ("or", old_only, "old implies new")
            else:
                record["form"] = ("xor", None, "neither implies the other")
            self.log("%s: new = old %s t (%s)" % (record["endpoint"], record["form"][0].upper(), record["form"][2]))

    def old_levels(self):
        levels = {}
        for net in self.old_order:
            if is_comb(self.old, net):
                levels[net] = 1 + max([levels.get(child, 0) for child in self.old.defs[net][4].values()] or [0])
        return levels

    def write_problem(self, record):
        # F is the old netlist with the pin net combined with an open target t_0, G is the new netlist.
        # Both reach down to the register outputs and ports, so that runeco can pick any old net as support.
        old, new, names = self.old, self.new, self.problem_names
        inputs = []

        def old_name(net):
            if net not in names:
                names[net] = "n%d" % (len(names) + 1)
            return names[net]

        def emit_old(writer, done, root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                definition = old.defs[net]
                if definition[0] == "const":
                    done[net] = ("const", definition[1])
                elif not is_comb(old, net):
                    if definition[0] == "pi" and definition[1].startswith("undriven:"):
                        raise EcoError("old net %s is undriven" % net)
                    done[net] = ("net", old_name(net))
                    if net not in inputs:
                        inputs.append(net)
                else:
                    pending = [child for child in definition[4].values() if child not in done]
                    if pending:
                        stack.extend(pending)
                        continue
                    done[net] = self.emit_gate(writer, definition, done, old_name(net))
                stack.pop()
            return done[root]

        f_writer, g_writer = GateWriter("x"), GateWriter("y")
        f_done, g_old, g_new = {}, {}, {}
        divisors = set()
        root = record["new_net"]
        stack = [root]
        while stack:
            net = stack[-1]
            if net in g_new:
                stack.pop()
                continue
            definition = new.defs[net]
            alias = None
            if net != root and net in self.matches:
                alias = self.matches[net]
            elif definition[0] == "const":
                alias = (definition, 1)
            elif definition[0] == "pi":
                alias = (("net", self.old_input_net(definition[1])), 1)
            elif not is_comb(new, net):
                if self.library[new.netlist.cells[definition[1]]].kind != "flop":
                    raise EcoError("new net %s has no old counterpart" % net)
                old_net, sign = self.old_register_net(definition[1], definition[3])
                alias = (("net", old_net), sign)
            if alias is not None:
                target, sign = alias
                if target[0] == "net":
                    divisors.add(target[1])
                    target = emit_old(g_writer, g_old, target[1])
                if target[0] == "const":
                    g_new[net] = ("const", target[1] ^ (sign < 0))
                elif sign > 0:
                    g_new[net] = target
                else:
                    name = "g%d" % (len(g_new) + 1)
                    g_writer.wires.append(name)
                    g_writer.gate("not", name, [target[1]])
                    g_new[net] = ("net", name)
                stack.pop()
                continue
            pending = [child for child in definition[4].values() if child not in g_new]
            if pending:
                stack.extend(pending)
                continue
            g_new[net] = self.emit_gate(g_writer, definition, g_new, "g%d" % (len(g_new) + 1))
            stack.pop()

        pin = emit_old(f_writer, f_done, record["old_net"])
        for net in sorted(divisors):
            emit_old(f_writer, f_done, net)
        new_root = g_new[root]
        if pin[0] == "const" or new_root[0] == "const":
            return None
        f_writer.wires.append("t_0")
        f_writer.gate(record["form"][0], "po", [pin[1], "t_0"])
        g_writer.gate("not" if record["inverted"] else "buf", "po", [new_root[1]])
        ports = [names[net] for net in inputs]
        old_nets = {name: net for net, name in names.items()}
        signals = [name for name in dict.fromkeys(ports + f_writer.wires) if name in old_nets]
        return {"F": f_writer.text(ports, ["po"]), "G": g_writer.text(ports, ["po"]), "helpers": f_writer.helpers,
                "signals": signals, "old_nets": old_nets}

    def emit_gate(self, writer, definition, done, name):
        constants = {var: done[child] for var, child in definition[4].items() if done[child][0] == "const"}
        node = fold(substitute(definition[3], constants))
        if node[0] == "const":
            return node
        writer.wires.append(name)
        writer.expression(node, {var: done[child][1] for var, child in definition[4].items()
                                 if done[child][0] == "net"}, name)
        return ("net", name)

    def weights(self, problem, scheme, levels):
        # Runeco picks the support of least total weight. Helper wires inside a cell function are not nets
        # of the netlist, so they cost far more. The level scheme makes nets near the endpoints cheap.
        nets = [problem["old_nets"][name] for name in problem["signals"]]
        top = max(levels.get(net, 0) for net in nets)
        lines = []
        for name, net in zip(problem["signals"], nets):
            lines.append("%s %d" % (name, 1 + top - levels.get(net, 0) if scheme == "level" else 1))
        lines += ["%s 100000" % helper for helper in problem["helpers"]]
        return "\n".join(lines) + "\n"

    def run_runeco(self, folder):
        if os.path.exists(os.path.join(folder, "patch.v")):
            os.remove(os.path.join(folder, "patch.v"))
        output = run_abc(self.args.abc, "runeco F.v G.v weight.txt", folder, self.args.abc_timeout, "runeco.log")
        if "The ECO solution was verified successfully" not in output:
            raise EcoError("runeco found no verified patch in %s, see runeco.log" % folder)
        return read_primitive_patch(os.path.join(folder, "patch.v"))

    def patch_blif(self, items):
        # One BLIF of several runeco patches, each output t<k>, helper wires expanded from F.
        inputs, lines, outputs = [], [], []
        for index, problem, patch in items:
            patch_inputs, patch_outputs, gates = patch
            if patch_outputs != ["t_0"]:
                raise EcoError("runeco patch has outputs %s" % patch_outputs)
            local = lambda name: "t%d" % index if name == "t_0" else "p%d_%s" % (index, name)
            helpers, pending = set(), []
            for name in patch_inputs:
                if name in problem["old_nets"]:
                    if name not in inputs:
                        inputs.append(name)
                elif name in problem["helpers"]:
                    pending.append(name)
                else:
                    raise EcoError("runeco patch input %s is not a net of F" % name)
            while pending:
                name = pending.pop()
                if name in helpers:
                    continue
                helpers.add(name)
                primitive, operands = problem["helpers"][name]
                for operand in operands:
                    if operand in problem["helpers"]:
                        pending.append(operand)
                    elif operand not in inputs:
                        inputs.append(operand)
                lines.append(blif_gate(primitive, local(name),
                                       [operand if operand in problem["old_nets"] else local(operand) for operand in operands]))
            for primitive, output, operands in gates:
                lines.append(blif_gate(primitive, local(output),
                                       [operand if operand in problem["old_nets"] else local(operand) for operand in operands]))
            outputs.append("t%d" % index)
        return ".model difference\n.inputs %s\n.outputs %s\n%s\n.end\n" % (
            " ".join(inputs), " ".join(outputs), "\n".join(lines))

    def difference_logic(self):
        args = self.args
        records = [record for record in self.records if record["form"]]
        if not records:
            return None
        folder = os.path.join(args.scratch, "difference")
        os.makedirs(folder, exist_ok=True)
        self.map_cells = mapping_cells(self.library, args.map_flavour, args.dont_use.split())
        genlib = os.path.join(folder, "cells.genlib")
        write_genlib(genlib, self.map_cells)
        levels = self.old_levels()
        self.problem_names = {}

        # RUNECO
        jobs, problems = [], {}
        for index, record in enumerate(self.records):
            if not record["form"]:
                continue
            problem = self.write_problem(record)
            if problem is None:
                continue
            problems[index] = problem
            for scheme in WEIGHT_SCHEMES:
                run = os.path.join(folder, "e%d_%s" % (index, scheme))
                os.makedirs(run, exist_ok=True)
                for name, text in (("F.v", problem["F"]), ("G.v", problem["G"]),
                                   ("weight.txt", self.weights(problem, scheme, levels))):
                    with open(os.path.join(run, name), "w") as handle:
                        handle.write(text)
                jobs.append((index, scheme, run))
        if not jobs:
            return None
        start = time.time()
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            patches = list(pool.map(lambda job: self.run_runeco(job[2]), jobs))
        self.log("runeco: %d runs in %.1f s" % (len(jobs), time.time() - start))
        self.abc_runs = (len(jobs), len(jobs) + 1)

        # MAPPING
        chosen = {}
        for (index, scheme, run), patch in zip(jobs, patches):
            with open(os.path.join(run, "patch.blif"), "w") as handle:
                handle.write(self.patch_blif([(index, problems[index], patch)]))
            cells, _, _ = map_blif(args.abc, run, genlib, "patch.blif", args.abc_timeout)
            self.records[index].setdefault("schemes", {})[scheme] = (cells, len(patch[0]))
            if index not in chosen or cells < chosen[index][0]:
                chosen[index] = (cells, scheme, patch)
        combined = os.path.join(folder, "combined")
        os.makedirs(combined, exist_ok=True)
        with open(os.path.join(combined, "difference.blif"), "w") as handle:
            handle.write(self.patch_blif([(index, problems[index], chosen[index][2]) for index in sorted(chosen)]))
        cells, script, path = map_blif(args.abc, combined, genlib, "difference.blif", args.abc_timeout)
        self.map_script = MAP_SCRIPTS[script]
        self.abc_seconds = time.time() - start
        self.log("difference logic: %d cells after mapping with '%s'" % (cells, self.map_script))

        # DIFFERENCE NETLIST
        netlist, aliases = read_mapped(path, self.library, "difference")
        old_nets = {}
        for problem in problems.values():
            old_nets.update(problem["old_nets"])
        prefix = args.prefix + "d/"

        def rename(net):
            if net.startswith("<const"):
                return net
            return old_nets[net] if net in old_nets else prefix + net

        model_netlist = Netlist("difference")
        for instance, master in netlist.cells.items():
            model_netlist.cells[prefix + instance] = master
            model_netlist.pins[prefix + instance] = {pin: rename(net) for pin, net in netlist.pins[instance].items()}
            model_netlist.module_of[prefix + instance] = "difference"
        model_netlist.inputs = [rename(net) for net in netlist.inputs]
        model_netlist.outputs = [rename(net) for net in netlist.outputs if net not in aliases]
        for pins in model_netlist.pins.values():
            model_netlist.nets.update(pins.values())
        model_netlist.nets.update(model_netlist.inputs)
        model_netlist.nets.update(model_netlist.outputs)
        model = Model(model_netlist, self.library, {}, set())
        for net in model_netlist.inputs:
            model.defs[net] = ("pi", "old:" + net)
        if model.undriven:
            raise EcoError("difference logic leaves %s undriven" % model.undriven[0])
        simulator = Simulator(self.simulator.width, self.simulator.seed)
        for net in model_netlist.inputs:
            simulator.inputs["old:" + net] = self.old_values[net]
        values = simulator.run(model)

        # CHECK BY SIMULATION
        mask = self.simulator.mask
        for index, record in enumerate(self.records):
            if index not in chosen:
                continue
            output = "t%d" % index
            alias = aliases.get(output)
            if alias is None:
                t = ("net", prefix + output)
            elif alias[0] == "const":
                t = alias
            elif alias[1] in old_nets:
                t = ("old", old_nets[alias[1]])
            else:
                t = ("net", rename(alias[1]))
            value = {"net": lambda: values[t[1]], "old": lambda: self.old_values[t[1]],
                     "const": lambda: mask if t[1] else 0}[t[0]]()
            old_value = self.old_values[record["old_net"]]
            combined_value = {"and": old_value & value, "or": old_value | value, "xor": old_value ^ value}[record["form"][0]]
            wanted = self.new_values[record["new_net"]] ^ (mask if record["inverted"] else 0)
            if combined_value != wanted:
                raise EcoError("difference logic of %s disagrees with the new netlist in simulation" % record["endpoint"])
            cone = [net for net in model.topological([t[1]]) if is_comb(model, net)] if t[0] == "net" else []
            record["difference"] = {"t": t, "scheme": chosen[index][1], "support": len(chosen[index][2][0]),
                                    "mapped": len({model.defs[net][1] for net in cone})}

        # CUT POINT WALK
        prover = Prover(self.old, model, self.runner, args.local_limit, prefix="d", given=model_netlist.inputs)
        targets = [net for net in model.topological() if not net.startswith("@") and model.defs[net][0] == "gate"]
        matches, proofs = sweep(prover, self.index, model, values, targets, self.log)
        found = sum(1 for net in matches if net not in prover.given)
        self.log("difference logic: %d of %d nets have a proved old equivalent" % (found, len(targets)))
        return Source("difference", model, values, prover, matches, proofs)

    def builders(self, patch):
        builders = {"whole cone": Builder(self, patch, self.new_source)}
        if self.difference is not None:
            builders["difference"] = Builder(self, patch, self.difference)
        return builders

    def realize_endpoint(self, record, method, patch, builders):
        builder = builders[method]
        builder.record = record
        if method == "difference":
            kind, value = record["difference"]["t"]
            if kind == "net":
                operand = builder.realize(value)
            elif kind == "old":
                operand = ("net", value)
                record["inputs"].append((value, operand))
            else:
                operand = ("const", value)
            operator, proof, note = record["form"]
            if proof is not None:
                self.used_proofs.append((proof, "%s: %s" % (record["endpoint"], note)))
            master = {"and": self.args.and_cell, "or": self.args.or_cell, "xor": self.args.xor_cell}[operator]
            signal = self.combine(patch, record, master, record["old_net"], operand,
                                  "%s of the old pin net and the difference logic" % operator.upper())
            record["combine"] = record["copied"][-1][0]
            return signal
        signal = None
        if record["positive"] and record["old_net"] in self.old.defs:
            signal = self.decompose(builder, record, record["old_net"], record["new_net"])
        if signal is None:
            signal = builder.realize(record["new_net"])
        if record["inverted"]:
            signal = patch.invert(signal)
        return signal

    def inject_fault(self):
        fault = self.args.inject_fault
        if fault is None:
            return
        patch = self.patch
        if fault == "drop-gate":
            copied = [name for record in self.records for name, _, _ in record["copied"]]
            if not copied:
                raise EcoError("no copied gate to drop")
            victim = copied[-1]
            patch.cells = [cell for cell in patch.cells if cell[0] != victim]
            patch.pins = [pin for pin in patch.pins if pin[0] != victim]
            self.log("fault: dropped gate %s" % victim)
        elif fault == "invert-cut":
            # The inputs of the difference logic are cut points as well.
            cuts = [cut[1][1] for record in self.records for cut in record["cuts"] if cut[1][0] == "net"]
            cuts += [signal[1] for record in self.records for _, signal in record["inputs"]
                     if signal[0] == "net" and not signal[1].startswith(patch.prefix)]
            if not cuts:
                raise EcoError("no cut point to invert")
            target = cuts[0]
            users = [index for index, (instance, pin, net) in enumerate(patch.pins)
                     if net == target and instance.startswith(patch.prefix)]
            if not users:
                raise EcoError("cut point %s has no patch load" % target)
            instance, pin, net = patch.pins[users[0]]
            cell = patch.new_cell(patch.inverter)
            inverted = patch.new_net()
            input_pin = sorted(variables_of(self.library[patch.inverter].functions[patch.output_pin(patch.inverter)]))[0]
            patch.pins.append((cell, input_pin, net))
            patch.pins.append((cell, patch.output_pin(patch.inverter), inverted))
            patch.pins[users[0]] = (instance, pin, inverted)
            self.log("fault: inverted cut point %s at %s/%s" % (target, instance, pin))
        elif fault == "skip-rewire":
            # A change that random patterns miss, so only the z3 leg of the check can see it.
            record = next((record for record in self.records if record["reason"].startswith("proof")), None)
            if record is None:
                raise EcoError("no endpoint found by proof to leave unpatched")
            instance = self.old.endpoints[record["endpoint"]][1]
            patch.pins = [pin for pin in patch.pins if pin[:2] != (instance, record["pin"])]
            self.log("fault: left %s/%s on its old net" % (instance, record["pin"]))
        elif fault == "swap-combine":
            record = next((record for record in self.records if record["combine"]), None)
            if record is None:
                raise EcoError("no difference patch with a combining gate")
            args = self.args
            swap = {args.and_cell: args.or_cell, args.or_cell: args.and_cell, args.xor_cell: args.and_cell}
            patch.cells = [(name, swap[master] if name == record["combine"] else master) for name, master in patch.cells]
            self.log("fault: combining gate %s of %s swapped" % (record["combine"], record["endpoint"]))
        else:
            raise EcoError("unknown fault %s" % fault)

    def sweep_removals(self):
        old = self.old
        netlist = old.netlist
        loads = {net: set(pins) for net, pins in old.loads.items()}
        had_loads = {net for net, pins in loads.items() if pins}
        touched = set()
        new_cells = {name for name, _ in self.patch.cells}
        for instance, pin, net in self.patch.pins:
            if instance in new_cells:
                master = dict(self.patch.cells)[instance]
                if self.library[master].pins[pin] == "input":
                    loads.setdefault(net, set()).add((instance, pin))
                    touched.add(net)
                continue
            previous = netlist.pins[instance].get(pin)
            if previous is not None:
                loads[previous].discard((instance, pin))
                touched.add(previous)
            loads.setdefault(net, set()).add((instance, pin))
            touched.add(net)
        protected = self.index.clock_nets
        removed = []
        work = sorted(touched)
        while work:
            net = work.pop()
            if loads.get(net) or net not in old.driver:
                continue
            instance, _ = old.driver[net]
            if instance == "<port>" or instance in removed:
                continue
            cell = self.library[netlist.cells[instance]]
            if cell.kind != "comb":
                continue
            outputs = [n for p, n in netlist.pins[instance].items() if cell.pins[p] == "output"]
            if any(loads.get(n) for n in outputs) or not any(n in had_loads for n in outputs):
                continue
            if any(n in protected for n in outputs):
                continue
            removed.append(instance)
            for pin, input_net in sorted(netlist.pins[instance].items()):
                if cell.pins[pin] == "input":
                    loads[input_net].discard((instance, pin))
                    touched.add(input_net)
                    work.append(input_net)
        self.patch.removed = sorted(removed)
        removed_set = set(removed)
        deleted = []
        for net in sorted(touched | {n for i in removed for n in netlist.pins[i].values()}):
            if net.startswith("<") or net in netlist.inputs or net in netlist.outputs:
                continue
            driver = old.driver.get(net)
            driven = driver is not None and driver[0] not in removed_set
            if not driven and not loads.get(net):
                deleted.append(net)
        self.deleted_nets = deleted
        self.changed_nets = sorted(net for net in touched if net in old.defs and net not in deleted)
        self.log("removed %d old cells, %d nets left without pins" % (len(removed), len(deleted)))

    def patched_netlist(self):
        base = self.old.netlist
        patched = Netlist("patched")
        patched.cells = dict(base.cells)
        patched.pins = {instance: pins for instance, pins in base.pins.items()}
        patched.module_of = base.module_of
        patched.inputs, patched.outputs = base.inputs, base.outputs
        for name, master in self.patch.cells:
            if name in patched.cells:
                raise EcoError("patch cell %s already exists" % name)
            patched.cells[name] = master
            patched.pins[name] = {}
        for instance, pin, net in self.patch.pins:
            if instance not in patched.cells:
                raise EcoError("patch connects missing instance %s" % instance)
            if pin not in self.library[patched.cells[instance]].pins:
                raise EcoError("%s has no pin %s" % (patched.cells[instance], pin))
            pins = dict(patched.pins[instance])
            pins[pin] = net
            patched.pins[instance] = pins
        for instance in self.patch.removed:
            del patched.cells[instance]
            del patched.pins[instance]
        for pins in patched.pins.values():
            patched.nets.update(pins.values())
        patched.nets.update(patched.inputs)
        patched.nets.update(patched.outputs)
        return patched

    def self_check(self):
        # Apply the patch to the old netlist in memory and prove it against the new one.
        patched = Model(self.patched_netlist(), self.library, dict(self.args.hold), set(self.args.scan_port))
        if patched.undriven:
            raise EcoError("self-check: patched netlist leaves %d nets with loads undriven, first %s"
                           % (len(patched.undriven), patched.undriven[0]))
        for name, master in self.patch.cells:
            cell = self.library[master]
            open_pins = [pin for pin, direction in cell.pins.items()
                         if direction == "input" and pin not in patched.netlist.pins[name]]
            if open_pins:
                raise EcoError("self-check: patch cell %s has open inputs %s" % (name, open_pins))
        order = patched.topological()
        values = self.simulator.run(patched, order)
        mismatched = [name for name, partner in sorted(self.partner.items())
                      if values[patched.endpoints[name][2]] != self.new_values[self.new.endpoints[partner][2]]]
        if mismatched:
            raise EcoError("self-check: %d endpoints differ in simulation after the patch, first %s"
                           % (len(mismatched), ", ".join(mismatched[:5])))
        self.log("self-check: all %d endpoint pairs agree in simulation" % len(self.partner))

        prover = Prover(patched, self.new, self.runner, self.args.local_limit, prefix="c")
        index = OldIndex(patched, values, self.simulator.mask)
        roots = sorted(self.new.endpoints[self.partner[name]][2] for name in self.changed)
        cone = set(self.new.topological(roots))
        targets = [net for net in self.new_order if net in cone and not net.startswith("@")
                   and self.new.defs[net][0] == "gate"]
        matches, self.check_cut_proofs = sweep(prover, index, self.new, self.new_values, targets, self.log)
        self.check_queries = []
        failed = []
        for name in sorted(self.changed):
            query = prover.query(self.new.endpoints[self.partner[name]][2],
                                 ("net", patched.endpoints[name][2]), 1, matches)
            self.runner.run([query])
            if query.result == "sat":
                query = prover.query(self.new.endpoints[self.partner[name]][2],
                                     ("net", patched.endpoints[name][2]), 1, matches, exact=True)
                self.runner.run([query])
            if query.result != "unsat":
                failed.append("%s (%s)" % (name, query.result))
            self.check_queries.append((query, "patched %s equals the new endpoint" % name))
        if failed:
            raise EcoError("self-check: z3 does not prove the patched endpoints equal: %s" % ", ".join(failed))
        self.log("self-check: z3 proves all %d changed endpoints equal after the patch" % len(self.changed))

    def write_outputs(self):
        patch = self.patch
        lines = ["# %s patch from %s onto %s" % (self.args.prefix.rstrip("_"), self.args.new, self.args.old)]
        lines += ["net %s" % net for net in patch.nets]
        lines += ["cell %s %s" % cell for cell in patch.cells]
        lines += ["pin %s %s %s" % pin for pin in patch.pins]
        lines += ["remove %s" % instance for instance in patch.removed]
        with open(self.args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        cut_proofs = dict(self.cut_proofs)
        if self.difference is not None:
            cut_proofs.update(self.difference.cut_proofs)
        proofs = proof_closure(self.used_proofs, cut_proofs) + proof_closure(self.check_queries, self.check_cut_proofs)
        self.proof_count = len(proofs)
        with open(self.args.out + ".proofs.smt2", "w") as handle:
            for query, note in proofs:
                handle.write("; %s: %s\n%s(check-sat)\n(reset)\n" % (query.tag, note, query.text))
        with open(self.args.out + ".report.txt", "w") as handle:
            handle.write(self.report())
        self.log("wrote %s and %s.report.txt" % (self.args.out, self.args.out))

    def report(self):
        patch = self.patch
        masters = {}
        for _, master in patch.cells:
            masters[master] = masters.get(master, 0) + 1
        out = []
        out.append("ECO patch report: %s" % self.args.out)
        out.append("")
        out.append("Old netlist: %s" % self.args.old)
        out.append("New netlist: %s" % self.args.new)
        out.append("Held inputs: %s" % ", ".join("%s=%d" % item for item in self.args.hold))
        out.append("")
        out.append("MODULES THAT DIFFER")
        out.append("The synthesized bodies (attributes removed) of %s and %s differ in:"
                   % (self.args.old_synth, self.args.new))
        out += ["  %s" % name for name in self.changed_modules]
        out.append("")
        out.append("REGISTERS AND ENDPOINTS")
        out.append("Every one of the %d registers of the new netlist exists in the old one (%d only in the old)."
                   % (self.register_count, len(self.old_only_registers)))
        out += ["  old only: %s" % name for name in self.old_only_registers]
        out.append("Endpoint pairs: %d (%d are copies of a clock gate paired with the original)."
                   % (len(self.partner), sum(1 for a, b in self.partner.items() if a != b)))
        out.append("Old endpoints without a partner: %d. Scan outputs left out: %s."
                   % (len(self.unpaired_old), ", ".join(self.old.scan_ports) or "none"))
        out += ["  unpaired: %s" % name for name in self.unpaired_old]
        out.append("Random patterns: %d (seed %d)." % (self.args.patterns, self.args.seed))
        out.append("Endpoints with equal signatures that reach a changed module: %d. z3 proves %d of them"
                   " with cut points and %d more on the full old cone." %
                   (self.proved_endpoints, self.endpoint_local, len(self.endpoint_exact)))
        out += ["  full old cone: %s" % name for name in self.endpoint_exact]
        out.append("")
        out.append("CHANGED ENDPOINTS")
        out.append("%-48s %-5s %s" % ("endpoint", "pin", "found by"))
        for record in self.records:
            out.append("%-48s %-5s %s" % (record["endpoint"], record["pin"], record["reason"]))
        out.append("")
        out += self.difference_report()
        for record in self.records:
            out.append("")
            out.append("%s" % record["endpoint"])
            signal = record["signal"]
            out.append("  pin %s moves from %s to %s%s" % (
                record["pin"], record["old_net"], signal[1] if signal[0] == "net" else "tie %d" % signal[1],
                " (inverted)" if record["inverted"] else ""))
            if record["method"] == "difference":
                operator, proof, note = record["form"]
                out.append("  new function = old pin net %s t, with t from the difference logic (%s%s)"
                           % (operator.upper(), note, ", %s" % proof.tag if proof else ""))
            if record["decomposed"]:
                operator, side, net, sign, tag, cost, full = record["decomposed"]
                out.append("  new function = old pin net %s %s%s (%s net), proved by %s (about %d cells instead of %d)"
                           % (operator.upper(), "!" if sign < 0 else "", net, side, tag, cost, full))
            for name, master, source in record["copied"]:
                out.append("  copy   %-12s %-24s of %s" % (name, master, source))
            for net, target, sign, how in record["cuts"]:
                value = target[1] if target[0] == "net" else "constant %d" % target[1]
                out.append("  cut    %-36s = %s%s  [%s]" % (net, "!" if sign < 0 else "", value, how))
            for net, signal in record["inputs"]:
                out.append("  input  %-36s = %s" % (net, signal[1]))
        out.append("")
        out.append("COUNTS")
        out.append("Cells added: %d" % len(patch.cells))
        out += ["  %-28s %d" % item for item in sorted(masters.items())]
        out.append("Cells removed: %d" % len(patch.removed))
        out += ["  %s (%s)" % (name, self.old.netlist.cells[name]) for name in patch.removed]
        out.append("Nets created: %d" % len(patch.nets))
        out.append("Existing nets whose pins change: %d" % len(self.changed_nets))
        out.append("Nets left without pins, to delete: %d" % len(self.deleted_nets))
        out += ["  %s" % net for net in self.deleted_nets]
        out.append("")
        out.append("SELF-CHECK")
        out.append("The patch applied in memory gives the new signature on all %d endpoint pairs, and z3 proves"
                   " every changed endpoint equal to the new netlist:" % len(self.partner))
        out += ["  %s: %s" % (note.split()[1], query.tag) for query, note in self.check_queries]
        out.append("Every proof used by the patch and by the self-check, with the cut points it rests on, is in")
        out.append("%s.proofs.smt2 (%d queries, each expected unsat)." % (self.args.out, self.proof_count))
        out.append("")
        out.append("RUN")
        out.append("z3 calls: %d in %d batches, %.1f s in z3." % (self.runner.calls, self.runner.batches, self.runner.seconds))
        if self.difference is not None:
            out.append("ABC: %d runeco runs and %d mapping runs, %.1f s." % (self.abc_runs + (self.abc_seconds,)))
        out.append("Total run time %.1f s." % (time.time() - self.start))
        return "\n".join(out) + "\n"


    def difference_report(self):
        out = ["DIFFERENCE LOGIC"]
        out.append("Each changed endpoint keeps its old pin net O, and one gate combines O with a difference signal t:"
                   " O AND t where the new function implies O, O OR t where O implies the new function, O XOR t"
                   " otherwise. ABC's runeco computes t over old nets with two weightings of the nets (level:"
                   " a net costs more the nearer it is to the registers, flat: every net costs 1), and the"
                   " smaller patch after mapping is kept. The kept patches are mapped together, so that they"
                   " share logic, to the weakest %s cells of unit area." % self.args.map_flavour)
        if self.difference is not None:
            out.append("Mapping script: %s (%d cells allowed)" % (self.map_script, len(self.map_cells)))
        else:
            out.append("No changed endpoint has a difference patch.")
        out.append("Cells are counted for each endpoint on its own: mapped is the cone of t after mapping, after walk"
                   " the cells copied once the old nets equal to its nets are cut, and patch adds the combining gate.")
        out.append("%-40s %-4s %-7s %-13s %7s %6s %10s %6s %10s  %s" % (
            "endpoint", "form", "proof", "weights", "support", "mapped", "after walk", "patch", "whole cone", "kept"))
        for record in self.records:
            sizes, difference = record["sizes"], record["difference"]
            form, proof, _ = record["form"] or ("-", None, "")
            schemes = record.get("schemes", {})
            out.append("%-40s %-4s %-7s %-13s %7s %6s %10s %6s %10d  %s" % (
                record["endpoint"], form.upper(), proof.tag if proof else "-",
                " ".join("%s:%d" % (scheme, schemes[scheme][0]) for scheme in WEIGHT_SCHEMES if scheme in schemes) or "-",
                difference["support"] if difference else "-", difference["mapped"] if difference else "-",
                sizes["difference"] - 1 if difference else "-", sizes["difference"] if difference else "-",
                sizes["whole cone"], record["method"]))
        if self.difference is not None:
            walked = sum(1 for net in self.difference.matches if net not in self.difference.prover.given)
            out.append("The cut point walk finds an old equal for %d nets of the difference logic." % walked)
        return out


def proof_closure(proofs, proof_of):
    chosen, seen = [], set()
    stack = list(proofs)
    while stack:
        query, note = stack.pop()
        if query.tag in seen:
            continue
        seen.add(query.tag)
        chosen.append((query, note))
        for leaf in sorted(query.leaves):
            stack.append((proof_of[leaf], "cut point %s" % leaf))
    return sorted(chosen, key=lambda item: (item[0].tag[0], int(item[0].tag[1:])))


def parse_hold(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1") or not name:
        raise argparse.ArgumentTypeError("hold must look like port=0 or port=1")
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a new synthesized netlist onto a routed one.")
    parser.add_argument("--old", required=True, help="flat netlist of the routed database")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist with the change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", type=parse_hold, action="append", default=[])
    parser.add_argument("--scan-port", action="append", default=None,
                        help="output port fed by the scan chains, left out of the comparison (default scan_out)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--z3", default="z3")
    parser.add_argument("--z3-timeout", type=int, default=120, help="seconds per z3 query")
    parser.add_argument("--local-limit", type=int, default=400, help="old gates expanded around a cut point")
    parser.add_argument("--max-changed", type=int, default=40)
    parser.add_argument("--decompose-tries", type=int, default=40)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--xor-cell", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--abc-timeout", type=int, default=300, help="seconds per ABC run")
    parser.add_argument("--map-flavour", default="R", help="threshold voltage flavour of the difference logic's cells")
    parser.add_argument("--dont-use", default="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*",
                        help="cells the difference logic may not use (the release flow's DONT_USE_CELLS)")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--scratch", default=None, help="folder for z3 batch files (default a temporary one)")
    parser.add_argument("--inject-fault", choices=["drop-gate", "invert-cut", "skip-rewire", "swap-combine"],
                        help="damage the patch before the self-check, to test that the check rejects it")
    args = parser.parse_args()
    if args.scan_port is None:
        args.scan_port = ["scan_out"]
    sys.setrecursionlimit(20000)
    with tempfile.TemporaryDirectory(prefix="cones_") as temporary:
        # ABC runs inside its folder, so a relative --scratch is made absolute.
        args.scratch = os.path.abspath(args.scratch or temporary)
        os.makedirs(args.scratch, exist_ok=True)
        try:
            Eco(args).run()
        except EcoError as error:
            print("cones: FAILED: %s" % error, file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
