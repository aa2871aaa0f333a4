#!/usr/bin/env python3
# Memory macro input sources

import argparse
import bisect
import os
import re
import sys
from collections import Counter

MACRO_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"


class CheckError(Exception):
    pass


def say(text):
    print(f"macro_inputs: {text}", flush=True)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)'
    r'|(?P<string>"(?:\\.|[^"\\])*")'
    r'|(?P<punct>[(){};:,])'
    r'|(?P<word>(?:[^\s(){};:,"\[\]\\/]|/(?![*/])|\[[^\]\n]*\])+)'
    r'|(?P<bad>.)', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


# Read the group tree of one Liberty file
def parse_liberty(path):
    text = open(path).read()
    tokens = []
    fresh = True
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            fresh = fresh or ("\n" in match.group() and not match.group().startswith("\\"))
            continue
        if kind == "bad":
            problem = "unterminated string" if match.group() == '"' else f"unparsed character {match.group()!r}"
            raise CheckError(f"{path} line {line_of(text, match.start())}: {problem}")
        tokens.append((kind, match.group(), match.start(), fresh))
        fresh = False
    index = 0

    def fail(message, at):
        position = tokens[at][2] if at < len(tokens) else len(text)
        raise CheckError(f"{path} line {line_of(text, position)}: {message}")

    def body(group, closing):
        nonlocal index
        while True:
            if index >= len(tokens):
                if closing:
                    fail(f"the file ends inside {group.kind}", index)
                return
            kind, value = tokens[index][:2]
            if value == "}" and kind == "punct":
                if not closing:
                    fail("unmatched }", index)
                index += 1
                return
            if kind not in ("word", "string"):
                fail(f"unparsed statement at {value!r}", index)
            name = value
            index += 1
            if index >= len(tokens):
                fail(f"the file ends after {name}", index)
            mark = tokens[index][1]
            if mark == ":":
                index += 1
                values = []
                while index < len(tokens) and tokens[index][1] != ";" and not (values and tokens[index][3]):
                    if tokens[index][0] == "punct":
                        fail(f"unparsed value of {name}", index)
                    values.append(unquote(tokens[index][1]))
                    index += 1
                if not values:
                    fail(f"attribute {name} has no value", index)

                # Step over the ; which some kits leave out at the end of the line
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
                group.attributes[name] = " ".join(values)
            elif mark == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][1] != ")":
                    if tokens[index][1] != ",":
                        if tokens[index][0] == "punct":
                            fail(f"unparsed argument of {name}", index)
                        args.append(unquote(tokens[index][1]))
                    index += 1
                index += 1
                if index >= len(tokens):
                    fail(f"the file ends after {name}", index)
                if tokens[index][1] == "{":
                    index += 1
                    child = Group(name, args)
                    group.children.append(child)
                    body(child, True)
                elif tokens[index][1] == ";":
                    index += 1
                    group.attributes.setdefault(name, args)
                else:
                    fail(f"{name}(...) followed by neither {{ nor ;", index)
            else:
                fail(f"unparsed statement {name} {mark}", index)

    top = Group("file", [])
    body(top, False)
    return top


