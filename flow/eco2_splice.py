#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_splice.py    Pin moves, branch pruning and splice on DEF
# ------------------------------------------------------------------------------
"""Pin moves of the metal-only ECO on the release DEF, and the splice of the
branches that the router draws for them."""
import argparse
import re
import sys
import time
from collections import defaultdict

# The router draws a branch on a twin of its net, named with this suffix
TWIN = "_eco2_branch"
ANCHOR_LAYERS = ("M2", "M3", "M4")
# A short jog beside a pin leaves the router no room to land a branch on it,
# so anchors are taken from longer wires where the net has any
ANCHOR_LENGTH = 500
BRANCH_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
WIDE_BRANCH_LAYERS = BRANCH_LAYERS | {"V4", "M5"}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def lef_lines(path):
    """Lines of a LEF file as words, with comments and quoted strings dropped."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.split("\n"):
        words = line.replace(";", " ; ").split()
        if words:
            yield words


class Library:
    """Routing layer widths, vias and cell pins of the technology and cell LEFs."""

    def __init__(self, paths, units):
        self.units = units
        self.widths = {}
        self.areas = {}
        self.types = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def dbu(self, value):
        return round(float(value) * self.units)

    def box(self, words):
        values = words[3:7] if words[1] == "MASK" else words[1:5]
        return [self.dbu(value) for value in values]

    def read(self, path):
        # A block opens on a line without a semicolon and closes at END and its name
        block = None
        name = None
        layer = None
        macro = None
        pin = None
        for words in lef_lines(path):
            if block is None:
                if words[0] == "END" or ";" in words:
                    continue
                block = words[0]
                name = words[1] if len(words) > 1 else words[0]
                layer = None
                if block == "VIA":
                    self.vias[name] = []
                elif block == "MACRO":
                    macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
                    self.macros[name] = macro
                    pin = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE":
                    self.types[name] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and name not in self.widths:
                    self.widths[name] = self.dbu(words[1])
                elif words[0] == "AREA" and len(words) == 3:
                    self.areas[name] = round(float(words[1]) * self.units * self.units)
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    self.vias[name].append((layer, self.box(words)))
                elif words[0] == "POLYGON":
                    raise ValueError(f"{path}: polygon of via {name} is not handled")
            elif block == "MACRO":
                if words[0] == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (self.dbu(words[1]), self.dbu(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                    layer = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro["pins"][pin].append((layer, self.box(words)))
                elif words[0] == "POLYGON" and pin is not None:
                    raise ValueError(f"{path}: polygon of pin {name}/{pin} is not handled")

    def via_layers(self, via):
        if via not in self.vias:
            raise ValueError(f"via {via} is not defined")
        return self.vias[via]


def normal(box):
    x0, y0, x1, y1 = box
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_point(x, y, orient, width, height):
    """A point of a cell, from its lower-left corner, after the placement orientation."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def turn_point(x, y, orient):
    """A point of a block pin about its own origin."""
    table = {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }
    return table[orient]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------


