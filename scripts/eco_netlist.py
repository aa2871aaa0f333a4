# Gate netlist reader for the ECO patch

import re
import sys
from collections import defaultdict

import numpy as np


# Read cell pins and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
                if match and cell is None:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', stripped)
                if match and cell is not None and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', stripped):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
                    match = re.match(r'(state_function|internal_node)\b', stripped)
                    if match:
                        cell["sequential"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Direction of a pin, or of the bus that holds it
def pin_direction(liberty, cell_type, pin):
    pins = liberty[cell_type]["pins"]
    if pin not in pins:
        pin = pin.split("[")[0]
    return pins[pin]["direction"]


# Turn a Liberty function into a Python expression on integer arrays
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()']|\s+|1|0", text)
    output = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        operand = re.match(r"[A-Za-z_]\w*$|[01]$|\)$", token) is not None
        if previous_operand and (re.match(r"[A-Za-z_(!01]", token) and token != ")"):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "'":
            raise ValueError(f"postfix complement in '{text}' is not handled")
        elif token == "1":
            output.append("ONES")
        elif token == "0":
            output.append("ZEROS")
        elif token in ("(", ")"):
            output.append(token)
        else:
            output.append(f"v['{token}']")
        previous_operand = operand and token != "!"
    return compile(" ".join(output), text, "eval")


class Netlist:
    """A flat gate netlist: bits are integers, 0 and 1 are the constants."""

    def __init__(self):
        self.parent = [0, 1]
        self.names = {}
        self.instances = {}
        self.ports = {}

    def new_bit(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, bit):
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if a < 2 and b < 2:
            raise ValueError("constant 0 joined to constant 1")
        if b < 2:
            a, b = b, a
        self.parent[b] = a


# Split Verilog text into tokens
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{},;:.=]|\S")
    return pattern.findall(text)


# Parse each module into declarations, instances and assigns
def parse_modules(path):
    tokens = tokenize(open(path).read())
    modules = {}
    index = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = name_of(tokens[index + 1])
        module = {"ports": [], "wires": {}, "instances": [], "assigns": []}
        modules[name] = module
        index += 2
        depth = 0
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                index += 1
                msb = lsb = None
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                while True:
                    wire = name_of(tokens[index])
                    module["wires"].setdefault(wire, (msb, lsb))
                    if kind != "wire":
                        module["ports"].append((wire, kind))
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif token == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                module["assigns"].append((tokens[index + 1:equal], tokens[equal + 1:end]))
                index = end + 1
            else:
                cell_type = name_of(token)
                index += 1
                if tokens[index] == "#":
                    raise ValueError(f"parameterized instance of {cell_type} in {name}")
                instance = name_of(tokens[index])
                index += 1
                assert tokens[index] == "(", (cell_type, instance, tokens[index])
                index += 1
                connections = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    assert tokens[index] == ".", (instance, tokens[index])
                    pin = name_of(tokens[index + 1])
                    assert tokens[index + 2] == "("
                    depth = 1
                    end = index + 3
                    while depth:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                        end += 1
                    connections[pin] = tokens[index + 3:end - 1]
                    index = end
                index += 1
                assert tokens[index] == ";"
                index += 1
                module["instances"].append((cell_type, instance, connections))
        index += 1
    return modules


# Resolve an expression to a list of bits, most significant first
def expression_bits(tokens, resolve, module):
    bits = []
    index = 0

    def one(index):
        token = tokens[index]
        if token == "{":
            inner = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = one(index)
                inner.extend(part)
            return inner, index + 1
        match = re.match(r"(\d+)'([bhdo])([0-9a-fA-FxzXZ_]+)$", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            if re.search(r"[xzXZ]", digits):
                value = 0
            else:
                value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2)])
            return [(value >> (width - 1 - k)) & 1 for k in range(width)], index + 1
        name = token[1:] if token.startswith("\\") else token
        msb, lsb = module["wires"][name]
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                end = index + 6
            else:
                low = high
                end = index + 4
            step = -1 if high >= low else 1
            return [resolve(name, k) for k in range(high, low + step, step)], end
        if msb is None:
            return [resolve(name, None)], index + 1
        step = -1 if msb >= lsb else 1
        return [resolve(name, k) for k in range(msb, lsb + step, step)], index + 1

    while index < len(tokens):
        part, index = one(index)
        bits.extend(part)
    return bits