# Turn a Liberty function into a tree of tuples
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError(f"function {text!r} ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"function {text!r} has an unmatched (")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("var", token)
        else:
            raise CheckError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"function {text!r}: unparsed {tokens[position]!r}")
    return tree


def function_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for part in tree[1:]:
        if isinstance(part, tuple):
            function_inputs(part, found)
    return found


# Evaluate with 0, 1 and None for unknown
def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.clocks = set()
        self.asynchronous = []
        self.tie = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    # Mark tie cells, with constant outputs and no inputs
    def settle(self):
        outputs = [pin for pin, direction in self.pins.items() if direction != "input"]
        self.tie = bool(self.kind == "logic" and outputs and not self.inputs()
                        and all(self.functions.get(pin) in (("const", 0), ("const", 1)) for pin in outputs))


# Collect cells, pins and register controls
def read_liberty(path, cells, macro_cell):
    if not os.path.isfile(path):
        raise CheckError(f"missing Liberty {path}")
    top = parse_liberty(path)
    libraries = [group for group in top.children if group.kind == "library"]
    if len(libraries) != 1 or top.attributes:
        raise CheckError(f"{path} does not hold exactly one library group")
    library = libraries[0]
    types = {}
    for group in library.children:
        if group.kind == "type":
            try:
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise CheckError(f"{path}: type {group.args} without bit_from and bit_to")
    count = 0
    for group in library.children:
        if group.kind != "cell":
            continue
        if len(group.args) != 1:
            raise CheckError(f"{path}: cell group with arguments {group.args}")
        cell = Cell(group.args[0])
        for child in group.children:
            if child.kind == "pin":
                for name in child.args:
                    read_pin(path, cell, name, child, child.attributes.get("direction"))
            elif child.kind == "bus":
                type_name = child.attributes.get("bus_type")
                if type_name not in types:
                    raise CheckError(f"{path}: bus {child.args} of {cell.name} has unknown bus_type {type_name}")
                first, last = types[type_name]
                step = -1 if first >= last else 1
                for name in child.args:
                    bits = [f"{name}[{k}]" for k in range(first, last + step, step)]
                    cell.buses[name] = bits
                    for bit in bits:
                        read_pin(path, cell, bit, child, child.attributes.get("direction"))
            elif child.kind in ("ff", "ff_bank"):
                cell.kind = "register"
                for role in ("clear", "preset"):
                    if role in child.attributes:
                        expression = child.attributes[role]
                        cell.asynchronous.append((role, expression, parse_function(expression)))
            elif child.kind in ("latch", "latch_bank"):
                cell.kind = "latch"
            elif child.kind == "statetable" and cell.kind == "logic":
                cell.kind = "state table"
            elif child.kind == "memory":
                cell.kind = "macro"
        if "clock_gating_integrated_cell" in group.attributes:
            cell.kind = "clock gate"
        if cell.name == macro_cell:
            cell.kind = "macro"
        for role, expression, tree in cell.asynchronous:
            for pin in function_inputs(tree):
                if cell.pins.get(pin) != "input":
                    raise CheckError(f"{path}: {role} {expression!r} of {cell.name} names {pin}, not an input pin")
        cell.settle()
        if cell.name in cells:
            raise CheckError(f"{path}: cell {cell.name} is also in an earlier Liberty")
        cells[cell.name] = cell
        count += 1
    if count == 0:
        raise CheckError(f"{path} holds no cell")
    say(f"read {count} cells from {path}")


def read_pin(path, cell, name, group, direction):
    if direction not in ("input", "output", "inout", "internal"):
        raise CheckError(f"{path}: pin {name} of {cell.name} has direction {direction}")
    if direction == "internal":
        return
    cell.pins[name] = direction
    if group.attributes.get("clock") == "true":
        cell.clocks.add(name)
    if "function" in group.attributes and direction != "input":
        cell.functions[name] = parse_function(group.attributes["function"])


# Netlist

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|/\*.*?\*/|//[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{},;:.=])"
    r"|(?P<bad>.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def width(self, name):
        msb, lsb = self.ranges[name]
        return 1 if msb is None else abs(msb - lsb) + 1


class Source:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        self.path = path
        self.text = open(path).read()
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]

        # Keep the tokens in flat lists rather than a tuple each
        # A routed netlist with its fill cells has millions of tokens.
        self.kinds = []
        self.values = []
        self.starts = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                self.fail(f"unparsed character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.kinds.append(kind)
            self.values.append(sys.intern(value))
            self.starts.append(match.start())
        self.index = 0

    def line(self, position):
        return bisect.bisect_left(self.newlines, position) + 1

    def fail(self, message, position=None):
        if position is None:
            position = self.starts[self.index] if self.index < len(self.starts) else len(self.text)
        raise CheckError(f"{self.path} line {self.line(position)}: {message}")

    def end(self, at):
        return self.starts[at] + len(self.values[at]) + (self.kinds[at] == "escaped")

    def peek(self, ahead=0):
        at = self.index + ahead
        if at >= len(self.kinds):
            return (None, None, len(self.text), len(self.text))
        return (self.kinds[at], self.values[at], self.starts[at], self.end(at))

    def take(self):
        token = self.peek()
        if token[0] is None:
            self.fail("the file ends early")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[0] not in ("punct", "name"):
            self.fail(f"expected {value!r}, found {token[1]!r}", token[2])
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped") or (token[0] == "name" and token[1] in KEYWORDS):
            self.fail(f"expected a name, found {token[1]!r}", token[2])
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"expected a number, found {token[1]!r}", token[2])
        return int(token[1])


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "signed"}


