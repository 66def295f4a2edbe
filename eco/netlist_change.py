#!/usr/bin/env python3
"""Netlist change of a functional ECO: the new synthesized netlist against
the routed netlist that the ECO starts from."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict


class ChangeError(Exception):
    pass


# tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    result = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise ChangeError(f"{path}:{line}: cannot read '{snippet}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            result.append(("name", value[1:], line))
        elif kind in ("name", "number", "punct"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def literal_bits(value, path, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        width = 32
        number = int(value)
        return ["$1" if number >> bit & 1 else "$0" for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise ChangeError(f"{path}:{line}: unreadable constant {value}")
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return ["$x" if bit == "x" else "$" + bit for bit in bits]


# netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            return (None, None, 0)
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ChangeError(f"{self.path}: unexpected end of file")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            raise ChangeError(f"{self.path}:{item[2]}: expected '{expected}', found '{item[1]}'")
        self.position += 1
        return item

    def fail(self, message):
        raise ChangeError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value != "module":
                raise ChangeError(f"{self.path}:{line}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, line = self.take()
                if value in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not read")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value is None:
                self.fail(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ChangeError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        width = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width is not None:
                module.widths[name] = width
            if direction != "wire":
                module.directions[name] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return literal_bits(value, self.path, line)
        if kind != "name":
            self.fail(f"unexpected '{value}' in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            else:
                lsb = msb
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(value)

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters of {master} are not read")
        name = self.take()[1]
        line = self.peek()[2]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections, line))


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = False
        self.kind = "gate"
        self.classes = []


def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "(":
            node = either()
            if take() != ")":
                raise ChangeError(f"unbalanced function {text}")
        elif item == "!":
            node = ("not", primary())
        elif item in ("0", "1"):
            node = ("const", int(item))
        else:
            node = ("pin", item)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position[0] != len(items):
        raise ChangeError(f"unreadable function {text}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, pins):
    table = []
    for row in range(1 << len(pins)):
        values = {pin: row >> index & 1 for index, pin in enumerate(pins)}
        table.append(evaluate(tree, values))
    return tuple(table)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    depth = 0
    cell = None
    pin = None
    pin_depth = None
    direction = None
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        if match and depth == 1:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match and depth == 2:
                pin = match.group(1)
                pin_depth = depth
                direction = None
            elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) and depth == 2:
                cell.state = True
            elif stripped.startswith("clock_gating_integrated_cell"):
                cell.state = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                if match:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.append(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                if match:
                    cell.functions[pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None


def read_lef_pins(path, cells):
    with open(path) as handle:
        text = handle.read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        cell = Cell(macro)
        cell.state = True
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction and direction.group(1) == "OUTPUT":
                cell.outputs.append(pin)
            else:
                cell.inputs.append(pin)
        cells[macro] = cell


def classify(cells):
    for cell in cells.values():
        if cell.state:
            cell.kind = "state"
            continue
        if not cell.outputs:
            cell.kind = "physical"
            continue
        if any(pin not in cell.functions for pin in cell.outputs):
            cell.kind = "unknown"
            continue
        inputs = sorted(cell.inputs)
        tables = {}
        for pin in cell.outputs:
            tables[pin] = truth_table(parse_function(cell.functions[pin]), inputs)
        if len(cell.outputs) == 1 and not inputs:
            cell.kind = "tie"
            cell.value = tables[cell.outputs[0]][0]
            continue
        if len(cell.outputs) == 1 and len(inputs) == 1:
            table = tables[cell.outputs[0]]
            if table == (0, 1):
                cell.kind = "buffer"
                continue
            if table == (1, 0):
                cell.kind = "inverter"
                continue
        cell.family = tuple((pin, tables[pin]) for pin in sorted(cell.outputs)) + (tuple(inputs),)
        # like pins: swapping them leaves every output's table unchanged
        parent = {pin: pin for pin in inputs}

        def root(pin):
            while parent[pin] != pin:
                pin = parent[pin]
            return pin
        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                swapped = list(inputs)
                swapped[first], swapped[second] = swapped[second], swapped[first]
                same = True
                for pin in cell.outputs:
                    tree = parse_function(cell.functions[pin])
                    if truth_table(tree, swapped) != tables[pin]:
                        same = False
                        break
                if same:
                    parent[root(inputs[second])] = root(inputs[first])
        groups = defaultdict(list)
        for pin in inputs:
            groups[root(pin)].append(pin)
        cell.classes = sorted(groups.values())


# flat netlists

class Flat:
    """A netlist flattened to bits: cells with their pins' nets, ports and
    the drivers and loads of every net."""

    def __init__(self, label):
        self.label = label
        self.parent = {}
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.names = {}
        self.modules = {}

    def find(self, bit):
        parent = self.parent
        if bit not in parent:
            parent[bit] = bit
            return bit
        root = bit
        while parent[root] != root:
            root = parent[root]
        while parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay roots so that a net tied to one is seen as such
        if second.startswith("$"):
            first, second = second, first
        if first.startswith("$") and second.startswith("$"):
            raise ChangeError(f"{self.label}: constants {first} and {second} joined")
        self.parent[second] = first

    def finish(self):
        # net names: the highest level name, then the shortest, as the
        # database keeps them
        for bit in list(self.parent):
            root = self.find(bit)
            best = self.names.get(root)
            key = (bit.count("/"), len(bit), bit)
            if best is None or key < (best.count("/"), len(best), best):
                self.names[root] = bit
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                pins[pin] = self.find(bit)
        return self

    def index(self, library):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[self.find(port)] = ("port", port)
        for name, (master, pins) in self.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers and not net.startswith("$"):
                        raise ChangeError(f"{self.label}: net {self.names.get(net, net)} has two drivers")
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.find(port)].append(("port", port))

    def net_name(self, net):
        return self.names.get(net, net)


def pin_bits(cell, pin, width):
    if width == 1 and pin in cell.inputs + cell.outputs:
        return [pin]
    members = []
    for name in cell.inputs + cell.outputs:
        match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
        if match:
            members.append((int(match.group(1)), name))
    if len(members) != width:
        raise ChangeError(f"cell {cell.name}: pin {pin} has {len(members)} bits, the netlist connects {width}")
    return [name for index, name in sorted(members, reverse=True)]


def flatten(modules, top, library, label):
    if top not in modules:
        raise ChangeError(f"{label}: no module {top}")
    flat = Flat(label)
    top_module = modules[top]
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise ChangeError(f"{label}: port {port} has no direction")
        for bit in top_module.bits(port):
            (flat.inputs if direction == "input" else flat.outputs).append(bit)
            flat.find(bit)

    def scoped(prefix, bit):
        if bit.startswith("$"):
            return bit
        return prefix + bit

    pending = [(top_module, "", None)]
    while pending:
        module, prefix, binding = pending.pop()
        flat.modules[prefix] = module.name.split("$")[0]
        if binding:
            for port_bit, outer in binding:
                flat.union(scoped(prefix, port_bit), outer)
        for left, right in module.assigns:
            for first, second in zip(left, right):
                flat.union(scoped(prefix, first), scoped(prefix, second))
        for master, name, connections, line in module.instances:
            if master in modules:
                child = modules[master]
                child_binding = []
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if pin not in child.directions:
                        raise ChangeError(f"{label}: {master} has no port {pin}")
                    if bits and len(bits) != len(port_bits):
                        raise ChangeError(f"{label}: {prefix}{name}.{pin} joins {len(bits)} bits to {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding.append((port_bit, scoped(prefix, bit)))
                pending.append((child, prefix + name + "/", child_binding))
                continue
            if master not in library:
                raise ChangeError(f"{label}: cell {master} of {prefix}{name} is in no library")
            cell = library[master]
            if cell.kind == "physical":
                continue
            if cell.kind == "unknown":
                raise ChangeError(f"{label}: cell {master} of {prefix}{name} has an output without a function")
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                for pin_bit, bit in zip(pin_bits(cell, pin, len(bits)), bits):
                    pins[pin_bit] = scoped(prefix, bit)
                    flat.find(pins[pin_bit])
            flat.cells[prefix + name] = (master, pins)
    return flat.finish()


def read_netlist(path, top, library, label):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    modules = Parser(text, path).modules()
    flat = flatten(modules, top, library, label)
    flat.index(library)
    return flat


# signatures

def register_key(name):
    name = re.sub(r"_clone\d+$", "", name)
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


class Signatures:
    """Structural signatures, interned across netlists so that equal
    structures get equal numbers.

    A net's signature is the function of its driving gate over the
    signatures of the gate's inputs, down to register outputs (by register
    name, clones and flop kind aside), input ports, macro outputs and
    constants. Buffers, delay cells and inverter pairs are transparent, and
    drive strengths and swaps of like pins do not count, so the routed
    netlist's repair, resizing, cloning and scan keep the signatures of
    synthesis."""

    def __init__(self, library):
        self.library = library
        self.table = {}
        self.terms = []
        self.inverse = {}
        self.families = {}

    def intern(self, term):
        number = self.table.get(term)
        if number is None:
            number = len(self.terms)
            self.table[term] = number
            self.terms.append(term)
        return number

    def invert(self, number):
        if number in self.inverse:
            return self.inverse[number]
        result = self.intern(("inv", number))
        self.inverse[result] = number
        return result

    def compute(self, flat):
        signature = {}
        library = self.library
        for net in list(flat.drivers) + list(flat.loads):
            if net in signature:
                continue
            stack = [net]
            active = set()
            while stack:
                current = stack[-1]
                if current in signature:
                    stack.pop()
                    continue
                if current.startswith("$"):
                    signature[current] = self.intern(("const", current[1:]))
                    stack.pop()
                    continue
                driver = flat.drivers.get(current)
                if driver is None:
                    signature[current] = self.intern(("undriven",))
                    stack.pop()
                    continue
                if driver[0] == "port":
                    signature[current] = self.intern(("port", driver[1]))
                    stack.pop()
                    continue
                name, pin = driver[1], driver[2]
                master, pins = flat.cells[name]
                cell = library[master]
                if cell.kind == "state":
                    signature[current] = self.intern(("term", register_key(name), pin))
                    stack.pop()
                    continue
                if cell.kind == "tie":
                    signature[current] = self.intern(("const", str(cell.value)))
                    stack.pop()
                    continue
                waiting = [pins.get(input_pin, "$x") for input_pin in cell.inputs]
                waiting = [item for item in waiting if item not in signature]
                if waiting:
                    if current in active:
                        raise ChangeError(f"{flat.label}: combinational loop through {flat.net_name(current)}")
                    active.add(current)
                    for item in waiting:
                        if item in active:
                            raise ChangeError(f"{flat.label}: combinational loop through {flat.net_name(item)}")
                        stack.append(item)
                    continue
                stack.pop()
                active.discard(current)
                inputs = [signature[pins.get(input_pin, "$x")] for input_pin in cell.inputs]
                if cell.kind == "buffer":
                    signature[current] = inputs[0]
                elif cell.kind == "inverter":
                    signature[current] = self.invert(inputs[0])
                else:
                    groups = tuple(tuple(sorted(signature[pins.get(input_pin, "$x")] for input_pin in group))
                                   for group in cell.classes)
                    self.families.setdefault(cell.family, cell)
                    signature[current] = self.intern(("gate", cell.family, pin, groups))
        return signature


# functional equivalence

def functional_classes(signatures, roots, abc):
    """Classes of functionally equal signatures in the cones of the given
    ones, by ABC's SAT sweeping over their common leaves. A class key is a
    node and a polarity, so complements share the node."""
    terms = signatures.terms
    cone = []
    seen = set()
    pending = list(roots)
    while pending:
        number = pending.pop()
        if number in seen:
            continue
        seen.add(number)
        cone.append(number)
        term = terms[number]
        if term[0] == "inv":
            pending.append(term[1])
        elif term[0] == "gate":
            pending += [item for group in term[3] for item in group]
    leaves = sorted(number for number in cone if terms[number][0] in ("term", "port", "undriven"))
    lines = [".model cones", ".inputs " + " ".join(f"s{number}" for number in leaves)]
    gates = [number for number in cone if terms[number][0] in ("gate", "inv", "const")]
    lines.append(".outputs " + " ".join(f"o{number}" for number in gates))
    for number in gates:
        term = terms[number]
        if term[0] == "const":
            lines.append(f".names s{number}")
            if term[1] == "1":
                lines.append("1")
        elif term[0] == "inv":
            lines += [f".names s{term[1]} s{number}", "0 1"]
        else:
            family, pin, groups = term[1], term[2], term[3]
            cell = signatures.families[family]
            inputs = sorted(cell.inputs)
            order = [input_pin for group in cell.classes for input_pin in group]
            values = [item for group in groups for item in group]
            source = dict(zip(order, values))
            table = dict(family[:-1])[pin]
            lines.append(".names " + " ".join(f"s{source[input_pin]}" for input_pin in inputs) + f" s{number}")
            for row, value in enumerate(table):
                if value:
                    lines.append("".join(str(row >> index & 1) for index in range(len(inputs))) + " 1")
        lines.append(f".names s{number} o{number}")
        lines.append("1 1")
    lines.append(".end")
    with tempfile.TemporaryDirectory() as folder:
        before = os.path.join(folder, "cones.blif")
        after = os.path.join(folder, "swept.blif")
        with open(before, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        command = f"read_blif {before}; strash; fraig -C 100000; write_blif {after}"
        try:
            result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ChangeError(f"ABC did not run: {error}")
        if result.returncode != 0 or not os.path.exists(after):
            raise ChangeError(f"ABC failed: {(result.stdout + result.stderr)[-400:]}")
        with open(after) as handle:
            text = handle.read().replace("\\\n", " ")
    # each output resolved through buffers and inverters to a node
    definitions = {}
    for block in text.split(".names")[1:]:
        rows = block.strip().split("\n")
        names = rows[0].split()
        body = [row.split() for row in rows[1:] if row.strip() and not row.startswith(".")]
        if len(names) == 1:
            definitions[names[0]] = ("const", 1 if body else 0)
        elif len(names) == 2 and len(body) == 1 and body[0][1] == "1":
            definitions[names[-1]] = ("wire", names[0], 1 if body[0][0] == "1" else 0)
        else:
            definitions[names[-1]] = ("node",)

    def resolve(name):
        polarity = 1
        for step in range(len(definitions) + 1):
            definition = definitions.get(name, ("node",))
            if definition[0] == "const":
                return ("const", definition[1] if polarity else 1 - definition[1])
            if definition[0] == "node":
                return (name, polarity)
            name = definition[1]
            polarity = polarity if definition[2] else 1 - polarity
        raise ChangeError("a loop in ABC's output")

    classes = {}
    for number in gates:
        if f"o{number}" in definitions:
            classes[number] = resolve(f"o{number}")
    missing = [number for number in gates if number not in classes]
    if missing:
        raise ChangeError(f"ABC left out {len(missing)} outputs")
    for number in leaves:
        classes[number] = (f"s{number}", 1)
    return classes


# the change

class Change:
    def __init__(self, new, routed, library, signatures, abc=None):
        self.abc = abc
        self.classes = {}
        self.new = new
        self.routed = routed
        self.library = library
        self.signatures = signatures
        self.new_signature = signatures.compute(new)
        self.routed_signature = signatures.compute(routed)
        self.routed_nets = defaultdict(list)
        for net, number in self.routed_signature.items():
            if not net.startswith("$"):
                self.routed_nets[number].append(net)
        # the net of each signature in the new netlist that its own gate drives
        self.new_source = {}
        for net, number in self.new_signature.items():
            driver = new.drivers.get(net)
            if driver is None or driver[0] != "cell":
                continue
            cell = library[new.cells[driver[1]][0]]
            if cell.kind in ("buffer",):
                continue
            if cell.kind == "inverter":
                inner = signatures.inverse.get(number)
                if inner is None:
                    continue
            self.new_source.setdefault(number, net)
        self.refs = {}
        self.ref_order = []
        self.cells = []
        self.flops = []
        self.connects = []
        self.removed = []
        self.used_names = set(routed.cells) | set(routed.names.values())

    def clock_port(self, number, new_groups):
        # the clock port behind clock gates
        term = self.signatures.terms[number]
        if term[0] == "port":
            return term[1]
        if term[0] == "term" and term[1] in new_groups:
            master, pins = self.new.cells[new_groups[term[1]][0]]
            if "CLK" in pins and self.library[master].kind == "state":
                return self.clock_port(self.new_signature[pins["CLK"]], new_groups)
        raise ChangeError(f"no clock port found behind {term}")

    def routed_registers(self):
        groups = defaultdict(list)
        for name, (master, pins) in self.routed.cells.items():
            if self.library[master].kind == "state":
                groups[register_key(name)].append(name)
        return groups

    def unique(self, name):
        candidate = name
        count = 0
        while candidate in self.used_names:
            count += 1
            candidate = f"{name}_{count}"
        self.used_names.add(candidate)
        return candidate

    def ref(self, number, flop_outputs):
        """A reference to a net of the given signature: a routed net of
        that signature, or one that new gates drive."""
        if number in self.refs:
            return self.refs[number]
        term = self.signatures.terms[number]
        if number in flop_outputs:
            ref = flop_outputs[number]
            self.refs[number] = ref
            return ref
        if number in self.routed_nets:
            ref = f"r{len(self.ref_order)}"
            self.refs[number] = ref
            self.ref_order.append((ref, "reuse", number))
            return ref
        key = self.classes.get(number)
        if key is not None and key[0] != "const":
            equal = self.routed_classes.get(key)
            if equal:
                ref = self.ref(min(equal), flop_outputs)
                self.refs[number] = ref
                return ref
            opposite = self.routed_classes.get((key[0], 1 - key[1]))
            if opposite:
                source = self.ref(min(opposite), flop_outputs)
                ref = f"r{len(self.ref_order)}"
                self.refs[number] = ref
                self.ref_order.append((ref, "new", self.unique("eco_inverted_net")))
                self.cells.append((self.unique("eco_inverter"), "sg13g2_inv_1", ["A", source, "Y", ref]))
                return ref
        if term[0] == "const":
            if term[1] not in ("0", "1"):
                raise ChangeError("the new netlist has an undefined constant")
            ref = f"r{len(self.ref_order)}"
            self.refs[number] = ref
            self.ref_order.append((ref, "const", term[1]))
            return ref
        if term[0] in ("port", "term", "undriven"):
            raise ChangeError(f"the routed netlist has no net for {term[0]} {' '.join(map(str, term[1:]))}")
        # gates copied from the new netlist, inputs first
        source = self.new_source.get(number)
        if source is None:
            raise ChangeError(f"no gate of the new netlist drives signature {term}")
        driver = self.new.drivers[source]
        name = driver[1]
        master, pins = self.new.cells[name]
        cell = self.library[master]
        ref = f"r{len(self.ref_order)}"
        self.refs[number] = ref
        net_name = self.unique(self.eco_name(self.new.net_name(source)))
        self.ref_order.append((ref, "new", net_name))
        connections = []
        for input_pin in cell.inputs:
            connections += [input_pin, self.ref(self.new_signature[pins.get(input_pin, "$x")], flop_outputs)]
        for output in cell.outputs:
            if output == driver[2]:
                connections += [output, ref]
            elif output in pins:
                connections += [output, self.ref(self.new_signature[pins[output]], flop_outputs)]
        self.cells.append((self.unique(self.eco_name(name)), master, connections))
        return ref

    @staticmethod
    def eco_name(name):
        head, _, tail = name.rpartition("/")
        return f"{head}/eco_{tail}" if head else f"eco_{tail}"

    def derive(self):
        new = self.new
        library = self.library
        routed_groups = self.routed_registers()
        new_groups = defaultdict(list)
        for name, (master, pins) in new.cells.items():
            if library[master].kind == "state":
                new_groups[register_key(name)].append(name)
        for key, names in new_groups.items():
            if len(names) > 1:
                raise ChangeError(f"new netlist: registers {', '.join(names)} share the name {key}")

        # new registers and their outputs
        flop_outputs = {}
        added = []
        for key, (name,) in sorted(new_groups.items()):
            if key in routed_groups:
                continue
            master, pins = new.cells[name]
            cell = library[master]
            if master.startswith("RM_") or "gcp" in master:
                raise ChangeError(f"new macro or clock gate {name} ({master}): not supported")
            if name in self.used_names:
                raise ChangeError(f"new register {name} has the name of a routed cell or net")
            self.used_names.add(name)
            outputs = []
            for output in cell.outputs:
                if output in pins:
                    number = self.new_signature[pins[output]]
                    ref = f"r{len(self.ref_order)}"
                    net_name = self.unique(new.net_name(pins[output]))
                    self.ref_order.append((ref, "new", net_name))
                    flop_outputs[number] = ref
                    outputs.append((output, ref))
            added.append((name, master, pins, outputs))
        removed_registers = sorted(key for key in routed_groups if key not in new_groups)

        # endpoints
        endpoints = 0
        mismatches = []
        for key, (name,) in sorted(new_groups.items()):
            if key not in routed_groups:
                continue
            master, pins = new.cells[name]
            cell = library[master]
            for routed_name in sorted(routed_groups[key]):
                routed_master, routed_pins = self.routed.cells[routed_name]
                for pin in cell.inputs:
                    if pin not in library[routed_master].inputs:
                        raise ChangeError(f"routed {routed_name} ({routed_master}) has no pin {pin}")
                    wanted = self.new_signature[pins.get(pin, "$x")]
                    have = self.routed_signature[routed_pins.get(pin, "$x")]
                    endpoints += 1
                    if wanted != have:
                        mismatches.append((routed_name, pin, wanted, have))
        routed_outputs = {port: self.routed.find(port) for port in self.routed.outputs}
        for port in new.outputs:
            if port.startswith("scan_out"):
                continue
            if port not in routed_outputs:
                raise ChangeError(f"output {port} is not a port of the routed netlist")
            wanted = self.new_signature[new.find(port)]
            have = self.routed_signature[routed_outputs[port]]
            endpoints += 1
            if wanted != have:
                mismatches.append(("port", port, wanted, have))
        if set(new.inputs) != set(self.routed.inputs) or set(new.outputs) != set(self.routed.outputs):
            raise ChangeError("the ports of the new netlist differ from the routed netlist's")

        # Synthesis names its cells from a counter over the whole design, so
        # a change in one module can map untouched ones differently. An
        # endpoint whose structure differs is kept where ABC proves its
        # function equal, and new logic reuses any routed net of equal
        # function.
        self.structural = len(mismatches)
        if mismatches and self.abc:
            roots = set()
            for name, pin, wanted, have in mismatches:
                roots.update((wanted, have))
            roots.update(self.new_signature[pins[pin]] for name, (master, pins) in new.cells.items()
                         if library[master].kind == "state" and register_key(name) not in routed_groups
                         for pin in library[master].inputs if pin in pins)
            self.classes = functional_classes(self.signatures, roots, self.abc)
            self.routed_classes = defaultdict(list)
            for number in self.classes:
                if number in self.routed_nets:
                    self.routed_classes[self.classes[number]].append(number)
            mismatches = [item for item in mismatches
                          if self.classes[item[2]] != self.classes[item[3]]]
        for name, pin, wanted, have in mismatches:
            self.connects.append((name, pin, self.ref(wanted, flop_outputs)))
        for name, master, pins, outputs in added:
            connections = []
            for pin in library[master].inputs:
                connections += [pin, self.ref(self.new_signature[pins.get(pin, "$x")], flop_outputs)]
            for output, ref in outputs:
                connections += [output, ref]
            self.flops.append((name, master, connections))
        self.endpoints = endpoints
        self.removed_registers = removed_registers
        self.clocks = {name: self.clock_port(self.new_signature[pins["CLK"]], new_groups)
                       for name, master, pins, outputs in added}
        # registers of the synchronizers, which scan must keep in pairs
        self.synchronizers = []
        for key, (name,) in sorted(new_groups.items()):
            parts = name.split("/")
            prefixes = ["/".join(parts[:count]) + "/" for count in range(1, len(parts))]
            if any(new.modules.get(prefix) in ("sync_2ff", "reset_sync") for prefix in prefixes):
                self.synchronizers += sorted(routed_groups.get(key, [name]))
        if removed_registers:
            raise ChangeError(f"registers removed by the new netlist: {', '.join(removed_registers[:5])}: not supported")
        self.sweep()

    def sweep(self):
        routed = self.routed
        library = self.library
        loads = {net: len(items) for net, items in routed.loads.items()}
        for name, pin, ref in self.connects:
            if name == "port":
                net = routed.find(pin)
            else:
                net = routed.cells[name][1].get(pin)
            if net is not None:
                loads[net] -= 1
        needed = [number for ref, kind, number in self.ref_order if kind == "reuse"]
        protected = set()
        while True:
            left = dict(loads)
            dead = set()
            pending = [net for net, count in left.items() if count == 0]
            pending += [net for net in routed.drivers if net not in left]
            while pending:
                net = pending.pop()
                if net in protected or net.startswith("$"):
                    continue
                driver = routed.drivers.get(net)
                if driver is None or driver[0] != "cell" or driver[1] in dead:
                    continue
                name = driver[1]
                master, pins = routed.cells[name]
                cell = library[master]
                if cell.kind in ("state", "physical"):
                    continue
                if any(left.get(pins[output], 0) > 0 or pins[output] in protected
                       for output in cell.outputs if output in pins):
                    continue
                dead.add(name)
                for input_pin in cell.inputs:
                    input_net = pins.get(input_pin)
                    if input_net is None or input_net.startswith("$"):
                        continue
                    left[input_net] -= 1
                    if left[input_net] == 0:
                        pending.append(input_net)
            alive = {}
            revive = []
            for number in needed:
                nets = [net for net in self.routed_nets[number] if not self.is_dead(net, dead)]
                if nets:
                    alive[number] = nets
                else:
                    revive.append(number)
            if not revive:
                break
            for number in revive:
                nets = sorted(self.routed_nets[number], key=lambda net: self.depth(net))
                protected.add(nets[0])
        self.removed = sorted(dead)
        self.alive = alive

    def is_dead(self, net, dead):
        driver = self.routed.drivers.get(net)
        return driver is not None and driver[0] == "cell" and driver[1] in dead

    def depth(self, net):
        # buffers between the net and its gate
        count = 0
        while True:
            driver = self.routed.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return count
            master, pins = self.routed.cells[driver[1]]
            if self.library[master].kind != "buffer":
                return count
            net = pins[self.library[master].inputs[0]]
            count += 1

    def at_port(self, net):
        driver = self.routed.drivers.get(net)
        if driver is not None and driver[0] == "port":
            return True
        return any(load[0] == "port" for load in self.routed.loads.get(net, []))

    def write(self, path):
        lines = []
        for ref, kind, value in self.ref_order:
            if kind == "reuse":
                # Sign-off wants a buffer between every port and the logic,
                # so a port's own net is reused only where nothing else has
                # the signal.
                nets = [net for net in self.alive[value] if not self.at_port(net)] or self.alive[value]
                candidates = []
                for net in sorted(nets, key=lambda net: (self.depth(net), net)):
                    driver = self.routed.drivers.get(net)
                    source = "port" if driver[0] == "port" else driver[1]
                    pin = driver[1] if driver[0] == "port" else driver[2]
                    candidates.append([self.routed.net_name(net), source, pin])
                lines.append(["net", ref, "reuse", candidates])
            else:
                lines.append(["net", ref, kind, value])
        for name, master, connections in self.cells:
            lines.append(["cell", name, master, connections])
        for name, master, connections in self.flops:
            lines.append(["flop", name, master, self.clocks[name], connections])
        for name in self.synchronizers:
            lines.append(["synchronizer", name])
        for name, pin, ref in self.connects:
            lines.append(["connect", name, pin, ref])
        for name in self.removed:
            lines.append(["remove", name, self.routed.cells[name][0]])
        with open(path, "w") as handle:
            for line in lines:
                handle.write(tcl_list(line) + "\n")


def tcl_word(value):
    if isinstance(value, list):
        return "{" + tcl_list(value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_./:$-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ChangeError(f"name {text} cannot be written")
    return "{" + text + "}"


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database (6_final.v)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their pins")
    parser.add_argument("--top", default="corsica_bpm")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the functional check")
    parser.add_argument("--output", required=True, help="change list for the ECO stage")
    arguments = parser.parse_args()
    try:
        library = {}
        for path in arguments.liberty:
            read_liberty(path, library)
        for path in arguments.lef:
            read_lef_pins(path, library)
        classify(library)
        signatures = Signatures(library)
        base = read_netlist(arguments.base, arguments.top, library, "base netlist")
        new = read_netlist(arguments.new, arguments.top, library, "new netlist")
        routed = read_netlist(arguments.routed, arguments.top, library, "routed netlist")

        # The base netlist must match the routed one at every endpoint, or
        # the signatures do not see through what the flow did to it.
        check = Change(base, routed, library, signatures)
        check.derive()
        if check.flops:
            raise ChangeError(f"registers of the base netlist missing from the routed one:"
                              f" {', '.join(name for name, master, pins in check.flops[:5])}")
        if check.connects:
            name, pin, ref = check.connects[0]
            raise ChangeError(f"the base netlist differs from the routed one at {len(check.connects)} endpoints,"
                              f" first at {name}/{pin}")
        print(f"base netlist: {len(base.cells)} cells, matches the routed netlist at {check.endpoints} endpoints")

        change = Change(new, routed, library, signatures, arguments.abc)
        change.derive()
        change.write(arguments.output)
        reused = sum(1 for ref, kind, value in change.ref_order if kind == "reuse")
        print(f"new netlist: {len(new.cells)} cells, {change.endpoints} endpoints compared,"
              f" {change.structural} differ in structure")
        print(f"change: {len(change.connects)} endpoints reconnected, {len(change.cells)} gates and"
              f" {len(change.flops)} registers added, {len(change.removed)} cells removed,"
              f" {reused} routed nets reused")
    except ChangeError as error:
        print(f"netlist_change: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
