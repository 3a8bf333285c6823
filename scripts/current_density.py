#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# LIMITS
# SG13G2 Process Specification, Rev. 1.2, section 2.15 Maximum Current
# Densities, which holds for 11 years at 105 C (measurement condition A.v).
# A metal line narrower than the floor width may carry the current of a line
# of that width, which the specification gives as a fixed current for the
# narrow range that starts at the minimum width.
LIMIT_TEMPERATURE_C = 105
METAL_LIMITS = {                # mA/um, floor width um, narrowest width um
    "Metal1": (1.0, 0.36, 0.16),
    "Metal2": (2.0, 0.30, 0.20),
    "Metal3": (2.0, 0.30, 0.20),
    "Metal4": (2.0, 0.30, 0.20),
    "Metal5": (2.0, 0.30, 0.20),
    "TopMetal1": (15.0, 0.0, 0.0),
    "TopMetal2": (16.0, 0.0, 0.0),
}
CUT_LIMITS = {                  # mA per cut
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

BUCKET = 20000                  # index grid, database units
SHOWN_FAILURES = 20


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# LEF
def lef_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text)


def block_end(tokens, start, name):
    """Position of the END that closes the block named name."""
    end = start
    while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
        end += 1
    if end + 1 >= len(tokens):
        fail(f"no END {name}")
    return end


def read_lef(path, layers, cut_layers, vias, macros):
    tokens = lef_text(path).split()
    position = 0
    while position < len(tokens):
        keyword = tokens[position].upper()
        name = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword == "LAYER":
            end = block_end(tokens, position + 2, name)
            body = [token.upper() for token in tokens[position + 2:end]]
            if "TYPE" in body:
                if name not in layers:
                    layers.append(name)
                if body[body.index("TYPE") + 1] == "CUT":
                    cut_layers.add(name)
            position = end + 2
        elif keyword == "VIA":
            end = block_end(tokens, position + 2, name)
            vias[name] = lef_shapes(tokens[position + 2:end], f"via {name} in {path}")
            position = end + 2
        elif keyword == "MACRO":
            end = block_end(tokens, position + 2, name)
            macros[name] = lef_macro(tokens[position + 2:end], f"macro {name} in {path}")
            position = end + 2
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            position = block_end(tokens, position + 2, name) + 2
        elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            position = block_end(tokens, position + 1, keyword) + 2
        else:
            position += 1


def lef_shapes(tokens, where):
    """Rectangles of a LEF VIA or PORT body as (layer, x1, y1, x2, y2) in um."""
    shapes = []
    layer = None
    position = 0
    while position < len(tokens):
        token = tokens[position].upper()
        if token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token == "RECT":
            values = tokens[position + 1:position + 6]
            if values and values[0] == "MASK":
                position += 2
                values = tokens[position + 1:position + 6]
            try:
                x1, y1, x2, y2 = (float(value) for value in values[:4])
            except ValueError:
                fail(f"unparsed RECT in {where}: {' '.join(values)}")
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 6
        elif token in ("POLYGON", "PATH"):
            fail(f"{token} in {where} cannot be read as rectangles")
        else:
            position += 1
    return shapes


def lef_macro(tokens, where):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    position = 0
    while position < len(tokens):
        token = tokens[position].upper()
        if token == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif token == "PIN":
            name = tokens[position + 1]
            end = position + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[position + 2:end]
            upper = [word.upper() for word in body]
            use = body[upper.index("USE") + 1].upper() if "USE" in upper else "SIGNAL"
            if use in ("POWER", "GROUND"):
                shapes = []
                port = 0
                while "PORT" in upper[port:]:
                    start = upper.index("PORT", port)
                    stop = upper.index("END", start)
                    shapes += lef_shapes(body[start + 1:stop], f"pin {name} of {where}")
                    port = stop + 1
                pins[name] = shapes
            position = end + 2
        elif token == "OBS":
            end = tokens.index("END", position)
            position = end + 1
        else:
            position += 1
    if size is None:
        fail(f"no SIZE for {where}")
    return {"size": size, "origin": origin, "pins": pins}


# DEF
def place(shape, x, y, orient, width, height):
    """A master's rectangle with the master placed at (x, y), all in um."""
    layer, x1, y1, x2, y2 = shape
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        elif orient == "FE":
            qx, qy = height - py, width - px
        else:
            fail(f"unknown orientation {orient}")
        moved.append((qx, qy))
    (ax, ay), (bx, by) = moved
    return layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


