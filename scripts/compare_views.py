#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Hand-off views against a reference release's
# ============================================================================

import argparse
import difflib
import re
import sys
from collections import Counter
from pathlib import Path

import check_views

# Attributes of a timing group that tell it from the pin's other arcs
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")

# An ECO that adds logic inside the block only moves no capacitance by more
# than this. It is applied with --eco-bound only.
CAPACITANCE_SHARE = 0.02

LABELS = ("reference", "revised")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, faults, summary, listed=(), limit=30):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")
        lines = list(faults) + list(listed)
        shown = lines if limit is None else lines[:limit]
        for line in shown:
            print(f"     {line}")
        if len(lines) > len(shown):
            print(f"     and {len(lines) - len(shown)} more")

    def run(self, name, check, *arguments):
        """Runs one comparison; one that cannot finish counts as failed."""
        try:
            return check(self, *arguments)
        except Exception as error:
            self(name, [f"{type(error).__name__}: {error}"], "could not be compared")
            return None


def plural(count, noun):
    if count == 1:
        return f"{count} {noun}"
    if noun.endswith("y"):
        return f"{count} {noun[:-1]}ies"
    return f"{count} {noun}{'es' if noun.endswith('ch') else 's'}"


def folders(arguments):
    return dict(zip(LABELS, (arguments.reference, arguments.revised)))


# ============================================================================
# Manifests
# ============================================================================

