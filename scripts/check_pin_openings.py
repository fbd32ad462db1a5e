#!/usr/bin/env python3
# ============================================================================
# check_pin_openings.py    Block metal inside the abstract's pin openings
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

KINDS = ("wire", "wire patch", "via pad", "special wire", "special via pad", "pin", "fill")
FILL_NET = "(fill)"

# DEF sections whose statements are read; every other one is passed over
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "PINS", "NETS", "SPECIALNETS", "FILLS")
OTHER_SECTIONS = ("COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES",
                  "PINPROPERTIES", "SLOTS", "PROPERTYDEFINITIONS")

# Net options that carry no geometry, with the number of words after each
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ESTCAP": 1, "PATTERN": 1, "ORIGINAL": 1,
               "FREQUENCY": 1, "XTALK": 1, "SHIELDNET": 1, "NONDEFAULTRULE": 1, "VOLTAGE": 1,
               "FIXEDBUMP": 0}
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unread(Exception):
    """A construct of an input that this check does not read."""


# ============================================================================
# Geometry
# ============================================================================

def transform(rect, orientation, origin):
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def subtract(rects, cutters):
    pieces = list(rects)
    for cut in cutters:
        remaining = []
        for piece in pieces:
            if not overlap(piece, cut):
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if cut[1] > y1:
                remaining.append((x1, y1, x2, cut[1]))
            if cut[3] < y2:
                remaining.append((x1, cut[3], x2, y2))
            low, high = max(y1, cut[1]), min(y2, cut[3])
            if cut[0] > x1:
                remaining.append((x1, low, cut[0], high))
            if cut[2] < x2:
                remaining.append((cut[2], low, x2, high))
        pieces = remaining
    return pieces