# Parse an expression into a tree of tuples
def parse_expression(source):
    kind, value, start, _ = source.peek()
    if value == "{" and kind == "punct":
        source.take()
        if source.peek()[0] == "number" and source.peek(1)[1] == "{":
            count = source.integer()
            source.expect("{")
            parts = expression_list(source)
            source.expect("}")
            source.expect("}")
            return ("repeat", count, parts, start)
        parts = expression_list(source)
        source.expect("}")
        return ("concat", parts, start)
    if kind == "number":
        source.take()
        match = re.match(r"(\d+)'([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$", value)
        if not match:
            source.fail(f"unsized number {value} in a connection", start)
        width = int(match.group(1))
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if per_digit is None:
            if re.search("[xz]", digits):
                source.fail(f"decimal constant {value} with x or z", start)
            number = int(digits)
            bits = [(number >> k) & 1 for k in range(width)]
        else:
            bits = []
            for digit in reversed(digits):
                if digit in "xz":
                    bits.extend([None] * per_digit)
                else:
                    number = int(digit, 16)
                    if number >> per_digit:
                        source.fail(f"digit {digit} in {value}", start)
                    bits.extend((number >> k) & 1 for k in range(per_digit))
            fill = bits[-1] if bits and bits[-1] is None else 0
            bits = (bits + [fill] * width)[:width]
        return ("const", list(reversed(bits)), start)
    name = source.identifier()
    if source.peek()[1] == "[" and source.peek()[0] == "punct":
        source.take()
        high = source.integer()
        low = high
        if source.peek()[1] == ":":
            source.take()
            low = source.integer()
        source.expect("]")
        return ("select", name, high, low, start)
    return ("ref", name, start)


def expression_list(source):
    parts = [parse_expression(source)]
    while source.peek()[1] == ",":
        source.take()
        parts.append(parse_expression(source))
    return parts


# Split the file into modules of declarations, assigns and instances
def parse_netlist(source):
    modules = {}
    while source.peek()[0] is not None:
        if source.peek()[1] != "module":
            source.fail(f"unparsed statement at {source.peek()[1]!r}")
        source.take()
        module = Module(source.identifier())
        if module.name in modules:
            source.fail(f"module {module.name} defined twice")
        modules[module.name] = module
        if source.peek()[1] == "(":
            source.take()
            if source.peek()[1] != ")":
                module.ports.append(source.identifier())
                while source.peek()[1] == ",":
                    source.take()
                    module.ports.append(source.identifier())
            source.expect(")")
        source.expect(";")
        while True:
            kind, value, start, _ = source.peek()
            if kind is None:
                source.fail(f"module {module.name} has no endmodule")
            if value == "endmodule" and kind == "name":
                source.take()
                break
            if value in ("input", "output", "inout", "wire") and kind == "name":
                parse_declaration(source, module)
            elif value == "assign" and kind == "name":
                source.take()
                while True:
                    left = parse_expression(source)
                    source.expect("=")
                    right = parse_expression(source)
                    module.assigns.append((left, right))
                    if source.peek()[1] != ",":
                        break
                    source.take()
                source.expect(";")
            elif kind in ("name", "escaped") and source.peek(1)[0] in ("name", "escaped") and source.peek(2)[1] == "(":
                parse_instance(source, module)
            else:
                source.fail(f"unparsed statement at {value!r} in module {module.name}")
        for port in module.ports:
            if port not in module.directions:
                source.fail(f"port {port} of module {module.name} has no direction")
    if not modules:
        raise CheckError(f"{source.path} holds no module")
    return modules