class Layout:
    """The sections of a DEF that the ECO reads, with the NETS statements as text."""

    def __init__(self, path):
        self.text = open(path).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|COVER) "
                                 r"\( (-?\d+) (-?\d+) \) (\S+)", self.section("COMPONENTS"), re.M):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x), int(y), orient)
        self.vias = self.read_vias()
        self.rules = self.read_rules()
        self.pins = self.read_pins()

        found = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", self.text, re.M | re.S)
        self.nets_start = found.start()
        self.nets_end = found.end()
        self.statements = {}
        self.order = []
        for statement in re.split(r"\n(?=\s*- )", found.group(2).rstrip("\n")):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise ValueError(f"NETS statement not understood: {statement[:80]}")
            self.statements[words[1]] = statement
            self.order.append(words[1])

    def section(self, name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.M | re.S)
        return found.group(1) if found else ""

    def read_vias(self):
        vias = {}
        for statement in self.section("VIAS").split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rects:
                vias[words[1]] = [(layer, [int(value) for value in box]) for layer, *box in rects]
            else:
                # Generated vias are drawn from their rule, which the ECO never needs
                vias[words[1]] = None
        return vias

    def read_rules(self):
        rules = {}
        for statement in self.section("NONDEFAULTRULES").split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                rules[words[1]] = {layer: int(width) for layer, width in
                                   re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
        return rules

    def read_pins(self):
        pins = {}
        for statement in self.section("PINS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            shapes = []
            for port in re.split(r"\+ PORT", statement):
                if "+ POLYGON" in port:
                    raise ValueError(f"polygon of block pin {words[1]} is not handled")
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *box in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                              r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x0, y0, x1, y1 = (int(value) for value in box)
                    a = turn_point(x0, y0, orient)
                    b = turn_point(x1, y1, orient)
                    shapes.append((layer, normal((x + a[0], y + a[1], x + b[0], y + b[1]))))
            pins[words[1]] = shapes
        return pins

    def net(self, name):
        return Net.parse(self.statements[name])


class Net:
    """One NETS statement: pins, properties and one routing element a line."""

    def __init__(self, name, pins, properties, elements):
        self.name = name
        self.pins = pins
        self.properties = properties
        self.elements = elements

    @classmethod
    def parse(cls, statement):
        head, found, wiring = statement.partition("+ ROUTED")
        head = head.strip().rstrip(";").strip()
        if re.search(r"\+ (FIXED|COVER|SHIELD|NOSHIELD)\b", head):
            raise ValueError(f"net {head.split()[1]}: only ROUTED wiring is handled")
        members, _, properties = head.partition(" + ")
        properties = ("+ " + properties).split() if properties else []
        name = members.split()[1]
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", members)]
        elements = []
        if found:
            wiring = wiring.strip()
            if not wiring.endswith(";"):
                raise ValueError(f"net {name}: wiring does not end with ';'")
            wiring = wiring[:-1]
            if re.search(r"(^|\s)\+ ", wiring):
                raise ValueError(f"net {name}: a property after the wiring is not handled")
            elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip()]
        return cls(name, pins, properties, elements)

    def text(self):
        lines = []
        line = f"    - {self.name}"
        for inst, pin in self.pins:
            item = f" ( {inst} {pin} )"
            if len(line) + len(item) > 180:
                lines.append(line)
                line = "     "
            line += item
        line += (" " + " ".join(self.properties)) if self.properties else ""
        lines.append(line)
        if self.elements:
            lines.append(f"      + ROUTED {self.elements[0]}")
            lines.extend(f"      NEW {element}" for element in self.elements[1:])
        lines[-1] += " ;"
        return "\n".join(lines)

    def rule(self):
        if "NONDEFAULTRULE" in self.properties:
            return self.properties[self.properties.index("NONDEFAULTRULE") + 1]
        return None


# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------


class Element:
    """One routing element: its rectangles, the path points that it joins and its centre lines."""

    def __init__(self, text, net, library, layout):
        self.text = text
        words = text.split()
        self.layer = words[0]
        self.shapes = []
        self.nodes = set()
        self.spans = []
        self.kind = "via"

        index = 1
        taper = False
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            taper = taper or words[index] in ("TAPER", "TAPERRULE")
            index += 1 if words[index] == "TAPER" else 2
        self.prefix = words[:index]
        width = library.widths.get(self.layer)
        rule = net.rule()
        if rule and not taper and self.layer in layout.rules.get(rule, {}):
            width = layout.rules[rule][self.layer]
        if width is None:
            raise ValueError(f"net {net.name}: no width for layer {self.layer}")

        points = []
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError(f"net {net.name}: point not understood in '{text}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) == 3 else None))
                last = (x, y)
                self.nodes.add((self.layer, x, y))
                index = close + 1
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError(f"net {net.name}: patch not understood in '{text}'")
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                self.shapes.append((self.layer, normal((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))))
                self.kind = "patch"
                index += 7
            elif word == "MASK":
                index += 2
            elif re.match(r"^[A-Za-z_]", word):
                if last is None:
                    raise ValueError(f"net {net.name}: via without a point in '{text}'")
                boxes = layout.vias.get(word, "tech")
                boxes = library.via_layers(word) if boxes == "tech" else boxes
                if boxes is None:
                    raise ValueError(f"net {net.name}: generated via {word} is not handled")
                for via_layer, (x0, y0, x1, y1) in boxes:
                    self.shapes.append((via_layer, normal((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))))
                    if library.types.get(via_layer) == "ROUTING":
                        self.nodes.add((via_layer, last[0], last[1]))
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        raise ValueError(f"net {net.name}: turned via in '{text}'")
                    index += 1
            else:
                raise ValueError(f"net {net.name}: word '{word}' not understood in '{text}'")

        half = width // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            self.kind = "wire"
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if x0 != x1 and y0 != y1:
                raise ValueError(f"net {net.name}: diagonal wire in '{text}'")
            if (x1, y1) < (x0, y0):
                x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
            self.spans.append(((x0, y0), (x1, y1)))
            if y0 == y1:
                self.shapes.append((self.layer, (x0 - e0, y0 - half, x1 + e1, y0 + half)))
            else:
                self.shapes.append((self.layer, (x0 - half, y0 - e0, x0 + half, y1 + e1)))
        self.simple = self.kind == "wire" and len(points) == 2 and len(self.shapes) == 1 and \
            all(extension is None for *_, extension in points)
        if not self.shapes:
            raise ValueError(f"net {net.name}: lone point in '{text}'")

    def length(self):
        return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in self.spans)

    def outside(self, span):
        """The parts of a plain wire that run beyond a collinear span, each ending on the span."""
        (x0, y0), (x1, y1) = self.spans[0]
        (a0, b0), (a1, b1) = span
        prefix = " ".join(self.prefix)
        parts = []
        if x0 == x1:
            if y0 < b0:
                parts.append(f"{prefix} ( {x0} {y0} ) ( * {min(y1, b0)} )")
            if y1 > b1:
                parts.append(f"{prefix} ( {x0} {max(y0, b1)} ) ( * {y1} )")
        else:
            if x0 < a0:
                parts.append(f"{prefix} ( {x0} {y0} ) ( {min(x1, a0)} * )")
            if x1 > a1:
                parts.append(f"{prefix} ( {max(x0, a1)} {y0} ) ( {x1} * )")
        return parts

    def split(self, x, y):
        """The two halves of a plain two-point wire, cut at a point inside it."""
        (x0, y0), (x1, y1) = self.spans[0]
        prefix = " ".join(self.prefix)
        if x0 == x1:
            return [f"{prefix} ( {x0} {y0} ) ( * {y} )", f"{prefix} ( {x0} {y} ) ( * {y1} )"]
        return [f"{prefix} ( {x0} {y0} ) ( {x} * )", f"{prefix} ( {x} {y0} ) ( {x1} * )"]


def pin_shapes(pin, layout, library):
    """Rectangles of an instance pin or, for ( PIN name ), a block pin."""
    inst, name = pin
    if inst == "PIN":
        if name not in layout.pins:
            raise ValueError(f"block pin {name} is not in PINS")
        return layout.pins[name]
    if inst not in layout.components:
        raise ValueError(f"instance {inst} is not placed")
    master, x, y, orient = layout.components[inst]
    if master not in library.macros:
        raise ValueError(f"master {master} of {inst} is not in the LEFs")
    macro = library.macros[master]
    if name not in macro["pins"]:
        raise ValueError(f"{master} has no pin {name}")
    width, height = macro["size"]
    shapes = []
    for layer, (x0, y0, x1, y1) in macro["pins"][name]:
        ox, oy = macro["origin"]
        a = place_point(x0 + ox, y0 + oy, orient, width, height)
        b = place_point(x1 + ox, y1 + oy, orient, width, height)
        shapes.append((layer, normal((x + a[0], y + a[1], x + b[0], y + b[1]))))
    return shapes


GRID = 2000


def grid_cells(layer, box):
    """Cells of a coarse grid that a rectangle falls in, for finding touching shapes."""
    return [(layer, column, row) for column in range(box[0] // GRID, box[2] // GRID + 1)
            for row in range(box[1] // GRID, box[3] // GRID + 1)]


def nearby(near, shapes):
    return set().union(*(near[cell] for layer, box in shapes for cell in grid_cells(layer, box)))


def box_touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def touches(first, second):
    return any(layer == other and box_touches(box, other_box)
               for layer, box in first for other, other_box in second)


def along(first, second):
    """Whether two centre lines lie on one line and overlap."""
    ((x0, y0), (x1, y1)), ((a0, b0), (a1, b1)) = first, second
    if x0 == x1 == a0 == a1:
        return y0 < b1 and b0 < y1
    if y0 == y1 == b0 == b1:
        return x0 < a1 and a0 < x1
    return False


def inside(point, span):
    (x, y), ((x0, y0), (x1, y1)) = point, span
    return x0 <= x <= x1 and y0 <= y <= y1


class Graph:
    """Elements and pins of one net. Elements join at shared path points, as
    the router reads its wiring, and a patch or pin joins what its metal touches.
    """

    def __init__(self, elements, pins):
        self.elements = elements
        self.pins = pins
        self.links = defaultdict(set)
        at_node = defaultdict(set)
        on_line = defaultdict(set)
        near = defaultdict(set)
        for index, element in enumerate(elements):
            for node in element.nodes:
                at_node[node].add(index)
            for (x0, y0), (x1, y1) in element.spans:
                on_line[(element.layer, "x", x0) if x0 == x1 else (element.layer, "y", y0)].add(index)
            for layer, box in element.shapes:
                for cell in grid_cells(layer, box):
                    near[cell].add(index)
        for members in at_node.values():
            for first in members:
                self.links[("wire", first)] |= {("wire", other) for other in members if other != first}

        # A path point in the middle of another wire still joins it
        for index, element in enumerate(elements):
            for layer, x, y in element.nodes:
                for other in on_line[(layer, "x", x)] | on_line[(layer, "y", y)]:
                    if other != index and any(inside((x, y), span) for span in elements[other].spans):
                        self.join(("wire", index), ("wire", other))

        for index, element in enumerate(elements):
            if element.kind == "patch":
                for other in nearby(near, element.shapes) - {index}:
                    if touches(element.shapes, elements[other].shapes):
                        self.join(("wire", index), ("wire", other))
        for pin, shapes in pins.items():
            for index in nearby(near, shapes):
                if touches(shapes, elements[index].shapes):
                    self.join(("pin", pin), ("wire", index))
        self.nodes = [("wire", index) for index in range(len(elements))] + [("pin", pin) for pin in pins]

    def join(self, first, second):
        self.links[first].add(second)
        self.links[second].add(first)

    def groups(self, dropped):
        """Connected groups of the nodes that are not dropped."""
        seen = set()
        result = []
        for node in self.nodes:
            if node in dropped or node in seen:
                continue
            group = {node}
            stack = [node]
            seen.add(node)
            while stack:
                for other in self.links[stack.pop()]:
                    if other not in dropped and other not in seen:
                        seen.add(other)
                        group.add(other)
                        stack.append(other)
            result.append(group)
        return result

    def pin_groups(self, dropped):
        """How many groups the pins fall into once the dropped nodes are gone."""
        return sum(1 for group in self.groups(dropped) if any(kind == "pin" for kind, _ in group))


def net_graph(net, layout, library):
    elements = [Element(text, net, library, layout) for text in net.elements]
    return Graph(elements, {pin: pin_shapes(pin, layout, library) for pin in net.pins})


def prune(net, lost, layout, library):
    """Elements that served only the lost pins, as indices, and least-area patches."""
    kept = [pin for pin in net.pins if pin not in lost]
    graph = net_graph(net, layout, library)
    if len(kept) < 2:
        return set(range(len(net.elements))), []
    lost_nodes = {("pin", pin) for pin in lost}
    base = graph.pin_groups(lost_nodes)
    if base > graph.pin_groups(set()):
        raise ValueError(f"net {net.name} joins its pins through a pin that leaves it")
    kept_pins = {("pin", pin) for pin in kept}

    # Peel the wiring from the lost pins inwards while the kept pins stay joined
    dropped = set(lost_nodes)
    queue = [node for pin in lost_nodes for node in graph.links[pin] if node not in kept_pins]
    while queue:
        node = queue.pop(0)
        if node in dropped or node[0] == "pin" or graph.links[node] & kept_pins:
            continue
        if graph.pin_groups(dropped | {node}) > base:
            continue
        dropped.add(node)
        queue.extend(other for other in graph.links[node] if other not in dropped)

    # Patches and stubs that hung only on what was dropped
    for group in graph.groups(dropped):
        if not group & kept_pins:
            dropped |= group
    cut = {index for kind, index in dropped if kind == "wire"}
    return cut, area_patches(graph, cut, library)


def anchor_wire(net, pins, layout, library):
    """The plain wire of the net on the anchor layers nearest to any of the new pins."""
    targets = [box for pin in pins for _, box in pin_shapes(pin, layout, library)]
    wires = [element for element in (Element(text, net, library, layout) for text in net.elements)
             if element.simple and element.layer in ANCHOR_LAYERS]
    long_wires = [element for element in wires if element.length() >= ANCHOR_LENGTH]
    best = None
    for element in long_wires or wires:
        box = element.shapes[0][1]
        distance = min(max(target[0] - box[2], box[0] - target[2], 0) + max(target[1] - box[3], box[1] - target[3], 0)
                       for target in targets)
        if best is None or distance < best[0]:
            best = (distance, element.layer, box)
    if best is None:
        raise ValueError(f"net {net.name} has no plain wire on {' '.join(ANCHOR_LAYERS)} to branch from")
    return best


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def area_patches(graph, cut, library):
    """Patches that bring metal left short of the least area back to it.

    A pruned wire can leave a via pad alone at the junction. The patch grows
    the pad into the room of the wire that was pruned, so it lies inside the
    old metal.
    """
    patches = []
    for layer, least in library.areas.items():
        kept = [box for index, element in enumerate(graph.elements) if index not in cut
                for name, box in element.shapes if name == layer]
        gone = [box for index in cut for name, box in graph.elements[index].shapes if name == layer]
        if not kept or not gone:
            continue
        seen = set()
        for start in range(len(kept)):
            if start in seen:
                continue
            group = [start]
            seen.add(start)
            for member in group:
                for other in range(len(kept)):
                    if other not in seen and box_touches(kept[member], kept[other]):
                        seen.add(other)
                        group.append(other)
            boxes = [kept[member] for member in group]
            area = union_area(boxes)
            touching = [(pad, room) for pad in boxes for room in gone if box_touches(pad, room)]
            if area >= least or not touching:
                continue
            pad, room = touching[0]
            along_x = room[2] - room[0] >= room[3] - room[1]
            patch = None
            length = 0
            while area < least:
                thickness = (min(pad[3], room[3]) - max(pad[1], room[1]) if along_x
                             else min(pad[2], room[2]) - max(pad[0], room[0]))
                length += -(-(least - area) // max(thickness, 1))
                if along_x and room[0] < pad[0]:
                    patch = (max(room[0], pad[0] - length), max(pad[1], room[1]), pad[2], min(pad[3], room[3]))
                elif along_x:
                    patch = (pad[0], max(pad[1], room[1]), min(room[2], pad[2] + length), min(pad[3], room[3]))
                elif room[1] < pad[1]:
                    patch = (max(pad[0], room[0]), max(room[1], pad[1] - length), min(pad[2], room[2]), pad[3])
                else:
                    patch = (max(pad[0], room[0]), pad[1], min(pad[2], room[2]), min(room[3], pad[3] + length))
                grown = union_area(boxes + [patch])
                if grown <= area:
                    raise ValueError(f"no room for the least {layer} area at {pad}")
                area = grown
            x = (pad[0] + pad[2]) // 2
            y = (pad[1] + pad[3]) // 2
            patches.append(f"{layer} ( {x} {y} ) RECT ( {patch[0] - x} {patch[1] - y} {patch[2] - x} {patch[3] - y} )")
    return patches


def layer_counts(elements):
    counts = defaultdict(int)
    for element in elements:
        for layer in {layer for layer, _ in element.shapes}:
            counts[layer] += 1
    return counts


def format_counts(counts):
    order = sorted(counts, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 0, layer[0]))
    return ", ".join(f"{layer} {counts[layer]}" for layer in order)


# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------


def placed_name(layout, name):
    """The DEF name of an instance, which may be given without its escapes."""
    for candidate in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)):
        if candidate in layout.components:
            return candidate
    raise ValueError(f"instance {name} is not placed")


def read_moves(path):
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: a move is INSTANCE PIN NET")
        moves.append(tuple(words))
    if not moves:
        raise ValueError(f"{path}: no moves")
    return moves


def write_layout(layout, statements, order, path):
    body = "\n".join(statements[name] for name in order)
    nets = f"NETS {len(order)} ;\n{body}\nEND NETS"
    with open(path, "w") as out:
        out.write(layout.text[:layout.nets_start] + nets + layout.text[layout.nets_end:])


def command_prune(options):
    started = time.time()
    layout = Layout(options.def_file)
    library = Library(options.lef, layout.units)
    moves = read_moves(options.moves)

    pin_net = {}
    for name, statement in layout.statements.items():
        members = statement.split(" + ", 1)[0]
        for pin in re.findall(r"\( (\S+) (\S+) \)", members):
            pin_net[pin] = name

    nets = {}
    lost = defaultdict(list)
    gained = defaultdict(list)
    created = []
    for inst, pin_name, target in moves:
        pin = (placed_name(layout, inst), pin_name)
        pin_shapes(pin, layout, library)
        source = pin_net.get(pin)
        if source == target:
            raise ValueError(f"{pin[0]} {pin_name} is already on {target}")
        for name in (source, target):
            if name and name not in nets:
                if name in layout.statements:
                    nets[name] = layout.net(name)
                else:
                    nets[name] = Net(name, [], ["+", "USE", "SIGNAL"], [])
                    created.append(name)
        if source:
            nets[source].pins.remove(pin)
            if pin in gained[source]:
                gained[source].remove(pin)
            else:
                lost[source].append(pin)
        nets[target].pins.append(pin)
        gained[target].append(pin)
        pin_net[pin] = target

    statements = dict(layout.statements)
    plan = []
    for name, net in nets.items():
        if lost[name] and net.elements:
            original = layout.net(name)
            cut, patches = prune(original, lost[name], layout, library)
            shapes = [Element(original.elements[index], original, library, layout) for index in sorted(cut)]
            net.elements = [element for index, element in enumerate(original.elements) if index not in cut] + patches
            plan.append(["pruned", name])
            print(f"eco2: net {name} loses {len(lost[name])} pins, "
                  f"{len(cut)} of {len(original.elements)} wires and vias pruned ({format_counts(layer_counts(shapes))})")
            for patch in patches:
                print(f"eco2: net {name} keeps the least area with the patch {patch}")
        if gained[name] and len(net.pins) >= 2:
            if net.elements:
                distance, layer, box = anchor_wire(net, gained[name], layout, library)
                plan.append(["branch", name, layer] + [str(value) for value in box]
                            + [word for pin in gained[name] for word in pin])
                print(f"eco2: net {name} gains {len(gained[name])} pins, branch anchored on its {layer} wire "
                      f"{distance / layout.units:.2f} um away")
            else:
                plan.append(["new", name])
                print(f"eco2: net {name} with {len(net.pins)} pins, routed whole")
        statements[name] = net.text()

    order = layout.order + created
    write_layout(layout, statements, order, options.out)
    with open(options.plan, "w") as out:
        for entry in plan:
            out.write(" ".join(entry) + "\n")
    changed = len(nets)
    print(f"eco2: {len(moves)} moves, {changed} nets changed, {len(created)} created, "
          f"{sum(1 for entry in plan if entry[0] == 'branch')} branches, "
          f"{sum(1 for entry in plan if entry[0] == 'new')} new routes")
    print(f"run: eco2 prune {time.time() - started:.1f} s")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------


def routed_elements(path, names):
    """The wiring that the router drew for the named nets, or their twins, in a scratch DEF."""
    text = open(path).read()
    found = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no NETS section")
    wiring = {}
    for statement in re.split(r"\n(?=\s*- )", found.group(1).rstrip("\n")):
        words = statement.split(None, 2)
        name = words[1][:-len(TWIN)] if words[1].endswith(TWIN) else words[1]
        if name in names:
            net = Net.parse(statement)
            if net.elements:
                wiring[name] = net.elements
    return wiring


def join_branch(net, branch, anchor, layout, library):
    """The net's wiring with the branch joined at its anchor wire.

    The router draws the anchor pin's own metal as wire of the branch. That
    copy is dropped, a branch wire that runs along the anchor keeps only its
    part beyond it, and the anchor wire is cut where the branch lands, so that
    the two meet at path points as the router's wiring check wants.
    """
    layer, box = anchor[0], tuple(int(value) for value in anchor[1:])
    wires = [Element(text, net, library, layout) for text in net.elements]
    matches = [element for element in wires if element.simple and element.shapes == [(layer, box)]]
    if not matches:
        raise ValueError(f"net {net.name}: no wire matches the anchor {layer} {box}")
    span = matches[0].spans[0]

    landing = []
    kept = []
    for text in branch:
        element = Element(text, net, library, layout)
        if element.kind != "via" and all(name == layer and box[0] <= shape[0] and box[1] <= shape[1]
                                         and shape[2] <= box[2] and shape[3] <= box[3]
                                         for name, shape in element.shapes):
            continue
        pieces = [text]
        if element.simple and element.layer == layer and along(element.spans[0], span):
            pieces = element.outside(span)
        for piece in pieces:
            kept.append(piece)
            landing += [(x, y) for name, x, y in Element(piece, net, library, layout).nodes
                        if name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    wiring = []
    for text, element in zip(net.elements, wires):
        if element not in matches:
            wiring.append(text)
            continue
        pieces = [text]
        for x, y in sorted(set(landing)):
            for index, piece in enumerate(pieces):
                part = Element(piece, net, library, layout)
                (x0, y0), (x1, y1) = part.spans[0]
                if inside((x, y), part.spans[0]) and (x, y) not in ((x0, y0), (x1, y1)):
                    pieces[index:index + 1] = part.split(x, y)
                    break
        wiring += pieces
    return wiring, kept


def command_splice(options):
    started = time.time()
    layout = Layout(options.def_file)
    library = Library(options.lef, layout.units)
    plan = [line.split() for line in open(options.plan) if line.strip()]
    names = {entry[1] for entry in plan if entry[0] != "pruned"}

    branches = {}
    wide = set()
    for path in options.routed:
        branches.update(routed_elements(path, names))
    for path in options.routed_m5 or []:
        found = routed_elements(path, names)
        branches.update(found)
        wide |= set(found)

    statements = dict(layout.statements)
    failures = []
    for kind, name, *anchor in plan:
        if kind == "pruned":
            continue
        net = layout.net(name)
        if name not in branches:
            failures.append(f"net {name} has no routed branch")
            continue
        if kind == "branch":
            net.elements, added = join_branch(net, branches[name], anchor[:5], layout, library)
        else:
            added = branches[name]
        shapes = [Element(text, net, library, layout) for text in added]
        layers = {layer for element in shapes for layer, _ in element.shapes}
        allowed = WIDE_BRANCH_LAYERS if name in wide else BRANCH_LAYERS
        if layers - allowed:
            failures.append(f"net {name} has branch wiring on {' '.join(sorted(layers - allowed))}")
        net.elements = net.elements + added
        if net_graph(net, layout, library).pin_groups(set()) > 1:
            failures.append(f"net {name} is open after the splice")
        label = "new route" if kind == "new" else "branch"
        print(f"eco2: {label} {name}: {len(added)} wires and vias ({format_counts(layer_counts(shapes))})"
              + (", M5 opened" if name in wide else ""))
        statements[name] = net.text()

    # Nets that only lost pins must still join the pins that they kept
    for kind, name, *_ in plan:
        if kind == "pruned" and name not in names:
            net = layout.net(name)
            if len(net.pins) >= 2 and net_graph(net, layout, library).pin_groups(set()) > 1:
                failures.append(f"net {name} is open after pruning")

    for failure in failures:
        print(f"eco2: FAIL {failure}")
    if failures:
        sys.exit(1)
    write_layout(layout, statements, layout.order, options.out)
    print(f"run: eco2 splice {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prune", help="apply the moves and prune the cut branches")
    step.add_argument("--def", dest="def_file", required=True, help="routed release DEF")
    step.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    step.add_argument("--moves", required=True, help="move list, INSTANCE PIN NET a line")
    step.add_argument("--out", required=True, help="pruned DEF")
    step.add_argument("--plan", required=True, help="nets for the router, one a line")

    step = commands.add_parser("splice", help="add the routed branches to the pruned DEF")
    step.add_argument("--def", dest="def_file", required=True, help="pruned DEF")
    step.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    step.add_argument("--plan", required=True, help="nets for the router, as prune wrote them")
    step.add_argument("--routed", action="append", required=True, help="scratch DEF routed on M2 to M4")
    step.add_argument("--routed-m5", action="append", help="scratch DEF of the nets that M5 was opened for")
    step.add_argument("--out", required=True, help="patched DEF")

    options = parser.parse_args()
    try:
        if options.command == "prune":
            command_prune(options)
        else:
            command_splice(options)
    except (ValueError, KeyError) as error:
        sys.exit(f"eco2: FAIL {error}")


if __name__ == "__main__":
    main()
