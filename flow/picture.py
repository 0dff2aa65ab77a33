# ------------------------------------------------------------------------------
# picture.py    Floorplan picture of the routed block
# ------------------------------------------------------------------------------
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

# Legend order. Each unit takes the cells whose names start with a prefix.
UNITS = [
    ("pass-through",                 0x9467bd, ("u_rx_pass", "u_tx_pass")),
    ("RX mirror",                    0x1f77b4, ("u_rx_mirror",)),
    ("TX mirror",                    0x17becf, ("u_tx_mirror",)),
    ("gearboxes",                    0x2ca02c, ("gen_direction[*].u_gearbox",)),
    ("slot filters, rule table",     0xbcbd22, ("gen_direction[*].u_slot_filter", "u_rule_table")),
    ("record merge",                 0xff7f0e, ("u_record_merge",)),
    ("trace FIFO",                   0xd62728, ("u_trace_fifo",)),
    ("trace output",                 0xe377c2, ("u_trace_output",)),
    ("APB registers",                0x8c564b, ("u_apb_registers",)),
    ("counters",                     0xf2b701, ("u_counters",)),
    ("clocks, reset, timestamp",     0xa0a0a0, ("u_clock_generator", "u_reset_control", "u_timestamp",
                                                "u_retry_interface")),
]
CLOCK_TREE = ("clkbuf_", "macro_clock_buffer_")
PHYSICAL = ("FILLER", "TAP", "PHY_EDGE")

MACRO_LABELS = {"rx_mirror": "RX mirror", "tx_mirror": "TX mirror", "trace_fifo": "trace FIFO"}
MACRO_TINTS = {"rx_mirror": 0xbcd6ee, "tx_mirror": 0xb9ecf2, "trace_fifo": 0xf2bcbc}
PIN_GROUPS = [
    ("west_flit_pins",    "RX in, TX out"),
    ("west_control_pins", "retry, reset"),
    ("east_flit_pins",    "TX in, RX out"),
    ("north_apb_pins",    "APB"),
    ("north_scan_pins",   "scan"),
    ("north_trace_pins",  "trace"),
]
PIN_COLOUR = 0x303030
TEXT_COLOUR = 0x000000
CLOCK_COLOUR = 0x000000

