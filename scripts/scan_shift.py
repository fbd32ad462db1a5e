#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Build and run the scan shift simulation
# ============================================================================

import argparse
import glob
import os
import sys

import check_scan
import netlist_sim

BENCH = os.path.join(netlist_sim.ROOT, "tests", "scan", "scan_shift_tb.sv")


def fail(message):
    print(f"FAIL scan shift: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed or routed database")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the same database, for the expected chains")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern and start state")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(netlist_sim.flow_home(), "platforms/asap7/lef/*.lef")))
    models = netlist_sim.model_files()
    problem = netlist_sim.missing_input([arguments.netlist, arguments.design, BENCH] + models)
    if problem is None and not lefs:
        problem = f"the ASAP7 LEF files are missing under {netlist_sim.flow_home()}"
    if problem:
        return fail(problem)

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Expected chains
    directions = check_scan.read_lefs(lefs)
    chains = check_scan.trace_chains(check_scan.read_def(arguments.design, directions), directions)
    broken = [index for index, chain in chains.items() if chain["problem"] or chain["output"] != f"scan_out[{index}]"]
    if broken:
        return fail(f"the DEF shows chains {broken} broken; run check_scan.py on it")
    lengths = [sum(element["kind"] == "flop" for element in chains[index]["elements"]) for index in range(check_scan.CHAINS)]
    inverted = [chains[index]["inversions"] % 2 for index in range(check_scan.CHAINS)]
    with open(os.path.join(build, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {check_scan.CHAINS};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};\n")

    # Cell models
    cells = netlist_sim.write_cell_models(build)
    if cells is None:
        return fail("the cell models could not be written")

    # Build
    log = os.path.join(build, "verilator.log")
    command = netlist_sim.verilator_command("scan_shift_tb", build, arguments.threads,
                                            [cells] + models + [arguments.netlist, BENCH])
    print(f"scan shift: building {os.path.basename(arguments.netlist)} with {max(lengths)} flops on the longest chain")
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
