#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Layout power by unit and kind
# ============================================================================

import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import netlist_sim

ROOT = netlist_sim.ROOT
SCRIPT = "scripts/power_breakdown.py"
PERIOD_NS = 0.7407
MACRO_MW = 1.5
MACRO_MASTERS = ("fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64")
CLOCK_PORTS = ("core_clk", "reg_clk", "jtag_tck")
WINDOW_SOURCE = os.path.join(ROOT, "tests", "power", "power_window.sv")
TCL = os.path.join(ROOT, "scripts", "power_breakdown.tcl")

# Stimuli: testbench top, its sources and its plusargs
STIMULI = {
    "workload": ("urtite_mnt_tb", ["tb/mnt_tb_pkg.sv", "tb/urtite_mnt_tb.sv"], ["+test=workload"]),
    "idle": ("power_idle_tb", ["tb/mnt_tb_pkg.sv", "tests/power/power_idle_tb.sv"], []),
}
TITLES = {
    "workload": "locked workload, every engine refreshing",
    "idle": "full-rate tracking, refresh idle",
}

REGISTER = re.compile(r"^(SDFH|DFF|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_BUFFER = re.compile(r"^hold\d+$")
UNIT = re.compile(r"^(u_lane[0-3]|gen_engine\[\d+\]|u_fold|u_stats|u_refresh|u_taps|u_regs|u_samples|u_bist|u_jtag)\.")
KINDS = ("clock network", "register clock pins", "register data", "combinational", "hold buffers", "macros")
CLOCK_TREE = "clock tree"
OTHERS = "others"


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


# ============================================================================
# Libraries
# ============================================================================

def platform():
    return os.path.join(netlist_sim.flow_home(), "platforms", "asap7")


def typical_libraries():
    libraries = []
    for threshold in netlist_sim.THRESHOLDS:
        for group in netlist_sim.CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(platform(), "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*")))
            if len(found) != 1:
                fail(f"{len(found)} typical Liberty files for {group} {threshold} under {platform()}")
            libraries.append(found[0])
    return libraries + [os.path.join(platform(), "lib", "NLDM", f"{master}.lib") for master in MACRO_MASTERS]


# OpenSTA gives no switching power to a net that a macro drives through a
# clock-edge arc, so the copies read here make the read-data arcs
# combinational, as sign-off's own copies do. Over the workload window of
# release 1.1 this is 0.37 mW.
def power_libraries(folder):
    libraries = typical_libraries()
    os.makedirs(folder, exist_ok=True)
    for index, library in enumerate(libraries):
        if os.path.basename(library)[:-4] not in MACRO_MASTERS:
            continue
        with open(library) as handle:
            text = handle.read()
        count = len(re.findall(r"timing_type\s*:\s*rising_edge\s*;", text))
        if count != 1:
            fail(f"{library} has {count} clock-edge arcs, where its read data should have one")
        copy = os.path.join(folder, os.path.basename(library))
        with open(copy, "w") as handle:
            handle.write(f"/* copy written by {SCRIPT}: read data arcs made combinational */\n")
            handle.write(re.sub(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;", text))
        libraries[index] = copy
    return libraries


def layout_lefs():
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    return [os.path.join(platform(), "lef", name) for name in names + [f"{master}.lef" for master in MACRO_MASTERS]]


# Output pins of every cell, from Liberty
def output_pins(libraries):
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        pin = None
        with opener(library, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", words)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")\[]+)", words)
                if match:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"direction\s*:\s*\"?output", words):
                    outputs[cell].add(pin)
    return outputs


# ============================================================================
# Netlist
# ============================================================================

STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_names(text):
    names = []
    for token in text.strip().strip("{}").split(","):
        token = token.strip()
        if token and "'" not in token:
            names.append(token[1:] if token.startswith("\\") else token)
    return names


# Instances with master and connections {pin: [nets]}
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (master, {pin: net_names(nets) for pin, nets in CONNECTION.findall(body)})
    if not instances:
        fail(f"{path} holds no instances")
    return instances


