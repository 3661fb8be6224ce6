#!/usr/bin/env python3
# ===========================================================================
# reset_crossing.py  -  registers that an asynchronous reset assertion upsets
# ===========================================================================

"""List the registers that the asynchronous assertion of a reset can upset.

The reset port is asserted asynchronously, so every register whose
asynchronous clear or preset it reaches clears at once, mid-cycle. A
register outside that domain (no reset, a clear tied off or one from another
reset) that samples logic which the assertion changes can capture a mix of
old and new values, and is reported.

A net is asynchronous if it is the reset port, an output of a combinational
cell whose Liberty function, with the constants put in, depends on an
asynchronous input, or an output of a sequential cell whose clear or preset
is asynchronous. Constants are tie cells, literals and the test-mode ports
held in functional mode. A register (flip-flop, latch, clock gate or macro)
is reported when one of its data-side inputs, every input but its clock and
its clear and preset, is asynchronous. A flip-flop whose D is the reset port
through buffers only is the first stage of a synchronizer and is allowed.

A combinational net near the port whose cell also has inputs that the
assertion leaves still can be masked, as in a scan bypass multiplexer built
with its consensus term. Such a net is taken as still when a three-valued
evaluation of its fan-in, a few cells deep, with every asynchronous net
unknown and every other input at each of its values, never makes it
unknown. The evaluation is gate by gate, so a net that the assertion can
glitch stays asynchronous. The nets so found are counted in the report.

Exit status: 0 none reported, 1 some reported, 2 the check could not run.
"""

import argparse
import collections
import os
import re
import sys

DEFAULT_CONSTANTS = ("scan_mode=0", "scan_en=0")
MASK_DEPTH = 4
MASK_FREE_INPUTS = 10
KINDS = ("flip-flop", "latch", "clock gate", "state table", "macro")
MAX_FUNCTION_INPUTS = 12


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01!'*&+|^()]))")


class Function:
    """A Liberty function as a truth table, one bit a row, over its
    variables. Variables that are no input pins (the stored state) stay
    free."""

    def __init__(self, text):
        tokens, position = [], 0
        while text[position:].strip():
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise InputError("cannot read the function '%s'" % text)
            tokens.append((match.lastindex, match.group(match.lastindex)))
            position = match.end()
        self.names = sorted({value for kind, value in tokens if kind == 1})
        if len(self.names) > MAX_FUNCTION_INPUTS:
            raise InputError("the function '%s' has too many variables" % text)
        self.position = {name: bit for bit, name in enumerate(self.names)}
        size = 1 << len(self.names)
        self.full = (1 << size) - 1
        self.columns = [sum(1 << row for row in range(size) if row >> bit & 1) for bit in range(len(self.names))]
        self.text, self.tokens, self.index = text, tokens + [(0, None)], 0
        self.table = self.expression()
        if self.tokens[self.index][1] is not None:
            raise InputError("cannot read the function '%s'" % text)
        del self.tokens

    # Inversion binds first, then exclusive or, then and (*, & or a space),
    # then or (+ or |).
    def expression(self):
        value = self.term()
        while self.tokens[self.index][1] in ("+", "|"):
            self.index += 1
            value |= self.term()
        return value

    def term(self):
        value = self.exclusive()
        while True:
            kind, token = self.tokens[self.index]
            if token in ("*", "&"):
                self.index += 1
            elif kind != 1 and token not in ("0", "1", "(", "!"):
                return value
            value &= self.exclusive()

    def exclusive(self):
        value = self.factor()
        while self.tokens[self.index][1] == "^":
            self.index += 1
            value ^= self.factor()
        return value

    def factor(self):
        kind, token = self.tokens[self.index]
        self.index += 1
        if token == "!":
            return self.full & ~self.factor()
        if kind == 1:
            value = self.columns[self.position[token]]
        elif token in ("0", "1"):
            value = self.full if token == "1" else 0
        elif token == "(" and self.tokens[self.index][1] is not None:
            value = self.expression()
            if self.tokens[self.index][1] != ")":
                raise InputError("cannot read the function '%s'" % self.text)
            self.index += 1
        else:
            raise InputError("cannot read the function '%s'" % self.text)
        while self.tokens[self.index][1] == "'":
            self.index += 1
            value = self.full & ~value
        return value

    def rows(self, constants):
        """The rows that agree with the constant inputs."""
        mask = self.full
        for pin, value in constants:
            bit = self.position.get(pin)
            if bit is not None:
                mask &= self.columns[bit] if value else ~self.columns[bit]
        return mask & self.full

    def constant(self, constants):
        rows = self.rows(constants)
        ones = self.table & rows
        return 0 if not ones else 1 if ones == rows else None

    def value(self, levels):
        """The output for input levels 0, 1 or None (unknown): 0 or 1 where
        every completion of the unknown inputs agrees, else None. A
        variable that is no input is unknown."""
        row, unknown = 0, []
        for bit, name in enumerate(self.names):
            level = levels.get(name)
            if level is None:
                unknown.append(bit)
            elif level:
                row |= 1 << bit
        seen = set()
        for choice in range(1 << len(unknown)):
            full = row
            for index, bit in enumerate(unknown):
                if choice >> index & 1:
                    full |= 1 << bit
            seen.add(self.table >> full & 1)
            if len(seen) > 1:
                return None
        return seen.pop()

    def depends(self, constants, pin):
        bit = self.position.get(pin)
        if bit is None:
            return False
        rows = self.rows(constants) & ~self.columns[bit]
        return bool((self.table ^ (self.table >> (1 << bit))) & rows)


