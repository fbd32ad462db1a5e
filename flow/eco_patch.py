#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional netlist patch for a routed release
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import re
import sys
import time

sys.setrecursionlimit(50000)

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
BUS_BIT = re.compile(r"^(?P<base>.+)\[(?P<bit>-?\d+)\]$")
CONSTANTS = {"'0": 0, "'1": 1}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.kind = "gate"

    def input_pins(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def output_pins(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def bits(self, pin):
        if pin not in self.buses:
            return [pin]
        first, last = self.buses[pin]
        step = -1 if first >= last else 1
        return [f"{pin}[{index}]" for index in range(first, last + step, step)]


GROUP = re.compile(r"^\s*(cell|pin|bus|type|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pending_bus = {}
        for line in text.split("\n"):
            group = GROUP.match(line)
            opens = line.count("{")
            if group and opens:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    pending_bus = {}
                elif kind in ("ff", "latch") and cell is not None:
                    cell.kind = "register" if kind == "ff" else "latch"
                    cell.state = [word.strip() for word in name.split(",")]
                elif kind == "statetable" and cell is not None and cell.kind == "gate":
                    cell.kind = "table"
                stack.append((kind, name))
                opens -= 1
            stack.extend([("", "")] * opens)
            top_kind, top_name = stack[-1] if stack else ("", "")
            in_pin = [entry for entry in stack if entry[0] in ("pin", "bus")]
            attribute = re.match(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and top_kind == "type" and attribute.group(1) in ("bit_from", "bit_to"):
                types.setdefault(top_name, {})[attribute.group(1)] = int(attribute.group(2))
            elif attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                elif in_pin and top_kind in ("pin", "bus"):
                    pin = top_name
                    if len(in_pin) > 1 and in_pin[0][0] == "bus":
                        pin = in_pin[0][1]
                    if key == "direction":
                        cell.directions.setdefault(pin, value)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                    elif key == "bus_type":
                        pending_bus[pin] = value
                elif top_kind == "ff" and key == "next_state":
                    cell.next_state = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            if cell is not None:
                for pin, type_name in list(pending_bus.items()):
                    if type_name in types and len(types[type_name]) == 2:
                        cell.buses[pin] = (types[type_name]["bit_from"], types[type_name]["bit_to"])
                        del pending_bus[pin]

    # Cell kinds
    for cell in cells.values():
        outputs = cell.output_pins()
        if cell.kind != "gate":
            continue
        if not outputs:
            cell.kind = "physical"
        elif any(pin not in cell.functions for pin in outputs):
            cell.kind = "macro"
        elif all(cell.functions[pin] in ("0", "1") for pin in outputs):
            cell.kind = "tie"
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

def compile_function(text, cache={}):
    """Python function of the named inputs for a Liberty expression."""
    if text in cache:
        return cache[text]
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "(-1)"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read the function {text!r}")
    EXPRESSIONS[text] = expression
    function = eval(f"lambda v: {expression}")
    cache[text] = function
    return function


EXPRESSIONS = {}


def compile_expression(text):
    """The same expression as text, in Python's and Verilog's operators."""
    compile_function(text)
    return EXPRESSIONS[text]


# ============================================================================
# Verilog
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_net = {}
        self.vectors = {}
        self.instances = {}
        self.order = []

    def copy(self):
        other = Netlist(self.path)
        other.module = self.module
        other.ports = dict(self.ports)
        other.port_net = dict(self.port_net)
        other.vectors = self.vectors
        for name in self.order:
            instance = self.instances[name]
            twin = Instance(name, instance.master)
            twin.pins = dict(instance.pins)
            other.instances[name] = twin
        other.order = list(self.order)
        return other

    def add_instance(self, name, master):
        if name in self.instances:
            fail(f"{name} already exists in {self.path}")
        instance = Instance(name, master)
        self.instances[name] = instance
        self.order.append(name)
        return instance


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"unknown constant {token}")
    number = int(digits, base)
    width = int(size) if size else 32
    return ["'1" if (number >> bit) & 1 else "'0" for bit in reversed(range(width))]


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    del text
    netlist = Netlist(path)
    assigns = []
    count = len(tokens)
    index = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            fail(f"{path}: expected {token!r} near {' '.join(tokens[max(0, index - 5):index + 5])}")
        index += 1

    def expression():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            if tokens[index + 1] == "{" and tokens[index].isdigit():
                repeat = int(tokens[index])
                index += 1
                inner = expression()
                expect("}")
                return inner * repeat
            while True:
                bits.extend(expression())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            index += 1
            return constant_bits(token)
        if token in (")", ","):
            return []
        name = name_of(token)
        index += 1
        if index < count and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                last = int(tokens[index + 3])
                index += 5
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            index += 3
            return [f"{name}[{first}]"]
        if name in netlist.vectors:
            first, last = netlist.vectors[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    while index < count:
        token = tokens[index]
        if token == "module":
            if netlist.module is not None:
                fail(f"{path} holds more than one module; a flat netlist is expected")
            netlist.module = name_of(tokens[index + 1])
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if span:
                        netlist.vectors[name] = span
                    if token != "wire":
                        if span:
                            step = -1 if span[0] >= span[1] else 1
                            for bit in range(span[0], span[1] + step, step):
                                netlist.ports[f"{name}[{bit}]"] = token
                        else:
                            netlist.ports[name] = token
                index += 1
            index += 1
        elif token == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths")
            assigns.extend(zip(left, right))
        else:
            master = token
            index += 1
            if tokens[index] == "#":
                fail(f"{path}: parameters on {master} are not expected in a netlist")
            name = name_of(tokens[index])
            index += 1
            expect("(")
            instance = netlist.add_instance(name, master)
            cell = library.get(master)
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = name_of(tokens[index])
                index += 1
                expect("(")
                bits = expression()
                expect(")")
                if not bits:
                    continue
                if cell is None:
                    fail(f"{path}: {name} is a {master}, which no Liberty file describes")
                names = cell.bits(pin)
                if len(names) != len(bits):
                    fail(f"{path}: {name}/{pin} has {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    instance.pins[pin_bit] = net
            expect(")")
            expect(";")

    if netlist.module is None:
        fail(f"{path} holds no module")

    # An assign joins a port to the net that the layout gives it.
    alias = {}
    for left, right in assigns:
        alias[left] = right
    for port in netlist.ports:
        net = port
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        netlist.port_net[port] = net
    loose = [left for left, _ in assigns if left not in netlist.ports]
    if loose:
        fail(f"{path}: assign to an inner net ({loose[0]}) is not supported")
    return netlist


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, library, tag):
        self.netlist = netlist
        self.library = library
        self.tag = tag
        self.driver = {}
        self.loads = {}
        self.gates = []
        for port, way in netlist.ports.items():
            net = netlist.port_net[port]
            if way == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name in netlist.order:
            instance = netlist.instances[name]
            cell = library[instance.master] if instance.pins else library.get(instance.master)
            if cell is not None and cell.kind in ("gate", "tie") and instance.pins:
                self.gates.append(name)
            for pin, net in instance.pins.items():
                base = BUS_BIT.match(pin)
                way = cell.directions.get(base.group("base") if base and pin not in cell.directions else pin)
                if way == "output":
                    if net in self.driver and net not in CONSTANTS:
                        fail(f"{netlist.path}: {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.library[self.netlist.instances[name].master]


# ============================================================================
# Simulation
# ============================================================================

def pattern(seed, key, width):
    """Half the patterns are uniform, and the rest come in four blocks in which
    every cut point is 1 with a probability of 1/16, 1/4, 3/4 or 15/16.

    A condition on many registers at once, such as all of them at 0, almost
    never occurs in uniform patterns but often does in a biased block."""
    def stream(tag, bits):
        digest = hashlib.shake_256(f"{seed}/{key}/{tag}".encode()).digest(bits // 8)
        return int.from_bytes(digest, "little")

    half = width // 2
    block = (width - half) // 4
    words = [stream(index, block) for index in range(4)]
    sparse = words[0] & words[1]
    dense = words[0] | words[1]
    blocks = [sparse & words[2] & words[3], sparse, dense, dense | words[2] | words[3]]
    value = stream("uniform", half)
    for index, bits in enumerate(blocks):
        value |= bits << (half + index * block)
    return value


def cut_value(graph, net, source, mask, hold):
    """Value of a net that no gate drives, or None for a gate's output."""
    if net in CONSTANTS:
        return mask if CONSTANTS[net] else 0
    driver = graph.driver.get(net)
    if driver is None:
        return source(f"{graph.tag}/undriven/{net}")
    name, pin = driver
    if name == "port":
        if pin in hold:
            return mask if hold[pin] else 0
        return source(f"port/{pin}")
    cell = graph.cell(name)
    if cell.kind in ("gate", "tie"):
        return None
    if cell.kind == "register":
        # The state holds what D was, whatever the cell's own polarity.
        inputs = {input_pin: 0 for input_pin in cell.input_pins()}
        inputs["D"] = source(f"reg/{register_base(name)}")
        stored = compile_function(cell.next_state)(inputs) & mask
        variables = {cell.state[0]: stored, cell.state[1]: stored ^ mask}
        return compile_function(cell.functions[pin])(variables) & mask
    return source(f"{cell.kind}/{name}/{pin}")


def gate_value(graph, name, pin, value, mask):
    instance = graph.netlist.instances[name]
    cell = graph.cell(name)
    inputs = {}
    for input_pin in cell.input_pins():
        inputs[input_pin] = value[instance.pins[input_pin]]
    return compile_function(cell.functions[pin])(inputs) & mask


def simulate(graph, seed, width, hold):
    """Signature of every net; cut points take values keyed by name."""
    netlist = graph.netlist
    mask = (1 << width) - 1
    value = {"'0": 0, "'1": mask}

    def source(key):
        return pattern(seed, key, width)

    for net in list(graph.driver) + list(graph.loads):
        if net not in value:
            cut = cut_value(graph, net, source, mask, hold)
            if cut is not None:
                value[net] = cut
    unknown = sorted(net for net in graph.loads if net not in graph.driver and net not in CONSTANTS)
    for name in graph.gates:
        instance = netlist.instances[name]
        cell = graph.cell(name)
        for pin in cell.input_pins():
            if pin not in instance.pins:
                fail(f"{netlist.path}: {name}/{pin} is not connected")

    # Combinational gates in order of their inputs
    waiting = {}
    pending = {}
    for name in graph.gates:
        instance = netlist.instances[name]
        count = 0
        for pin in graph.cell(name).input_pins():
            net = instance.pins[pin]
            if net not in value:
                count += 1
                waiting.setdefault(net, []).append(name)
        pending[name] = count
    ready = [name for name in graph.gates if pending[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        instance = netlist.instances[name]
        for pin in graph.cell(name).output_pins():
            net = instance.pins.get(pin)
            if net is None:
                continue
            value[net] = gate_value(graph, name, pin, value, mask)
            for load in waiting.get(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    if done != len(graph.gates):
        fail(f"{netlist.path}: {len(graph.gates) - done} gates lie on a combinational loop")
    return value, unknown


# ============================================================================
# Exhaustive proof on small cones
# ============================================================================

def cone(graph, net, hold, limit):
    """Gates in order and the cut points behind a net, or None past the limit."""
    order = []
    cuts = {}
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        driver = graph.driver.get(current)
        if expanded:
            order.append(driver[0])
            continue
        if current in seen:
            continue
        seen.add(current)
        keys = []
        cut = cut_value(graph, current, lambda key: keys.append(key) or 0, 0, hold)
        if cut is not None:
            cuts[current] = keys
            if len({key for key_list in cuts.values() for key in key_list}) > limit:
                return None
            continue
        name = driver[0]
        if name in seen:
            continue
        seen.add(name)
        stack.append((current, True))
        instance = graph.netlist.instances[name]
        for pin in graph.cell(name).input_pins():
            stack.append((instance.pins[pin], False))
    return order, cuts


def cut_keys(graph, net, hold, cache):
    """Every cut point behind a net, however many."""
    if net in cache:
        return cache[net]
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found = []
        if cut_value(graph, current, lambda key: found.append(key) or 0, 0, hold) is not None:
            keys.update(found)
            continue
        name = graph.driver[current][0]
        instance = graph.netlist.instances[name]
        for pin in graph.cell(name).input_pins():
            stack.append(instance.pins[pin])
    cache[net] = frozenset(keys)
    return cache[net]


def cone_verilog(graph, net, hold, prefix, lines, variables):
    """Assignments for a net's cone; cut points become named inputs."""
    order, cuts = cone(graph, net, hold, 10 ** 9)
    names = {}

    def name_of(current):
        if current in CONSTANTS:
            return "1'b1" if CONSTANTS[current] else "1'b0"
        if current not in names:
            names[current] = f"{prefix}{len(names)}"
        return names[current]

    for cut_net, keys in cuts.items():
        if not keys:
            value = cut_value(graph, cut_net, lambda key: 0, 1, hold)
            lines.append(f"  assign {name_of(cut_net)} = 1'b{value & 1};")
            continue
        key = keys[0]
        variables.setdefault(key, f"x{len(variables)}")
        low = cut_value(graph, cut_net, lambda _: 0, 1, hold) & 1
        high = cut_value(graph, cut_net, lambda _: 1, 1, hold) & 1
        if (low, high) == (0, 1):
            lines.append(f"  assign {name_of(cut_net)} = {variables[key]};")
        elif (low, high) == (1, 0):
            lines.append(f"  assign {name_of(cut_net)} = ~{variables[key]};")
        else:
            lines.append(f"  assign {name_of(cut_net)} = 1'b{low};")
    for name in order:
        instance = graph.netlist.instances[name]
        cell = graph.cell(name)
        for pin in cell.output_pins():
            if pin not in instance.pins:
                continue
            text = compile_expression(cell.functions[pin])
            for input_pin in cell.input_pins():
                text = text.replace(f"v[{input_pin!r}]", name_of(instance.pins[input_pin]))
            text = text.replace("(-1)", "1'b1")
            lines.append(f"  assign {name_of(instance.pins[pin])} = {text};")
    return name_of(net)


def proved_zero(parts, folder, label):
    """Whether a Boolean combination of cones is 0 for every input, by a SAT proof."""
    import subprocess
    lines = []
    variables = {}
    outputs = []
    for index, (graph, net, hold) in enumerate(parts["cones"]):
        outputs.append(cone_verilog(graph, net, hold, f"c{index}_", lines, variables))
    wires = sorted({word for line in lines for word in re.findall(r"\bc\d+_\d+\b", line)})
    text = ["module miter(" + ", ".join(list(variables.values()) + ["bad"]) + ");"]
    text += [f"  input {name};" for name in variables.values()]
    text += ["  output bad;"] + [f"  wire {wire};" for wire in wires] + lines
    text.append(f"  assign bad = {parts['bad'](outputs)};")
    text.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, re.sub(r"[^A-Za-z0-9_.]+", "_", label) + ".v")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; prep -top miter; sat -verify -prove bad 0"],
                            capture_output=True, text=True)
    return result.returncode == 0


def truth_table(index, count):
    """Input pattern of variable index over all 2**count assignments."""
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    repeat = ((1 << (1 << count)) - 1) // ((1 << period) - 1)
    return block * repeat


class CellMap:
    """Library cells of one output, found by truth table under any order of their inputs."""

    def __init__(self, library, dont_use, most_inputs=6):
        self.tables = {}
        for cell in library.values():
            outputs = cell.output_pins()
            inputs = cell.input_pins()
            if cell.kind != "gate" or len(outputs) != 1 or not 1 <= len(inputs) <= most_inputs:
                continue
            if cell.name.startswith("CK") or any(fnmatch.fnmatchcase(cell.name, text) for text in dont_use):
                continue
            function = compile_function(cell.functions[outputs[0]])
            count = len(inputs)
            full = (1 << (1 << count)) - 1
            for order in itertools.permutations(inputs):
                table = function({pin: truth_table(index, count) for index, pin in enumerate(order)}) & full
                self.tables.setdefault((count, table), {}).setdefault(cell.name, list(order))

    def find(self, count, table, flavor):
        """Smallest cell of the flavor, else of any flavor, and its pins in variable order."""
        found = self.tables.get((count, table))
        if not found:
            return None

        def rank(name):
            drive = re.search(r"x(\d+)(?:p(\d+))?_", name)
            strength = float(f"{drive.group(1)}.{drive.group(2) or 0}") if drive else 0.0
            return (flavor_of(name) != flavor, strength, name)
        name = min(found, key=rank)
        return name, found[name]


def flavor_of(master):
    return master.rsplit("_", 1)[-1]


def support(function, count):
    """Variables that a truth table over count variables depends on."""
    used = []
    for index in range(count):
        pattern_bits = truth_table(index, count)
        shift = 1 << index
        if ((function & pattern_bits) >> shift) != (function & (pattern_bits >> shift)):
            used.append(index)
    return used


def prove(first, first_net, second, second_net, hold, limit, invert=False):
    """True or False where both cones together have few enough cut points, else None."""
    first_cone = cone(first, first_net, hold, limit)
    second_cone = cone(second, second_net, hold, limit) if first_cone else None
    if first_cone is None or second_cone is None:
        return None
    keys = sorted({key for graph_cone in (first_cone, second_cone)
                   for key_list in graph_cone[1].values() for key in key_list})
    if len(keys) > limit:
        return None
    count = max(len(keys), 6)
    mask = (1 << (1 << count)) - 1
    tables = {key: truth_table(index, count) for index, key in enumerate(keys)}
    results = []
    for graph, net, (order, cuts) in ((first, first_net, first_cone), (second, second_net, second_cone)):
        value = {}
        for cut_net in cuts:
            value[cut_net] = cut_value(graph, cut_net, tables.__getitem__, mask, hold)
        for name in order:
            instance = graph.netlist.instances[name]
            for pin in graph.cell(name).output_pins():
                if pin in instance.pins:
                    value[instance.pins[pin]] = gate_value(graph, name, pin, value, mask)
        results.append(value[net])
    if invert:
        results[1] ^= mask
    return results[0] == results[1]


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(graph):
    """Every sink of the netlist: key, place and whether N1 compares it."""
    netlist = graph.netlist
    library = graph.library
    sinks = {}
    for port, way in netlist.ports.items():
        if way == "output":
            sinks[f"port/{port}"] = ("port", port, netlist.port_net[port])
    for name in netlist.order:
        instance = netlist.instances[name]
        if not instance.pins:
            continue
        cell = library[instance.master]
        if cell.kind in ("gate", "tie", "physical"):
            continue
        owner = f"reg/{register_base(name)}" if cell.kind == "register" else f"{cell.kind}/{name}"
        for pin in cell.input_pins():
            if pin in cell.clocks:
                continue
            for pin_bit in cell.bits(pin):
                if pin_bit in instance.pins:
                    sinks[f"{owner}/{pin_bit}"] = ("pin", name, pin_bit, instance.pins[pin_bit])
    return sinks


def compared(key, inserted):
    if key.startswith("port/"):
        return not any(re.fullmatch(pattern_text.replace("*", ".*"), key[5:]) for pattern_text in inserted)
    if key.startswith("reg/"):
        return key.endswith("/D")
    return key.startswith(("clock_gate/", "macro/"))


def registers(graph):
    found = {}
    for name in graph.netlist.order:
        instance = graph.netlist.instances[name]
        if instance.pins and graph.library[instance.master].kind == "register":
            base = register_base(name)
            if base in found:
                fail(f"{graph.netlist.path}: two registers share the name {base}")
            found[base] = name
    return found


# ============================================================================
# Placement
# ============================================================================

def read_def(path):
    """Origins of the placed cells and ports, in database units, and units per um."""
    positions = {}
    ports = {}
    units = 1000
    if not path:
        return positions, ports, units
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                for place in ("PLACED", "FIXED"):
                    if place in words:
                        spot = words.index(place)
                        positions[name] = (int(words[spot + 2]), int(words[spot + 3]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                for place in ("PLACED", "FIXED"):
                    if place in words and pin is not None:
                        spot = words.index(place)
                        ports[pin] = (int(words[spot + 2]), int(words[spot + 3]))
    return positions, ports, units


# ============================================================================
# Nets that a patch may not reuse
# ============================================================================

def reserved_nets(graph, scan_enable):
    netlist = graph.netlist
    library = graph.library
    clock = set()
    chain = set()
    enable = set()

    def single_input(name):
        cell = graph.cell(name)
        return cell.kind == "gate" and len(cell.input_pins()) == 1 and len(cell.output_pins()) == 1

    # Clock nets, traced back from every clock pin through buffers and gates
    stack = []
    for name in netlist.order:
        instance = netlist.instances[name]
        if not instance.pins:
            continue
        cell = library[instance.master]
        for pin in cell.clocks:
            if pin in instance.pins:
                stack.append(instance.pins[pin])
    while stack:
        net = stack.pop()
        if net in clock or net in CONSTANTS:
            continue
        clock.add(net)
        driver = graph.driver.get(net)
        if driver and driver[0] != "port":
            cell = graph.cell(driver[0])
            if single_input(driver[0]) or cell.kind == "clock_gate":
                instance = netlist.instances[driver[0]]
                for pin in cell.clocks or cell.input_pins():
                    if pin in instance.pins:
                        stack.append(instance.pins[pin])

    # Scan enable tree
    stack = [netlist.port_net[scan_enable]] if scan_enable in netlist.port_net else []
    while stack:
        net = stack.pop()
        if net in enable:
            continue
        enable.add(net)
        for load, pin in graph.loads.get(net, ()):
            if load != "port" and single_input(load):
                output = graph.cell(load).output_pins()[0]
                if output in netlist.instances[load].pins:
                    stack.append(netlist.instances[load].pins[output])

    # Nets that serve only the scan chains
    def chain_sink(load, pin):
        if load == "port":
            return True
        cell = graph.cell(load)
        if cell.kind == "register":
            return pin in ("SI", "SE")
        return cell.kind == "latch"

    changed = True
    while changed:
        changed = False
        for net, loads in graph.loads.items():
            if net in chain or not loads:
                continue
            serving = True
            for load, pin in loads:
                if chain_sink(load, pin):
                    if load == "port" and not pin.startswith("scan_out"):
                        serving = False
                        break
                    continue
                if single_input(load):
                    output = netlist.instances[load].pins.get(graph.cell(load).output_pins()[0])
                    if output in chain:
                        continue
                serving = False
                break
            if serving:
                chain.add(net)
                changed = True
    for net, driver in graph.driver.items():
        if driver[0] != "port" and graph.cell(driver[0]).kind == "latch":
            chain.add(net)
    return clock, enable, chain


# ============================================================================
# Patch
# ============================================================================

class Patcher:
    def __init__(self, old, new, old_values, new_values, width, places, cell_map, options):
        self.cube_proofs = []
        self.new_keys = {}
        self.old_keys = {}
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.mask = (1 << width) - 1
        self.positions, self.port_positions, self.units = places
        self.options = options
        self.memo = {}
        self.costs = {}
        self.copies = {}
        self.operations = []
        self.cells = []
        self.nets = []
        self.reused = {}
        self.registers = {}
        self.register_anchor = {}
        self.old_registers = registers(old)
        self.new_registers = registers(new)
        self.hold = {options.scan_enable: 0}
        self.width = width
        self.cell_map = cell_map
        self.cofactors = {}
        self.simplified_gates = {}
        self.origins = {}
        self.late_loads = {}
        self.taps = {}
        self.tap_source = {}
        self.factored = {}
        self.forms = {}
        self.skipped = set()
        self.literals = {}
        self.cubes = {}

        clock, enable, chain = reserved_nets(old, options.scan_enable)
        self.reserved = {"clock": len(clock), "scan_enable": len(enable), "scan_chain": len(chain)}
        self.index = {}
        self.ties = {0: [], 1: []}
        for net, driver in old.driver.items():
            if net in CONSTANTS or net in clock or net in enable or net in chain:
                continue
            signature = old_values.get(net)
            if signature is None:
                continue
            if driver[0] != "port" and old.cell(driver[0]).kind == "tie":
                self.ties[1 if signature else 0].append(net)
            elif signature not in (0, self.mask):
                self.index.setdefault(signature, []).append(net)

        # Late signals: a function whose release nets, of either polarity,
        # drive at least distributed_loads pins in total. The release carries
        # it on a buffer tree, so it arrives late at the tree's leaves.
        classes = {}
        for signature, nets in self.index.items():
            entry = classes.setdefault(min(signature, signature ^ self.mask), {"nets": [], "loads": 0})
            entry["nets"] += nets
            entry["loads"] += sum(len(old.loads.get(net, ())) for net in nets)
        self.late = {key: entry for key, entry in classes.items() if entry["loads"] >= options.distributed_loads}
        self.tree = {net for entry in self.late.values() for net in entry["nets"]}

        # Buffer and inverter stages from the tree's root, as a measure of arrival
        self.stages = {}
        for net in self.tree:
            chain = []
            current = net
            while current in self.tree and current not in self.stages:
                chain.append(current)
                driver = old.driver.get(current)
                if driver is None or driver[0] == "port" or len(old.cell(driver[0]).input_pins()) != 1:
                    break
                current = old.netlist.instances[driver[0]].pins[old.cell(driver[0]).input_pins()[0]]
            base = self.stages.get(current, -1) if current not in chain else -1
            for offset, member in enumerate(reversed(chain)):
                self.stages[member] = base + 1 + offset
        self.behind_tree = set()
        for net in self.tree:
            for load, _ in old.loads.get(net, ()):
                if load == "port" or old.cell(load).kind != "gate":
                    continue
                instance = old.netlist.instances[load]
                for pin in old.cell(load).output_pins():
                    output = instance.pins.get(pin)
                    if output is not None and output not in self.tree:
                        self.behind_tree.add(output)

    # Positions and choice of nets

    def position(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.port_positions.get(driver[1])
        return self.positions.get(driver[0])

    def ranked(self, candidates, anchor):
        spot = self.positions.get(anchor) if anchor else None

        def rank(net):
            port_net = self.old.driver[net][0] == "port"
            place = self.position(net)
            distance = 0
            if spot and place:
                distance = abs(place[0] - spot[0]) + abs(place[1] - spot[1])
            return (port_net, distance, net)
        return sorted(candidates, key=rank)

    def reliable(self, signature):
        ones = bin(signature).count("1")
        return min(ones, self.width - ones) >= self.options.min_minority

    def is_late(self, signature):
        return signature not in (0, self.mask) and min(signature, signature ^ self.mask) in self.late

    def pick(self, net, candidates, anchor, invert=False):
        """Nearest release net that is proved, or else likely, to be equal."""
        # A net on a late tree, or just behind it, serves only the late signal.
        if not self.is_late(self.new_values[net]):
            late = [candidate for candidate in candidates if candidate in self.tree or candidate in self.behind_tree]
            self.skipped.update(late)
            candidates = [candidate for candidate in candidates if candidate not in late]
        for candidate in self.ranked(candidates, anchor)[:self.options.max_candidates]:
            proof = prove(self.new, net, self.old, candidate, self.hold, self.options.proof_limit, invert)
            if proof:
                return candidate, "proved"
            if proof is None and self.reliable(self.new_values[net]) and self.same_support(net, candidate):
                return candidate, "random"
        return None, None

    def same_support(self, net, candidate):
        """A net taken on random patterns alone must read the same cut points.

        A release net that also reads a rarely decisive register can agree on
        every pattern and still differ in a run."""
        return cut_keys(self.new, net, self.hold, self.new_keys) == cut_keys(self.old, candidate, self.hold,
                                                                             self.old_keys)

    # Structure of the new netlist

    def is_new_register(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        if self.new.cell(driver[0]).kind != "register":
            return None
        base = register_base(driver[0])
        return None if base in self.old_registers else base

    def structural_constant(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        driver = self.new.driver.get(net)
        if driver and driver[0] != "port" and self.new.cell(driver[0]).kind == "tie":
            return 1 if self.new.cell(driver[0]).functions[driver[1]] == "1" else 0
        return None

    def copyable(self, net):
        driver = self.new.driver.get(net)
        return driver is not None and driver[0] != "port" and self.new.cell(driver[0]).kind == "gate"

    def cost(self, net):
        """Cells that resolving a net of the new netlist will add."""
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = float("inf")
        signature = self.new_values[net]
        constant = self.structural_constant(net)
        if self.is_new_register(net) is not None:
            result = 0
        elif constant is not None:
            result = 0 if self.ties[constant] else 1
        elif signature not in (0, self.mask) and signature in self.index and self.reliable(signature):
            result = 0
        else:
            invert = float("inf")
            complement = signature ^ self.mask
            if signature not in (0, self.mask) and complement in self.index and self.reliable(signature):
                invert = 1
            copy = float("inf")
            if self.copyable(net):
                instance = self.new.netlist.instances[self.new.driver[net][0]]
                cell = self.new.library[instance.master]
                inputs = {instance.pins[pin] for pin in cell.input_pins() if pin in instance.pins}
                copy = 1 + sum(self.cost(source) for source in inputs)
            result = min(invert, copy)
        self.costs[net] = result
        return result

    # Edits

    def new_net(self):
        name = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(name)
        self.operations.append(("net", name))
        return name

    def new_cell(self, master, anchor, source, reason):
        name = f"eco_{len(self.cells) + 1}"
        record = {"name": name, "master": master, "inputs": {}, "outputs": {},
                  "anchor": anchor, "copied_from": source, "reason": reason}
        self.cells.append(record)
        self.operations.append(("inst", name, master))
        return record

    def connect(self, record, pin, net, output=False):
        (record["outputs"] if output else record["inputs"])[pin] = net
        self.operations.append(("connect", record["name"], pin, net))

    def reuse(self, net, source, kind, evidence):
        self.reused.setdefault(net, {"for": source, "as": kind, "evidence": evidence})
        return net

    def resolve(self, net, anchor):
        """A net of the release netlist with the function of a new one."""
        if net in self.memo:
            return self.memo[net]
        signature = self.new_values[net]
        base = self.is_new_register(net)
        if base is not None:
            result = self.register(base, anchor)
            self.memo[net] = result
            return result

        constant = self.structural_constant(net)
        if constant is not None:
            if self.ties[constant]:
                result = self.reuse(self.ranked(self.ties[constant], anchor)[0], net, f"constant {constant}", "tie")
            else:
                record = self.new_cell(self.options.tie_high if constant else self.options.tie_low,
                                       anchor, None, f"constant {constant}")
                result = self.new_net()
                self.connect(record, self.options.tie_high_pin if constant else self.options.tie_low_pin,
                             result, output=True)
            self.memo[net] = result
            return result

        if signature not in (0, self.mask) and signature in self.index:
            candidate, evidence = self.pick(net, self.index[signature], anchor)
            if candidate is not None:
                result = self.reuse(candidate, net, "equal", evidence)
                self.memo[net] = result
                return result

        complement = signature ^ self.mask
        invert_cost = float("inf")
        if signature not in (0, self.mask) and complement in self.index:
            candidate, evidence = self.pick(net, self.index[complement], anchor, invert=True)
            if candidate is not None:
                invert_cost = 1
        copy_cost = float("inf")
        if self.copyable(net):
            instance = self.new.netlist.instances[self.new.driver[net][0]]
            cell = self.new.library[instance.master]
            inputs = {instance.pins[pin] for pin in cell.input_pins() if pin in instance.pins}
            copy_cost = 1 + sum(self.cost(source) for source in inputs)
        if invert_cost == float("inf") and copy_cost == float("inf"):
            fail(f"the net {net} of the new netlist has no equal in the release and no gate to copy")

        if invert_cost < copy_cost:
            source = self.reuse(candidate, net, "complement", evidence)
            record = self.new_cell(self.options.inverter, anchor, None, f"complement of {source}")
            self.connect(record, self.options.inverter_pins[0], source)
            result = self.new_net()
            self.connect(record, self.options.inverter_pins[1], result, output=True)
            self.memo[net] = result
            return result

        # Copy of the driving gate, one copy for all its outputs
        name, pin = self.new.driver[net]
        instance = self.new.netlist.instances[name]
        cell = self.new.library[instance.master]
        record = self.copies.get(name)
        if record is None:
            source, reason = self.origins.get(name, (name, "copy"))
            record = self.new_cell(instance.master, anchor, source, reason)
            self.copies[name] = record
            for input_pin in cell.input_pins():
                if input_pin in instance.pins:
                    self.connect(record, input_pin, self.resolve(instance.pins[input_pin], anchor))
        result = self.new_net()
        self.connect(record, pin, result, output=True)
        self.memo[net] = result
        return result

    def register(self, base, anchor):
        if base in self.registers:
            return self.registers[base]["net"]
        name = self.new_registers[base]
        instance = self.new.netlist.instances[name]
        clock = clock_port(self.new, instance.pins.get("CLK"))
        master = instance.master
        if clock in self.options.scan_clocks:
            twin = re.sub(r"^DFFHQN(x\d+)?_", "SDFHx1_", master)
            if twin == master:
                fail(f"{name} ({master}) has no scan twin")
            master = twin
        self.operations.append(("inst", name, master))
        record = {"name": name, "master": master, "inputs": {}, "outputs": {}, "anchor": anchor,
                  "copied_from": name, "reason": "new register", "clock": clock}
        self.registers[base] = record
        record["net"] = self.new_net()
        self.connect(record, "QN", record["net"], output=True)
        return record["net"]

    def finish_register(self, base, anchor):
        record = self.registers[base]
        if record["anchor"] is None:
            record["anchor"] = anchor
        data = self.new.netlist.instances[self.new_registers[base]].pins.get("D")
        if data is not None:
            self.connect(record, "D", self.resolve_endpoint(data, record["anchor"]))

    # Late signals in the new netlist

    def late_signals(self, net):
        """Late signals in the cone of a net, each with a net of the new netlist that carries it."""
        found = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            signature = self.new_values.get(current)
            if signature is not None and self.is_late(signature):
                found.setdefault(min(signature, signature ^ self.mask), current)
                continue
            if not self.copyable(current):
                continue
            name = self.new.driver[current][0]
            instance = self.new.netlist.instances[name]
            stack.extend(instance.pins[pin] for pin in self.new.cell(name).input_pins() if pin in instance.pins)
        return found

    def cofactor(self, net, late, value):
        """A net of the new netlist that equals net wherever the late signal has the value."""
        return self.restrict(net, ((late, value),), f"{self.late[late]['example']} held at {value}")

    def restrict(self, net, held, label):
        """A net of the new netlist that equals net wherever each held signature has its value."""
        key = (net, held)
        if key in self.cofactors:
            return self.cofactors[key]
        signature = self.new_values.get(net)
        result = net
        for held_signature, value in held:
            if signature == held_signature:
                result = "'1" if value else "'0"
                break
            if signature == held_signature ^ self.mask:
                result = "'0" if value else "'1"
                break
        else:
            if self.copyable(net):
                name, pin = self.new.driver[net]
                cell = self.new.cell(name)
                instance = self.new.netlist.instances[name]
                inputs = {input_pin: self.restrict(instance.pins[input_pin], held, label)
                          for input_pin in cell.input_pins()}
                # A gate of several outputs keeps the held signal, which is correct but slow.
                if len(cell.output_pins()) == 1 and any(inputs[input_pin] != instance.pins[input_pin] for input_pin in inputs):
                    source = self.origins.get(name, (name,))[0]
                    result = self.simplify(cell, pin, inputs, (source, f"copy with {label}"), keep=True)
        self.cofactors[key] = result
        return result

    def simplify(self, cell, pin, inputs, origin, invert=False, keep=False):
        """Gate of the same function over the inputs that are not constant."""
        variables = list(dict.fromkeys(net for net in inputs.values() if net not in CONSTANTS))
        count = len(variables)
        full = (1 << (1 << count)) - 1
        values = {input_pin: (full if CONSTANTS[net] else 0) if net in CONSTANTS else truth_table(variables.index(net), count)
                  for input_pin, net in inputs.items()}
        table = compile_function(cell.functions[pin])(values) & full
        if invert:
            table ^= full
        used = support(table, count)
        if len(used) < count:
            reduced = 0
            for row in range(1 << len(used)):
                source = sum(1 << used[bit] for bit in range(len(used)) if row >> bit & 1)
                reduced |= (table >> source & 1) << row
            table, variables, count = reduced, [variables[index] for index in used], len(used)
        if count == 0:
            return "'1" if table & 1 else "'0"
        if count == 1 and table == 0b10:
            return variables[0]
        choice = self.cell_map.find(count, table, flavor_of(cell.name))
        if choice is not None:
            master, order = choice
            return self.add_gate(master, dict(zip(order, variables)), origin)
        if keep and not invert:
            # No cell has the reduced function: keep the cell and tie its constant inputs.
            return self.add_gate(cell.name, dict(inputs), origin)
        return None

    def add_gate(self, master, pins, origin):
        """A gate added to the copy of the new netlist, shared by equal gates."""
        key = (master, tuple(sorted(pins.items())))
        if key in self.simplified_gates:
            return self.simplified_gates[key]
        number = len(self.simplified_gates) + 1
        name = f"eco_simplified_{number}"
        net = f"eco_simplified_net_{number}"
        instance = self.new.netlist.add_instance(name, master)
        cell = self.new.library[master]
        for pin, source in pins.items():
            instance.pins[pin] = source
            self.new.loads.setdefault(source, []).append((name, pin))
        output = cell.output_pins()[0]
        instance.pins[output] = net
        self.new.driver[net] = (name, output)
        self.new.gates.append(name)
        self.new_values[net] = gate_value(self.new, name, output, self.new_values, self.mask)
        self.origins[name] = origin
        self.simplified_gates[key] = net
        return net

    def complement(self, net, flavor):
        if net in CONSTANTS:
            return "'0" if CONSTANTS[net] else "'1"
        if self.copyable(net):
            name, pin = self.new.driver[net]
            cell = self.new.cell(name)
            if len(cell.output_pins()) == 1:
                instance = self.new.netlist.instances[name]
                inputs = {input_pin: instance.pins[input_pin] for input_pin in cell.input_pins()}
                source = self.origins.get(name, (name,))[0]
                result = self.simplify(cell, pin, inputs, (source, "inverted copy"), invert=True)
                if result is not None:
                    return result
        master, _ = self.cell_map.find(1, 0b01, flavor)
        return self.add_gate(master, {self.new.library[master].input_pins()[0]: net}, (None, "complement"))

    def pick_late(self, late, example, anchor, polarity=None):
        """Tap on the release net of the late signal with the least stages and distance."""
        sign = {}
        for signature, positive in ((late, True), (late ^ self.mask, False)):
            if polarity is None or polarity == positive:
                sign.update({net: positive for net in self.index.get(signature, ())})
        spot = self.positions.get(anchor) if anchor else None

        # The leaves of the tree are nearest but latest, so each buffer stage
        # counts as stage_length of distance.
        def rank(net):
            place = self.position(net)
            distance = abs(place[0] - spot[0]) + abs(place[1] - spot[1]) if spot and place else 0
            return (self.old.driver[net][0] == "port",
                    self.stages.get(net, 0) * self.options.stage_length * self.units + distance, net)
        for candidate in sorted(sign, key=rank):
            if self.late_loads.get(candidate, 0) >= self.options.late_fanout:
                continue
            invert = (self.new_values[example] == late) != sign[candidate]
            proof = prove(self.new, example, self.old, candidate, self.hold, self.options.proof_limit, invert)
            if not proof and not (proof is None and self.reliable(self.new_values[example])
                                  and self.same_support(example, candidate)):
                continue

            # One buffer next to the tree's own driver takes the new loads, so
            # that the repairs buffer the new net and leave the tree's loads alone.
            if candidate not in self.taps:
                self.reuse(candidate, example, "late signal", "proved" if proof else "random")
                driver = self.old.driver[candidate][0]
                record = self.new_cell(self.options.late_tap, anchor if driver == "port" else driver, None,
                                       f"tap of {candidate}")
                cell = self.new.library[self.options.late_tap]
                self.connect(record, cell.input_pins()[0], candidate)
                tap = self.new_net()
                self.connect(record, cell.output_pins()[0], tap, output=True)
                self.taps[candidate] = tap
                self.tap_source[tap] = candidate
            self.late_loads[candidate] = self.late_loads.get(candidate, 0) + 1
            return self.taps[candidate], sign[candidate]
        return None, None

    def late_gate(self, table, inputs, anchor, reason):
        choice = self.cell_map.find(len(inputs), table, self.options.late_flavor)
        if choice is None:
            fail(f"no library cell has the function {table:#x} of {len(inputs)} inputs")
        master, order = choice
        record = self.new_cell(master, anchor, None, reason)
        for pin, net in zip(order, inputs):
            self.connect(record, pin, net)
        result = self.new_net()
        self.connect(record, self.new.library[master].output_pins()[0], result, output=True)
        return result, master

    def resolve_endpoint(self, net, anchor, done=()):
        """Resolve an endpoint's function with the late signal taken by its last gate."""
        if (net, done) in self.factored:
            return self.factored[net, done]
        found = {key: carrier for key, carrier in self.late_signals(net).items() if key not in done}
        signature = self.new_values.get(net)
        if not found or signature is None or self.is_late(signature):
            result = self.resolve(net, anchor)
            self.factored[net, done] = result
            return result

        late = max(found, key=lambda key: self.late[key]["loads"])
        example = found[late]
        self.late[late]["example"] = self.late[late].get("example") or example
        low = self.cofactor(net, late, 0)
        high = self.cofactor(net, late, 1)
        low_value, high_value = CONSTANTS.get(low), CONSTANTS.get(high)
        flavor = self.options.late_flavor
        form = {"late_signal": example}

        if low_value is not None and high_value is not None:
            # The endpoint is the late signal itself, or its complement.
            local, positive = self.pick_late(late, example, anchor, polarity=bool(high_value))
            if local is None:
                local, positive = self.pick_late(late, example, anchor)
                local, _ = self.late_gate(0b01, [local], anchor, "complement of the late signal")
                form.update(form="inverted")
            else:
                form.update(form="wire")
            result = local

        elif low_value is not None or high_value is not None:
            # Two-input gate of the late signal and the data
            data = high if low_value is not None else low
            local, positive = self.pick_late(late, example, anchor)
            if local is None:
                fail(f"no release net carries the late signal {example} for {net}")
            for invert in (False, True):
                table = 0
                for row in range(4):
                    level = row & 1 if positive else 1 - (row & 1)
                    data_value = (row >> 1 & 1) ^ invert
                    if level:
                        value = data_value if high_value is None else high_value
                    else:
                        value = data_value if low_value is None else low_value
                    table |= value << row
                if self.cell_map.find(2, table, flavor):
                    break
            data_net = self.complement(data, flavor) if invert else data
            result, master = self.late_gate(table, [local, self.resolve_endpoint(data_net, anchor, done + (late,))], anchor,
                                            "late signal taken last")
            form.update(form="and" if (low_value == 0) or (high_value == 0) else "or", cell=master)

        else:
            # Selection by both polarities of the late signal
            positive_net, _ = self.pick_late(late, example, anchor, polarity=True)
            negative_net, _ = self.pick_late(late, example, anchor, polarity=False)
            if positive_net is None or negative_net is None:
                local, positive = self.pick_late(late, example, anchor)
                other, _ = self.late_gate(0b01, [local], anchor, "complement of the late signal")
                positive_net, negative_net = (local, other) if positive else (other, local)
            table = 0
            for row in range(16):
                table |= ((row & 1 and row >> 1 & 1) or (row >> 2 & 1 and row >> 3 & 1)) << row
            result, master = self.late_gate(table, [positive_net, self.resolve_endpoint(high, anchor, done + (late,)),
                                                    negative_net, self.resolve_endpoint(low, anchor, done + (late,))],
                                            anchor, "late signal selects")
            local = positive_net
            form.update(form="select", cell=master)

        form["release_net"] = self.tap_source.get(local, local)
        self.forms.setdefault(net, form)
        self.factored[net, done] = result
        return result


    # Care cubes

    def register_support(self, graph, net):
        """Release registers whose outputs lie in the cone of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            driver = graph.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell = graph.cell(driver[0])
            if cell.kind == "register":
                base = register_base(driver[0])
                if base in self.old_registers:
                    found.add(base)
                continue
            if cell.kind != "gate":
                continue
            instance = graph.netlist.instances[driver[0]]
            stack.extend(instance.pins[pin] for pin in cell.input_pins() if pin in instance.pins)
        return found

    def literal(self, base):
        """Output pin and net of a release register, as the cut point of a cube literal."""
        if base not in self.literals:
            name = self.old_registers[base]
            instance = self.old.netlist.instances[name]
            self.literals[base] = None
            for pin in sorted(self.old.cell(name).output_pins()):
                net = instance.pins.get(pin)
                if net is not None and net in self.old_values and self.old.loads.get(net):
                    self.literals[base] = (pin, net)
                    break
        return self.literals[base]

    def choose_cube(self, new_net, old_net):
        """Cubes of register literals outside which the new function equals the release net."""
        difference = self.new_values[new_net] ^ self.old_values[old_net]
        if not difference:
            return None
        covering = []
        for base in sorted(self.register_support(self.new, new_net) | self.register_support(self.old, old_net)):
            literal = self.literal(base)
            if literal is None:
                continue
            for value in (1, 0):
                signature = self.old_values[literal[1]] ^ (0 if value else self.mask)
                if not difference & ~signature & self.mask and self.covers(new_net, old_net, literal[1], value, base):
                    covering.append((base, value, signature))
        if not covering:
            return None

        # Every literal of a covering cube covers the difference, so the
        # cubes are the small sets of covering literals. The tightest come
        # first, since they leave the least logic in the cofactor.
        covering.sort(key=lambda item: (bin(item[2]).count("1"), item[0]))
        candidates = []
        for size in range(1, 4):
            for chosen in itertools.combinations(covering[:self.options.cube_literals], size):
                label = " and ".join(f"{base}/{self.literal(base)[0]}={value}" for base, value, _ in chosen)
                held = tuple(sorted((signature, 1) for _, _, signature in chosen))
                data = self.restrict(new_net, held, label)
                candidates.append({"cube": tuple((base, value) for base, value, _ in chosen), "data": data,
                                   "data_cost": 0 if data in CONSTANTS else self.cost(data)})
        return {"candidates": candidates, "full_cost": self.cost(new_net)}

    def covers(self, new_net, old_net, literal_net, value, base):
        """A SAT proof that the new and release functions differ only where the literal holds.

        Random patterns rarely reach a state such as every engine idle, so a
        literal that they show to cover the difference is kept only if proved."""
        parts = {"cones": [(self.new, new_net, self.hold), (self.old, old_net, self.hold),
                           (self.old, literal_net, self.hold)],
                 "bad": lambda out: f"({out[0]} ^ {out[1]}) & {'~' if value else ''}{out[2]}"}
        folder = os.path.join(self.options.out, "proofs")
        proved = proved_zero(parts, folder, f"{old_net}_{base}_{value}")
        self.cube_proofs.append({"endpoint": old_net, "literal": f"{base}={value}", "proved": proved})
        return proved

    def cube_name(self, cube):
        return " and ".join(f"{base}/{self.literal(base)[0]}={value}" for base, value in cube)

    def cube_cost(self, cube, loads):
        groups = -(-loads // self.options.cube_fanout) if loads > self.options.cube_fanout else 0
        return (1 if len(cube) == 1 else 2) + 2 * groups

    def plan_cubes(self, choices, anchors):
        """Each target's cheapest cube, its cost shared by the targets that take it, if below the whole cone."""
        picks = {key: min(choice["candidates"], key=lambda item: (item["data_cost"], len(item["cube"])))
                 for key, choice in choices.items()}
        for _ in range(8):
            loads = {}
            for pick in picks.values():
                loads[pick["cube"]] = loads.get(pick["cube"], 0) + 1
            chosen = {}
            for key, choice in choices.items():
                def total(item):
                    sharing = loads.get(item["cube"], 0) + (0 if picks.get(key, {}).get("cube") == item["cube"] else 1)
                    return (item["data_cost"] + 1 + self.cube_cost(item["cube"], sharing) / sharing, len(item["cube"]))
                best = min(choice["candidates"], key=total)
                if total(best)[0] <= choice["full_cost"]:
                    chosen[key] = best
            if {key: pick["cube"] for key, pick in chosen.items()} == {key: pick["cube"] for key, pick in picks.items()}:
                break
            picks = chosen
        kept = {key: dict(pick) for key, pick in picks.items()}

        # Loads of a large cube are split by place into groups of one buffer each.
        for cube in dict.fromkeys(pick["cube"] for pick in kept.values()):
            members = [key for key, pick in kept.items() if pick["cube"] == cube]
            groups = -(-len(members) // self.options.cube_fanout) if len(members) > self.options.cube_fanout else 1
            members.sort(key=lambda key: (self.positions.get(anchors[key]) or (0, 0), key))
            size = -(-len(members) // groups)
            for index, key in enumerate(members):
                kept[key]["group"] = index // size
            self.cubes[cube] = {"groups": groups, "targets": len(members), "nets": {}, "cells": []}
        return kept

    def cube_gate(self, table, inputs, anchor, reason):
        choice = self.cell_map.find(len(inputs), table, self.options.cube_flavor)
        if choice is None:
            return None, None
        master, order = choice
        record = self.new_cell(master, anchor, None, reason)
        for pin, net in zip(order, inputs):
            self.connect(record, pin, net)
        result = self.new_net()
        self.connect(record, self.new.library[master].output_pins()[0], result, output=True)
        return result, record

    def cube_nets(self, cube, group, anchor, polarities=("true", "false")):
        """Release-side nets of a cube and its complement for one group of its loads."""
        entry = self.cubes[cube]
        label = self.cube_name(cube)
        if "true" not in entry["nets"]:
            nets = []
            wanted = []
            for base, value in cube:
                nets.append(self.reuse(self.literal(base)[1], base, "register literal", "register"))
                wanted.append(value)
            if len(cube) == 1:
                other, record = self.cube_gate(0b01, nets, anchor, f"complement for the cube {label}")
                entry["cells"].append(record["name"])
                entry["nets"]["true"], entry["nets"]["false"] = (nets[0], other) if wanted[0] else (other, nets[0])
            else:
                count = len(nets)
                full = (1 << (1 << count)) - 1
                table = 0
                for row in range(1 << count):
                    table |= all((row >> index & 1) == want for index, want in enumerate(wanted)) << row
                if any(self.cell_map.find(count, function, self.options.cube_flavor) is None
                       for function in (table, table ^ full)):
                    # No cell takes these polarities, so the low literals are inverted first.
                    for index, want in enumerate(wanted):
                        if not want:
                            nets[index], record = self.cube_gate(0b01, [nets[index]], anchor, f"literal of the cube {label}")
                            entry["cells"].append(record["name"])
                    table = 1 << (1 << count) - 1
                for polarity, function in (("true", table), ("false", table ^ full)):
                    result, record = self.cube_gate(function, nets, anchor, f"cube {label}")
                    if result is None:
                        fail(f"no library cell has the function {function:#x} of the cube {label}")
                    entry["cells"].append(record["name"])
                    entry["nets"][polarity] = result
        if entry["groups"] == 1:
            return [entry["nets"][polarity] for polarity in polarities]
        taps = []
        for polarity in polarities:
            if (polarity, group) not in entry["nets"]:
                cell = self.new.library[self.options.cube_buffer]
                record = self.new_cell(self.options.cube_buffer, anchor, None, f"buffer {group} of the cube {label}")
                self.connect(record, cell.input_pins()[0], entry["nets"][polarity])
                tap = self.new_net()
                self.connect(record, cell.output_pins()[0], tap, output=True)
                entry["cells"].append(record["name"])
                entry["nets"][polarity, group] = tap
            taps.append(entry["nets"][polarity, group])
        return taps

    def cube_with_late(self, cube, group, late, active, example, anchor):
        """The cube ANDed with the late signal at its active value, one gate for each group of loads."""
        entry = self.cubes[cube]
        key = ("late", group, late, active)
        if key not in entry["nets"]:
            tap, _ = self.pick_late(late if active else late ^ self.mask, example, anchor, polarity=True)
            if tap is None:
                return None
            self.cube_nets(cube, group, anchor, ())
            result, record = self.cube_gate(0b1000, [entry["nets"]["true"], tap], anchor,
                                            f"cube {self.cube_name(cube)} with the late signal, group {group}")
            entry["cells"].append(record["name"])
            entry["nets"][key] = result
            self.forms.setdefault(("cube", key), {"late_signal": example, "form": "and", "cell": record["master"],
                                                  "release_net": self.tap_source.get(tap, tap)})
        return entry["nets"][key]

    def resolve_cube(self, choice, old_net, anchor):
        """The endpoint as the release net outside its cube and the cofactor inside it."""
        cube, group = choice["cube"], choice["group"]
        data = choice["data"]
        result = None
        if data in CONSTANTS:
            if CONSTANTS[data]:
                inputs, table = [self.cube_nets(cube, group, anchor, ("true",))[0], old_net], 0b1110
            else:
                inputs, table = [self.cube_nets(cube, group, anchor, ("false",))[0], old_net], 0b1000
        else:
            # Where the cofactor is the late signal ANDed with the rest, the
            # late signal joins the cube in one gate for each group of loads,
            # and the selecting gate takes the rest as two inputs if it is an
            # AND of two nets. The gate of the rest is saved at every target.
            found = self.late_signals(data)
            signature = self.new_values.get(data)
            if found and signature is not None and not self.is_late(signature):
                late = max(found, key=lambda key: self.late[key]["loads"])
                example = found[late]
                self.late[late]["example"] = self.late[late].get("example") or example
                for active, idle in ((1, 0), (0, 1)):
                    rest = self.cofactor(data, late, active)
                    if self.cofactor(data, late, idle) != "'0" or rest in CONSTANTS:
                        continue
                    selected = self.cube_with_late(cube, group, late, active, example, anchor)
                    if selected is None:
                        break
                    false_net = self.cube_nets(cube, group, anchor, ("false",))[0]
                    terms = [rest]
                    if self.copyable(rest):
                        name, pin = self.new.driver[rest]
                        cell = self.new.cell(name)
                        instance = self.new.netlist.instances[name]
                        pins = cell.input_pins()
                        if len(pins) == 2 and len(cell.output_pins()) == 1:
                            values = {pin_name: truth_table(index, 2) for index, pin_name in enumerate(pins)}
                            if compile_function(cell.functions[pin])(values) & 0b1111 == 0b1000:
                                terms = [instance.pins[pin_name] for pin_name in pins]
                    terms = [self.resolve_endpoint(term, anchor, (late,)) for term in terms]
                    inputs = [selected] + terms + [false_net, old_net]
                    count = len(terms) + 1
                    table = 0
                    for row in range(1 << (count + 2)):
                        table |= ((row & ((1 << count) - 1)) == (1 << count) - 1 or (row >> count & 3) == 3) << row
                    result, record = self.cube_gate(table, inputs, anchor, "care cube selects, late signal in the cube")
                    if result is not None:
                        self.forms.setdefault(data, self.forms[("cube", ("late", group, late, active))])
                    break
            if result is None:
                true_net, false_net = self.cube_nets(cube, group, anchor)
                inputs = [true_net, self.resolve_endpoint(data, anchor), false_net, old_net]
                table = 0
                for row in range(16):
                    table |= ((row & 1 and row >> 1 & 1) or (row >> 2 & 1 and row >> 3 & 1)) << row
        if result is None:
            result, record = self.cube_gate(table, inputs, anchor, "care cube selects")
        if result is None:
            fail(f"no library cell selects between {inputs[1]} and {old_net}")
        return result


def clock_port(graph, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = graph.cell(driver[0])
        instance = graph.netlist.instances[driver[0]]
        if cell.kind == "clock_gate":
            net = instance.pins.get(sorted(cell.clocks)[0]) if cell.clocks else None
        elif cell.kind == "gate" and len(cell.input_pins()) == 1:
            net = instance.pins.get(cell.input_pins()[0])
        else:
            return None
    return None


def late_depth(graph, sources, net, memo):
    """Most gates, buffers aside, on a path from a source net to net, or None where no source lies behind it."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo and not expanded:
            continue
        if current in sources:
            memo[current] = 0
            continue
        driver = graph.driver.get(current)
        if driver is None or driver[0] == "port" or graph.cell(driver[0]).kind != "gate":
            memo[current] = None
            continue
        instance = graph.netlist.instances[driver[0]]
        inputs = [instance.pins[pin] for pin in graph.cell(driver[0]).input_pins() if pin in instance.pins]
        if expanded:
            depths = [memo[source] for source in inputs if memo.get(source) is not None]
            cell = graph.cell(driver[0])
            buffer = len(inputs) == 1 and cell.functions[driver[1]].strip("() ") == cell.input_pins()[0]
            memo[current] = (0 if buffer else 1) + max(depths) if depths else None
        else:
            stack.append((current, True))
            stack.extend((source, False) for source in inputs if source not in memo)
    return memo[net]


# ============================================================================
# Applying and checking
# ============================================================================

def apply(netlist, operations):
    patched = netlist.copy()
    for operation in operations:
        kind = operation[0]
        if kind == "inst":
            patched.add_instance(operation[1], operation[2])
        elif kind == "connect":
            patched.instances[operation[1]].pins[operation[2]] = operation[3]
        elif kind == "move":
            _, name, pin, old_net, new_net = operation
            if patched.instances[name].pins.get(pin) != old_net:
                fail(f"{name}/{pin} is not on {old_net}")
            patched.instances[name].pins[pin] = new_net
        elif kind == "move_port":
            _, port, old_net, new_net = operation
            if patched.port_net[port] != old_net:
                fail(f"port {port} is not on {old_net}")
            patched.port_net[port] = new_net
    return patched


def self_check(old_netlist, new_graph, patched_netlist, moved, library, options):
    width = options.check_patterns
    seed = options.seed + 1
    hold = {options.scan_enable: 0}
    old_graph = Graph(old_netlist, library, "old")
    patched_graph = Graph(patched_netlist, library, "old")
    new_values, _ = simulate(new_graph, seed, width, hold)
    old_values, _ = simulate(old_graph, seed, width, hold)
    patched_values, _ = simulate(patched_graph, seed, width, hold)
    new_sinks = endpoints(new_graph)
    old_sinks = endpoints(old_graph)
    patched_sinks = endpoints(patched_graph)
    failures = []
    checked = 0
    proofs = {"proved": 0, "too_large": 0}
    for key, sink in sorted(new_sinks.items()):
        if not compared(key, options.inserted_ports):
            continue
        checked += 1
        if key not in patched_sinks:
            failures.append(f"{key}: not in the patched netlist")
            continue
        if new_values[sink[-1]] != patched_values[patched_sinks[key][-1]]:
            failures.append(f"{key}: differs from the new netlist")
            continue
        if key in moved:
            proof = prove(new_graph, sink[-1], patched_graph, patched_sinks[key][-1], hold, options.proof_limit)
            if proof is False:
                failures.append(f"{key}: differs from the new netlist on a pattern outside the random set")
            proofs["proved" if proof else "too_large"] += proof is not False
    unchanged = 0
    for key, sink in sorted(old_sinks.items()):
        if key in moved:
            continue
        unchanged += 1
        if old_values[sink[-1]] != patched_values[patched_sinks[key][-1]]:
            failures.append(f"{key}: changed by the patch")
    return {"patterns": width, "seed": seed, "endpoints_matched": checked,
            "endpoints_unchanged": unchanged, "targets_proved": proofs["proved"],
            "targets_on_random_patterns_only": proofs["too_large"], "failures": failures}


# ============================================================================
# Outputs
# ============================================================================

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        fail(f"the name {text} cannot be written in Tcl")
    return "{" + text + "}"


TCL_PROCS = """\
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Lookups that stop on a missing object
# ============================================================================

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "instance $name is not in the database"
  }
  return $inst
}

proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "net $name is not in the database"
  }
  return $net
}

proc eco_iterm { name pin } {
  set iterm [[eco_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "pin $name/$pin is not in the database"
  }
  return $iterm
}

proc eco_new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "net $name already exists"
  }
  odb::dbNet_create $::block $name
}

proc eco_new_inst { name master_name } {
  if { [$::block findInst $name] ne "NULL" } {
    error "instance $name already exists"
  }
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "master $master_name is not in the libraries"
  }
  odb::dbInst_create $::block $master $name
}

proc eco_connect { name pin net_name } {
  [eco_iterm $name $pin] connect [eco_net $net_name]
}

# The pin must still be on its release net, or the database is not the one
# that the patch was computed for.
proc eco_move { name pin old_name new_name } {
  set iterm [eco_iterm $name $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getName] ne $old_name } {
    error "pin $name/$pin is not on net $old_name"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_name]
}

proc eco_move_port { port old_name new_name } {
  set bterm [$::block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "port $port is not in the database"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] ne $old_name } {
    error "port $port is not on net $old_name"
  }
  $bterm disconnect
  $bterm connect [eco_net $new_name]
}
"""


def write_tcl(path, operations, new_instances, touched, new_registers, anchors):
    lines = ["# " + "=" * 76, "# edit.tcl    Netlist edits of the functional ECO", "# " + "=" * 76, ""]
    lines.append(TCL_PROCS)
    # Every release object is looked up before the first edit, so a database
    # that differs from the release stops the script with nothing changed.
    created = {operation[1] for operation in operations if operation[0] in ("net", "inst")}
    release_insts = []
    release_nets = []
    for operation in operations:
        if operation[0] == "connect" and operation[3] not in created:
            release_nets.append(operation[3])
        elif operation[0] == "move":
            release_insts.append(operation[1])
            release_nets += [net for net in operation[3:] if net not in created]
        elif operation[0] == "move_port":
            release_nets += [net for net in operation[2:] if net not in created]
    lines += ["# " + "=" * 76, "# Release objects", "# " + "=" * 76, ""]
    for name in dict.fromkeys(release_insts):
        lines.append(f"eco_inst {tcl_word(name)}")
    for name in dict.fromkeys(release_nets):
        lines.append(f"eco_net {tcl_word(name)}")
    lines.append("")
    sections = (("net", "New nets"), ("inst", "New cells"), ("connect", "Pins of the new cells"),
                ("move", "Endpoints moved to their new function"))
    for kind, title in sections:
        chosen = [operation for operation in operations if operation[0] == kind or
                  (kind == "move" and operation[0] == "move_port")]
        if not chosen:
            continue
        lines += ["# " + "=" * 76, f"# {title}", "# " + "=" * 76, ""]
        for operation in chosen:
            if operation[0] == "net":
                lines.append(f"eco_new_net {tcl_word(operation[1])}")
            elif operation[0] == "inst":
                lines.append(f"eco_new_inst {tcl_word(operation[1])} {operation[2]}")
            elif operation[0] == "connect":
                lines.append(f"eco_connect {tcl_word(operation[1])} {tcl_word(operation[2])} {tcl_word(operation[3])}")
            elif operation[0] == "move":
                lines.append("eco_move " + " ".join(tcl_word(word) for word in operation[1:]))
            else:
                lines.append("eco_move_port " + " ".join(tcl_word(word) for word in operation[1:]))
        lines.append("")
    lines += ["# " + "=" * 76, "# For the physical script", "# " + "=" * 76, ""]
    lines.append("set ::eco_new_insts {" + " ".join(tcl_word(name) for name in new_instances) + "}")
    lines.append("set ::eco_touched_nets {" + " ".join(tcl_word(name) for name in touched) + "}")
    lines.append("set ::eco_new_registers {" + " ".join(tcl_word(word) for pair in new_registers for word in pair) + "}")
    lines.append("set ::eco_anchors {" + " ".join(tcl_word(word) for pair in anchors for word in pair) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dead_cells(old_graph, patched_graph):
    """Release cells whose outputs lost every load, and the cones behind them."""
    netlist = old_graph.netlist
    direct = []
    for name in netlist.order:
        instance = netlist.instances[name]
        if not instance.pins:
            continue
        cell = old_graph.library[instance.master]
        if cell.kind not in ("gate", "tie"):
            continue
        outputs = [instance.pins[pin] for pin in cell.output_pins() if pin in instance.pins]
        before = sum(len(old_graph.loads.get(net, ())) for net in outputs)
        after = sum(len(patched_graph.loads.get(net, ())) for net in outputs)
        if before and not after:
            direct.append(name)
    dead = set(direct)
    cone = []
    changed = True
    while changed:
        changed = False
        for name in direct + cone:
            instance = netlist.instances[name]
            cell = old_graph.library[instance.master]
            for pin in cell.input_pins():
                driver = patched_graph.driver.get(instance.pins.get(pin))
                if driver is None or driver[0] == "port" or driver[0] in dead:
                    continue
                source = netlist.instances.get(driver[0])
                if source is None or old_graph.library[source.master].kind not in ("gate", "tie"):
                    continue
                source_cell = old_graph.library[source.master]
                loads = [load for pin_out in source_cell.output_pins()
                         for load in patched_graph.loads.get(source.pins.get(pin_out), ())]
                if loads and all(load[0] in dead for load in loads):
                    dead.add(driver[0])
                    cone.append(driver[0])
                    changed = True
    return direct, cone


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Netlist patch that carries a resynthesized change into a routed release.")
    parser.add_argument("--release", required=True, help="release netlist (N0)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL (N1)")
    parser.add_argument("--def", dest="def_file", help="release DEF for cell positions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, gzipped or plain")
    parser.add_argument("--out", required=True, help="folder for edit.tcl and patch.json")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--min-minority", type=int, default=16,
                        help="fewest patterns of the rarer value for a net to be reused on simulation alone")
    parser.add_argument("--proof-limit", type=int, default=18, help="most cut points for an exhaustive proof")
    parser.add_argument("--max-candidates", type=int, default=8)
    parser.add_argument("--prove-endpoints", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("--check-patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--distributed-loads", type=int, default=500,
                        help="fewest loads of the release nets of one function, either polarity, for a late signal")
    parser.add_argument("--late-fanout", type=int, default=16, help="most new loads on the tap of one release net of a late signal")
    parser.add_argument("--late-tap", default="BUFx4f_ASAP7_75t_SL", help="buffer that taps a release net of a late signal")
    parser.add_argument("--stage-length", type=float, default=25.0,
                        help="distance in um that one buffer stage of a late tree counts for")
    parser.add_argument("--late-flavor", default="SL", help="threshold flavor of the gate that takes a late signal")
    parser.add_argument("--cube-literals", type=int, default=8, help="most covering register literals tried in a care cube")
    parser.add_argument("--cube-fanout", type=int, default=16, help="most loads on one net of a care cube")
    parser.add_argument("--cube-buffer", default="BUFx4f_ASAP7_75t_SL", help="buffer of a care cube for a group of loads")
    parser.add_argument("--cube-flavor", default="SL", help="threshold flavor of the care cube and selecting gates")
    parser.add_argument("--dont-use", nargs="+", default=["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*",
                                                           "DFFHQx4_ASAP7_75t_*", "FAx1_ASAP7_75t_*"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-clocks", nargs="+", default=["core_clk", "reg_clk"])
    parser.add_argument("--inserted-ports", nargs="+", default=["scan_in*", "scan_out*"])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--inverter-pins", nargs=2, default=["A", "Y"])
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--tie-high-pin", default="H")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    parser.add_argument("--tie-low-pin", default="L")
    parser.add_argument("--check-netlist", help="edited release netlist, written by the router, to check as well")
    parser.add_argument("--drop-move", type=int, help="leave out one pin move, to see the check fail")
    options = parser.parse_args()
    if options.patterns % 64 or options.check_patterns % 64 or options.check_patterns < 8192 or options.patterns < 16384:
        parser.error("pattern counts must be multiples of 64, with 16384 or more for the targets and 8192 for the check")
    for path in [options.release, options.patched] + options.liberty + ([options.def_file] if options.def_file else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    start = time.time()

    # Libraries and netlists
    library = read_liberty(options.liberty)
    old_netlist = read_verilog(options.release, library)
    new_netlist = read_verilog(options.patched, library)
    old = Graph(old_netlist, library, "old")
    new = Graph(new_netlist, library, "new")
    places = read_def(options.def_file)
    print(f"read {len(old_netlist.instances)} release cells, {len(new_netlist.instances)} new, "
          f"{len(library)} library cells, {len(places[0])} positions ({time.time() - start:.0f} s)")

    # Signatures with one shared assignment of the cut points
    hold = {options.scan_enable: 0}
    old_values, old_unknown = simulate(old, options.seed, options.patterns, hold)
    new_values, new_unknown = simulate(new, options.seed, options.patterns, hold)
    old_sinks = endpoints(old)
    new_sinks = endpoints(new)
    for key, sink in old_sinks.items():
        if key.startswith("reg/") and key.endswith("/SE") and old_values[sink[-1]] != 0:
            fail(f"{key} is not held at 0 by {options.scan_enable}")

    # Targets
    # The patcher adds simplified gates to a copy of the new netlist.
    cell_map = CellMap(library, options.dont_use)
    patcher = Patcher(old, Graph(new_netlist.copy(), library, "new"), old_values, dict(new_values),
                      options.patterns, places, cell_map, options)
    for key, entry in sorted(patcher.late.items(), key=lambda item: -item[1]["loads"]):
        print(f"late signal: {len(entry['nets'])} release nets, {entry['loads']} loads, "
              f"for example {sorted(entry['nets'], key=lambda net: -len(old.loads.get(net, ())))[0]}")
    targets = []
    new_register_keys = []
    endpoint_proofs = {"proved": 0, "too_large": 0, "differs": 0}
    for key, sink in sorted(new_sinks.items()):
        if not compared(key, options.inserted_ports):
            continue
        if key not in old_sinks:
            base = key.split("/")[1]
            if key.startswith("reg/") and base in patcher.new_registers and base not in patcher.old_registers:
                new_register_keys.append(base)
                targets.append({"endpoint": key, "reason": "new register"})
                continue
            fail(f"{key} of the new netlist has no match in the release")
        if new_values[sink[-1]] != old_values[old_sinks[key][-1]]:
            targets.append({"endpoint": key, "reason": "function differs"})
        elif options.prove_endpoints:
            proof = prove(new, sink[-1], old, old_sinks[key][-1], hold, options.proof_limit)
            endpoint_proofs["proved" if proof else "too_large" if proof is None else "differs"] += 1
            if proof is False:
                targets.append({"endpoint": key, "reason": "function differs outside the random set"})
    unmatched = sorted(base for base in patcher.old_registers if base not in patcher.new_registers)
    print(f"{len(targets)} targets; equal endpoints proved {endpoint_proofs['proved']}, "
          f"too large to prove {endpoint_proofs['too_large']} ({time.time() - start:.0f} s)")

    # Care cubes at register inputs
    choices = {}
    anchors = {}
    for target in targets:
        key = target["endpoint"]
        if target["reason"] == "new register" or not key.startswith("reg/") or not key.endswith("/D"):
            continue
        _, name, _, old_net = old_sinks[key]
        choice = patcher.choose_cube(new_sinks[key][-1], old_net)
        if choice is not None:
            choices[key] = choice
            anchors[key] = name
    cubes = patcher.plan_cubes(choices, anchors)
    for target in targets:
        key = target["endpoint"]
        if key in cubes:
            target["cube"] = {"literals": patcher.cube_name(cubes[key]["cube"]), "cofactor_cells": cubes[key]["data_cost"],
                              "whole_cone_cells": choices[key]["full_cost"]}
    print(f"care cubes: {len(choices)} targets have one, {len(cubes)} take it ({time.time() - start:.0f} s)")

    # Resolution, endpoints first and new registers after them
    moves = []
    for target in targets:
        if target["reason"] == "new register":
            continue
        key = target["endpoint"]
        sink = old_sinks[key]
        new_net = new_sinks[key][-1]
        if sink[0] == "port":
            port, old_net = sink[1], sink[2]
            driver = old.driver.get(old_net)
            anchor = driver[0] if driver and driver[0] != "port" else None
            resolved = patcher.resolve_endpoint(new_net, anchor)
            buffered = False
            if driver and driver[0] != "port" and len(old.loads.get(old_net, ())) == 1:
                cell = old.cell(driver[0])
                inputs = cell.input_pins()
                buffered = len(inputs) == 1 and cell.functions[driver[1]].strip("() ") == inputs[0]
            if buffered:
                # Keep the port buffer and move its input instead of the port.
                pin = old.cell(driver[0]).input_pins()[0]
                operation = ("move", driver[0], pin, old_netlist.instances[driver[0]].pins[pin], resolved)
            else:
                operation = ("move_port", port, old_net, resolved)
        else:
            _, name, pin, old_net = sink
            if key in cubes:
                resolved = patcher.resolve_cube(cubes[key], old_net, name)
            else:
                resolved = patcher.resolve_endpoint(new_net, name)
            operation = ("move", name, pin, old_net, resolved)
        if operation[-2] == operation[-1]:
            continue
        target["moved"] = list(operation)
        moves.append((key, operation))
    for base in new_register_keys:
        if base not in patcher.registers:
            patcher.register(base, None)
        patcher.finish_register(base, patcher.registers[base]["anchor"])
    for base, record in patcher.registers.items():
        if record["anchor"] is None:
            driver = old.driver.get(record["inputs"].get("D"))
            record["anchor"] = driver[0] if driver and driver[0] != "port" else None

    operations = list(patcher.operations)
    kept_moves = list(moves)
    if options.drop_move is not None:
        dropped = kept_moves.pop(options.drop_move)
        print(f"left out the move {dropped[0]} for the check")
    operations += [operation for _, operation in kept_moves]

    # Check with a fresh assignment
    moved_keys = {key for key, _ in moves}
    patched_netlist = apply(old_netlist, operations)
    check = self_check(old_netlist, new, patched_netlist, moved_keys, library, options)
    if options.check_netlist:
        external = self_check(old_netlist, new, read_verilog(options.check_netlist, library), moved_keys, library, options)
        print(f"{options.check_netlist}: {len(external['failures'])} failures")
        check["failures"] += [f"{options.check_netlist}: {line}" for line in external["failures"]]
        check["netlist_checked"] = options.check_netlist
    patched = Graph(patched_netlist, library, "old")
    direct, cone = dead_cells(old, patched)

    # Gates after the late signal at each target
    patched_sinks = endpoints(patched)
    memo = {}
    depths = {}
    for target in targets:
        key = target["endpoint"]
        if key not in patched_sinks:
            continue
        form = patcher.forms.get(cubes[key]["data"] if key in cubes else new_sinks[key][-1])
        if form:
            target["late"] = dict(form)
        depth = late_depth(patched, patcher.tree, patched_sinks[key][-1], memo)
        target["gates_after_late_signal"] = depth
        depths[depth] = depths.get(depth, 0) + 1

    # Report
    touched = []
    for operation in operations:
        if operation[0] == "net":
            touched.append(operation[1])
        elif operation[0] == "connect":
            touched.append(operation[3])
        elif operation[0] in ("move", "move_port"):
            touched += [operation[-2], operation[-1]]
    touched = list(dict.fromkeys(touched))
    all_cells = patcher.cells + list(patcher.registers.values())
    new_instances = [record["name"] for record in all_cells]
    by_master = {}
    for record in all_cells:
        by_master[record["master"]] = by_master.get(record["master"], 0) + 1
    for record in all_cells:
        spots = [patcher.positions.get(record["anchor"])] if record["anchor"] else []
        spots += [patcher.position(net) for net in record["inputs"].values() if net in old.driver]
        spots = [spot for spot in spots if spot]
        record["position"] = ([sorted(spot[0] for spot in spots)[len(spots) // 2],
                               sorted(spot[1] for spot in spots)[len(spots) // 2]] if spots else None)
        record.pop("net", None)
    summary = {
        "release": options.release,
        "patched": options.patched,
        "def": options.def_file,
        "patterns": options.patterns,
        "seed": options.seed,
        "targets": targets,
        "new_cells": patcher.cells,
        "new_registers": list(patcher.registers.values()),
        "reused_nets": patcher.reused,
        "touched_nets": touched,
        "dead_cells": direct,
        "dead_cone": cone,
        "release_registers_without_match": unmatched,
        "cube_proofs": patcher.cube_proofs,
        "care_cubes": [{"literals": patcher.cube_name(cube), "targets": entry["targets"],
                        "groups": entry["groups"], "cells": entry["cells"]} for cube, entry in patcher.cubes.items()],
        "late_signals": [{"release_nets": len(entry["nets"]), "loads": entry["loads"], "example": entry.get("example")}
                         for entry in patcher.late.values()],
        "late_loads_added": patcher.late_loads,
        "late_nets_kept_from_other_uses": len(patcher.skipped),
        "reserved_nets": patcher.reserved,
        "undriven": {"release": old_unknown, "patched": new_unknown},
        "endpoint_proofs": endpoint_proofs,
        "self_check": check,
        "counts": {
            "targets": len(targets),
            "moves": len(moves),
            "new_cells": len(all_cells),
            "new_cells_by_master": by_master,
            "new_nets": len(patcher.nets),
            "reused_nets": len(patcher.reused),
            "touched_nets": len(touched),
            "dead_cells": len(direct),
            "dead_cone": len(cone),
            "care_cube_targets": len(cubes),
        },
        "seconds": round(time.time() - start, 1),
    }
    for target in targets:
        late = target.get("late")
        after = (f"; late signal by {late['form']} {late.get('cell', '')} from {late['release_net']}, "
                 if late else "; ")
        cube = target.get("cube")
        method = f"cube {cube['literals']}, " if cube else "whole cone, "
        print(f"  target {target['endpoint']} ({target['reason']}; {method}"
              f"{after[2:]}{target.get('gates_after_late_signal')} gates after the late signal)")
    for cube, entry in patcher.cubes.items():
        print(f"care cube {patcher.cube_name(cube)}: {entry['targets']} targets, "
              f"{entry['groups']} groups, {len(entry['cells'])} cells")
    print(f"gates after a late signal, by count: {dict(sorted(depths.items(), key=lambda item: (item[0] is None, item[0] or 0)))}; "
          f"{len(patcher.late_loads)} late release nets take {sum(patcher.late_loads.values())} new loads; "
          f"{len(patcher.skipped)} late nets kept from other uses")
    print(f"{len(all_cells)} new cells {by_master}, {len(touched)} nets touched, "
          f"{len(direct)} dead cells and {len(cone)} behind them")
    print(f"self-check at {check['patterns']} patterns: {check['endpoints_matched']} endpoints matched, "
          f"{check['endpoints_unchanged']} unchanged, {len(check['failures'])} failures; "
          f"targets proved {check['targets_proved']}, on random patterns only {check['targets_on_random_patterns_only']}")
    for line in check["failures"][:20]:
        print(f"  {line}")

    os.makedirs(options.out, exist_ok=True)
    if check["failures"]:
        with open(os.path.join(options.out, "failed_check.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        fail("the patched release does not match the new netlist; no edit.tcl written")
    anchors = [(record["name"], record["anchor"] or "") for record in all_cells]
    new_registers = [(record["name"], record["clock"] or "") for record in patcher.registers.values()]
    write_tcl(os.path.join(options.out, "edit.tcl"), operations, new_instances, touched, new_registers, anchors)
    with open(os.path.join(options.out, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"wrote {options.out}/edit.tcl and patch.json in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
