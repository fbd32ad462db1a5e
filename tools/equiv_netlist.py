#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py    Netlist copy without the scan outputs
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by the flow")
    parser.add_argument("output", help="copy for the equivalence proof")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")

    # The port leaves the header and stays behind as a wire, so that the
    # cells that drive it still connect.
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {name}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {name}")
        ports.remove(name)

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