# ---------------------------------------------------------------------------
# Liberty files
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(/\*.*?\*/|\\[ \t]*\r?\n|[ \t\r\f]+)|(\n)|"((?:[^"\\]|\\.)*)"|([{}();:,])'
                           r'|((?:[^\s(){};:,"\\\[]|\[[^\]\n]*\])+)|(.)', re.S)
SKIP, NEWLINE, STRING, PUNCT, WORD, STRAY = range(1, 7)


class Group:
    def __init__(self, kind, args, position):
        self.kind, self.args, self.position = kind, args, position
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def parse_liberty(path):
    """The groups and simple attributes of one Liberty file; complex
    attributes are passed over. Anything else stops the read."""
    text = read_text(path)

    def fail(position, what):
        raise InputError("%s:%d: %s" % (path, line_of(text, position), what))

    def punct(index, marks):
        return index < len(tokens) and tokens[index][0] == PUNCT and tokens[index][1] in marks

    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastindex == STRAY:
            fail(match.start(), "cannot read '%s'" % match.group(STRAY))
        if match.lastindex != SKIP:
            tokens.append((match.lastindex, match.group(match.lastindex), match.start(), match.end()))
    stack = [Group("", [], 0)]
    index = 0
    while index < len(tokens):
        kind, value, start, _ = tokens[index]
        index += 1
        if kind == NEWLINE or punct(index - 1, ";"):
            continue
        if punct(index - 1, "}"):
            if len(stack) == 1:
                fail(start, "'}' closes no group")
            stack.pop()
            continue
        if kind != WORD or not punct(index, ":("):
            fail(start, "'%s' starts no attribute or group" % value)
        index += 1
        if tokens[index - 1][1] == ":":
            first = index
            while index < len(tokens) and tokens[index][0] != NEWLINE and not punct(index, ";{}:"):
                index += 1
            if index == first or punct(index, "{:"):
                fail(start, "cannot read the value of '%s'" % value)
            if index - first == 1 and tokens[first][0] == STRING:
                stack[-1].attributes[value] = tokens[first][1]
            else:
                stack[-1].attributes[value] = text[tokens[first][2]:tokens[index - 1][3]].replace('"', "")
            continue
        args, current, depth = [], [], 0
        while not (punct(index, ")") and depth == 0):
            if index >= len(tokens) or punct(index, "{};"):
                fail(start, "'(' of '%s' is not closed" % value)
            part_kind, part = tokens[index][:2]
            if part_kind == PUNCT and part == "," and depth == 0:
                args.append(" ".join(current).strip())
                current = []
            elif part_kind != NEWLINE:
                depth += {"(": 1, ")": -1}.get(part, 0) if part_kind == PUNCT else 0
                current.append(part)
            index += 1
        index += 1
        if current or args:
            args.append(" ".join(current).strip())
        ahead = index
        while ahead < len(tokens) and tokens[ahead][0] == NEWLINE:
            ahead += 1
        if punct(ahead, "{"):
            stack[-1].groups.append(Group(value, args, start))
            stack.append(stack[-1].groups[-1])
            index = ahead + 1
    if len(stack) != 1:
        fail(stack[-1].position, "group '%s' is not closed" % stack[-1].kind)
    return stack[0]


