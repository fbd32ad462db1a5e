#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py    Build and run the memory BIST simulation
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import sys
import time

import netlist_sim

TOP = "bist_netlist_tb"
BENCH = os.path.join(netlist_sim.ROOT, "tests", "bist", "bist_netlist_tb.sv")
CYCLE_LIMIT = 30000
FIGURE = re.compile(r"^FIGURE bist_netlist_cycles (\d+)$", re.MULTILINE)
TCK_FIGURE = re.compile(r"^FIGURE bist_netlist_tck_cycles (\d+)$", re.MULTILINE)
STATUS = re.compile(r"^BIST NETLIST step status_read: .* TDO ([0-9a-f]+)$", re.MULTILINE)
REPORTED = re.compile(r"^(PASS|FAIL|FIGURE|BIST)|%(Error|Fatal)")

# Macro instances in fail-map order
MACROS = ([(f"u_lane{lane}.u_deriv.u_macro", "fakeram7_128x64") for lane in range(4)]
          + [(f"u_lane{lane}.u_accum.u_macro", "fakeregfile_128x64") for lane in range(4)]
          + [(f"u_stats.gen_bank[{bank}].u_bank.u_macro", "fakeram7_256x32") for bank in range(16)]
          + [(f"u_taps.u_table{table}.u_macro", "fakeregfile_128x64") for table in range(2)])
