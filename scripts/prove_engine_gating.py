#!/usr/bin/env python3
# ============================================================================
# prove_engine_gating.py    Engine pipeline gates proved stable when closed
# ============================================================================

import argparse
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prove_gating as block  # noqa: E402

try:
    from pyosys import libyosys as ys
except ImportError:
    ys = None

ROOT = Path(__file__).resolve().parents[1]
TOP = "mnt_engine"
STARTED = time.monotonic()

# Gates whose banks load on every edge in release 1.1. A bank's operands are the
# nets its D inputs are computed from: the named wires where given, else the flops
# and inputs at the edge of its cone.
BANKS = (
    (r"gen_multiplier\[(\d)\]\.u_gate_carry_save\.u_icg",
     ("gen_multiplier[{0}].u_multiplier.multiplicand", "gen_multiplier[{0}].u_multiplier.multiplier",
      "gen_multiplier[{0}].u_multiplier.addend", "gen_multiplier[{0}].u_multiplier.negate")),
    (r"u_gate_normalized\.u_icg", ()),
    (r"u_gate_inverse\.u_icg", ()),
)

# Banks whose values reach no other bank's operands are cut to free inputs,
# which drops their multiplier trees from the model and only adds behaviours.
CUT = (r"gen_multiplier\[\d\]\.u_multiplier\.(sum_q|carry_q)",)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revised", default=str(ROOT), help="folder holding the revised rtl/ and models/")
    parser.add_argument("--build", default=str(ROOT / "build" / "prove_engine_gating"))
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for the model checker")
    return parser.parse_args()


def launch(options):
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    verdict = build / "verdict.txt"
    verdict.write_text("RUNNING\n")
    log = build / "prove_engine_gating.log"
    command = ["yosys", "-Q", "-q", "-l", str(log), "-y", str(Path(__file__).resolve()), "--"] + sys.argv[1:]
    status = subprocess.run(command).returncode
    if status != 0 and verdict.read_text().startswith("RUNNING"):
        verdict.write_text(f"FAILED: the proof stopped with exit status {status}, see {log}\n")
        print(verdict.read_text().strip())
    return status


def say(text):
    text = f"[{time.monotonic() - STARTED:6.1f} s] {text}"
    print(text, flush=True)
    ys.log(text + "\n")


# ============================================================================
# Netlist
# ============================================================================

def read_engine(root):
    design = ys.Design()
    block.read_black_boxes(design, root)
    sources = block.file_list(root, "rtl/files.f")
    ys.run_pass(f"read_slang -j 1 --ignore-assertions --top {TOP} " + " ".join(sources), design)
    for command in ("memory_collect", "memory_map", "dffunmap"):
        ys.run_pass(f"{command} {TOP}", design)
    ys.run_pass("opt_clean " + TOP, design)
    module = design.module(block.name("\\" + TOP))
    faults = block.check_cells(module)
    if faults:
        raise SystemExit("\n".join(faults[:block.LISTED]))
    block.tie_low(module, "scan_en")
    return design, module


def drivers(module, signals):
    driven = {}
    for cell in module.cells_.values():
        for port, signal in cell.connections().items():
            if cell.output(port):
                for key in signals.bits(signal):
                    driven[key] = cell
    return driven


def operands(module, signals, driven, flops, cut_wires):
    """Bits at the edge of the D cone of the flops: cut wires, flop outputs and inputs."""
    stops = {}
    for wire_name in cut_wires:
        wire = module.wire(block.name("\\" + wire_name))
        if wire is None:
            raise SystemExit(f"{TOP} has no net {wire_name}")
        for bit in ys.SigSpec(wire).bits():
            stops[signals.bit(bit)] = bit
    inputs = {}
    for wire in module.wires_.values():
        if wire.port_input:
            for bit in ys.SigSpec(wire).bits():
                inputs[signals.bit(bit)] = bit
    found = {}
    seen = set()
    pending = [bit for flop in flops for bit in flop.getPort(block.name("\\D")).bits()]
    while pending:
        bit = pending.pop()
        key = signals.bit(bit)
        if key in seen or key[0] == "":
            continue
        seen.add(key)
        if key in stops:
            found[key] = stops[key]
            continue
        if key in inputs:
            found[key] = inputs[key]
            continue
        cell = driven.get(key)
        if cell is None:
            raise SystemExit(f"net {key[0][1:]}[{key[1]}] in a D cone has no driver")
        if cell.type.str() == "$dff":
            found[key] = bit
            continue
        for port, signal in cell.connections().items():
            if cell.input(port):
                pending.extend(signal.bits())
    return list(found.values())


