#!/usr/bin/env python3
# ============================================================================
# check_views.py    Checks of the block's hand-off views
# ============================================================================

import argparse
import bisect
import gzip
import hashlib
import json
import mmap
import re
import sys
import textwrap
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
    """Size, pins and obstructions by layer of one macro in a LEF file."""
    size = None
    pins = {}
    obstructions = {}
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
                    rect = tuple(round(float(word) * units) for word in words[1:5])
                    obstructions.setdefault(layer, []).append(rect)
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


def read_liberty_text(text):
    items = tokens(text)
    library, _ = parse_group(items, items.index("{") + 1)
    return library


def read_liberty(path):
    """The library group of a Liberty file."""
    return read_liberty_text(Path(path).read_text())


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def first_value(table):
    return float(table["complex"]["values"][0].split(",")[0])


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def templates(library):
    found = {}
    for template in children(library, "lu_table_template"):
        axes = {}
        for index in ("1", "2", "3"):
            variable = template["attributes"].get(f"variable_{index}")
            if variable:
                axes[variable] = numbers(template["complex"].get(f"index_{index}", []))
        found[template["arguments"][0]] = axes
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def evaluate(table, shapes, point):
    """A Liberty table at one point, given as {variable: value}, by linear
    interpolation between its indices and extrapolation beyond them."""
    name = table["arguments"][0] if table["arguments"] else "scalar"
    values = numbers(table["complex"]["values"])
    if name == "scalar":
        return values[0]
    variables = list(shapes[name])
    axes = [numbers(table["complex"][f"index_{index + 1}"]) if f"index_{index + 1}" in table["complex"]
            else shapes[name][variable] for index, variable in enumerate(variables)]
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], point[variables[1]])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, point[variables[0]])


def port_arcs(library):
    """Timing groups of each pin of the model, with the pin's name."""
    cell = children(library, "cell")[0]
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    return {pin["arguments"][0]: children(pin, "timing") for pin in pins}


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
            return check(self, *arguments)
        except Exception as error:
            self.report(name, [f"{type(error).__name__}: {error}"], "could not be checked")
            return None


def view_files(arguments):
    design = arguments.design
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v", f"{design}.scan"]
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

    faults = []
    for name, def_pin in signals.items():
        sides = {side_of(rect, die) for _, rect in def_pin["shapes"]}
        lef_sides = {side_of(rect, (0, 0, round(size[0] * units), round(size[1] * units)))
                     for _, rect in pins.get(name, {"shapes": set()})["shapes"]}
        if len(sides) != 1 or None in sides or lef_sides != sides:
            faults.append(f"{name}: DEF on {'/'.join(map(str, sides))}, LEF on {'/'.join(map(str, lef_sides))}")
    counts = {}
    for def_pin in signals.values():
        side = side_of(next(iter(def_pin["shapes"]))[1], die) if def_pin["shapes"] else None
        counts[side] = counts.get(side, 0) + 1
    checks.report("lef pin sides", faults, ", ".join(f"{count} {side}" for side, count in sorted(counts.items(), key=str)))

    # Every layer that carries the block's wires is closed, but for an opening
    # around each pin on its own layer, one track pitch wider than the pin.
    # Inside an opening only the block's own metal is obstructed, never a pin,
    # which check_pin_openings.py holds against the DEF.
    clearance = round(arguments.pin_clearance * units)
    openings = {}
    pin_shapes = {}
    for def_pin in signals.values():
        for layer, (x1, y1, x2, y2) in def_pin["shapes"]:
            openings.setdefault(layer, []).append((max(x1 - clearance, die[0]), max(y1 - clearance, die[1]),
                                                   min(x2 + clearance, die[2]), min(y2 + clearance, die[3])))
            pin_shapes.setdefault(layer, []).append((x1, y1, x2, y2))
    faults = [f"no OBS on {layer}" for layer in layers if layer not in obstructions]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    covers = {}
    for layer, rects in sorted(obstructions.items()):
        holes = openings.get(layer, [])
        inside = [rect for rect in rects if any(within(rect, hole) for hole in holes)]
        outside = [rect for rect in rects if rect not in inside]
        covers[layer] = len(inside)
        covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in outside)
        open_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in holes)
        if covered != die_area - open_area:
            faults.append(f"{layer}: OBS covers {covered / units / units:.4f} um2, die less openings "
                          f"{(die_area - open_area) / units / units:.4f} um2")
        blocked = [hole for hole in holes if any(rectangles_overlap(hole, rect) for rect in outside)]
        if blocked:
            faults.append(f"{layer}: {len(blocked)} of {len(holes)} pin openings under OBS")
        closed = [pin for pin in pin_shapes.get(layer, []) if any(rectangles_overlap(pin, rect) for rect in inside)]
        if closed:
            faults.append(f"{layer}: {len(closed)} pins under OBS")
    for layer in openings:
        if layer not in obstructions:
            faults.append(f"{layer}: pins but no OBS")
    opened = ", ".join(f"{len(holes)} on {layer}" for layer, holes in sorted(openings.items()))
    kept = ", ".join(f"{count} on {layer}" for layer, count in sorted(covers.items()) if count)
    checks.report("lef obstructions", faults,
                  f"the block's wires on {', '.join(layers)}, OBS over the die on {', '.join(sorted(obstructions))}, "
                  f"pin openings {opened or 'none'} with {arguments.pin_clearance:g} um around each pin, "
                  f"block metal inside them under OBS ({kept or 'none'})")


