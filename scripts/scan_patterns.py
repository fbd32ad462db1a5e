# ============================================================================
# scan_patterns.py    Chain loads that open and close each clock gate
# ============================================================================

import gzip
import os
import random
import re
import shutil
import subprocess

import check_scan

# Inputs that the capture testbench drives at random, in the order of its
# concatenation, most significant first
FREE_INPUTS = (("smp_data", 32), ("smp_dec", 4), ("smp_zone", 5), ("smp_sector", 1), ("core_rst_n", 1),
               ("tap_ready", 1), ("reg_rst_n", 1), ("reg_req", 1), ("reg_we", 1), ("reg_addr", 16),
               ("reg_wdata", 32), ("jtag_tms", 1), ("jtag_tdi", 1))
INPUT_BITS = sum(width for _, width in FREE_INPUTS)
SOLVER = "z3"
SOLVER_SECONDS = 600
CAPACITY = 64


# ============================================================================
# Cell functions
# ============================================================================

def parse_function(text):
    """A Liberty function as a nested tuple: ('pin', name), ('const', v), ('not', x), ('and'|'or'|'xor', [x...])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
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
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            take()
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return disjunction()


def read_functions(libraries):
    """Output pin functions of every combinational cell in the libraries."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


# ============================================================================
# Enable cones
# ============================================================================