# The copy that the simulator reads gives every escaped net a plain name,
# because a dump may write a dot in an escaped name as a level of hierarchy.
def write_simulation_netlist(path, copy, names_file):
    with open(path) as handle:
        text = handle.read()
    escaped = re.findall(r"^\s*wire\s+\\(\S+)\s*;", text, re.M)
    renamed = {name: f"power_net_{index}" for index, name in enumerate(escaped)}
    text = re.sub(r"\\(\S+)(?=\s)", lambda match: renamed.get(match.group(1), match.group(0)), text)
    with open(copy, "w") as handle:
        handle.write(text)
    with open(names_file, "w") as handle:
        handle.write(f"# generated by {SCRIPT}: simulation name and netlist name of each escaped net\n")
        for name, plain in renamed.items():
            handle.write(f"{plain}\t{name}\n")
    return {plain: name for name, plain in renamed.items()}


# ============================================================================
# Simulation
# ============================================================================

def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = words[2]
    return found


def bench_passed(status, text):
    return status == 0 and "BENCH PASS" in text.splitlines()


# The simulator's command comes from the caller (tools/sim.mk), and must take
# --top, the sources and plusargs, run at once, start the block's flops and
# memories from a random state and run it at zero delay.
def simulate_stimulus(name, simulator, cells, netlist, build, seed, timeout):
    top, bench, plusargs = STIMULI[name]
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    sources = [cells] + netlist_sim.model_files() + [netlist] + [os.path.join(ROOT, path) for path in bench]
    command = simulator + ["--top", top] + sources + [WINDOW_SOURCE, f"+seed={seed}", f"+period_ns={PERIOD_NS}"]
    command += plusargs

    # First run: the window's bounds. The tests read their data from the
    # checkout, so they run in it.
    log = os.path.join(folder, "window.log")
    begin = time.monotonic()
    status = netlist_sim.run(command, log, cwd=ROOT, timeout=timeout)
    text = open(log).read()
    if not bench_passed(status, text):
        netlist_sim.tail(log)
        return f"{name}: the bench did not pass on the netlist (status {status}), see {log}"
    found = figures(text)
    if "power_start_ns" not in found or "power_end_ns" not in found:
        return f"{name}: the bench printed no power_start_ns and power_end_ns, see {log}"
    start_ns, end_ns = int(found["power_start_ns"]), int(found["power_end_ns"])
    print(f"power: {name}: window {start_ns} to {end_ns} ns, found in {time.monotonic() - begin:.0f} s")

    # Second run: the dump
    dump = os.path.join(folder, "window.vcd")
    log = os.path.join(folder, "dump.log")
    begin = time.monotonic()
    status = netlist_sim.run(command + [f"+window_start_ns={start_ns}", f"+window_end_ns={end_ns}",
                                        f"+window_dump={dump}"], log, cwd=ROOT, timeout=timeout)
    text = open(log).read()
    if not bench_passed(status, text):
        netlist_sim.tail(log)
        return f"{name}: the dump run did not pass (status {status}), see {log}"
    again = figures(text)
    if (again.get("power_start_ns"), again.get("power_end_ns")) != (found["power_start_ns"], found["power_end_ns"]):
        return f"{name}: the dump run's window {again.get('power_start_ns')} to {again.get('power_end_ns')} ns " \
               f"differs from the first run's"
    if not os.path.exists(dump):
        return f"{name}: the dump run wrote no {dump}"
    print(f"power: {name}: dumped in {time.monotonic() - begin:.0f} s")
    with open(os.path.join(folder, "window.txt"), "w") as handle:
        handle.write(f"{start_ns} {end_ns}\n")
    return None


# ============================================================================
# Activity
# ============================================================================

def read_window(build, name):
    with open(os.path.join(build, name, "window.txt")) as handle:
        start_ns, end_ns = (int(word) for word in handle.read().split())
    return start_ns, end_ns


