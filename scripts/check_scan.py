#!/usr/bin/env python3
# ============================================================================
# check_scan.py    Scan chains of a placed or routed DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

CHAINS = 16
SCAN_CLOCKS = ("core_clk", "reg_clk")
CHAIN_CLOCK = "core_clk"
TAP_CLOCK = "jtag_tck"
TAP_PREFIXES = ("u_jtag.", "u_rst_jtag.")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# ============================================================================
# Readers
# ============================================================================

def read_lefs(paths):
    """Direction of every pin of every cell."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and master and words[1:] == [master]:
                    master = None
    return directions


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path, directions):
    """Cells, and for every net its driver and its loads as (cell, pin); a port is ('PIN', name)."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
            cells[match.group(1).replace("\\", "")] = {"master": match.group(2), "location": location}
    ports = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        ports[name] = direction.group(1) if direction else "INPUT"

    drivers = {}
    loads = {}
    pins = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+", 1)[0]
        name = re.match(r"-\s+(\S+)", head).group(1).replace("\\", "")
        net_loads = []
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            cell = cell.replace("\\", "")
            pin = pin.replace("\\", "")
            if cell == "PIN":
                end = ("PIN", pin)
                output = ports.get(pin) == "INPUT"
            else:
                end = (cell, pin)
                master = cells.get(cell, {}).get("master")
                output = directions.get(master, {}).get(pin) == "OUTPUT"
            pins[end] = name
            if output:
                drivers[name] = end
            else:
                net_loads.append(end)
        loads[name] = net_loads
    return {"cells": cells, "ports": ports, "drivers": drivers, "loads": loads, "pins": pins}


# ============================================================================
# Tracing
# ============================================================================

def single_input(design, directions, cell):
    master = design["cells"][cell]["master"]
    names = [pin for pin, way in directions.get(master, {}).items() if way == "INPUT"]
    return names[0] if len(names) == 1 else None


def output_pin(design, directions, cell):
    master = design["cells"][cell]["master"]
    names = [pin for pin, way in directions.get(master, {}).items() if way == "OUTPUT"]
    return names[0] if len(names) == 1 else None


