#!/usr/bin/env python3
# ============================================================================
# check_frame.py    Layout against the kept frame of release 1.1
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

GRID_LAYERS = ("M8", "M9")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "north", "west", "east")


# ============================================================================
# DEF reader
# ============================================================================

def statements(path, sections):
    """Statements of the named DEF sections, each as (section, text), and the
    header lines before the first section."""
    header = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = line.strip()
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield current, " ".join(text), header
                text = []


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path, masters=None):
    """Outline, signal pins, supply pin shapes, instances of the given
    masters and the M8 and M9 supply wiring of a DEF, in database units."""
    design = {"pins": {}, "supply_pins": [], "macros": {}, "stripes": [], "vias": {}}
    net = None
    header = {}
    for section, text, header in statements(path, ("PINS", "COMPONENTS", "SPECIALNETS")):
        if section == "PINS":
            name = re.match(r"-\s+(\S+)", text).group(1).replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            shapes = [(layer, tuple(numbers(box))) for layer, box in
                      re.findall(r"\+\s+LAYER\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", text)]
            if not place:
                design["pins"][name] = None
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if use and use.group(1) in SUPPLY_USES:
                for layer, (x0, y0, x1, y1) in shapes:
                    design["supply_pins"].append((name, layer, x + x0, y + y0, x + x1, y + y1))
            else:
                design["pins"][name] = {"x": x, "y": y, "orient": orient, "shapes": shapes}
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if masters is not None and match.group(2) not in masters:
                continue
            place = re.search(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            design["macros"][match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else "UNPLACED"}
        elif section == "SPECIALNETS":
            net = re.match(r"-\s+(\S+)", text).group(1)
            for part in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
                wire = re.match(r"\s*(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?(.*)$", part.strip().rstrip(";"))
                if not wire:
                    continue
                layer, width, rest = wire.groups()
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
                via = re.search(r"\)\s*(\w+)\s*$", rest)
                if via and len(points) == 1:
                    x, y = int(points[0][0]), int(points[0][1])
                    if layer in GRID_LAYERS or re.search(r"via[78]_[89]", via.group(1)):
                        design["vias"].setdefault((net, via.group(1), y), []).append(x)
                elif layer in GRID_LAYERS and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["stripes"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if "DIEAREA" not in header or "UNITS" not in header:
        raise ValueError(f"{path} has no DIEAREA or UNITS line")
    design["units"] = numbers(header["UNITS"])[0]
    design["die"] = tuple(numbers(header["DIEAREA"]))
    return design


def edge_of(pin, die):
    """Edge that a pin's shapes touch."""
    x0, y0, x1, y1 = die
    for _, (left, bottom, right, top) in pin["shapes"]:
        if pin["y"] + bottom <= y0:
            return "south"
        if pin["y"] + top >= y1:
            return "north"
        if pin["x"] + left <= x0:
            return "west"
        if pin["x"] + right >= x1:
            return "east"
    return "inside"


def pin_order(design):
    """Signal pins of each edge, west to east or south to north."""
    order = {edge: [] for edge in EDGES + ("inside",)}
    for name, pin in design["pins"].items():
        if pin is not None:
            edge = edge_of(pin, design["die"])
            order[edge].append((pin["x"] if edge in ("south", "north") else pin["y"], name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def bump_sites(die, origin, pitch, pad, units):
    """Bump centres and nets, VDD and VSS in a checkerboard, as the floorplan lays them."""
    sites = []
    column = 0
    while (origin[0] + column * pitch - pad / 2) * units < die[2]:
        line = 0
        while (origin[1] + line * pitch - pad / 2) * units < die[3]:
            x = round((origin[0] + column * pitch) * units)
            y = round((origin[1] + line * pitch) * units)
            sites.append((x, y, "VDD" if (column + line) % 2 == 0 else "VSS"))
            line += 1
        column += 1
    return sites


def straps_under(design, site, pad, units):
    """Centres of the M9 stripes of a bump's net that pass under its pad."""
    x, y, net = site
    half = pad * units / 2
    found = set()
    for stripe_net, layer, _, x0, y0, x1, y1 in design["stripes"]:
        if stripe_net == net and layer == "M9" and x0 == x1 and abs(x0 - x) <= half \
                and min(y0, y1) <= y + half and max(y0, y1) >= y - half:
            found.add(x0)
    return sorted(found)


def read_bump_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(BUMP_PITCH|BUMP_ORIGIN|BUMP_PAD)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    missing = {"BUMP_PITCH", "BUMP_ORIGIN", "BUMP_PAD"} - settings.keys()
    if missing:
        raise ValueError(f"{path} does not set {', '.join(sorted(missing))}")
    return settings["BUMP_ORIGIN"], settings["BUMP_PITCH"][0], settings["BUMP_PAD"][0]


def macro_masters(lefs):
    masters = set()
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(name)
    if not masters:
        raise ValueError("no LEF given names a macro of class BLOCK")
    return masters


# ============================================================================
# Frame file
# ============================================================================

def write_frame(arguments):
    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    design = read_def(arguments.def_file, macro_masters(arguments.lef))
    origin, pitch, pad = read_bump_settings(arguments.config)
    units = design["units"]
    order = pin_order(design)
    if order["inside"] or any(pin is None for pin in design["pins"].values()):
        raise ValueError("a signal pin of the reference layout is unplaced or off the die's edge")

    lines = [
        "# " + "=" * 76,
        f"# {os.path.basename(arguments.output)}    Kept frame of the release 1.1 layout",
        "# " + "=" * 76,
        "",
        "# Written by scripts/check_frame.py extract from release 1.1's routed DEF",
        f"# (6_final.def of the ECO layout, sha256 {digest}).",
        "# Lengths are in DEF database units.",
        "",
        f"units {units}",
        "die {} {} {} {}".format(*design["die"]),
        f"bump_rule {origin[0]:g} {origin[1]:g} {pitch:g} {pad:g}",
        "",
        "# pin  edge  index  name  orient  x  y  layer  shape",
    ]
    for edge in EDGES:
        for index, name in enumerate(order[edge]):
            pin = design["pins"][name]
            for layer, box in pin["shapes"]:
                lines.append(f"pin {edge} {index} {name} {pin['orient']} {pin['x']} {pin['y']} {layer} "
                             + " ".join(str(value) for value in box))
    lines += ["", "# macro  name  master  orient  x  y"]
    for name in sorted(design["macros"]):
        macro = design["macros"][name]
        lines.append(f"macro {name} {macro['master']} {macro['orient']} {macro['x']} {macro['y']}")
    lines += ["", "# supply_pin  net  layer  box"]
    for shape in sorted(design["supply_pins"]):
        lines.append("supply_pin " + " ".join(str(value) for value in shape))
    lines += ["", "# stripe  net  layer  width  from  to"]
    for stripe in sorted(design["stripes"]):
        lines.append("stripe " + " ".join(str(value) for value in stripe))
    lines += ["", "# via  net  master  y  x..."]
    for (net, master, y), xs in sorted(design["vias"].items()):
        lines.append(f"via {net} {master} {y} " + " ".join(str(x) for x in sorted(xs)))
    lines += ["", "# bump  x  y  net  M9 stripes under the pad"]
    for site in bump_sites(design["die"], origin, pitch, pad, units):
        lines.append("bump {} {} {} ".format(*site) + " ".join(str(x) for x in straps_under(design, site, pad, units)))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}: {sum(len(names) for names in order.values())} pins, "
          f"{len(design['macros'])} macros, {len(design['stripes'])} stripes, "
          f"{sum(len(xs) for xs in design['vias'].values())} vias")
    return 0


def read_frame(path):
    frame = {"pins": {}, "order": {edge: [] for edge in EDGES}, "macros": {}, "supply_pins": [],
             "stripes": [], "vias": {}, "bumps": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind, rest = words[0], words[1:]
            if kind == "units":
                frame["units"] = int(rest[0])
            elif kind == "die":
                frame["die"] = tuple(int(value) for value in rest)
            elif kind == "bump_rule":
                frame["bump_rule"] = ([float(rest[0]), float(rest[1])], float(rest[2]), float(rest[3]))
            elif kind == "pin":
                edge, index, name, orient, x, y, layer = rest[:7]
                pin = frame["pins"].setdefault(name, {"x": int(x), "y": int(y), "orient": orient, "shapes": []})
                pin["shapes"].append((layer, tuple(int(value) for value in rest[7:11])))
                if name not in frame["order"][edge]:
                    frame["order"][edge].append(name)
            elif kind == "macro":
                name, master, orient, x, y = rest
                frame["macros"][name] = {"master": master, "orient": orient, "x": int(x), "y": int(y)}
            elif kind == "supply_pin":
                frame["supply_pins"].append((rest[0], rest[1]) + tuple(int(value) for value in rest[2:]))
            elif kind == "stripe":
                frame["stripes"].append((rest[0], rest[1]) + tuple(int(value) for value in rest[2:]))
            elif kind == "via":
                frame["vias"][(rest[0], rest[1], int(rest[2]))] = [int(value) for value in rest[3:]]
            elif kind == "bump":
                frame["bumps"].append(((int(rest[0]), int(rest[1]), rest[2]), [int(value) for value in rest[3:]]))
            else:
                raise ValueError(f"{path}: unknown line '{line.strip()}'")
    for key in ("units", "die", "bump_rule"):
        if key not in frame:
            raise ValueError(f"{path} has no {key} line")
    if not frame["pins"] or not frame["macros"] or not frame["stripes"] or not frame["bumps"]:
        raise ValueError(f"{path} lacks pins, macros, stripes or bumps")
    return frame


# ============================================================================
# Check
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, detail):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:4]) + (f"; and {len(faults) - 4} more" if len(faults) > 4 else "")
            print(f"FAIL {name}: {len(faults)} differ: {shown}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def compare_sets(kept, found, label):
    faults = [f"{label} {item} missing" for item in sorted(set(kept) - set(found))]
    faults += [f"{label} {item} added" for item in sorted(set(found) - set(kept))]
    return faults


def check_frame(arguments):
    frame = read_frame(arguments.frame)
    masters = {macro["master"] for macro in frame["macros"].values()}
    design = read_def(arguments.def_file, masters)
    report = Report()

    scale = design["units"] / frame["units"]
    report.check("outline", [] if design["die"] == frame["die"] and scale == 1 else
                 [f"die {design['die']} in units of {design['units']}, kept {frame['die']} in {frame['units']}"],
                 "die {} x {} um".format(frame["die"][2] / frame["units"], frame["die"][3] / frame["units"]))

    faults = []
    for name, kept in frame["pins"].items():
        pin = design["pins"].get(name)
        if pin is None:
            faults.append(f"{name} missing or unplaced")
        elif (pin["x"], pin["y"]) != (kept["x"], kept["y"]):
            faults.append(f"{name} at ({pin['x']}, {pin['y']}), kept ({kept['x']}, {kept['y']})")
    faults += [f"{name} is new" for name in sorted(set(design["pins"]) - set(frame["pins"]))]
    report.check("pins/position", faults, f"{len(frame['pins'])} signal pins in place")

    faults = []
    for name, kept in frame["pins"].items():
        pin = design["pins"].get(name)
        if pin is not None and (sorted(pin["shapes"]) != sorted(kept["shapes"]) or pin["orient"] != kept["orient"]):
            faults.append(f"{name} on {pin['shapes']} {pin['orient']}, kept {kept['shapes']} {kept['orient']}")
    report.check("pins/layer", faults, "every pin keeps its layer and shape")

    order = pin_order(design)
    faults = []
    for edge in EDGES:
        if order[edge] != frame["order"][edge]:
            first = next((index for index, (one, other) in enumerate(zip(order[edge], frame["order"][edge]))
                          if one != other), min(len(order[edge]), len(frame["order"][edge])))
            faults.append(f"{edge} edge differs from position {first} on")
    faults += [f"{name} is off the die's edge" for name in order["inside"]]
    report.check("pins/order", faults, ", ".join(f"{len(frame['order'][edge])} {edge}" for edge in EDGES))

    faults = []
    for name, kept in frame["macros"].items():
        macro = design["macros"].get(name)
        if macro is None:
            faults.append(f"{name} missing")
        elif (macro["master"], macro["orient"], macro["x"], macro["y"]) != \
                (kept["master"], kept["orient"], kept["x"], kept["y"]):
            faults.append(f"{name} {macro['master']} {macro['orient']} at ({macro['x']}, {macro['y']}), "
                          f"kept {kept['orient']} at ({kept['x']}, {kept['y']})")
    faults += [f"{name} is new" for name in sorted(set(design["macros"]) - set(frame["macros"]))]
    report.check("macros", faults, f"{len(frame['macros'])} macros in place and orientation")

    report.check("grid/stripes", compare_sets(frame["stripes"], design["stripes"], "stripe"),
                 f"{len(frame['stripes'])} M8 and M9 stripes")
    kept_vias = [(net, master, y, x) for (net, master, y), xs in frame["vias"].items() for x in xs]
    found_vias = [(net, master, y, x) for (net, master, y), xs in design["vias"].items() for x in xs]
    report.check("grid/vias", compare_sets(kept_vias, found_vias, "via"), f"{len(kept_vias)} vias to M8 and M9")
    report.check("grid/supply_pins", compare_sets(frame["supply_pins"], design["supply_pins"], "shape"),
                 f"{len(frame['supply_pins'])} supply pin shapes")

    origin, pitch, pad = read_bump_settings(arguments.config)
    faults = []
    if (origin, pitch, pad) != frame["bump_rule"]:
        faults.append(f"origin {origin}, pitch {pitch:g}, pad {pad:g}; kept {frame['bump_rule']}")
    kept_sites = [site for site, _ in frame["bumps"]]
    sites = bump_sites(design["die"], origin, pitch, pad, design["units"])
    faults += compare_sets(kept_sites, sites, "bump")
    for site, straps in frame["bumps"]:
        if straps != straps_under(design, site, pad, design["units"]):
            faults.append(f"bump {site} has other M9 stripes under its pad")
    report.check("bumps", faults, f"{len(kept_sites)} bumps, each over its M9 stripes")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract", help="write the frame file from the reference DEF")
    extract.add_argument("--def", dest="def_file", required=True)
    extract.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the macros")
    extract.add_argument("--config", required=True, help="flow settings with the bump pitch, origin and pad")
    extract.add_argument("--output", required=True)
    check = commands.add_parser("check", help="compare a DEF with the frame file")
    check.add_argument("--frame", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--config", required=True, help="flow settings with the bump pitch, origin and pad")
    arguments = parser.parse_args()
    try:
        return write_frame(arguments) if arguments.command == "extract" else check_frame(arguments)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL frame: cannot be read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