class Cell:
    """What the check needs of one Liberty cell: its kind, its pins bit by
    bit, the functions of its outputs and, if it stores, its clock and
    asynchronous pins."""

    def __init__(self, group, types):
        self.pins = {}
        self.buses = {}
        for child in group.children("pin", "bus", "bundle"):
            if child.kind == "bundle":
                raise InputError("bundle pins are not read")
            if child.kind == "pin":
                for name in child.args:
                    self.pins[name] = dict(child.attributes)
                continue
            bus, kind = child.args[0], child.attributes.get("bus_type")
            found = types.get(kind) or next(iter(item for item in group.children("type") if item.args == [kind]), None)
            if found is None or "bit_from" not in found.attributes or "bit_to" not in found.attributes:
                raise InputError("bus %s has no bus type" % bus)
            bits = self.span(bus, int(found.attributes["bit_from"]), int(found.attributes["bit_to"]))
            self.buses[bus] = bits
            for bit in bits:
                self.pins[bit] = dict(child.attributes)
            for sub in child.children("pin"):
                for name in sub.args:
                    match = re.match(r"%s(?:\[(\d+)(?::(\d+))?\])?$" % re.escape(bus), name)
                    if not match:
                        raise InputError("bus %s holds a pin %s" % (bus, name))
                    chosen = bits if not match.group(1) else self.span(bus, int(match.group(1)),
                                                                       int(match.group(2) or match.group(1)))
                    for bit in chosen:
                        if bit in self.pins:
                            self.pins[bit].update(sub.attributes)
        self.functions = {}
        for pin, attributes in self.pins.items():
            direction = attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise InputError("pin %s has no direction" % pin)
            text = attributes.get("function", attributes.get("state_function"))
            if direction in ("output", "inout") and text is not None:
                if any(pin in bits for bits in self.buses.values()):
                    raise InputError("the function of bus pin %s is not read" % pin)
                tristate = attributes.get("three_state")
                self.functions[pin] = (Function(text), Function(tristate) if tristate else None)
        self.inputs = [pin for pin, attributes in self.pins.items() if attributes["direction"] in ("input", "inout")]
        self.outputs = [pin for pin, attributes in self.pins.items() if attributes["direction"] in ("output", "inout")]

        # Clock pins, asynchronous pins and the data of the stored state
        stores = group.children("ff", "latch", "ff_bank", "latch_bank")
        self.clocks = {pin for pin, attributes in self.pins.items()
                       if "true" in (attributes.get("clock"), attributes.get("clock_gate_clock_pin"))}
        self.asyncs, self.next_state = set(), set()
        for store in stores:
            for key, value in store.attributes.items():
                if key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                    self.clocks |= set(Function(value).names)
                elif key in ("clear", "preset"):
                    self.asyncs |= set(Function(value).names)
                elif key in ("next_state", "data_in"):
                    self.next_state |= set(Function(value).names)
        unknown = (self.clocks | self.asyncs) - set(self.inputs)
        if unknown:
            raise InputError("%s is no input pin" % ", ".join(sorted(unknown)))
        gate = "clock_gating_integrated_cell" in group.attributes
        if stores or gate or group.children("statetable"):
            self.kind = ("clock gate" if gate else "flip-flop" if group.children("ff", "ff_bank")
                         else "latch" if stores else "state table")
        elif (group.children("memory") or group.attributes.get("is_macro_cell") == "true"
              or any(pin not in self.functions for pin in self.outputs if self.pins[pin]["direction"] == "output")):
            self.kind = "macro"
        else:
            self.kind = "combinational"
        self.data = [pin for pin in self.inputs if pin not in self.clocks and pin not in self.asyncs]
        self.buffer = False
        if self.kind == "combinational" and len(self.inputs) == len(self.outputs) == 1 == len(self.functions):
            function, tristate = self.functions[self.outputs[0]]
            self.buffer = tristate is None and function.names == self.inputs and function.table == 2
        self.memo = {}

    @staticmethod
    def span(bus, first, last):
        step = -1 if first > last else 1
        return ["%s[%d]" % (bus, bit) for bit in range(first, last + step, step)]

    def constant(self, output, constants):
        """The value that the constant inputs give an output, else None."""
        key = (output, constants)
        if key not in self.memo:
            function, tristate = self.functions.get(output, (None, None))
            fixed = None
            if function is not None and (tristate is None or tristate.constant(constants) == 0):
                fixed = function.constant(constants)
            self.memo[key] = fixed
        return self.memo[key]

    def depends(self, output, constants, pin):
        """Whether an output, with the constant inputs put in, depends on a pin."""
        key = (output, constants, pin)
        if key not in self.memo:
            function, tristate = self.functions.get(output, (None, None))
            self.memo[key] = function is not None and (
                function.depends(constants, pin) or (tristate is not None and tristate.depends(constants, pin)))
        return self.memo[key]


def read_liberty(paths):
    """The cells of every Liberty file; a cell named twice keeps its first
    reading."""
    cells = {}
    for path in paths:
        libraries = parse_liberty(path).children("library")
        if not libraries:
            raise InputError("%s holds no library group" % path)
        for library in libraries:
            types = {group.args[0]: group for group in library.children("type") if group.args}
            for group in library.children("cell"):
                if not group.args or group.args[0] in cells:
                    continue
                try:
                    cells[group.args[0]] = Cell(group, types)
                except InputError as error:
                    raise InputError("%s:%d: cell %s: %s" % (path, line_of(read_text(path), group.position),
                                                             group.args[0], error))
    return cells


# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"(\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)"
                           r"|`(?:timescale|default_nettype|celldefine|endcelldefine|resetall)\b[^\n]*)"
                           r"|(\\\S+)|([A-Za-z_][\w$]*)|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|([()\[\]{}:;,.#=])|(.)", re.S)
V_SKIP, V_ESCAPED, V_IDENTIFIER, V_NUMBER, V_PUNCT, V_STRAY = range(1, 7)
V_NAME, V_KEYWORD, V_END = "name", "keyword", "end"
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "uwire", "supply0", "supply1")
KEYWORDS = set(DIRECTIONS + NET_KINDS) | {
    "module", "endmodule", "assign", "signed", "parameter", "localparam", "always", "initial", "generate",
    "endgenerate", "function", "task", "specify", "defparam", "integer", "genvar"}


def number_bits(text):
    """The bits of a Verilog number, most significant first; x and z as None."""
    text = re.sub(r"[\s_]", "", text)
    if "'" not in text:
        return [int(bit) for bit in format(int(text), "032b")]
    size, rest = text.split("'", 1)
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"] * len(digits)
    else:
        bits = [bit for digit in digits
                for bit in (["x"] * width if digit in "xz?" else format(int(digit, 16), "0%db" % width))]
    if size:
        bits = ([bits[0] if bits[0] == "x" else "0"] * int(size) + bits)[-int(size):]
    return [None if bit == "x" else int(bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, expression):
        """An expression as bits, most significant first: a net name, 0, 1,
        or None for x and z."""
        kind = expression[0]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "repeat":
            return [bit for _ in range(expression[1]) for item in expression[2] for bit in self.bits(item)]
        _, name, high, low = expression
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        elif low is None:
            low = high
        step = -1 if high > low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class VerilogReader:
    """The modules of a structural Verilog netlist: port and net
    declarations, continuous assignments and instances. Anything else stops
    the read."""

    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind, value = match.lastindex, match.group(match.lastindex)
            if kind == V_SKIP:
                continue
            if kind == V_STRAY:
                kind = V_PUNCT
            elif kind == V_ESCAPED:
                kind, value = V_NAME, value[1:]
            elif kind == V_IDENTIFIER:
                kind = V_KEYWORD if value in KEYWORDS else V_NAME
            self.tokens.append((kind, value, match.start()))
        self.tokens.append((V_END, "the end of the file", len(self.text)))
        self.index = 0
        self.modules = {}
        while self.peek()[0] != V_END:
            module = self.module()
            if module.name in self.modules:
                self.fail("module %s is defined twice" % module.name)
            self.modules[module.name] = module

    def fail(self, what, position=None):
        position = self.tokens[self.index][2] if position is None else position
        raise InputError("%s:%d: %s" % (self.path, line_of(self.text, position), what))

    def peek(self):
        return self.tokens[self.index]

    def accept(self, value):
        if self.tokens[self.index][1] == value and self.tokens[self.index][0] in (V_PUNCT, V_KEYWORD):
            self.index += 1
            return True
        return False

    def take(self, value):
        if not self.accept(value):
            self.fail("'%s' where '%s' was expected" % (self.peek()[1], value))

    def word(self, kind, what):
        if self.peek()[0] != kind or (kind == V_NUMBER and not self.peek()[1].isdigit()):
            self.fail("'%s' where %s was expected" % (self.peek()[1], what))
        self.index += 1
        return self.tokens[self.index - 1][1]

    def declaration(self):
        """The net kind and range after a direction or a net kind."""
        while self.peek()[1] in NET_KINDS + ("signed",):
            self.index += 1
        if not self.accept("["):
            return None
        high = int(self.word(V_NUMBER, "a number"))
        self.take(":")
        low = int(self.word(V_NUMBER, "a number"))
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.word(V_NAME, "a name"))
        if self.peek()[1] == "#":
            self.fail("module parameters are not read")
        if self.accept("(") and not self.accept(")"):
            direction = width = None
            while True:
                if self.peek()[1] in DIRECTIONS:
                    direction = self.word(V_KEYWORD, "a direction")
                    width = self.declaration()
                name = self.word(V_NAME, "a port")
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                if width:
                    module.ranges[name] = width
                if self.accept(")"):
                    break
                self.take(",")
        self.take(";")
        while not self.accept("endmodule"):
            self.item(module)
        return module

    def item(self, module):
        kind, value, position = self.peek()
        if kind == V_KEYWORD and value in DIRECTIONS + NET_KINDS:
            self.index += 1
            width = self.declaration()
            while True:
                name = self.word(V_NAME, "a name")
                net = ("ref", name, None, None)
                if width:
                    module.ranges[name] = width
                if value in DIRECTIONS:
                    module.directions[name] = value
                elif value in ("supply0", "supply1"):
                    module.assigns.append((net, ("const", [int(value[-1])] * len(module.bits(net))), position))
                elif self.accept("="):
                    module.assigns.append((net, self.expression(), position))
                if not self.accept(","):
                    break
        elif kind == V_KEYWORD and value == "assign":
            self.index += 1
            while True:
                left = self.expression()
                self.take("=")
                module.assigns.append((left, self.expression(), position))
                if not self.accept(","):
                    break
        elif kind == V_NAME:
            self.index += 1
            if self.peek()[1] == "#":
                self.fail("instance parameters are not read")
            while True:
                position = self.peek()[2]
                name = self.word(V_NAME, "an instance name")
                if self.peek()[1] == "[":
                    self.fail("instance arrays are not read")
                self.take("(")
                module.instances.append((value, name, self.connections(), position))
                if not self.accept(","):
                    break
        else:
            self.fail("'%s' is no structural netlist" % value)
        self.take(";")

    def connections(self):
        """Named connections as a dict, positional ones as a list; None for
        an open pin."""
        if self.accept(")"):
            return {}
        named = {} if self.peek()[1] == "." else None
        ordered = []
        while True:
            if named is not None:
                self.take(".")
                pin = self.word(V_NAME, "a pin")
                if pin in named:
                    self.fail("pin %s is connected twice" % pin)
                self.take("(")
                named[pin] = None if self.peek()[1] == ")" else self.expression()
                self.take(")")
            else:
                ordered.append(None if self.peek()[1] in (",", ")") else self.expression())
            if not self.accept(","):
                break
        self.take(")")
        return ordered if named is None else named

    def expression(self):
        kind, value, _ = self.peek()
        if kind == V_NUMBER:
            self.index += 1
            return ("const", number_bits(value))
        if kind == V_NAME:
            self.index += 1
            if not self.accept("["):
                return ("ref", value, None, None)
            high = int(self.word(V_NUMBER, "a number"))
            low = int(self.word(V_NUMBER, "a number")) if self.accept(":") else None
            self.take("]")
            return ("ref", value, high, low)
        if not self.accept("{"):
            self.fail("'%s' is no net, constant or concatenation" % value)
        items = [self.expression()]
        count = None
        if self.accept("{"):
            if items[0][0] != "const" or None in items[0][1]:
                self.fail("a replication count is no number")
            count = int("".join(str(bit) for bit in items[0][1]), 2)
            items = [self.expression()]
        while self.accept(","):
            items.append(self.expression())
        self.take("}")
        if count is None:
            return ("concat", items)
        self.take("}")
        return ("repeat", count, items)