SHAPES = {"fakeram7_128x64": (128, 64), "fakeram7_256x32": (256, 32), "fakeregfile_128x64": (128, 64)}
INSTANCE = re.compile(r"^\s*(" + "|".join(SHAPES) + r")\s+\\?(\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"FAIL bist netlist: {message}")
    return 1


# A macro is given by its fail-map index or its instance name.
def macro_index(text):
    if text.isdigit():
        return int(text)
    names = [name for name, _ in MACROS]
    return names.index(text) if text in names else -1


def netlist_macros(netlist):
    with open(netlist) as handle:
        return {name: model for model, name in INSTANCE.findall(handle.read())}


# A netlist instance name with dots or brackets is an escaped identifier,
# which ends at the next space.
def reference(name):
    return f"dut.\\{name} "


def write_macro_include(path):
    lines = [f"localparam string MACRO_NAMES [MACROS] = '{{{', '.join(chr(34) + name + chr(34) for name, _ in MACROS)}}};",
             f"localparam int MACRO_WORDS [MACROS] = '{{{', '.join(str(SHAPES[model][0]) for _, model in MACROS)}}};",
             f"localparam int MACRO_BITS [MACROS] = '{{{', '.join(str(SHAPES[model][1]) for _, model in MACROS)}}};",
             ""]

    # Reads and writes of ones
    for index, (name, model) in enumerate(MACROS):
        macro = reference(name)
        if model.startswith("fakeregfile"):
            lines += [f"always @(posedge {macro}.wclk) begin",
                      f"  if (counting && {macro}.wen_in && (&{macro}.wdata_in)) begin",
                      f"    one_writes[{index}]++;",
                      "  end",
                      "end",
                      "",
                      f"always @(posedge {macro}.rclk) begin",
                      f"  if (counting && {macro}.ren_in) begin",
                      f"    reads[{index}]++;",
                      "  end",
                      "end",
                      ""]
        else:
            lines += [f"always @(posedge {macro}.clk) begin",
                      f"  if (counting && {macro}.ce_in && {macro}.we_in && (&{macro}.wd_in)) begin",
                      f"    one_writes[{index}]++;",
                      "  end",
                      f"  if (counting && {macro}.ce_in && !{macro}.we_in) begin",
                      f"    reads[{index}]++;",
                      "  end",
                      "end",
                      ""]

    # Stuck cell. Nonblocking, because the model writes its storage so.
    lines += ["always @(negedge core_clk) begin",
              "  if (stuck_enabled) begin",
              "    case (stuck_macro)"]
    for index, (name, _) in enumerate(MACROS):
        lines.append(f"      {index}: {reference(name)}.memory[stuck_address][stuck_bit] <= 1'(stuck_value);")
    lines += ["      default: begin",
              "      end",
              "    endcase",
              "  end",
              "end",
              ""]

    # Nonzero words
    lines += ["function automatic int nonzero_words(input int macro);",
              "  int count;",
              "  count = 0;",
              "  case (macro)"]
    for index, (name, model) in enumerate(MACROS):
        lines += [f"    {index}: begin",
                  f"      for (int address = 0; address < {SHAPES[model][0]}; address++) begin",
                  f"        if ({reference(name)}.memory[address] != '0) begin",
                  "          count++;",
                  "        end",
                  "      end",
                  "    end"]
    lines += ["    default: begin",
              "    end",
              "  endcase",
              "  return count;",
              "endfunction"]

    with open(path, "w") as handle:
        handle.write("".join("  " + line + "\n" if line else "\n" for line in lines))


# The build is redone only when a source or the command changes.
def build_digest(command, sources):
    digest = hashlib.sha256("\0".join(command).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


# A stuck cell is (macro, word, bit, value). With "all", each macro gets
# one, at a word and bit that move from macro to macro, stuck at 1 and at 0
# in turn.
def stuck_cells(words):
    if words == ["all"]:
        cells = []
        for macro, (_, model) in enumerate(MACROS):
            size, width = SHAPES[model]
            cells.append((macro, (37 + 13 * macro) % size, (5 * macro + 2) % width, 1 - macro % 2))
        return cells, None
    if len(words) != 4:
        return None, f"a stuck cell is MACRO WORD BIT VALUE or all, not {' '.join(words)}"
    macro = macro_index(words[0])
    if not 0 <= macro < len(MACROS):
        return None, f"there is no macro {words[0]} among the {len(MACROS)} of the fail map"
    try:
        word, bit, value = (int(field) for field in words[1:])
    except ValueError:
        return None, f"the stuck cell's word, bit and value must be numbers, not {words[1:]}"
    size, width = SHAPES[MACROS[macro][1]]
    if not (0 <= word < size and 0 <= bit < width and value in (0, 1)):
        return None, f"{MACROS[macro][0]} has {size} words of {width} bits, and a bit is 0 or 1"
    return [(macro, word, bit, value)], None


def simulate(build, seed, cell, timeout):
    if cell is None:
        plusargs = []
        log = os.path.join(build, "bist_netlist.log")
    else:
        macro, word, bit, value = cell
        plusargs = [f"+stuck_macro={macro}", f"+stuck_address={word}", f"+stuck_bit={bit}", f"+stuck_value={value}"]
        log = os.path.join(build, f"bist_netlist_stuck{macro}.log")
    status, text = netlist_sim.simulate(TOP, build, seed, plusargs, log, timeout=timeout)
    return status, text, log


def passed(status, text):
    return status == 0 and f"BIST NETLIST PASS: {len(MACROS)} macros" in text.splitlines()


def report_lines(text):
    return "".join(line + "\n" for line in text.splitlines() if REPORTED.search(line))


def main():
    parser = argparse.ArgumentParser(description="Run March C- through the TAP on a netlist and check its status.")
    parser.add_argument("--netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--build", required=True, help="folder for the models, the simulator's build and the logs")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs, and simulations at once with all stuck cells")
    parser.add_argument("--seed", type=int, default=1, help="seed of the start state")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds allowed for the simulator's build")
    parser.add_argument("--run-timeout", type=int, default=300, help="seconds allowed for the simulation")
    parser.add_argument("--stuck-cell", nargs="+", metavar="CELL",
                        help="MACRO WORD BIT VALUE: hold one bit of a macro's storage at a value (macro by fail-map "
                             "index or instance name), and expect that macro's fail bit alone; all: one run for "
                             "each macro")
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)

    cells = [None]
    if arguments.stuck_cell:
        cells, problem = stuck_cells(arguments.stuck_cell)
        if problem:
            return fail(problem)

    models = netlist_sim.model_files()
    problem = netlist_sim.missing_input([arguments.netlist, BENCH] + models)
    if problem:
        return fail(problem)

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Macros of the netlist
    found = netlist_macros(arguments.netlist)
    expected = dict(MACROS)
    wrong = sorted(name for name in expected if found.get(name) != expected[name])
    extra = sorted(name for name in found if name not in expected)
    if wrong or extra:
        return fail(f"the netlist's macros differ from the fail map: missing or of another kind {wrong}, unknown {extra}")
    write_macro_include(os.path.join(build, "bist_macros.svh"))

    # Cell models
    cells_file = netlist_sim.write_cell_models(build)
    if cells_file is None:
        return fail("the cell models could not be written")

    # Build
    sources = [cells_file] + models + [arguments.netlist, BENCH]
    command = netlist_sim.verilator_command(TOP, build, arguments.threads, sources)
    digest = build_digest(command, sources + [os.path.join(build, "bist_macros.svh")])
    stamp = os.path.join(build, "build.sha256")
    binary = os.path.join(build, "obj", f"V{TOP}")
    current = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if current == digest and os.path.exists(binary):
        print(f"bist netlist: the build of {os.path.basename(arguments.netlist)} is up to date")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        log = os.path.join(build, "verilator.log")
        print(f"bist netlist: building {os.path.basename(arguments.netlist)} with {len(MACROS)} macros")
        begin = time.monotonic()
        status = netlist_sim.run(command, log, timeout=arguments.build_timeout)
        if status != 0:
            netlist_sim.tail(log)
            if status == netlist_sim.TIMED_OUT:
                return fail(f"the build ran past {arguments.build_timeout} s")
            return fail("the simulator could not build the netlist")
        print(f"bist netlist: built in {time.monotonic() - begin:.0f} s")
        with open(stamp, "w") as handle:
            handle.write(digest + "\n")

    # Run without a fault
    if cells == [None]:
        begin = time.monotonic()
        status, text, log = simulate(build, arguments.seed, None, arguments.run_timeout)
        print(f"bist netlist: simulated in {time.monotonic() - begin:.1f} s")
        print(report_lines(text), end="")
        if status == netlist_sim.TIMED_OUT:
            return fail(f"the simulation ran past {arguments.run_timeout} s, see {log}")
        if not passed(status, text):
            return fail(f"see {log}")

        # The bench holds the count to the limit as well. It is read again
        # here, so that a run that printed no count cannot pass.
        counts = FIGURE.findall(text)
        tck_counts = TCK_FIGURE.findall(text)
        if len(counts) != 1 or len(tck_counts) != 1:
            return fail(f"the log holds {len(counts)} bist_netlist_cycles and {len(tck_counts)} "
                        f"bist_netlist_tck_cycles lines, expected one of each, see {log}")
        if int(counts[0]) > CYCLE_LIMIT:
            return fail(f"bist_netlist_cycles {counts[0]} exceeds {CYCLE_LIMIT}")
        print(f"PASS bist netlist: {len(MACROS)} macros, {counts[0]} core cycles, {tck_counts[0]} test clock cycles")
        return 0

    # Runs with a stuck cell, each of which must see its macro's fail bit alone
    failures = 0
    begin = time.monotonic()
    workers = max(1, min(arguments.threads, len(cells)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        runs = [pool.submit(simulate, build, arguments.seed, cell, arguments.run_timeout) for cell in cells]
        for cell, run in zip(cells, runs):
            macro, word, bit, value = cell
            status, text, log = run.result()
            where = f"{MACROS[macro][0]} word {word} bit {bit} stuck at {value}"
            reads = STATUS.findall(text)
            if passed(status, text) and len(reads) == 1:
                print(f"PASS bist netlist stuck cell: {where}, MBIST_STATUS {int(reads[0], 16):07x}, "
                      f"fail bit {2 + macro} alone")
            else:
                failures += 1
                print(report_lines(text), end="")
                reason = f"ran past {arguments.run_timeout} s" if status == netlist_sim.TIMED_OUT else "failed"
                print(f"FAIL bist netlist stuck cell: {where} {reason}, see {log}")
    print(f"bist netlist: {len(cells)} stuck-cell runs in {time.monotonic() - begin:.0f} s, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
