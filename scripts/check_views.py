#!/usr/bin/env python3
# ============================================================================
# check_views.py    Checks of the block's hand-off views
# ============================================================================

import argparse
import mmap
import re
import sys
from pathlib import Path


# ============================================================================
# Readers
# ============================================================================

def placed_rect(box, origin, orientation):
    """A pin shape of a DEF, moved to its place, in database units."""
    (x1, y1), (x2, y2) = box
    x, y = origin
    if orientation == "N":
        return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
    if orientation == "S":
        return (x - max(x1, x2), y - max(y1, y2), x - min(x1, x2), y - min(y1, y2))
    raise ValueError(f"pin orientation {orientation} is not read")


def read_def(def_path):
    """Die, pins and the layers that carry wires, from a DEF."""
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    pin = None
    boxes = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"net": words[3], "direction": None, "use": "SIGNAL", "shapes": set()}
                    pins[words[1]] = pin
                    boxes = []
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    numbers = [int(number) for number in re.findall(r"-?\d+", line[line.index("("):])]
                    boxes.append((words[words.index("LAYER") + 1],
                                  ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
                for status in ("FIXED", "PLACED", "COVER"):
                    if status in words:
                        numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                        orientation = words[words.index(")") + 1]
                        for layer, box in boxes:
                            pin["shapes"].add((layer, placed_rect(box, numbers[:2], orientation)))
                        boxes = []
                continue
            if section in ("NETS", "SPECIALNETS"):
                if "ROUTED" in words or "NEW" in words or "FIXED" in words:
                    layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", line))
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
    if units is None or die is None:
        raise ValueError(f"{def_path} has no UNITS or DIEAREA")
    if not pins:
        raise ValueError(f"{def_path} has no PINS")
    return units, die, pins, sorted(layers)


def read_ports(netlist_path, module):
    """Port bits of the module and their directions, from a Verilog netlist."""
    text = Path(netlist_path).read_text()
    start = text.index(f"module {module} ")
    end = text.index("endmodule", start)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start:end], re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{netlist_path}: module {module} has no ports")
    return ports, text[start:end]


def read_lef(lef_path, macro, units):
    """Size, pins and obstruction layers of one macro in a LEF file."""
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    layer = None
    in_macro = False
    with open(lef_path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if in_obstruction:
                    obstructions.add(layer)
                elif pin is not None:
                    rect = tuple(round(float(word) * units) for word in words[1:5])
                    pin["shapes"].add((layer, rect))
    if size is None:
        raise ValueError(f"{lef_path}: no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def tokens(text):
    """Tokens of a Liberty file: strings, names and punctuation."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_group(items, position):
    """One Liberty group from its opening brace to its closing one."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while items[position] != "}":
        name = items[position]
        if items[position + 1] == ":":
            end = items.index(";", position)
            group["attributes"][name] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
            continue
        end = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
        position = end + 1
        if items[position] == "{":
            child, position = parse_group(items, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["complex"][name] = arguments
            if items[position] == ";":
                position += 1
    return group, position + 1


def read_liberty(path):
    """The library group of a Liberty file."""
    items = tokens(Path(path).read_text())
    library, _ = parse_group(items, items.index("{") + 1)
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def first_value(table):
    return float(table["complex"]["values"][0].split(",")[0])


def clock_numbers(library, clock):
    """The clock's minimum period, and per pin its setup and late clock-to-output
    at the tables' first point."""
    period = {}
    setup = {}
    output = {}
    cell = children(library, "cell")[0]
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    for pin in pins:
        name = pin["arguments"][0]
        for timing in children(pin, "timing"):
            if timing["attributes"].get("related_pin") != clock:
                continue
            kind = timing["attributes"].get("timing_type")
            tables = {child["type"]: child for child in timing["groups"]}
            if kind == "minimum_period":
                period[name] = max(first_value(tables[key]) for key in ("rise_constraint", "fall_constraint") if key in tables)
            elif kind == "setup_rising":
                setup[name] = max(first_value(tables[key]) for key in ("rise_constraint", "fall_constraint") if key in tables)
            elif kind == "rising_edge" and "sdf_cond" not in timing["attributes"]:
                output[name] = max(first_value(tables[key]) for key in ("cell_rise", "cell_fall") if key in tables)
    return period, setup, output


def sections(path):
    """The slack record of each corner, as write_slack in views.tcl lays it out."""
    found = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("corner "):
            corner = line.split()[1]
            found[corner] = []
        elif corner is not None:
            found[corner].append(line)
    return found


def microns(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


# ============================================================================
# Checks
# ============================================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")

    def run(self, name, check, *arguments):
        """Runs one group of checks; one that cannot finish counts as failed."""
        try:
            check(self, *arguments)
        except Exception as error:
            self.report(name, [f"{type(error).__name__}: {error}"], "could not be checked")


def view_files(arguments):
    design = arguments.design
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v"]
    names += [f"{design}_{corner}.spef" for corner in arguments.corners]
    names += [f"{design}_{mode}.sdc" for mode in arguments.modes]
    names += [f"{design}_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners]
    return [arguments.views / name for name in names]


def check_files(checks, arguments):
    faults = []
    total = 0
    for path in view_files(arguments):
        if not path.is_file():
            faults.append(f"{path.name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{path.name}: empty")
        else:
            total += path.stat().st_size
    files = view_files(arguments)
    checks.report("files", faults, f"{len(files) - len(faults)} of {len(files)} views, {total / 1e6:.1f} MB")


def check_gds(checks, arguments):
    path = arguments.views / f"{arguments.design}.gds"
    faults = []
    name = arguments.design.encode()
    if len(name) % 2:
        name += b"\0"
    # STRNAME record of the top structure: length, type 0x06, data type 0x06
    top = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            faults.append("no HEADER record at the start")
        # Writers may pad the file with zeros after ENDLIB.
        tail = data[max(0, len(data) - 4096):]
        end = tail.rfind(b"\x00\x04\x04\x00")
        if end < 0 or tail[end + 4:].strip(b"\0"):
            faults.append("no ENDLIB record at the end")
        if data.find(top) < 0:
            faults.append(f"no structure {arguments.design}")
        size = len(data)
    checks.report("gds", faults, f"{size / 1e6:.1f} MB, structure {arguments.design}")


def check_lef(checks, arguments, layout):
    units, die, def_pins, layers = layout
    size, pins, obstructions = read_lef(arguments.views / f"{arguments.design}.lef", arguments.design, units)

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    faults = []
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        faults.append("the abstract differs from the die")
    checks.report("lef size", faults, f"{size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    faults = []
    pin_layers = {}
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    for name, def_pin in signals.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: no PIN")
            continue
        if pin["direction"] != def_pin["direction"]:
            faults.append(f"{name}: DIRECTION {pin['direction']}, DEF {def_pin['direction']}")
        if pin["shapes"] != def_pin["shapes"]:
            lef_shapes = "; ".join(f"{layer} {microns(rect, units)}" for layer, rect in sorted(pin["shapes"]))
            def_shapes = "; ".join(f"{layer} {microns(rect, units)}" for layer, rect in sorted(def_pin["shapes"]))
            faults.append(f"{name}: LEF {lef_shapes or 'no shape'}, DEF {def_shapes or 'no shape'}")
        for layer in {layer for layer, _ in pin["shapes"]}:
            pin_layers[layer] = pin_layers.get(layer, 0) + 1
    for name, pin in pins.items():
        if name not in def_pins:
            faults.append(f"{name}: PIN that the DEF does not have")
    layout_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(pin_layers.items()))
    checks.report("lef signal pins", faults, f"{len(signals)} DEF pins, {layout_text or 'none'}, shapes as placed")

    faults = []
    for name, def_pin in def_pins.items():
        if def_pin["use"] == "SIGNAL":
            continue
        pin = pins.get(name)
        if pin is None or pin["use"] != def_pin["use"] or not pin["shapes"]:
            faults.append(f"{name}: no {def_pin['use']} pin with shapes")
            continue
        lef_layers = {layer for layer, _ in pin["shapes"]}
        def_layers = {layer for layer, _ in def_pin["shapes"]}
        if lef_layers != def_layers:
            faults.append(f"{name}: on {'/'.join(sorted(lef_layers))}, DEF {'/'.join(sorted(def_layers))}")
    supplies = ", ".join(f"{name} {len(pin['shapes'])} shapes on {'/'.join(sorted({layer for layer, _ in pin['shapes']}))}"
                         for name, pin in sorted(pins.items()) if pin["use"] != "SIGNAL")
    if not any(pin["use"] != "SIGNAL" for pin in def_pins.values()):
        faults.append("the DEF has no supply pin")
    checks.report("lef supply pins", faults, supplies or "none")

    faults = [f"no OBS on {layer}" for layer in layers if layer not in obstructions]
    checks.report("lef obstructions", faults,
                  f"the block's wires on {', '.join(layers)}, OBS on {', '.join(sorted(obstructions)) or 'no layer'}")


def signal_ports(layout):
    _, _, def_pins, _ = layout
    return {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}


def check_netlists(checks, arguments, layout):
    ports = signal_ports(layout)
    netlist, body = read_ports(arguments.views / f"{arguments.design}.v", arguments.design)
    faults = [f"{name}: {netlist.get(name)} in the netlist, {direction} in the DEF"
              for name, direction in sorted(ports.items()) if netlist.get(name) != direction]
    faults += [f"{name}: port that the DEF does not have" for name in sorted(set(netlist) - set(ports))]
    physical = re.findall(r"^\s*(TAPCELL\w*|FILLER\w*|DECAP\w*)\s", body, re.M)
    if physical:
        faults.append(f"{len(physical)} physical cells, such as {physical[0]}")
    instances = len(re.findall(r"^\s*[A-Za-z]\w*\s+\S+\s+\(\.", body, re.M))
    checks.report("netlist", faults, f"{len(netlist)} port bits, {instances} instances")

    pg_ports, _ = read_ports(arguments.views / f"{arguments.design}_pg.v", arguments.design)
    faults = [f"{name}: no inout port" for name in ("VDD", "VSS") if pg_ports.get(name) != "inout"]
    extra = set(pg_ports) ^ set(netlist)
    faults += [f"{name}: port in only one of the netlists" for name in sorted(extra - {"VDD", "VSS"})]
    checks.report("netlist with power pins", faults, f"{len(pg_ports)} port bits")


def check_spef(checks, arguments, layout):
    ports = signal_ports(layout)
    counts = {}
    for corner in arguments.corners:
        path = arguments.views / f"{arguments.design}_{corner}.spef"
        faults = []
        design = None
        spef_ports = set()
        nets = 0
        in_ports = False
        with open(path) as stream:
            for line in stream:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and line.strip():
                    spef_ports.add(line.split()[0])
                elif in_ports:
                    in_ports = False
                elif line.startswith("*D_NET"):
                    nets += 1
        counts[corner] = nets
        if design != arguments.design:
            faults.append(f"*DESIGN {design}")
        if spef_ports != set(ports):
            faults.append(f"{len(set(ports) ^ spef_ports)} ports differ from the DEF")
        if nets == 0:
            faults.append("no *D_NET")
        checks.report(f"spef {corner}", faults, f"*DESIGN {design}, {nets} nets, {len(spef_ports)} ports")
    faults = [] if len(set(counts.values())) == 1 else [f"net counts {counts}"]
    checks.report("spef corners", faults, "same nets at every corner")


# Mode, core_clk period in ps, and the case analysis on scan_mode and scan_en
MODES = {
    "func":    (740.7, 0, 0),
    "shift":   (10000.0, 1, 1),
    "capture": (740.7, 1, 0),
    "bist":    (740.7, 0, 0),
}


def check_sdc(checks, arguments, mode):
    text = (arguments.views / f"{arguments.design}_{mode}.sdc").read_text()
    faults = []
    periods = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
    if sorted(periods) != ["core_clk", "jtag_tck", "reg_clk"]:
        faults.append(f"clocks {sorted(periods)}")
    period, scan_mode, scan_en = MODES[mode]
    if abs(float(periods.get("core_clk", 0)) - period) > 0.01:
        faults.append(f"core_clk period {periods.get('core_clk')}, expected {period}")
    for port, value in (("scan_mode", scan_mode), ("scan_en", scan_en)):
        if not re.search(rf"^set_case_analysis {value} \[get_ports {{{port}}}\]", text, re.M):
            faults.append(f"no set_case_analysis {value} on {port}")
    if re.search(r"^set_driving_cell .*-library", text, re.M):
        faults.append("set_driving_cell names a library")
    if not re.search(r"^set_driving_cell ", text, re.M):
        faults.append("no set_driving_cell")
    checks.report(f"sdc {mode}", faults,
                  f"clocks {', '.join(sorted(periods))}, core_clk {periods.get('core_clk')} ps, "
                  f"scan_mode {scan_mode}, scan_en {scan_en}")

    written = sections(arguments.checks / f"{mode}.slack")
    replayed = sections(arguments.checks / f"{mode}.replay")
    faults = [] if replayed else ["no corner read back"]
    for corner, lines in replayed.items():
        if written.get(corner) != lines:
            faults.append(f"{corner}: the written SDC times the block differently from the constraints")
    summary = ", ".join(f"{corner} setup {lines[0].split()[1]} hold {lines[1].split()[1]} ps"
                        for corner, lines in written.items())
    checks.report(f"sdc {mode} read back at {' '.join(replayed)}", faults, summary)


def check_readback(checks, arguments, layout):
    ports = signal_ports(layout)
    units, die, _, _ = layout
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    areas = {}
    read_back = {}
    for line in (arguments.checks / "readback.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[1] == "area":
            areas[words[0]] = float(words[2])
        elif len(words) == 4 and words[1] == "pin":
            read_back.setdefault(words[0], {})[words[2]] = words[3]
        else:
            raise ValueError(f"readback.txt: unread line '{line}'")
    for mode in arguments.modes:
        for corner in arguments.corners:
            library = f"{arguments.design}_{mode}_{corner}"
            pins = read_back.get(library, {})
            faults = [f"{name}: {pins.get(name)} in the model, {direction} in the DEF"
                      for name, direction in sorted(ports.items()) if pins.get(name) != direction]
            faults += [f"{name}: pin without a port" for name in sorted(pins) if name not in ports]
            area = areas.get(library)
            if area is None:
                faults.append("no area read back")
            elif abs(area - die_area) > 0.01:
                faults.append(f"area {area:.3f} um2, die {die_area:.3f} um2")
            checks.report(f"liberty {mode} {corner} read back", faults,
                          f"{len(pins)} pins, area {area if area is None else round(area, 3)} um2")


def check_corners(checks, arguments, mode):
    numbers = {}
    for corner in (arguments.slow, arguments.fast):
        library = read_liberty(arguments.views / f"{arguments.design}_{mode}_{corner}.lib")
        numbers[corner] = clock_numbers(library, arguments.clock)

    # Setup is compared at its worst only. Near the pins it is negative, and
    # the longer clock latency of the slow corner makes it more so.
    for index, label in ((0, "minimum period"), (1, "setup"), (2, "clock to output")):
        slow = numbers[arguments.slow][index]
        fast = numbers[arguments.fast][index]
        name = f"liberty {mode} {label}"
        if not slow or set(slow) != set(fast):
            faults = [f"{len(slow)} {arguments.slow} and {len(fast)} {arguments.fast} pins with a {label} arc"]
            checks.report(name, faults, "arcs differ")
            continue
        worst_slow = max(slow.values())
        worst_fast = max(fast.values())
        faults = []
        if worst_slow <= worst_fast:
            faults.append(f"worst {worst_slow:.1f} ps at {arguments.slow}, {worst_fast:.1f} ps at {arguments.fast}")
        if label == "clock to output":
            faults += [f"{pin}: {slow[pin]:.1f} ps at {arguments.slow}, {fast[pin]:.1f} ps at {arguments.fast}"
                       for pin in sorted(slow) if slow[pin] <= fast[pin]]
        summary = (f"{arguments.clock} worst {worst_slow:.1f} ps at {arguments.slow}, "
                   f"{worst_fast:.1f} ps at {arguments.fast}, {len(slow)} pins")
        checks.report(name, faults, summary)


def main():
    parser = argparse.ArgumentParser(description="Checks of the block's hand-off views.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--checks", type=Path, required=True, help="folder of the slack records and read-back models")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="DEF of the routed block")
    parser.add_argument("--design", default="urtite_mnt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow", default="slow")
    parser.add_argument("--fast", default="fast")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    unknown = [mode for mode in arguments.modes if mode not in MODES]
    if unknown or arguments.slow not in arguments.corners or arguments.fast not in arguments.corners:
        parser.error(f"modes must be among {', '.join(MODES)}, and --slow and --fast among the corners")

    checks = Checks()
    checks.run("files", check_files, arguments)
    checks.run("gds", check_gds, arguments)

    try:
        layout = read_def(arguments.def_path)
    except Exception as error:
        checks.report("def", [f"{type(error).__name__}: {error}"], "could not be read")
        layout = None

    if layout is not None:
        checks.run("lef", check_lef, arguments, layout)
        checks.run("netlist", check_netlists, arguments, layout)
        checks.run("spef", check_spef, arguments, layout)
        checks.run("liberty read back", check_readback, arguments, layout)
    for mode in arguments.modes:
        checks.run(f"sdc {mode}", check_sdc, arguments, mode)
        checks.run(f"liberty {mode} corners", check_corners, arguments, mode)

    print(f"views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