def source(design, directions, end):
    """The port that drives a pin through buffers, inverters and clock gates, or None."""
    seen = set()
    while True:
        net = design["pins"].get(end)
        if net is None or net in seen:
            return None
        seen.add(net)
        driver = design["drivers"].get(net)
        if driver is None:
            return None
        cell, _ = driver
        if cell == "PIN":
            return driver[1]
        master = design["cells"][cell]["master"]
        if CLOCK_GATE.match(master):
            end = (cell, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            end = (cell, single_input(design, directions, cell))
        else:
            return None


def followers(design, directions, end):
    """Scan inputs, latch inputs and scan outputs that an output reaches through buffers, with the inversions on the way."""
    found = []
    net = design["pins"].get(end)
    stack = [(net, 0)] if net else []
    while stack:
        net, inversions = stack.pop()
        for load in design["loads"].get(net, []):
            cell, pin = load
            if cell == "PIN":
                if pin.startswith("scan_out["):
                    found.append((load, inversions))
                continue
            master = design["cells"][cell]["master"]
            if (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                found.append((load, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = design["pins"].get((cell, output_pin(design, directions, cell)))
                if output:
                    stack.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chains(design, directions):
    """Every chain from its scan_in port, as a list of elements, each a dict of cell, kind, clock and
    the inversions from scan_in to its data input."""
    chains = {}
    for index in range(CHAINS):
        elements = []
        end = ("PIN", f"scan_in[{index}]")
        inversions = 0
        problem = None
        visited = set()
        while True:
            if end[0] == "PIN" and end[1] != f"scan_in[{index}]":
                output = end[1]
                break
            reached = followers(design, directions, end)
            if len(reached) != 1:
                names = ", ".join(f"{cell}/{pin}" for (cell, pin), _ in reached) or "nothing"
                problem = f"after {end[0]}/{end[1]} the chain reaches {names}"
                output = None
                break
            (cell, pin), step = reached[0]
            inversions += step
            if cell == "PIN":
                end = (cell, pin)
                continue
            if cell in visited:
                problem = f"the chain runs into {cell} a second time"
                output = None
                break
            visited.add(cell)
            master = design["cells"][cell]["master"]
            reached_inversions = inversions
            if SCAN_FLOP.match(master):
                kind = "flop"
                inversions += 1
                end = (cell, "QN")
            else:
                kind = "latch"
                end = (cell, "Q")
            elements.append({"cell": cell, "kind": kind, "master": master, "inversions": reached_inversions,
                             "clock": source(design, directions, (cell, "CLK"))})
        chains[index] = {"elements": elements, "output": output, "problem": problem, "inversions": inversions}
    return chains


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def listing(names, count=4):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def check_chains(report, design, directions, chains):
    broken = {index: chain for index, chain in chains.items()
              if chain["problem"] or chain["output"] != f"scan_out[{index}]"}
    details = [f"scan_in[{index}]: {chain['problem'] or 'ends on ' + str(chain['output'])}" for index, chain in broken.items()]
    report.check("chains/connected", not broken,
                 f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to the scan_out of the same index"
                 + ("; " + "; ".join(details[:4]) if details else ""))

    lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains.values()]
    report.check("chains/lengths", max(lengths) - min(lengths) <= 1,
                 f"{min(lengths)} to {max(lengths)} flops a chain, {sum(lengths)} in all")

    owners = {}
    for index, chain in chains.items():
        for element in chain["elements"]:
            owners.setdefault(element["cell"], []).append(index)
    twice = [cell for cell, indices in owners.items() if len(indices) > 1]
    report.check("chains/single", not twice, f"{len(twice)} cells on more than one chain" + (f": {listing(twice)}" if twice else ""))

    flops = {cell: data["master"] for cell, data in design["cells"].items() if FLOP.match(data["master"])}
    clocks = {cell: source(design, directions, (cell, "CLK")) for cell in flops}
    unscanned = [cell for cell, clock in clocks.items() if clock != TAP_CLOCK and cell not in owners]
    report.check("flops/scanned", not unscanned,
                 f"{len(flops)} flops, {sum(clock != TAP_CLOCK for clock in clocks.values())} outside {TAP_CLOCK}, "
                 f"{len(unscanned)} of them off the chains" + (f": {listing(unscanned)}" if unscanned else ""))

    tap_chained = [cell for cell, clock in clocks.items() if clock == TAP_CLOCK and cell in owners]
    tap_stray = [cell for cell, clock in clocks.items() if clock == TAP_CLOCK and not cell.startswith(TAP_PREFIXES)]
    report.check("flops/tap", not tap_chained and not tap_stray,
                 f"{sum(clock == TAP_CLOCK for clock in clocks.values())} flops on {TAP_CLOCK}, all in the TAP and its reset synchronizer and off the chains"
                 if not tap_chained and not tap_stray else
                 f"on chains: {listing(tap_chained) or 'none'}; outside the TAP: {listing(tap_stray) or 'none'}")

    unknown = [cell for cell, clock in clocks.items() if clock not in SCAN_CLOCKS + (TAP_CLOCK,)]
    report.check("flops/clocks", not unknown, f"{len(unknown)} flops whose clock port is not found" + (f": {listing(unknown)}" if unknown else ""))

    missing = []
    misplaced = []
    lockups = 0
    for index, chain in chains.items():
        flops_in_order = []
        pending = []
        for element in chain["elements"]:
            if element["kind"] == "latch":
                pending.append(element)
                continue
            if flops_in_order:
                before = flops_in_order[-1]
                if before["clock"] != element["clock"]:
                    good = (len(pending) == 1 and pending[0]["master"] == LOCKUP_MASTER
                            and "lockup" in pending[0]["cell"] and pending[0]["clock"] == before["clock"])
                    if not good:
                        missing.append(f"{before['cell']} ({before['clock']}) to {element['cell']} ({element['clock']})")
                    lockups += len(pending)
                elif pending:
                    misplaced.extend(latch["cell"] for latch in pending)
            elif pending:
                misplaced.extend(latch["cell"] for latch in pending)
            pending = []
            flops_in_order.append(element)
        misplaced.extend(latch["cell"] for latch in pending)
    report.check("lockups/clock_changes", not missing,
                 f"{lockups} lockup latches, {len(missing)} clock changes without one clocked by the flop before it"
                 + (f": {'; '.join(missing[:3])}" if missing else ""))
    report.check("lockups/needed", not misplaced,
                 f"{len(misplaced)} latches on a chain where the clock does not change" + (f": {listing(misplaced)}" if misplaced else ""))

    stray = [cell for cell, data in design["cells"].items() if "lockup" in cell and cell not in owners]
    report.check("lockups/on_chains", not stray, f"{len(stray)} lockup cells off the chains" + (f": {listing(stray)}" if stray else ""))

    bad_ends = []
    for index, chain in chains.items():
        scanned = [element for element in chain["elements"] if element["kind"] == "flop"]
        if not scanned:
            continue
        for where, element in (("starts", scanned[0]), ("ends", scanned[-1])):
            if element["clock"] != CHAIN_CLOCK:
                bad_ends.append(f"chain {index} {where} on {element['cell']} ({element['clock']})")
        if ".stage1" in scanned[-1]["cell"]:
            bad_ends.append(f"chain {index} ends on the synchronizer stage {scanned[-1]['cell']}")
        if chain["elements"][-1]["kind"] != "flop":
            bad_ends.append(f"chain {index} ends on a latch")
    report.check("chains/ends", not bad_ends,
                 f"every chain starts and ends on a {CHAIN_CLOCK} flop, none on a synchronizer's first stage"
                 if not bad_ends else "; ".join(bad_ends[:4]))


def check_enable(report, design, directions):
    scan_flops = [cell for cell, data in design["cells"].items() if SCAN_FLOP.match(data["master"])]
    wrong = [cell for cell in scan_flops if source(design, directions, (cell, "SE")) != "scan_en"]
    report.check("scan_en/connected", not wrong,
                 f"{len(scan_flops) - len(wrong)} of {len(scan_flops)} scan enables reach scan_en through buffers"
                 + (f"; not: {listing(wrong)}" if wrong else ""))

    buffers = 0
    largest = 0
    depth = 0
    level = [design["pins"].get(("PIN", "scan_en"))]
    while level:
        following = []
        for net in level:
            largest = max(largest, len(design["loads"].get(net, [])))
            for cell, pin in design["loads"].get(net, []):
                if cell != "PIN" and (BUFFER.match(design["cells"][cell]["master"]) or INVERTER.match(design["cells"][cell]["master"])):
                    buffers += 1
                    following.append(design["pins"].get((cell, output_pin(design, directions, cell))))
        level = [net for net in following if net]
        depth += 1 if level else 0
    print(f"INFO scan_en: {buffers} buffers in {depth} levels, at most {largest} loads on one net")


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a placed or routed DEF.")
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--chains", help="write the chains here, one line a cell")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    for path in [arguments.design] + lefs:
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} does not exist")
            print("0 passed, 1 failed")
            return 1
    if not lefs:
        print("FAIL inputs: no LEF files")
        print("0 passed, 1 failed")
        return 1

    directions = read_lefs(lefs)
    design = read_def(arguments.design, directions)
    chains = trace_chains(design, directions)

    report = Report()
    check_chains(report, design, directions, chains)
    check_enable(report, design, directions)

    print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'inverted':>9}  first, last")
    for index, chain in chains.items():
        scanned = [element["cell"] for element in chain["elements"] if element["kind"] == "flop"]
        latches = len(chain["elements"]) - len(scanned)
        ends = f"{scanned[0]}, {scanned[-1]}" if scanned else "none"
        print(f"{index:>5} {len(scanned):>6} {latches:>8} {'yes' if chain['inversions'] % 2 else 'no':>9}  {ends}")

    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            for index, chain in chains.items():
                for position, element in enumerate(chain["elements"]):
                    handle.write(f"{index} {position} {element['kind']} {element['clock']} {element['cell']}\n")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
