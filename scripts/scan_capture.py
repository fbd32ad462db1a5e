#!/usr/bin/env python3
# ============================================================================
# scan_capture.py    Build and run the scan capture simulation
# ============================================================================

import argparse
import os
import sys

import check_scan
import netlist_sim
import scan_clocks
import scan_patterns
import scan_shift

BENCH = os.path.join(netlist_sim.ROOT, "tests", "scan", "scan_capture_tb.sv")
RECORDS = {"design", "source", "pin", "chain", "flop", "lockup", "end"}
CAPTURE_PORTS = {"scan_mode", "scan_en", "jtag_trst_n", "jtag_tck", "core_clk", "reg_clk"}
PULSED = scan_clocks.PULSED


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
# Settings
# ============================================================================

def write_capture_settings(build, flops, clocks, gates, levels, periods, loads):
    """Capture parameters, the files of the targeted patterns and the probes on D, CLK and the clock gates.

    The targeted patterns are read at run time, so a new plan for the same netlist needs no new build."""
    unload = [flop["unload"] for flop in flops]
    clock_index = [PULSED.index(port) for port, _ in clocks]

    # Gate 0 stands for an open path, so ungated flops need no case of their own
    gate_index = [0 if gate is None else gates.index(gate) + 1 for _, gate in clocks]
    gate_clock = [0] * (len(gates) + 1)
    for (port, gate) in clocks:
        if gate is not None:
            gate_clock[gates.index(gate) + 1] = PULSED.index(port)
    gate_names = ['"ungated"'] + [f'"{gate}"' for gate in gates]

    with open(os.path.join(build, "capture_settings.svh.next"), "w") as handle:
        handle.write(f"localparam bit UNLOAD [CELLS] = {netlist_sim.array_literal(unload)};\n")
        handle.write(f"localparam bit CELL_CLOCK [CELLS] = {netlist_sim.array_literal(clock_index)};\n")
        handle.write(f"localparam int GATES = {len(gates)};\n")
        handle.write(f"localparam int CELL_GATE [CELLS] = {netlist_sim.array_literal(gate_index)};\n")
        handle.write(f"localparam bit GATE_CLOCK [GATES+1] = {netlist_sim.array_literal(gate_clock)};\n")
        handle.write(f"localparam string GATE_NAME [GATES+1] = {netlist_sim.array_literal(gate_names, 4)};\n")
        handle.write(f"localparam real CAPTURE_PERIOD [2] = '{{{periods[0]}, {periods[1]}}};\n")
        handle.write(f"localparam bit CAPTURE_SCAN_MODE = {levels['scan_mode']};\n")
        handle.write(f"localparam bit CAPTURE_SCAN_EN = {levels['scan_en']};\n")
        handle.write(f"localparam bit CAPTURE_TRST_N = {levels['jtag_trst_n']};\n")
        handle.write(f"localparam bit CAPTURE_TCK = {levels['jtag_tck']};\n")
        handle.write(f"localparam int TARGET_CAPACITY = {scan_patterns.CAPACITY};\n")
        handle.write(f"localparam int INPUT_BITS = {scan_patterns.INPUT_BITS};\n")
        for name, path in zip(("LOAD_FILE", "INPUT_FILE", "GATE_FILE", "CLOCK_FILE"), loads):
            handle.write(f"localparam string {name} = \"{path}\";\n")
    netlist_sim.settle(os.path.join(build, "capture_settings.svh"))

    # The gate is expected to pass when its enable or scan_en is high, so a
    # gate whose SE pin is wired elsewhere shows as a wrong capture.
    with open(os.path.join(build, "capture_cells.svh.next"), "w") as handle:
        handle.write("wire [CELLS-1:0] cell_d;\n")
        handle.write("wire [CELLS-1:0] cell_clk;\n")
        handle.write("wire [GATES:0] gate_enable;\n")
        handle.write("assign gate_enable[0] = 1'b1;\n")
        for number, flop in enumerate(flops):
            handle.write(f"assign cell_d[{number}] = dut.\\{flop['cell']} .D;\n")
            handle.write(f"assign cell_clk[{number}] = dut.\\{flop['cell']} .CLK;\n")
        for number, gate in enumerate(gates, 1):
            handle.write(f"assign gate_enable[{number}] = dut.\\{gate} .ENA | scan_en;\n")
    netlist_sim.settle(os.path.join(build, "capture_cells.svh"))


