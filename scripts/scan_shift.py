#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Build and run the scan shift simulation
# ============================================================================

import argparse
import os
import sys

import check_scan
import netlist_sim
import scan_clocks

BENCH = os.path.join(netlist_sim.ROOT, "tests", "scan", "scan_shift_tb.sv")

# The testbench drives these ports from the view's setup and shift records,
# and every other input at random.
SETUP_PORTS = {"scan_mode", "jtag_trst_n", "jtag_tck"}
SHIFT_PORTS = {"scan_mode", "scan_en", "jtag_trst_n", "jtag_tck", "core_clk", "reg_clk"}


def fail(message):
    print(f"FAIL scan shift: {message}")
    return 1


# ============================================================================
# View
# ============================================================================

def read_view(path):
    """Chains and pin settings of a scan view, or a list of the faults found in it."""
    chains = {}
    pins = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "pin":
                    pins.setdefault(words[1], {})[words[2]] = words[3:]
                elif words[0] == "chain":
                    index = int(words[1])
                    chains[index] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                                     "lockups": int(words[5]), "inverted": int(words[6]), "flops": [], "latches": []}
                elif words[0] == "flop":
                    chains[int(words[1])]["flops"].append({"position": int(words[2]), "clock": words[3],
                                                           "load": int(words[4]), "unload": int(words[5]),
                                                           "cell": words[9]})
                elif words[0] == "lockup":
                    chains[int(words[1])]["latches"].append({"after": int(words[2]), "cell": words[7]})
            except (IndexError, KeyError, ValueError):
                faults.append(f"line {number} cannot be read: {line.strip()}")

    for index in range(check_scan.CHAINS):
        chain = chains.get(index)
        if chain is None:
            faults.append(f"chain {index} is missing")
            continue
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            faults.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if [flop["position"] for flop in chain["flops"]] != list(range(chain["length"])):
            faults.append(f"chain {index} has length {chain['length']} and {len(chain['flops'])} flops "
                          "that are not numbered 0 on")
        if len(chain["latches"]) != chain["lockups"]:
            faults.append(f"chain {index} has {chain['lockups']} lockups and {len(chain['latches'])} lockup records")
        split = [flop["position"] for flop in chain["flops"] if flop["load"] ^ flop["unload"] != chain["inverted"]]
        if split:
            faults.append(f"chain {index}: load and unload do not give the chain's polarity at position {split[0]}")
    extra = set(chains) - set(range(check_scan.CHAINS))
    if extra:
        faults.append(f"chains {sorted(extra)} are not in the block")

    for mode, ports in (("setup", SETUP_PORTS), ("shift", SHIFT_PORTS)):
        if set(pins.get(mode, {})) != ports:
            faults.append(f"the {mode} pins are {sorted(pins.get(mode, {}))}, the testbench drives {sorted(ports)}")
    return chains, pins, faults


def level(words):
    if words not in (["0"], ["1"]):
        raise ValueError(" ".join(words))
    return int(words[0])


