#!/usr/bin/env python3
# ============================================================================
# compare_views.py    ECO hand-off views against the release's
# ============================================================================

import argparse
import difflib
import re
import sys
from collections import Counter
from pathlib import Path

import check_views
import pin_order

# The ECO adds logic inside the block only. Its one change near a port is the
# new register behind smp_sector's input buffer, one more gate pin on that
# buffer's output, which moves the pin's setup and hold by well under a
# picosecond. The clock tree gains one sink on a leaf net. A model that
# moves more than this was not made from an ECO of this kind, and the top
# must take it again and time with it.
TIME_PS = 2.0
CAPACITANCE_SHARE = 0.02

# Attributes of a timing group that tell it from the pin's other arcs
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, faults, summary, listed=()):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")
        lines = list(faults) + list(listed)
        for line in lines[:30]:
            print(f"     {line}")
        if len(lines) > 30:
            print(f"     and {len(lines) - 30} more")

    def run(self, name, check, *arguments):
        """Runs one comparison; one that cannot finish counts as failed."""
        try:
            return check(self, *arguments)
        except Exception as error:
            self(name, [f"{type(error).__name__}: {error}"], "could not be compared")
            return None


# ============================================================================
# Manifests
# ============================================================================

def view_names(arguments):
    design = arguments.design
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v", f"{design}.scan"]
    names += [f"{design}_{corner}.spef" for corner in arguments.corners]
    names += [f"{design}_{mode}.sdc" for mode in arguments.modes]
    names += [f"{design}_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners]
    return names


def compare_manifests(report, arguments):
    """Each folder holds every view as its manifest hashed it, and the DEF
    that its manifest names is still the one it was written from."""
    manifests = {}
    for label, folder in (("release", arguments.release), ("eco", arguments.eco)):
        manifest = check_views.read_manifest(folder / "MANIFEST")
        faults = []
        for name in view_names(arguments):
            path = folder / name
            if name not in manifest["views"]:
                faults.append(f"{name}: not in the manifest")
            elif not path.is_file():
                faults.append(f"{name}: missing")
            elif check_views.sha256(path) != manifest["views"][name]:
                faults.append(f"{name}: differs from the manifest")
        for kind in ("database", "def"):
            if kind not in manifest["inputs"]:
                faults.append(f"no input {kind}")
        if "def" in manifest["inputs"]:
            digest, path = manifest["inputs"]["def"]
            if not path.is_file() or check_views.sha256(path) != digest:
                faults.append(f"DEF {path}: missing or changed since the views were written")

            # A layout rewritten while its views were being written leaves
            # views of two layouts under one manifest.
            traced = re.search(r"^source\s+def\s+\S+\s+(\w+)", (folder / f"{arguments.design}.scan").read_text(), re.M)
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


def rects_text(rects, units):
    return "; ".join(f"{layer} {check_views.microns(rect, units)}" for layer, rect in sorted(rects)) or "no shape"


def compare_lef(report, arguments):
    paths = [folder / f"{arguments.design}.lef" for folder in (arguments.release, arguments.eco)]
    units = lef_units(paths[0])
    if lef_units(paths[1]) != units:
        raise ValueError("the abstracts have different database units")
    (_, old_pins, old_obstructions), (_, new_pins, new_obstructions) = [
        check_views.read_lef(path, arguments.design, units) for path in paths]
    same_file = check_views.sha256(paths[0]) == check_views.sha256(paths[1])

    old_header, new_header = (macro_header(path, arguments.design) for path in paths)
    faults = [f"release '{old}', eco '{new}'" for old, new in zip(old_header, new_header) if old != new]
    if len(old_header) != len(new_header):
        faults.append(f"{len(old_header)} header lines in the release, {len(new_header)} in the eco")
    report("lef macro", faults, " ".join(line.rstrip(" ;") for line in new_header if line.startswith("SIZE")))

    faults = [f"{name}: only in the release" for name in sorted(set(old_pins) - set(new_pins))]
    faults += [f"{name}: only in the eco" for name in sorted(set(new_pins) - set(old_pins))]
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"{name}: {key.upper()} {old[key]} in the release, {new[key]} in the eco")
        if old["shapes"] != new["shapes"]:
            faults.append(f"{name}: release {rects_text(old['shapes'], units)}, eco {rects_text(new['shapes'], units)}")
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    report("lef pins", faults, f"{len(old_pins)} and {len(new_pins)} pins, {shapes} shapes in the eco, "
           "name, direction, use, layer and shapes compared")

    listed = []
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old = Counter(old_obstructions.get(layer, []))
        new = Counter(new_obstructions.get(layer, []))
        removed = sorted((old - new).elements())
        added = sorted((new - old).elements())
        if removed or added:
            listed.append(f"{layer}: {len(removed)} rectangles only in the release, {len(added)} only in the eco")
            listed += [f"  release {check_views.microns(rect, units)}" for rect in removed[:5]]
            listed += [f"  eco     {check_views.microns(rect, units)}" for rect in added[:5]]
    count = sum(len(rects) for rects in new_obstructions.values())
    state = "identical files" if same_file else ("same obstructions" if not listed else "obstructions differ")
    report("lef obstructions", [], f"{count} rectangles on {len(new_obstructions)} layers in the eco, {state}", listed)
    return {"same": same_file, "obstructions": not listed}


