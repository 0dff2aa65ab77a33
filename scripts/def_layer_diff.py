#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_layer_diff.py    Wiring of two DEFs compared layer by layer
# ------------------------------------------------------------------------------
"""Count the wiring shapes and nets that changed on each layer between two DEFs.

Regular and special wiring are both compared, net by net, as the DEF writes
them. A via counts on its cut layer and on both metal layers that it joins.
A statement that the script cannot read stops it, since a shape it skipped
would pass as unchanged.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

WIRE_PROPERTIES = {"SHAPE", "STYLE", "MASK"}
NET_PROPERTIES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                  "VOLTAGE": 1, "NONDEFAULTRULE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SEGMENT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
VIA = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) (\S+)$")


class ParseError(Exception):
    pass


def read_lef(path):
    """Routing and cut layers in order, from the first routing layer, and the layers of each via."""
    layers = []
    vias = {}
    block = None
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.split("\n"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if block is None and ";" not in words and words[0] in ("LAYER", "VIA"):
            block = words[:2]
            if words[0] == "VIA":
                vias[words[1]] = []
        elif block and words[0] == "END" and words[1:2] == block[1:]:
            block = None
        elif block and block[0] == "LAYER" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            if (words[1] == "ROUTING" or layers) and block[1] not in layers:
                layers.append(block[1])
        elif block and block[0] == "VIA" and words[0] == "LAYER":
            vias[block[1]].append(words[1])
    return layers, vias


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return found.group(1) if found else ""


def statements(body):
    return [part for part in re.split(r"\n(?=\s*- )", body.strip("\n")) if part.strip()]


def tokens(statement):
    return statement.replace(";", " ; ").split()


class Layout:
    def __init__(self, path, lef_vias):
        self.path = path
        text = open(path).read()
        if not re.search(r"^NETS \d+ ;$", text, re.M):
            raise ParseError(f"{path}: no NETS section")
        self.vias = dict(lef_vias)
        for statement in section(text, "VIAS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.findall(r"\+ RECT (\S+)", statement) + re.findall(r"\+ POLYGON (\S+)", statement)
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if rule:
                layers += list(rule.groups())
            if not layers:
                raise ParseError(f"{path}: via {words[1]} has no layers")
            self.vias[words[1]] = sorted(set(layers))
        self.cells = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            self.cells[words[1]] = " ".join(words)
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            words = statement.split()
            self.pins[words[1]] = " ".join(words)
        self.via_text = section(text, "VIAS")
        self.statements = {}
        for name in ("SPECIALNETS", "NETS"):
            for statement in statements(section(text, name)):
                words = statement.split(None, 2)
                self.statements[(name, words[1])] = " ".join(statement.split())

    def shapes(self, net):
        """The wiring shapes of a net in both sections, counted."""
        found = Counter()
        for name in ("SPECIALNETS", "NETS"):
            statement = self.statements.get((name, net))
            if statement:
                found.update(self.read_net(statement, name == "SPECIALNETS")[1])
        return found

    def fail(self, net, message):
        raise ParseError(f"{self.path}: net {net}: {message}")

    def via_layers(self, net, name):
        if name not in self.vias:
            self.fail(net, f"via {name} is not defined")
        return self.vias[name]

    def read_net(self, statement, special):
        # Most regular wiring is a plain segment, via or patch a line: read
        # those by pattern and the rest word by word
        head, routed, wiring = statement.partition("+ ROUTED ")
        if routed and not special and "+" not in wiring:
            name, shapes = self.read_net(head + ";", special)
            for element in re.split(r"\s+NEW\s+", " ".join(wiring.replace(";", " ").split())):
                found = SEGMENT.match(element)
                if found:
                    layer, x0, y0, x1, y1 = found.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    start, end = sorted([(x0, y0, None), (x1, y1, None)])
                    shapes.append((layer, "wire", ("ROUTED",), start, end))
                    continue
                found = VIA.match(element)
                if found and found.group(4) not in ("RECT", "TAPER", "MASK"):
                    layer, x, y, via = found.groups()
                    for via_layer in self.via_layers(name, via):
                        shapes.append((via_layer, "via", via, (int(x), int(y))))
                    continue
                self.read_wiring(name, element.split() + [";"], 0, special, "ROUTED", shapes)
            return name, shapes
        words = tokens(statement)
        name = words[1]
        shapes = []
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            word = words[index]
            if word == ";":
                break
            if word != "+" or index + 1 >= len(words):
                self.fail(name, f"'{word}' not understood")
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(name, words, index, special, keyword, shapes)
            elif keyword == "SHIELD":
                index = self.read_wiring(name, words, index + 1, special, keyword, shapes)
            elif keyword in ("RECT", "POLYGON") and special:
                layer = words[index]
                close = index + 1
                points = []
                while close < len(words) and words[close] == "(":
                    end = words.index(")", close)
                    points.append(tuple(words[close + 1:end]))
                    close = end + 1
                shapes.append((layer, keyword, tuple(points)))
                index = close
            elif keyword == "VIA" and special:
                via = words[index]
                index += 1
                if words[index] in ORIENTS:
                    index += 1
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    for layer in self.via_layers(name, via):
                        shapes.append((layer, "via", via, tuple(words[index + 1:end])))
                    index = end + 1
            elif keyword in NET_PROPERTIES:
                index += NET_PROPERTIES[keyword]
            elif keyword == "PROPERTY":
                index += 2
            else:
                self.fail(name, f"property {keyword} not understood")
        return name, shapes

    def read_wiring(self, net, words, index, special, kind, shapes):
        """One block of wiring, NEW by NEW, up to the next net property or the end."""
        while True:
            layer = words[index]
            index += 1
            style = [kind]
            if special:
                style.append(words[index])
                index += 1
            last = None
            points = []
            while index < len(words):
                word = words[index]
                if word == "+" and words[index + 1] in WIRE_PROPERTIES:
                    style += words[index + 1:index + 3]
                    index += 3
                elif word in ("TAPER", "MASK", "TAPERRULE", "STYLE") and not special:
                    count = 1 if word == "TAPER" else 2
                    style += words[index:index + count]
                    index += count
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        self.fail(net, f"point ( {' '.join(values)} ) not understood")
                    try:
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        extension = int(values[2]) if len(values) == 3 else None
                    except (TypeError, ValueError):
                        self.fail(net, f"point ( {' '.join(values)} ) not understood")
                    last = (x, y)
                    points.append((x, y, extension))
                    index = end + 1
                elif word == "RECT" and not special:
                    end = index + 6
                    if last is None or words[index + 1] != "(" or words[end] != ")":
                        self.fail(net, "patch not understood")
                    offsets = [int(value) for value in words[index + 2:end]]
                    box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
                    shapes.append((layer, "rect", tuple(style), box))
                    index = end + 1
                elif word == "VIRTUAL":
                    self.fail(net, "virtual points are not handled")
                elif word in ("NEW", "+", ";"):
                    break
                elif word[0].isalpha() or word[0] == "_":
                    if last is None:
                        self.fail(net, f"via {word} without a point")
                    place = last
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        place += (words[index],)
                        index += 1
                    if index < len(words) and words[index] == "DO":
                        place += tuple(words[index:index + 7])
                        index += 7
                    for via_layer in self.via_layers(net, word):
                        shapes.append((via_layer, "via", word, place))
                    points = points[-1:]
                else:
                    self.fail(net, f"'{word}' not understood in wiring on {layer}")
                while len(points) >= 2:
                    start, end = sorted(points[:2])
                    shapes.append((layer, "wire", tuple(style), start, end))
                    points = points[1:]
            if index >= len(words) or words[index] != "NEW":
                return index
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="first layout (DEF)")
    parser.add_argument("--after", required=True, help="second layout (DEF)")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--kept", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--list", help="file for the changed nets with their changed layers")
    options = parser.parse_args()

    order, lef_vias = read_lef(options.lef)
    try:
        before = Layout(options.before, lef_vias)
        after = Layout(options.after, lef_vias)
    except (ParseError, ValueError, IndexError) as error:
        sys.exit(f"def_layer_diff: FAIL cannot read the wiring: {error}")

    # A statement with the same text has the same shapes, unless a via changed
    every = before.via_text != after.via_text
    keys = set(before.statements) | set(after.statements)
    nets = sorted({net for section_name, net in keys
                   if every or before.statements.get((section_name, net)) != after.statements.get((section_name, net))})
    removed = Counter()
    added = Counter()
    nets_on = defaultdict(set)
    for net in nets:
        try:
            old = before.shapes(net)
            new = after.shapes(net)
        except (ParseError, ValueError, IndexError) as error:
            sys.exit(f"def_layer_diff: FAIL cannot read the wiring: {error}")
        for shape, count in (old - new).items():
            removed[shape[0]] += count
            nets_on[shape[0]].add(net)
        for shape, count in (new - old).items():
            added[shape[0]] += count
            nets_on[shape[0]].add(net)

    print(f"{'layer':<8}{'removed':>10}{'added':>10}{'nets':>8}")
    for layer in order:
        print(f"{layer:<8}{removed[layer]:>10}{added[layer]:>10}{len(nets_on[layer]):>8}")

    changed = set().union(*nets_on.values()) if nets_on else set()
    before_nets = {net for _, net in before.statements}
    after_nets = {net for _, net in after.statements}
    created = after_nets - before_nets
    gone = before_nets - after_nets
    cells = sum(1 for name in set(before.cells) | set(after.cells) if before.cells.get(name) != after.cells.get(name))
    pins = sum(1 for name in set(before.pins) | set(after.pins) if before.pins.get(name) != after.pins.get(name))
    print(f"nets with changed wiring: {len(changed)} ({len(created)} new, {len(gone)} gone)")
    print(f"components changed: {cells}, block pins changed: {pins}")
    if options.list:
        with open(options.list, "w") as out:
            for net in sorted(changed):
                out.write(net + " " + " ".join(layer for layer in order if net in nets_on[layer]) + "\n")

    moved = [layer for layer in options.kept if nets_on.get(layer)]
    if moved:
        for layer in moved:
            print(f"FAIL {layer} changed on {', '.join(sorted(nets_on[layer]))}")
        sys.exit(1)
    if options.kept:
        print(f"PASS kept layers unchanged: {' '.join(options.kept)}")


if __name__ == "__main__":
    main()