def write_settings(build, chains, pins):
    """The testbench's parameters and the probes on every flop, from the view."""
    lengths = [chains[index]["length"] for index in range(check_scan.CHAINS)]
    flops = [flop for index in range(check_scan.CHAINS) for flop in chains[index]["flops"]]
    firsts = [sum(lengths[:index]) for index in range(check_scan.CHAINS)]

    shift = pins["shift"]
    setup = pins["setup"]
    clocks = {port: shift[port] for port in ("core_clk", "reg_clk")}
    pulses = setup["jtag_tck"]
    if any(words[0] != "clock" or len(words) != 2 for words in clocks.values()) or clocks["core_clk"] != clocks["reg_clk"]:
        raise ValueError(f"shift clocks {clocks}")
    if pulses[0] != "pulse" or len(pulses) != 3:
        raise ValueError(f"setup jtag_tck {' '.join(pulses)}")

    with open(os.path.join(build, "scan_chains.svh.next"), "w") as handle:
        handle.write(f"localparam int CHAINS = {check_scan.CHAINS};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = "
                     f"'{{{', '.join(str(chains[index]['inverted']) for index in range(check_scan.CHAINS))}}};\n")
        handle.write(f"localparam int CELLS = {len(flops)};\n")
        handle.write(f"localparam int FIRST [CHAINS] = '{{{', '.join(str(value) for value in firsts)}}};\n")
        handle.write(f"localparam bit LOAD [CELLS] = {netlist_sim.array_literal([flop['load'] for flop in flops])};\n")
        handle.write(f"localparam real PERIOD = {float(clocks['core_clk'][1]) / 1000.0};\n")
        handle.write(f"localparam bit SETUP_SCAN_MODE = {level(setup['scan_mode'])};\n")
        handle.write(f"localparam bit SETUP_TRST_N = {level(setup['jtag_trst_n'])};\n")
        handle.write(f"localparam int SETUP_PULSES = {int(pulses[1])};\n")
        handle.write(f"localparam real SETUP_PERIOD = {float(pulses[2]) / 1000.0};\n")
        handle.write(f"localparam bit SHIFT_SCAN_MODE = {level(shift['scan_mode'])};\n")
        handle.write(f"localparam bit SHIFT_SCAN_EN = {level(shift['scan_en'])};\n")
        handle.write(f"localparam bit SHIFT_TRST_N = {level(shift['jtag_trst_n'])};\n")
        handle.write(f"localparam bit SHIFT_TCK = {level(shift['jtag_tck'])};\n")
    netlist_sim.settle(os.path.join(build, "scan_chains.svh"))

    # Each flop's QN, in the view's order; the instance names are escaped
    # because the synthesis names hold brackets, dots and dollar signs.
    with open(os.path.join(build, "scan_cells.svh.next"), "w") as handle:
        handle.write("wire [CELLS-1:0] cell_qn;\n")
        for number, flop in enumerate(flops):
            handle.write(f"assign cell_qn[{number}] = dut.\\{flop['cell']} .QN;\n")
    netlist_sim.settle(os.path.join(build, "scan_cells.svh"))
    return max(lengths)


# ============================================================================
# Simulation
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed or routed database")
    parser.add_argument("--view", required=True, help="scan view of the same database, for the expected chains")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern and start state")
    parser.add_argument("--tie-se-low", metavar="GATE", help="simulate a copy of the netlist with this clock gate's SE pin tied to 0")
    arguments = parser.parse_args()

    models = netlist_sim.model_files()
    problem = netlist_sim.missing_input([arguments.netlist, arguments.view, BENCH] + models)
    if problem:
        return fail(problem)

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Expected chains
    chains, pins, faults = read_view(arguments.view)
    if faults:
        return fail(f"the view {arguments.view} does not hold together: " + "; ".join(faults[:4]))
    try:
        longest = write_settings(build, chains, pins)
    except (KeyError, ValueError) as error:
        return fail(f"the view's pin settings cannot be applied: {error}")

    # Netlist under test
    # The simulator skips a build only for the same command, so paths are absolute.
    netlist = os.path.abspath(arguments.netlist)
    if arguments.tie_se_low:
        netlist = os.path.join(build, "tampered.v")
        problem = scan_clocks.tie_scan_enable(arguments.netlist, arguments.tie_se_low, netlist, 0)
        if problem:
            return fail(problem)
        print(f"scan shift: SE of {arguments.tie_se_low} tied to 0 in {netlist}")

    # Gated flops shift only because scan_en opens their gates.
    directions, design = scan_clocks.read_design(netlist)
    if design is None:
        return fail("no LEF files")
    flops = [flop for index in range(check_scan.CHAINS) for flop in chains[index]["flops"]]
    clocks, gates, faults = scan_clocks.trace_clocks(design, directions, flops)
    if faults:
        return fail(f"{len(faults)} flop clocks cannot be traced to a shift clock: " + "; ".join(faults[:4]))
    gated = sum(gate is not None for _, gate in clocks)
    print(f"scan shift: {gated} of {len(flops)} flops shift through {len(gates)} clock gates")

    # Cell models
    cells = netlist_sim.write_cell_models(build)
    if cells is None:
        return fail("the cell models could not be written")

    # Build
    log = os.path.join(build, "verilator.log")
    command = netlist_sim.verilator_command("scan_shift_tb", build, arguments.threads,
                                            [cells] + models + [netlist, BENCH])
    print(f"scan shift: building {os.path.basename(netlist)} with {longest} flops on the longest chain")
    if netlist_sim.run(command, log) != 0:
        netlist_sim.tail(log)
        return fail("the simulator could not build the netlist")

    # Run
    log = os.path.join(build, "scan_shift.log")
    status, text = netlist_sim.simulate("scan_shift_tb", build, arguments.seed, [], log)
    print("".join(line + "\n" for line in text.splitlines() if line.startswith(("PASS", "FAIL", "SCAN", "%Error", "%Fatal"))), end="")
    if status != 0 or "SCAN SHIFT PASS" not in text:
        return fail(f"see {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