# Nets wider than this are broadcasts (enables, resets) and say nothing about
# the unit of a cell
VOTE_FANOUT = 24
CLOSING_NM = 250


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) >= 3 and place:
            components[words[1].replace("\\", "")] = (words[2], int(place.group(1)) / units,
                                                      int(place.group(2)) / units, place.group(3))
    pins = {}
    for statement in section("PINS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if len(words) >= 2 and place and "USE POWER" not in statement and "USE GROUND" not in statement:
            pins[words[1].replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = []
    for statement in section("NETS"):
        head = statement.split("+", 1)[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if members:
            nets.append((members, "USE CLOCK" in statement))
    return die, components, pins, nets


# ------------------------------------------------------------------------------
# Units of the cells
# ------------------------------------------------------------------------------

def unit_of(name):
    plain = re.sub(r"\[\d+\]", "[*]", name)
    for index, (_, _, prefixes) in enumerate(UNITS):
        if plain.startswith(prefixes):
            return index
    return None


def assign_units(components, nets, masters):
    """Units by name, then by the nets that unnamed logic shares with them."""
    units = {}
    for name, (master, _, _, _) in components.items():
        if name.startswith(PHYSICAL) or name.startswith(CLOCK_TREE):
            continue
        units[name] = unit_of(name)

    neighbours = defaultdict(list)
    for members, clock in nets:
        cells = [inst for inst, _ in members if inst in units]
        if clock or len(cells) > VOTE_FANOUT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    pending = [name for name, unit in units.items() if unit is None]
    while pending:
        decided = {}
        for name in pending:
            votes = Counter(units[other] for other in neighbours[name] if units[other] is not None)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        pending = [name for name in pending if name not in decided]
    named = sum(1 for name in units if unit_of(name) is not None)
    print("picture: %d cells, %d by name, %d by their nets, %d left grey"
          % (len(units), named, len(units) - named - len(pending), len(pending)))
    for name in pending:
        units[name] = len(UNITS) - 1
    return units


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def frame(layout, box, width):
    outer = db.Region(box.to_itype(layout.dbu))
    return outer - outer.sized(-int(round(width / layout.dbu)))


def text(layout, string, size, x, y, align="left", vertical=False):
    """Text as polygons, anchored at its lower left, centre or right."""
    region = db.TextGenerator.default_generator().text(string, layout.dbu, size)
    box = region.bbox()
    shift = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    region.move(shift, -box.height() // 2)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    return region.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu)))


def mark_generated(path, source):
    """Put a comment after the PNG header that names the generator."""
    data = open(path, "rb").read()
    body = b"Comment\0Generated by flow/picture.py from " + os.path.basename(source).encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    masters = read_lef(options.lef)
    die, components, pins, nets = read_def(options.def_file)
    macro_master = settings["macro_master"][0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), len(layers) + 1)
        return layers[key][0]

    # Standard cells by unit
    cells = {name: part for name, part in components.items()
             if part[0] != macro_master and not name.startswith(PHYSICAL)}
    units = assign_units(cells, nets, masters)
    regions = defaultdict(db.Region)
    for name, unit in units.items():
        regions[unit].insert(box_of(cells[name], masters).to_itype(layout.dbu))
    # Closing the gaps between the cells of a unit gives areas rather than specks
    for unit, region in regions.items():
        top.shapes(layer(("unit", unit))).insert(region.merged().sized(CLOSING_NM).sized(-CLOSING_NM))

    # Macros by group, labelled under the die
    die_box = db.DBox(*die)
    pattern_pairs = settings["macro_groups"]
    groups = defaultdict(list)
    for name, part in components.items():
        if part[0] != macro_master:
            continue
        group = next((key for key, pattern in zip(pattern_pairs[0::2], pattern_pairs[1::2])
                      if re.fullmatch(pattern.replace("*", ".*"), name)), "other")
        groups[group].append(box_of(part, masters))
    for group, boxes in groups.items():
        for box in boxes:
            top.shapes(layer(("macro", group))).insert(box)
            top.shapes(layer("frame")).insert(frame(layout, box, 0.5))
        span = boxes[0]
        for box in boxes[1:]:
            span += box
        top.shapes(layer("text")).insert(text(layout, MACRO_LABELS.get(group, group), 3.2,
                                              span.center().x, die_box.bottom - 4.0, "centre"))

    # Clock tree cells, and the trunks from each driver to the tree cells it
    # drives above the leaf buffers
    tree = [name for name in components if name.startswith(CLOCK_TREE)]
    tree_cells = set(tree)
    drivers = {}
    for members, clock in nets:
        if not clock:
            continue
        source = None
        for inst, pin in members:
            if inst == "PIN" or (inst in components and pin in masters[components[inst][0]]["outputs"]):
                source = (inst, pin)
                break
        if source is None:
            continue
        start = db.DPoint(*pins[source[1]]) if source[0] == "PIN" else box_of(components[source[0]], masters).center()
        for inst, _ in members:
            if inst in tree_cells and inst != source[0]:
                drivers[inst] = start
    for name in tree:
        centre = box_of(components[name], masters).center()
        top.shapes(layer("clock")).insert(db.DBox(centre.x - 0.45, centre.y - 0.45, centre.x + 0.45, centre.y + 0.45))
        if name in drivers and not name.startswith("clkbuf_leaf"):
            top.shapes(layer("clock")).insert(db.DPath([drivers[name], centre], 0.3))
    print("picture: %d clock tree cells" % len(tree))

    # Pin groups as bars outside their edge
    for key, label in PIN_GROUPS:
        patterns = [re.compile(pattern.replace("*", ".*")) for pattern in settings[key]]
        points = [point for name, point in pins.items() if any(p.fullmatch(name) for p in patterns)]
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if key.startswith(("west", "east")):
            west = key.startswith("west")
            edge = die_box.left - 1.6 if west else die_box.right + 0.4
            low, high = min(ys) - 0.3, max(ys) + 0.3
            top.shapes(layer("pins")).insert(db.DBox(edge, low, edge + 1.2, high))
            offset = -3.0 if west else 4.6
            top.shapes(layer("text")).insert(text(layout, label, 2.6, edge + offset, (low + high) / 2, "centre", True))
        else:
            low, high = min(xs) - 0.3, max(xs) + 0.3
            top.shapes(layer("pins")).insert(db.DBox(low, die_box.top + 0.4, high, die_box.top + 1.6))
            top.shapes(layer("text")).insert(text(layout, label, 2.6, (low + high) / 2, die_box.top + 4.0, "centre"))

    clock_pin = pins.get(settings["west_clock_pin"][0])
    if clock_pin:
        top.shapes(layer("clock")).insert(db.DBox(die_box.left - 2.4, clock_pin[1] - 0.9, die_box.left, clock_pin[1] + 0.9))

    # Die outline and legend
    top.shapes(layer("frame")).insert(frame(layout, die_box, 0.5))
    legend_x = die_box.right + 12.0
    y = die_box.top - 4.0
    entries = [(("unit", index), name) for index, (name, _, _) in enumerate(UNITS)]
    entries += [("clock", "clock tree, clk_adp pin"), ("pins", "pin group")]
    entries += [(("macro", group), "%s macro" % label) for group, label in MACRO_LABELS.items() if group in groups]
    for key, name in entries:
        top.shapes(layer(key)).insert(db.DBox(legend_x, y - 1.6, legend_x + 3.2, y + 1.6))
        if key[0] == "macro":
            top.shapes(layer("frame")).insert(frame(layout, db.DBox(legend_x, y - 1.6, legend_x + 3.2, y + 1.6), 0.5))
        top.shapes(layer("text")).insert(text(layout, name, 2.6, legend_x + 5.0, y))
        y -= 6.0

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false")):
        view.set_config(key, value)
    styles = {("unit", index): (colour, 0, 0) for index, (_, colour, _) in enumerate(UNITS)}
    styles.update({("macro", group): (MACRO_TINTS.get(group, 0xe0e0e0), 0, 0) for group in groups})
    styles.update({"clock": (CLOCK_COLOUR, 0, 0), "pins": (PIN_COLOUR, 0, 0),
                   "frame": (0x202020, 0, 0), "text": (TEXT_COLOUR, 0, 0)})
    order = ["macro", "unit", "frame", "clock", "pins", "text"]
    for key in sorted(layers, key=lambda item: order.index(item[0] if isinstance(item, tuple) else item)):
        colour, dither, width = styles[key]
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % layers[key][1]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area = top.dbbox().enlarged(2.0, 2.0)
    height = int(round(options.width * area.height() / area.width()))
    view.zoom_box(area)
    view.save_image(options.out, options.width, height)
    mark_generated(options.out, options.def_file)
    print("picture: %s, %d x %d px" % (options.out, options.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
