# ============================================================================
# scan_clocks.py    Clock and clock gate of every scan flop
# ============================================================================

import glob
import os
import re

import check_scan
import netlist_sim
import scan_view

PULSED = ("core_clk", "reg_clk")


def read_design(netlist):
    """Pin directions of the kit's cells and the netlist, or None when the LEF files are missing."""
    lefs = sorted(glob.glob(os.path.join(netlist_sim.flow_home(), "platforms/asap7/lef/*.lef")))
    if not lefs:
        return None, None
    directions = check_scan.read_lefs(lefs)
    return directions, scan_view.read_netlist(netlist, directions)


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


def trace_clocks(design, directions, flops):
    """Pulsed clock and gate of every flop in view order, the gates used, and the faults found."""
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


def tie_scan_enable(netlist, instance, output, level):
    """Copy the netlist with the SE pin of one instance tied to a level."""
    with open(netlist) as handle:
        text = handle.read()
    head = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(", text)
    if head is None:
        return f"{instance} is not in {netlist}"
    tail = text.index(";", head.end())
    body, count = re.subn(r"\.SE\s*\([^()]*\)", f".SE(1'b{level})", text[head.end():tail])
    if count != 1:
        return f"{instance} has {count} SE pins"
    with open(output, "w") as handle:
        handle.write(text[:head.end()] + body + text[tail:])
    return None