def within(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def side_of(rect, outline):
    x1, y1, x2, y2 = rect
    for side, touches in (("south", y1 == outline[1]), ("north", y2 == outline[3]),
                          ("west", x1 == outline[0]), ("east", x2 == outline[2])):
        if touches:
            return side
    return None


def rectangles_overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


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


# The extraction must equal sign-off's of the same layout: byte for byte
# after the header, or else the same nets with each net's total capacitance
# and resistance within this share.
SPEF_SHARE = 0.01


def spef_body(path):
    """SHA-256 of a SPEF from its name map on, which leaves out the date."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*NAME_MAP"):
                digest.update(line)
                break
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_nets(path):
    """Each net's total capacitance and summed resistance, by name."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3])
    return nets


def check_spef_signoff(checks, arguments):
    folder = arguments.signoff.parent / "parasitics"
    for corner in arguments.corners:
        ours = arguments.views / f"{arguments.design}_{corner}.spef"
        theirs = folder / f"{arguments.signoff_corners[corner]}.spef"
        if spef_body(ours) == spef_body(theirs):
            checks.report(f"spef {corner} against sign-off", [], f"equal to {theirs} after the header")
            continue
        own = spef_nets(ours)
        judged = spef_nets(theirs)
        faults = [f"{len(set(own) ^ set(judged))} nets in only one of them"] if set(own) != set(judged) else []
        apart = 0
        for net in sorted(set(own) & set(judged)):
            for index, label in ((0, "capacitance"), (1, "resistance")):
                value, expected = own[net][index], judged[net][index]
                if abs(value - expected) > SPEF_SHARE * max(abs(expected), 1e-9):
                    apart += 1
                    if apart <= 10:
                        faults.append(f"{net}: {label} {value:g} here, {expected:g} in sign-off's")
        if apart > 10:
            faults.append(f"{apart} net figures apart by more than {100 * SPEF_SHARE:g}%")
        checks.report(f"spef {corner} against sign-off", faults,
                      f"{len(own)} nets here, {len(judged)} in {theirs}, each within {100 * SPEF_SHARE:g}%")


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


# ============================================================================
# Scan view
# ============================================================================

def check_scan_view(checks, arguments, layout):
    """The scan view was traced from this DEF, and its chains cover the
    DEF's scan ports, each once, with as many flop records as it states."""
    path = arguments.views / f"{arguments.design}.scan"
    faults = []
    sources, chains, flops, lockups = {}, {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "source" and len(words) == 4:
            sources[words[1]] = (Path(words[2]), words[3])
        elif kind == "chain" and len(words) == 7:
            chains[int(words[1])] = (words[2], words[3], int(words[4]), int(words[5]))
        elif kind == "flop" and len(words) == 10:
            flops[int(words[1])] = flops.get(int(words[1]), 0) + 1
        elif kind == "lockup" and len(words) == 8:
            lockups[int(words[1])] = lockups.get(int(words[1]), 0) + 1
        elif kind in ("design", "pin", "end"):
            continue
        else:
            raise ValueError(f"{path.name} line {number}: unread record '{line}'")
    if "def" not in sources or "netlist" not in sources:
        faults.append("no source def or netlist")
    elif sources["def"][1] != sha256(arguments.def_path):
        faults.append(f"traced from a DEF with SHA-256 {sources['def'][1][:12]}, "
                      f"not {arguments.def_path} ({sha256(arguments.def_path)[:12]})")
    pins = layout[2]
    ports = {name.replace("\\", "") for name in pins}
    ports = {name for name in ports if name.startswith("scan_in[") or name.startswith("scan_out[")}
    listed = [port for chain in chains.values() for port in chain[:2]]
    if sorted(listed) != sorted(ports):
        faults.append(f"chains name {len(listed)} scan ports, the DEF has {len(ports)}")
    for index, (scan_in, scan_out, length, latches) in sorted(chains.items()):
        if flops.get(index, 0) != length or lockups.get(index, 0) != latches:
            faults.append(f"chain {index}: {flops.get(index, 0)} flops and {lockups.get(index, 0)} lockups listed, "
                          f"{length} and {latches} stated")
    checks.report("scan view", faults, f"{len(chains)} chains, {sum(flops.values())} flops, "
                  f"{sum(lockups.values())} lockup latches, traced from this DEF")


# ============================================================================
# Manifest
# ============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    manifest = {"inputs": {}, "views": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "input" and len(words) == 4:
            manifest["inputs"][words[1]] = (words[2], Path(words[3]))
        elif words[0] == "view" and len(words) == 3:
            manifest["views"][words[2]] = words[1]
        elif words[0] in ("date", "commit", "tree"):
            manifest[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"MANIFEST: unread line '{line}'")
    return manifest


def check_manifest(checks, arguments):
    manifest = read_manifest(arguments.views / "MANIFEST")
    faults = [f"no {key}" for key in ("date", "commit", "tree") if key not in manifest]
    faults += [f"no input {kind}" for kind in ("database", "def", "gds", "sdc") if kind not in manifest["inputs"]]
    for kind, (digest, path) in sorted(manifest["inputs"].items()):
        if not path.is_file():
            faults.append(f"{kind} {path}: missing")
        elif sha256(path) != digest:
            faults.append(f"{kind} {path}: changed since the views were written")
    if "def" in manifest["inputs"] and manifest["inputs"]["def"][1] != arguments.def_path.resolve():
        faults.append(f"the checks read {arguments.def_path}, the views {manifest['inputs']['def'][1]}")
    listed = set(manifest["views"])
    for path in view_files(arguments):
        if path.name not in listed:
            faults.append(f"{path.name}: not listed")
        elif not path.is_file() or sha256(path) != manifest["views"][path.name]:
            faults.append(f"{path.name}: differs from the manifest")
    database = manifest["inputs"].get("database", ("?", Path("?")))
    checks.report("manifest", faults, f"commit {manifest.get('commit', '?')[:12]} ({manifest.get('tree', '?')}), "
                  f"{manifest.get('date', '?')}, database {database[0][:12]} {database[1]}, "
                  f"{len(listed)} views hashed")
    return manifest


# ============================================================================
# Against sign-off
# ============================================================================

# Interfaces by port prefix, with the load that the interface specification
# gives each output (section 1). Resets and clocks are not port budgets.
INTERFACES = {"smp_": ("samples", 5.0), "tap_": ("taps", 5.0), "reg_": ("register port", 10.0),
              "jtag_": ("TAP", 10.0), "scan_": ("scan", 10.0)}
NOT_BUDGETS = {"core_clk", "reg_clk", "jtag_tck", "core_rst_n", "reg_rst_n", "jtag_trst_n"}

# Each model figure is compared with sign-off's at every pin, and at the
# worst pin of each interface. An error is optimistic where the model asks
# less of the top than flat timing does (a smaller setup or hold
# requirement or minimum period, an earlier latest or a later earliest
# output change), which can pass a top that fails flat: it is held to 5 ps.
# A pessimistic error costs the top margin only, and is held to the larger
# of 15 ps and 4%. That bound covers two causes measured on run r08: the
# writer's own arc through the TAP's inverter chain, which mixes rise and
# fall (12.6 ps on TAP setup), and the long input wires of the register port
# and samples, which the model lumps at the pin (up to 14 ps on setup).
OPTIMISTIC_PS = 5.0
PESSIMISTIC_PS = 15.0
PESSIMISTIC_SHARE = 0.04

# Sign of an error by kind: +1 where a larger model figure is pessimistic
PESSIMISTIC_SIDE = {"setup": 1, "hold": 1, "late": 1, "early": -1, "period": 1}


def judge(kind, value, expected):
    """The model's error against sign-off, positive where pessimistic, and
    the fault if it is beyond its bound."""
    error = PESSIMISTIC_SIDE[kind] * (value - expected)
    if error < -OPTIMISTIC_PS:
        return error, f"optimistic by {-error:.1f} ps, over {OPTIMISTIC_PS:g} ps"
    limit = max(PESSIMISTIC_PS, PESSIMISTIC_SHARE * abs(expected))
    if error > limit:
        return error, f"pessimistic by {error:.1f} ps, over {limit:.1f} ps"
    return error, None


def tolerance_text():
    return (f"optimistic by more than {OPTIMISTIC_PS:g} ps, or pessimistic by more than {PESSIMISTIC_PS:g} ps or "
            f"{100 * PESSIMISTIC_SHARE:g}% of the figure, whichever is larger")


# The model writer applies the SDC's derates to its setup, hold and period
# checks, but leaves clock-to-output arcs and clock tree paths underated. The
# top derates those as the delays of any cell, so they are compared here
# times the design-wide derate of the mode's SDC.
DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", re.M)


def design_derates(text):
    """The design-wide early and late derates of a written SDC."""
    found = dict((side, float(value)) for side, value in DERATE.findall(text))
    if set(found) != {"early", "late"}:
        raise ValueError(f"the SDC sets design-wide derates {found or 'none'}, not one early and one late")
    return found


def interface(port):
    if port in NOT_BUDGETS:
        return None
    for prefix, (name, _) in INTERFACES.items():
        if port.startswith(prefix):
            return prefix
    return None


def read_port_figures(path):
    figures = {"worst": {}, "clocks": {}, "slews": {}, "input": {}, "output": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "worst":
            figures["worst"][words[1]] = float(words[2])
        elif words[0] == "clock":
            period, minimum, late, early = words[2:6]
            figures["clocks"][words[1]] = {"period": float(period), "minimum": None if minimum == "-" else float(minimum),
                                           "late": float(late), "early": float(early)}
        elif words[0] == "slew":
            figures["slews"][words[1]] = float(words[2])
        elif words[0] in ("input", "output"):
            entry = figures[words[0]].setdefault(words[1], {})
            if words[3] == "none":
                continue
            values = [float(word) for word in words[4:]]
            if len(values) != (6 if words[0] == "input" else 2):
                raise ValueError(f"{path}: {len(values)} figures in '{line}'")
            entry[words[2]] = (words[3], *values)
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    return figures


def signoff_budgets(figures, edges):
    """Each port's figures in the model's terms, counted from the clock edge at
    the block's own clock pin, without uncertainty: inputs' setup and hold at
    the input of the port's driver, outputs' latest and earliest change."""
    budgets = {}
    for port, sides in figures["input"].items():
        for side, (clock, _, end, latency, margin, _, outside) in sides.items():
            edge = figures["clocks"][clock]
            if side == "max":
                budgets[(port, "setup")] = (clock, (end - outside) - (latency - edge["early"]) + margin)
            else:
                budgets[(port, "hold")] = (clock, (latency - edge["late"]) - (end - outside) + margin)
    for port, sides in figures["output"].items():
        for side, (clock, arrival, _) in sides.items():
            edge = figures["clocks"][clock]
            shift = (edge["late"] if side == "max" else edge["early"]) + edges.get(port, 0.0)
            budgets[(port, "late" if side == "max" else "early")] = (clock, arrival - shift)
    return budgets


def model_budgets(library, figures, derates, driver):
    """The same figures read from a timing model at sign-off's slews and loads.
    An output's tables count the block's own wire in the load, which the model
    gives as the pin's capacitance, and the top adds it to its own load. An
    input is driven as the top drives it: the driver's delay into the pin's
    capacitance, derated as any cell's, is added to the model's check, which
    is looked up at the driver's output slew."""
    shapes = templates(library)
    budgets = {}
    cell = children(library, "cell")[0]
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    own_load = {pin["arguments"][0]: float(pin["attributes"]["capacitance"]) for pin in pins}
    for port, timings in port_arcs(library).items():
        prefix = interface(port)
        if prefix is None:
            continue
        slew = figures["slews"].get(port, 0.0)
        for timing in timings:
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if clock not in figures["clocks"]:
                continue
            clock_slew = figures["slews"].get(clock, 0.0)
            tables = {child["type"]: child for child in timing["groups"]}
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew,
                     "input_net_transition": clock_slew,
                     "total_output_net_capacitance": own_load.get(port, 0.0) + INTERFACES[prefix][1]}
            if kind in ("setup_rising", "hold_rising"):
                values = []
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" not in tables:
                        continue
                    delay, output_slew = drive(driver, edge, own_load[port])
                    point["constrained_pin_transition"] = output_slew
                    check = evaluate(tables[f"{edge}_constraint"], shapes, point)
                    values.append(check + derates["late"] * delay if kind == "setup_rising"
                                  else check - derates["early"] * delay)
                value = max(values)
                key = (port, "setup" if kind == "setup_rising" else "hold")
                budgets[key] = (clock, max(value, budgets.get(key, (clock, value))[1]))
            elif kind in ("rising_edge", "falling_edge"):
                # Early times stand in the groups with an sdf_cond.
                values = [evaluate(tables[key], shapes, point) for key in ("cell_rise", "cell_fall") if key in tables]
                shift = figures["clocks"][clock]["period"] / 2 if kind == "falling_edge" else 0.0
                if "sdf_cond" in timing["attributes"]:
                    early = budgets.get((port, "early"), (clock, 1e9))[1]
                    budgets[(port, "early")] = (clock, min(early, derates["early"] * min(values)))
                else:
                    late = budgets.get((port, "late"), (clock, -1e9))[1]
                    budgets[(port, "late")] = (clock, max(late, derates["late"] * max(values)))
                budgets[(port, "edge")] = (clock, shift)
    return budgets


def sdc_driver(text):
    """The one cell, pin and input slews that a written SDC drives its inputs
    with."""
    drivers = set()
    for line in re.findall(r"^set_driving_cell (.*)$", text, re.M):
        options = {name: value.strip("{}") for name, value in re.findall(r"-(\w+) (\S+)", line)}
        drivers.add((options.get("lib_cell"), options.get("pin"),
                     float(options.get("input_transition_rise", 0.0)), float(options.get("input_transition_fall", 0.0))))
    if len(drivers) != 1 or None in next(iter(drivers)):
        raise ValueError(f"the SDC sets {len(drivers)} kinds of driving cell, not one cell and pin")
    return next(iter(drivers))


def library_cell(paths, name):
    """One cell of the Liberty files given, with its library's templates."""
    opening = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        found = opening.search(text)
        if not found:
            continue
        depth = 0
        for end in range(found.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        header = "".join(re.findall(r"lu_table_template\s*\([^)]*\)\s*\{[^}]*\}", text[:found.start()]))
        # The kit ends some simple attributes at the line, without a semicolon.
        body = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$", r"\1;", header + text[found.start():end + 1], flags=re.M)
        library = read_liberty_text(f"library (kit) {{ {body} }}")
        return library, path
    raise ValueError(f"no Liberty file of sign-off's holds {name}")


def drive(driver, edge, load):
    """Delay and output slew of the driving cell on one edge, into a load.
    The delay is counted as the timer counts a driving cell's, less its delay
    into no load, which the input delay is taken to hold."""
    library, pin, slews = driver
    cell = children(library, "cell")[0]
    timings = [timing for output in children(cell, "pin") if output["arguments"][0] == pin
               for timing in children(output, "timing")]
    if len(timings) != 1:
        raise ValueError(f"the driving cell has {len(timings)} arcs to {pin}, not one")
    tables = {child["type"]: child for child in timings[0]["groups"]}
    point = {"input_net_transition": slews[edge], "total_output_net_capacitance": load}
    unloaded = dict(point, total_output_net_capacitance=0.0)
    shapes = templates(library)
    delay = evaluate(tables[f"cell_{edge}"], shapes, point) - evaluate(tables[f"cell_{edge}"], shapes, unloaded)
    return delay, evaluate(tables[f"{edge}_transition"], shapes, point)


def signoff_libraries(arguments, mode, corner):
    script = (arguments.signoff.parent / "timing" / mode / arguments.signoff_corners[corner] / "sta.tcl").read_text()
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    here = re.search(r'set ::so::here "([^"]*)"', script)
    if not found or not here:
        raise ValueError(f"sign-off's script of {mode} {corner} sets no ::so::libs or ::so::here")
    # Its paths name the folder where it ran.
    origin = str(Path(here.group(1)).parent.parent.parent)
    return [Path(path.replace(origin, str(arguments.signoff.parent), 1)) for path in re.findall(r'"([^"]*)"', found.group(1))]


def worst_by_interface(budgets):
    """Worst figure of each interface and kind: the largest setup, hold and
    latest change, the smallest earliest change, with its pin."""
    worst = {}
    for (port, kind), (clock, value) in budgets.items():
        prefix = interface(port)
        if prefix is None or kind == "edge":
            continue
        key = (prefix, kind)
        larger = kind != "early"
        if key not in worst or (value > worst[key][1] if larger else value < worst[key][1]):
            worst[key] = (port, value, clock)
    return worst


def item_ps(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            return 1000.0 * float(item["text"].split()[0])
    raise ValueError(f"sign-off's report has no item {name}")


def check_signoff_report(checks, arguments, manifest):
    report = json.loads(arguments.signoff.read_text())
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"verdict {report.get('verdict')}")
    judged = report.get("inputs", {})
    for kind, key in (("def", "build/flow/results/6_final.def"), ("sdc", "constraints/urtite_mnt.sdc")):
        digest = manifest["inputs"].get(kind, ("?",))[0]
        if judged.get(key) != digest:
            faults.append(f"sign-off judged {key} {str(judged.get(key))[:12]}, the views read {digest[:12]}")
    checks.report("signoff report", faults, f"{arguments.signoff}, verdict {report.get('verdict')}, "
                  f"judged DEF {str(judged.get('build/flow/results/6_final.def'))[:12]}")
    return report


def check_signoff(checks, arguments, report, mode, corner):
    figures = read_port_figures(arguments.checks / f"signoff_{mode}_{corner}.txt")
    judged = arguments.signoff_corners[corner]

    # The session must time the layout as sign-off did.
    outputs = [sides for sides in figures["output"].values()]
    session = {"setup": figures["worst"]["max"], "hold": figures["worst"]["min"],
               "output_setup": min(sides["max"][2] for sides in outputs if "max" in sides),
               "output_hold": min(sides["min"][2] for sides in outputs if "min" in sides)}
    faults = []
    for name, value in session.items():
        expected = item_ps(report, f"{name}/{mode}/{judged}")
        # The session's worst slacks take the outputs in too.
        if name in ("setup", "hold"):
            expected = min(expected, item_ps(report, f"output_{name}/{mode}/{judged}"))
        if abs(value - expected) > 1.0:
            faults.append(f"{name}: {value:.1f} ps here, {expected:.1f} ps in sign-off's report")
    checks.report(f"signoff {mode} {corner} session", faults,
                  ", ".join(f"{name} {value:.1f} ps" for name, value in session.items()) + f", as sign-off at {judged}")

    library = read_liberty(arguments.views / f"{arguments.design}_{mode}_{corner}.lib")
    sdc = (arguments.views / f"{arguments.design}_{mode}.sdc").read_text()
    derates = design_derates(sdc)
    cell, pin, rise, fall = sdc_driver(sdc)
    kit, _ = library_cell(signoff_libraries(arguments, mode, corner), cell)
    pins = model_budgets(library, figures, derates, (kit, pin, {"rise": rise, "fall": fall}))
    edges = {port: value for (port, kind), (_, value) in pins.items() if kind == "edge"}
    model = worst_by_interface(pins)
    judged_budgets = worst_by_interface(signoff_budgets(figures, edges))
    faults = []
    lines = []
    clock = arguments.clock
    period = [evaluate(child, templates(library), {}) for timing in port_arcs(library).get(clock, [])
              if timing["attributes"].get("timing_type") == "minimum_period"
              for child in timing["groups"] if child["type"] == "rise_constraint"]
    minimum = figures["clocks"][clock]["minimum"]
    comparisons = [(f"{clock} minimum period", period[0] if period else None, minimum)]
    for key in sorted(set(model) | set(judged_budgets)):
        prefix, kind = key
        # The scan pins are cut from timing outside shift.
        if prefix == "scan_" and mode != "shift":
            continue
        comparisons.append((f"{INTERFACES[prefix][0]} {kind}", model.get(key, (None, None))[1],
                            judged_budgets.get(key, (None, None))[1]))
    for name, value, expected in comparisons:
        if value is None or expected is None:
            faults.append(f"{name}: {'no arc in the model' if value is None else 'no path in sign-off'}")
            continue
        kind = "period" if name.endswith("minimum period") else name.split()[-1]
        error, fault = judge(kind, value, expected)
        lines.append(f"{name} {value:.1f}/{expected:.1f}")
        if fault:
            faults.append(f"{name}: model {value:.1f} ps, sign-off {expected:.1f} ps, {fault}")
    checks.report(f"liberty {mode} {corner} against sign-off", faults,
                  f"{len(comparisons)} figures at the worst pin, output arcs and {cell} on inputs times "
                  f"{derates['late']:g} late and {derates['early']:g} early, model/sign-off in ps: " + ", ".join(lines))
    apart = sorted({fault.split(":")[0] for fault in faults})

    # Every pin
    judged_pins = signoff_budgets(figures, edges)
    errors = {}
    pin_faults = []
    count = 0
    for key in sorted(set(pins) | set(judged_pins)):
        port, kind = key
        prefix = interface(port)
        if kind == "edge" or prefix is None or (prefix == "scan_" and mode != "shift"):
            continue
        value = pins.get(key, (None, None))[1]
        expected = judged_pins.get(key, (None, None))[1]
        if value is None or expected is None:
            pin_faults.append(f"{port} {kind}: {'no arc in the model' if value is None else 'no path in sign-off'}")
            continue
        count += 1
        error, fault = judge(kind, value, expected)
        errors[key] = (error, value, expected)
        if fault:
            pin_faults.append(f"{port} {kind}: model {value:.1f} ps, sign-off {expected:.1f} ps, {fault}")
            apart.append(f"{port} {kind}")
    extremes = []
    for prefix, (name, _) in INTERFACES.items():
        own = [(error, port, kind) for (port, kind), (error, _, _) in errors.items() if interface(port) == prefix]
        if own:
            low, high = min(own), max(own)
            extremes.append(f"{name} {low[0]:+.1f} ({low[1]} {low[2]}) to {high[0]:+.1f} ({high[1]} {high[2]})")
    checks.report(f"liberty {mode} {corner} against sign-off by pin", pin_faults,
                  f"{count} figures, error in ps (negative where optimistic): " + ", ".join(extremes))
    return {"figures": figures, "signoff": judged_budgets, "model": model, "library": library, "apart": apart,
            "errors": errors}


# ============================================================================
# Figures for the integration notes
# ============================================================================

def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule, ""])


def insertion(arguments, corner, figures, library):
    """Arrival of the clock at every register of the core clock, macros aside,
    from sign-off's own record of the mode and corner, counted from the block's
    clock pin; and the model's clock tree paths at the same clock slew."""
    judged = arguments.signoff_corners[corner]
    record = arguments.signoff.parent / "timing" / "func" / judged / "sta.tsv"
    late = figures["clocks"][arguments.clock]["late"]
    arrivals = []
    with open(record) as stream:
        for line in stream:
            if line.startswith("sink\t"):
                _, clock, _, arrival = line.rstrip("\n").split("\t")
                if clock == arguments.clock:
                    arrivals.append(1000.0 * float(arrival) - late)
    if not arrivals:
        raise ValueError(f"{record} holds no register of {arguments.clock}")
    shapes = templates(library)
    point = {"input_net_transition": figures["slews"].get(arguments.clock, 0.0)}
    tree = {}
    for timing in port_arcs(library).get(arguments.clock, []):
        kind = timing["attributes"].get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [evaluate(child, shapes, point) for child in timing["groups"] if child["type"] in ("cell_rise",)]
            tree[kind] = values[0]
    return len(arrivals), min(arrivals), max(arrivals), sum(arrivals) / len(arrivals), tree


def write_figures(checks, arguments, manifest, results):
    def ps(value):
        return f"{value:.1f}"

    digest, def_path = manifest["inputs"]["def"]
    lines = [
        ".. " + "=" * 76,
        "   views_figures.rst    Port budgets and core clock insertion of the views",
        "   " + "=" * 76,
        "",
        ".. Generated by scripts/check_views.py from make views. Do not edit by hand.",
        "",
        "#" * 34,
        "urtite-mnt hand-off view figures",
        "#" * 34,
        "",
        "1 Source",
        "========",
        "",
        f"The figures come from the routed layout that the hand-off views were written from, whose DEF has the",
        f"SHA-256 ``{digest[:16]}``, at commit ``{manifest['commit'][:12]}`` ({manifest['tree']}). Sign-off judged the",
        f"same DEF and SDC and passed it. Each mode and corner was timed with sign-off's libraries, parasitics and",
        f"settings. Times are in ps and count from the clock's edge at the block's own clock pin, without clock",
        f"uncertainty, as the timing models count them. The models' setup, hold and period checks include the",
        f"block's OCV derates. Their clock-to-output arcs do not, because the SoC applies its own derate to them as",
        f"to any cell, and they are compared here with that derate applied.",
        "",
        "``make views`` compares every timing model with these figures at every pin, and at the worst pin of each",
        "interface. An error is optimistic where the model asks less of the SoC than flat timing does: a smaller",
        "setup or hold requirement or minimum period, an earlier latest or a later earliest output change. Such an",
        "error can pass a top that fails when timed flat, while a pessimistic one costs the top margin only.",
    ]
    lines += textwrap.wrap(
        f"The check fails where a model is {tolerance_text()}. The pessimistic bound covers two causes measured on "
        "run r08: the model writer's arc through the TAP's inverter chain, which mixes rising and falling delays "
        "(12.6 ps on TAP setup), and the long input wires that the model lumps at the pin (up to 14 ps on "
        "setup).", 105)
    apart = sorted({name for result in results.values() if result for name in result["apart"]})
    lines += textwrap.wrap(f"On this layout the models are outside that bound in: {', '.join(apart)}. Until they "
                           "are within it, the figures below, not the models, are the budgets that the SoC must "
                           "meet.", 105) if apart else ["On this layout every model is within that bound."]
    lines += [""]
    lines += [
        "2 Core clock insertion delay",
        "============================",
        "",
        f"The table below gives the arrival of ``{arguments.clock}`` at the block's registers in the ``func`` mode,",
        "from the block's clock pin, with the macros left out. The port budgets of the specification count",
        "from the mean. The last two columns give the timing model's shortest and longest clock tree paths.",
        "",
    ]
    rows = [["Corner", "Registers", "Minimum", "Maximum", "Mean", "Model minimum", "Model maximum"]]
    for corner in arguments.corners:
        result = results.get(("func", corner))
        if not result:
            raise ValueError(f"no figures of func at {corner}")
        count, low, high, mean, tree = insertion(arguments, corner, result["figures"], result["library"])
        rows.append([corner, f"{count:,}", ps(low), ps(high), ps(mean),
                     ps(tree.get("min_clock_tree_path", float("nan"))), ps(tree.get("max_clock_tree_path", float("nan")))])
    lines += [table(rows)]

    lines += [
        "3 Port budgets",
        "==============",
        "",
        "The tables below give, for each interface and corner, what the SoC must meet at the block's pins,",
        "at the worst pin of the interface. Input setup is the time before the clock edge by which the data",
        "must arrive (a negative value means after the edge), and input hold the time after the edge for which",
        "it must stay. Output latest and earliest are the times after the edge at which an output changes.",
        "``jtag_tdo`` changes after the falling edge of ``jtag_tck`` and counts from it. The scan pins are",
        "timed in the ``shift`` mode, the others in ``func``. Loads are those of the interface specification",
        "(5 fF on the south edge, 10 fF on the north edge). Inputs are driven by the cell that it states, and",
        "their times count at that cell's input, so that they hold its delay into the block's own wire.",
        "",
    ]
    number = 0
    for prefix, (name, _) in INTERFACES.items():
        mode = "shift" if prefix == "scan_" else "func"
        rows = [["Corner", "Clock", "Input setup", "Input hold", "Output latest", "Output earliest"]]
        for corner in arguments.corners:
            budgets = results[(mode, corner)]["signoff"]
            cells = []
            clock = "-"
            for kind in ("setup", "hold", "late", "early"):
                entry = budgets.get((prefix, kind))
                if entry:
                    clock = entry[2]
                cells.append(f"{ps(entry[1])} ({entry[0]})" if entry else "-")
            rows.append([corner, f"``{clock}``"] + cells)
        number += 1
        lines += [f"3.{number} {name[0].upper() + name[1:]}", "-" * (len(name) + 4), "",
                  f"The {name} pins (``{prefix}*``) in the ``{mode}`` mode, with the worst pin in parentheses:", "",
                  table(rows)]

    lines += [
        "4 Model error",
        "=============",
        "",
        "The table below gives, for each interface and corner, the model's largest optimistic and pessimistic",
        "error against the figures above over all its pins, in ps, with the pin and figure in parentheses.",
        "Optimistic errors are negative. The scan pins are taken from the ``shift`` mode, the others from",
        "``func``.",
        "",
    ]
    rows = [["Interface", "Corner", "Most optimistic", "Most pessimistic"]]
    for prefix, (name, _) in INTERFACES.items():
        mode = "shift" if prefix == "scan_" else "func"
        for corner in arguments.corners:
            errors = [(error, port, kind) for (port, kind), (error, _, _) in results[(mode, corner)]["errors"].items()
                      if interface(port) == prefix]
            if not errors:
                raise ValueError(f"no pin of the {name} compared in {mode} at {corner}")
            low, high = min(errors), max(errors)
            rows.append([name, corner, f"{low[0]:+.1f} ({low[1]} {low[2]})" if low[0] < 0 else "none",
                         f"{high[0]:+.1f} ({high[1]} {high[2]})" if high[0] > 0 else "none"])
    lines += [table(rows)]

    arguments.figures.write_text("\n".join(lines))
    checks.report("figures", [], f"wrote {arguments.figures}")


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
    parser.add_argument("--pin-clearance", type=float, default=0.048,
                        help="opening around each pin in the abstract's obstruction, um (one M5 pitch)")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report of the run that judged this layout")
    parser.add_argument("--signoff-corner", dest="signoff_corners", action="append", default=[],
                        help="a corner and sign-off's name of it, as slow=SS")
    parser.add_argument("--figures", type=Path, help="reStructuredText file of the port budgets and insertion delay to write")
    arguments = parser.parse_args()
    arguments.signoff_corners = dict(pair.split("=", 1) for pair in arguments.signoff_corners)

    unknown = [mode for mode in arguments.modes if mode not in MODES]
    unknown += [corner for corner in arguments.corners if corner not in arguments.signoff_corners]
    if unknown or arguments.slow not in arguments.corners or arguments.fast not in arguments.corners:
        parser.error(f"modes must be among {', '.join(MODES)}, every corner needs --signoff-corner, "
                     "and --slow and --fast must be among the corners")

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
        checks.run("spef against sign-off", check_spef_signoff, arguments)
        checks.run("liberty read back", check_readback, arguments, layout)
        checks.run("scan view", check_scan_view, arguments, layout)
    for mode in arguments.modes:
        checks.run(f"sdc {mode}", check_sdc, arguments, mode)
        checks.run(f"liberty {mode} corners", check_corners, arguments, mode)

    manifest = checks.run("manifest", check_manifest, arguments)
    report = checks.run("signoff report", check_signoff_report, arguments, manifest) if manifest else None
    results = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            if report is None:
                checks.report(f"liberty {mode} {corner} against sign-off", ["no manifest or sign-off report"], "not compared")
                continue
            results[(mode, corner)] = checks.run(f"liberty {mode} {corner} against sign-off", check_signoff,
                                                 arguments, report, mode, corner)
    if arguments.figures:
        checks.run("figures", write_figures, arguments, manifest, results)

    print(f"views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