def merged_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = merged_spans((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        area += (right - left) * sum(high - low for low, high in spans)
    return area


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def segment_rect(start, end, width, default_extension):
    """A wire between two points, widened and extended at each end."""
    (x1, y1, start_extension), (x2, y2, end_extension) = start, end
    start_extension = default_extension if start_extension is None else start_extension
    end_extension = default_extension if end_extension is None else end_extension
    half_low, half_high = width // 2, width - width // 2
    if x1 == x2 and y1 == y2:
        reach = max(half_low, start_extension, end_extension)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (x1 - half_low, y1 - start_extension, x1 + half_high, y2 + end_extension)
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (x1 - start_extension, y1 - half_low, x2 + end_extension, y1 + half_high)
    raise Unread(f"diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def generated_via(parameters, scale):
    """Metal of each layer of a via given by its rule's parameters."""
    def numbers(key, count, default):
        values = parameters.get(key)
        if values is None:
            return default
        if len(values) != count:
            raise Unread(f"{key} with {len(values)} values")
        return [round(float(value) * scale) for value in values]

    if "LAYERS" not in parameters or "CUTSIZE" not in parameters:
        raise Unread("via rule without LAYERS or CUTSIZE")
    bottom, _, top = parameters["LAYERS"]
    cut_width, cut_height = numbers("CUTSIZE", 2, None)
    space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
    enclosure = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
    rows, columns = (int(value) for value in parameters.get("ROWCOL", ["1", "1"]))
    origin = numbers("ORIGIN", 2, [0, 0])
    offset = numbers("OFFSET", 4, [0, 0, 0, 0])
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    shapes = {}
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        width = array_width + 2 * enclose_x
        height = array_height + 2 * enclose_y
        x1 = origin[0] + shift_x - width // 2
        y1 = origin[1] + shift_y - height // 2
        shapes.setdefault(layer, []).append((x1, y1, x1 + width, y1 + height))
    return shapes


# ============================================================================
# LEF readers
# ============================================================================

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


def lef_tokens(path):
    return [token for token in LEF_TOKEN.findall(Path(path).read_text()) if not token.startswith("#")]


def find_end(tokens, start, name, path):
    for position in range(start, len(tokens) - 1):
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
    raise Unread(f"{path}: no END {name}")


def statement_end(tokens, start, path):
    try:
        return tokens.index(";", start)
    except ValueError:
        raise Unread(f"{path}: statement {' '.join(tokens[start:start + 4])} has no semicolon") from None


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def rect_numbers(words):
    """The four numbers of a LEF RECT statement, past a MASK option."""
    values = words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    if len(values) != 4:
        raise Unread(f"RECT {' '.join(words[1:])}")
    x1, y1, x2, y2 = (float(value) for value in values)
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


class Tech:
    """Routing layers in order, their default widths and the fixed vias."""

    def __init__(self, path):
        self.path = path
        self.layers = []
        self.widths = {}
        self.extensions = {}
        self.lef_vias = {}
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "ARRAY"):
                name = tokens[position + 1]
                end = find_end(tokens, position + 2, name, path)
                if token == "LAYER":
                    self.read_layer(name, split_statements(tokens[position + 2:end]))
                elif token == "VIA":
                    body = tokens[position + 2:end]
                    while body and body[0].upper() in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
                        body = body[1:]
                    self.lef_vias[name] = split_statements(body)
                position = end + 2
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"):
                position = find_end(tokens, position + 1, token, path) + 2
            elif token == "BEGINEXT":
                position = tokens.index("ENDEXT", position) + 1
            elif token == "END":
                break
            else:
                position = statement_end(tokens, position, path) + 1
        if not self.layers:
            raise Unread(f"{path}: no routing layer")

    def read_layer(self, name, statements):
        kind = next((words[1] for words in statements if words[0] == "TYPE"), None)
        if kind != "ROUTING":
            return
        self.layers.append(name)
        for words in statements:
            if words[0] == "WIDTH" and len(words) == 2 and name not in self.widths:
                self.widths[name] = float(words[1])
            elif words[0] == "WIREEXTENSION" and len(words) == 2:
                self.extensions[name] = float(words[1])

    def vias(self, units):
        """Fixed vias of the technology, in database units."""
        found = {}
        for name, statements in self.lef_vias.items():
            shapes = {}
            unread = set()
            parameters = {}
            layer = None
            for words in statements:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(round(value * units) for value in rect_numbers(words))
                    shapes.setdefault(layer, []).append(rect)
                elif words[0] == "POLYGON":
                    unread.add(layer)
                elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                                  "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                    parameters[words[0]] = words[1:]
            if parameters:
                shapes = generated_via(parameters, units)
            found[name] = Via(name, shapes, unread, self.layers)
        return found


class Via:
    def __init__(self, name, shapes, unread, layer_order):
        self.name = name
        self.shapes = shapes
        self.unread = unread
        metals = sorted((layer_order.index(layer) for layer in shapes if layer in layer_order))
        self.bottom = layer_order[metals[0]] if metals else None
        self.top = layer_order[metals[-1]] if metals else None

    def other_layer(self, layer):
        if self.bottom is None:
            raise Unread(f"via {self.name} has no routing layer")
        if layer == self.bottom:
            return self.top
        if layer == self.top:
            return self.bottom
        raise Unread(f"via {self.name} does not touch {layer}")


def read_geometry(tokens, position, layer, shapes, path):
    """RECTs of one layer in a PORT or OBS, up to its END; the position after it."""
    current = None
    while position < len(tokens):
        if tokens[position] == "END":
            return position + 1
        end = statement_end(tokens, position, path)
        words = tokens[position:end]
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            if "ITERATE" in words:
                raise Unread(f"{path}: RECT ITERATE on {layer}")
            shapes.append(rect_numbers(words))
        elif words[0] in ("POLYGON", "PATH") and current == layer:
            raise Unread(f"{path}: {words[0]} on {layer}")
        elif words[0] == "VIA":
            raise Unread(f"{path}: VIA {' '.join(words[1:])} in a PORT or OBS")
        position = end + 1
    raise Unread(f"{path}: PORT or OBS without END")


def read_abstract(path, layer, design, units, die):
    """M5 obstructions and pin shapes of the design's macro, placed on the die."""
    tokens = lef_tokens(path)
    macros = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("MACRO", "SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            end = find_end(tokens, position + 2, name, path)
            if token == "MACRO":
                macros[name] = tokens[position + 2:end]
            position = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            position = find_end(tokens, position + 1, token, path) + 2
        elif token == "END":
            break
        else:
            position = statement_end(tokens, position, path) + 1
    if design not in macros:
        raise Unread(f"{path}: no MACRO {design}, only {', '.join(macros) or 'none'}")

    body = macros[design]
    obstructions = []
    pins = {}
    origin = [0.0, 0.0]
    position = 0
    while position < len(body):
        token = body[position]
        if token == "PIN":
            name = body[position + 1]
            end = find_end(body, position + 2, name, path)
            shapes = pins.setdefault(name, [])
            inner = position + 2
            while inner < end:
                if body[inner] == "PORT":
                    inner = read_geometry(body, inner + 1, layer, shapes, path)
                else:
                    inner = statement_end(body, inner, path) + 1
            position = end + 2
        elif token == "OBS":
            position = read_geometry(body, position + 1, layer, obstructions, path)
        else:
            end = statement_end(body, position, path)
            if token == "ORIGIN":
                origin = [float(value) for value in body[position + 1:end]]
            position = end + 1

    def placed(values):
        return (round((values[0] + origin[0]) * units) + die[0], round((values[1] + origin[1]) * units) + die[1],
                round((values[2] + origin[0]) * units) + die[0], round((values[3] + origin[1]) * units) + die[1])

    return ([placed(values) for values in obstructions],
            {name: [placed(values) for values in shapes] for name, shapes in pins.items() if shapes})


# ============================================================================
# DEF reader
# ============================================================================

def def_words(line):
    """Words of a DEF line with quoted strings kept whole and comments dropped."""
    words = []
    for word in LEF_TOKEN.findall(line):
        if word.startswith("#"):
            break
        words.append(word)
    return words


class Layout:
    """The metal of one layer of a routed DEF, shape by shape, with its net and kind."""

    def __init__(self, path, tech, layer):
        self.path = path
        self.tech = tech
        self.layer = layer
        self.design = None
        self.units = None
        self.die = None
        self.vias = None
        self.rules = {}
        self.pins = {}
        self.shapes = []
        self.nets = []
        self.kinds = []
        self.line = 0
        self.statement_line = 0
        self.net = None
        self.read()

    def fail(self, text):
        where = f" in {self.net}" if self.net else ""
        raise Unread(f"{self.path}:{self.statement_line}{where}: {text}")

    def add(self, rect, net, kind):
        self.shapes.append(rect)
        self.nets.append(net)
        self.kinds.append(kind)

    # ------------------------------------------------------------------
    # File and sections
    # ------------------------------------------------------------------

    def read(self):
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "PINS": self.read_pin,
                    "NETS": self.read_net, "SPECIALNETS": self.read_special_net, "FILLS": self.read_fill}
        section = None
        statement = []
        with open(self.path) as stream:
            for line in stream:
                self.line += 1
                words = line.split()
                if '"' in line or "#" in line:
                    words = def_words(line)
                if not words:
                    continue
                if section in OTHER_SECTIONS:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    continue
                if section is None:
                    section = self.read_header(words)
                    continue
                if not statement:
                    if words[0] == "END":
                        if words[1:2] != [section]:
                            self.statement_line = self.line
                            self.fail(f"END {' '.join(words[1:])} inside {section}")
                        section = None
                        continue
                    self.statement_line = self.line
                if ";" not in words:
                    statement.extend(words)
                    continue
                for word in words:
                    if word == ";":
                        self.finish(handlers[section], statement)
                        statement = []
                        self.statement_line = self.line
                    else:
                        statement.append(word)
        if section is not None:
            self.fail(f"section {section} has no END")
        if self.units is None or self.die is None:
            raise Unread(f"{self.path}: no UNITS or DIEAREA")

    def finish(self, handler, words):
        if not words:
            return
        if words[0] != "-":
            self.fail(f"statement begins with {words[0]}")
        self.net = None
        try:
            handler(words)
        except (ValueError, IndexError, KeyError) as error:
            self.fail(f"{type(error).__name__} {error} in {' '.join(words[:12])}")
        except Unread as error:
            if str(error).startswith(f"{self.path}:"):
                raise
            self.fail(str(error))

    def read_header(self, words):
        key = words[0]
        if key in READ_SECTIONS or key in OTHER_SECTIONS:
            if key in READ_SECTIONS and self.units is None:
                self.fail(f"section {key} ahead of UNITS")
            if key in ("VIAS", "NETS", "SPECIALNETS", "PINS", "FILLS") and self.vias is None:
                self.vias = self.tech.vias(self.units)
            return key
        if key == "UNITS":
            self.units = int(words[3])
        elif key == "DESIGN":
            self.design = words[1]
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "BEGINEXT":
            self.fail("BEGINEXT section is not read")
        return None

    # ------------------------------------------------------------------
    # Shared pieces
    # ------------------------------------------------------------------

    def point(self, words, position, previous):
        """A routing point ( x y [extension] ), with * for the previous value."""
        close = words.index(")", position)
        values = words[position + 1:close]
        if len(values) not in (2, 3):
            self.fail(f"point ( {' '.join(values)} )")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), close + 1

    def via(self, name):
        via = self.vias.get(name)
        if via is None:
            self.fail(f"unknown via {name}")
        if self.layer in via.unread:
            self.fail(f"via {name} has a POLYGON on {self.layer}")
        return via

    def place_via(self, via, x, y, orientation, net, kind):
        for rect in via.shapes.get(self.layer, ()):
            self.add(transform(rect, orientation, (x, y)), net, kind)

    def connections(self, words, position):
        """Past the ( component pin ) groups of a net."""
        while position < len(words) and words[position] == "(":
            position = words.index(")", position) + 1
        return position

    def skip_option(self, words, position):
        """Past a property or other option that runs up to the next plus."""
        position += 2
        while position < len(words) and words[position] != "+":
            position += 1
        return position

    # ------------------------------------------------------------------
    # Vias, rules and pins
    # ------------------------------------------------------------------

    def read_via(self, words):
        name = words[1]
        shapes = {}
        unread = set()
        parameters = {}
        position = 2
        while position < len(words):
            if words[position] != "+":
                self.fail(f"via {name}: {words[position]}")
            key = words[position + 1]
            position += 2
            if key in ("RECT", "POLYGON"):
                layer = words[position]
                position += 1
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                points = []
                while position < len(words) and words[position] == "(":
                    point, position = self.point(words, position, (0, 0))
                    points.append(point)
                if key == "POLYGON":
                    unread.add(layer)
                    continue
                (x1, y1, _), (x2, y2, _) = points
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                         "OFFSET", "PATTERN"):
                end = position
                while end < len(words) and words[end] != "+":
                    end += 1
                parameters[key] = words[position:end]
                position = end
            else:
                self.fail(f"via {name}: + {key}")
        if parameters:
            shapes = generated_via(parameters, 1)
        self.vias[name] = Via(name, shapes, unread, self.tech.layers)

    def read_rule(self, words):
        rule = {}
        position = 2
        while position < len(words):
            if words[position] == "+" and words[position + 1] == "LAYER":
                layer = words[position + 2]
                options = {}
                position += 3
                while position < len(words) and words[position] != "+":
                    options[words[position]] = int(words[position + 1])
                    position += 2
                rule[layer] = (options["WIDTH"], options.get("WIREEXT", options["WIDTH"] // 2))
            else:
                position += 1
        self.rules[words[1]] = rule

    def read_pin(self, words):
        name = words[1]
        net = name
        shapes = []
        placed = []
        position = 2

        def finish_port(status):
            if status is not None:
                placed.extend(transform(rect, status[1], status[0]) for rect in shapes)
            shapes.clear()

        status = None
        while position < len(words):
            if words[position] != "+":
                self.fail(f"pin {name}: {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "NET":
                net = words[position]
                position += 1
            elif key == "PORT":
                finish_port(status)
                status = None
            elif key in ("LAYER", "POLYGON"):
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                points = []
                while position < len(words) and words[position] == "(":
                    point, position = self.point(words, position, (0, 0))
                    points.append(point)
                if layer != self.layer:
                    continue
                if key == "POLYGON":
                    self.fail(f"pin {name}: POLYGON on {layer}")
                (x1, y1, _), (x2, y2, _) = points
                shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "VIA":
                via = self.via(words[position])
                position += 1
                if words[position] == "MASK":
                    position += 2
                point, position = self.point(words, position, (0, 0))
                shapes.extend(transform(rect, "N", point[:2]) for rect in via.shapes.get(self.layer, ()))
            elif key in ("FIXED", "PLACED", "COVER"):
                point, position = self.point(words, position, (0, 0))
                status = (point[:2], words[position])
                position += 1
            elif key in ("SPECIAL",):
                pass
            else:
                position = self.skip_option(words, position - 2)
        finish_port(status)
        self.pins[name] = net
        for rect in placed:
            self.add(rect, net, "pin")

    # ------------------------------------------------------------------
    # Regular nets
    # ------------------------------------------------------------------

    def read_net(self, words):
        net = words[1]
        self.net = net
        rule = None
        if "NONDEFAULTRULE" in words:
            index = words.index("NONDEFAULTRULE")
            if words[index - 1] == "+":
                name = words[index + 1]
                if name not in self.rules:
                    self.fail(f"NONDEFAULTRULE {name} is not in the DEF")
                rule = self.rules[name]
        position = self.connections(words, 2)
        while position < len(words):
            if words[position] != "+":
                self.fail(f"unread {words[position]}")
            key = words[position + 1]
            if key in ROUTING:
                position = self.read_routing(words, position + 2, net, rule)
            elif key in NET_OPTIONS:
                position += 2 + NET_OPTIONS[key]
            elif key == "PROPERTY":
                position = self.skip_option(words, position)
            else:
                self.fail(f"+ {key} is not read")

    def layer_width(self, layer, rule):
        """Width and end extension of a regular wire on a layer."""
        if rule is not None and layer in rule:
            return rule[layer]
        if layer not in self.tech.widths:
            self.fail(f"layer {layer} has no WIDTH in the technology LEF")
        width = round(self.tech.widths[layer] * self.units)
        if layer in self.tech.extensions:
            return width, round(self.tech.extensions[layer] * self.units)
        return width, width // 2

    def read_routing(self, words, position, net, net_rule):
        count = len(words)
        target = self.layer
        while True:
            layer = words[position]
            position += 1
            rule = net_rule
            width, extension = self.layer_width(layer, rule) if layer == target else (0, 0)
            previous = None
            while position < count:
                token = words[position]
                if token == "(":
                    point, position = self.point(words, position, previous)
                    if previous is not None and layer == target:
                        self.add(segment_rect(previous, point, width, extension), net, "wire")
                    previous = point
                elif token == "NEW" or token == "+":
                    break
                elif token == "TAPER" or token == "TAPERRULE":
                    if token == "TAPER":
                        rule = None
                        position += 1
                    else:
                        name = words[position + 1]
                        if name not in self.rules:
                            self.fail(f"TAPERRULE {name} is not in the DEF")
                        rule = self.rules[name]
                        position += 2
                    if layer == target:
                        width, extension = self.layer_width(layer, rule)
                elif token == "RECT":
                    close = words.index(")", position + 2)
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:close])
                    if previous is None:
                        self.fail("RECT without a point ahead of it")
                    if layer == target:
                        x, y = previous[0], previous[1]
                        self.add((x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)),
                                 net, "wire patch")
                    position = close + 1
                elif token == "VIRTUAL":
                    previous, position = self.point(words, position + 1, previous)
                elif token == "MASK":
                    position += 2
                elif token == "STYLE":
                    self.fail("STYLE in a route is not read")
                else:
                    via = self.via(token)
                    position += 1
                    orientation = "N"
                    if position < count and words[position] in ORIENTATIONS:
                        orientation = words[position]
                        position += 1
                    if previous is None:
                        self.fail(f"via {token} without a point ahead of it")
                    self.place_via(via, previous[0], previous[1], orientation, net, "via pad")
                    layer = via.other_layer(layer)
                    previous = (previous[0], previous[1], None)
                    width, extension = self.layer_width(layer, rule) if layer == target else (0, 0)
            if position >= count or words[position] == "+":
                return position
            position += 1

    # ------------------------------------------------------------------
    # Special nets and fill
    # ------------------------------------------------------------------

    def read_special_net(self, words):
        net = words[1]
        self.net = net
        position = self.connections(words, 2)
        while position < len(words):
            if words[position] != "+":
                self.fail(f"unread {words[position]}")
            key = words[position + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                position = self.read_special_routing(words, position + 2, net)
            elif key == "SHIELD":
                position = self.read_special_routing(words, position + 3, net)
            elif key in ("RECT", "POLYGON"):
                layer = words[position + 2]
                position += 3
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                points = []
                while position < len(words) and words[position] == "(":
                    point, position = self.point(words, position, points[-1] if points else (0, 0))
                    points.append(point)
                if layer == self.layer:
                    if key == "POLYGON":
                        self.fail(f"POLYGON on {layer}")
                    (x1, y1, _), (x2, y2, _) = points
                    self.add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), net, "special wire")
            elif key == "VIA":
                via = self.via(words[position + 2])
                position += 3
                orientation = "N"
                if words[position] in ORIENTATIONS:
                    orientation = words[position]
                    position += 1
                while position < len(words) and words[position] == "(":
                    point, position = self.point(words, position, (0, 0))
                    self.place_via(via, point[0], point[1], orientation, net, "special via pad")
            elif key in NET_OPTIONS:
                position += 2 + NET_OPTIONS[key]
            elif key == "PROPERTY":
                position = self.skip_option(words, position)
            else:
                self.fail(f"+ {key} is not read")

    def read_special_routing(self, words, position, net):
        count = len(words)
        target = self.layer
        while True:
            layer = words[position]
            width = int(words[position + 1])
            position += 2
            previous = None
            while position < count:
                token = words[position]
                if token == "(":
                    point, position = self.point(words, position, previous)
                    if previous is not None and layer == target:
                        if previous[:2] != point[:2]:
                            self.add(segment_rect(previous, point, width, 0), net, "special wire")
                    previous = point
                elif token == "NEW":
                    break
                elif token == "+":
                    key = words[position + 1]
                    if key in ("SHAPE", "MASK"):
                        position += 3
                    elif key == "STYLE":
                        self.fail("STYLE in a special route is not read")
                    else:
                        return position
                elif token == "MASK":
                    position += 2
                else:
                    via = self.via(token)
                    position += 1
                    orientation = "N"
                    if position < count and words[position] in ORIENTATIONS:
                        orientation = words[position]
                        position += 1
                    if previous is None:
                        self.fail(f"via {token} without a point ahead of it")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if position < count and words[position] == "DO":
                        columns, rows = int(words[position + 1]), int(words[position + 3])
                        step_x, step_y = int(words[position + 5]), int(words[position + 6])
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.place_via(via, previous[0] + column * step_x, previous[1] + row * step_y,
                                           orientation, net, "special via pad")
                    layer = via.other_layer(layer)
                    previous = (previous[0], previous[1], None)
            if position >= count:
                return position
            position += 1

    def read_fill(self, words):
        position = 1
        if words[position] == "LAYER":
            layer = words[position + 1]
            position += 2
            while position < len(words):
                token = words[position]
                if token == "+":
                    position += 3 if words[position + 1] == "MASK" else 2
                elif token == "RECT":
                    (x1, y1, _), position = self.point(words, position + 1, (0, 0))
                    (x2, y2, _), position = self.point(words, position, (0, 0))
                    if layer == self.layer:
                        self.add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), FILL_NET, "fill")
                elif token == "POLYGON":
                    if layer == self.layer:
                        self.fail(f"fill POLYGON on {layer}")
                    position += 1
                    while position < len(words) and words[position] == "(":
                        _, position = self.point(words, position, (0, 0))
                else:
                    self.fail(f"fill: {token}")
        elif words[position] == "VIA":
            via = self.via(words[position + 1])
            position += 2
            while position < len(words):
                if words[position] == "+":
                    position += 3 if words[position + 1] == "MASK" else 2
                    continue
                point, position = self.point(words, position, (0, 0))
                self.place_via(via, point[0], point[1], "N", FILL_NET, "fill")
        else:
            self.fail(f"fill: {words[position]}")