def read_lines(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    return lines


def section(lines, name):
    start = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = number + 1
        elif start is not None and line.strip() == "END " + name:
            return " ".join(lines[start:number])
    return ""


def def_via(name, tokens, cut_layers):
    """Rectangles and cut count of a via of the DEF's VIAS section."""
    fields = {}
    rects = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token != "+":
            fail(f"unparsed via {name} in DEF: {' '.join(tokens)}")
        key = tokens[position + 1]
        if key == "VIARULE":
            fields[key] = tokens[position + 2]
            position += 3
        elif key == "LAYERS":
            fields[key] = tokens[position + 2:position + 5]
            position += 5
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            fields[key] = [int(value) for value in tokens[position + 2:position + 4]]
            position += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            fields[key] = [int(value) for value in tokens[position + 2:position + 6]]
            position += 6
        elif key == "RECT":
            layer = tokens[position + 2]
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(tokens[position + 3:position + 11]))[:4]]
            rects.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            position += 11
        else:
            fail(f"via {name} in DEF has '+ {key}', which this check does not read")
    if "VIARULE" in fields:
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS"):
            if key not in fields:
                fail(f"via {name} in DEF has no {key}")
        bottom, cut, top = fields["LAYERS"]
        rows, columns = fields.get("ROWCOL", [1, 1])
        cut_width, cut_height = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        rects = [
            (bottom, origin_x + offset[0] - half_x - bottom_x, origin_y + offset[1] - half_y - bottom_y,
             origin_x + offset[0] + half_x + bottom_x, origin_y + offset[1] + half_y + bottom_y),
            (cut, origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y),
            (top, origin_x + offset[2] - half_x - top_x, origin_y + offset[3] - half_y - top_y,
             origin_x + offset[2] + half_x + top_x, origin_y + offset[3] + half_y + top_y),
        ]
        return {"rects": rects, "cut": cut, "cuts": rows * columns}
    cuts = [rect for rect in rects if rect[0] in cut_layers]
    if not cuts or len({rect[0] for rect in cuts}) != 1:
        fail(f"via {name} in DEF has no single cut layer")
    return {"rects": rects, "cut": cuts[0][0], "cuts": len(cuts)}


def lef_via(name, shapes, units, cut_layers):
    rects = [(layer, round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
             for layer, x1, y1, x2, y2 in shapes]
    cuts = [rect for rect in rects if rect[0] in cut_layers]
    if not cuts or len({rect[0] for rect in cuts}) != 1:
        fail(f"via {name} in LEF has no single cut layer")
    return {"rects": rects, "cut": cuts[0][0], "cuts": len(cuts)}


def read_def(path, layers, cut_layers, lef_vias, macros):
    """Supply shapes by net: metal rectangles and placed vias, in database units."""
    lines = read_lines(path)
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail(f"no UNITS in {path}")

    vias = {}
    for name, shapes in lef_vias.items():
        vias[name] = lef_via(name, shapes, units, cut_layers)
    for statement in section(lines, "VIAS").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"unparsed statement in the VIAS of {path}: {statement.strip()[:80]}")
        vias[tokens[1]] = def_via(tokens[1], tokens[2:], cut_layers)

    specials = section(lines, "SPECIALNETS")
    if not specials:
        fail(f"no SPECIALNETS in {path}")
    metal = defaultdict(list)   # (net, layer) -> rects
    placed_vias = defaultdict(list)  # (net, cut layer) -> (rects, cuts, name, x, y)
    pin_names = defaultdict(set)
    for statement in specials.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"unparsed statement in the SPECIALNETS of {path}: {statement.strip()[:80]}")
        net = tokens[1]
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            close = tokens.index(")", position)
            if close - position != 3:
                fail(f"unparsed connection of {net}: {' '.join(tokens[position:close + 1])}")
            instance, pin = tokens[position + 1], tokens[position + 2]
            pin_names[net].add((instance, pin))
            position = close + 1
        special_wires(tokens[position:], net, vias, metal, placed_vias, path)

    # CELL AND MACRO PINS
    components = section(lines, "COMPONENTS")
    master_of = {}
    for statement in components.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"unparsed statement in the COMPONENTS of {path}: {statement.strip()[:80]}")
        name, master = tokens[1], tokens[2]
        status = [token for token in ("PLACED", "FIXED", "COVER") if token in tokens]
        if not status:
            continue
        at = tokens.index(status[0])
        x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
        master_of[name] = (master, x, y, orient)
    for net, connections in pin_names.items():
        wildcard = {pin for instance, pin in connections if instance == "*"}
        explicit = defaultdict(set)
        for instance, pin in connections:
            if instance != "*":
                explicit[instance].add(pin)
        for name, (master, x, y, orient) in master_of.items():
            if master not in macros:
                fail(f"component {name} is a {master}, which no LEF given defines")
            cell = macros[master]
            width, height = cell["size"]
            origin_x, origin_y = cell["origin"]
            for pin, shapes in cell["pins"].items():
                if pin not in wildcard and pin not in explicit.get(name, ()):
                    continue
                for shape in shapes:
                    layer, x1, y1, x2, y2 = shape
                    shape = (layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                    layer, ax, ay, bx, by = place(shape, x / units, y / units, orient, width, height)
                    metal[(net, layer)].append((round(ax * units), round(ay * units), round(bx * units),
                                                round(by * units), f"pin {pin} of {name}"))
    return units, metal, placed_vias


def special_wires(tokens, net, vias, metal, placed_vias, path):
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 2
            if tokens[position - 1] == "SHIELD":
                position += 1
            position = special_path(tokens, position, net, vias, metal, placed_vias, path)
        elif token == "+" and tokens[position + 1] == "USE":
            position += 3
        elif token == "+" and tokens[position + 1] in ("SOURCE", "PATTERN", "WEIGHT", "ORIGINAL"):
            position += 3
        elif token == "+" and tokens[position + 1] in ("VOLTAGE", "FIXEDBUMP"):
            position += 2 if tokens[position + 1] == "FIXEDBUMP" else 3
        elif token == "+" and tokens[position + 1] == "RECT":
            layer = tokens[position + 2]
            numbers = [int(value) for value in tokens[position + 3:position + 11] if value not in "()"]
            metal[(net, layer)].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]), f"rect of {net}"))
            position += 11
        else:
            fail(f"unparsed special wiring of {net} in {path}: {' '.join(tokens[position:position + 8])}")