# Toggles and high time of every dumped net inside the window. A change at
# the window's start is the dump's first value, not a toggle, and an unknown
# value fails the count.
def count_activity(dump, top, start_ps, end_ps, renamed, output):
    variables = {}
    scope = []
    wanted = [top, "dut"]
    unit_ps = None
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = line
                while "$end" not in text:
                    text += next(handle)
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == wanted:
                width, code, name = int(words[2]), words[3], words[4]
                low = 0
                if width > 1:
                    low = min(int(bound) for bound in words[5].strip("[]").split(":"))
                variables.setdefault(code, []).append((name, width, low))
            elif words[0] == "$enddefinitions":
                break
        if unit_ps is None or not variables:
            return f"{dump} has no timescale or no variables below {top}.dut"
        start = int(round(start_ps / unit_ps))
        end = int(round(end_ps / unit_ps))

        widths = {code: entries[0][1] for code, entries in variables.items()}
        value = {code: 0 for code in variables}
        since = {code: start for code in variables}
        toggles = {code: [0] * widths[code] for code in variables}
        high = {code: [0] * widths[code] for code in variables}
        now = start
        unknown = 0

        def change(code, new):
            old = value[code]
            if old == new:
                return
            if old:
                span = now - since[code]
                counts = high[code]
                bits = old
                bit = 0
                while bits:
                    if bits & 1:
                        counts[bit] += span
                    bits >>= 1
                    bit += 1
            if now > start:
                counts = toggles[code]
                bits = old ^ new
                bit = 0
                while bits:
                    if bits & 1:
                        counts[bit] += 1
                    bits >>= 1
                    bit += 1
            since[code] = now
            value[code] = new

        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end:
                    break
            elif line.startswith("$dumpoff"):
                break
            elif head == "0" or head == "1":
                code = line[1:].rstrip("\n")
                if code in value:
                    if now <= start:
                        value[code] = int(head)
                    else:
                        change(code, int(head))
            elif head in "xXzZ":
                unknown += line[1:].rstrip("\n") in value
            elif head == "b":
                bits, code = line[1:].split()
                if code in value and bits.strip("01"):
                    unknown += 1
                elif code in value:
                    if now <= start:
                        value[code] = int(bits, 2)
                    else:
                        change(code, int(bits, 2))

        # high time up to the window's end
        for code, bits in value.items():
            bit = 0
            while bits:
                if bits & 1:
                    high[code][bit] += end - since[code]
                bits >>= 1
                bit += 1

    if unknown:
        return f"{dump} holds {unknown} unknown values inside the window"
    span_ns = (end - start) * unit_ps / 1000.0
    written = 0
    with open(output, "w") as handle:
        handle.write("net\ttoggles_per_ns\tduty\n")
        for code, entries in variables.items():
            for name, width, low in entries:
                for bit in range(width):
                    net = name if width == 1 else f"{name}[{bit + low}]"
                    net = renamed.get(net, net)
                    handle.write(f"{net}\t{toggles[code][bit] / span_ns:.6g}\t{high[code][bit] / (end - start):.6g}\n")
                    written += 1
    print(f"power: activity of {written} nets over {span_ns:.0f} ns written to {output}")
    return None


# ============================================================================
# Power
# ============================================================================

def run_power(args, build, names):
    runs = []
    for name in names:
        runs += [name, os.path.join(build, name, "activity.tsv"), os.path.join(build, name)]
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(power_libraries(os.path.join(build, "libraries"))),
        "POWER_LEFS": " ".join(layout_lefs()),
        "POWER_DEF": args.def_file or "",
        "POWER_ODB": args.odb or "",
        "POWER_SPEF": args.spef,
        "POWER_RUNS": " ".join(runs),
    })
    log = os.path.join(build, "power.log")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", TCL]
    print(f"power: OpenROAD at the typical corner on {len(names)} activities")
    begin = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=build, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or any(not os.path.exists(os.path.join(build, name, "registers_clock.tsv")) for name in names):
        netlist_sim.tail(log)
        fail(f"OpenROAD failed (status {status}), see {log}")
    print(f"power: OpenROAD done in {time.monotonic() - begin:.0f} s")
    for name in names:
        with open(os.path.join(build, name, "unannotated.txt")) as handle:
            missing = [line for line in handle.read().splitlines() if line]
        if missing:
            fail(f"{name}: {len(missing)} nets with pins have no activity, first {missing[:5]}")


# ============================================================================
# Units and kinds
# ============================================================================

def name_unit(name):
    match = UNIT.match(name)
    return match.group(1) if match else OTHERS


# Register group: the name below the unit, without indices or cell suffix
def register_group(name):
    unit = name_unit(name)
    rest = name[len(unit) + 1:] if unit != OTHERS else name
    return unit, re.sub(r"\[\d+\]", "[]", rest.split("$")[0])


def popcount(bits):
    return bin(bits).count("1")