# ============================================================================
# Simulation
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload random and targeted patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed or routed database")
    parser.add_argument("--view", required=True, help="scan view of the same database, for the chains and the pin values")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns, the free inputs and the start state")
    parser.add_argument("--core-patterns", type=int, default=4, help="random patterns captured with a core_clk pulse")
    parser.add_argument("--reg-patterns", type=int, default=2, help="random patterns captured with a reg_clk pulse")
    parser.add_argument("--targeted", action=argparse.BooleanOptionalAction, default=True,
                        help="add the patterns that open and close every clock gate")
    parser.add_argument("--tie-se", metavar="INSTANCE", help="simulate a copy of the netlist with this instance's SE pin tied to 1")
    arguments = parser.parse_args()

    models = netlist_sim.model_files()
    problem = netlist_sim.missing_input([arguments.netlist, arguments.view, BENCH] + models)
    if problem:
        return fail(problem)
    if arguments.core_patterns < 0 or arguments.reg_patterns < 0:
        return fail("a negative pattern count")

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
    # The simulator skips a build only for the same command, so paths are absolute.
    netlist = os.path.abspath(arguments.netlist)
    if arguments.tie_se:
        netlist = os.path.join(build, "tampered.v")
        problem = scan_clocks.tie_scan_enable(arguments.netlist, arguments.tie_se, netlist, 1)
        if problem:
            return fail(problem)
        print(f"scan capture: SE of {arguments.tie_se} tied to 1 in {netlist}")

    # Clock of every flop
    directions, design = scan_clocks.read_design(netlist)
    if design is None:
        return fail("no LEF files")
    flops = [flop for index in range(check_scan.CHAINS) for flop in chains[index]["flops"]]
    clocks, gates, faults = scan_clocks.trace_clocks(design, directions, flops)
    if faults:
        return fail(f"{len(faults)} flop clocks cannot be traced to a pulsed port: " + "; ".join(faults[:4]))
    counts = {port: sum(clock == port for clock, _ in clocks) for port in PULSED}
    gated = sum(gate is not None for _, gate in clocks)
    print(f"scan capture: {counts['core_clk']} flops on core_clk, {counts['reg_clk']} on reg_clk, "
          f"{gated} of them behind {len(gates)} clock gates")

    # Targeted loads: each gate open once and closed once at a pulse of its
    # own clock, several gates to a pattern
    targeted, missed = [], []
    if arguments.targeted:
        fixed = {port: levels[port] for port in ("scan_mode", "scan_en", "jtag_trst_n", "jtag_tck")}
        fixed.update({port: 0 for port in PULSED})
        try:
            functions = scan_patterns.read_functions(netlist_sim.cell_libraries())
            targeted, missed, size = scan_patterns.plan(design, functions, flops, clocks, gates, fixed, build)
        except RuntimeError as error:
            return fail(f"the gate patterns cannot be planned: {error}")
        print(f"scan capture: {len(targeted)} targeted patterns for {len(gates)} clock gates, from enable cones of "
              f"{size['gates']} gates over {size['states']} flops and {size['inputs']} ports "
              f"({size['unknown']} nets that no load sets)")
        for gate, is_open in missed:
            print(f"scan capture: no load {'opens' if is_open else 'closes'} {gate}")
        if len(targeted) > scan_patterns.CAPACITY:
            return fail(f"{len(targeted)} targeted patterns, more than the testbench holds ({scan_patterns.CAPACITY})")
    loads = scan_patterns.write_loads(build, chains, gates, targeted, arguments.seed)
    patterns = arguments.core_patterns + arguments.reg_patterns + len(targeted)
    if patterns == 0:
        return fail("no patterns to run")
    write_capture_settings(build, flops, clocks, gates, levels, periods, loads)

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
    plusargs = [f"+core_patterns={arguments.core_patterns}", f"+reg_patterns={arguments.reg_patterns}",
                f"+targeted={len(targeted)}"]
    status, text = netlist_sim.simulate("scan_capture_tb", build, arguments.seed, plusargs, log)
    shown = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL", "SCAN", "%Error")) or "%Fatal" in line]
    print("".join(line + "\n" for line in shown), end="")
    passed = sum(line.startswith("PASS pattern") for line in text.splitlines())
    if status != 0 or "SCAN CAPTURE PASS" not in text or "FAIL" in text:
        return fail(f"see {log}")
    if passed != patterns:
        return fail(f"{passed} patterns passed of {patterns}; see {log}")
    if missed:
        return fail(f"{len(missed)} gate states cannot be set by any load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
