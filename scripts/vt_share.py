#!/usr/bin/env python3
# ============================================================================
# vt_share.py    SLVT share of instances in a netlist or DEF
# ============================================================================

import argparse
import re
import sys

# ASAP7 cell names end in the threshold flavour: _L, _R, _SL or _SRAM.
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")

# Taps, fill and decap are not logic and do not count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    """Master name of every instance in a Verilog netlist or a DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances.")
    parser.add_argument("--limit", type=float, required=True, help="largest share allowed, in percent")
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
        for master in masters_of(path):
            match = CELL.match(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        good = share <= arguments.limit
        failed += 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} {path}: SLVT {counts['SL']} of {total} instances, {share:.1f}% "
              f"(limit {arguments.limit:g}%); LVT {counts['L']}, RVT {counts['R']}")
    print(f"{len(arguments.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
