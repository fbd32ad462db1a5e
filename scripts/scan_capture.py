#!/usr/bin/env python3
# ============================================================================
# scan_capture.py    Build and run the scan capture simulation
# ============================================================================

import argparse
import glob
import os
import re
import sys

import check_scan
import netlist_sim
import scan_shift
import scan_view

BENCH = os.path.join(netlist_sim.ROOT, "tests", "scan", "scan_capture_tb.sv")
RECORDS = {"design", "source", "pin", "chain", "flop", "lockup", "end"}
CAPTURE_PORTS = {"scan_mode", "scan_en", "jtag_trst_n", "jtag_tck", "core_clk", "reg_clk"}
PULSED = ("core_clk", "reg_clk")


def fail(message):
    print(f"FAIL scan capture: {message}")
    return 1


# ============================================================================
# View
# ============================================================================

def unknown_records(path):
    """Lines of the view that are neither comments nor one of its records."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and not words[0].startswith("#") and words[0] not in RECORDS:
                found.append(f"line {number} is not a record: {line.strip()}")
    return found


def capture_settings(pins):
    capture = pins.get("capture", {})
    if set(capture) != CAPTURE_PORTS:
        raise ValueError(f"the capture pins are {sorted(capture)}, the testbench drives {sorted(CAPTURE_PORTS)}")
    periods = []
    for port in PULSED:
        words = capture[port]
        if words[0] != "clock" or len(words) != 2:
            raise ValueError(f"capture {port} {' '.join(words)}")
        periods.append(float(words[1]) / 1000.0)
    levels = {port: scan_shift.level(capture[port]) for port in ("scan_mode", "scan_en", "jtag_trst_n", "jtag_tck")}
    return levels, periods


# ============================================================================
# Clock tracing
# ============================================================================

def clock_root(design, directions, cell):
    """The port and the clock gate, if any, that drive a flop's CLK pin, or a reason why none is found."""
    end = (cell, "CLK")
    gate = None
    seen = set()
    while True:
        net = design["pins"].get(end)
        if net is None or net in seen:
            return None, None, f"{end[0]}/{end[1]} has no driver that can be followed"
        seen.add(net)
        driver = design["drivers"].get(net)
        if driver is None:
            return None, None, f"net {net} has no driver"
        if driver[0] == "PIN":
            return driver[1], gate, None
        master = design["cells"][driver[0]]["master"]
        if check_scan.CLOCK_GATE.match(master):
            if gate is not None:
                return None, None, f"clock gate {gate} is driven by another, {driver[0]}"
            gate = driver[0]
            end = (driver[0], "CLK")
        elif check_scan.INVERTER.match(master):
            return None, None, f"the clock is inverted at {driver[0]}"
        elif check_scan.BUFFER.match(master):
            end = (driver[0], check_scan.single_input(design, directions, driver[0]))
        else:
            return None, None, f"the clock passes {master} {driver[0]}"


def trace_clocks(netlist, flops):
    """Pulsed clock and gate of every flop in view order, the gates used, and the faults found."""
    lefs = sorted(glob.glob(os.path.join(netlist_sim.flow_home(), "platforms/asap7/lef/*.lef")))
    if not lefs:
        return None, None, ["no LEF files"]
    directions = check_scan.read_lefs(lefs)
    design = scan_view.read_netlist(netlist, directions)

    clocks = []
    gates = []
    faults = []
    for flop in flops:
        if flop["cell"] not in design["cells"]:
            faults.append(f"{flop['cell']} is not in the netlist")
            continue
        port, gate, problem = clock_root(design, directions, flop["cell"])
        if problem:
            faults.append(f"{flop['cell']}: {problem}")
        elif port not in PULSED:
            faults.append(f"{flop['cell']} is clocked from {port}")
        elif port != flop["clock"]:
            faults.append(f"{flop['cell']} is clocked from {port}, the view gives {flop['clock']}")
        if gate is not None and gate not in gates:
            gates.append(gate)
        clocks.append((port, gate))
    return clocks, gates, faults


# ============================================================================
# Settings
# ============================================================================

def write_capture_settings(build, flops, clocks, gates, levels, periods):
    """Capture parameters and the probes on D, CLK and the clock gates."""
    unload = [flop["unload"] for flop in flops]
    clock_index = [PULSED.index(port) for port, _ in clocks]

    # Gate 0 stands for an open path, so ungated flops need no case of their own
    gate_index = [0 if gate is None else gates.index(gate) + 1 for _, gate in clocks]

    with open(os.path.join(build, "capture_settings.svh"), "w") as handle:
        handle.write(f"localparam bit UNLOAD [CELLS] = '{{{', '.join(str(value) for value in unload)}}};\n")
        handle.write(f"localparam bit CELL_CLOCK [CELLS] = '{{{', '.join(str(value) for value in clock_index)}}};\n")
        handle.write(f"localparam int GATES = {len(gates)};\n")
        handle.write(f"localparam int CELL_GATE [CELLS] = '{{{', '.join(str(value) for value in gate_index)}}};\n")
        handle.write(f"localparam real CAPTURE_PERIOD [2] = '{{{periods[0]}, {periods[1]}}};\n")
        handle.write(f"localparam bit CAPTURE_SCAN_MODE = {levels['scan_mode']};\n")
        handle.write(f"localparam bit CAPTURE_SCAN_EN = {levels['scan_en']};\n")
        handle.write(f"localparam bit CAPTURE_TRST_N = {levels['jtag_trst_n']};\n")
        handle.write(f"localparam bit CAPTURE_TCK = {levels['jtag_tck']};\n")

    with open(os.path.join(build, "capture_cells.svh"), "w") as handle:
        handle.write("wire [CELLS-1:0] cell_d;\n")
        handle.write("wire [CELLS-1:0] cell_clk;\n")
        handle.write("wire [GATES:0] gate_enable;\n")
        handle.write("assign gate_enable[0] = 1'b1;\n")
        for number, flop in enumerate(flops):
            handle.write(f"assign cell_d[{number}] = dut.\\{flop['cell']} .D;\n")
            handle.write(f"assign cell_clk[{number}] = dut.\\{flop['cell']} .CLK;\n")
        for number, gate in enumerate(gates, 1):
            handle.write(f"assign gate_enable[{number}] = dut.\\{gate} .ENA | dut.\\{gate} .SE;\n")