def special_path(tokens, position, net, vias, metal, placed_vias, path):
    """One ROUTED statement with its NEW paths; returns the position after it."""
    while position < len(tokens):
        layer = tokens[position]
        width = int(tokens[position + 1])
        position += 2
        while tokens[position] == "+":
            if tokens[position + 1] == "SHAPE":
                position += 3
            elif tokens[position + 1] == "MASK":
                position += 3
            elif tokens[position + 1] == "STYLE":
                fail(f"special wiring of {net} uses a STYLE, which this check does not read")
            else:
                fail(f"unparsed special wiring of {net} in {path}: {' '.join(tokens[position:position + 8])}")
        points = []
        while position < len(tokens) and tokens[position] == "(":
            values = tokens[position + 1:position + 4]
            position += 4 if values[2] == ")" else 5
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            if position < len(tokens) and tokens[position] not in ("(", "NEW", "+"):
                via = tokens[position]
                if via not in vias:
                    fail(f"via {via} of {net} is defined in no LEF or VIAS section given")
                if position + 1 < len(tokens) and tokens[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if tokens[position + 1] != "N":
                        fail(f"via {via} of {net} at {x} {y} is rotated, which this check does not read")
                    position += 1
                if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                    fail(f"via array (DO) of {via} on {net}, which this check does not read")
                definition = vias[via]
                rects = [(rect_layer, x + x1, y + y1, x + x2, y + y2)
                         for rect_layer, x1, y1, x2, y2 in definition["rects"]]
                placed_vias[(net, definition["cut"])].append((rects, definition["cuts"], via, x, y))
                for rect_layer, x1, y1, x2, y2 in rects:
                    if rect_layer != definition["cut"]:
                        metal[(net, rect_layer)].append((x1, y1, x2, y2, f"via {via} of {net}"))
                position += 1
        # Special wires end at their points, as the layout database reads them.
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            half = width / 2
            if ax == bx:
                metal[(net, layer)].append((ax - half, min(ay, by), ax + half, max(ay, by), f"{layer} wire of {net}"))
            elif ay == by:
                metal[(net, layer)].append((min(ax, bx), ay - half, max(ax, bx), ay + half, f"{layer} wire of {net}"))
            else:
                fail(f"diagonal wire of {net} on {layer} at ({ax} {ay}) ({bx} {by})")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position
    return position


# INDEX
class Grid:
    """Rectangles bucketed on a square grid, for lookups by point."""

    def __init__(self, items, box):
        self.items = items
        self.buckets = defaultdict(list)
        for number, item in enumerate(items):
            x1, y1, x2, y2 = box(item)
            for bx in range(int(x1) // BUCKET, int(x2) // BUCKET + 1):
                for by in range(int(y1) // BUCKET, int(y2) // BUCKET + 1):
                    self.buckets[(bx, by)].append(number)
        self.box = box

    def at(self, x, y):
        for number in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            x1, y1, x2, y2 = self.box(self.items[number])
            if x1 <= x <= x2 and y1 <= y <= y2:
                yield number


def via_box(entry):
    rects = entry[0]
    return (min(rect[1] for rect in rects), min(rect[2] for rect in rects),
            max(rect[3] for rect in rects), max(rect[4] for rect in rects))


# CURRENTS
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def read_currents(path, units):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read currents {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header is not {','.join(HEADER)}")
        segments = []
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                segment = (row[0], round(float(row[1]) * units), round(float(row[2]) * units),
                           row[3], round(float(row[4]) * units), round(float(row[5]) * units), float(row[6]))
                if not math.isfinite(segment[6]) or segment[6] < 0:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            segments.append(segment)
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def check_net(net, segments, units, layers, cut_layers, metal, placed_vias, worst, unmatched, matches):
    grids = {}
    via_currents = defaultdict(float)
    via_entries = {}
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        where = f"{net} {layer0} ({x0 / units:.4f} {y0 / units:.4f}) {layer1} ({x1 / units:.4f} {y1 / units:.4f})"
        if layer0 not in layers or layer1 not in layers:
            unmatched.append(f"{where}: layer unknown to the LEF")
            continue
        if layer0 == layer1:
            key = (net, layer0)
            if key not in grids:
                grids[key] = Grid(metal.get(key, []), lambda rect: rect[:4])
            grid = grids[key]
            width, how = metal_width(grid, x0, y0, x1, y1)
            if width is None:
                unmatched.append(f"{where}: no {layer0} shape of {net} holds it")
                continue
            matches[how] += 1
            judge_metal(layer0, width / units, current, where, worst, unmatched)
            continue
        low, high = sorted((layer0, layer1), key=layers.index)
        between = layers[layers.index(low) + 1:layers.index(high)]
        if len(between) != 1 or between[0] not in cut_layers:
            unmatched.append(f"{where}: no single cut layer between {low} and {high}")
            continue
        cut = between[0]
        key = (net, cut)
        if key not in grids:
            grids[key] = Grid(placed_vias.get(key, []), via_box)
        grid = grids[key]
        for layer in (layer0, layer1):
            if (net, layer) not in grids:
                grids[(net, layer)] = Grid(metal.get((net, layer), []), lambda rect: rect[:4])
        metal_grids = {layer: grids[(net, layer)] for layer in (layer0, layer1)}
        number, how = nearest_via(grid, x0, y0, x1, y1, layer0, layer1, metal_grids)
        if number is None:
            unmatched.append(f"{where}: no {cut} via of {net} holds either end")
            continue
        matches[how] += 1
        via_currents[key + (number,)] += current
        via_entries[key + (number,)] = grid.items[number]
    for (net_name, cut, number), current in via_currents.items():
        rects, cuts, name, x, y = via_entries[(net_name, cut, number)]
        where = f"{net_name} {cut} via {name} at ({x / units:.4f} {y / units:.4f})"
        judge_via(cut, cuts, current, where, worst, unmatched)


def metal_width(grid, x0, y0, x1, y1):
    """Line width of the widest shape that holds both ends, or of the narrower
    of two overlapping shapes that hold one end each."""
    first = set(grid.at(x0, y0))
    second = set(grid.at(x1, y1))
    line = lambda number: min(grid.items[number][2] - grid.items[number][0], grid.items[number][3] - grid.items[number][1])
    both = first & second
    if both:
        return max(line(number) for number in both), "metal in one shape"
    best = None
    for a in first:
        ax1, ay1, ax2, ay2 = grid.items[a][:4]
        for b in second:
            bx1, by1, bx2, by2 = grid.items[b][:4]
            if ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                width = min(line(a), line(b))
                if best is None or width > best:
                    best = width
    return best, "metal across two shapes"


def nearest_via(grid, x0, y0, x1, y1, layer0, layer1, metal_grids):
    """The via that holds both ends, else the nearest of those that hold one,
    else the nearest via whose two metal shapes reach the shapes that hold
    the ends. The solver may tie a cut to a node on the strap a micron or two
    off the via."""
    first = set(grid.at(x0, y0))
    second = set(grid.at(x1, y1))
    candidates = (first & second) or (first | second)
    how = "via ends on the via"
    if not candidates:
        candidates = reaching_vias(grid, x0, y0, x1, y1, layer0, layer1, metal_grids)
        how = "via ends off the via"
    if not candidates:
        return None, how

    def distance(number):
        _, _, _, x, y = grid.items[number]
        return min(math.hypot(x - x0, y - y0), math.hypot(x - x1, y - y1))
    return min(candidates, key=lambda number: (distance(number), number)), how


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def reaching_vias(grid, x0, y0, x1, y1, layer0, layer1, metal_grids):
    holders = []
    for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
        metal_grid = metal_grids[layer]
        holders.append([metal_grid.items[number][:4] for number in metal_grid.at(x, y)])
    if not holders[0] or not holders[1]:
        return set()
    found = set()
    for bx in range(min(x0, x1) // BUCKET - 1, max(x0, x1) // BUCKET + 2):
        for by in range(min(y0, y1) // BUCKET - 1, max(y0, y1) // BUCKET + 2):
            for number in grid.buckets.get((bx, by), ()):
                rects = {rect[0]: rect[1:] for rect in grid.items[number][0]}
                if layer0 not in rects or layer1 not in rects:
                    continue
                if any(overlaps(rects[layer0], shape) for shape in holders[0]) and \
                        any(overlaps(rects[layer1], shape) for shape in holders[1]):
                    found.add(number)
    return found


def judge_metal(layer, width, current, where, worst, unmatched):
    if layer not in METAL_LIMITS:
        unmatched.append(f"{where}: no limit for {layer}")
        return
    density_limit, floor, narrowest = METAL_LIMITS[layer]
    if width <= 0 or width < narrowest - 1e-9:
        unmatched.append(f"{where}: width {width:.3f} um is below the limit's range on {layer}")
        return
    allowed = density_limit * max(width, floor)
    milliamps = current * 1e3
    ratio = milliamps / allowed
    record = (ratio, where, milliamps, f"width {width:.3f} um", milliamps / width, allowed / width, "mA/um")
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = record


def judge_via(cut, cuts, current, where, worst, unmatched):
    if cut not in CUT_LIMITS:
        unmatched.append(f"{where}: no limit for {cut}")
        return
    milliamps = current * 1e3
    per_cut = milliamps / cuts
    ratio = per_cut / CUT_LIMITS[cut]
    record = (ratio, where, milliamps, f"{cuts} cuts", per_cut, CUT_LIMITS[cut], "mA/cut")
    if cut not in worst or ratio > worst[cut][0]:
        worst[cut] = record


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Supply segment currents against the DC current-density limits")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEF of every cell and macro that the DEF places")
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV",
                        help="segment currents of one supply net from the IR-drop step")
    parser.add_argument("--name", default="", help="label of the level in the report")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    lines = []
    status = 0
    try:
        layers, cut_layers, lef_vias, macros = [], set(), {}, {}
        for path in arguments.lef:
            read_lef(path, layers, cut_layers, lef_vias, macros)
        for layer in layers:
            if layer.startswith(("Metal", "TopMetal")) and layer not in METAL_LIMITS:
                fail(f"no limit for routing layer {layer}")
        units, metal, placed_vias = read_def(arguments.def_file, layers, cut_layers, lef_vias, macros)
        worst = {}
        unmatched = []
        matches = defaultdict(int)
        count = 0
        for entry in arguments.current:
            if "=" not in entry:
                fail(f"--current {entry} is not NET=CSV")
            net, path = entry.split("=", 1)
            segments = read_currents(path, units)
            count += len(segments)
            check_net(net, segments, units, layers, cut_layers, metal, placed_vias, worst, unmatched, matches)
        lines.append(f"{arguments.name}: {count} segments of {', '.join(entry.split('=')[0] for entry in arguments.current)}"
                     f" against the DC limits at {LIMIT_TEMPERATURE_C} C")
        lines.append("matched: " + ", ".join(f"{matches[how]} {how}" for how in sorted(matches)))
        lines.append(f"{'layer':<10} {'ratio':>7} {'current mA':>11} {'size':>16} {'density':>10} {'limit':>10} unit    "
                     f"worst segment")
        for layer in layers:
            if layer in worst:
                ratio, where, milliamps, size, density, limit, unit = worst[layer]
                lines.append(f"{layer:<10} {ratio:7.4f} {milliamps:11.5f} {size:>16} {density:10.5f} {limit:10.4f} {unit:<7} "
                             f"{where}")
        for text in unmatched[:SHOWN_FAILURES]:
            lines.append(f"FAIL: {text}")
        if unmatched:
            lines.append(f"FAIL: {len(unmatched)} of {count} segments could not be judged")
            status = 1
        over = [layer for layer in worst if worst[layer][0] > 1]
        for layer in over:
            lines.append(f"FAIL: {layer} ratio {worst[layer][0]:.4f} over 1 at {worst[layer][1]}")
            status = 1
        lines.append("PASS" if status == 0 else "FAIL")
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