class Design:

    def __init__(self, netlist, libraries):
        self.instances = read_netlist(netlist)
        outputs = output_pins(libraries)
        unknown = sorted({master for master, _ in self.instances.values() if master not in outputs})
        if unknown:
            fail(f"no Liberty cell for {unknown[:5]}")

        # Nets
        self.inputs = {}
        self.outputs = {}
        driver = {}
        loads = {}
        for name, (master, pins) in self.instances.items():
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[master]:
                        driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        loads.setdefault(net, []).append((name, pin))
                        self.inputs[name].append(net)

        masters = {name: master for name, (master, _) in self.instances.items()}
        self.macros = {name for name, master in masters.items() if master in MACRO_MASTERS}
        self.registers = {name for name, master in masters.items() if REGISTER.match(master)}
        gates = {name for name, master in masters.items() if CLOCK_GATE.match(master)}
        anchors = self.macros | self.registers | gates

        # Clock network: buffers, inverters and gates reached from the clock
        # ports before a register or macro clock pin
        self.clock = set()
        self.clock_strays = set()
        queue = list(CLOCK_PORTS)
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                if name in self.clock or name in self.registers or name in self.macros:
                    continue
                if name in gates and pin != "CLK":
                    continue
                if name in gates or re.match(r"^(BUF|INV|CKINV|HB)", masters[name]):
                    self.clock.add(name)
                    queue.extend(self.outputs[name])
                else:
                    self.clock_strays.add(name)

        # Units of anchors by name, clock buffers in the tree
        self.unit = {}
        for name in anchors:
            self.unit[name] = name_unit(name)
        for name in self.clock - gates:
            self.unit[name] = CLOCK_TREE
        units = sorted(set(self.unit.values()) | {OTHERS})
        bit = {unit: 1 << index for index, unit in enumerate(units)}

        # Logic in topological order
        logic = [name for name in self.instances if name not in self.unit]
        logic_set = set(logic)
        successors = {name: [] for name in logic}
        pending = {name: 0 for name in logic}
        for name in logic:
            for net in self.outputs[name]:
                for load, _ in loads.get(net, []):
                    if load in logic_set:
                        successors[name].append(load)
                        pending[load] += 1
        order = [name for name in logic if pending[name] == 0]
        index = 0
        while index < len(order):
            for load in successors[order[index]]:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
            index += 1
        looped = [name for name in logic if pending[name] > 0]
        order += looped

        # Units that each cell feeds, and units that feed it
        fanout = {}
        for name in reversed(order):
            mask = 0
            for net in self.outputs[name]:
                for load, _ in loads.get(net, []):
                    if load in logic_set:
                        mask |= fanout.get(load, 0)
                    elif self.unit.get(load) not in (None, CLOCK_TREE):
                        mask |= bit[self.unit[load]]
            fanout[name] = mask
        fanin = {}
        for name in order:
            mask = 0
            for net in self.inputs[name]:
                source = driver.get(net)
                if source in logic_set:
                    mask |= fanin.get(source, 0)
                elif source is not None and self.unit.get(source) not in (None, CLOCK_TREE):
                    mask |= bit[self.unit[source]]
            fanin[name] = mask

        # A cell belongs to the one unit that it feeds, else to the one unit
        # that feeds it, else to no unit.
        by_bit = {value: unit for unit, value in bit.items()}
        self.rule = {"fan-out": 0, "fan-in": 0, "none": 0}
        for name in logic:
            if popcount(fanout[name]) == 1:
                self.unit[name] = by_bit[fanout[name]]
                self.rule["fan-out"] += 1
            elif popcount(fanin[name]) == 1:
                self.unit[name] = by_bit[fanin[name]]
                self.rule["fan-in"] += 1
            else:
                self.unit[name] = OTHERS
                self.rule["none"] += 1
        self.looped = len(looped)

    def kind(self, name):
        if name in self.macros:
            return "macros"
        if name in self.registers:
            return "registers"
        if name in self.clock:
            return "clock network"
        if HOLD_BUFFER.match(name):
            return "hold buffers"
        return "combinational"


def read_instances(path):
    table = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            table[name] = (master, float(internal), float(switching), float(leakage), float(total))
    return table


