#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Build and run the scan shift simulation
# ============================================================================

import argparse
import glob
import os
import shutil
import subprocess
import sys

import check_scan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")


def fail(message):
    print(f"FAIL scan shift: {message}")
    return 1


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, count=30):
    with open(log) as handle:
        print("".join(handle.readlines()[-count:]), end="")


def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed or routed database")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the same database, for the expected chains")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern and start state")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = sorted(path for group in CELL_GROUPS for threshold in THRESHOLDS
                       for path in glob.glob(os.path.join(flow_home, f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{threshold}_SS_*")))
    lefs = arguments.lef or sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
    models = [os.path.join(ROOT, "models", "icg_cell.sv")]
    with open(os.path.join(ROOT, "models", "files.f")) as handle:
        models += [os.path.join(ROOT, line.strip()) for line in handle if line.strip() and not line.startswith("//")]

    for path in [arguments.netlist, arguments.design, BENCH] + models:
        if not os.path.exists(path):
            return fail(f"{path} does not exist")
    if len(libraries) != len(CELL_GROUPS) * len(THRESHOLDS) or not lefs:
        return fail(f"the ASAP7 Liberty or LEF files are missing under {flow_home}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not installed")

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

    # Cell models from Liberty. The clock gate's Liberty has no function, so
    # the project's own model of it is used.
    cells = os.path.join(build, "cells.v")
    script = os.path.join(build, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    log = os.path.join(build, "cells.log")
    if run(["yosys", "-q", "-s", script], log, cwd=build) != 0 or not os.path.exists(cells):
        tail(log)
        return fail("the cell models could not be written")

    # Build
    objects = os.path.join(build, "obj")
    log = os.path.join(build, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "--top-module", "scan_shift_tb", "--Mdir", objects,
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               f"+incdir+{build}", cells] + models + [arguments.netlist, BENCH]
    print(f"scan shift: building {os.path.basename(arguments.netlist)} with {max(lengths)} flops on the longest chain")
    if run(command, log) != 0:
        tail(log)
        return fail("the simulator could not build the netlist")

    # Run
    log = os.path.join(build, "scan_shift.log")
    status = run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{arguments.seed}"], log)
    with open(log) as handle:
        text = handle.read()
    print("".join(line + "\n" for line in text.splitlines() if line.startswith(("PASS", "FAIL", "SCAN", "%Error", "%Fatal"))), end="")
    if status != 0 or "SCAN SHIFT PASS" not in text:
        return fail(f"see {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