def parse_declaration(source, module):
    kind = source.take()[1]
    if source.peek()[1] == "signed":
        source.take()
    bounds = (None, None)
    if source.peek()[1] == "[":
        source.take()
        msb = source.integer()
        source.expect(":")
        lsb = source.integer()
        source.expect("]")
        bounds = (msb, lsb)
    while True:
        start = source.peek()[2]
        name = source.identifier()
        if name in module.ranges and module.ranges[name] != bounds:
            source.fail(f"{name} declared with two widths in module {module.name}", start)
        module.ranges[name] = bounds
        if kind != "wire":
            if name in module.directions and module.directions[name] != kind:
                source.fail(f"{name} declared both {module.directions[name]} and {kind}", start)
            module.directions[name] = kind
        if source.peek()[1] != ",":
            break
        source.take()
    source.expect(";")


def parse_instance(source, module):
    start = source.peek()[2]
    cell = source.identifier()
    name = source.identifier()
    source.expect("(")
    connections = {}
    while source.peek()[1] != ")":
        if source.peek()[1] != ".":
            source.fail(f"instance {name} has a connection by position")
        source.take()
        pin = source.identifier()
        if pin in connections:
            source.fail(f"pin {pin} of instance {name} connected twice")
        source.expect("(")
        if source.peek()[1] == ")":
            connections[pin] = None
        else:
            first = source.index
            expression = parse_expression(source)
            last = source.index - 1
            connections[pin] = (expression, source.starts[first], source.end(last), source.kinds[last] == "escaped")
        source.expect(")")
        if source.peek()[1] == ",":
            source.take()
        elif source.peek()[1] != ")":
            source.fail(f"expected , or ) in instance {name}")
    source.expect(")")
    source.expect(";")
    module.instances.append((cell, name, connections, start))


class Instance:
    __slots__ = ("path", "cell", "pins", "module", "statement", "scope")

    def __init__(self, path, cell, module, statement, scope):
        self.path = path
        self.cell = cell
        self.pins = {}
        self.module = module
        self.statement = statement
        self.scope = scope


class Netlist:
    def __init__(self):
        self.parent = [0, 1]
        self.names = ["1'b0", "1'b1"]
        self.instances = []
        self.drivers = {}
        self.ports = []
        self.scopes = {}
        self.undefined = set()
        self.implicit = 0

    def new_bit(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, bit):
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if a < 2 and b < 2:
            raise CheckError("an assign joins 1'b0 and 1'b1")
        self.parent[max(a, b)] = min(a, b)

    def name(self, bit):
        return self.names[self.find(bit)]


def expression_bits(expression, scope, module, netlist, source, prefix):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(part, scope, module, netlist, source, prefix)]
    if kind == "repeat":
        inner = [bit for part in expression[2] for bit in expression_bits(part, scope, module, netlist, source, prefix)]
        return inner * expression[1]
    if kind == "const":
        bits = []
        for value in expression[1]:
            if value is None:
                bit = netlist.new_bit("1'bx")
                netlist.undefined.add(bit)
                bits.append(bit)
            else:
                bits.append(value)
        return bits
    name = expression[1]

    # Take an undeclared name as an implicit scalar net
    # OpenROAD leaves its _NC nets on open bus bits undeclared.
    if name not in scope and kind == "ref":
        scope[name] = [netlist.new_bit(prefix + name)]
        module.ranges[name] = (None, None)
        netlist.implicit += 1

    # Read a select of an undeclared bus as the escaped bit name, as OpenROAD writes it
    if name not in scope:
        if expression[2] == expression[3] and f"{name}[{expression[2]}]" in scope:
            return list(scope[f"{name}[{expression[2]}]"])
        source.fail(f"select of the undeclared net {name} in module {module.name}", expression[-1])
    bits = scope[name]
    if kind == "ref":
        return list(bits)
    msb, lsb = module.ranges[name]
    high, low = expression[2], expression[3]
    if msb is None:
        source.fail(f"bit select of the scalar {name} in module {module.name}", expression[-1])

    def offset(k):
        if not min(msb, lsb) <= k <= max(msb, lsb):
            source.fail(f"{name}[{k}] outside [{msb}:{lsb}] in module {module.name}", expression[-1])
        return msb - k if msb >= lsb else k - msb

    step = -1 if high >= low else 1
    return [bits[offset(k)] for k in range(high, low + step, step)]