def add_flop(module, new_name, data, initial=None):
    width = data.size()
    output = module.addWire(new_name(), width)
    if initial is not None:
        # The binding hands out a copy of the attributes, so the whole set is written back.
        attributes = output.attributes
        attributes[block.name("\\init")] = ys.Const(initial, width)
        output.attributes = attributes
    module.addDff(new_name(), ys.SigSpec(module.wire(block.name("\\clk"))), data, ys.SigSpec(output))
    return ys.SigSpec(output)


def gate(module, new_name, kind, first, second=None):
    output = ys.SigSpec(module.addWire(new_name(), 1))
    if kind == "not":
        module.addNot(new_name(), first, output)
    elif kind == "and":
        module.addAnd(new_name(), first, second, output)
    elif kind == "ne":
        module.addNe(new_name(), first, second, output)
    return output


# ============================================================================
# Main
# ============================================================================

def main(options):
    build = Path(options.build).resolve()
    verdict = build / "verdict.txt"
    revised = Path(options.revised).resolve()
    design_digest = block.sources_digest(revised)
    say(f"revised: {revised}, sources {design_digest}")
    design, module = read_engine(revised)
    signals = block.SignalMap(module)
    driven = drivers(module, signals)

    # Banks, their enables and operands
    gates = {cell.name.str()[1:]: cell for cell in block.cells_of(module, "\\" + block.GATE_CELL)}
    flops_on = {}
    for flop in block.cells_of(module, "$dff"):
        flops_on.setdefault(signals.bits(flop.getPort(block.name("\\CLK")))[0], []).append(flop)
    banks = []
    for pattern, cut_wires in BANKS:
        matched = sorted(gate_name for gate_name in gates if re.fullmatch(pattern, gate_name))
        if not matched:
            raise SystemExit(f"no gate matches {pattern}")
        for gate_name in matched:
            cell = gates[gate_name]
            flops = flops_on.get(signals.bits(cell.getPort(block.name("\\GCLK")))[0], [])
            if not flops:
                raise SystemExit(f"gate {gate_name} clocks no flop")
            wires = [wire.format(*re.fullmatch(pattern, gate_name).groups()) for wire in cut_wires]
            bits = operands(module, signals, driven, flops, wires)
            enable = block.name(f"\\$engine$enable${len(banks)}")
            enable_wire = module.addWire(enable, 1)
            module.addOr(block.name(f"\\$engine$or${len(banks)}"), cell.getPort(block.name("\\ENA")),
                         cell.getPort(block.name("\\SE")), ys.SigSpec(enable_wire))
            width = sum(flop.getParam(block.name("\\WIDTH")).as_int() for flop in flops)
            named = block.ranges([(bit.wire.name.str()[1:], bit.offset) for bit in bits
                                  if bit.wire is not None and bit.wire.name.isPublic()])
            banks.append({"gate": gate_name, "flops": width, "operands": bits, "enable": ys.SigSpec(enable_wire)})
            say(f"bank {gate_name}: {width} flop bits, {len(bits)} operand bits: {', '.join(named)}")
    covered = {bank["gate"] for bank in banks}
    for gate_name in sorted(set(gates) - covered):
        say(f"  not in this proof: {gate_name}")

    # Gates read as load enables, then banks that feed no operand cut free
    rewritten, total = block.read_gates_as_enables(module, "engine", signals)
    say(f"{len(rewritten)} gates read as load enables over {total} flop bits")
    operand_keys = {signals.bit(bit) for bank in banks for bit in bank["operands"]}
    cut = 0
    for flop in list(block.cells_of(module, "$dff")):
        output = flop.getPort(block.name("\\Q"))
        first = output.bits()[0]
        if first.wire is None or not any(re.fullmatch(pattern, first.wire.name.str()[1:]) for pattern in CUT):
            continue
        if any(key in operand_keys for key in signals.bits(output)):
            raise SystemExit(f"{flop.name.str()[1:]} feeds an operand and can't be cut")
        free = module.addWire(block.name(f"\\cut${first.wire.name.str()[1:]}"), output.size())
        free.port_input = True
        module.remove(flop)
        module.connect(output, ys.SigSpec(free))
        cut += output.size()
    module.fixup_ports()
    say(f"{cut} flop bits cut to free inputs")

    # Reset in the first cycle, then free
    new_name = block.Counter("proof")
    reset = module.wire(block.name("\\rst_n"))
    reset.port_input = False
    release = module.addWire(block.name("\\reset_release"), 1)
    release.port_input = True
    one = ys.SigSpec(ys.Const(1, 1))
    started = add_flop(module, new_name, one, 0)
    module.addAnd(new_name(), started, ys.SigSpec(release), ys.SigSpec(reset))
    in_reset = gate(module, new_name, "not", ys.SigSpec(reset))
    after_reset = add_flop(module, new_name, in_reset, 0)

    # One property per bank: the gate is open in the cycle after every reset cycle,
    # and whenever it is closed every operand holds its value of the cycle before.
    # The bank's D is a function of its operands alone, so from the second cycle
    # after a reset the bank holds what it would hold with the gate open. The block
    # proof reads these gates as open on that ground.
    for wire in module.wires_.values():
        wire.port_output = False
    for index, bank in enumerate(banks):
        current = block.signal_of(bank["operands"])
        previous = add_flop(module, new_name, current)
        changed = gate(module, new_name, "ne", current, previous)
        closed = gate(module, new_name, "not", bank["enable"])
        moved = gate(module, new_name, "and", gate(module, new_name, "and", started, closed), changed)
        missed_reset = gate(module, new_name, "and", after_reset, closed)
        bad = module.addWire(block.name(f"\\bad_{index}"), 1)
        bad.port_output = True
        module.addOr(new_name(), moved, missed_reset, ys.SigSpec(bad))
    module.fixup_ports()
    ys.run_pass(f"opt_clean {TOP}", design)
    ys.run_pass(f"check -assert {TOP}", design)

    # Model check, every output a property
    aiger = build / "engine.aig"
    for command in ("setundef -undriven -anyseq", "setundef -anyseq", "techmap", "opt_clean", "aigmap"):
        ys.run_pass(f"{command} {TOP}", design)
    ys.run_pass(f"write_aiger -zinit -map {build / 'engine.map'} {aiger}", design)
    script = f"read_aiger {aiger}; print_stats; pdr -a -T {options.time_limit}"
    say(f"yosys-abc: {script}")
    checker = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=build)
    (build / "pdr.log").write_text(checker.stdout + checker.stderr)
    for line in (checker.stdout + checker.stderr).splitlines():
        if line.strip():
            say(f"  {line.strip()}")
    states = []
    for index, bank in enumerate(banks):
        if re.search(rf"^Output {index} was asserted", checker.stdout, re.MULTILINE):
            states.append("fails")
        elif re.search(rf"^Proved output {index} ", checker.stdout, re.MULTILINE):
            states.append("proved")
        else:
            states.append("undecided")
        say(f"  {bank['gate']}: {states[-1]}")
    summary = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\.", checker.stdout)
    proved_all = (summary is not None and int(summary.group(1)) == len(banks) == int(summary.group(2))
                  and states.count("proved") == len(banks))

    elapsed = time.monotonic() - STARTED
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    listed = " ".join(f"{bank['gate']}={bank['flops']}" for bank in banks)
    figures = (f"{len(banks)} banks, {sum(bank['flops'] for bank in banks)} flop bits, "
               f"{sum(len(bank['operands']) for bank in banks)} operand bits, {elapsed:.0f} s, {memory:.2f} GB")
    passed = bool(proved_all) and checker.returncode == 0
    line = (f"{'PROVED' if passed else 'FAILED'}: {TOP} gates stable when closed, from a reset cycle: {figures}; "
            f"sources {design_digest}; gates {listed}")
    verdict.write_text(line + "\n")
    say(line)
    return 0 if passed else 1


if __name__ == "__main__":
    options = arguments()
    if ys is None:
        sys.exit(launch(options))
    block.ys = ys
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
