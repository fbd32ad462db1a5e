#!/usr/bin/env python3
# ============================================================================
# prove_gating.py    Gated RTL proved equal to release 1.1's RTL
# ============================================================================

import argparse
import hashlib
import re
import resource
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

try:
    from pyosys import libyosys as ys
except ImportError:
    ys = None

ROOT = Path(__file__).resolve().parents[1]

MACROS = ("fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64")
GATE_CELL = "ICGx1_ASAP7_75t_R"
MAX_GATE_DEPTH = 4
MAX_ROUNDS = 6
INDUCTION_DEPTH = 3
INDUCTION_LIMIT = 4000
LISTED = 20
STARTED = time.monotonic()


def arguments():
    parser = argparse.ArgumentParser(description="Prove the gated RTL equal to a reference RTL")
    parser.add_argument("--reference", default="7e200fe", help="commit whose rtl/ and models/ are the reference")
    parser.add_argument("--repository", default=str(ROOT), help="repository that holds the reference commit")
    parser.add_argument("--reference-patch", action="append", default=[],
                        help="patch applied to the reference, for a mend made in both releases")
    parser.add_argument("--revised", default=str(ROOT), help="folder holding the revised rtl/ and models/")
    parser.add_argument("--build", default=str(ROOT / "build" / "prove_gating"))
    parser.add_argument("--top", default="urtite_mnt")
    parser.add_argument("--parameter", action="append", help="top parameter, ENGINES=8 unless given")
    parser.add_argument("--tie-low", action="append", help="input held at 0 in both designs, scan_en unless given")
    parser.add_argument("--engine-verdict", help="verdict of the engine gating proof, whose gates are then read as open")
    parser.add_argument("--engine-scope", default=r"gen_engine\[\d+\]\.u_engine\.", help="engine instance prefix")
    options = parser.parse_args()
    options.parameter = options.parameter or ["ENGINES=8"]
    options.tie_low = options.tie_low or ["scan_en"]
    return options


# ============================================================================
# Launch under Yosys
# ============================================================================

def launch(options):
    """Run this file inside Yosys, whose Python carries the netlist API."""
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    log = build / "prove_gating.log"
    command = ["yosys", "-Q", "-q", "-l", str(log), "-y", str(Path(__file__).resolve()), "--"] + sys.argv[1:]
    status = subprocess.run(command).returncode
    if status != 0:
        verdict = build / "verdict.txt"
        if not verdict.exists() or verdict.read_text().startswith("RUNNING"):
            verdict.write_text(f"FAILED: the proof stopped with exit status {status}, see {log}\n")
            print(verdict.read_text().strip())
    return status


# ============================================================================
# Sources
# ============================================================================

def file_list(root, listing):
    """Paths named by a files.f, resolved against the folder that holds rtl/."""
    paths = []
    for line in (root / listing).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            path = root / line
            if not path.is_file():
                raise SystemExit(f"{listing} names {line}, which is missing under {root}")
            paths.append(str(path))
    return paths


def sources_digest(root):
    """Hash of every RTL and model source, so that a verdict names the design it holds for."""
    sources = [Path(path) for path in file_list(root, "rtl/files.f") + file_list(root, "models/files.f")]
    sources.append(root / "models" / "icg_cell.sv")
    hasher = hashlib.sha256()
    for path in sources:
        hasher.update(path.relative_to(root).as_posix().encode() + b"\0" + path.read_bytes() + b"\0")
    return hasher.hexdigest()[:16]


def engine_gates(options, revised):
    """Gates that the engine proof showed stable, by name and flop count, from a
    verdict that passed on exactly the revised sources."""
    if not options.engine_verdict:
        return {}
    path = Path(options.engine_verdict)
    if not path.is_file():
        raise SystemExit(f"engine proof verdict {path} is missing")
    line = path.read_text().strip()
    if not line.startswith("PROVED"):
        raise SystemExit(f"engine proof did not pass: {line[:200]}")
    sources = re.search(r"sources ([0-9a-f]+)", line)
    if sources is None or sources.group(1) != sources_digest(revised):
        raise SystemExit(f"engine proof verdict {path} is for other sources than {revised}")
    listed = re.search(r"; gates (.+)$", line)
    if listed is None:
        raise SystemExit(f"engine proof verdict {path} lists no gates")
    return {gate: int(count) for gate, count in (entry.split("=") for entry in listed.group(1).split())}