# Flatten the hierarchy below the top module
def elaborate(source, modules, cells, top_name):
    instantiated = {cell for module in modules.values() for cell, *_ in module.instances}
    if top_name is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            names = ", ".join(sorted(tops)[:5])
            raise CheckError(f"{source.path}: {len(tops)} modules are instantiated nowhere ({names}), name the top")
        top_name = tops[0]
    if top_name not in modules:
        raise CheckError(f"{source.path}: no module {top_name}")
    netlist = Netlist()
    active = []

    def build(module, prefix, port_bits):
        if module.name in active:
            raise CheckError(f"{source.path}: module {module.name} instantiates itself")
        active.append(module.name)
        scope = {}
        for name, (msb, lsb) in module.ranges.items():
            if name in port_bits:
                scope[name] = port_bits[name]
            elif msb is None:
                scope[name] = [netlist.new_bit(prefix + name)]
            else:
                step = -1 if msb >= lsb else 1
                scope[name] = [netlist.new_bit(f"{prefix}{name}[{k}]") for k in range(msb, lsb + step, step)]
        netlist.scopes[prefix] = scope
        if not prefix:
            for name in module.ports:
                netlist.ports.append((name, module.directions[name], scope[name], module.ranges[name]))
        for left, right in module.assigns:
            left_bits = expression_bits(left, scope, module, netlist, source, prefix)
            right_bits = expression_bits(right, scope, module, netlist, source, prefix)
            if len(left_bits) != len(right_bits):
                source.fail(f"assign of {len(right_bits)} bits to {len(left_bits)} in module {module.name}", left[-1])
            if any(bit < 2 or bit in netlist.undefined for bit in left_bits):
                source.fail(f"assign to a constant in module {module.name}", left[-1])
            for a, b in zip(left_bits, right_bits):
                netlist.join(a, b)
        for statement, (cell_name, name, connections, start) in enumerate(module.instances):
            bits = {}
            for pin, connection in connections.items():
                if connection is not None:
                    bits[pin] = expression_bits(connection[0], scope, module, netlist, source, prefix)
            if cell_name in modules:
                child = modules[cell_name]
                child_ports = {}
                for pin in bits:
                    if pin not in child.directions:
                        source.fail(f"module {cell_name} has no port {pin} (instance {name})", start)
                for port in child.ports:
                    width = child.width(port)
                    if port in bits:
                        if len(bits[port]) != width:
                            source.fail(f"port {port} of {name} is {width} bits, connected to {len(bits[port])}", start)
                        child_ports[port] = bits[port]
                    else:
                        child_ports[port] = [netlist.new_bit(f"{prefix}{name}/{port}") for _ in range(width)]
                build(child, f"{prefix}{name}/", child_ports)
            elif cell_name in cells:
                cell = cells[cell_name]
                instance = Instance(prefix + name, cell, module, statement, prefix)
                for pin, pin_bits in bits.items():
                    names = cell.buses.get(pin, [pin] if pin in cell.pins else None)
                    if names is None:
                        source.fail(f"cell {cell_name} has no pin {pin} (instance {name})", start)
                    if len(names) != len(pin_bits):
                        source.fail(f"pin {pin} of {name} is {len(names)} bits, connected to {len(pin_bits)}", start)
                    for pin_name, bit in zip(names, pin_bits):
                        instance.pins[pin_name] = bit
                netlist.instances.append(instance)
            else:
                source.fail(f"cell {cell_name} of instance {name} is in neither the Liberty nor the netlist", start)
        active.pop()

    build(modules[top_name], "", {})

    # Record the drivers of each net
    for bit in netlist.undefined:
        netlist.drivers.setdefault(netlist.find(bit), []).append(("undefined", bit))
    for name, direction, bits, (msb, lsb) in netlist.ports:
        if direction == "output":
            continue
        for k, bit in enumerate(bits):
            label = name if msb is None else f"{name}[{msb - k if msb >= lsb else msb + k}]"
            netlist.drivers.setdefault(netlist.find(bit), []).append(("port", label, direction))
    for instance in netlist.instances:
        for pin, bit in instance.pins.items():
            if instance.cell.pins[pin] != "input":
                netlist.drivers.setdefault(netlist.find(bit), []).append(("pin", instance, pin))
    return netlist, top_name, len(modules)