# ============================================================================
# Tampered netlist
# ============================================================================

def tie_scan_enable(netlist, instance, output):
    """Copy the netlist with the SE pin of one instance tied to 1."""
    with open(netlist) as handle:
        text = handle.read()
    head = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(", text)
    if head is None:
        return f"{instance} is not in {netlist}"
    tail = text.index(";", head.end())
    body, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b1)", text[head.end():tail])
    if count != 1:
        return f"{instance} has {count} SE pins"
    with open(output, "w") as handle:
        handle.write(text[:head.end()] + body + text[tail:])
    return None


# ============================================================================
# Simulation
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload random patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed or routed database")
    parser.add_argument("--view", required=True, help="scan view of the same database, for the chains and the pin values")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns, the free inputs and the start state")
    parser.add_argument("--core-patterns", type=int, default=4, help="patterns captured with a core_clk pulse")
    parser.add_argument("--reg-patterns", type=int, default=2, help="patterns captured with a reg_clk pulse")
    parser.add_argument("--tie-se", metavar="INSTANCE", help="simulate a copy of the netlist with this instance's SE pin tied to 1")
    arguments = parser.parse_args()

    models = netlist_sim.model_files()
    problem = netlist_sim.missing_input([arguments.netlist, arguments.view, BENCH] + models)
    if problem:
        return fail(problem)
    if arguments.core_patterns < 0 or arguments.reg_patterns < 0 or arguments.core_patterns + arguments.reg_patterns == 0:
        return fail("no patterns to run")

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Expected chains and pin values
    chains, pins, faults = scan_shift.read_view(arguments.view)
    faults = unknown_records(arguments.view) + faults
    if faults:
        return fail(f"the view {arguments.view} does not hold together: " + "; ".join(faults[:4]))
    try:
        scan_shift.write_settings(build, chains, pins)
        levels, periods = capture_settings(pins)
    except (KeyError, ValueError) as error:
        return fail(f"the view's pin settings cannot be applied: {error}")

    # Netlist under test
    netlist = arguments.netlist
    if arguments.tie_se:
        netlist = os.path.join(build, "tampered.v")
        problem = tie_scan_enable(arguments.netlist, arguments.tie_se, netlist)
        if problem:
            return fail(problem)
        print(f"scan capture: SE of {arguments.tie_se} tied to 1 in {netlist}")

    # Clock of every flop
    flops = [flop for index in range(check_scan.CHAINS) for flop in chains[index]["flops"]]
    clocks, gates, faults = trace_clocks(netlist, flops)
    if faults:
        return fail(f"{len(faults)} flop clocks cannot be traced to a pulsed port: " + "; ".join(faults[:4]))
    write_capture_settings(build, flops, clocks, gates, levels, periods)
    counts = {port: sum(clock == port for clock, _ in clocks) for port in PULSED}
    gated = sum(gate is not None for _, gate in clocks)
    print(f"scan capture: {counts['core_clk']} flops on core_clk, {counts['reg_clk']} on reg_clk, "
          f"{gated} of them behind {len(gates)} clock gates")

    # Cell models
    cells = netlist_sim.write_cell_models(build)
    if cells is None:
        return fail("the cell models could not be written")

    # Build
    log = os.path.join(build, "verilator.log")
    command = netlist_sim.verilator_command("scan_capture_tb", build, arguments.threads,
                                            [cells] + models + [netlist, BENCH])
    print(f"scan capture: building {os.path.basename(netlist)}")
    if netlist_sim.run(command, log) != 0:
        netlist_sim.tail(log)
        return fail("the simulator could not build the netlist")

    # Run
    log = os.path.join(build, "scan_capture.log")
    plusargs = [f"+core_patterns={arguments.core_patterns}", f"+reg_patterns={arguments.reg_patterns}"]
    status, text = netlist_sim.simulate("scan_capture_tb", build, arguments.seed, plusargs, log)
    shown = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL", "SCAN", "%Error")) or "%Fatal" in line]
    print("".join(line + "\n" for line in shown), end="")
    passed = sum(line.startswith("PASS pattern") for line in text.splitlines())
    if status != 0 or "SCAN CAPTURE PASS" not in text or "FAIL" in text:
        return fail(f"see {log}")
    if passed != arguments.core_patterns + arguments.reg_patterns:
        return fail(f"{passed} patterns passed of {arguments.core_patterns + arguments.reg_patterns}; see {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