class Cones:
    """Nets and leaves of the logic that drives a set of nets, down to flops, latches, macros and ports."""

    def __init__(self, design, functions, flop_cells, fixed):
        self.design = design
        self.functions = functions
        self.flop_cells = flop_cells
        self.fixed = fixed
        self.gates = {}
        self.states = {}
        self.inputs = {}
        self.unknown = set()

    def add(self, net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.gates or net in self.states or net in self.inputs or net in self.unknown:
                continue
            driver = self.design["drivers"].get(net)
            if driver is None:
                self.unknown.add(net)
                continue
            cell, pin = driver
            if cell == "PIN":
                self.inputs[net] = pin
                continue
            master = self.design["cells"][cell]["master"]
            if cell in self.flop_cells and pin == "QN":
                self.states[net] = cell
                continue
            function = self.functions.get(master, {}).get(pin)
            sequential = check_scan.FLOP.match(master) or check_scan.LATCH.match(master) or check_scan.CLOCK_GATE.match(master)
            if function is None or sequential:
                self.unknown.add(net)
                continue
            self.gates[net] = (cell, function)
            for name in pins_of(function):
                source = self.design["pins"].get((cell, name))
                if source is not None:
                    stack.append(source)

    def expression(self, cell, node):
        kind = node[0]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "pin":
            net = self.design["pins"].get((cell, node[1]))
            if net is None:
                level = self.design.get("constants", {}).get((cell, node[1]))
                return "true" if level == 1 else "false" if level == 0 else self.name(("open", cell, node[1]))
            return self.name(net)
        if kind == "not":
            return f"(not {self.expression(cell, node[1])})"
        return f"({kind} {' '.join(self.expression(cell, term) for term in node[1])})"

    def name(self, net):
        return "|" + str(net).replace("|", "_").replace("\\", "_") + "|"

    def formula(self):
        """SMT-LIB declarations and definitions of every net in the cones."""
        lines = []
        for net in sorted(set(self.states) | set(self.unknown), key=str):
            lines.append(f"(declare-const {self.name(net)} Bool)")
        for net, port in sorted(self.inputs.items()):
            if port in self.fixed:
                lines.append(f"(define-fun {self.name(net)} () Bool {'true' if self.fixed[port] else 'false'})")
            else:
                lines.append(f"(declare-const {self.name(net)} Bool)")
        opens = set()
        for net, (cell, function) in self.gates.items():
            for name in pins_of(function):
                if self.design["pins"].get((cell, name)) is None and (cell, name) not in self.design.get("constants", {}):
                    opens.add(("open", cell, name))
        for net in sorted(opens, key=str):
            lines.append(f"(declare-const {self.name(net)} Bool)")
        for net in sorted(self.gates, key=str):
            lines.append(f"(declare-const {self.name(net)} Bool)")
        for net, (cell, function) in sorted(self.gates.items(), key=lambda item: str(item[0])):
            lines.append(f"(assert (= {self.name(net)} {self.expression(cell, function)}))")
        return lines


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return pins_of(node[1])
    found = set()
    for term in node[1]:
        found |= pins_of(term)
    return found


# ============================================================================
# Solving
# ============================================================================

def solve(lines, targets, wanted, log):
    """Values of the wanted nets that meet as many targets as possible, and the targets met, or None."""
    goals = [f"|goal {number}|" for number in range(len(targets))]
    script = list(lines)
    for goal, target in zip(goals, targets):
        script.append(f"(define-fun {goal} () Bool {target})")
        script.append(f"(assert-soft {goal})")
    script.append("(check-sat)")
    script.append(f"(get-value ({' '.join(goals)}))")
    if wanted:
        script.append(f"(get-value ({' '.join(wanted)}))")
    with open(log + ".smt2", "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(log, "w") as handle:
        status = subprocess.call([SOLVER, "-smt2", f"-T:{SOLVER_SECONDS}", log + ".smt2"], stdout=handle,
                                 stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if status != 0 or not text.startswith("sat"):
        return None, None
    values = {name: value == "true" for name, value in re.findall(r"\((\|[^|]*\|) (true|false)\)", text)}
    met = [number for number, goal in enumerate(goals) if values.get(goal)]
    return values, met


def plan(design, functions, flops, clocks, gates, fixed, build):
    """Chain loads and input values, one per pattern, that open and close every clock gate on its own clock.

    Returns the patterns as (clock index, {flop index: QN level}, {input port bit: level}, {gate: open}),
    and the targets that no load can meet, as (gate, open)."""
    if shutil.which(SOLVER) is None:
        raise RuntimeError(f"the solver {SOLVER} is not installed")
    flop_index = {flop["cell"]: number for number, flop in enumerate(flops)}
    cones = Cones(design, functions, set(flop_index), fixed)
    enables = {}
    for gate in gates:
        net = design["pins"].get((gate, "ENA"))
        if net is None:
            raise RuntimeError(f"clock gate {gate} has no enable net")
        enables[gate] = net
        cones.add(net)
    lines = cones.formula()
    wanted = [cones.name(net) for net in sorted(set(cones.states) | set(cones.inputs), key=str)
              if net in cones.states or cones.inputs[net] not in fixed]

    # Each gate's clock port, from any flop behind it
    gate_clock = {}
    for (port, gate) in clocks:
        if gate is not None:
            gate_clock.setdefault(gate, port)

    open_targets = [(gate, True) for gate in gates] + [(gate, False) for gate in gates]
    patterns = []
    missed = []
    for clock in ("core_clk", "reg_clk"):
        remaining = [target for target in open_targets if gate_clock.get(target[0]) == clock]
        attempt = 0
        while remaining:
            expressions = [cones.name(enables[gate]) if is_open else f"(not {cones.name(enables[gate])})"
                           for gate, is_open in remaining]
            values, met = solve(lines, expressions, wanted, os.path.join(build, f"solve_{clock}_{attempt}.log"))
            attempt += 1
            if not met:
                missed += remaining
                break
            states = {flop_index[cell]: int(values[cones.name(net)]) for net, cell in cones.states.items()
                      if cones.name(net) in values}
            inputs = {port: int(values[cones.name(net)]) for net, port in cones.inputs.items()
                      if port not in fixed and cones.name(net) in values}
            goals = {remaining[number][0]: remaining[number][1] for number in met}
            patterns.append((0 if clock == "core_clk" else 1, states, inputs, goals))
            opened = sum(remaining[number][1] for number in met)
            print(f"scan capture: targeted pattern {len(patterns) - 1} on {clock} opens {opened} gates "
                  f"and closes {len(met) - opened}, setting {len(states)} flops and {len(inputs)} inputs")
            remaining = [target for number, target in enumerate(remaining) if number not in met]
    return patterns, missed, {"gates": len(cones.gates), "states": len(cones.states),
                              "inputs": len(cones.inputs), "unknown": len(cones.unknown)}


# ============================================================================
# Loads
# ============================================================================

def input_position(port):
    """Bit position of a free input port bit in the testbench's concatenation."""
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
    name, bit = match.group(1), int(match.group(2) or 0)
    position = INPUT_BITS
    for input_name, width in FREE_INPUTS:
        position -= width
        if input_name == name:
            return position + bit
    return None


def write_loads(build, chains, gates, patterns, seed):
    """The scan-in bits of each pattern in shift order, the input masks and the gate states aimed at, as files
    for the testbench."""
    generator = random.Random(seed)
    lengths = [chains[index]["length"] for index in range(check_scan.CHAINS)]
    longest = max(lengths)
    flops = [flop for index in range(check_scan.CHAINS) for flop in chains[index]["flops"]]
    firsts = [sum(lengths[:index]) for index in range(check_scan.CHAINS)]

    load_path = os.path.join(build, "capture_loads.hex")
    input_path = os.path.join(build, "capture_inputs.hex")
    gate_path = os.path.join(build, "capture_gates.hex")
    clock_path = os.path.join(build, "capture_clocks.hex")
    with open(load_path, "w") as loads, open(input_path, "w") as inputs, open(gate_path, "w") as aims, \
            open(clock_path, "w") as clocks:
        for clock, states, values, goals in patterns:
            clocks.write(f"{clock}\n")
            for chain in range(check_scan.CHAINS):
                word = 0
                for cycle in range(longest):
                    position = longest - 1 - cycle
                    if position < lengths[chain] and firsts[chain] + position in states:
                        flop = firsts[chain] + position
                        # QN low means the flop holds 1, and LOAD inverts on the way in
                        bit = (1 - states[flop]) ^ flops[flop]["load"]
                    else:
                        bit = generator.getrandbits(1)
                    word |= bit << cycle
                loads.write(f"{word:x}\n")
            mask = value = 0
            for port, level in values.items():
                position = input_position(port)
                if position is not None:
                    mask |= 1 << position
                    value |= level << position
            inputs.write(f"{mask:x}\n{value:x}\n")

            # Bit 0 stands for the ungated clock, as in the testbench
            mask = value = 0
            for gate, is_open in goals.items():
                mask |= 1 << (gates.index(gate) + 1)
                value |= int(is_open) << (gates.index(gate) + 1)
            aims.write(f"{mask:x}\n{value:x}\n")
    return load_path, input_path, gate_path, clock_path