# ============================================================================
# Pin order
# ============================================================================

def compare_pin_order(report, arguments, manifests):
    layouts = {}
    for label in ("release", "eco"):
        _, path = manifests[label]["inputs"]["def"]
        die, pins = pin_order.read_pins(path)
        layouts[label] = (die, {pin["name"]: pin for pin in pins})
    (old_die, old), (new_die, new) = layouts["release"], layouts["eco"]
    faults = [] if old_die == new_die else [f"die {old_die} in the release, {new_die} in the eco"]
    faults += [f"{name}: only in the release" for name in sorted(set(old) - set(new))]
    faults += [f"{name}: only in the eco" for name in sorted(set(new) - set(old))]
    for name in sorted(set(old) & set(new)):
        for key in ("side", "layer"):
            if old[name][key] != new[name][key]:
                faults.append(f"{name}: {key} {old[name][key]} in the release, {new[name][key]} in the eco")
        if abs(old[name]["position"] - new[name]["position"]) > 1e-6:
            faults.append(f"{name}: at {old[name]['position']:.3f} um in the release, {new[name]['position']:.3f} in the eco")
    counts = []
    for side in sorted({pin["side"] for pin in old.values()}):
        orders = [[pin["name"] for pin in sorted(pins.values(), key=lambda pin: pin["position"]) if pin["side"] == side]
                  for pins in (old, new)]
        if orders[0] != orders[1]:
            place = next((index for index, pair in enumerate(zip(*orders)) if pair[0] != pair[1]),
                         min(map(len, orders)))
            faults.append(f"{side} edge: the order differs from pin {place + 1} on")
        counts.append(f"{len(orders[1])} {side}")
    report("pin order", faults, f"{', '.join(counts)}, edge, layer, position and order of every signal pin, "
           "read from the DEFs that the manifests name")
    return not faults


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


