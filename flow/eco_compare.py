#!/usr/bin/env python3
# ============================================================================
# eco_compare.py    Release and ECO layouts compared cell by cell
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys


def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    """Cells as name: (master, status, x, y, orientation); nets as name: (pins, hash of the wiring)."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        status, x, y, orientation = place.groups() if place else ("UNPLACED", None, None, None)
        cells[match.group(1)] = (match.group(2), status, x, y, orientation)
    nets = {}
    for statement in statements(text, "NETS"):
        head, _, wiring = statement.partition("+")
        name = re.match(r"-\s+(\S+)", head).group(1)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
        nets[name] = (pins, hashlib.sha1(" ".join(wiring.split()).encode()).hexdigest())
    return cells, nets


def listing(names, count=10):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with the release layout it started from.")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--report", help="report file; default standard output only")
    arguments = parser.parse_args()

    try:
        release_cells, release_nets = read_def(arguments.release)
        eco_cells, eco_nets = read_def(arguments.eco)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # A cell on a signal net carries logic; fill, decap and tap cells do not.
    signal_cells = {pin.split()[0] for pins, _ in release_nets.values() for pin in pins}

    added = collections.Counter(eco_cells[name][0] for name in eco_cells.keys() - release_cells.keys())
    removed = sorted(release_cells.keys() - eco_cells.keys())
    removed_logic = [name for name in removed if name in signal_cells]
    kept = release_cells.keys() & eco_cells.keys()
    moved = [name for name in kept if release_cells[name][1:] != eco_cells[name][1:]]
    resized = [name for name in kept if release_cells[name][0] != eco_cells[name][0]]
    new_nets = eco_nets.keys() - release_nets.keys()
    rewired = [name for name in eco_nets.keys() & release_nets.keys() if eco_nets[name][0] != release_nets[name][0]]
    rerouted = [name for name in eco_nets.keys() & release_nets.keys() if eco_nets[name][1] != release_nets[name][1]]

    lines = [
        f"{'Release cells':<36} {len(release_cells):>8}",
        f"{'ECO cells':<36} {len(eco_cells):>8}",
        f"{'Cells added':<36} {sum(added.values()):>8}",
    ]
    lines += [f"  {master:<34} {count:>8}" for master, count in sorted(added.items())]
    lines.append(f"{'Release cells removed':<36} {len(removed):>8}")
    by_master = collections.Counter(release_cells[name][0] for name in removed)
    lines += [f"  {master:<34} {count:>8}" for master, count in sorted(by_master.items())]
    lines += [
        f"{'Removed cells with a signal pin':<36} {len(removed_logic):>8}",
        f"{'Release cells moved':<36} {len(moved):>8}",
        f"{'Release cells resized':<36} {len(resized):>8}",
        f"{'Nets added':<36} {len(new_nets):>8}",
        f"{'Release nets with other pins':<36} {len(rewired):>8}",
        f"{'Release nets with other wiring':<36} {len(rerouted):>8}",
        f"{'Nets routed anew (added or changed)':<36} {len(new_nets) + len(rerouted):>8}",
    ]
    if removed:
        lines.append(f"Removed: {listing(removed)}")
    if rewired:
        lines.append(f"Other pins: {listing(rewired)}")
    if rerouted:
        lines.append(f"Other wiring: {listing(rerouted)}")

    failures = []
    if moved:
        failures.append(f"release cells moved: {listing(moved)}")
    if resized:
        failures.append(f"release cells resized: {listing(resized)}")
    if removed_logic:
        failures.append(f"release cells with a signal pin removed: {listing(removed_logic)}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