# Cone tracing

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.values = {}
        self.starts = {}
        self.keys = []
        self.verdicts = {}

    def start(self, key):
        if key not in self.starts:
            self.starts[key] = len(self.keys)
            self.keys.append(key)
        return self.starts[key]

    # Name the start points or the nets behind one net
    def step(self, root):
        netlist = self.netlist
        if root < 2:
            return [self.start(("constant", root))], []
        drivers = netlist.drivers.get(root, [])
        if not drivers:
            return [self.start(("undriven", root))], []
        if len(drivers) > 1:
            return [self.start(("drivers", root, len(drivers)))], []
        driver = drivers[0]
        if driver[0] == "port":
            return [self.start(("port", driver[1], driver[2]))], []
        if driver[0] == "undefined":
            return [self.start(("undefined", root))], []
        instance, pin = driver[1], driver[2]
        cell = instance.cell
        if cell.kind == "logic" and cell.pins[pin] == "output" and pin in cell.functions:
            if cell.tie:
                return [self.start(("tie", instance, pin))], []
            found, behind = [], []
            for input_pin in cell.inputs():
                if input_pin in instance.pins:
                    behind.append(netlist.find(instance.pins[input_pin]))
                else:
                    found.append(self.start(("open", instance, input_pin)))
            return found, behind
        return [self.start(("cell", instance, pin))], []

    # Collect the start points of a net, depth first without recursion
    def cone(self, root):
        if root in self.memo:
            return self.memo[root]
        visiting = {root}
        found, behind = self.step(root)
        stack = [(root, iter(behind), set(found))]
        while stack:
            net, pending, collected = stack[-1]
            descended = False
            for child in pending:
                if child in self.memo:
                    collected |= self.memo[child]
                elif child in visiting:
                    collected.add(self.start(("loop", child)))
                else:
                    visiting.add(child)
                    found, behind = self.step(child)
                    stack.append((child, iter(behind), set(found)))
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            visiting.discard(net)
            result = frozenset(collected)
            self.memo[net] = result
            if stack:
                stack[-1][2].update(result)
        return self.memo[root]

    # Find the constant value of a net through logic, None where it has none
    def value(self, root):
        if root in self.values:
            return self.values[root]
        path = {root}
        stack = [(root, iter(self.logic_inputs(root)))]
        while stack:
            net, pending = stack[-1]
            descended = False
            for child in pending:
                if child not in self.values and child not in path:
                    path.add(child)
                    stack.append((child, iter(self.logic_inputs(child))))
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            path.discard(net)
            self.values[net] = self.settle(net)
        return self.values[root]

    def logic_driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] != "pin":
            return None
        instance, pin = drivers[0][1], drivers[0][2]
        if instance.cell.kind != "logic" or pin not in instance.cell.functions:
            return None
        tree = instance.cell.functions[pin]
        inputs = {name: self.netlist.find(instance.pins[name])
                  for name in function_inputs(tree) if name in instance.pins}
        return tree, inputs

    def logic_inputs(self, net):
        driver = None if net < 2 else self.logic_driver(net)
        return [] if driver is None else list(driver[1].values())

    # Evaluate one net, taking nets on a loop as unknown
    def settle(self, net):
        if net < 2:
            return net
        driver = self.logic_driver(net)
        if driver is None:
            return None
        tree, inputs = driver
        return evaluate(tree, {name: self.values.get(bit) for name, bit in inputs.items()})

    # Pass or describe the fault of one start point
    def verdict(self, number, key):
        if number in self.verdicts:
            return self.verdicts[number]
        netlist = self.netlist
        kind = key[0]
        problem = None
        if kind == "constant":
            text = f"constant {netlist.names[key[1]]}"
        elif kind == "tie":
            text = f"{key[1].path}/{key[2]} ({key[1].cell.name})"
        elif kind == "undriven":
            text, problem = f"net {netlist.name(key[1])}", "undriven net"
        elif kind == "drivers":
            text, problem = f"net {netlist.name(key[1])}", f"net with {key[2]} drivers"
        elif kind == "undefined":
            text, problem = f"net {netlist.name(key[1])}", "undefined constant x"
        elif kind == "port":
            text, problem = f"port {key[1]}", f"top-level {key[2]} port"
        elif kind == "loop":
            text, problem = f"net {netlist.name(key[1])}", "combinational loop"
        elif kind == "open":
            text, problem = f"{key[1].path}/{key[2]} ({key[1].cell.name})", "unconnected input"
        else:
            instance, pin = key[1], key[2]
            cell = instance.cell
            text = f"{instance.path}/{pin} ({cell.name})"
            if cell.pins[pin] == "inout":
                problem = "inout pin"
            elif cell.kind == "register":
                problem = self.register_fault(instance)
            elif cell.kind == "macro":
                problem = "macro output"
            elif cell.kind in ("latch", "clock gate", "state table"):
                problem = cell.kind
            else:
                problem = "output without a function"
        self.verdicts[number] = (text, problem)
        return self.verdicts[number]

    def register_fault(self, instance):
        faults = []
        for role, expression, tree in instance.cell.asynchronous:
            values = {}
            for pin in sorted(function_inputs(tree)):
                if pin not in instance.pins:
                    faults.append(f"{role} {pin} unconnected")
                    continue
                root = self.netlist.find(instance.pins[pin])
                values[pin] = self.value(root)
                if values[pin] is None:
                    faults.append(f"{role} {pin} on net {self.netlist.names[root]}")
            if len(values) == len(function_inputs(tree)) and None not in values.values() \
                    and evaluate(tree, values) != 0:
                faults.append(f"{role} {expression} held active")
        return "register with " + ", ".join(faults) if faults else None