def compare_scan(report, arguments):
    old, new = (read_scan(folder / f"{arguments.design}.scan") for folder in (arguments.release, arguments.eco))
    faults = []
    listed = []
    if old["pins"] != new["pins"]:
        faults.append("the test-mode pin values differ")
    if sorted(old["chains"]) != sorted(new["chains"]):
        faults.append(f"chains {sorted(old['chains'])} in the release, {sorted(new['chains'])} in the eco")
    expected = set(arguments.scan_added)
    found = Counter()
    for index in sorted(set(old["chains"]) & set(new["chains"])):
        before, after = old["chains"][index], new["chains"][index]
        for key in ("scan_in", "scan_out"):
            if before[key] != after[key]:
                faults.append(f"chain {index}: {key} {before[key]} in the release, {after[key]} in the eco")
        sequences = [[(element["kind"], element["instance"]) for element in view["elements"].get(index, [])]
                     for view in (old, new)]
        elements = [view["elements"].get(index, []) for view in (old, new)]
        matcher = difflib.SequenceMatcher(None, *sequences, autojunk=False)
        for tag, low, high, new_low, new_high in matcher.get_opcodes():
            if tag == "equal":
                for first, second in zip(elements[0][low:high], elements[1][new_low:new_high]):
                    if first["clock"] != second["clock"]:
                        faults.append(f"chain {index}: {first['instance']} on {first['clock']} in the release, "
                                      f"{second['clock']} in the eco")
                    if first["master"] != second["master"] or first["place"] != second["place"]:
                        listed.append(f"chain {index}: {first['instance']} {first['master']} at {' '.join(first['place'])} "
                                      f"in the release, {second['master']} at {' '.join(second['place'])} in the eco")
                continue
            for element in elements[0][low:high]:
                faults.append(f"chain {index}: {element['kind']} {element['instance']} at {element['position']} "
                              "only in the release")
            for element in elements[1][new_low:new_high]:
                where = (f"chain {index}: {element['kind']} {element['instance']} ({element['clock']}) at position "
                         f"{element['position']}")
                neighbours = [elements[1][place]["instance"] for place in (new_low - 1, new_high)
                              if 0 <= place < len(elements[1])]
                if element["kind"] == "flop" and register(element["instance"]) in expected and tag == "insert":
                    found[register(element["instance"])] += 1
                    listed.append(f"{where}, between {' and '.join(neighbours)}, added as expected")
                else:
                    faults.append(f"{where} only in the eco")
        for key in ("length", "lockups", "inverted"):
            if before[key] != after[key]:
                listed.append(f"chain {index}: {key} {before[key]} in the release, {after[key]} in the eco")
        flips = {"load": 0, "unload": 0}
        kept = {element["instance"]: element for element in elements[0] if element["kind"] == "flop"}
        for element in elements[1]:
            if element["kind"] == "flop" and element["instance"] in kept:
                for key in flips:
                    flips[key] += element[key] != kept[element["instance"]][key]
        if any(flips.values()):
            listed.append(f"chain {index}: {flips['load']} flops load and {flips['unload']} unload the other polarity")
    for name in sorted(expected):
        if found[name] != 1:
            faults.append(f"{name}: added to {found[name]} chains, expected on exactly one")
    lengths = [chain["length"] for chain in new["chains"].values()]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"eco chains of {min(lengths)} to {max(lengths)} flops, more than one apart")
    total = [sum(chain["length"] for chain in view["chains"].values()) for view in (old, new)]
    report("scan view", faults, f"{len(new['chains'])} chains, {total[0]} flops in the release and {total[1]} in the eco, "
           f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}", listed)
    return old == new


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


def compare_library(old_path, new_path):
    """Largest time and capacitance change of one model, each with its pin and
    arc, and the entries that only one of the models has or that differ where
    they must not."""
    old_library, new_library = check_views.read_liberty(old_path), check_views.read_liberty(new_path)
    scale = time_scale(old_library)
    if time_scale(new_library) != scale:
        raise ValueError("the models have different time units")
    templates = [template_axes(library) for library in (old_library, new_library)]
    old, new = flatten(old_library, (), {}), flatten(new_library, (), {})

    structure = [f"only in the release: {describe(path)}" for path in sorted(set(old) - set(new))]
    structure += [f"only in the eco: {describe(path)}" for path in sorted(set(new) - set(old))]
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
                structure.append(f"{describe(path)}: {before} in the release, {after} in the eco")
            continue
        where = f"{pin}, {arc_text(arc)}{path[-2] if name == 'values' else name}"
        for value, other in zip(first, second):
            change = abs(other - value) * scale if kind == "time" else abs(other - value) / max(abs(value), 1e-9)
            if change > changes[kind].get(where, (0.0,))[0]:
                changes[kind][where] = (change, where, value, other)
    return changes, structure, resampled


def arc_text(arc):
    if arc is None:
        return ""
    words = dict(word.split("=", 1) for word in arc.split() if "=" in word)
    return f"{words.get('timing_type', 'arc')} from {words.get('related_pin', '-')}{' early' if 'sdf_cond' in words else ''} "


def worst(changes):
    return max(changes.values(), default=(0.0, None))


