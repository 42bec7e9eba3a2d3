#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
# side of the squares that index shapes by place, in database units
BUCKET = 20000


class Failure(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None


def to_float(word, where):
    try:
        return float(word)
    except ValueError:
        raise Failure(f"{where}: {word!r} is not a number") from None


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


class Tech:
    """Layers of the technology LEF in stack order, with their kind, direction and DC current limit,
    and the cut shapes of its fixed vias."""

    def __init__(self, path):
        self.path = path
        self.layers = {}
        self.order = []
        self.vias = {}
        block = None
        for number, line in enumerate(lines_of(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if block is None:
                keyword = words[0].upper()
                if keyword in LEF_BLOCKS and len(words) >= 2 and ";" not in words:
                    block = (keyword, words[1])
                    if keyword == "LAYER":
                        self.layers[words[1]] = {"kind": None, "direction": None, "limit": None}
                        self.order.append(words[1])
                    elif keyword == "VIA":
                        self.vias[words[1]] = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                    block = (words[0], words[0])
                continue
            if words[:2] == ["END", block[1]]:
                block = None
                continue
            kind, name = block
            if kind == "LAYER":
                layer = self.layers[name]
                if words[0] == "TYPE":
                    layer["kind"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise Failure(f"{where}: only 'DCCURRENTDENSITY AVERAGE value ;' is read, "
                                      f"not {line.strip()!r}")
                    layer["limit"] = to_float(words[2], where)
            elif kind == "VIA":
                if words[0] == "LAYER":
                    self.vias[name].append((words[1], []))
                elif words[0] == "RECT" and self.vias[name]:
                    values = [word for word in words[1:] if word != ";"]
                    self.vias[name][-1][1].append([to_float(value, where) for value in values[-4:]])
        if not self.order:
            raise Failure(f"{path} defines no layer")
        if not any(layer["limit"] for layer in self.layers.values()):
            raise Failure(f"{path} gives no DCCURRENTDENSITY for any layer")

    def layer(self, name, where):
        if name not in self.layers:
            raise Failure(f"{where}: layer {name} is not in {self.path}")
        return self.layers[name]

    def cut_between(self, lower, upper, where):
        """The cut layer that joins two adjacent routing layers."""
        for name in (lower, upper):
            if self.layer(name, where)["kind"] != "ROUTING":
                raise Failure(f"{where}: {name} is no routing layer")
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        between = [name for name in self.order[first + 1:second] if self.layers[name]["kind"] == "CUT"]
        routing = [name for name in self.order[first + 1:second] if self.layers[name]["kind"] == "ROUTING"]
        if len(between) != 1 or routing:
            raise Failure(f"{where}: {lower} and {upper} are not joined by one cut layer")
        return between[0]

    def limit(self, name):
        limit = self.layers[name]["limit"]
        if not limit:
            raise Failure(f"{self.path} gives no DCCURRENTDENSITY for {name}")
        return limit


def read_masters(paths):
    """Each macro's size and origin, and its supply pins' shapes as {pin: [(layer, rect)]} in microns."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for number, line in enumerate(lines_of(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO" and master is None and len(words) == 2:
                name = words[1]
                master = masters[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (to_float(words[1], where), to_float(words[3], where))
            elif words[0] == "ORIGIN" and pin is None:
                master["origin"] = (to_float(words[1], where), to_float(words[2], where))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                pin["shapes"].append((layer, tuple(to_float(value, where) for value in values[:4])))
            elif pin is not None and words[0] == "POLYGON" and pin["use"] in ("POWER", "GROUND"):
                raise Failure(f"{where}: a polygon in the supply pin {pin['name']} is not read")
            elif words[:2] == ["END", pin["name"] if pin else None]:
                if pin["use"] in ("POWER", "GROUND"):
                    master["pins"][pin["name"]] = pin["shapes"]
                pin = None
            elif words[:2] == ["END", name]:
                if master["size"] is None:
                    raise Failure(f"{path}: macro {name} has no size")
                master = None
    return masters


def orient(point, size, orientation):
    """A point of a master, about its lower left corner, in the placed and turned instance."""
    (x, y), (width, height) = point, size
    turns = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if orientation not in turns:
        raise Failure(f"orientation {orientation} is not understood")
    return turns[orientation]


def placed_rect(rect, origin, orientation, size=(0, 0)):
    corners = [orient(point, size, orientation) for point in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = [origin[0] + x for x, _ in corners], [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def def_sections(path):
    """The units and the statements of each section of a DEF, as lists of words."""
    text = "\n".join(lines_of(path))
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no database units")
    sections = {}
    for found in re.finditer(r"^\s*(VIAS|COMPONENTS|PINS|SPECIALNETS) (\d+) ;(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = re.sub(r"#[^\n]*", "", found[3])
        statements = [statement.split() for statement in body.split(";") if statement.split()]
        for words in statements:
            if words[0] != "-":
                raise Failure(f"{path}: a statement of {found[1]} not understood: {' '.join(words[:10])}")
        if len(statements) != int(found[2]):
            raise Failure(f"{path}: {len(statements)} statements in {found[1]}, {found[2]} declared")
        sections[found[1]] = statements
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise Failure(f"{path} has no {section}")
    return int(units[1]), sections


def options(words, start):
    """The '+ KEY values' fields of a statement from the word start on, as (key, values) pairs."""
    fields, key, values = [], None, []
    for word in words[start:]:
        if word == "+":
            if key:
                fields.append((key, values))
            key, values = None, []
        elif key is None:
            key = word
        else:
            values.append(word)
    if key:
        fields.append((key, values))
    return fields


def points_of(words, where):
    """The numbers between each '(' and ')', as lists of words."""
    points, current = [], None
    for word in words:
        if word == "(":
            current = []
        elif word == ")":
            if current is None:
                raise Failure(f"{where}: ')' without '('")
            points.append(current)
            current = None
        elif current is not None:
            current.append(word)
    return points


def read_def_vias(statements, tech, where):
    """The cut layer of each via of the DEF, and its cut array about the via's origin."""
    vias = {}
    for words in statements:
        name = words[1]
        fields = dict(options(words, 2))
        if "VIARULE" in fields:
            for key in fields:
                if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                    raise Failure(f"{where}: via {name} has + {key}, which is not read")
            width, height = (int(value) for value in fields["CUTSIZE"])
            spacing_x, spacing_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            if any(offsets):
                raise Failure(f"{where}: via {name} has a layer offset, which is not read")
            cut = fields["LAYERS"][1]
            span_x = columns * width + (columns - 1) * spacing_x
            span_y = rows * height + (rows - 1) * spacing_y
            rect = (origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)
            vias[name] = (cut, rows * columns, rect)
            continue
        cuts = defaultdict(list)
        for key, values in options(words, 2):
            if key == "RECT":
                box = [int(value) for point in points_of(values[1:], where) for value in point[:2]]
                cuts[values[0]].append(box)
            elif key == "POLYGON":
                raise Failure(f"{where}: via {name} has a polygon, which is not read")
        layers = [layer for layer in cuts if tech.layer(layer, where)["kind"] == "CUT"]
        if len(layers) != 1:
            raise Failure(f"{where}: via {name} has cuts on {len(layers)} layers")
        boxes = cuts[layers[0]]
        rect = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        vias[name] = (layers[0], len(boxes), rect)
    return vias


class Index:
    """Rectangles by layer, found by a point through a grid of squares."""

    def __init__(self):
        self.squares = defaultdict(list)

    def add(self, layer, rect, item):
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.squares[(layer, bx, by)].append((rect, item))

    def near(self, layer, x, y):
        return self.squares.get((layer, int(x // BUCKET), int(y // BUCKET)), ())

    def at(self, layer, x, y):
        return [(rect, item) for rect, item in self.squares.get((layer, int(x // BUCKET), int(y // BUCKET)), ())
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


class Layout:
    """The supply wiring of a final DEF: wires and supply pins by net and layer, vias by net and cut layer,
    and the outlines of all instances."""

    def __init__(self, path, tech, masters, blocks):
        self.path = path
        self.units, sections = def_sections(path)
        vias = read_def_vias(sections.get("VIAS", []), tech, f"{path} VIAS")
        for name, shapes in tech.vias.items():
            cuts = [(layer, boxes) for layer, boxes in shapes if tech.layer(layer, tech.path)["kind"] == "CUT"]
            if len(cuts) == 1 and cuts[0][1] and name not in vias:
                layer, boxes = cuts[0]
                rect = tuple(self.units * value for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                              max(b[2] for b in boxes), max(b[3] for b in boxes)))
                vias[name] = (layer, len(boxes), rect)
        self.nets = {}
        self.wires = Index()
        self.vias = Index()
        self.via_list = defaultdict(list)
        self.pins = defaultdict(list)
        for words in sections["SPECIALNETS"]:
            self.read_special_net(words, tech, vias)
        for words in sections.get("PINS", []):
            self.read_pin(words, tech)
        self.instances = Index()
        self.block_count = 0
        for words in sections["COMPONENTS"]:
            self.read_component(words, tech, masters, blocks)

    def read_special_net(self, words, tech, vias):
        name = words[1]
        where = f"{self.path} net {name}"
        tokens = words[2:]
        position = tokens.index("+") if "+" in tokens else len(tokens)
        routes, rects, use = [], [], "SIGNAL"
        while position < len(tokens):
            if tokens[position] != "+" or position + 1 == len(tokens):
                raise Failure(f"{where}: {tokens[position]!r} not understood")
            key = tokens[position + 1]
            position += 2
            end = position
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                # a route runs on through its own SHAPE, STYLE and MASK fields
                while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                 and tokens[end + 1] not in ("SHAPE", "STYLE", "MASK")):
                    end += 1
                routes.append(tokens[position + (key == "SHIELD"):end])
            else:
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                if key == "USE":
                    use = tokens[position]
                elif key == "RECT":
                    box = [int(value) for point in points_of(tokens[position + 1:end], where) for value in point[:2]]
                    rects.append((tokens[position], tuple(box)))
                elif key in ("POLYGON", "VIA"):
                    raise Failure(f"{where}: + {key} in special wiring is not read")
            position = end
        if use not in ("POWER", "GROUND"):
            return
        self.nets[name] = use
        for layer, rect in rects:
            tech.layer(layer, where)
            self.wires.add((name, layer), rect, ("wire", None))
        for route in routes:
            self.read_route(name, route, tech, vias, where)

    def read_route(self, net, tokens, tech, vias, where):
        parts, part = [], []
        for word in tokens:
            if word == "NEW":
                parts.append(part)
                part = []
            else:
                part.append(word)
        parts.append(part)
        for part in parts:
            if len(part) < 2 or not part[1].isdigit():
                raise Failure(f"{where}: route not understood: {' '.join(part[:12])}")
            layer, width = part[0], int(part[1])
            tech.layer(layer, where)
            position, previous = 2, None
            while position < len(part):
                word = part[position]
                if word == "+" and position + 1 < len(part) and part[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                elif word == "(":
                    end = part.index(")", position)
                    point = part[position + 1:end]
                    if previous is None and "*" in point[:2]:
                        raise Failure(f"{where}: a route starts at '*'")
                    x = previous[0] if point[0] == "*" else int(point[0])
                    y = previous[1] if point[1] == "*" else int(point[1])
                    extension = int(point[2]) if len(point) > 2 else 0
                    if previous is not None and width > 0:
                        self.add_wire(net, layer, previous, (x, y), width, extension, where)
                    previous = (x, y)
                    position = end + 1
                elif word in vias:
                    if previous is None:
                        raise Failure(f"{where}: via {word} without a point")
                    if position + 1 < len(part) and part[position + 1] == "DO":
                        raise Failure(f"{where}: a via array (DO ... BY ...) is not read")
                    cut, count, rect = vias[word]
                    placed = (previous[0] + rect[0], previous[1] + rect[1], previous[0] + rect[2], previous[1] + rect[3])
                    via = {"cut": cut, "cuts": count, "rect": placed, "at": previous, "resistors": []}
                    self.vias.add((net, cut), placed, via)
                    self.via_list[(net, cut)].append(via)
                    position += 1
                    if position < len(part) and part[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if part[position] != "N":
                            raise Failure(f"{where}: a turned via {word} is not read")
                        position += 1
                else:
                    raise Failure(f"{where}: {word!r} in a route is not understood")

    def add_wire(self, net, layer, start, end, width, extension, where):
        (x1, y1), (x2, y2) = start, end
        half = width / 2
        if y1 == y2:
            rect = (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
        elif x1 == x2:
            rect = (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
        else:
            raise Failure(f"{where}: a diagonal wire on {layer} is not read")
        self.wires.add((net, layer), rect, ("wire", None))

    def read_pin(self, words, tech):
        where = f"{self.path} pin {words[1]}"
        fields = options(words, 2)
        net = dict(fields).get("NET", [words[1]])[0]
        use = dict(fields).get("USE", ["SIGNAL"])[0]
        if use not in ("POWER", "GROUND"):
            return
        shapes = []
        for key, values in fields:
            if key == "LAYER":
                tech.layer(values[0], where)
                box = [int(value) for point in points_of(values[1:], where) for value in point[:2]]
                shapes.append((values[0], box))
            elif key in ("FIXED", "PLACED", "COVER"):
                point = points_of(values, where)[0]
                origin = (int(point[0]), int(point[1]))
                turn = values[values.index(")") + 1]
                for layer, box in shapes:
                    rect = placed_rect(box, origin, turn)
                    self.wires.add((net, layer), rect, ("pin", None))
                    self.pins[net].append((layer, rect))
                shapes = []
            elif key == "POLYGON":
                raise Failure(f"{where}: a polygon pin is not read")
        if shapes:
            raise Failure(f"{where}: pin shapes without a placement")

    def read_component(self, words, tech, masters, blocks):
        name, master = words[1], words[2]
        where = f"{self.path} component {name}"
        placement = [(key, values) for key, values in options(words, 3) if key in ("PLACED", "FIXED", "COVER")]
        if not placement:
            return
        if master not in masters:
            raise Failure(f"{where}: master {master} is in no LEF given")
        values = placement[0][1]
        point = points_of(values, where)[0]
        origin = (int(point[0]), int(point[1]))
        turn = values[values.index(")") + 1]
        size = tuple(value * self.units for value in masters[master]["size"])
        outline = placed_rect((0, 0, size[0], size[1]), origin, turn, size)
        block = master in blocks
        self.instances.add("outline", outline, (name, block))
        if not block:
            return
        self.block_count += 1
        shift = tuple(value * self.units for value in masters[master]["origin"])
        for pin, shapes in masters[master]["pins"].items():
            if pin not in self.nets:
                continue
            for layer, rect in shapes:
                tech.layer(layer, where)
                box = [value * self.units for value in rect]
                box = (box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1])
                self.wires.add((pin, layer), placed_rect(box, origin, turn, size), ("block pin", name))


def read_currents(path, units, tech):
    """The solver's resistors, each as its two nodes (layer, x, y) in database units and its current in amperes."""
    resistors = []
    try:
        file = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    with file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != CURRENT_HEADER:
            raise Failure(f"{path} does not start with the solver's header of resistor currents")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 7:
                raise Failure(f"{where}: {len(row)} fields, not 7")
            tech.layer(row[0], where)
            tech.layer(row[3], where)
            first = (row[0], round(to_float(row[1], where) * units), round(to_float(row[2], where) * units))
            second = (row[3], round(to_float(row[4], where) * units), round(to_float(row[5], where) * units))
            resistors.append((first, second, abs(to_float(row[6], where))))
    if not resistors:
        raise Failure(f"{path} holds no resistor")
    return resistors


def read_log(path):
    """The resistor count, total power and supply voltage of the solver's log."""
    text = "\n".join(lines_of(path))
    count = re.search(r"^Number of resistors\s*:\s*(\d+)", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    voltage = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not count or not power or not voltage:
        raise Failure(f"{path} gives no resistor count, total power or supply voltage")
    return int(count[1]), float(power[1]), float(voltage[1])


class Worst:
    def __init__(self):
        self.count = 0
        self.ratio = -1.0
        self.entry = None

    def add(self, ratio, entry):
        self.count += 1
        if ratio > self.ratio:
            self.ratio, self.entry = ratio, entry


def distance(node, rect):
    dx = max(rect[0] - node[1], 0, node[1] - rect[2])
    dy = max(rect[1] - node[2], 0, node[2] - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def nearest_via(layout, net, cut, nodes, reach):
    """The one via of the net on the cut layer within reach of either node. The solver merges a via's nodes
    into nearby nodes of its metals, so they can lie off the via's cuts."""
    found = {}
    for node in nodes:
        for dx in (-reach, 0, reach):
            for dy in (-reach, 0, reach):
                for rect, via in layout.vias.near((net, cut), node[1] + dx, node[2] + dy):
                    gap = min(distance(other, rect) for other in nodes)
                    found[id(via)] = (gap, via)
    near = [via for gap, via in found.values() if gap <= reach]
    return near[0] if len(near) == 1 else None


def segment_width(shapes, first, second):
    """The widest shape that holds a segment, and its width across the segment, or its narrower side for a
    slant."""
    def across(rect):
        if first[2] == second[2]:
            return rect[3] - rect[1]
        if first[1] == second[1]:
            return rect[2] - rect[0]
        return min(rect[2] - rect[0], rect[3] - rect[1])
    return max((across(rect), item) for rect, item in shapes)


def touch(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def shape_name(item):
    kind, owner = item
    return f"a pin of {owner}" if owner else f"a {kind}"


def judge_net(net, resistors, layout, tech, scale, reach, worst, notes):
    """Each resistor of one net as a wire segment or a via of the grid, against its layer's limit. Returns
    the resistors that belong to neither, nor to a cell or macro."""
    units = layout.units
    inside = defaultdict(lambda: [0, 0.0, None])
    outside = []
    for first, second, current in resistors:
        where = (f"{net} {first[0]} ({first[1] / units:.3f}, {first[2] / units:.3f}) to {second[0]} "
                 f"({second[1] / units:.3f}, {second[2] / units:.3f})")
        if first[0] != second[0]:
            lower, upper = sorted((first, second), key=lambda node: tech.order.index(node[0]))
            cut = tech.cut_between(lower[0], upper[0], where)
            via = nearest_via(layout, net, cut, (lower, upper), reach * units)
            if via is None:
                outside.append(where)
            else:
                via["resistors"].append(current)
            continue
        layer = first[0]
        at_first = layout.wires.at((net, layer), first[1], first[2])
        at_second = layout.wires.at((net, layer), second[1], second[2])
        both = [shape for shape in at_first if shape in at_second]
        if both or any(touch(one[0], other[0]) for one in at_first for other in at_second):
            # a segment that runs from one shape into a touching one is taken at the narrower
            width, item = segment_width(both, first, second) if both else \
                min(segment_width(at_first, first, second), segment_width(at_second, first, second))
            width_um = width / units
            ratio = scale * current * 1e3 / (tech.limit(layer) * width_um)
            middle = ((first[1] + second[1]) / 2 / units, (first[2] + second[2]) / 2 / units)
            worst[layer].add(ratio, (f"{net}, {shape_name(item)}", middle, scale * current, f"{width_um:g} um"))
            continue
        owners = [item for node in (first, second) for _, item in layout.instances.at("outline", node[1], node[2])]
        if owners and not any(block for _, block in owners):
            entry = inside[layer]
            entry[0] += 1
            if current > entry[1]:
                entry[1], entry[2] = current, where
        else:
            outside.append(where)

    for (via_net, cut), vias in layout.via_list.items():
        if via_net != net:
            continue
        idle = 0
        for via in vias:
            if not via["resistors"]:
                idle += 1
                continue
            total = sum(via["resistors"])
            ratio = scale * total * 1e3 / (tech.limit(cut) * via["cuts"])
            at = (via["at"][0] / units, via["at"][1] / units)
            worst[cut].add(ratio, (f"{net}, a via", at, scale * total, f"{via['cuts']} cuts"))
        if idle:
            notes.append(f"{net}: {idle} of {len(vias)} vias on {cut} carry no resistor of the solver")
    for layer, (count, current, where) in inside.items():
        notes.append(f"{net}: {count} resistors on {layer} lie inside cells or macros off the grid, as their own "
                     f"pins or the solver's links to them, and are left to their libraries; the largest carries "
                     f"{1e3 * scale * current:.4g} mA, {where}")
    return outside


def tap_currents(net, resistors, pins, layer):
    """The current that leaves each supply pin on the layer, summed over every resistor that crosses its edge."""
    boxes = [rect for pin_layer, rect in pins if pin_layer == layer]
    totals = [0.0] * len(boxes)
    for first, second, current in resistors:
        for index, (x1, y1, x2, y2) in enumerate(boxes):
            inside = [node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for node in (first, second)]
            if inside[0] != inside[1]:
                totals[index] += current
    return list(zip(boxes, totals))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Current density of every supply wire and via of a level, from the "
                                     "sign-off's static IR run, against the technology LEF's DC limits.")
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder, with NET.current.csv and NET.log")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="LEF of a hardened block whose supply pins are part of this level's grid")
    parser.add_argument("--design", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the run's currents")
    parser.add_argument("--via-reach", type=float, default=2.0,
                        help="largest distance in um from a via to the solver's nodes of its resistor")
    parser.add_argument("--tap-layer", help="judge each supply pin on this layer as a tap")
    parser.add_argument("--table", help="reStructuredText table of the worst ratio of each layer")
    args = parser.parse_args()

    tech = Tech(args.tech_lef)
    masters = read_masters(args.lef)
    blocks = read_masters(args.block_lef)
    masters.update(blocks)
    layout = Layout(args.def_file, tech, masters, set(blocks))
    if not layout.nets:
        raise Failure(f"{args.def_file} has no supply net")
    if args.block_lef and not layout.block_count:
        raise Failure(f"{args.def_file} places no block of {' '.join(args.block_lef)}")

    worst = defaultdict(Worst)
    notes, failed, passed, taps = [], 0, 0, []

    def check(name, ok, text):
        nonlocal failed, passed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += not ok
        passed += ok

    for net in sorted(layout.nets):
        stem = os.path.join(args.ir_dir, net)
        resistors = read_currents(stem + ".current.csv", layout.units, tech)
        count, power, voltage = read_log(stem + ".log")
        check(f"{net} resistors", count == len(resistors),
              f"{len(resistors)} read from {stem}.current.csv, {count} in the solver's log")
        outside = judge_net(net, resistors, layout, tech, args.scale, args.via_reach, worst, notes)
        check(f"{net} attributed", not outside, f"{len(outside)} of {len(resistors)} resistors lie on no wire, pin "
              f"or via of the net and in no cell" + (f", such as {outside[0]}" if outside else ""))
        if args.tap_layer:
            found = tap_currents(net, resistors, layout.pins[net], args.tap_layer)
            check(f"{net} taps", bool(found), f"{len(found)} supply pins on {args.tap_layer}")
            direction = tech.layer(args.tap_layer, args.tech_lef)["direction"]
            for number, (rect, current) in enumerate(sorted(found, key=lambda tap: (-tap[0][1], tap[0][0])), 1):
                across = rect[3] - rect[1] if direction == "HORIZONTAL" else rect[2] - rect[0]
                width = across / layout.units
                limit = tech.limit(args.tap_layer) * width
                ratio = args.scale * current * 1e3 / limit
                centre = ((rect[0] + rect[2]) / 2 / layout.units, (rect[1] + rect[3]) / 2 / layout.units)
                check(f"tap {net} {number}", ratio <= 1.0,
                      f"{1e3 * args.scale * current:.1f} mA at ({centre[0]:.2f}, {centre[1]:.2f}), ratio {ratio:.3f} "
                      f"of {limit:g} mA ({tech.limit(args.tap_layer):g} mA/um over {width:g} um)")
                taps.append((net, number, centre, args.scale * current, limit, ratio))
            # the taps must feed the whole net, or the solver fed it elsewhere
            if voltage > 0 and found:
                expected = power / voltage
                total = sum(current for _, current in found)
                share = abs(total - expected) / expected
                check(f"{net} tap total", share <= 0.02, f"{1e3 * total:.1f} mA over the taps against "
                      f"{1e3 * expected:.1f} mA from {1e3 * power:.1f} mW at {voltage:g} V")

    rows = []
    for layer in tech.order:
        if layer not in worst:
            continue
        entry = worst[layer]
        net, at, current, size = entry.entry
        kind = "vias" if tech.layers[layer]["kind"] == "CUT" else "segments"
        unit = "mA per cut" if kind == "vias" else "mA/um"
        check(layer, entry.ratio <= 1.0,
              f"worst ratio {entry.ratio:.3f}, {1e3 * current:.3f} mA over {size} at ({at[0]:.2f}, {at[1]:.2f}) "
              f"({net}), limit {tech.limit(layer):g} {unit}, {entry.count} {kind}")
        rows.append([layer, f"{tech.limit(layer):g} {unit}", f"{entry.ratio:.3f}", f"{1e3 * current:.3f}", size,
                     f"{at[0]:.2f}, {at[1]:.2f}", net])
    judged = [index for index, layer in enumerate(tech.order) if layer in worst]
    bare = [layer for layer in tech.order[min(judged):max(judged)]
            if tech.layers[layer]["kind"] == "ROUTING" and layer not in worst] if judged else []
    if bare:
        notes.append(f"no wire of the grid carries current on {', '.join(bare)}, which the grid crosses in vias alone")
    for note in notes:
        print(f"note: {note}")
    print(f"currents at {args.scale:g} times the run's; {passed} passed, {failed} failed")

    if args.table:
        text = (f"This table is generated by ``scripts/current_density.py`` (``make current-density``) from the final DEF of ``{args.design}`` "
                f"(SHA-256 ``{digest(args.def_file)}``) and the currents of its sign-off run's static IR analysis, "
                f"taken {args.scale:g} times. The ratio is the current over the technology LEF's DC limit, per um "
                f"of width for a wire and per cut for a via, and the row gives the worst wire or via of each layer.")
        text = textwrap.fill(text, 100) + "\n\n"
        text += list_table(f"Worst current density of ``{args.design}``",
                           ("Layer", "Limit", "Ratio", "Current (mA)", "Width or cuts", "Location (um)", "Net and shape"), rows)
        if taps:
            text += "\n" + list_table(f"Supply taps of ``{args.design}`` on {args.tap_layer}",
                                      ("Rail", "Tap", "Centre (um)", "Current (mA)", "Limit (mA)", "Ratio"),
                                      [[net, str(number), f"{at[0]:.2f}, {at[1]:.2f}", f"{1e3 * current:.1f}",
                                        f"{limit:g}", f"{ratio:.3f}"] for net, number, at, current, limit, ratio in taps])
        with open(args.table, "w") as file:
            file.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
