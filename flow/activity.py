#!/usr/bin/env python3
# ============================================================================
# activity.py    Workload activity of a netlist from an RTL dump
# ============================================================================

import argparse
import re
import sys

# Register instances keep their RTL name, with the cell kind behind a $.
REGISTER = re.compile(r"^(?P<path>.+?)\$_[A-Z0-9_]+$")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_][A-Za-z0-9_]*)\s+(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
BIT = re.compile(r"^(?P<base>.+)\[(?P<bit>\d+)\]$")


def split_path(path):
    """Scope names and the last name of a dotted RTL path."""
    parts = path.split(".")
    return tuple(parts[:-1]), parts[-1]


def read_netlist(path, macro_prefixes):
    registers = []
    gates = []
    macros = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group("master")
            name = match.group("name")
            if name.startswith("\\"):
                name = name[1:]
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            register = REGISTER.match(name)
            if register and master.startswith(("DFF", "SDF")):
                registers.append((name, register.group("path")))
            elif master.startswith("ICG"):
                gates.append(name)
            elif master.startswith(macro_prefixes):
                macros.append(name)
    return registers, gates, macros


def read_header(handle, scope):
    """Identifiers of the dump's variables below the scope, by path."""
    stack = []
    variables = {}
    prefix = tuple(scope.split("."))
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = min(int(bound) for bound in bounds)
            if tuple(stack[:len(prefix)]) == prefix:
                variables[(tuple(stack[len(prefix):]), name)] = (code, width, low)
        elif words[0] == "$enddefinitions":
            break
    return variables


def measure(handle, wanted, start, end):
    """Toggles and high time of each wanted variable bit inside [start, end)."""
    value = {code: 0 for code in wanted}
    since = {code: start for code in wanted}
    toggles = {code: [0] * wanted[code] for code in wanted}
    high = {code: [0] * wanted[code] for code in wanted}
    time = 0

    def close(code, now):
        old = value[code]
        span = now - since[code]
        if span > 0 and old:
            counts = high[code]
            bit = 0
            while old:
                if old & 1:
                    counts[bit] += span
                old >>= 1
                bit += 1
        since[code] = now

    def change(code, new):
        if time >= start:
            close(code, time)
            diff = value[code] ^ new
            counts = toggles[code]
            bit = 0
            while diff:
                if diff & 1:
                    counts[bit] += 1
                diff >>= 1
                bit += 1
        value[code] = new

    for line in handle:
        if not line:
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
            if time >= end:
                break
        elif first in "bB":
            bits, code = line[1:].split()
            if code in wanted:
                change(code, int(bits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2))
        elif first in "01xzXZ":
            code = line[1:].strip()
            if code in wanted:
                change(code, 1 if first == "1" else 0)
    for code in wanted:
        close(code, end)
    return toggles, high


def lookup(variables, path):
    """Variable and bit of an RTL path such as u_lane0.sum_q[3]."""
    scopes, name = split_path(path)
    if (scopes, name) in variables:
        code, width, low = variables[(scopes, name)]
        return code, 0
    bit = BIT.match(name)
    if bit and (scopes, bit.group("base")) in variables:
        code, width, low = variables[(scopes, bit.group("base"))]
        index = int(bit.group("bit")) - low
        if 0 <= index < width:
            return code, index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of the RTL workload run")
    parser.add_argument("--scope", required=True, help="dotted scope of the design in the dump")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--period-ps", type=float, required=True, help="clock period that activities count per")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--macro", action="append", required=True, help="name prefix of the macro masters")
    parser.add_argument("--output", required=True, help="Tcl file of set_power_activity commands")
    args = parser.parse_args()

    registers, gates, macros = read_netlist(args.netlist, tuple(args.macro))

    with open(args.vcd) as handle:
        timescale_ps = None
        for line in handle:
            if "$timescale" in line:
                text = line
                while "$end" not in text:
                    text += next(handle)
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                timescale_ps = int(match.group(1)) * factor
                break
        if timescale_ps is None:
            sys.exit(f"{args.vcd}: no $timescale")
        handle.seek(0)
        variables = read_header(handle, args.scope)
        if not variables:
            sys.exit(f"{args.vcd}: nothing below {args.scope}")

        # Pins to annotate: register outputs, gated clocks and macro outputs
        targets = []
        for instance, path in registers:
            found = lookup(variables, path)
            targets.append((f"{instance}/QN", found, True))
        for instance in gates:
            found = lookup(variables, f"{instance}.GCLK")
            targets.append((f"{instance}/GCLK", found, False))
        macro_outputs = {}
        for instance in macros:
            scopes = tuple(instance.split("."))
            for (scope, name), (code, width, low) in variables.items():
                if scope == scopes and name.startswith(("rd_out", "rdata_out")):
                    macro_outputs[(instance, name)] = (code, width, low)
        widths = {code: width for code, width, _ in variables.values()}
        wanted = {found[0]: widths[found[0]] for _, found, _ in targets if found}
        for code, width, _ in macro_outputs.values():
            wanted[code] = width

        start = int(args.start_ns * 1000 / timescale_ps)
        end = int(args.end_ns * 1000 / timescale_ps)
        toggles, high = measure(handle, wanted, start, end)

    cycles = (args.end_ns - args.start_ns) * 1000 / args.period_ps
    span = end - start
    lines = []
    missing = 0
    for pin, found, inverted in targets:
        if not found:
            missing += 1
            continue
        code, bit = found
        activity = toggles[code][bit] / cycles
        duty = high[code][bit] / span
        if inverted:
            duty = 1.0 - duty
        lines.append(f"set_power_activity -pins [get_pins {{{pin}}}] -activity {activity:.5f} -duty {duty:.4f}")
    for (instance, name), (code, width, low) in sorted(macro_outputs.items()):
        for bit in range(width):
            activity = toggles[code][bit] / cycles
            duty = high[code][bit] / span
            lines.append(f"set_power_activity -pins [get_pins {{{instance}/{name}[{bit + low}]}}] "
                         f"-activity {activity:.5f} -duty {duty:.4f}")

    annotated = len(targets) - missing
    with open(args.output, "w") as handle:
        handle.write(f"# Workload activity from {args.vcd}, {args.start_ns:.0f} to {args.end_ns:.0f} ns\n")
        handle.write("\n".join(lines) + "\n")
    print(f"activity: {annotated} of {len(targets)} register and clock gate outputs found in the dump, "
          f"{len(macro_outputs)} macro output buses, {cycles:.0f} cycles")
    if annotated < 0.95 * len(targets):
        sys.exit("activity: under 95% of the registers were found in the dump")


if __name__ == "__main__":
    main()