def change_text(kind, worst):
    change, where, *values = worst
    if where is None:
        return "none"
    if kind == "time":
        return f"{change:.2f} ps ({where})"
    return f"{100 * change:.2f}% ({where}, {values[0]:g} to {values[1]:g} fF)"


def compare_liberty(report, arguments):
    by_corner = {}
    within = True
    limits = {"time": TIME_PS, "capacitance": CAPACITANCE_SHARE}
    for corner in arguments.corners:
        for mode in arguments.modes:
            name = f"{arguments.design}_{mode}_{corner}.lib"
            changes, structure, resampled = compare_library(arguments.release / name, arguments.eco / name)
            faults = list(structure)
            for kind, limit in limits.items():
                over = sorted((entry for entry in changes[kind].values() if entry[0] > limit), reverse=True)
                if over:
                    bound = f"{limit:g} ps" if kind == "time" else f"{100 * limit:g}%"
                    faults.append(f"{kind} changed by more than {bound} in {len(over)} figures:")
                    faults += [f"  {change_text(kind, entry)}" for entry in over[:8]]
            within = within and not faults
            note = f", {resampled} tables at other index points resampled" if resampled else ""
            report(f"liberty {mode} {corner}", faults,
                   f"largest time change {change_text('time', worst(changes['time']))}, largest capacitance change "
                   f"{change_text('capacitance', worst(changes['capacitance']))}{note}")
            for kind in limits:
                entry = worst(changes[kind])
                if (corner, kind) not in by_corner or entry[0] > by_corner[(corner, kind)][0]:
                    by_corner[(corner, kind)] = (entry[0], f"{mode}: {change_text(kind, entry)}" if entry[1] else "none")
    print("     largest change by corner")
    for corner in arguments.corners:
        print(f"     {corner:<8} time {by_corner[(corner, 'time')][1]}")
        print(f"     {'':<8} capacitance {by_corner[(corner, 'capacitance')][1]}")
    return within


# ============================================================================
# Files expected to differ
# ============================================================================

def list_hashes(report, arguments, manifests):
    design = arguments.design
    names = [f"{design}.gds", f"{design}.v", f"{design}_pg.v"]
    names += [f"{design}_{corner}.spef" for corner in arguments.corners]
    names += [f"{design}_{mode}.sdc" for mode in arguments.modes]
    kinds = {".gds": "GDS", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC"}
    listed = []
    changed = []
    for name in names:
        old, new = (manifests[label]["views"].get(name, "-") for label in ("release", "eco"))
        listed.append(f"{name:<28} {old[:16]}  {new[:16]}  {'same' if old == new else 'differs'}")
        if old != new and kinds[Path(name).suffix] not in changed:
            changed.append(kinds[Path(name).suffix])
    report("hashes", [], f"{', '.join(changed) or 'none'} differ, SHA-256 in the release and the eco", listed)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's hand-off views with the release's.")
    parser.add_argument("--release", type=Path, required=True, help="views folder of the release")
    parser.add_argument("--eco", type=Path, required=True, help="views folder of the ECO layout")
    parser.add_argument("--design", default="urtite_mnt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--scan-added", nargs="*", default=[], help="registers that the ECO adds to the chains")
    arguments = parser.parse_args()

    report = Report()
    print(f"views: release {arguments.release}, eco {arguments.eco}; tolerance {TIME_PS:g} ps on every time, "
          f"{100 * CAPACITANCE_SHARE:g}% on every capacitance")
    manifests = report.run("manifests", compare_manifests, arguments)
    lef = report.run("lef", compare_lef, arguments)
    order = report.run("pin order", compare_pin_order, arguments, manifests) if manifests else None
    if not manifests:
        report("pin order", ["no manifest"], "not compared")
    scan = report.run("scan view", compare_scan, arguments)
    timing = report.run("liberty", compare_liberty, arguments)
    changed = report.run("hashes", list_hashes, arguments, manifests) if manifests else None

    take = []
    if not (lef and lef["same"]):
        take.append("LEF")
    if not order:
        take.append("pin order")
    if not scan:
        take.append("scan view")
    if not timing:
        take.append("Liberty")
    take += changed or []
    print(f"views: the top takes again: {', '.join(take) or 'nothing'}")
    print(f"views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