class Design:
    """The netlist flattened from its top: the leaf instances of Liberty
    cells, each with a net for each connected pin bit, and the top's ports.
    A net is the root of its joined names; 0 and 1 are the constant nets."""

    def __init__(self, path, cells, top):
        self.reader = VerilogReader(path)
        if top not in self.reader.modules:
            raise InputError("%s: no module %s" % (path, top))
        module = self.reader.modules[top]
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.literals = 0
        self.ports = {}
        for port in module.ports:
            if port not in module.directions:
                raise InputError("%s: port %s of %s has no direction" % (path, port, top))
            for bit in module.bits(("ref", port, None, None)):
                self.ports[bit] = module.directions[port]
        self.walk(module, "", [top])
        self.instances = [(name, cell, {pin: None if net is None else self.find(net) for pin, net in pins.items()})
                          for name, cell, pins in self.instances]

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right, position):
        """One net of two names; a constant stays the root."""
        if left is None or right is None:
            return
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if isinstance(left, int) and isinstance(right, int):
            self.fail("a net is tied to both 0 and 1", position)
        if isinstance(left, int):
            left, right = right, left
        self.parent[left] = right

    def fail(self, what, position):
        raise InputError("%s:%d: %s" % (self.reader.path, line_of(self.reader.text, position), what))

    def walk(self, module, prefix, stack):
        def fitted(expression, width, position, what):
            bits = module.bits(expression)
            if len(bits) != width:
                if expression[0] != "const":
                    self.fail("%s joins %d bits to %d" % (what, len(bits), width), position)
                bits = ([0] * width + bits)[-width:]
            return [bit if bit is None or isinstance(bit, int) else prefix + bit for bit in bits]

        for left, right, position in module.assigns:
            targets = module.bits(left)
            if not all(isinstance(bit, str) for bit in targets):
                self.fail("an assignment to a constant", position)
            for target, bit in zip(targets, fitted(right, len(targets), position, "an assignment")):
                self.join(prefix + target, bit, position)
        for cell, name, connections, position in module.instances:
            full = prefix + name
            if cell in self.cells:
                model = self.cells[cell]
                if isinstance(connections, list):
                    self.fail("instance %s of %s is connected by position" % (full, cell), position)
                pins = {}
                for pin, expression in connections.items():
                    targets = model.buses.get(pin, [pin] if pin in model.pins else None)
                    if targets is None:
                        self.fail("cell %s has no pin %s (instance %s)" % (cell, pin, full), position)
                    if expression is not None:
                        bits = fitted(expression, len(targets), position, "pin %s of %s" % (pin, full))
                        self.literals += sum(isinstance(bit, int) for bit in bits)
                        pins.update(zip(targets, bits))
                self.instances.append((full, cell, pins))
            elif cell in self.reader.modules:
                sub = self.reader.modules[cell]
                if cell in stack:
                    self.fail("module %s holds itself" % cell, position)
                if isinstance(connections, list):
                    if len(connections) > len(sub.ports):
                        self.fail("instance %s has more connections than %s has ports" % (full, cell), position)
                    connections = dict(zip(sub.ports, connections))
                for port, expression in connections.items():
                    if port not in sub.ports:
                        self.fail("module %s has no port %s (instance %s)" % (cell, port, full), position)
                    if expression is not None:
                        formal = sub.bits(("ref", port, None, None))
                        what = "port %s of %s" % (port, full)
                        for inner, outer in zip(formal, fitted(expression, len(formal), position, what)):
                            self.join(full + "." + inner, outer, position)
                self.walk(sub, full + ".", stack + [cell])
            else:
                self.fail("cell type %s is in no Liberty file and no module (instance %s)" % (cell, full), position)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_constants(texts, design, reset):
    constants = {}
    for text in texts:
        match = re.match(r"([^=\s]+)=([01])$", text)
        if not match:
            raise InputError("cannot read the constant '%s' (PORT=0 or PORT=1)" % text)
        port, value = match.group(1), int(match.group(2))
        bits = [bit for bit in design.ports if bit == port or re.match(r"%s\[\d+\]$" % re.escape(port), bit)]
        if not bits or any(design.ports[bit] == "output" for bit in bits):
            raise InputError("the constant %s is no input port of the netlist" % port)
        if reset in bits:
            raise InputError("the reset port %s is given as a constant" % reset)
        constants.update((bit, value) for bit in bits)
    return constants


