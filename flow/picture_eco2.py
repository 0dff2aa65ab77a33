#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# picture_eco2.py    Floorplan picture of the release 1.3 metal ECO
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402


# ------------------------------------------------------------------------------
# Marks and colours
# ------------------------------------------------------------------------------

# Wiring entries mark no cells and only give the legend its swatches
MARKS = [
    ("spare cells used by release 1.3", 0xe00000, ()),
    ("other spare cells",               0x8c8c8c, ("spare_",)),
    ("wiring added by release 1.3",     0xff00ff, ()),
    ("wiring removed from release 1.2", 0xff9900, ()),
    ("kept wiring of the changed nets", 0x0030d0, ()),
]
USED, SPARE, ADDED, REMOVED, KEPT = range(len(MARKS))

# The release's units are faded so that the marks and wiring stand out
FADE = 0.65
CLOCK_COLOUR = 0xc8c8c8
GROW_UM = {USED: 0.4, SPARE: 0.3}

WIRE_UM = 0.30
INSET_WIRE_UM = 0.09
VIA_UM = 0.30
INSET_VIA_UM = 0.12

ZOOM = db.DBox(42.0, 118.0, 87.0, 153.0)
MAGNIFICATION = 3.0

OWN_LAYER = 100
OWN_KEYS = ["zoom", REMOVED, KEPT, ADDED, "label"]
OWN_COLOURS = {"zoom": 0x000000, "label": 0x000000,
               ADDED: MARKS[ADDED][1], REMOVED: MARKS[REMOVED][1], KEPT: MARKS[KEPT][1]}