# ============================================================================
# Openings
# ============================================================================

def open_rects(die, obstructions):
    """The die less the obstructions, as disjoint rectangles."""
    inside = [intersection(rect, die) for rect in obstructions if overlap(rect, die)]
    xs = sorted({die[0], die[2]} | {x for rect in inside for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        bottom = die[1]
        for low, high in merged_spans((rect[1], rect[3]) for rect in inside if rect[0] <= left and rect[2] >= right):
            if low > bottom:
                slabs.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            slabs.append((left, bottom, right, die[3]))

    # Join slabs side by side
    holes = []
    last = {}
    for slab in sorted(slabs, key=lambda rect: (rect[1], rect[3], rect[0])):
        key = (slab[1], slab[3])
        if key in last and holes[last[key]][2] == slab[0]:
            hole = holes[last[key]]
            holes[last[key]] = (hole[0], hole[1], slab[2], hole[3])
        else:
            last[key] = len(holes)
            holes.append(slab)
    return holes


def group_openings(holes):
    """Component number of each open rectangle, joined where edges touch."""
    parent = list(range(len(holes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(holes)), key=lambda index: holes[index][0])
    for position, first in enumerate(order):
        a = holes[first]
        for second in order[position + 1:]:
            b = holes[second]
            if b[0] > a[2]:
                break
            touching_x = (a[2] == b[0] or b[2] == a[0]) and min(a[3], b[3]) > max(a[1], b[1])
            touching_y = (a[3] == b[1] or b[3] == a[1]) and min(a[2], b[2]) > max(a[0], b[0])
            if touching_x or touching_y or overlap(a, b):
                parent[root(first)] = root(second)
    roots = {}
    return [roots.setdefault(root(index), len(roots)) for index in range(len(holes))]


class Grid:
    """Rectangles binned by position, for overlap queries."""

    def __init__(self, rects, size):
        self.size = size
        self.bins = {}
        for index, rect in enumerate(rects):
            for key in self.keys(rect):
                self.bins.setdefault(key, []).append(index)

    def keys(self, rect):
        size = self.size
        for column in range(rect[0] // size, (rect[2] - 1) // size + 1):
            for row in range(rect[1] // size, (rect[3] - 1) // size + 1):
                yield column, row

    def near(self, rect):
        found = set()
        for key in self.keys(rect):
            found.update(self.bins.get(key, ()))
        return found


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def microns(rect, units):
    return " ".join(f"{value / units:.3f}" for value in rect)


def pins_in_openings(holes, components, grid, pin_shapes):
    """Names of the abstract's pins that lie in each opening."""
    found = {component: set() for component in components}
    for name, shapes in pin_shapes.items():
        for shape in shapes:
            for hole in grid.near(shape):
                if overlap(shape, holes[hole]):
                    found[components[hole]].add(name)
    return found


def check_coverage(report, layout, holes, components, grid, pins_of_opening, pin_shapes, pin_nets, layer):
    units = layout.units
    die = layout.die
    net_pins = {}
    for name, shapes in pin_shapes.items():
        net_pins.setdefault(pin_nets.get(name), []).extend(shapes)

    # Open pieces of every shape, by net and by opening
    uncovered = {}
    for index, shape in enumerate(layout.shapes):
        found = []
        if not (die[0] <= shape[0] and die[1] <= shape[1] and shape[2] <= die[2] and shape[3] <= die[3]):
            found = [(piece, None) for piece in subtract([shape], [die])]
        for hole in grid.near(shape):
            if overlap(shape, holes[hole]):
                found.append((intersection(shape, holes[hole]), components[hole]))
        if not found:
            continue
        net = layout.nets[index]
        for piece, component in found:
            for rest in subtract([piece], net_pins.get(net, ())):
                uncovered.setdefault(net, {}).setdefault(component, []).append((rest, layout.kinds[index]))

    def place(net, component):
        if component is None:
            return "outside the die"
        owners = pins_of_opening[component]
        if net in {pin_nets.get(pin) for pin in owners}:
            return "in its own pin's opening"
        return f"in the opening of {', '.join(sorted(owners)) or 'no pin'}"

    faults = []
    foreign = 0
    total = 0
    for net, places in uncovered.items():
        parts = []
        area = union_area([piece for pieces in places.values() for piece, _ in pieces])
        total += area
        for component, pieces in places.items():
            part_area = union_area([piece for piece, _ in pieces])
            first, kind = pieces[0]
            parts.append((place(net, component), part_area, first, kind))
        parts.sort(key=lambda part: part[0] == "in its own pin's opening")
        elsewhere = parts[0][0] != "in its own pin's opening"
        foreign += elsewhere
        text = "; ".join(f"{part_area / units / units:.6f} um2 {where}, first box ({microns(first, units)}) {kind}"
                         for where, part_area, first, kind in parts)
        faults.append((not elsewhere, f"{net}: {area / units / units:.6f} um2, {text}"))
    faults = [text for _, text in sorted(faults, key=lambda fault: fault[0])]
    if faults:
        summary = (f"{plural(len(faults), 'net')} with {layer} metal that neither the OBS nor their own pin "
                   f"covers, {total / units / units:.6f} um2 in all; {foreign} reach into another pin's opening "
                   f"or off the die, {len(faults) - foreign} only into their own pin's opening")
    else:
        summary = f"all {len(layout.shapes)} {layer} shapes under the OBS or their own net's pin"
    report.check(f"{layer} coverage", faults, summary)


def nearest_metal(layout, holes, components, pins_of_opening, pin_nets):
    """Smallest distances from an opening to another net's metal, into it and beside it."""
    units = layout.units
    openings = {}
    for hole, component in enumerate(components):
        openings.setdefault(component, []).append(holes[hole])
    wide_limit = 2 * units
    narrow = sorted((index for index, shape in enumerate(layout.shapes) if shape[2] - shape[0] <= wide_limit),
                    key=lambda index: layout.shapes[index][0])
    wide = [index for index, shape in enumerate(layout.shapes) if shape[2] - shape[0] > wide_limit]
    starts = [layout.shapes[index][0] for index in narrow]
    reach = max(layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])

    best_any = None
    best_outside = None
    for component, rects in openings.items():
        own = {pin_nets.get(pin) for pin in pins_of_opening.get(component, ())}
        x1 = min(rect[0] for rect in rects)
        y1 = min(rect[1] for rect in rects)
        x2 = max(rect[2] for rect in rects)
        y2 = max(rect[3] for rect in rects)
        radius = units
        while True:
            low = bisect.bisect_left(starts, x1 - radius - wide_limit)
            high = bisect.bisect_right(starts, x2 + radius)
            found_any = None
            found_outside = None
            for index in narrow[low:high] + wide:
                shape = layout.shapes[index]
                if shape[1] > y2 + radius or shape[3] < y1 - radius or layout.nets[index] in own:
                    continue
                gap = min(distance(rect, shape) for rect in rects)
                if found_any is None or gap < found_any[0]:
                    found_any = (gap, index, component)
                if not any(overlap(rect, shape) for rect in rects):
                    if found_outside is None or gap < found_outside[0]:
                        found_outside = (gap, index, component)
            if (found_outside is not None and found_outside[0] <= radius) or radius > reach:
                break
            radius *= 2
        if found_any is not None and (best_any is None or found_any[0] < best_any[0]):
            best_any = found_any
        if found_outside is not None and (best_outside is None or found_outside[0] < best_outside[0]):
            best_outside = found_outside
    return best_any, best_outside


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that the abstract's pin openings expose no other block metal.")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--layer", default="M5", help="layer of the pins and their openings")
    arguments = parser.parse_args(argv)
    layer = arguments.layer

    for path in (arguments.routed, arguments.lef, arguments.tech_lef):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} does not exist")
            print("0 passed, 1 failed")
            return 1

    report = Report()
    try:
        tech = Tech(arguments.tech_lef)
        if layer not in tech.layers:
            raise Unread(f"{arguments.tech_lef}: no routing layer {layer}")
        layout = Layout(arguments.routed, tech, layer)
        obstructions, pin_shapes = read_abstract(arguments.lef, layer, layout.design, layout.units, layout.die)
    except (Unread, OSError, ValueError, IndexError) as error:
        report.check("inputs", [f"{type(error).__name__}: {error}"], f"not read, so no {layer} shape was checked")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # Shapes read
    counts = {kind: 0 for kind in KINDS}
    for kind in layout.kinds:
        counts[kind] += 1
    read = ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
    faults = [] if layout.shapes else [f"the DEF has no {layer} metal"]
    report.check(f"{layer} shapes", faults, f"{len(layout.shapes)} read from the DEF: {read or 'none'}")

    # Openings of the abstract
    pin_nets = layout.pins
    holes = open_rects(layout.die, obstructions)
    components = group_openings(holes)
    faults = [f"no OBS on {layer}"] if not obstructions else []
    faults += [f"abstract pin {name} is not a DEF pin" for name in sorted(pin_shapes) if name not in pin_nets]
    grid = Grid(holes, 2 * layout.units)
    pins_of_opening = pins_in_openings(holes, components, grid, pin_shapes)
    with_pin = sum(1 for pins in pins_of_opening.values() if pins)
    shared = sum(1 for pins in pins_of_opening.values() if len(pins) > 1)
    report.check(f"{layer} openings", faults,
                 f"{len(pins_of_opening)} between {plural(len(obstructions), 'OBS rectangle')}, {with_pin} "
                 f"around a pin ({shared} shared by pins), "
                 f"{plural(sum(len(shapes) for shapes in pin_shapes.values()), 'pin shape')}")

    # Metal left open
    check_coverage(report, layout, holes, components, grid, pins_of_opening, pin_shapes, pin_nets, layer)

    # Nearest other metal
    nearest = nearest_metal(layout, holes, components, pins_of_opening, pin_nets)
    for label, best in zip(("nearest metal", "nearest metal outside the openings"), nearest):
        if best is None:
            print(f"info {label}: no other net's {layer} metal")
            continue
        gap, index, component = best
        pins = ", ".join(sorted(pins_of_opening.get(component, ()))) or "no pin"
        print(f"info {label}: {gap / layout.units:.3f} um from the opening of {pins} to "
              f"{layout.nets[index]} ({layout.kinds[index]} {microns(layout.shapes[index], layout.units)})")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