def macro_pins(cell):
    return [pin for pin, direction in cell.pins.items() if direction == "input" and pin not in cell.clocks]


def read_design(arguments):
    cells = {}
    if not arguments.liberty:
        raise CheckError("no Liberty given")
    for path in arguments.liberty:
        read_liberty(path, cells, arguments.macro)
    if arguments.macro not in cells:
        raise CheckError(f"no Liberty holds the macro {arguments.macro}")
    source = Source(arguments.netlist)
    modules = parse_netlist(source)
    netlist, top, module_count = elaborate(source, modules, cells, arguments.top)
    macros = [instance for instance in netlist.instances if instance.cell.name == arguments.macro]
    say(f"read {len(netlist.instances)} cells in {module_count} modules from {arguments.netlist}, top {top}, "
        f"{len(macros)} instances of {arguments.macro}")
    if netlist.implicit:
        say(f"{netlist.implicit} undeclared nets taken as implicit wires")
    if not macros:
        raise CheckError(f"{arguments.netlist} has no instance of {arguments.macro}")
    return source, netlist, macros


# Trace every macro input and list the faulty start points
def check(arguments):
    source, netlist, macros = read_design(arguments)
    tracer = Tracer(netlist)
    pin_count = 0
    bad_pins = 0
    bad_macros = 0
    reached = set()
    bad_starts = set()
    for macro in macros:
        pins = macro_pins(macro.cell)
        clocks = ", ".join(sorted(macro.cell.clocks)) or "none"
        lines = []
        macro_starts = set()
        macro_bad = set()
        for pin in pins:
            pin_count += 1
            if pin not in macro.pins:
                number = tracer.start(("open", macro, pin))
                starts = {number}
            else:
                starts = tracer.cone(netlist.find(macro.pins[pin]))
            macro_starts |= starts
            faulty = False
            for number in sorted(starts):
                text, problem = tracer.verdict(number, tracer.keys[number])
                if problem:
                    faulty = True
                    macro_bad.add(number)
                    lines.append(f"{macro.path} {pin} <- {text}: {problem}")
            bad_pins += faulty
        reached |= macro_starts
        bad_starts |= macro_bad
        counts = f"{len(pins)} pins traced past the clocks {clocks}, {len(macro_starts)} start points"
        if lines:
            bad_macros += 1
            say(f"macro {macro.path}: {counts}, {len(macro_bad)} faulty on {len(lines)} paths")
            for line in lines:
                print(f"macro_inputs:   {line}")
        else:
            say(f"macro {macro.path}: {counts}, all constant or from registers without a live clear or preset")
    if bad_macros:
        say(f"FAIL {bad_macros} of {len(macros)} macros, {bad_pins} of {pin_count} pins reach "
            f"{len(bad_starts)} faulty start points of {len(reached)}")
        return 1
    say(f"PASS {len(macros)} macros, {pin_count} pins traced, {len(reached)} start points")
    return 0


