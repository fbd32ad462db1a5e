#!/usr/bin/env python3
# ============================================================================
# scan_view.py    Scan view of the chains as built
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import sys

import check_scan

DESIGN = "urtite_mnt"
GENERATOR = "scripts/scan_view.py"

# Pins held in each test mode. scan_mode and scan_en are the constraints'
# case analysis and are checked against them. The TAP is not scanned, so it
# is reset in setup and held in reset with jtag_tck low from then on. That
# keeps the BIST run level at 0 and jtag_tdo at 0 while the chains are used.
SETUP = [("scan_mode", "1"), ("jtag_trst_n", "0"), ("jtag_tck", "pulse 4 20000")]
MODES = {
    "shift": [("scan_mode", "1"), ("scan_en", "1"), ("jtag_trst_n", "0"), ("jtag_tck", "0"),
              ("core_clk", "clock 10000"), ("reg_clk", "clock 10000")],
    "capture": [("scan_mode", "1"), ("scan_en", "0"), ("jtag_trst_n", "0"), ("jtag_tck", "0"),
                ("core_clk", "clock 740.7"), ("reg_clk", "clock 10000")],
}
CASE_PORTS = ("scan_mode", "scan_en")

FORMAT = """\
# Records, one a line, fields separated by blanks:
#
#   design   NAME
#   source   def|netlist  FILE  SHA256
#   pin      MODE  PORT  VALUE
#   chain    INDEX  SCAN_IN  SCAN_OUT  LENGTH  LOCKUPS  INVERTED
#   flop     INDEX  POSITION  CLOCK  LOAD  UNLOAD  X  Y  MASTER  INSTANCE
#   lockup   INDEX  AFTER  CLOCK  X  Y  MASTER  INSTANCE
#   end      INDEX
#
# MODE is setup, shift or capture. Setup is applied once before the first
# load. VALUE is 0 or 1, "clock PERIOD" for a free-running clock, or "pulse
# COUNT PERIOD" for that many pulses, with periods in ps. Ports that are not
# listed are free: the chains do not depend on them in shift, and they are
# pattern inputs in capture. In shift core_clk and reg_clk rise together.
# In capture the two clocks are asynchronous and the paths between them
# have no hold check, so a capture cycle pulses one of them, never both.
#
# Flops are listed in shift order. POSITION counts from 0 at the scan input,
# so a bit at SCAN_IN reaches position 0 at a rising edge and position k
# after k more edges. Unloading, SCAN_OUT shows position LENGTH-1 before the
# first shift edge and position LENGTH-1-n after n edges. LOAD is 1 where the
# flop stores the complement of the bit applied at SCAN_IN, and UNLOAD is 1
# where SCAN_OUT shows the complement of the value that the flop stores. The
# stored value is the flop's functional register value. Every flop is an
# SDFH cell with a QN output only, so each flop inverts towards the next
# one. INVERTED is LOAD xor UNLOAD, the same for every flop of a chain.
#
# A lockup latch is open while its clock is low, so it adds no shift cycle.
# AFTER is the position of the flop before it, whose clock it takes. X and Y
# are the lower left corner of the cell in um.
"""


def fail(message):
    print(f"FAIL scan view: {message}")
    return 1


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, directions):
    """The netlist in the form of check_scan.read_def, without locations."""
    with open(path) as handle:
        statements = handle.read().split(";")

    # Output ports fed through assign statements take the net on the right
    aliases = {}
    for statement in statements:
        match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))

    def canonical(name):
        while name in aliases:
            name = aliases[name]
        return name

    design = {"cells": {}, "ports": {}, "drivers": {}, "loads": {}, "pins": {}, "constants": {}}

    def attach(end, net, output):
        net = canonical(net)
        design["pins"][end] = net
        design["loads"].setdefault(net, [])
        if output:
            design["drivers"][net] = end
        else:
            design["loads"][net].append(end)

    for statement in statements:
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "assign"):
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            name = net_name(match.group(3))
            if match.group(1) is None:
                bits = [name]
            else:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                direction = words[0].upper()
                design["ports"][bit] = direction
                attach(("PIN", bit), bit, direction == "INPUT")
            continue

        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, cell, body = match.group(1), net_name(match.group(2)), match.group(3)
        design["cells"][cell] = {"master": master, "location": None}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            level = re.match(r"^1'[bh]([01])$", net)
            if level:
                design["constants"][(cell, pin)] = int(level.group(1))
            if not net or "'" in net:
                continue
            attach((cell, pin), net_name(net), directions.get(master, {}).get(pin) == "OUTPUT")
    return design


# ============================================================================
# Constraints
# ============================================================================

def case_analysis(path):
    """Constants that the constraints set on ports, by mode."""
    values = {}
    mode = None
    with open(path) as handle:
        for line in handle:
            opening = re.match(r"\s*(\w+)\s*\{\s*$", line)
            if opening:
                mode = opening.group(1)
            setting = re.search(r"set_case_analysis\s+(\d)\s+\[get_ports\s+(\w+)\]", line)
            if setting and mode:
                values.setdefault(mode, {})[setting.group(2)] = setting.group(1)
    return values