def check(design, cells, reset, constants, listed_names=()):
    instances = design.instances
    loads = collections.defaultdict(list)
    for index, (_, cell, pins) in enumerate(instances):
        for pin in cells[cell].inputs:
            if pins.get(pin) is not None:
                loads[pins[pin]].append((index, pin))

    # Constants, from the literal nets 0 and 1, the held ports and the tie
    # cells, through the combinational cells.
    value = {0: 0, 1: 1}
    for port, level in constants.items():
        net = design.find(port)
        if value.get(net, level) != level:
            raise InputError("port %s is held at %d but tied to %d" % (port, level, value[net]))
        value[net] = level

    def held(index):
        cell, pins = cells[instances[index][1]], instances[index][2]
        return tuple((pin, value[pins[pin]]) for pin in cell.inputs if pins.get(pin) in value)

    ties = 0
    queue = collections.deque(index for index, (_, cell, _) in enumerate(instances)
                              if cells[cell].kind == "combinational")
    queued = set(queue)
    while queue:
        index = queue.popleft()
        queued.discard(index)
        cell, pins, fixed = cells[instances[index][1]], instances[index][2], held(index)
        for output in cell.outputs:
            net = pins.get(output)
            level = None if net is None or net in value else cell.constant(output, fixed)
            if level is None:
                continue
            value[net] = level
            ties += not cell.inputs
            for load, _ in loads[net]:
                if cells[instances[load][1]].kind == "combinational" and load not in queued:
                    queue.append(load)
                    queued.add(load)

    # Asynchronous nets. Each starts at the port or at an output of a
    # register that the port clears, or has as causes the asynchronous
    # inputs that its driver depends on. Masked nets are left out.
    start = design.find(reset)
    if start in value:
        raise InputError("the reset port %s is tied to %d" % (reset, value[start]))

    def propagate(masked):
        origin = {start: "port " + reset}
        causes = collections.defaultdict(list)
        asynchronous = {start}
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            for index, pin in loads[net]:
                name, cell, pins = instances[index][0], cells[instances[index][1]], instances[index][2]
                if cell.kind == "macro":
                    continue
                cleared = pin in cell.asyncs
                fixed = None if cleared else held(index)
                for output in cell.outputs:
                    target = pins.get(output)
                    if target is None or target in value or target in masked:
                        continue
                    if cleared:
                        origin.setdefault(target, name)
                    elif cell.depends(output, fixed, pin):
                        causes[target].append(net)
                    else:
                        continue
                    if target not in asynchronous:
                        asynchronous.add(target)
                        queue.append(target)
        return origin, causes, asynchronous

    # The driver of each combinational net
    driver = {}
    for index, (_, cell_name, pins) in enumerate(instances):
        cell = cells[cell_name]
        if cell.kind == "combinational":
            for output in cell.outputs:
                if pins.get(output) is not None and output in cell.functions:
                    driver[pins[output]] = (index, output)

    def still(net, asynchronous):
        """Whether the three-valued evaluation of the net's fan-in never
        makes it unknown, with the asynchronous nets unknown and every other
        leaf at each of its values."""
        leaves, order, depth_of = [], [], {}

        def visit(node, depth):
            if node in depth_of or node in value:
                return
            depth_of[node] = depth
            found = driver.get(node)
            expand = found is not None and node != start and depth < MASK_DEPTH
            if not expand:
                if node not in asynchronous:
                    leaves.append(node)
                return
            index, output = found
            cell, pins = cells[instances[index][1]], instances[index][2]
            if cell.functions[output][1] is not None:
                if node not in asynchronous:
                    leaves.append(node)
                return
            for pin in cell.inputs:
                if pins.get(pin) is not None:
                    visit(pins[pin], depth + 1)
            order.append(node)

        visit(net, 0)
        if net not in order or len(leaves) > MASK_FREE_INPUTS:
            return False
        for choice in range(1 << len(leaves)):
            level = dict(value)
            level.update((leaf, choice >> bit & 1) for bit, leaf in enumerate(leaves))
            for node in order:
                index, output = driver[node]
                cell, pins = cells[instances[index][1]], instances[index][2]
                level[node] = cell.functions[output][0].value(
                    {pin: level.get(pins[pin]) for pin in cell.inputs if pins.get(pin) is not None})
            if level[net] is None:
                return False
        return True

    # The port's combinational fan-out is refined until nothing changes.
    # Each pass keeps every net that the one before found asynchronous as
    # unknown, so no net is masked that the assertion can move.
    masked = set()
    while True:
        origin, causes, asynchronous = propagate(masked)
        near, queue = set(), collections.deque([start])
        while queue:
            for index, _ in loads[queue.popleft()]:
                cell, pins = cells[instances[index][1]], instances[index][2]
                if cell.kind != "combinational":
                    continue
                for output in cell.outputs:
                    target = pins.get(output)
                    if target in asynchronous and target not in near:
                        near.add(target)
                        queue.append(target)
        found = {net for net in near if still(net, asynchronous)}
        if not found - masked:
            break
        masked |= found

    def nearest(net):
        """The register or port whose asynchrony reaches a net through the
        fewest cells."""
        queue, seen = collections.deque([net]), {net}
        while queue:
            net = queue.popleft()
            if net in origin:
                return origin[net]
            for cause in causes[net]:
                if cause not in seen:
                    seen.add(cause)
                    queue.append(cause)
        return "?"

    # The reset port through buffers only
    copies = {start}
    queue = collections.deque([start])
    while queue:
        for index, _ in loads[queue.popleft()]:
            cell, pins = cells[instances[index][1]], instances[index][2]
            target = pins.get(cell.outputs[0]) if cell.buffer else None
            if target is not None and target not in copies:
                copies.add(target)
                queue.append(target)

    def listed(name):
        return any(name == entry or name.startswith(entry + "$") or name.startswith(entry + "[")
                   for entry in listed_names)

    result = {"examined": collections.Counter(), "domain": collections.Counter(), "allowed": [], "reported": [],
              "listed": [],
              "ties": ties, "constant nets": len(value) - 2, "asynchronous nets": len(asynchronous),
              "masked": len(masked)}
    for name, cell_name, pins in sorted(instances, key=lambda instance: natural(instance[0])):
        cell = cells[cell_name]
        if cell.kind == "combinational":
            continue
        result["examined"][cell.kind] += 1
        if any(pins.get(pin) in asynchronous for pin in cell.asyncs):
            result["domain"][cell.kind] += 1
            continue
        hits = [pin for pin in cell.data if pins.get(pin) in asynchronous]
        if not hits:
            continue
        first_stage = (cell.kind == "flip-flop" and set(hits) <= cell.next_state
                       and all(pins[pin] in copies for pin in hits))
        kind = "allowed" if first_stage else "listed" if listed(name) else "reported"
        result[kind].append((name, cell_name, cell.kind, hits, nearest(pins[hits[0]])))

    # A listed name that matches no register is stale, and fails.
    result["stale"] = [entry for entry in listed_names
                       if not any(row[0] == entry or row[0].startswith((entry + "$", entry + "["))
                                  for row in result["listed"])]
    return result


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def counted(counter):
    return ", ".join(plural(counter[kind], kind) for kind in KINDS if counter[kind]) or "none"


