# ============================================================================
# cell_area.py    Cell area of a routed DEF by kind of cell
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys


def fail(message):
    print(f"FAIL cell area: {message}")
    sys.exit(1)


def cell_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = float(found.group(1)) * float(found.group(2))
                    master = None
    return sizes


# Fill, decap and tap cells and the macros are not cell area.
def kind(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL", "fake")):
        return None
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("clkbuf"):
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("SDF", "DFF", "DLL")):
        return "flops and latches"
    if master.startswith(("BUF", "HB")):
        return "other buffers"
    if master.startswith("INV"):
        return "other inverters"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="cell area of a routed DEF by kind of cell")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    sizes = cell_sizes(args.lef_dir)
    if not sizes:
        fail(f"no cell sizes in {args.lef_dir}")
    totals = collections.defaultdict(lambda: [0, 0.0])
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not found:
                continue
            name, master = found.groups()
            group = kind(name, master)
            if group is None:
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            totals[group][0] += 1
            totals[group][1] += sizes[master]
    if not totals:
        fail(f"no cells in {args.def_file}")
    for group, (count, area) in sorted(totals.items()):
        print(f"{group:20s} {count:8d} cells {area:10.1f} um2")
    print(f"{'total':20s} {sum(c for c, _ in totals.values()):8d} cells {sum(a for _, a in totals.values()):10.1f} um2")


if __name__ == "__main__":
    main()
