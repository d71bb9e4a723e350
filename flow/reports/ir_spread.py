#!/usr/bin/env python3
# ===========================================================================
# ir_spread.py  Static IR drop with block current spread over pins
# ===========================================================================

import argparse
import bisect
import re
import sys
import time
from collections import defaultdict

from layout_files import InputError, open_text, read_lef

try:
    import numpy
except ImportError:
    print("FAIL  ir_spread: numpy is not installed")
    sys.exit(1)

# Sheet resistance in ohm per square and resistance per via cut in ohm, as
# the sign-off IR check sets them for ASAP7
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
       "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}

# The M1 and M2 followpin rails lie on top of each other, joined by via
# arrays along their whole length, so they are solved as one conductor.
MERGED = {"M1": "M2"}
RAIL = "M2"

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NEW")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_bumps(path):
    """Feed points as {net: [(layer, x, y)]} in um."""
    bumps = defaultdict(list)
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 4:
                    raise ValueError
                bumps[words[0]].append((words[1], float(words[2]), float(words[3])))
            except ValueError:
                raise InputError(f"{path}:{number}: not 'NET LAYER X Y': {line.strip()}")
    if not bumps:
        raise InputError(f"{path}: no feed point")
    return dict(bumps)


def read_power(path):
    """Total power in W of every instance that draws any."""
    watts = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}: no 'instance' and 'total_w' columns")
        name_column, power_column = header.index("instance"), header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            try:
                power = float(fields[power_column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: no power in {line.strip()[:80]}")
            if power != 0.0:
                watts[fields[name_column]] = power
    return watts


def read_block_pins(paths, blocks):
    """Supply pin rectangles of block masters as {(master, pin): [(layer, x1, y1, x2, y2)]} in um."""
    pins = defaultdict(list)
    for path in paths:
        master = pin = layer = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1] if words[1] in blocks else None
                    pin = None
                elif master and words[0] == "PIN" and len(words) == 2:
                    pin, layer = words[1], None
                elif master and pin and words[0] == "LAYER":
                    layer = words[1]
                elif master and pin and words[0] == "RECT":
                    try:
                        box = [float(value) for value in words[-4:]]
                    except ValueError:
                        raise InputError(f"{path}:{number}: unreadable RECT: {line.strip()}")
                    pins[(master, pin)].append((layer, *box))
                elif master and pin and words[0] == "POLYGON":
                    raise InputError(f"{path}:{number}: polygon pins are not read: {line.strip()}")
                elif master and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif master and words[0] == "END" and words[1:2] == [master]:
                    master = None
    return pins


def statements(handle, path, end):
    """Token lists of the statements up to END <end>, joined across lines."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END" and words[1:2] == [end]:
            return
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
        elif words[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            tokens.append(";")
            yield tokens
            tokens = []
    raise InputError(f"{path}: no END {end}")


def read_via(tokens, path):
    """Bottom layer, top layer and cut count of one VIAS statement."""
    name = tokens[1]
    if "VIARULE" in tokens:
        at = tokens.index("LAYERS")
        bottom, cut, top = tokens[at + 1:at + 4]
        rows, columns = 1, 1
        if "ROWCOL" in tokens:
            at = tokens.index("ROWCOL")
            rows, columns = int(tokens[at + 1]), int(tokens[at + 2])
        return name, (bottom, top, cut, rows * columns)
    metals = []
    cuts = defaultdict(int)
    for at, token in enumerate(tokens):
        if token == "RECT":
            layer = tokens[at + 1]
            if layer in CUT:
                cuts[layer] += 1
            elif layer not in metals:
                metals.append(layer)
        elif token == "POLYGON":
            raise InputError(f"{path}: via {name} has polygons")
    if len(metals) != 2 or len(cuts) != 1:
        raise InputError(f"{path}: via {name} is not two metals and one cut layer")
    metals.sort(key=lambda layer: int(layer[1:]))
    cut, count = next(iter(cuts.items()))
    return name, (metals[0], metals[1], cut, count)


def read_wiring(tokens, path, vias):
    """Wires as (layer, width, x1, y1, x2, y2) and vias as (name, x, y) of one special net."""
    wires, placed = [], []
    at = tokens.index("+") if "+" in tokens else len(tokens)
    while at < len(tokens) and tokens[at] != ";":
        if tokens[at] != "+":
            raise InputError(f"{path}: net {tokens[1]}: unexpected {' '.join(tokens[at:at + 6])}")
        keyword = tokens[at + 1]
        if keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
            at += 3
            continue
        if keyword not in WIRING:
            raise InputError(f"{path}: net {tokens[1]}: '+ {keyword}' is not read")
        at += 1
        while at < len(tokens) and tokens[at] in WIRING:
            layer, width = tokens[at + 1], int(tokens[at + 2])
            at += 3
            while tokens[at] == "+":
                if tokens[at + 1] in ("SHAPE", "MASK"):
                    at += 3
                else:
                    raise InputError(f"{path}: net {tokens[1]}: '+ {tokens[at + 1]}' in a wire is not read")
            x = y = None
            previous = None
            while tokens[at] not in WIRING and tokens[at] not in ("+", ";"):
                if tokens[at] == "(":
                    close = tokens.index(")", at)
                    values = tokens[at + 1:close]
                    if len(values) not in (2, 3):
                        raise InputError(f"{path}: net {tokens[1]}: bad point {' '.join(tokens[at:close + 1])}")
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    if previous is not None:
                        wires.append((layer, width, previous[0], previous[1], x, y))
                    previous = (x, y)
                    at = close + 1
                elif tokens[at] == "MASK":
                    at += 2
                elif tokens[at] in vias:
                    if previous is None:
                        raise InputError(f"{path}: net {tokens[1]}: via {tokens[at]} without a point")
                    placed.append((tokens[at], x, y))
                    at += 1
                    if tokens[at] in ORIENTS:
                        at += 1
                    if tokens[at] == "DO":
                        raise InputError(f"{path}: net {tokens[1]}: via arrays with DO are not read")
                else:
                    raise InputError(f"{path}: net {tokens[1]}: unknown via or word {tokens[at]}")
    return wires, placed


def read_placement(tokens, path):
    """Master, origin and orientation of one COMPONENTS statement."""
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            if tokens[at + 5] not in ORIENTS:
                raise ValueError
            return tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
    raise InputError(f"{path}: instance {tokens[1]} is not placed")


def checked(reader, tokens, path, *more):
    """A statement reader whose malformed input ends in an InputError."""
    try:
        return reader(tokens, path, *more)
    except (ValueError, IndexError):
        raise InputError(f"{path}: unreadable statement: {' '.join(tokens[:12])}")


def read_power_def(path, nets, keep, keep_masters):
    """Units, vias, the placed instances kept by name or master, and the wiring of special nets."""
    design = {"units": None, "vias": {}, "components": {}, "nets": {}}
    sections = set()
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(float(words[3]))
            elif words[0] == "VIAS":
                for tokens in statements(handle, path, "VIAS"):
                    name, via = checked(read_via, tokens, path)
                    design["vias"][name] = via
                sections.add("VIAS")
            elif words[0] == "COMPONENTS":
                for tokens in statements(handle, path, "COMPONENTS"):
                    name = tokens[1].replace("\\", "")
                    if name not in keep and tokens[2] not in keep_masters:
                        continue
                    design["components"][name] = checked(read_placement, tokens, path)
                sections.add("COMPONENTS")
            elif words[0] == "SPECIALNETS":
                for tokens in statements(handle, path, "SPECIALNETS"):
                    if tokens[0] == "-" and tokens[1] in nets:
                        design["nets"][tokens[1]] = checked(read_wiring, tokens, path, design["vias"])
                sections.add("SPECIALNETS")
            if {"COMPONENTS", "SPECIALNETS"} <= sections:
                break
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise InputError(f"{path}: no {section} section")
    missing = [net for net in nets if net not in design["nets"]]
    if missing:
        raise InputError(f"{path}: no special wiring for {', '.join(missing)}")
    return design


# ---------------------------------------------------------------------------
# Network
# ---------------------------------------------------------------------------

class Line:
    """Collinear wires of one layer, cut into resistors at every node on them."""

    def __init__(self):
        self.wires = []
        self.points = set()
        self.crossings = set()


class Network:
    def __init__(self, net):
        self.net = net
        self.lines = defaultdict(Line)
        self.via_edges = []
        self.partners = defaultdict(list)

    def add_wire(self, layer, width, x1, y1, x2, y2):
        weight = width / SHEET[layer]
        layer = MERGED.get(layer, layer)
        if x1 == x2 and y1 == y2:
            return
        if x1 == x2:
            key, low, high = (layer, "x", x1), min(y1, y2), max(y1, y2)
        elif y1 == y2:
            key, low, high = (layer, "y", y1), min(x1, x2), max(x1, x2)
        else:
            raise InputError(f"{self.net}: diagonal wire on {layer} at ({x1} {y1}) ({x2} {y2})")
        line = self.lines[key]
        line.wires.append((low, high, weight))
        line.points.update((low, high))
        return key

    def lines_at(self, layer, x, y):
        """Lines of a layer through a point, with the point's place along each."""
        found = []
        for key, along in (((layer, "x", x), y), ((layer, "y", y), x)):
            if key in self.lines:
                found.append((key, along))
        return found

    def add_via(self, bottom, top, cut, cuts, x, y):
        bottom, top = MERGED.get(bottom, bottom), MERGED.get(top, top)
        if bottom == top:
            return
        for layer in (bottom, top):
            for key, along in self.lines_at(layer, x, y):
                self.lines[key].points.add(along)
                self.lines[key].crossings.add(along)
        low, high = (bottom, x, y), (top, x, y)
        self.via_edges.append((low, high, cuts / CUT[cut]))
        self.partners[low].append(high)
        self.partners[high].append(low)

    def finish(self):
        """Resistors of every line and the node numbering."""
        self.index = {}
        self.keys = []
        self.sorted_points = {}
        first, second, conductance = [], [], []
        for key, line in self.lines.items():
            layer, axis, centre = key
            points = numpy.array(sorted(line.points), dtype=numpy.int64)
            self.sorted_points[key] = points
            cover = numpy.zeros(len(points) + 1)
            for low, high, weight in line.wires:
                cover[numpy.searchsorted(points, low)] += weight
                cover[numpy.searchsorted(points, high)] -= weight
            cover = numpy.cumsum(cover)[:len(points) - 1]
            names = [self.node((layer, centre, along) if axis == "x" else (layer, along, centre))
                     for along in points.tolist()]
            for segment in numpy.nonzero(cover > 0)[0].tolist():
                first.append(names[segment])
                second.append(names[segment + 1])
                conductance.append(cover[segment] / (points[segment + 1] - points[segment]))
        for low, high, value in self.via_edges:
            first.append(self.node(low))
            second.append(self.node(high))
            conductance.append(value)
        self.first = numpy.array(first, dtype=numpy.int64)
        self.second = numpy.array(second, dtype=numpy.int64)
        self.conductance = numpy.array(conductance)

    def node(self, key):
        number = self.index.get(key)
        if number is None:
            number = self.index[key] = len(self.keys)
            self.keys.append(key)
        return number

    def line_node(self, key, along):
        layer, axis, centre = key
        return self.index[(layer, centre, along) if axis == "x" else (layer, along, centre)]

    def spread_on_line(self, key, along, current, loads):
        """Current drawn at a place along a line, shared by the two nodes either side."""
        points = self.sorted_points[key]
        at = int(numpy.searchsorted(points, along))
        if at < len(points) and points[at] == along:
            loads[self.line_node(key, int(points[at]))] += current
            return True
        if at == 0 or at == len(points):
            return False
        low, high = int(points[at - 1]), int(points[at])
        share = (along - low) / (high - low)
        loads[self.line_node(key, low)] += current * (1.0 - share)
        loads[self.line_node(key, high)] += current * share
        return True


def transform(box, orient, origin, size, units):
    """LEF rectangle in um to DEF units for an instance."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (round((origin[0] + x1 * units)), round((origin[1] + y1 * units)),
            round((origin[0] + x2 * units)), round((origin[1] + y2 * units)))


def build(net, design, bumps, watts, masters, block_pins, block_power, args):
    """Network of one net with its feed points and both sets of loads."""
    units = design["units"]
    network = Network(net)
    wires, placed = design["nets"][net]
    for layer, width, x1, y1, x2, y2 in wires:
        if layer not in SHEET:
            raise InputError(f"{net}: no sheet resistance for {layer}")
        network.add_wire(layer, width, x1, y1, x2, y2)

    # Block supply pins
    pins = []
    for name, (master, x, y, orient) in sorted(design["components"].items()):
        if not masters.get(master, ("", None))[0].startswith("BLOCK"):
            continue
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"{name}: orientation {orient} of a block is not read")
        shapes = block_pins.get((master, net), [])
        if not shapes:
            raise InputError(f"{name}: {master} has no {net} pin shapes")
        for layer, *box in shapes:
            x1, y1, x2, y2 = transform(box, orient, (x, y), masters[master][1], units)
            if layer not in SHEET:
                raise InputError(f"{name}: no sheet resistance for pin layer {layer}")
            if y2 - y1 >= x2 - x1:
                key = network.add_wire(layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2)
                low, high = y1, y2
            else:
                key = network.add_wire(layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2)
                low, high = x1, x2
            middle = (low + high) // 2
            network.lines[key].points.add(middle)
            pins.append((name, key, low, high, middle))

    # Vias
    for name, x, y in placed:
        bottom, top, cut, cuts = design["vias"][name]
        for layer in (bottom, top):
            if layer not in SHEET:
                raise InputError(f"{net}: via {name} on {layer}, which has no sheet resistance")
        if cut not in CUT:
            raise InputError(f"{net}: no cut resistance for {cut}")
        network.add_via(bottom, top, cut, cuts, x, y)

    # Feed points
    half = round(args.feed_size * units / 2)
    feeds = []
    for layer, x, y in bumps[net]:
        x, y = round(x * units), round(y * units)
        found = network.lines_at(MERGED.get(layer, layer), x, y)
        if not found:
            raise InputError(f"{net}: feed point {layer} ({x / units:.3f} {y / units:.3f}) is on no strap")
        for key, along in found:
            network.lines[key].points.update((along - half, along + half))
            feeds.append((key, along))

    # Cells on the rails
    rails = sorted(key[2] for key in network.lines if key[:2] == (RAIL, "y"))
    cells = []
    for name, power in watts.items():
        if name not in design["components"]:
            continue
        master, x, y, orient = design["components"][name]
        cls, size = masters.get(master, ("", None))
        if cls.startswith("BLOCK"):
            continue
        if size is None:
            raise InputError(f"{name}: master {master} has no LEF size")
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        centre_x, centre_y = x + round(width * units / 2), y + round(height * units / 2)
        if not rails:
            raise InputError(f"{net}: cells draw power but there are no rails")
        at = bisect.bisect_left(rails, centre_y)
        rail = min(rails[max(at - 1, 0):at + 1], key=lambda centre: abs(centre - centre_y))
        cells.append((name, (RAIL, "y", rail), centre_x, power / args.supply))

    network.finish()
    size = len(network.keys)

    fixed = numpy.zeros(size, dtype=bool)
    for key, along in feeds:
        points = network.sorted_points[key]
        for point in points[(points >= along - half) & (points <= along + half)].tolist():
            fixed[network.line_node(key, point)] = True

    cell_loads = numpy.zeros(size)
    for name, key, along, current in cells:
        if not network.spread_on_line(key, along, current, cell_loads):
            raise InputError(f"{name} lies beyond the ends of its rail")

    # Block current over the pin crossings, or into the pin middles as sign-off feeds it
    spread = cell_loads.copy()
    middles = cell_loads.copy()
    network.blocks = defaultdict(list)
    network.pin_of = {}
    ties = []
    for name, key, low, high, middle in pins:
        points = network.sorted_points[key]
        on_pin = points[(points >= low) & (points <= high)].tolist()
        crossings = [along for along in on_pin if along in network.lines[key].crossings]
        if not crossings:
            raise InputError(f"{name}: no via lands on its {net} pin at {key[2] / units:.3f} um")
        pin = (name, key, middle, crossings)
        network.blocks[name].append(pin)
        for along in on_pin:
            network.pin_of[network.line_node(key, along)] = pin
    for name, block in network.blocks.items():
        current = block_power[name] / args.supply
        nodes = [network.line_node(key, along) for _, key, _, crossings in block for along in crossings]
        numpy.add.at(spread, nodes, current / len(nodes))

        # Sign-off joins every pin middle to one terminal node through 1 mohm
        # and draws the block current there, so the middles are solved as one node.
        tie = [network.line_node(key, middle) for _, key, middle, _ in block]
        middles[tie[0]] += current
        ties.append(tie)
    return network, fixed, spread, middles, ties, len(cells), len(rails)


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

def connected_to(network, fixed):
    """Nodes joined to a feed point through the resistors."""
    parent = numpy.arange(len(network.keys))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(network.first.tolist(), network.second.tolist()):
        a, b = root(a), root(b)
        if a != b:
            parent[max(a, b)] = min(a, b)
    roots = numpy.array([root(node) for node in range(len(parent))])
    fed = numpy.zeros(len(parent), dtype=bool)
    fed[numpy.unique(roots[fixed])] = True
    return fed[roots]


class Matrix:
    """Symmetric conductance matrix of the free nodes in CSR arrays."""

    def __init__(self, network, free, ties=()):
        number = numpy.full(len(free), -1, dtype=numpy.int64)
        number[free] = numpy.arange(int(free.sum()))
        for tie in ties:
            number[tie] = number[tie[0]]
        used = numpy.unique(number[number >= 0])
        renumber = numpy.full(len(free), -1, dtype=numpy.int64)
        renumber[used] = numpy.arange(len(used))
        number = numpy.where(number >= 0, renumber[numpy.maximum(number, 0)], -1)
        size = len(used)
        a, b, g = number[network.first], number[network.second], network.conductance
        diagonal = numpy.zeros(size)
        apart = a != b
        numpy.add.at(diagonal, a[(a >= 0) & apart], g[(a >= 0) & apart])
        numpy.add.at(diagonal, b[(b >= 0) & apart], g[(b >= 0) & apart])
        both = (a >= 0) & (b >= 0) & (a != b)
        rows = numpy.concatenate([numpy.arange(size), a[both], b[both]])
        columns = numpy.concatenate([numpy.arange(size), b[both], a[both]])
        values = numpy.concatenate([diagonal, -g[both], -g[both]])
        order = numpy.lexsort((columns, rows))
        self.indices = columns[order]
        self.data = values[order]
        self.indptr = numpy.zeros(size + 1, dtype=numpy.int64)
        numpy.cumsum(numpy.bincount(rows, minlength=size), out=self.indptr[1:])
        self.diagonal = diagonal
        self.number = number

    def times(self, vector):
        # Every row holds its diagonal, so no row is empty for reduceat
        return numpy.add.reduceat(self.data * vector[self.indices], self.indptr[:-1])


def conjugate_gradient(matrix, rhs, tolerance, limit):
    """Jacobi-preconditioned CG; returns the solution, iterations and relative residual."""
    scale = numpy.linalg.norm(rhs)
    solution = numpy.zeros_like(rhs)
    if scale == 0.0:
        return solution, 0, 0.0
    inverse = 1.0 / matrix.diagonal
    residual = rhs.copy()
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    for iteration in range(1, limit + 1):
        image = matrix.times(direction)
        alpha = product / (direction @ image)
        solution += alpha * direction
        residual -= alpha * image
        if numpy.linalg.norm(residual) < tolerance * scale:
            # The updated residual drifts from the true one in rounding, so
            # the search restarts from the true residual until that one meets
            # the tolerance too.
            residual = rhs - matrix.times(solution)
            if numpy.linalg.norm(residual) < tolerance * scale:
                break
            step = inverse * residual
            direction = step.copy()
            product = residual @ step
            continue
        step = inverse * residual
        next_product = residual @ step
        direction = step + (next_product / product) * direction
        product = next_product
    true_residual = numpy.linalg.norm(rhs - matrix.times(solution)) / scale
    return solution, iteration, true_residual


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def signoff_drop(folder, net):
    """Worst drop in V that the sign-off IR check logged for a net."""
    path = f"{folder}/{net}.log"
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    raise InputError(f"{path}: no worst-case IR drop")


def peak(drops, loads):
    """Node of the largest drop, a loaded one where dangling wire ends share it."""
    highest = drops.max()
    candidates = numpy.nonzero(drops >= highest - 1e-9 * abs(highest))[0]
    loaded = candidates[loads[candidates] > 0]
    return int(loaded[0] if len(loaded) else candidates[0])


def place(network, node, units):
    layer, x, y = network.keys[node]
    pin = network.pin_of.get(node)
    return f"{layer} ({x / units:.3f} {y / units:.3f})" + (f" on {pin[0]}" if pin else "")


def above(network, drops, key, along):
    """Drop at the layer above a pin crossing."""
    node = network.keys[network.line_node(key, along)]
    return max(drops[network.index[partner]] for partner in network.partners[node] if partner[0] != node[0])


def grid_share(network, drops, node, tied):
    """Drop from the feed points to the M6 crossings of the worst node's pin or block."""
    name, key, middle, crossings = network.pin_of[node]
    if not tied:
        layer, x, y = network.keys[node]
        along = y if key[1] == "x" else x
        return above(network, drops, key, min(crossings, key=lambda point: abs(point - along)))
    # Tied pin middles share one voltage, so the grid share is the mean over the block's pins
    shares = [above(network, drops, key, min(crossings, key=lambda point: abs(point - middle)))
              for _, key, middle, crossings in network.blocks[name]]
    return sum(shares) / len(shares)


def analyse(net, design, bumps, watts, masters, block_pins, block_power, args):
    """Both solves of one net and their report; true if a check failed."""
    start = time.time()
    units = design["units"]
    network, fixed, spread, middles, ties, cell_count, rail_count = build(
        net, design, bumps, watts, masters, block_pins, block_power, args)
    fed = connected_to(network, fixed)
    stranded = float(spread[~fed].sum() + middles[~fed].sum())
    if stranded > 0.0:
        raise InputError(f"{net}: {stranded * 1000:.3f} mA of load on wiring that no feed point reaches")
    free = fed & ~fixed
    pins = sum(len(block) for block in network.blocks.values())
    print(f"{net} network: {int(fed.sum())} nodes, {len(network.conductance)} resistors, "
          f"{int(fixed.sum())} fed nodes, {len(network.blocks)} blocks with {pins} pins, "
          f"{cell_count} cells on {rail_count} rails, {int((~fed).sum())} unreached nodes left out, "
          f"built in {time.time() - start:.0f} s")

    rails = numpy.array([key[0] == RAIL for key in network.keys])
    on_pins = numpy.zeros(len(network.keys), dtype=bool)
    on_pins[list(network.pin_of)] = True
    results = {}
    for case, loads, tied in (("spread", spread, []), ("middles", middles, ties)):
        begin = time.time()
        matrix = Matrix(network, free, tied)
        rhs = numpy.zeros(int(matrix.number.max()) + 1)
        numpy.add.at(rhs, matrix.number[free], loads[free])
        solution, iterations, residual = conjugate_gradient(matrix, rhs, args.tolerance, args.iterations)
        if not residual < args.tolerance:
            raise InputError(f"{net} {case}: the solve stopped at residual {residual:.2e} after {iterations} "
                             f"iterations, above {args.tolerance:.0e}")
        drops = numpy.zeros(len(free))
        drops[free] = solution[matrix.number[free]]
        title = "spread over pin crossings" if case == "spread" else "pin middles tied as sign-off"
        print(f"{net} {title}: {iterations} CG iterations to residual {residual:.1e}, "
              f"{time.time() - begin:.0f} s")

        tied_block = {node: network.pin_of[node][0] for tie in tied for node in tie}

        def where(node):
            if node in tied_block:
                return f"the tied pin middles of {tied_block[node]}"
            return place(network, node, units)

        worst = peak(drops, loads)
        pin = peak(numpy.where(on_pins, drops, -1.0), loads)
        grid = grid_share(network, drops, pin, bool(tied))
        results[case] = drops[worst]
        print(f"{net} {title}: worst {100 * drops[worst] / args.supply:.2f}% {1000 * drops[worst]:.2f} mV "
              f"at {where(worst)}")
        print(f"{net} {title}: on the block pins {1000 * drops[pin]:.2f} mV at {where(pin)}, "
              f"{1000 * grid:.2f} mV from the bumps to the M6 crossings and "
              f"{1000 * (drops[pin] - grid):.2f} mV through V5 and along the pins")
        if rails.any():
            rail = peak(numpy.where(rails, drops, -1.0), loads)
            print(f"{net} {title}: on the rails {1000 * drops[rail]:.2f} mV at {place(network, rail, units)}")

    label = net.lower()
    print(f"FIGURE ir_spread_{label}_mv {1000 * results['spread']:.2f}")
    print(f"FIGURE ir_spread_{label}_pct {100 * results['spread'] / args.supply:.2f}")
    print(f"FIGURE ir_tied_{label}_mv {1000 * results['middles']:.2f}")
    failed = False
    if args.limit is not None:
        percent = 100 * results["spread"] / args.supply
        within = percent <= args.limit
        print(f"{'PASS' if within else 'FAIL'}  ir_spread {net}: {percent:.2f}% with the block current "
              f"spread over its pins, limit {args.limit:.2f}%")
        failed = not within
    if args.signoff is None:
        return failed
    reference = signoff_drop(args.signoff, net)
    ratio = results["middles"] / reference
    passed = abs(ratio - 1.0) <= args.agreement / 100.0
    print(f"{'PASS' if passed else 'FAIL'}  ir_spread {net}: tied pin middles {1000 * results['middles']:.2f} mV "
          f"against sign-off's {1000 * reference:.2f} mV, ratio {ratio:.3f}, allowed {args.agreement:.0f}% off")
    return failed or not passed


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the power grid with block current "
                                                 "spread over the block's supply pins")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with special nets")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--bumps", required=True, help="feed points, one 'NET LAYER X Y' a line in um")
    parser.add_argument("--power", required=True, help="instance power table with a total_w column")
    parser.add_argument("--block-power", nargs=2, action="append", default=[], metavar=("MASTER", "MW"),
                        help="power of every instance of a block master in mW")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--feed-size", type=float, default=1.6, help="edge of the square feed box in um")
    parser.add_argument("--tolerance", type=float, default=1e-10, help="relative residual of the solve")
    parser.add_argument("--iterations", type=int, default=100000, help="most CG iterations a solve may take")
    parser.add_argument("--signoff", help="folder of the sign-off IR logs, NET.log, to compare with")
    parser.add_argument("--limit", type=float, help="largest drop in percent of the supply, spread case")
    parser.add_argument("--agreement", type=float, default=15.0,
                        help="largest difference from sign-off in percent at the pin middles")
    args = parser.parse_args()

    start = time.time()
    try:
        bumps = read_bumps(args.bumps)
        nets = sorted(bumps)
        watts = read_power(args.power)
        masters, _ = read_lef(args.lef)
        blocks = {name for name, (cls, _) in masters.items() if cls.startswith("BLOCK")}
        block_pins = read_block_pins(args.lef, blocks)
        block_mw = {}
        for master, value in args.block_power:
            if master not in blocks:
                raise InputError(f"--block-power: {master} is no block in the LEF files")
            block_mw[master] = float(value)
        design = read_power_def(args.layout, nets, watts, blocks)
        missing = [name for name in watts if name not in design["components"]]
        if missing:
            raise InputError(f"{len(missing)} instances of the power table are not in the DEF "
                             f"({', '.join(sorted(missing)[:3])})")
        block_power = {}
        for name, (master, *_) in design["components"].items():
            if master in blocks:
                block_power[name] = block_mw[master] / 1000.0 if master in block_mw else watts.get(name, 0.0)
        print(f"inputs read in {time.time() - start:.0f} s: {len(watts)} instances draw power, "
              f"{len(block_power)} blocks")

        failed = False
        for net in nets:
            failed |= analyse(net, design, bumps, watts, masters, block_pins, block_power, args)
    except InputError as error:
        print(f"FAIL  ir_spread: {error}")
        return 1
    print(f"ir_spread finished in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
