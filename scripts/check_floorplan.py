#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design and flow settings against floorplan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = 7
MACRO_COUNT = 26

SOUTH_PREFIXES = ("smp_", "tap_", "core_clk", "core_rst_n")
NORTH_PREFIXES = ("reg_", "jtag_", "scan_")


def detector_order():
    """South pins from west to east, as the detector expects them."""
    order = []
    for lane in range(4):
        order += [f"smp_data[{8 * lane + bit}]" for bit in range(8)]
        order.append(f"smp_dec[{lane}]")
    order += [f"smp_zone[{bit}]" for bit in range(5)]
    order += ["smp_sector", "core_clk", "core_rst_n", "tap_ready", "tap_valid"]
    order += [f"tap_zone[{bit}]" for bit in range(5)]
    order += [f"tap_ctx[{bit}]" for bit in range(7)]
    order += [f"tap_data[{bit}]" for bit in range(64)]
    return order


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size and class of every macro, in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def sections(text):
    """The statements of each DEF section, split at the semicolons."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    parts = sections(text)
    components = []
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", statement)
        if match:
            name, master = match.groups()
            status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
            components.append({
                "name": name.replace("\\", ""), "master": master, "status": status,
                "x": int(x) / units if x else None, "y": int(y) / units if y else None, "orient": orient})
    pins = []
    for statement in parts.get("PINS", []):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins.append({
            "name": name, "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None})
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", " ".join(parts.get("NETS", []))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "routed_layers": routed_layers}


# ============================================================================
# Geometry
# ============================================================================

def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def is_physical(master):
    return master["class"].startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER")) or master["class"] == "CORE ANTENNACELL"


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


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


def check_settings(report, settings):
    utilization = float(settings.get("FLOORPLAN_UTILIZATION", "nan"))
    report.check("settings/utilization", utilization == UTILIZATION,
                 f"FLOORPLAN_UTILIZATION {utilization:g}%, target {UTILIZATION:g}%")
    aspect = float(settings.get("FLOORPLAN_ASPECT", "nan"))
    report.check("settings/aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"FLOORPLAN_ASPECT {aspect:g}, target {ASPECT:g}")
    low = layer_index(settings.get("MIN_ROUTING_LAYER"))
    high = layer_index(settings.get("MAX_ROUTING_LAYER"))
    pin = layer_index(settings.get("PIN_LAYER"))
    good = low is not None and high is not None and 1 <= low <= high <= TOP_SIGNAL_LAYER
    report.check("settings/routing_layers", good,
                 f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, allowed M1 to M{TOP_SIGNAL_LAYER}")
    report.check("settings/pin_layer", good and pin is not None and low <= pin <= high,
                 f"pins on {settings.get('PIN_LAYER')}")


def check_floorplan(report, design, masters, settings):
    margin = float(settings["CORE_MARGIN"])
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            report.check("floorplan/masters", False, f"{component['master']} is in no LEF")
            return core
        if not is_physical(master):
            area += master["width"] * master["height"]
    utilization = 100.0 * area / (width * height)
    report.check("floorplan/utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the {width:.2f} x {height:.2f} um core, target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%")
    aspect = width / height
    report.check("floorplan/aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
                 f"width over height {aspect:.3f}, target {ASPECT:g} with the long edge south")
    return core


def classify(macros):
    """Macros by role and index, as the macro script finds them."""
    roles = {"bank": {}, "derivative": {}, "accumulator": {}, "table": {}}
    unknown = []
    for component in macros:
        name, master = component["name"], component["master"]
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        lane = re.search(r"u_lane(\d+)", name)
        table = re.search(r"u_table(\d+)", name)
        if master == "fakeram7_256x32" and bank:
            roles["bank"][int(bank.group(1))] = component
        elif master == "fakeram7_128x64" and lane:
            roles["derivative"][int(lane.group(1))] = component
        elif master == "fakeregfile_128x64" and lane:
            roles["accumulator"][int(lane.group(1))] = component
        elif master == "fakeregfile_128x64" and table:
            roles["table"][int(table.group(1))] = component
        else:
            unknown.append(name)
    return roles, unknown


def check_macros(report, design, masters, settings, core):
    macros = [component for component in design["components"] if masters[component["master"]]["class"].startswith("BLOCK")]
    report.check("macros/count", len(macros) == MACRO_COUNT, f"{len(macros)} macros, expected {MACRO_COUNT}")
    roles, unknown = classify(macros)
    expected = {"bank": 16, "derivative": 4, "accumulator": 4, "table": 2}
    complete = not unknown and all(sorted(roles[role]) == list(range(count)) for role, count in expected.items())
    report.check("macros/roles", complete,
                 f"unknown {unknown}" if unknown else ", ".join(f"{len(roles[role])} {role}" for role in expected))
    if not complete:
        return

    boxes = {component["name"]: box(component, masters) for component in macros}
    loose = [component["name"] for component in macros if component["status"] != "FIXED"]
    report.check("macros/fixed", not loose, f"not fixed: {loose}" if loose else "all fixed")
    outside = [name for name, bounds in boxes.items()
               if bounds[0] < core[0] - 1e-6 or bounds[1] < core[1] - 1e-6 or bounds[2] > core[2] + 1e-6 or bounds[3] > core[3] + 1e-6]
    report.check("macros/inside_core", not outside, f"outside: {outside}" if outside else "all inside the core")
    names = sorted(boxes)
    clashes = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
               if overlap(boxes[first], boxes[second])]
    report.check("macros/overlap", not clashes, f"overlapping: {clashes[:4]}" if clashes else "none overlap")

    # Pairs: the west macro mirrored (FN in DEF) with its pins on its east edge,
    # facing the east macro's west-edge pins across the channel.
    pairs = [(roles["bank"][2 * pair], roles["bank"][2 * pair + 1]) for pair in range(8)]
    pairs += [(roles["derivative"][lane], roles["accumulator"][lane]) for lane in range(4)]
    pairs.append((roles["table"][0], roles["table"][1]))
    low = float(settings["MACRO_CHANNEL_MIN"])
    high = float(settings["MACRO_CHANNEL"])
    wrong = []
    channels = []
    for west, east in pairs:
        channel = boxes[east["name"]][0] - boxes[west["name"]][2]
        channels.append(channel)
        if west["orient"] != "FN" or east["orient"] != "N" or not low - 1e-3 <= channel <= high + 1e-3:
            wrong.append(f"{west['name']} {west['orient']} | {channel:.2f} um | {east['name']} {east['orient']}")
    report.check("macros/mirrored_pairs", not wrong,
                 "; ".join(wrong[:4]) if wrong else f"13 pairs face their channels, {min(channels):.2f} to {max(channels):.2f} um")

    # Rows: banks flush with the north edge in index order, and lanes, then
    # the tap tables, along the south row.
    north = [roles["bank"][index] for index in range(16)]
    flush = all(core[3] - boxes[bank["name"]][3] < 2.16 + 1e-6 for bank in north)
    ordered = all(boxes[north[index]["name"]][0] < boxes[north[index + 1]["name"]][0] for index in range(15))
    report.check("macros/north_row", flush and ordered, "statistics banks flush north, 0 to 15 west to east"
                 if flush and ordered else "statistics banks not flush with the north edge or out of order")
    south_y = core[1] + float(settings["SOUTH_BAND"])
    south = []
    for lane in range(4):
        south += [roles["derivative"][lane], roles["accumulator"][lane]]
    south += [roles["table"][0], roles["table"][1]]
    level = all(abs(boxes[component["name"]][1] - south_y) < 1e-3 for component in south)
    ordered = all(boxes[south[index]["name"]][0] < boxes[south[index + 1]["name"]][0] for index in range(len(south) - 1))
    report.check("macros/south_row", level and ordered,
                 f"south row at {south_y:.2f} um, lanes 0 to 3 then the tap tables" if level and ordered
                 else "south row off its height or out of order")
    return boxes


def check_keepouts(report, design, masters, settings, boxes):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    zones = [(bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y) for bounds in boxes.values()]
    row_height = 0.27
    rows = [(row[0], row[1], row[2], row[1] + row_height) for row in design["rows"]]
    bad_rows = sum(1 for row in rows for zone in zones if overlap(row, zone))
    report.check("keepout/rows", bad_rows == 0, f"{bad_rows} rows inside a macro halo of {halo_x:g} x {halo_y:g} um")
    cells = [component for component in design["components"]
             if not masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None]
    bad_cells = [cell["name"] for cell in cells for zone in zones if overlap(box(cell, masters), zone)]
    report.check("keepout/cells", not bad_cells, f"{len(bad_cells)} cells inside a macro halo, such as {bad_cells[:3]}"
                 if bad_cells else f"no cell inside a macro halo")

    taps = {}
    for component in design["components"]:
        if masters[component["master"]]["class"].startswith("CORE WELLTAP") and component["x"] is not None:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    bare = [row for row in design["rows"]
            if not any(row[0] - 1e-6 <= x < row[2] for x in taps.get(round(row[1], 3), []))]
    short = sum(1 for row in design["rows"] if row[2] - row[0] < float(settings["TAP_SHORT_ROW"]))
    report.check("taps/every_row", not bare, f"{len(bare)} of {len(design['rows'])} row pieces without a tap" if bare
                 else f"all {len(design['rows'])} row pieces have a tap, {short} of them under {settings['TAP_SHORT_ROW']} um")


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    pins = {pin["name"]: pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")}
    order = detector_order()
    missing = [name for name in order if name not in pins]
    report.check("pins/south_present", not missing, f"missing {missing[:5]}" if missing else f"{len(order)} south pins")
    layer = settings.get("PIN_LAYER")
    wrong_layer = [name for name, pin in pins.items() if pin["layer"] != layer]
    report.check("pins/layer", not wrong_layer, f"not on {layer}: {wrong_layer[:5]}" if wrong_layer else f"all {len(pins)} on {layer}")
    south = [name for name in pins if name.startswith(SOUTH_PREFIXES)]
    north = [name for name in pins if name.startswith(NORTH_PREFIXES)]
    other = [name for name in pins if name not in south and name not in north]
    off_south = [name for name in south if pins[name]["y"] is None or abs(pins[name]["y"] - y0) > 0.1]
    off_north = [name for name in north if pins[name]["y"] is None or abs(pins[name]["y"] - y1) > 0.1]
    report.check("pins/sides", not (off_south or off_north or other),
                 f"south off edge {off_south[:3]}, north off edge {off_north[:3]}, without a side {other[:3]}"
                 if off_south or off_north or other else f"{len(south)} south, {len(north)} north")
    if not missing and not off_south:
        xs = [pins[name]["x"] for name in order]
        swapped = [order[index] for index in range(len(xs) - 1) if xs[index] >= xs[index + 1]]
        report.check("pins/detector_order", not swapped, f"out of order after {swapped[:3]}" if swapped
                     else "south pins in the detector's order, west to east")


def read_pin_order(path):
    """Rows of the pin order tables: pin, side, layer, position and the order
    along its edge."""
    rows = []
    for line in open(path):
        match = re.match(r"(\d+)\s+``(\S+)``\s+(\w+)\s+(\S+)\s+(-?[\d.]+)\s", line)
        if match:
            order, name, side, layer, position = match.groups()
            rows.append({"order": int(order), "name": name, "side": side, "layer": layer, "position": float(position)})
    return rows


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    if pin["y"] is None:
        return None
    for side, distance in (("south", pin["y"] - y0), ("north", pin["y"] - y1), ("west", pin["x"] - x0), ("east", pin["x"] - x1)):
        if abs(distance) <= 0.1:
            return side
    return "inside"


def check_pin_order(report, design, path):
    if not os.path.exists(path):
        report.check("pins/pin_order", False, f"missing {path}")
        return
    rows = read_pin_order(path)
    die = design["die"]
    pins = {pin["name"]: pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    listed = {row["name"] for row in rows}
    faults += [f"{name} not in the table" for name in sorted(set(pins) - listed)]
    faults += [f"{name} not placed" for name in sorted(listed - set(pins))]
    placed_order = {}
    for side in ("south", "north", "west", "east"):
        ordered = sorted((name for name, pin in pins.items() if pin_side(pin, die) == side), key=lambda name: pins[name]["x"]
                         if side in ("south", "north") else pins[name]["y"])
        placed_order.update({name: index + 1 for index, name in enumerate(ordered)})
    for row in rows:
        pin = pins.get(row["name"])
        if pin is None:
            continue
        side = pin_side(pin, die)
        along = (pin["x"] - die[0]) if side in ("south", "north") else (pin["y"] - die[1])
        if side != row["side"] or pin["layer"] != row["layer"]:
            faults.append(f"{row['name']} on {side} {pin['layer']}, table {row['side']} {row['layer']}")
        elif placed_order.get(row["name"]) != row["order"] or abs(along - row["position"]) > 0.001:
            faults.append(f"{row['name']} {placed_order.get(row['name'])}th at {along:.3f} um, "
                          f"table {row['order']}th at {row['position']:.3f} um")
    report.check("pins/pin_order", bool(rows) and not faults, "; ".join(faults[:4]) if faults
                 else f"{len(rows)} pins in the order, sides, layers and positions of {os.path.basename(path)}")


def check_routing(report, design):
    high = [layer for layer in design["routed_layers"] if layer_index(layer) and layer_index(layer) > TOP_SIGNAL_LAYER]
    report.check("routing/signal_layers", not high, f"signal wires on {sorted(high)}" if high
                 else f"signal wires only on {sorted(design['routed_layers']) or 'no layer yet'}")


def check_bumps(report, committed, built):
    def body(path):
        with open(path) as text:
            return [line for line in text if not line.startswith("#")]
    if not os.path.exists(committed) or not os.path.exists(built):
        report.check("bumps/current", False, f"missing {committed if not os.path.exists(committed) else built}")
        return
    same = body(committed) == body(built)
    report.check("bumps/current", same, "feed points match the layout" if same
                 else f"{committed} differs from {built}: run make bumps and commit it")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--floorplan", help="floorplan DEF; default 2_floorplan.def beside the placed one")
    parser.add_argument("--bumps", help="committed feed points; default bumps.toml beside the config")
    parser.add_argument("--bumps-built", help="feed points of this layout; default bumps.toml beside the placed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--pin-order", help="pin order tables; default doc/pin_order.rst of the checkout")
    arguments = parser.parse_args()
    pin_order = arguments.pin_order or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                    "doc", "pin_order.rst")

    results = os.path.dirname(os.path.abspath(arguments.placed))
    floorplan = arguments.floorplan or os.path.join(results, "2_floorplan.def")
    bumps = arguments.bumps or os.path.join(os.path.dirname(os.path.abspath(arguments.config)), "bumps.toml")
    bumps_built = arguments.bumps_built or os.path.join(results, "bumps.toml")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))

    for path in [arguments.placed, arguments.config, floorplan] + lefs:
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} does not exist")
            print("0 passed, 1 failed")
            return 1

    report = Report()
    settings = read_config(arguments.config)
    masters = read_lefs(lefs)
    check_settings(report, settings)
    core = check_floorplan(report, read_def(floorplan), masters, settings)
    placed = read_def(arguments.placed)
    boxes = check_macros(report, placed, masters, settings, core)
    if boxes:
        check_keepouts(report, placed, masters, settings, boxes)
    check_pins(report, placed, settings)
    check_pin_order(report, placed, pin_order)
    check_routing(report, placed)
    check_bumps(report, bumps, bumps_built)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
