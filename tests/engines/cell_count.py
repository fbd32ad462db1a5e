#!/usr/bin/env python3
# ============================================================================
# cell_count.py    Cells of a synthesized netlist, by unit
# ============================================================================

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")

# Unit of a hierarchical instance name, by its first level
UNITS = [
    (re.compile(r"^u_samples\."), "samples"),
    (re.compile(r"^u_lane(\d)\."), "lane{}"),
    (re.compile(r"^u_fold\."), "fold"),
    (re.compile(r"^u_stats\."), "stats"),
    (re.compile(r"^gen_engine\[(\d+)\]\.u_engine\."), "engine{}"),
    (re.compile(r"^u_refresh\."), "refresh"),
    (re.compile(r"^u_taps\."), "taps"),
    (re.compile(r"^u_regs\."), "regs"),
    (re.compile(r"^u_bist\."), "bist"),
    (re.compile(r"^u_jtag\."), "jtag"),
]
TOP = "top"

# Memory wrappers, whose BIST registers, muxes and comparators are counted
# apart within their unit
WRAPPER = re.compile(r"\.(u_deriv|u_accum|u_bank|u_table\d)\.")
MEMORY = "/memory"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


# ============================================================================
# Readers
# ============================================================================

def read_lefs(paths):
    """Output pins and block class of every cell in the LEF files."""
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master and pin is None:
                    blocks.add(master)
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs, blocks


def read_netlist(path):
    """Instances (name, master, {pin: [nets]}) and output port bits of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError(f"{path} is not a flat netlist of one module")
    if re.search(r"^\s*assign\s", text, re.M):
        raise ValueError(f"{path} holds assign statements, which are not followed")

    body = text[text.index(");") + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "module", "endmodule"):
            continue
        connections = {}
        for pin, expression in PIN.findall(pins):
            connections[pin] = [net.rstrip() for net in NET.findall(expression)]
        instances.append((name.lstrip("\\"), master, connections))

    ports = set()
    for high, low, name in PORT.findall(text):
        if high:
            first, last = sorted((int(high), int(low)))
            ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
        else:
            ports.add(name)
    return instances, ports


def unit_of(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()) + (MEMORY if WRAPPER.search(name) else "")
    return TOP


# ============================================================================
# Counts
# ============================================================================

def count(instances, ports, outputs, blocks):
    """Cells by unit. A cell without a hierarchical name is shared among the
    units that read its output, in equal parts by reader."""
    readers = collections.defaultdict(list)
    driven = {}
    for index, (name, master, connections) in enumerate(instances):
        if master not in outputs and master not in blocks:
            raise ValueError(f"no LEF for {master} ({name})")
        for pin, nets in connections.items():
            for net in nets:
                if pin in outputs[master]:
                    driven.setdefault(index, []).append(net)
                else:
                    readers[net].append(index)

    named = {index: unit_of(name) for index, (name, _, _) in enumerate(instances)}
    anonymous = [index for index, unit in named.items() if unit is None]

    # Shares settle from the readers back, in reverse topological order
    pending = {}
    waiting = collections.defaultdict(list)
    for index in anonymous:
        sinks = [reader for net in driven.get(index, []) for reader in readers[net]]
        later = [reader for reader in sinks if named[reader] is None]
        pending[index] = len(later)
        for reader in later:
            waiting[reader].append(index)

    shares = {}
    ready = [index for index in anonymous if pending[index] == 0]
    while ready:
        index = ready.pop()
        votes = []
        for net in driven.get(index, []):
            votes.extend({named[reader]: 1.0} if named[reader] else shares[reader] for reader in readers[net])
            if net in ports:
                votes.append({TOP: 1.0})
        share = collections.Counter()
        for vote in votes or [{TOP: 1.0}]:
            for unit, part in vote.items():
                share[unit] += part / max(len(votes), 1)
        shares[index] = share
        for driver in waiting[index]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if len(shares) != len(anonymous):
        raise ValueError(f"{len(anonymous) - len(shares)} cells lie on combinational loops")

    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for index, (name, master, _) in enumerate(instances):
        if master in blocks:
            macros[named[index]] += 1
        elif named[index]:
            cells[named[index]] += 1
            flops[named[index]] += 1 if FLOP.match(master) else 0
        else:
            cells.update(shares[index])

    # Wrapper figures join their unit, and are also kept apart
    wrappers = collections.Counter()
    for table in (cells, flops, macros):
        for key in [key for key in table if key.endswith(MEMORY)]:
            unit = key[:-len(MEMORY)]
            if table is cells:
                wrappers[unit] += table[key]
            table[unit] += table.pop(key)
    return cells, wrappers, flops, macros


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat synthesized netlist, in total and by unit.")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        outputs, blocks = read_lefs(arguments.lef)
        instances, ports = read_netlist(arguments.netlist)
        cells, wrappers, flops, macros = count(instances, ports, outputs, blocks)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        return 1

    masters = collections.Counter(master for _, master, _ in instances)
    macro_count = sum(number for master, number in masters.items() if master in blocks)
    buffers = sum(number for master, number in masters.items() if BUFFER.match(master))
    ties = sum(number for master, number in masters.items() if TIE.match(master))
    flop_count = sum(number for master, number in masters.items() if FLOP.match(master))
    gates = sum(number for master, number in masters.items() if CLOCK_GATE.match(master))
    standard = len(instances) - macro_count

    totals = [
        ("netlist", arguments.netlist),
        ("instances", len(instances)),
        ("macros", macro_count),
        ("standard cells", standard),
        ("buffers", buffers),
        ("ties", ties),
        ("without buffers and ties", standard - buffers - ties),
        ("flops", flop_count),
        ("clock gates", gates),
    ]
    for label, value in totals:
        print(f"{label:<26} {value}")
    print()
    print(f"{'unit':<10} {'cells':>9} {'wrappers':>9} {'flops':>7} {'macros':>7}")
    for unit in sorted(cells, key=lambda name: (re.sub(r"\d+$", "", name), int(re.sub(r"^\D+", "", name) or 0))):
        print(f"{unit:<10} {cells[unit]:>9.0f} {wrappers[unit]:>9.0f} {flops[unit]:>7} {macros[unit]:>7}")
    print(f"{'all':<10} {sum(cells.values()):>9.0f} {sum(wrappers.values()):>9.0f} {sum(flops.values()):>7} "
          f"{sum(macros.values()):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