def open_engine_gates(module, options, proved):
    """Ties the enable of every gate that the engine proof covers high, in each engine.
    That proof shows each such gate closed only on edges where its bank's operands
    hold their previous values, and open on the edge after a reset cycle, so from the
    second cycle after a reset the bank holds what it would hold with the gate open."""
    opened = {}
    for cell in cells_of(module, "\\" + GATE_CELL):
        match = re.match(options.engine_scope, cell.name.str()[1:])
        if match and cell.name.str()[1 + match.end():] in proved:
            cell.setPort(name("\\ENA"), ys.SigSpec(ys.Const(1, 1)))
            opened[cell.name.str()[1:]] = proved[cell.name.str()[1 + match.end():]]
    engines = {re.match(options.engine_scope, gate_name).group(0) for gate_name in opened}
    if not engines or len(opened) != len(engines) * len(proved):
        raise SystemExit(f"the engine proof's gates are not all found in each of {len(engines)} engines")
    return opened


def extract_reference(options, build):
    folder = build / "reference"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", options.repository, "archive", options.reference, "rtl", "models"],
                             capture_output=True)
    if archive.returncode != 0:
        raise SystemExit(f"reference commit {options.reference} can't be read: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)
    for patch in options.reference_patch:
        applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(Path(patch).resolve())],
                                 cwd=folder, capture_output=True, text=True)
        if applied.returncode != 0:
            raise SystemExit(f"patch {patch} does not apply to the reference: {(applied.stdout + applied.stderr).strip()}")
    return folder


# ============================================================================
# Netlist helpers
# ============================================================================

def name(text):
    return ys.IdString(text)