def register_line(label, row):
    name, cell, _, hits, origin = row
    more = " (+%s)" % plural(len(hits) - 1, "pin") if len(hits) > 1 else ""
    return "  %-9s %-52s %-32s %s%s  from %s" % (label, name, cell, hits[0], more, origin)


def report(arguments, design, result, constants):
    reset = arguments.reset
    held = " ".join("%s=%d" % item for item in constants.items())
    reported = collections.Counter(row[2] for row in result["reported"])
    lines = ["reset_crossing.py  -  registers that the asynchronous assertion of %s upsets" % reset,
             "netlist     %s, top %s, %s" % (arguments.netlist, arguments.top, plural(len(design.instances), "cell")),
             "liberty     %s" % ", ".join(os.path.basename(path) for path in arguments.liberty),
             "reset       %s, %s" % (reset, plural(result["asynchronous nets"], "asynchronous net")),
             "masked      %s near the port that the assertion cannot move" % plural(result["masked"], "net"),
             "constants   %s; %s, %s on literals, %s in all"
             % (held or "no port", plural(result["ties"], "tie cell"), plural(design.literals, "pin"),
                plural(result["constant nets"], "constant net")),
             "registers   %d examined: %s" % (sum(result["examined"].values()), counted(result["examined"])),
             "domain      %d cleared or preset by %s: %s" % (sum(result["domain"].values()), reset,
                                                             counted(result["domain"])),
             "allowed     %s" % plural(len(result["allowed"]), "synchronizer first stage")]
    lines += [register_line("allowed", row) for row in result["allowed"]]
    lines.append("listed      %s named on the command line" % plural(len(result["listed"]), "register"))
    lines += [register_line("listed", row) for row in result["listed"]]
    lines += ["  STALE     %s matches no register that the reset upsets" % entry for entry in result["stale"]]
    lines.append("reported    %d: %s" % (len(result["reported"]), counted(reported)))
    lines += [register_line("REPORTED", row) for row in result["reported"]]
    if result["stale"]:
        lines.append("FAIL %s on the command line match nothing" % plural(len(result["stale"]), "listed name"))
    if result["reported"]:
        lines.append("FAIL %s outside the domain of %s sample logic that its assertion changes"
                     % (plural(len(result["reported"]), "register"), reset))
    elif not result["stale"]:
        lines.append("PASS no register outside the domain of %s samples logic that its assertion changes" % reset)
    return lines