def library_names(arguments):
    return [f"{arguments.design}_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners]


def view_names(arguments):
    design = arguments.design
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v", f"{design}.scan"]
    names += [f"{design}_{corner}.spef" for corner in arguments.corners]
    names += [f"{design}_{mode}.sdc" for mode in arguments.modes]
    return names + library_names(arguments)


def compare_manifests(report, arguments):
    """Each folder holds every view as its manifest hashed it, and its scan
    view was traced from the DEF that its manifest names."""
    manifests = {}
    for label, folder in folders(arguments).items():
        manifest = check_views.read_manifest(folder / "MANIFEST")
        faults = [f"{name}: not in the manifest" for name in view_names(arguments) if name not in manifest["views"]]
        for name, digest in manifest["views"].items():
            path = folder / name
            if not path.is_file():
                faults.append(f"{name}: missing")
            elif check_views.sha256(path) != digest:
                faults.append(f"{name}: differs from the manifest")

        # A layout rewritten while its views were being written leaves
        # views of two layouts under one manifest.
        scan = folder / f"{arguments.design}.scan"
        if "def" not in manifest["inputs"]:
            faults.append("no input def")
        elif scan.is_file():
            digest = manifest["inputs"]["def"][0]
            traced = re.search(r"^source\s+def\s+\S+\s+(\w+)", scan.read_text(), re.M)
            if not traced or traced.group(1) != digest:
                faults.append(f"the scan view was traced from another DEF than the manifest's ({digest[:12]})")

        database = manifest["inputs"].get("database", ("?", Path("?")))
        report(f"manifest {label}", faults, f"{folder}, commit {manifest.get('commit', '?')[:12]} "
               f"({manifest.get('tree', '?')}), database {database[0][:12]} {database[1]}")
        manifests[label] = manifest
    return manifests


# ============================================================================
# Abstract
# ============================================================================

def lef_units(path):
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", Path(path).read_text())
    if not match:
        raise ValueError(f"{path}: no UNITS DATABASE MICRONS")
    return int(match.group(1))


def macro_header(path, design):
    """CLASS, FOREIGN, ORIGIN, SIZE and SYMMETRY of the macro, as written."""
    text = Path(path).read_text()
    start = text.index(f"MACRO {design}")
    end = text.index("PIN ", start)
    return [line.strip() for line in text[start:end].splitlines() if line.strip()]


def read_abstracts(arguments):
    """Units, header, size, pins and obstructions of both abstracts."""
    paths = [folder / f"{arguments.design}.lef" for folder in folders(arguments).values()]
    units = lef_units(paths[0])
    if lef_units(paths[1]) != units:
        raise ValueError("the abstracts have different database units")
    abstracts = []
    for path in paths:
        size, pins, obstructions = check_views.read_lef(path, arguments.design, units)
        abstracts.append({"path": path, "header": macro_header(path, arguments.design), "size": size,
                          "pins": pins, "obstructions": obstructions})
    return units, abstracts


def rects_text(rects, units):
    return "; ".join(f"{layer} {check_views.microns(rect, units)}" for layer, rect in sorted(rects)) or "no shape"


def compare_lef(report, arguments):
    units, (old, new) = read_abstracts(arguments)
    same_file = check_views.sha256(old["path"]) == check_views.sha256(new["path"])

    faults = [f"reference '{before}', revised '{after}'"
              for before, after in zip(old["header"], new["header"]) if before != after]
    if len(old["header"]) != len(new["header"]):
        faults.append(f"{len(old['header'])} header lines in the reference, {len(new['header'])} in the revised")
    report("lef macro", faults, " ".join(line.rstrip(" ;") for line in new["header"] if line.startswith("SIZE")))

    old_pins, new_pins = old["pins"], new["pins"]
    faults = [f"{name}: only in the reference" for name in sorted(set(old_pins) - set(new_pins))]
    faults += [f"{name}: only in the revised" for name in sorted(set(new_pins) - set(old_pins))]
    for name in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                faults.append(f"{name}: {key.upper()} {before[key]} in the reference, {after[key]} in the revised")
        if before["shapes"] != after["shapes"]:
            faults.append(f"{name}: reference {rects_text(before['shapes'], units)}, "
                          f"revised {rects_text(after['shapes'], units)}")
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    report("lef pins", faults, f"{len(old_pins)} and {len(new_pins)} pins, {shapes} shapes in the revised, "
           "name, direction, use, layer and shapes compared")

    listed = []
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        before = Counter(old["obstructions"].get(layer, []))
        after = Counter(new["obstructions"].get(layer, []))
        removed = sorted((before - after).elements())
        added = sorted((after - before).elements())
        if removed or added:
            listed.append(f"{layer}: {len(removed)} rectangles only in the reference, {len(added)} only in the revised")
            listed += [f"  reference {check_views.microns(rect, units)}" for rect in removed[:5]]
            listed += [f"  revised   {check_views.microns(rect, units)}" for rect in added[:5]]
    count = sum(len(rects) for rects in new["obstructions"].values())
    state = "identical files" if same_file else ("same obstructions" if not listed else "obstructions differ")
    report("lef obstructions", [], f"{plural(count, 'rectangle')} on {plural(len(new['obstructions']), 'layer')} "
           f"in the revised, {state}",
           listed)


# ============================================================================
# Pin order
# ============================================================================

def read_port_list(path, module):
    """Ports of a netlist's module in header order, and their declarations
    (direction and range) in the order written."""
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise ValueError(f"{path}: no module {module}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end if end >= 0 else len(text)]
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declarations = [(name, direction, f"[{msb}:{lsb}]" if msb else "")
                    for direction, msb, lsb, name in re.findall(
                        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M)]
    if not names:
        raise ValueError(f"{path}: module {module} has no ports")
    return names, declarations


def first_difference(first, second):
    return next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                min(len(first), len(second)))


def edge_orders(pins, size, units):
    """Signal pins of an abstract by edge, in order along the edge, from the
    bounding box of each pin's shapes."""
    width, height = (round(value * units) for value in size)
    orders = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            orders.setdefault("no shape", []).append((0, name))
            continue
        x1 = min(rect[0] for _, rect in pin["shapes"])
        y1 = min(rect[1] for _, rect in pin["shapes"])
        x2 = max(rect[2] for _, rect in pin["shapes"])
        y2 = max(rect[3] for _, rect in pin["shapes"])
        if y1 <= 0:
            side, position = "south", x1 + x2
        elif y2 >= height:
            side, position = "north", x1 + x2
        elif x1 <= 0:
            side, position = "west", y1 + y2
        elif x2 >= width:
            side, position = "east", y1 + y2
        else:
            side, position = "inside", x1 + x2
        orders.setdefault(side, []).append((position, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in orders.items()}


def compare_pin_order(report, arguments):
    faults = []
    counts = []
    for name in (f"{arguments.design}.v", f"{arguments.design}_pg.v"):
        (old_names, old_declared), (new_names, new_declared) = (
            read_port_list(folder / name, arguments.design) for folder in folders(arguments).values())
        if old_names != new_names:
            place = first_difference(old_names, new_names)
            faults.append(f"{name}: the port list differs from port {place + 1} on "
                          f"({' '.join(old_names[place:place + 3])} in the reference, "
                          f"{' '.join(new_names[place:place + 3])} in the revised)")
        if old_declared != new_declared:
            place = first_difference(old_declared, new_declared)
            faults.append(f"{name}: the declarations differ from declaration {place + 1} on "
                          f"({' '.join(old_declared[place]) if place < len(old_declared) else 'none'} in the reference, "
                          f"{' '.join(new_declared[place]) if place < len(new_declared) else 'none'} in the revised)")
        counts.append(f"{len(new_names)} ports of {name}")

    units, (old, new) = read_abstracts(arguments)
    old_edges, new_edges = (edge_orders(abstract["pins"], abstract["size"], units) for abstract in (old, new))
    for side in sorted(set(old_edges) | set(new_edges)):
        before, after = old_edges.get(side, []), new_edges.get(side, [])
        if before != after:
            place = first_difference(before, after)
            faults.append(f"{side} edge: the order differs from pin {place + 1} on "
                          f"({' '.join(before[place:place + 3]) or 'none'} in the reference, "
                          f"{' '.join(after[place:place + 3]) or 'none'} in the revised)")
    counts += [f"{len(pins)} {side}" for side, pins in sorted(new_edges.items())]
    report("pin order", faults, f"{', '.join(counts)}, header order, direction and width of every port, "
           "and the order of the abstract's signal pins along each edge")


# ============================================================================
# Scan view
# ============================================================================

def read_scan(path):
    view = {"pins": [], "chains": {}, "elements": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("design", "source", "end"):
            continue
        if words[0] == "pin" and len(words) >= 4:
            view["pins"].append(" ".join(words[1:]))
        elif words[0] == "chain" and len(words) == 7:
            view["chains"][int(words[1])] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                                             "lockups": int(words[5]), "inverted": words[6]}
        elif words[0] == "flop" and len(words) == 10:
            view["elements"].setdefault(int(words[1]), []).append(
                {"kind": "flop", "position": int(words[2]), "clock": words[3], "load": words[4], "unload": words[5],
                 "place": (words[6], words[7]), "master": words[8], "instance": words[9]})
        elif words[0] == "lockup" and len(words) == 8:
            view["elements"].setdefault(int(words[1]), []).append(
                {"kind": "lockup", "position": int(words[2]), "clock": words[3], "place": (words[4], words[5]),
                 "master": words[6], "instance": words[7]})
        else:
            raise ValueError(f"{path} line {number}: unread record '{line}'")
    return view


def register(instance):
    return instance.split("$")[0]


def bank(instance):
    """The register that a flop is one bit of."""
    return re.sub(r"\[\d+\]$", "", register(instance))


def chain_figures(view):
    lengths = [chain["length"] for chain in view["chains"].values()]
    lockups = sum(chain["lockups"] for chain in view["chains"].values())
    return (f"{plural(len(lengths), 'chain')} of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
            f"{plural(sum(lengths), 'flop')} and {plural(lockups, 'lockup latch')}")


def scan_elements(report, old, new, expected):
    """The ECO's element by element comparison: the chains may differ only by
    the registers expected, each added to exactly one chain."""
    faults = []
    listed = []
    found = Counter()
    if old["pins"] != new["pins"]:
        faults.append("the test-mode pin values differ")
    if sorted(old["chains"]) != sorted(new["chains"]):
        faults.append(f"chains {sorted(old['chains'])} in the reference, {sorted(new['chains'])} in the revised")
    for index in sorted(set(old["chains"]) & set(new["chains"])):
        before, after = old["chains"][index], new["chains"][index]
        for key in ("scan_in", "scan_out"):
            if before[key] != after[key]:
                faults.append(f"chain {index}: {key} {before[key]} in the reference, {after[key]} in the revised")
        elements = [view["elements"].get(index, []) for view in (old, new)]
        sequences = [[(element["kind"], element["instance"]) for element in chain] for chain in elements]
        matcher = difflib.SequenceMatcher(None, *sequences, autojunk=False)
        for tag, low, high, new_low, new_high in matcher.get_opcodes():
            if tag == "equal":
                for first, second in zip(elements[0][low:high], elements[1][new_low:new_high]):
                    if first["clock"] != second["clock"]:
                        faults.append(f"chain {index}: {first['instance']} on {first['clock']} in the reference, "
                                      f"{second['clock']} in the revised")
                continue
            for element in elements[0][low:high]:
                faults.append(f"chain {index}: {element['kind']} {element['instance']} at {element['position']} "
                              "only in the reference")
            for element in elements[1][new_low:new_high]:
                where = (f"chain {index}: {element['kind']} {element['instance']} ({element['clock']}) at position "
                         f"{element['position']}")
                if element["kind"] == "flop" and register(element["instance"]) in expected and tag == "insert":
                    found[register(element["instance"])] += 1
                    listed.append(f"{where}, added as expected")
                else:
                    faults.append(f"{where} only in the revised")
    for name in sorted(expected):
        if found[name] != 1:
            faults.append(f"{name}: added to {found[name]} chains, expected on exactly one")
    lengths = [chain["length"] for chain in new["chains"].values()]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"revised chains of {min(lengths)} to {max(lengths)} flops, more than one apart")
    report("scan elements", faults, f"the chains differ only by {', '.join(sorted(expected)) or 'nothing'}", listed)


def compare_scan(report, arguments):
    old, new = (read_scan(folder / f"{arguments.design}.scan") for folder in folders(arguments).values())
    listed = [f"reference {chain_figures(old)}", f"revised   {chain_figures(new)}"]
    if old["pins"] != new["pins"]:
        listed.append("the test-mode pin values differ")

    for index in sorted(set(old["chains"]) | set(new["chains"])):
        before, after = old["chains"].get(index), new["chains"].get(index)
        if before is None or after is None:
            listed.append(f"chain {index}: only in the {'revised' if before is None else 'reference'}")
            continue
        changes = [f"{key} {before[key]} to {after[key]}" for key in before if before[key] != after[key]]
        if changes:
            listed.append(f"chain {index}: {', '.join(changes)}")

    places = [{element["instance"]: (index, element["position"]) for index, chain in view["elements"].items()
               for element in chain if element["kind"] == "flop"} for view in (old, new)]
    kept = set(places[0]) & set(places[1])
    moved = sum(places[0][name][0] != places[1][name][0] for name in kept)
    shifted = sum(places[0][name] != places[1][name] for name in kept)
    listed.append(f"{len(kept)} flops in both, {moved} of them on another chain, {shifted} at another place")
    for label, only in (("reference", set(places[0]) - set(places[1])), ("revised", set(places[1]) - set(places[0]))):
        banks = Counter(bank(name) for name in only)
        if banks:
            listed.append(f"{plural(len(only), 'flop')} of {plural(len(banks), 'register')} only in the {label}:")
            listed += [f"  {name} ({plural(count, 'flop')})" for name, count in sorted(banks.items())]

    same = old == new
    report("scan view", [], f"{'same chains as the reference' if same else 'chains differ from the reference'}, "
           f"{chain_figures(new)} in the revised",
           listed, limit=60)
    if arguments.scan_added is not None:
        scan_elements(report, old, new, set(arguments.scan_added))


# ============================================================================
# Timing models
# ============================================================================

def time_scale(library):
    """Picoseconds in the library's time unit."""
    match = re.fullmatch(r"1(ps|ns)", library["attributes"].get("time_unit", "").strip())
    if not match:
        raise ValueError(f"time_unit {library['attributes'].get('time_unit')} is not read")
    return 1.0 if match.group(1) == "ps" else 1000.0


def group_key(group, seen, table):
    """A group's type and name, with the attributes that tell its arcs apart,
    and how many such groups came before it. A table is known by its type
    alone, because its template's name follows the pin's slews."""
    key = [group["type"]] if table else [group["type"], ",".join(group["arguments"])]
    if group["type"] == "timing":
        key += [f"{name}={group['attributes'][name]}" for name in ARC_KEYS if name in group["attributes"]]
    key = " ".join(part for part in key if part)
    seen[key] += 1
    return key if seen[key] == 1 else f"{key} #{seen[key]}"


def flatten(group, path, items, pin=None, arc=None):
    """Every attribute and table of a Liberty group, by path, with the pin and
    arc that it belongs to. Templates are left out: each table is compared
    at its own index points."""
    for name, value in group["attributes"].items():
        items[path + (name,)] = (value, pin, arc, None)
    for name, value in group["complex"].items():
        items[path + (name,)] = (value, pin, arc, group["arguments"][0] if arc and group["arguments"] else None)
    seen = Counter()
    for child in group["groups"]:
        if child["type"] == "lu_table_template":
            continue
        key = group_key(child, seen, group.get("type") == "timing")
        child_pin = child["arguments"][0] if child["type"] in ("pin", "bus") and child["arguments"] else pin
        child_arc = key if child["type"] == "timing" else arc
        flatten(child, path + (key,), items, child_pin, child_arc)
    return items


def template_axes(library):
    """Index points of every template, by name, in the order of its variables."""
    axes = {}
    for template in check_views.children(library, "lu_table_template"):
        axes[template["arguments"][0]] = [tuple(check_views.numbers(template["complex"][f"index_{index}"]))
                                          for index in (1, 2, 3) if f"index_{index}" in template["complex"]]
    return axes


def kind_of(path, arc):
    """How an entry is compared: as a time, a capacitance or exactly."""
    name = path[-1]
    if "capacitance" in name:
        return "capacitance"
    if arc is not None or name in ("max_transition", "min_transition", "min_period") or name.startswith("min_pulse_width"):
        return "time"
    return "exact"


def table_values(items, path, templates):
    """A table's values, with its index points."""
    base = path[:-1]
    template = items[path][3]
    if template == "scalar":
        return (), check_views.numbers(items[path][0])
    if template not in templates:
        raise ValueError(f"{describe(path)}: no template {template}")
    axes = [tuple(check_views.numbers(items[base + (f"index_{index}",)][0])) if base + (f"index_{index}",) in items
            else axis for index, axis in enumerate(templates[template], 1)]
    return tuple(axes), check_views.numbers(items[path][0])


def resample(axes_from, values, axes_to):
    """A table's values at another table's index points."""
    first = list(axes_from[0])
    if len(axes_from) == 1:
        return [check_views.interpolate(first, values, x) for x in axes_to[0]]
    second = list(axes_from[1])
    width = len(second)
    rows = [values[row * width:(row + 1) * width] for row in range(len(first))]
    return [check_views.interpolate(first, [check_views.interpolate(second, row, y) for row in rows], x)
            for x in axes_to[0] for y in axes_to[1]]


def describe(path):
    return " / ".join(path[2:] if len(path) > 2 else path)


def figures(value):
    try:
        return check_views.numbers(value if isinstance(value, list) else [value])
    except ValueError:
        return None


def arc_words(arc):
    return dict(word.split("=", 1) for word in (arc or "").split() if "=" in word)


def arc_text(arc):
    if arc is None:
        return ""
    words = arc_words(arc)
    return f"{words.get('timing_type', 'arc')} from {words.get('related_pin', '-')}{' early' if 'sdf_cond' in words else ''} "


def entry_kind(arc, table):
    """The kind of figure that an entry is, as the top's timing takes it."""
    if arc is None:
        return "capacitance" if "capacitance" in table else "limit"
    timing_type = arc_words(arc).get("timing_type", "combinational")
    for prefix in ("setup", "hold", "recovery", "removal"):
        if timing_type.startswith(prefix):
            return prefix
    if timing_type == "min_pulse_width":
        return "pulse width"
    if timing_type == "minimum_period":
        return "period"
    if "transition" in table:
        return "transition"
    return "clock to output" if timing_type in ("rising_edge", "falling_edge") else "delay"


def compare_library(old_path, new_path):
    """Largest time and capacitance change of each table and attribute of one
    model, with its pin and arc, and the entries that only one of the models
    has or that differ where they are compared exactly."""
    old_library, new_library = check_views.read_liberty(old_path), check_views.read_liberty(new_path)
    scale = time_scale(old_library)
    if time_scale(new_library) != scale:
        raise ValueError("the models have different time units")
    templates = [template_axes(library) for library in (old_library, new_library)]
    old, new = flatten(old_library, (), {}), flatten(new_library, (), {})

    structure = [f"only in the reference: {describe(path)}" for path in sorted(set(old) - set(new))]
    structure += [f"only in the revised: {describe(path)}" for path in sorted(set(new) - set(old))]
    changes = {"time": {}, "capacitance": {}}
    resampled = 0
    for path in sorted(set(old) & set(new)):
        before, pin, arc, _ = old[path]
        after = new[path][0]
        name = path[-1]
        kind = kind_of(path, arc)
        if arc is not None and name.startswith("index_"):
            continue
        if name == "values" and arc is not None:
            axes, first = table_values(old, path, templates[0])
            new_axes, second = table_values(new, path, templates[1])
            if axes != new_axes:
                second = resample(new_axes, second, axes)
                resampled += 1
        else:
            first, second = figures(before), figures(after)
        if kind == "exact" or first is None or second is None or len(first) != len(second):
            if before != after:
                structure.append(f"{describe(path)}: {before} in the reference, {after} in the revised")
            continue
        table = path[-2] if name == "values" else name
        where = f"{pin}, {arc_text(arc)}{table}"
        for value, other in zip(first, second):
            change = abs(other - value) * scale if kind == "time" else abs(other - value) / max(abs(value), 1e-9)
            if change > changes[kind].get(where, (0.0,))[0]:
                changes[kind][where] = (change, where, value * (scale if kind == "time" else 1.0),
                                        other * (scale if kind == "time" else 1.0), entry_kind(arc, table))
    return changes, structure, resampled


def worst(changes):
    return max(changes.values(), default=(0.0, None))


def change_text(kind, entry):
    change, where, *values = entry
    if where is None:
        return "none"
    if kind == "time":
        return f"{change:.2f} ps ({where})"
    return f"{100 * change:.2f}% ({where}, {values[0]:g} to {values[1]:g} fF)"


def change_line(kind, entry):
    change, where, before, after, label = entry
    if kind == "time":
        return f"{change:9.2f} ps  {label:<15}  {where}, {before:.2f} to {after:.2f} ps"
    return f"{100 * change:9.2f} %   {label:<15}  {where}, {before:g} to {after:g} fF"


def compare_liberty(report, arguments):
    design = arguments.design
    present = {label: {path.name for path in folder.glob(f"{design}_*.lib")}
               for label, folder in folders(arguments).items()}
    expected = library_names(arguments)
    extra = sorted((present["reference"] | present["revised"]) - set(expected))
    faults = [f"{name}: only in the {label}" for name in expected + extra for label in LABELS
              if name in present[label] and name not in present[LABELS[1 - LABELS.index(label)]]]
    faults += [f"{name}: in neither set" for name in expected
               if name not in present["reference"] and name not in present["revised"]]
    faults += [f"{name}: not of the modes and corners compared" for name in extra]
    report("liberty files", faults, f"{len(expected)} models of {plural(len(arguments.modes), 'mode')} by "
           f"{plural(len(arguments.corners), 'corner')}, {len(present['reference'])} in the reference and "
           f"{len(present['revised'])} in the revised")

    bound = arguments.eco_bound
    limits = {"time": bound, "capacitance": CAPACITANCE_SHARE}
    by_corner = {}
    listing = None if arguments.listing is None else [
        f"# Timing model differences written by compare_views.py, reference {arguments.reference}, "
        f"revised {arguments.revised}", ""]
    for corner in arguments.corners:
        for mode in arguments.modes:
            name = f"{design}_{mode}_{corner}.lib"
            if not all(name in present[label] for label in LABELS):
                continue
            try:
                changes, structure, resampled = compare_library(arguments.reference / name, arguments.revised / name)
            except Exception as error:
                report(f"liberty {mode} {corner}", [f"{type(error).__name__}: {error}"], "could not be compared")
                continue
            ordered = {kind: sorted(changes[kind].values(), reverse=True) for kind in changes}
            listed = [change_line(kind, entry) for kind in ("time", "capacitance") for entry in ordered[kind]]
            listed += structure

            faults = []
            if bound is not None:
                faults += structure
                for kind, limit in limits.items():
                    over = [entry for entry in ordered[kind] if entry[0] > limit]
                    if over:
                        text = f"{limit:g} ps" if kind == "time" else f"{100 * limit:g}%"
                        faults.append(f"{kind} changed by more than {text} in {len(over)} figures")

            note = f", {resampled} tables at other index points resampled" if resampled else ""
            summary = (f"{plural(len(ordered['time']), 'time')} changed, worst "
                       f"{change_text('time', worst(changes['time']))}, "
                       f"{plural(len(ordered['capacitance']), 'capacitance')} changed, worst "
                       f"{change_text('capacitance', worst(changes['capacitance']))}, "
                       f"{plural(len(structure), 'other entry')} changed{note}")
            report(f"liberty {mode} {corner}", faults, summary, listed, limit=None if listing is None else 12)
            if listing is not None:
                listing.append(f"liberty {mode} {corner}: {summary}")
                listing += [f"     {line}" for line in listed] + [""]
            for kind in limits:
                entry = worst(changes[kind])
                if (corner, kind) not in by_corner or entry[0] > by_corner[(corner, kind)][0]:
                    by_corner[(corner, kind)] = (entry[0], f"{mode}: {change_text(kind, entry)}" if entry[1] else "none")

    if listing is not None:
        arguments.listing.write_text("\n".join(listing))
        print(f"     every model difference, worst first per model, is listed in {arguments.listing}")
    if by_corner:
        print("     largest change by corner")
    for corner in arguments.corners:
        if (corner, "time") in by_corner:
            print(f"     {corner:<8} time {by_corner[(corner, 'time')][1]}")
            print(f"     {'':<8} capacitance {by_corner[(corner, 'capacitance')][1]}")


# ============================================================================
# Hashes
# ============================================================================

KINDS = {".gds": "GDS", ".lef": "LEF", ".v": "netlist", ".scan": "scan view", ".spef": "SPEF", ".sdc": "SDC",
         ".lib": "Liberty"}


def list_hashes(report, arguments, manifests):
    old, new = (manifests[label]["views"] for label in LABELS)
    listed = []
    changed = []
    for name in sorted(new):
        state = "same" if old.get(name) == new[name] else ("not in the reference" if name not in old else "differs")
        listed.append(f"{name:<32} {new[name]}  {state}")
        kind = KINDS.get(Path(name).suffix, name)
        if state != "same" and kind not in changed:
            changed.append(kind)
    same = sum(old.get(name) == digest for name, digest in new.items())
    manifest = check_views.sha256(arguments.revised / "MANIFEST")
    report("hashes", [], f"{len(new)} files of the revised views, SHA-256 as its MANIFEST ({manifest[:16]}) holds "
           f"them, {same} the same as the reference's", listed, limit=None)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare a release's hand-off views with a reference release's.")
    parser.add_argument("--reference", type=Path, required=True, help="views folder of the reference release")
    parser.add_argument("--revised", type=Path, required=True, help="views folder of the revised release")
    parser.add_argument("--design", default="urtite_mnt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--listing", type=Path, metavar="FILE",
                        help="file for every model difference, which leaves the worst 12 of each model printed")
    parser.add_argument("--eco-bound", type=float, metavar="PS",
                        help="an ECO's bound: a time that moves by more, or a capacitance by 2%%, fails")
    parser.add_argument("--scan-added", nargs="*", metavar="REGISTER",
                        help="an ECO's registers: the chains may differ only by these")
    arguments = parser.parse_args()

    report = Report()
    rules = "" if arguments.eco_bound is None else f"; ECO bound {arguments.eco_bound:g} ps, {100 * CAPACITANCE_SHARE:g}%"
    print(f"views: reference {arguments.reference}, revised {arguments.revised}{rules}")
    manifests = report.run("manifests", compare_manifests, arguments)
    report.run("lef", compare_lef, arguments)
    report.run("pin order", compare_pin_order, arguments)
    report.run("scan view", compare_scan, arguments)
    report.run("liberty", compare_liberty, arguments)
    changed = report.run("hashes", list_hashes, arguments, manifests) if manifests else None
    if not manifests:
        report("hashes", ["no manifest"], "not listed")

    print(f"views: the top takes again: {', '.join(changed or []) or 'nothing'}")
    print(f"views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
