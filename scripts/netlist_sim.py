# ============================================================================
# netlist_sim.py    Shared steps of the netlist simulations
# ============================================================================

import filecmp
import glob
import os
import shutil
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
TOOLS = ("yosys", "verilator")


TIMED_OUT = 124


# A command that runs past its time-out is ended with its whole process
# group, because the simulator's build leaves compilers below it.
def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"\nstopped after the time-out of {timeout} s\n")
            return TIMED_OUT


def tail(log, count=30):
    with open(log) as handle:
        print("".join(handle.readlines()[-count:]), end="")


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def cell_libraries():
    return sorted(path for group in CELL_GROUPS for threshold in THRESHOLDS
                  for path in glob.glob(os.path.join(flow_home(), f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{threshold}_SS_*")))


def model_files():
    models = [os.path.join(ROOT, "models", "icg_cell.sv")]
    with open(os.path.join(ROOT, "models", "files.f")) as handle:
        models += [os.path.join(ROOT, line.strip()) for line in handle if line.strip() and not line.startswith("//")]
    return models


def missing_input(paths):
    """Name the first input, library or tool that is missing, or return None."""
    for path in paths:
        if not os.path.exists(path):
            return f"{path} does not exist"
    if len(cell_libraries()) != len(CELL_GROUPS) * len(THRESHOLDS):
        return f"the ASAP7 Liberty files are missing under {flow_home()}"
    for tool in TOOLS:
        if shutil.which(tool) is None:
            return f"{tool} is not installed"
    return None


# A generated input replaces the old one only when its text differs, so that
# the simulator's build, which compares file dates, is skipped when nothing
# changed.
def settle(path):
    fresh = path + ".next"
    if os.path.exists(path) and filecmp.cmp(path, fresh, shallow=False):
        os.remove(fresh)
    else:
        os.replace(fresh, path)


# The simulator limits the tokens on one line, so long lists are wrapped.
def array_literal(values, per_line=64):
    lines = [", ".join(str(value) for value in values[start:start + per_line])
             for start in range(0, len(values), per_line)]
    return "'{" + ",\n  ".join(lines) + "}"


# Cell models from Liberty. The clock gate's Liberty has no function, so the
# project's own model of it is used.
def write_cell_models(build):
    cells = os.path.join(build, "cells.v")
    script = os.path.join(build, "cells.ys")
    with open(script, "w") as handle:
        for library in cell_libraries():
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {cells}.next\n")
    log = os.path.join(build, "cells.log")
    if run(["yosys", "-q", "-s", script], log, cwd=build) != 0 or not os.path.exists(cells + ".next"):
        tail(log)
        return None
    settle(cells)
    return cells


def verilator_command(top, build, threads, sources):
    return ["verilator", "--binary", "--timing", "-j", str(threads),
            "--top-module", top, "--Mdir", os.path.join(build, "obj"),
            "--x-assign", "unique", "--x-initial", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
            f"+incdir+{build}"] + sources


# Every flop and memory word starts from a random value of the seed.
def simulate(top, build, seed, plusargs, log, timeout=None):
    command = [os.path.join(build, "obj", f"V{top}"), "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"] + plusargs
    status = run(command, log, timeout=timeout)
    with open(log) as handle:
        return status, handle.read()