def emit(lines, path):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        try:
            with open(path, "w") as handle:
                handle.write(text)
        except OSError as error:
            sys.stdout.write("FAIL cannot write %s: %s\n" % (path, error.strerror))
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Registers that the asynchronous assertion of a reset upsets.")
    parser.add_argument("netlist", help="gate-level Verilog netlist, flat or hierarchical")
    parser.add_argument("--liberty", action="append", required=True, metavar="LIB",
                        help="Liberty file of the standard cells or of macros, repeated")
    parser.add_argument("--top", default="icf")
    parser.add_argument("--reset", default="rst_n", metavar="PORT", help="the reset port, asserted asynchronously")
    parser.add_argument("--constant", action="append", metavar="PORT=VALUE",
                        help="a test-mode input held in functional mode, repeated; given, it replaces the default %s"
                        % " ".join(DEFAULT_CONSTANTS))
    parser.add_argument("--listed", action="append", default=[], metavar="INSTANCE",
                        help="a register whose every outcome the design states, repeated; it must match")
    parser.add_argument("--report", metavar="FILE", help="also write the report here")
    arguments = parser.parse_args()

    # A check that cannot run must fail, whatever stops it.
    try:
        cells = read_liberty(arguments.liberty)
        design = Design(arguments.netlist, cells, arguments.top)
        if design.ports.get(arguments.reset) not in ("input", "inout"):
            raise InputError("%s has no input port %s" % (arguments.netlist, arguments.reset))
        constants = read_constants(arguments.constant or DEFAULT_CONSTANTS, design, arguments.reset)
        result = check(design, cells, arguments.reset, constants, arguments.listed)
    except Exception as error:
        message = str(error) if isinstance(error, InputError) else "%s: %s" % (type(error).__name__, error)
        emit(["reset_crossing.py  -  %s" % arguments.netlist, "FAIL cannot run: %s" % message], arguments.report)
        return 2
    if not emit(report(arguments, design, result, constants), arguments.report):
        return 2
    return 1 if result["reported"] or result["stale"] else 0


if __name__ == "__main__":
    sys.exit(main())
