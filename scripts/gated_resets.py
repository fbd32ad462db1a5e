#!/usr/bin/env python3
# ============================================================================
# gated_resets.py    Reset flops behind each clock gate, from the RTL
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESETS = ("core_rst_n", "reg_rst_n", "jtag_trst_n")
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
RESET_TYPES = {"$sdff", "$sdffe", "$sdffce"}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"FAIL gated resets: {message}")
    return 1


# ============================================================================
# Elaboration
# ============================================================================

def source_files(root, lists):
    files = []
    for name in lists:
        with open(os.path.join(root, name)) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if line:
                    files.append(line)
    return files


def model_modules(root, models):
    names = []
    for path in models:
        with open(os.path.join(root, path)) as handle:
            names += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    return names


# Every register is still named after its variable right after the process
# pass, so the flops are listed there, before the reset pass renames them.
def elaborate(root, build, top, sources, blackboxes):
    script = os.path.join(build, "gated_resets.ys")
    design = os.path.join(build, "gated_resets.json")
    registers = os.path.join(build, "gated_resets_registers.txt")
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    kinds = " ".join(f"t:{kind}" for kind in sorted(FLOP_TYPES))
    with open(script, "w") as handle:
        handle.write(f"read_slang --ignore-assertions --ignore-initial {options} --top {top} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write("memory\n")
        handle.write(f"tee -q -o {registers} select -list {kinds}\n")
        handle.write("opt_expr\n")
        handle.write("opt_clean\n")
        handle.write("opt_dff\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {design}\n")
    log = os.path.join(build, "gated_resets.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-s", script], cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        return None, None
    names = set()
    with open(registers) as handle:
        for line in handle:
            cell = line.strip().split("/", 1)[-1]
            driver = re.match(r"^\$driver\$(.+)$", cell)
            memory = re.match(r"^\$memory\\(.+)\$\d+$", cell)
            if driver:
                names.add(driver.group(1))
            elif memory:
                names.add(memory.group(1))
    with open(design) as handle:
        return json.load(handle)["modules"][top], names


# ============================================================================
# Netlist queries
# ============================================================================

class Design:
    def __init__(self, module, registers):
        self.cells = module["cells"]
        self.inputs = {}
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                for bit in data["bits"]:
                    self.inputs[bit] = port
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = (name, pin)

        # A register written in slices is named with each slice, and an
        # array element keeps its index, so a name is cut back to the
        # nearest variable that the design holds.
        variables = set()
        for name in registers:
            while name not in module["netnames"] and re.search(r"\[[^\[\]]*\]$", name):
                name = re.sub(r"\[[^\[\]]*\]$", "", name)
            variables.add(name)

        # Register variable and index of each flop output bit
        self.places = {}
        for name, net in module["netnames"].items():
            if net["hide_name"] or name not in variables:
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                self.places[bit] = (name, index, len(net["bits"]), offset)

    def is_flop(self, name):
        return self.cells[name]["type"] in FLOP_TYPES

    # A synchronizer stage is a flop without reset or enable whose D comes
    # straight from a port or another flop; the trace passes through it.
    def is_stage(self, name):
        cell = self.cells[name]
        if cell["type"] != "$dff":
            return False
        for bit in cell["connections"]["D"]:
            if bit in self.inputs:
                continue
            driver = self.drivers.get(bit)
            if driver is None or not self.is_flop(driver[0]):
                return False
        return True

    def reset_ports(self, bits):
        """Input ports that reach these bits through logic and synchronizer stages."""
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set(stack)
        while stack:
            bit = stack.pop()
            if bit in self.inputs:
                found.add(self.inputs[bit])
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            cell = self.cells[driver[0]]
            if not cell["type"].startswith("$") or cell["type"] == "$mem_v2":
                continue
            if self.is_flop(driver[0]):
                if not self.is_stage(driver[0]):
                    continue
                pins = ["D"]
            else:
                pins = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
            for pin in pins:
                for source in cell["connections"][pin]:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        stack.append(source)
        return found


# ============================================================================
# Banks
# ============================================================================

def gated_banks(design):
    """Per clock gate: its clock port, its flop count and its reset registers by reset port."""
    gates = {}
    for name, cell in design.cells.items():
        if cell["type"] == CLOCK_GATE:
            clock = design.inputs.get(cell["connections"]["CLK"][0])
            gates[cell["connections"]["GCLK"][0]] = {"cell": name, "clock": clock, "flops": 0,
                                                     "cleared": 0, "registers": {}}
    faults = []
    for name, cell in design.cells.items():
        if cell["type"] == "$mem_v2":
            width = int(cell["parameters"]["WIDTH"], 2)
            for clock in cell["connections"]["WR_CLK"]:
                if clock in gates:
                    gates[clock]["flops"] += width
            continue
        if not design.is_flop(name) or "CLK" not in cell["connections"]:
            continue
        gate = gates.get(cell["connections"]["CLK"][0])
        if gate is None:
            continue
        width = len(cell["connections"]["Q"])
        gate["flops"] += width
        if cell["type"] not in RESET_TYPES:
            continue
        ports = sorted(design.reset_ports(cell["connections"]["SRST"]) & set(RESETS))
        if not ports:
            gate["cleared"] += width
            continue
        level = cell["parameters"]["SRST_VALUE"][::-1]
        for bit, value in zip(cell["connections"]["Q"], level):
            place = design.places.get(bit)
            if place is None:
                faults.append(f"flop {name} has an output bit that names no register")
                break
            register, index, size, offset = place
            for port in ports:
                entry = gate["registers"].setdefault(port, {}).setdefault(register, {"size": size, "value": 0, "mask": 0})
                if value in "01":
                    entry["mask"] |= 1 << index
                    entry["value"] |= int(value) << index
    # Gates of the macro clocks drive no flop
    banks = [gate for gate in gates.values() if gate["flops"]]
    for gate in banks:
        gate["name"] = re.sub(r"\.u_icg$", "", gate["cell"])
    return sorted(banks, key=lambda gate: gate["name"]), faults


# ============================================================================
# Outputs
# ============================================================================

def hierarchical(register):
    return "dut." + register


def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_bench_include(path, banks, sources):
    """Groups of one gate and one reset port, with tasks that make them unknown and check them."""
    groups = [(gate, port) for gate in banks for port in RESETS if gate["registers"].get(port)]
    lines = [f"// Written by scripts/gated_resets.py from {', '.join(sources)}; not edited by hand.", ""]
    lines.append(f"localparam int    GATES = {len(banks)};")
    lines.append(f"localparam string GATE_NAME [GATES] = {sv_list(chr(34) + gate['name'] + chr(34) for gate in banks)};")
    lines.append(f"localparam string GATE_CLOCK [GATES] = {sv_list(chr(34) + str(gate['clock']) + chr(34) for gate in banks)};")
    lines.append(f"localparam int    GATE_FLOPS [GATES] = {sv_list(str(gate['flops']) for gate in banks)};")
    lines.append(f"localparam int    GROUPS = {len(groups)};")
    lines.append(f"localparam int    GROUP_GATE [GROUPS] = {sv_list(str(banks.index(gate)) for gate, _ in groups)};")
    lines.append(f"localparam int    GROUP_RESET [GROUPS] = {sv_list(str(RESETS.index(port)) for _, port in groups)};")
    counts = [sum(bin(entry['mask']).count('1') for entry in gate["registers"][port].values()) for gate, port in groups]
    lines.append(f"localparam int    GROUP_FLOPS [GROUPS] = {sv_list(str(count) for count in counts)};")
    lines.append("")
    lines.append("wire [GATES-1:0] gate_clock;")
    for number, gate in enumerate(banks):
        lines.append(f"assign gate_clock[{number}] = {hierarchical(gate['cell'])}.GCLK;")
    lines.append("")

    # Forced and released in one step, so each variable keeps X until its
    # next edge
    lines.append("task automatic unknown_group(int group);")
    lines.append("  case (group)")
    for number, (gate, port) in enumerate(groups):
        registers = sorted(gate["registers"][port])
        lines.append(f"    {number}: begin")
        for register in registers:
            lines.append(f"      force {hierarchical(register)} = type({hierarchical(register)})'('x);")
        for register in registers:
            lines.append(f"      release {hierarchical(register)};")
        lines.append("    end")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    # Flops that are unknown or off their reset value
    lines.append("function automatic int wrong_group(int group, output string first);")
    lines.append("  int wrong = 0;")
    lines.append("  int bits;")
    lines.append("  first = \"\";")
    lines.append("  case (group)")
    for number, (gate, port) in enumerate(groups):
        lines.append(f"    {number}: begin")
        for register, entry in sorted(gate["registers"][port].items()):
            size = entry["size"]
            lines.append(f"      bits = $countbits(({hierarchical(register)} ^ {size}'h{entry['value']:x}) & {size}'h{entry['mask']:x}, '1, 'x);")
            lines.append(f"      if (bits != 0 && first == \"\") first = \"{register}\";")
            lines.append("      wrong += bits;")
        lines.append("    end")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("  return wrong;")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_listing(path, banks, sources):
    lines = [f"# Written by scripts/gated_resets.py from {', '.join(sources)}",
             "# gate clock flops cleared_by_logic then, per reset port, reset flops and registers"]
    for gate in banks:
        words = [gate["name"], str(gate["clock"]), str(gate["flops"]), str(gate["cleared"])]
        for port in RESETS:
            registers = gate["registers"].get(port, {})
            flops = sum(bin(entry["mask"]).count("1") for entry in registers.values())
            words.append(f"{port}={flops}")
        lines.append(" ".join(words))
        for port in RESETS:
            for register, entry in sorted(gate["registers"].get(port, {}).items()):
                lines.append(f"  {port} {register} {entry['size']}'h{entry['value']:x} mask {entry['size']}'h{entry['mask']:x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the flops with a reset behind each clock gate of the RTL.")
    parser.add_argument("--root", default=ROOT, help="tree whose RTL and models are read")
    parser.add_argument("--top", default="urtite_mnt")
    parser.add_argument("--rtl", default="rtl/files.f", help="file list of the RTL, relative to the root")
    parser.add_argument("--models", nargs="+", default=["models/icg_cell.sv", "models/files.f"],
                        help="cell and macro models, read as black boxes")
    parser.add_argument("--build", required=True, help="folder for the elaborated design and logs")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the reset bench")
    parser.add_argument("--listing", required=True, help="plain listing of the banks")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Sources
    models = []
    for name in arguments.models:
        models += source_files(root, [name]) if name.endswith(".f") else [name]
    sources = models + source_files(root, [arguments.rtl])
    missing = [path for path in sources if not os.path.exists(os.path.join(root, path))]
    if missing:
        return fail(f"{missing[0]} does not exist under {root}")

    module, registers = elaborate(root, build, arguments.top, sources, model_modules(root, models))
    if module is None:
        return fail(f"the RTL could not be elaborated; see {build}/gated_resets.log")

    design = Design(module, registers)
    banks, faults = gated_banks(design)
    if faults:
        return fail("; ".join(faults[:4]))
    if not any(gate["registers"] for gate in banks):
        return fail("no clock gate drives a flop with a reset")

    write_bench_include(arguments.include, banks, [arguments.rtl])
    write_listing(arguments.listing, banks, [arguments.rtl])

    print(f"gated resets: {len(banks)} clock gates drive {sum(gate['flops'] for gate in banks)} flops")
    for port in RESETS:
        reset = [gate for gate in banks if gate["registers"].get(port)]
        flops = sum(bin(entry["mask"]).count("1") for gate in reset for entry in gate["registers"][port].values())
        print(f"gated resets: {port} resets {flops} gated flops behind {len(reset)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