def check_modes(path):
    found = case_analysis(path)
    problems = []
    for mode, pins in MODES.items():
        for port in CASE_PORTS:
            held = dict(pins).get(port)
            if found.get(mode, {}).get(port) != held:
                problems.append(f"{port} = {held} in {mode}, the constraints give {found.get(mode, {}).get(port)}")
    return problems


# ============================================================================
# View
# ============================================================================

def chain_differences(expected, found):
    """Where the netlist's chains leave those of the DEF."""
    differences = []
    for index in range(check_scan.CHAINS):
        ours = [(element["kind"], element["cell"]) for element in expected[index]["elements"]]
        theirs = [(element["kind"], element["cell"]) for element in found[index]["elements"]]
        if found[index]["problem"] or found[index]["output"] != expected[index]["output"]:
            differences.append(f"chain {index}: {found[index]['problem'] or 'ends on ' + str(found[index]['output'])}")
        elif ours != theirs:
            place = next((step for step, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]), min(len(ours), len(theirs)))
            differences.append(f"chain {index} differs from element {place} on")
        elif expected[index]["inversions"] % 2 != found[index]["inversions"] % 2:
            differences.append(f"chain {index} has another polarity")
    return differences


def write_view(path, chains, design, sources):
    lines = ["# " + "=" * 76,
             f"# {os.path.basename(path)}    Scan chains of {DESIGN} as built",
             "# " + "=" * 76,
             "#",
             f"# Generated by {GENERATOR} from the DEF and the netlist named below.",
             "#",
             FORMAT,
             f"design   {DESIGN}"]
    for kind, source in sources:
        lines.append(f"source   {kind:<8} {source} {digest(source)}")

    lines.append("")
    lines.extend(f"pin      {'setup':<8} {port:<12} {value}" for port, value in SETUP)
    for mode, pins in MODES.items():
        lines.extend(f"pin      {mode:<8} {port:<12} {value}" for port, value in pins)

    for index in range(check_scan.CHAINS):
        chain = chains[index]
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = len(chain["elements"]) - len(flops)
        total = chain["inversions"] % 2
        lines.append("")
        lines.append(f"chain    {index:<3} {f'scan_in[{index}]':<12} {chain['output']:<12} {len(flops):<4} {latches} {total}")
        position = -1
        for element in chain["elements"]:
            x, y = design["cells"][element["cell"]]["location"] or (0.0, 0.0)
            if element["kind"] == "flop":
                position += 1
                load = element["inversions"] % 2
                lines.append(f"flop     {index:<3} {position:<4} {element['clock']:<8} {load} {load ^ total} "
                             f"{x:8.3f} {y:8.3f} {element['master']:<20} {element['cell']}")
            else:
                lines.append(f"lockup   {index:<3} {position:<4} {element['clock']:<8} "
                             f"{x:8.3f} {y:8.3f} {element['master']:<20} {element['cell']}")
        lines.append(f"end      {index}")

    # Written aside first, so that a failed run leaves no partial view
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".next", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".next", path)


def main():
    parser = argparse.ArgumentParser(description="Write the scan view of a placed or routed design.")
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written from the same database")
    parser.add_argument("--sdc", required=True, help="constraints with the case analysis of each mode")
    parser.add_argument("--output", required=True, help="scan view to write")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the ASAP7 platform's")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    if not lefs:
        return fail("no LEF files")
    for path in [arguments.design, arguments.netlist, arguments.sdc] + lefs:
        if not os.path.exists(path):
            return fail(f"{path} does not exist")

    problems = check_modes(arguments.sdc)
    if problems:
        return fail("; ".join(problems))

    # Chains of the DEF
    directions = check_scan.read_lefs(lefs)
    design = check_scan.read_def(arguments.design, directions)
    chains = check_scan.trace_chains(design, directions)
    broken = [f"chain {index}: {chain['problem'] or 'ends on ' + str(chain['output'])}"
              for index, chain in chains.items() if chain["problem"] or chain["output"] != f"scan_out[{index}]"]
    if broken:
        return fail("; ".join(broken[:4]))

    # The same chains in the netlist
    netlist = read_netlist(arguments.netlist, directions)
    differences = chain_differences(chains, check_scan.trace_chains(netlist, directions))
    if differences:
        return fail("the netlist and the DEF disagree: " + "; ".join(differences[:4]))

    write_view(arguments.output, chains, design, [("def", arguments.design), ("netlist", arguments.netlist)])

    lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains.values()]
    lockups = sum(len(chain["elements"]) for chain in chains.values()) - sum(lengths)
    print(f"PASS scan view: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, "
          f"the same in the DEF and the netlist; written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