def faded(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(round(value + (255 - value) * FADE)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


RELEASE_UNITS = [(name, faded(colour), prefixes) for name, colour, prefixes in picture.UNITS]
release_assign = picture.assign_units
release_box = picture.box_of
release_read_def = picture.read_def


# ------------------------------------------------------------------------------
# Inputs of the ECO
# ------------------------------------------------------------------------------

def read_used_spares(path):
    used = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words and words[0].startswith("spare_") and words[0] not in used:
            used.append(words[0])
    return used


def read_net_statements(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not start:
        sys.exit(f"picture: no NETS section in {path}")
    end = text.index("\nEND NETS", start.end())
    statements = {}
    for statement in re.split(r"\n\s*- ", "\n" + text[start.end():end]):
        if statement.strip():
            statements[statement.split(None, 1)[0]] = statement
    return statements


def read_wiring(statement):
    """Wire segments, vias and patches of one net, in DEF units."""
    shapes = Counter()
    words = statement.replace(";", " ").split()
    routing = False
    layer = last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routing:
                layer, last = words[index], None
                index += 1
        elif not routing:
            index += 1
        elif word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            point = (last[0] if values[0] == "*" else int(values[0]),
                     last[1] if values[1] == "*" else int(values[1]))
            if last is not None:
                shapes[("wire", layer) + tuple(sorted([last, point]))] += 1
            last = point
            index = close + 1
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            shapes[("patch", layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)] += 1
            index += 7
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            shapes[("via", word, last)] += 1
            index += 1
    return shapes


def changed_wiring(before_path, after_path):
    """Shapes of the nets whose wiring differs, as added, removed and kept."""
    before = read_net_statements(before_path)
    after = read_net_statements(after_path)
    parts = {ADDED: Counter(), REMOVED: Counter(), KEPT: Counter()}
    changed = []
    for net in sorted(set(before) | set(after)):
        if before.get(net) == after.get(net):
            continue
        old = read_wiring(before[net]) if net in before else Counter()
        new = read_wiring(after[net]) if net in after else Counter()
        if old == new:
            continue
        changed.append(net)
        parts[ADDED].update(new - old)
        parts[REMOVED].update(old - new)
        parts[KEPT].update(old & new)
    return changed, parts


def wiring_region(shapes, layout, wire_um, via_um):
    region = db.Region()
    scale = 1.0 / 1000.0
    for shape in shapes:
        if shape[0] == "wire":
            start, end = shape[2], shape[3]
            path = db.DPath([db.DPoint(start[0] * scale, start[1] * scale),
                             db.DPoint(end[0] * scale, end[1] * scale)], wire_um, wire_um / 2, wire_um / 2)
            region.insert(path.to_itype(layout.dbu))
        elif shape[0] == "patch":
            region.insert(db.DBox(*(value * scale for value in shape[2:])).to_itype(layout.dbu))
        else:
            x, y = shape[2][0] * scale, shape[2][1] * scale
            region.insert(db.DBox(x - via_um / 2, y - via_um / 2, x + via_um / 2, y + via_um / 2).to_itype(layout.dbu))
    return region.merged()


# ------------------------------------------------------------------------------
# Hooks into the release's picture
# ------------------------------------------------------------------------------

eco = {}
grown = {}


def read_def(path):
    found = release_read_def(path)
    eco["die"], eco["components"] = db.DBox(*found[0]), found[1]
    return found


# Units as the release's picture gives them, so that no release cell takes a
# mark through a net that it shares with a spare; then the marks by name
def assign_units(components, nets, masters):
    picture.UNITS = RELEASE_UNITS
    units = release_assign(components, nets, masters)
    picture.UNITS = MARKS + RELEASE_UNITS
    used = set(eco["used"])
    for name in units:
        if name in used:
            units[name] = USED
        elif name.startswith("spare_"):
            units[name] = SPARE
        else:
            units[name] += len(MARKS)
            continue
        grown[id(components[name])] = GROW_UM[units[name]]
    missing = used - set(units)
    if missing:
        sys.exit("picture: used spares not in the layout: " + " ".join(sorted(missing)))
    print("picture: %d used spares, %d other spares" % (len(used), sum(1 for unit in units.values() if unit == SPARE)))
    return units


def box_of(component, masters):
    box = release_box(component, masters)
    margin = grown.get(id(component))
    return box.enlarged(margin, margin) if margin else box


def own_layer(layout, key):
    return layout.layer(OWN_LAYER + OWN_KEYS.index(key), 0)


def draw_eco(layout):
    top = layout.top_cell()
    dbu = layout.dbu
    zoom = ZOOM.to_itype(dbu)
    die = eco["die"]

    # Inset, a magnified copy of the floorplan around the used spares
    picture_box = top.dbbox()
    inset = db.DBox(picture_box.right + 10.0, die.top - ZOOM.height() * MAGNIFICATION,
                    picture_box.right + 10.0 + ZOOM.width() * MAGNIFICATION, die.top)
    magnify = db.ICplxTrans(MAGNIFICATION, 0, False,
                            int(round((inset.left - ZOOM.left * MAGNIFICATION) / dbu)),
                            int(round((inset.bottom - ZOOM.bottom * MAGNIFICATION) / dbu)))
    for index in list(layout.layer_indexes()):
        clipped = db.Region(top.shapes(index)) & db.Region(zoom)
        top.shapes(index).insert(clipped.transformed(magnify))

    # Changed wiring, full size and in the inset
    for key in (REMOVED, KEPT, ADDED):
        shapes = list(eco["wiring"][key])
        top.shapes(own_layer(layout, key)).insert(wiring_region(shapes, layout, WIRE_UM, VIA_UM))
        narrow = wiring_region(shapes, layout, INSET_WIRE_UM, INSET_VIA_UM) & db.Region(zoom)
        top.shapes(own_layer(layout, key)).insert(narrow.transformed(magnify))

    # Frames and labels
    labels = top.shapes(own_layer(layout, "label"))
    top.shapes(own_layer(layout, "zoom")).insert(picture.frame(layout, ZOOM, 0.4))
    top.shapes(own_layer(layout, "zoom")).insert(picture.frame(layout, inset, 0.5))
    labels.insert(picture.text(layout, "inset, x %g to %g um, y %g to %g um, %gx"
                               % (ZOOM.left, ZOOM.right, ZOOM.bottom, ZOOM.top, MAGNIFICATION),
                               2.6, inset.left, inset.top + 3.0))
    groups = {}
    for name in eco["used"]:
        _, x, y, _ = eco["components"][name]
        groups.setdefault(name.split("_")[1], []).append(db.DPoint(x, y))
    for group, points in sorted(groups.items()):
        left = min(point.x for point in points)
        top_y = max(point.y for point in points)
        x = inset.left + (left - ZOOM.left) * MAGNIFICATION
        y = inset.bottom + (top_y + 1.4 - ZOOM.bottom) * MAGNIFICATION
        labels.insert(picture.text(layout, group, 2.6, x, y))

    changed = eco["changed"]
    metals, cuts = set(), set()
    for key in (ADDED, REMOVED):
        for shape in eco["wiring"][key]:
            if shape[0] == "via":
                cuts.add(int(re.match(r"VIA(\d)", shape[1]).group(1)))
            else:
                metals.add(int(shape[1][1:]))
    caption = ["release 1.3 metal-only ECO on release 1.2",
               "%d spare cells in groups %s" % (len(eco["used"]), ", ".join(sorted(groups))),
               "%d nets with changed wiring on M%d to M%d, vias V%d to V%d"
               % (len(changed), min(metals), max(metals), min(cuts), max(cuts))]
    y = inset.bottom - 6.0
    for line in caption:
        labels.insert(picture.text(layout, line, 2.6, inset.left, y))
        y -= 5.0


# The release's picture draws and renders in one function, so its view is
# replaced. The ECO's shapes go in once the floorplan is drawn and before the
# picture's size is taken, and the ECO's layers go on top just before saving.
# The view's default layers are dropped because their outlines show through
# the faded units.
class View(lay.LayoutView):
    def show_layout(self, layout, add_cellview):
        draw_eco(layout)
        shown = super().show_layout(layout, add_cellview)
        self.clear_layers()
        return shown

    def save_image(self, path, width, height):
        for key in OWN_KEYS:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % (OWN_LAYER + OWN_KEYS.index(key))
            node.fill_color = node.frame_color = OWN_COLOURS[key]
            node.dither_pattern = 0
            node.width = 0
            self.insert_layer(self.end_layers(), node)
        return super().save_image(path, width, height)


class Views:
    LayoutView = View
    LayerPropertiesNode = lay.LayerPropertiesNode


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--before", required=True, help="release 1.2 DEF")
    parser.add_argument("--moves", required=True)
    options, rest = parser.parse_known_args()
    after = rest[rest.index("--def") + 1]

    eco["used"] = read_used_spares(options.moves)
    eco["changed"], eco["wiring"] = changed_wiring(options.before, after)
    print("picture: %d nets with changed wiring, %d shapes added, %d removed"
          % (len(eco["changed"]), sum(eco["wiring"][ADDED].values()), sum(eco["wiring"][REMOVED].values())))

    picture.UNITS = MARKS + RELEASE_UNITS
    picture.CLOCK_COLOUR = CLOCK_COLOUR
    picture.assign_units = assign_units
    picture.box_of = box_of
    picture.read_def = read_def
    picture.lay = Views
    sys.argv = [sys.argv[0]] + rest
    return picture.main()


if __name__ == "__main__":
    sys.exit(main())