def read_activity(path):
    activity = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            net, density, duty = line.rstrip("\n").split("\t")
            activity[net] = float(density)
    return activity


def report_power_total(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "Total":
                return [float(word) for word in words[1:5]]
    fail(f"{path} has no Total line")


def unit_order(units):
    def key(unit):
        for position, pattern in enumerate((r"u_lane", r"gen_engine", r"u_fold", r"u_stats", r"u_refresh", r"u_taps",
                                            r"u_regs", r"u_samples", r"u_bist", r"u_jtag", CLOCK_TREE, OTHERS)):
            if unit.startswith(pattern):
                number = re.findall(r"\d+", unit)
                return (position, int(number[0]) if number else 0, unit)
        return (len(KINDS) + 20, 0, unit)
    return sorted(units, key=key)


def breakdown(design, build, name):
    instances = read_instances(os.path.join(build, name, "instances.tsv"))
    clock_pins = read_instances(os.path.join(build, name, "registers_clock.tsv"))
    activity = read_activity(os.path.join(build, name, "activity.tsv"))
    table = {}
    absent = 0.0
    groups = {}

    def add(unit, kind, watts):
        table.setdefault(unit, dict.fromkeys(KINDS, 0.0))[kind] += watts * 1000.0

    for instance, (master, internal, switching, leakage, total) in instances.items():
        if instance not in design.instances:
            absent += total * 1000.0
            add(OTHERS, "combinational", total)
            continue
        unit = design.unit[instance]
        kind = design.kind(instance)
        if kind == "macros":
            add(unit, kind, total + MACRO_MW / 1000.0)
        elif kind == "registers":
            clock = clock_pins[instance][1]
            add(unit, "register clock pins", clock)
            add(unit, "register data", total - clock)
            group = register_group(instance)
            toggles = sum(activity.get(net, 0.0) for net in design.outputs[instance]) * PERIOD_NS
            entry = groups.setdefault(group, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += clock * 1000.0
            entry[2] += toggles
        else:
            add(unit, kind, total)
    return table, groups, absent, report_power_total(os.path.join(build, name, "report_power.txt"))


# ============================================================================
# Report
# ============================================================================

def mw(value):
    return f"{value:.2f}"


def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if re.match(r"^[-+0-9.]+$", str(cell)) else str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


DEFINITIONS = """\
Kinds, as this script separates them:

- clock network: the buffers and inverters reached from core_clk, reg_clk
  and jtag_tck before a register or macro clock pin, and every clock gate
  (ICG), with the switching power of the nets they drive.
- register clock pins: the internal power of every flop and lockup latch in
  a second analysis in which all its pins but CLK have zero toggles at the
  same state probabilities, so the power that each clock edge costs.
- register data: the rest of each register's power (data and scan pin
  internal power, output internal and switching power, leakage).
- hold buffers: the cells that the hold repair inserted (names hold<N>).
- combinational: every other standard cell.
- macros: the macros' Liberty power plus 1.5 mW each, as sign-off counts.

Units: registers, macros and clock gates by their top-level instance name;
clock buffers form the clock tree; every other cell belongs to the one unit
whose registers, macros or gates it feeds, else to the one unit that feeds
it, else to others."""


def write_report(args, design, build, names):
    lines = [f"Power breakdown of {args.netlist}", f"generated by {SCRIPT}", "",
             f"Layout {args.def_file or args.odb}, parasitics {args.spef}, typical corner (TT, 0.7 V, 25 C).",
             f"Units: {design.rule['fan-out']} cells by fan-out, {design.rule['fan-in']} by fan-in, "
             f"{design.rule['none']} in others; {design.looped} cells on combinational loops; "
             f"{len(design.clock)} clock network cells; {len(design.clock_strays)} other cells on clock nets.", "",
             DEFINITIONS, ""]
    ranking = [f"Register clock-pin power, generated by {SCRIPT}", ""]
    status = 0
    for name in names:
        table, groups, absent, total = breakdown(design, build, name)
        start_ns, end_ns = read_window(build, name)
        macros = sum(row["macros"] for row in table.values())
        count = len(design.macros)
        whole = total[3] * 1000.0 + count * MACRO_MW
        lines += [f"{name}: {TITLES[name]}, window {start_ns} to {end_ns} ns", ""]
        lines.append(f"Power by unit and kind (mW):")
        lines.append("")
        header = ["unit"] + list(KINDS) + ["total"]
        rows = []
        for unit in unit_order(table):
            row = table[unit]
            rows.append([unit] + [mw(row[kind]) for kind in KINDS] + [mw(sum(row.values()))])
        sums = [sum(table[unit][kind] for unit in table) for kind in KINDS]
        rows.append(["total"] + [mw(value) for value in sums] + [mw(sum(sums))])
        lines += grid(header, rows)
        lines += ["",
                  f"report_power: internal {mw(total[0] * 1000)}, switching {mw(total[1] * 1000)}, "
                  f"leakage {mw(total[2] * 1000)}, total {mw(total[3] * 1000)} mW",
                  f"macros: {count} x {MACRO_MW} mW = {mw(count * MACRO_MW)} mW added",
                  f"total with the macro figure: {mw(whole)} mW (instances summed: {mw(sum(sums))} mW, "
                  f"of which {mw(absent)} mW in cells absent from the netlist)",
                  f"logic power, the macros excluded: {mw(whole - macros)} mW", ""]
        if name == "workload" and args.expect_mw:
            difference = whole - args.expect_mw
            verdict = "within" if abs(difference) <= args.expect_mw * args.tolerance / 100.0 else "OUTSIDE"
            lines += [f"against sign-off's {args.expect_mw} mW: {difference:+.2f} mW "
                      f"({100.0 * difference / args.expect_mw:+.2f}%), {verdict} the {args.tolerance}% allowed", ""]
            if verdict != "within":
                status = 1

        # Ranking
        clock_total = sum(entry[1] for entry in groups.values())
        ranking += [f"{name}: {TITLES[name]}, window {start_ns} to {end_ns} ns, "
                    f"register clock pins {mw(clock_total)} mW in total", ""]
        per_unit = {}
        for (unit, group), (flops, clock, toggles) in groups.items():
            entry = per_unit.setdefault(unit, [0, 0.0, 0.0])
            entry[0] += flops
            entry[1] += clock
            entry[2] += toggles
        rows = [[unit, flops, f"{clock:.3f}", f"{100 * clock / clock_total:.1f}", f"{toggles / flops:.3f}"]
                for unit, (flops, clock, toggles) in sorted(per_unit.items(), key=lambda item: -item[1][1])]
        ranking += ["By unit:", ""]
        ranking += grid(["unit", "registers", "clock pins mW", "share %", "output toggles per cycle"], rows)
        ranking += ["", "Output toggles are counted per core cycle and averaged over the registers."]

        # Copies of one module summed
        families = {}
        for (unit, group), values in groups.items():
            family = re.sub(r"\d+", "*", unit) if re.match(r"^(u_lane|gen_engine)", unit) else unit
            entry = families.setdefault((family, group), [0, 0.0, 0.0])
            for index in range(3):
                entry[index] += values[index]
        for label, table_groups in (("lanes and engines summed over their copies", families),
                                    ("each instance", groups)):
            rows = []
            ordered = sorted(table_groups.items(), key=lambda item: -item[1][1])
            for rank, ((unit, group), (flops, clock, toggles)) in enumerate(ordered, 1):
                rows.append([rank, unit, group, flops, f"{clock:.3f}", f"{toggles / flops:.3f}"])
            ranking += ["", f"By register group (name below the unit with indices removed), {label}:", ""]
            ranking += grid(["rank", "unit", "group", "registers", "clock pins mW", "output toggles per cycle"], rows)
        ranking.append("")

        with open(os.path.join(build, name, "units.tsv"), "w") as handle:
            handle.write(f"# generated by {SCRIPT}\nunit\t" + "\t".join(KINDS) + "\n")
            for unit in unit_order(table):
                handle.write(unit + "\t" + "\t".join(f"{table[unit][kind]:.4f}" for kind in KINDS) + "\n")

    with open(os.path.join(build, "breakdown.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(build, "ranking.txt"), "w") as handle:
        handle.write("\n".join(ranking) + "\n")
    print("\n".join(lines))
    print(f"power: report in {os.path.join(build, 'breakdown.txt')}, ranking in {os.path.join(build, 'ranking.txt')}")
    return status


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Simulate a routed netlist on the power stimuli and report its power "
                                                 "by unit and kind at the typical corner.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout")
    parser.add_argument("--odb", help="routed database, instead of the DEF, if OpenROAD wrote it")
    parser.add_argument("--spef", required=True, help="typical parasitics of the layout")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--stimulus", action="append", choices=sorted(STIMULI), help="default: all")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, as tools/sim.mk gives it, to which --top, sources and plusargs are added")
    parser.add_argument("--threads", type=int, default=4, help="threads of the power analysis and the activity count")
    parser.add_argument("--seed", type=int, default=1, help="seed of the start state and of the bench")
    parser.add_argument("--expect-mw", type=float, help="sign-off's total over the workload window")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent allowed against --expect-mw")
    parser.add_argument("--start", choices=("simulation", "activity", "power", "report"), default="simulation",
                        help="first step; the earlier ones' outputs are reused")
    parser.add_argument("--keep-dump", action="store_true", help="keep the value-change dumps")
    parser.add_argument("--run-timeout", type=int, default=3600, help="seconds allowed for each simulation")
    args = parser.parse_args()

    names = args.stimulus or list(STIMULI)
    if bool(args.def_file) == bool(args.odb):
        fail("give one of --def and --odb")
    for attribute in ("netlist", "def_file", "odb", "spef", "out"):
        if getattr(args, attribute):
            setattr(args, attribute, os.path.abspath(getattr(args, attribute)))
    inputs = [args.netlist, args.spef, args.def_file or args.odb, TCL, WINDOW_SOURCE] + typical_libraries() + layout_lefs()
    simulator = shlex.split(args.simulator)
    for path in inputs + netlist_sim.model_files():
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    if len(netlist_sim.cell_libraries()) != len(netlist_sim.CELL_GROUPS) * len(netlist_sim.THRESHOLDS):
        fail(f"the ASAP7 Liberty files are missing under {netlist_sim.flow_home()}")
    for tool in ("yosys", "openroad", simulator[0] if simulator else ""):
        if not tool or shutil.which(tool) is None:
            fail(f"{tool or 'the simulator'} is not installed")
    build = args.out
    os.makedirs(build, exist_ok=True)
    steps = ("simulation", "activity", "power", "report")
    first = steps.index(args.start)

    # Simulation of every stimulus, side by side
    simulation = os.path.join(build, "simulation")
    os.makedirs(simulation, exist_ok=True)
    names_file = os.path.join(simulation, "escaped_nets.tsv")
    if first <= steps.index("simulation"):
        netlist = os.path.join(simulation, "netlist.v")
        write_simulation_netlist(args.netlist, netlist, names_file)
        cells = netlist_sim.write_cell_models(simulation)
        if cells is None:
            fail("the cell models could not be written")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(names)) as pool:
            jobs = [pool.submit(simulate_stimulus, name, simulator, cells, netlist, build, args.seed,
                                args.run_timeout) for name in names]
            problems = [job.result() for job in jobs]
        problems = [problem for problem in problems if problem]
        if problems:
            fail("; ".join(problems))

    # Activity inside each window
    if first <= steps.index("activity"):
        renamed = {}
        with open(names_file) as handle:
            for line in handle:
                if not line.startswith("#"):
                    plain, name = line.rstrip("\n").split("\t")
                    renamed[plain] = name
        with concurrent.futures.ProcessPoolExecutor(max_workers=min(len(names), args.threads)) as pool:
            jobs = []
            for name in names:
                start_ns, end_ns = read_window(build, name)
                jobs.append(pool.submit(count_activity, os.path.join(build, name, "window.vcd"), STIMULI[name][0],
                                        start_ns * 1000.0, end_ns * 1000.0, renamed,
                                        os.path.join(build, name, "activity.tsv")))
            problems = [problem for problem in (job.result() for job in jobs) if problem]
        if problems:
            fail("; ".join(problems))
        if not args.keep_dump:
            for name in names:
                os.remove(os.path.join(build, name, "window.vcd"))

    # Power, then the report
    if first <= steps.index("power"):
        run_power(args, build, names)
    design = Design(args.netlist, typical_libraries())
    status = write_report(args, design, build, names)
    if status:
        fail("the workload total is outside the tolerance against sign-off's figure")
    print(f"PASS power breakdown: {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