def bit_key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class SignalMap:
    """Bits joined by the module's connections, each to one representative."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for first, second in zip(left.bits(), right.bits()):
                self.join(bit_key(first), bit_key(second))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay representatives.
            if second[0] == "":
                first, second = second, first
            self.parent[second] = first

    def bit(self, bit):
        return self.find(bit_key(bit))

    def bits(self, signal):
        return [self.bit(bit) for bit in signal.bits()]


class Counter:
    def __init__(self, prefix):
        self.prefix = prefix
        self.value = 0

    def __call__(self):
        self.value += 1
        return name(f"$gating${self.prefix}${self.value}")


def cells_of(module, cell_type):
    return [cell for cell in module.cells_.values() if cell.type.str() == cell_type]


def public_bits(module, signals):
    """Public names of every representative bit, as (wire, index) pairs."""
    names = defaultdict(list)
    for wire in module.wires_.values():
        if wire.name.isPublic():
            for index, bit in enumerate(ys.SigSpec(wire).bits()):
                names[signals.bit(bit)].append((wire.name.str()[1:], index))
    return names


def ranges(keys):
    """Bit names folded into wire[low..high] ranges for the log."""
    by_wire = defaultdict(list)
    for wire, index in keys:
        by_wire[wire].append(index)
    text = []
    for wire in sorted(by_wire):
        indices = sorted(by_wire[wire])
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{start}" if start == previous else f"{start}..{previous}")
            if index is not None:
                start = previous = index
        text.append(f"{wire}[{','.join(runs)}]")
    return text


def own_name(names, key):
    return names[0] if names else key


def say(text):
    text = f"[{time.monotonic() - STARTED:6.1f} s] {text}"
    print(text, flush=True)
    ys.log(text + "\n")


# ============================================================================
# Reading a design
# ============================================================================

def read_design(design, options, root, module_name, threads):
    sources = file_list(root, "rtl/files.f")
    parameters = " ".join(f"-G {parameter}" for parameter in options.parameter)
    ys.run_pass(f"read_slang -j {threads} --ignore-assertions --top {options.top} {parameters} "
                + " ".join(sources), design)
    ys.run_pass(f"rename {options.top} {module_name}", design)


def read_black_boxes(design, root):
    models = [str(root / "models" / "icg_cell.sv")] + file_list(root, "models/files.f")
    tops = " ".join(f"--top {cell}" for cell in MACROS + (GATE_CELL,))
    ys.run_pass(f"read_slang -j 1 --ignore-initial --ignore-assertions {tops} " + " ".join(models), design)
    ys.run_pass("blackbox " + " ".join(MACROS + (GATE_CELL,)), design)


def interfaces(design):
    """Ports of the black boxes, by cell name."""
    found = {}
    for cell in MACROS + (GATE_CELL,):
        module = design.module(name("\\" + cell))
        if module is None:
            raise SystemExit(f"the models define no {cell}")
        found[cell] = sorted((port.str(), module.wire(port).width, module.wire(port).port_input)
                             for port in module.ports)
    return found


def check_cells(module):
    """Only plain flops and known cells may remain."""
    faults = []
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind.startswith("\\"):
            if kind[1:] not in MACROS + (GATE_CELL,):
                faults.append(f"{cell.name.str()} is an instance of {kind[1:]}")
        elif cell.is_builtin_ff() and kind != "$dff":
            faults.append(f"{cell.name.str()} is a {kind}, which the proof does not read")
        elif cell.is_mem_cell():
            faults.append(f"{cell.name.str()} is a memory left unmapped")
    if module.processes:
        faults.append("processes are left in the netlist")
    return faults


def tie_low(module, port):
    wire = module.wire(name("\\" + port))
    if wire is None or not wire.port_input:
        raise SystemExit(f"{module.name.str()[1:]} has no input {port} to hold at 0")
    wire.port_input = False
    module.fixup_ports()
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))


# ============================================================================
# Clock gates read as load enables
# ============================================================================

def read_gates_as_enables(module, tag, signals):
    """Move every flop behind a gate onto the gate's clock, with the gate's
    enable (ENA or SE, as the cell latches it) as a load multiplexer."""
    new_name = Counter(tag)
    gates = {cell.name.str(): cell for cell in cells_of(module, "\\" + GATE_CELL)}
    by_output = {signals.bits(gate.getPort(name("\\GCLK")))[0]: gate for gate in gates.values()}
    enables = {}
    flops_by_gate = defaultdict(int)
    rewritten = {}

    # One pass for each level of chained gates
    flops = cells_of(module, "$dff")
    for _ in range(MAX_GATE_DEPTH + 1):
        moved = 0
        for flop in flops:
            gate = by_output.get(signals.bits(flop.getPort(name("\\CLK")))[0])
            if gate is None:
                continue
            gate_name = gate.name.str()
            if not flop.getParam(name("\\CLK_POLARITY")).as_int():
                raise SystemExit(f"{flop.name.str()[1:]} takes the falling edge of the gated clock of "
                                 f"{gate_name[1:]}, which the proof does not read")
            if gate_name not in enables:
                enable = module.addWire(new_name(), 1)
                module.addOr(new_name(), gate.getPort(name("\\ENA")), gate.getPort(name("\\SE")),
                             ys.SigSpec(enable))
                enables[gate_name] = ys.SigSpec(enable)
            width = flop.getParam(name("\\WIDTH")).as_int()
            loaded = ys.SigSpec(module.addWire(new_name(), width))
            module.addMux(new_name(), flop.getPort(name("\\Q")), flop.getPort(name("\\D")), enables[gate_name],
                          loaded)
            flop.setPort(name("\\D"), loaded)
            flop.setPort(name("\\CLK"), gate.getPort(name("\\CLK")))
            flops_by_gate[gate_name] += width
            rewritten[flop.name.str()] = width
            moved += 1
        if moved == 0:
            break
    else:
        raise SystemExit(f"clock gates of {tag} are chained deeper than {MAX_GATE_DEPTH}")
    if not flops_by_gate:
        return {}, 0

    # Loads left on each gated clock
    gated = {signals.bits(gates[gate_name].getPort(name("\\GCLK")))[0]: gate_name for gate_name in flops_by_gate}
    loads = defaultdict(list)
    for cell in module.cells_.values():
        for port, signal in cell.connections().items():
            if cell.input(port):
                for key in signals.bits(signal):
                    if key in gated:
                        loads[gated[key]].append((cell.name.str(), cell.type.str()[1:]))
    for wire in module.wires_.values():
        if wire.port_output:
            for key in signals.bits(ys.SigSpec(wire)):
                if key in gated:
                    raise SystemExit(f"gated clock of {gated[key][1:]} drives output {wire.name.str()[1:]}")
    faults = []
    for gate_name in flops_by_gate:
        other = [load[1:] for load, kind in loads[gate_name] if kind not in MACROS + (GATE_CELL,)]
        if other:
            faults.append(f"gated clock of {gate_name[1:]} also reaches {', '.join(other[:4])}")
    if faults:
        raise SystemExit("\n".join(faults))

    # Idle gates removed, from the leaves up
    removed = set()
    while True:
        idle = [gate_name for gate_name in flops_by_gate if gate_name not in removed
                and all(load in removed for load, _ in loads[gate_name])]
        if not idle:
            break
        for gate_name in idle:
            module.remove(gates[gate_name])
            removed.add(gate_name)
    return {gate_name[1:]: count for gate_name, count in flops_by_gate.items()}, sum(rewritten.values())


def signal_of(bits):
    signal = ys.SigSpec()
    for bit in bits:
        signal.append(ys.SigSpec(bit, 1))
    return signal


def read_memory_gates_as_enables(module, tag):
    """Move each memory write port on a gated clock onto the gate's clock, with
    the gate's enable on its write enables, so that the memory maps to flops
    on one clock. A gate left with no load is removed."""
    # The reader joins instance ports through buffer cells until the netlist
    # is cleaned, so the gated clocks are followed through them here.
    signals = SignalMap(module)
    driven_by = {}
    for buffer in cells_of(module, "$buf"):
        for first, second in zip(buffer.getPort(name("\\A")).bits(), buffer.getPort(name("\\Y")).bits()):
            signals.join(bit_key(first), bit_key(second))
            driven_by[bit_key(second)] = first

    # Ports on one clock must name the same bit, so each takes the bit at
    # the start of its buffer chain.
    def source(bit):
        while bit_key(bit) in driven_by:
            bit = driven_by[bit_key(bit)]
        return bit
    new_name = Counter(tag + "$memory")
    gates = {signals.bits(cell.getPort(name("\\GCLK")))[0]: cell for cell in cells_of(module, "\\" + GATE_CELL)}
    used = {}
    for memory in cells_of(module, "$mem_v2"):
        ports = memory.getParam(name("\\WR_PORTS")).as_int()
        width = memory.getParam(name("\\WIDTH")).as_int()
        clock_bits = list(memory.getPort(name("\\WR_CLK")).bits())
        enable_bits = list(memory.getPort(name("\\WR_EN")).bits())
        for port in range(ports):
            gate = gates.get(signals.bit(clock_bits[port]))
            if gate is None:
                continue
            enable = ys.SigSpec(module.addWire(new_name(), 1))
            module.addOr(new_name(), gate.getPort(name("\\ENA")), gate.getPort(name("\\SE")), enable)
            for index in range(port * width, (port + 1) * width):
                loaded = ys.SigSpec(module.addWire(new_name(), 1))
                module.addAnd(new_name(), ys.SigSpec(enable_bits[index], 1), enable, loaded)
                enable_bits[index] = loaded.bits()[0]
            clock_bits[port] = source(gate.getPort(name("\\CLK")).bits()[0])
            used[gate.name.str()] = used.get(gate.name.str(), 0) + 1
        memory.setPort(name("\\WR_CLK"), signal_of(clock_bits))
        memory.setPort(name("\\WR_EN"), signal_of(enable_bits))

    # Gates whose clock now reaches nothing
    loaded = set()
    for cell in module.cells_.values():
        for port, signal in cell.connections().items():
            if cell.input(port):
                loaded.update(signals.bits(signal))
    for gate_name in used:
        gate = module.cell(name(gate_name))
        if signals.bits(gate.getPort(name("\\GCLK")))[0] not in loaded:
            module.remove(gate)
    return {gate_name[1:]: count for gate_name, count in used.items()}


def declared_names(module):
    """The name each flop bit has where its register is declared, read before
    the netlist is cleaned, since cleaning may pick an alias elsewhere."""
    declared = {}
    for flop in cells_of(module, "$dff"):
        for index, bit in enumerate(flop.getPort(name("\\Q")).bits()):
            if bit.wire is not None and bit.wire.name.isPublic():
                declared[(flop.name.str(), index)] = (bit.wire.name.str()[1:], bit.offset)
    return declared


def register_bits(module, signals, declared):
    """Every name of each flop bit, its declared name first, and its clock
    as the edge and the names of the clock net."""
    registers = {}
    clocks = {}
    names = public_bits(module, signals)
    for flop in cells_of(module, "$dff"):
        edge = flop.getParam(name("\\CLK_POLARITY")).as_int()
        clock = (edge, frozenset(wire for wire, _ in names.get(signals.bits(flop.getPort(name("\\CLK")))[0], [])))
        for index, key in enumerate(signals.bits(flop.getPort(name("\\Q")))):
            own = declared.get((flop.name.str(), index))
            others = [entry for entry in names.get(key, []) if entry != own]
            registers[key] = ([own] if own else []) + others
            clocks[key] = clock
    return registers, clocks


# ============================================================================
# Equivalence
# ============================================================================

def classify(module, gold_registers, gate_registers, outputs):
    """Every $equiv cell by what it pairs."""
    classes = {}
    for cell in cells_of(module, "$equiv"):
        bit = cell.getPort(name("\\Y")).bits()[0]
        wire = bit.wire.name.str()
        if not bit.wire.name.isPublic():
            classes[cell.name.str()] = ("macro input", None)
            continue
        key = (wire[1:], bit.offset)
        if wire[1:] in outputs:
            classes[cell.name.str()] = ("output", key)
        elif key in gold_registers or key in gate_registers:
            classes[cell.name.str()] = ("register", key)
        else:
            classes[cell.name.str()] = ("cut point", key)
    return classes


def unproven(module):
    return [cell.name.str() for cell in cells_of(module, "$equiv")
            if bit_key(cell.getPort(name("\\A")).bits()[0]) != bit_key(cell.getPort(name("\\B")).bits()[0])]


def prove(design, build, gold_registers, gate_registers, outputs):
    """Pair by name and prove; a cut point that fails is dropped and the
    pairing made again without it, since it only serves to split cones."""
    dropped = set()
    for round_index in range(1, MAX_ROUNDS + 1):
        blacklist = build / "dropped_cut_points.txt"
        blacklist.write_text("".join(f"{wire}\n" for wire in sorted(dropped)))
        if design.module(name("\\equiv")) is not None:
            ys.run_pass("delete equiv", design)
        ys.run_pass(f"equiv_make -blacklist {blacklist} gold gate equiv", design)
        module = design.module(name("\\equiv"))
        classes = classify(module, gold_registers, gate_registers, outputs)
        points = len(classes)

        # Gold and gate logic on the same paired inputs is merged first. Flops are
        # left apart, so each register pair is proved from its own next state.
        ys.run_pass("setattr -set keep 1 equiv/t:$equiv", design)
        ys.run_pass("opt_merge equiv/t:$dff %n", design)
        ys.run_pass("opt_clean equiv", design)
        structural = points - len(unproven(module))

        ys.run_pass("equiv_simple equiv", design)
        simple = points - structural - len(unproven(module))

        # Induction runs on the cones of the points left, cut at the other
        # points, whose values are free inputs shared by both sides. Each depth
        # takes in one more layer of cut points with one more time step, so that
        # a registered early copy of an enable meets the state it mirrors.
        left = unproven(module)
        if len(left) > INDUCTION_LIMIT:
            say(f"induction skipped: {len(left)} points left, over {INDUCTION_LIMIT}")
        elif left:
            for cell_name in left:
                module.cell(name(cell_name)).set_bool_attribute(name("\\unproven"), True)
            ys.run_pass("select -set cone equiv/a:unproven %x:+$equiv[A,B] %ci*:-$equiv[A,B]", design)
            for depth in range(1, INDUCTION_DEPTH + 1):
                ys.run_pass("select -set cone @cone @cone equiv/t:$equiv %i %ci1:+$equiv[A] %ci*:-$equiv[A,B] %u",
                            design)
                ys.run_pass(f"equiv_induct -ignore-unknown-cells -seq {depth} @cone", design)
                left = unproven(module)
                if not left:
                    break
            ys.run_pass("select -clear", design)
        induction = points - structural - simple - len(left)
        vanished = [cell for cell in classes if module.cell(name(cell)) is None]
        if vanished:
            raise SystemExit(f"{len(vanished)} $equiv cells were merged away before they were proved")

        failed_cuts = {classes[cell][1][0] for cell in left if classes[cell][0] == "cut point"}
        say(f"round {round_index}: {points} points, {structural} merged, {simple} by SAT, "
            f"{induction} by induction, {len(left)} unproven, {len(failed_cuts)} cut wires to drop")
        if not failed_cuts:
            return {
                "points": points, "structural": structural, "simple": simple, "induction": induction,
                "left": [classes[cell] for cell in left], "dropped": sorted(dropped),
                "classes": defaultdict(int, ((kind, sum(1 for value in classes.values() if value[0] == kind))
                                             for kind in ("register", "output", "macro input", "cut point"))),
            }
        dropped |= failed_cuts
    raise SystemExit(f"cut points still failing after {MAX_ROUNDS} rounds")


# ============================================================================
# Main
# ============================================================================

def main(options):
    start = time.monotonic()
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    verdict = build / "verdict.txt"
    verdict.write_text("RUNNING\n")

    revised = Path(options.revised).resolve()
    proved_at_engine = engine_gates(options, revised)
    reference = extract_reference(options, build)
    say(f"reference: rtl/ and models/ of commit {options.reference}"
        + "".join(f", patched by {patch}" for patch in options.reference_patch))
    say(f"revised:   {revised}")

    # Black boxes
    design = ys.Design()
    read_black_boxes(design, reference)
    scratch = ys.Design()
    read_black_boxes(scratch, revised)
    if interfaces(design) != interfaces(scratch):
        raise SystemExit("the revised models change the ports of a macro or the clock gate cell")

    # Both designs, flat, with memories as flops and enables as multiplexers
    read_design(design, options, reference, "gold", 1)
    read_design(design, options, revised, "gate", 1)
    ys.run_pass("memory_collect gold gate", design)
    memory_gates = {tag: read_memory_gates_as_enables(design.module(name("\\" + tag)), tag) for tag in ("gold", "gate")}
    for tag in ("gold", "gate"):
        if memory_gates[tag]:
            say(f"{tag}: memory write ports read behind gates: "
                + ", ".join(f"{gate} ({count})" for gate, count in sorted(memory_gates[tag].items())))
    for command in ("memory_map gold gate", "dffunmap gold gate"):
        ys.run_pass(command, design)
    declared = {tag: declared_names(design.module(name("\\" + tag))) for tag in ("gold", "gate")}
    ys.run_pass("opt_clean gold gate", design)

    gates = {}
    rewritten = {}
    registers = {}
    opened = {}
    clocks = {}
    for tag in ("gold", "gate"):
        module = design.module(name("\\" + tag))
        faults = check_cells(module)
        if faults:
            raise SystemExit(f"{tag}: " + "\n".join(faults[:LISTED]))
        for port in options.tie_low:
            tie_low(module, port)
        signals = SignalMap(module)
        if tag == "gate" and proved_at_engine:
            opened = open_engine_gates(module, options, proved_at_engine)
        gates[tag], rewritten[tag] = read_gates_as_enables(module, tag, signals)
        registers[tag], clocks[tag] = register_bits(module, signals, declared[tag])
    for tag, label in (("gold", "reference"), ("gate", "revised")):
        say(f"{label}: {len(registers[tag])} flop bits, {len(gates[tag])} gates read as enables "
            f"over {rewritten[tag]} flop bits")
    for gate_name, count in sorted(gates["gate"].items()):
        if gate_name in opened:
            if count != opened[gate_name]:
                raise SystemExit(f"gate {gate_name} clocks {count} flop bits, the engine proof {opened[gate_name]}")
            say(f"  gate {gate_name}: {count} flop bits, read as open: proved at engine level")
        else:
            say(f"  gate {gate_name}: {count} flop bits")

    # Register pairing by name, on the same clock and edge
    nets = {tag: {entry: key for key, names in registers[tag].items() for entry in names} for tag in registers}
    missing = []
    paired = set()
    reclocked = []
    for key, names in registers["gold"].items():
        partner = next((nets["gate"][entry] for entry in names if entry in nets["gate"]), None)
        if partner is None:
            missing.append(own_name(names, key))
            continue
        paired.add(partner)
        gold_edge, gold_clock = clocks["gold"][key]
        gate_edge, gate_clock = clocks["gate"][partner]
        if gold_edge != gate_edge or not gold_clock & gate_clock:
            reclocked.append(own_name(names, key))
    extra = [own_name(names, key) for key, names in registers["gate"].items() if key not in paired]
    say(f"flop bits paired by name: {len(paired)}; reference only: {len(missing)}; revised only: {len(extra)}; "
        f"paired on another clock: {len(reclocked)}")
    for label, keys in (("revised only", extra), ("reference only", missing), ("on another clock", reclocked)):
        for text in ranges(keys)[:LISTED]:
            say(f"  {label}: {text}")
    missing += reclocked

    outputs = {wire.name.str()[1:] for wire in design.module(name("\\gold")).wires_.values() if wire.port_output}
    result = prove(design, build, set(nets["gold"]), set(nets["gate"]), outputs)
    classes = result["classes"]
    say(f"points: {classes['register']} on register names, {classes['output']} on outputs, "
        f"{classes['cut point']} cut points, {classes['macro input']} on unnamed macro inputs")
    for wire in result["dropped"][:LISTED]:
        say(f"  cut point dropped: {wire}")
    if result["induction"]:
        say(f"the {result['induction']} points proved by induction hold once both designs have agreed for "
            f"up to {INDUCTION_DEPTH} cycles, as after a reset, not from every common state")

    # Unproven points, one name for each flop
    failed_flops = set()
    for kind, key in result["left"]:
        if kind == "register":
            tag = "gold" if key in nets["gold"] else "gate"
            failed_flops.add(own_name(registers[tag][nets[tag][key]], key))
    for text in ranges(failed_flops)[:LISTED]:
        say(f"  unproven register: {text}")
    for text in ranges([key for kind, key in result["left"] if kind == "output"])[:LISTED]:
        say(f"  unproven output: {text}")
    others = sum(1 for kind, _ in result["left"] if kind not in ("register", "output"))
    if others:
        say(f"  unproven macro inputs and cut points: {others}")

    elapsed = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    failed = len(result["left"])
    passed = not failed and not missing
    if opened:
        say(f"{len(opened)} gates over {sum(opened.values())} flop bits read as open, proved at engine level "
            f"by {options.engine_verdict}: from the second cycle after a reset, as the induction points")
    figures = (f"{len(gates['gate'])} gates read as enables ({len(opened)} of them open, proved at engine level), "
               f"{rewritten['gate']} flops rewritten, "
               f"{result['points'] - failed} of {result['points']} points proved ({result['structural']} merged, "
               f"{result['simple']} by SAT, {result['induction']} by induction), "
               f"{len(failed_flops)} flops unproven, {len(missing)} reference flops unpaired or reclocked, "
               f"{len(result['dropped'])} cut wires dropped, {elapsed:.0f} s, {memory:.2f} GB")
    line = f"{'PROVED' if passed else 'FAILED'}: revised RTL against {options.reference}: {figures}"
    verdict.write_text(line + "\n")
    say(line)
    return 0 if passed else 1


if __name__ == "__main__":
    options = arguments()
    if ys is None:
        sys.exit(launch(options))
    try:
        status = main(options)
    except SystemExit as stop:
        if isinstance(stop.code, int) or stop.code is None:
            raise
        line = f"FAILED: {stop.code}"
        (Path(options.build).resolve() / "verdict.txt").write_text(line.splitlines()[0] + "\n")
        say(line)
        status = 1
    sys.exit(status)