# Flatten the hierarchy below the top into one netlist
def read_netlist(path, liberty, top):
    modules = parse_modules(path)
    netlist = Netlist()

    def elaborate(module_name, prefix, port_bits):
        module = modules[module_name]
        local = {}

        def resolve(name, bit):
            key = (name, bit)
            if key not in local:
                if name in port_bits:
                    msb, lsb = module["wires"][name]
                    offset = 0 if msb is None else (msb - bit if msb >= lsb else bit - msb)
                    local[key] = port_bits[name][offset]
                else:
                    local[key] = netlist.new_bit()
                    label = prefix + name + ("" if bit is None else f"[{bit}]")
                    netlist.names.setdefault(local[key], label)
            return local[key]

        for left, right in module["assigns"]:
            left_bits = expression_bits(left, resolve, module)
            right_bits = expression_bits(right, resolve, module)
            for a, b in zip(left_bits, right_bits):
                netlist.union(a, b)
        for cell_type, instance, connections in module["instances"]:
            bits = {pin: expression_bits(tokens, resolve, module) for pin, tokens in connections.items()}
            if cell_type in modules:
                child = modules[cell_type]
                child_ports = {}
                for wire, _ in child["ports"]:
                    msb, lsb = child["wires"][wire]
                    width = 1 if msb is None else abs(msb - lsb) + 1
                    child_ports[wire] = bits.get(wire) or [netlist.new_bit() for _ in range(width)]
                elaborate(cell_type, prefix + instance + "/", child_ports)
            elif cell_type in liberty:
                pins = {}
                for pin, pin_bits in bits.items():
                    if len(pin_bits) == 1:
                        pins[pin] = pin_bits[0]
                        continue
                    for offset, bit in enumerate(pin_bits):
                        pins[f"{pin}[{len(pin_bits) - 1 - offset}]"] = bit
                netlist.instances[prefix + instance] = (cell_type, pins)
            else:
                raise ValueError(f"unknown cell {cell_type} ({prefix}{instance})")

    top_module = modules[top]
    top_bits = {}
    for wire, kind in top_module["ports"]:
        msb, lsb = top_module["wires"][wire]
        width = 1 if msb is None else abs(msb - lsb) + 1
        top_bits[wire] = [netlist.new_bit() for _ in range(width)]
        for offset, bit in enumerate(top_bits[wire]):
            label = wire if msb is None else f"{wire}[{msb - offset if msb >= lsb else msb + offset}]"
            netlist.names[bit] = label
            netlist.ports[label] = (kind, bit)
    elaborate(top, "", top_bits)

    # Canonicalize every bit
    for name, (kind, bit) in list(netlist.ports.items()):
        netlist.ports[name] = (kind, netlist.find(bit))
    for name, (cell_type, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = netlist.find(pins[pin])
    names = {}
    for bit, label in netlist.names.items():
        root = netlist.find(bit)
        if root not in names or len(label) < len(names[root]):
            names[root] = label
    netlist.names = names
    return netlist


# Drivers, loads and the combinational order of a netlist
class Graph:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaves = {}
        self.gates = []
        for name, (cell_type, pins) in netlist.instances.items():
            cell = liberty[cell_type]
            for pin, bit in pins.items():
                direction = pin_direction(self.liberty, cell_type, pin)
                if direction == "output":
                    if bit in self.driver:
                        raise ValueError(f"bit {netlist.names.get(bit)} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        for port, (kind, bit) in netlist.ports.items():
            if kind == "input":
                self.driver[bit] = ("", port)
            else:
                self.loads[bit].append(("", port))

    def is_combinational(self, name):
        if not name:
            return False
        cell_type, pins = self.netlist.instances[name]
        cell = self.liberty[cell_type]
        if cell["sequential"]:
            return False
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        return len(outputs) == 1 and cell["pins"][outputs[0]]["function"] is not None

    # Leaf key of a bit that no combinational gate drives
    def leaf_key(self, bit):
        if bit in (0, 1):
            return f"const{bit}"
        if bit not in self.driver:
            return f"undriven:{self.netlist.names.get(bit)}"
        name, pin = self.driver[bit]
        if not name:
            return f"port:{pin}"
        cell_type = self.netlist.instances[name][0]
        if cell_type in ("sg13g2_tielo",):
            return "const0"
        if cell_type in ("sg13g2_tiehi",):
            return "const1"
        return f"{name}/{pin}"

    def order(self):
        state = {}
        order = []
        for bit in list(self.driver):
            if bit in state:
                continue
            stack = [(bit, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    raise ValueError(f"combinational loop at {self.netlist.names.get(current)}")
                state[current] = 1
                stack.append((current, True))
                name, pin = self.driver.get(current, ("", None))
                if self.is_combinational(name):
                    cell_type, pins = self.netlist.instances[name]
                    for input_pin, input_bit in pins.items():
                        if pin_direction(self.liberty, cell_type, input_pin) != "output":
                            if state.get(input_bit) != 2 and input_bit not in (0, 1):
                                stack.append((input_bit, False))
        return order


# Simulate with shared leaf values and return a signature per bit
def simulate(graph, leaf_values, words):
    zeros = np.zeros(words, dtype=np.uint64)
    ones = ~zeros
    values = {0: zeros, 1: ones}
    compiled = {}
    for bit in graph.order():
        name, pin = graph.driver.get(bit, ("", None))
        if graph.is_combinational(name):
            cell_type, pins = graph.netlist.instances[name]
            key = (cell_type, pin)
            if key not in compiled:
                compiled[key] = compile_function(graph.liberty[cell_type]["pins"][pin]["function"])
            inputs = {p: values.get(b, zeros) for p, b in pins.items() if p != pin}
            values[bit] = eval(compiled[key], {"v": inputs, "ONES": ones, "ZEROS": zeros})
        else:
            key = graph.leaf_key(bit)
            if key == "const0":
                values[bit] = zeros
            elif key == "const1":
                values[bit] = ones
            else:
                values[bit] = leaf_values(key)
    return values


# Encode both netlists as clauses over shared leaf variables
class Encoder:
    def __init__(self, solver, liberty):
        self.solver = solver
        self.liberty = liberty
        self.count = 0
        self.leaf_vars = {}
        self.tables = {}
        self.true = self.variable()
        solver.add_clause([self.true])

    def variable(self):
        self.count += 1
        return self.count

    # Clauses of a cell output, one per row of its truth table
    def table(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.tables:
            function = self.liberty[cell_type]["pins"][pin]["function"]
            inputs = sorted(p for p in self.liberty[cell_type]["pins"]
                            if p != pin and self.liberty[cell_type]["pins"][p]["direction"] == "input")
            code = compile_function(function)
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> k) & 1 for k, name in enumerate(inputs)}
                rows.append((values, eval(code, {"v": values, "ONES": 1, "ZEROS": 0}) & 1))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def encode(self, graph):
        variables = {0: -self.true, 1: self.true}
        for bit in graph.order():
            name, pin = graph.driver.get(bit, ("", None))
            if graph.is_combinational(name):
                cell_type, pins = graph.netlist.instances[name]
                inputs, rows = self.table(cell_type, pin)
                output = self.variable()
                literals = []
                for input_pin in inputs:
                    input_bit = pins.get(input_pin, 0)
                    if input_bit not in variables:
                        key = graph.leaf_key(input_bit)
                        if key not in self.leaf_vars:
                            self.leaf_vars[key] = self.variable()
                        variables[input_bit] = self.leaf_vars[key]
                    literals.append(variables[input_bit])
                for values, result in rows:
                    clause = [-literal if values[p] else literal for p, literal in zip(inputs, literals)]
                    clause.append(output if result else -output)
                    self.solver.add_clause(clause)
                variables[bit] = output
            else:
                key = graph.leaf_key(bit)
                if key == "const0":
                    variables[bit] = -self.true
                elif key == "const1":
                    variables[bit] = self.true
                else:
                    if key not in self.leaf_vars:
                        self.leaf_vars[key] = self.variable()
                    variables[bit] = self.leaf_vars[key]
        return variables

    # Prove two literals equal
    def equal(self, a, b):
        if a == b:
            return True
        miter = self.variable()
        self.solver.add_clause([-miter, a, b])
        self.solver.add_clause([-miter, -a, -b])
        self.solver.add_clause([miter, -a, b])
        self.solver.add_clause([miter, a, -b])
        return not self.solver.solve(assumptions=[miter])


if __name__ == "__main__":
    sys.exit("eco_netlist.py is a module of eco_patch.py")