# Connect one register's clear to the reset net of its neighbours
def plant(arguments):
    source, netlist, macros = read_design(arguments)
    tracer = Tracer(netlist)
    macro = macros[0]
    if arguments.plant_pin not in macro.pins:
        raise CheckError(f"{macro.path} has no connected pin {arguments.plant_pin}")
    candidates = []
    for number in tracer.cone(netlist.find(macro.pins[arguments.plant_pin])):
        key = tracer.keys[number]
        if key[0] == "cell" and key[1].cell.kind == "register" and tracer.verdict(number, key)[1] is None:
            candidates.append(key[1])
    if not candidates:
        raise CheckError(f"no register with an idle clear drives {macro.path} {arguments.plant_pin}")
    register = sorted(candidates, key=lambda instance: instance.path)[0]
    clears = [tree for role, _, tree in register.cell.asynchronous if role == "clear"]
    if not clears:
        raise CheckError(f"{register.path} ({register.cell.name}) has no clear pin to plant on")
    pin = sorted(function_inputs(clears[0]))[0]

    # Count the registers on each live clear net
    users = Counter()
    for instance in netlist.instances:
        if instance is not register and instance.cell.kind == "register" and pin in instance.pins:
            root = netlist.find(instance.pins[pin])
            if tracer.value(root) is None:
                users[root] += 1

    # Name those nets in the register's own module
    local = {}
    for name, bits in netlist.scopes[register.scope].items():
        msb, lsb = register.module.ranges[name]
        written = name if re.match(r"[A-Za-z_][\w$]*$", name) and name not in KEYWORDS else f"\\{name} "
        for k, bit in enumerate(bits):
            root = netlist.find(bit)
            if root in users and root not in local:
                local[root] = written if msb is None else f"{written}[{msb - k if msb >= lsb else msb + k}]"
    if not local:
        raise CheckError(f"module {register.module.name} sees no net that clears other registers")

    # Take the busiest, and a top-level port only when there is no other
    # The port is the reset synchronizer's own input.
    def rank(root):
        from_port = any(driver[0] == "port" for driver in netlist.drivers.get(root, []))
        return (from_port, -users[root], local[root])

    reset_root = min(local, key=rank)
    reset = local[reset_root]
    connection = register.module.instances[register.statement][2].get(pin)
    if connection is None:
        raise CheckError(f"{register.path} {pin} is unconnected, there is no connection to rewrite")
    before = source.text[connection[1]:connection[2]]
    planted = source.text[:connection[1]] + reset + source.text[connection[2]:]
    with open(arguments.plant, "w") as handle:
        handle.write(planted)
    say(f"planted register {register.path}")
    say(f"{pin} of {register.path} ({register.cell.name}) moved from {before} to {reset.strip()} in module "
        f"{register.module.name}, net {netlist.names[reset_root]} that clears {users[reset_root]} other registers, "
        f"written to {arguments.plant}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sources of the memory macro inputs")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro", default=MACRO_CELL)
    parser.add_argument("--top")
    parser.add_argument("--plant", help="write a copy with one register's clear on the reset net")
    parser.add_argument("--plant-pin", default="A_WEN")
    arguments = parser.parse_args()
    try:
        return plant(arguments) if arguments.plant else check(arguments)
    except CheckError as error:
        say(f"FAIL {error}")
    except (OSError, UnicodeDecodeError, RecursionError, MemoryError) as error:
        say(f"FAIL cannot run: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
