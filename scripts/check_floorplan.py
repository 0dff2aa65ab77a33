#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py    Placed layout against the floorplan and scan targets
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def tcl_list(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Take every top-level 'set NAME VALUE' of a settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    text = open(path).read()
    layout = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "routed_layers": defaultdict(set)}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / units for value in area.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layout["components"][plain(words[1])] = {
            "master": words[2],
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section("PINS"):
        words = statement.split()
        if len(words) < 2:
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "layers": set(), "at": None}
        for key, value in re.findall(r"\+ (NET|USE|DIRECTION) (\S+)", statement):
            pin[key.lower()] = value
        pin["layers"] = set(re.findall(r"\+ LAYER (\S+)", statement))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pin["at"] = (int(place.group(2)) / units, int(place.group(3)) / units)
        layout["pins"][plain(words[1])] = pin

    for statement in section("BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        partial = re.search(r"PARTIAL (\S+)", statement)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            layout["blockages"].append({
                "box": tuple(int(value) / units for value in box),
                "hard": not partial and "SOFT" not in statement,
            })

    for statement in section("NETS"):
        words = statement.split()
        if len(words) < 2:
            continue
        name = plain(words[1])
        # Wire points of a routed net follow the first '+' and look like members
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        layout["nets"][name] = members
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            layout["routed_layers"][layer].add(name)

    layout["scan_chain_cells"] = set()
    for statement in section("SCANCHAINS"):
        layout["scan_chain_cells"].update(plain(word) for word in statement.split())
    return layout


def read_clock_sources(path, scan_pattern):
    """Functional clocks and the port or pin each is created on."""
    text = re.sub(r"\\\n", " ", open(path).read())
    for name in re.findall(r"^source .*?([\w.]+\.sdc)\]?\s*$", text, re.M):
        text += "\n" + re.sub(r"\\\n", " ", open(os.path.join(os.path.dirname(path), name)).read())
    sources = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line).group(1)
        target = re.findall(r"\[get_(ports|pins)\s+\{?([^\]\}]+)\}?\]\s*$", line)
        if fnmatch.fnmatchcase(name, scan_pattern) or not target:
            continue
        kind, objects = target[-1]
        for item in objects.split():
            sources[(kind, item)] = name
    return sources


# ------------------------------------------------------------------------------
# Geometry and results
# ------------------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(layout, masters, settings, report):
    die = tuple(float(value) for value in tcl_list(settings["die_area"]))
    core = tuple(float(value) for value in tcl_list(settings["core_area"]))
    found = layout["die"]
    print("die: %.3f x %.3f um, frozen %.3f x %.3f um"
          % (found[2] - found[0], found[3] - found[1], die[2] - die[0], die[3] - die[1]))
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(found, die)),
                 "die (%.3f %.3f) (%.3f %.3f) is not the frozen (%.3f %.3f) (%.3f %.3f)" % (found + die))

    # Rows span the core from west to east and reach its north edge. The macro
    # stripe at the south has none.
    rows = layout["rows"]
    if report.check(rows, "no rows in the layout"):
        ys = sorted({y for _, y, _ in rows})
        height = min((b - a for a, b in zip(ys, ys[1:])), default=0.27)
        west = min(x0 for x0, _, _ in rows)
        east = max(x1 for _, _, x1 in rows)
        print("rows: %d from x %.3f to %.3f, y %.3f to %.3f" % (len(rows), west, east, ys[0], ys[-1] + height))
        report.check(abs(west - core[0]) < 0.0005 and abs(east - core[2]) < 0.0005,
                     "rows run from x %.3f to %.3f, the core from %.3f to %.3f" % (west, east, core[0], core[2]))
        report.check(abs(ys[-1] + height - core[3]) < 0.0005,
                     "the top row ends at y %.3f, the core at %.3f" % (ys[-1] + height, core[3]))
        report.check(ys[0] >= core[1] - 0.0005, "a row starts at y %.3f, below the core" % ys[0])
        off_grid = [y for y in ys if abs((y - core[1]) / height - round((y - core[1]) / height)) > 1e-3]
        report.check(not off_grid, "%d rows off the row grid of the core, such as y %.3f"
                     % (len(off_grid), off_grid[0] if off_grid else 0.0))

    outside = [name for name, part in layout["components"].items()
               if part["at"] is not None and not contains(core, outline(part, masters))]
    report.check(not outside, "%d instances outside the core, such as %s"
                 % (len(outside), outside[0] if outside else ""))
    return core


def check_utilization(layout, masters, settings, core, report):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"].values():
        kind = masters[component["master"]]["class"]
        if "SPACER" in kind or component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[component["master"]]["size"]
        used += width * height
    limit = float(settings["utilization_limit"])
    utilization = used / core_area
    print("utilization: %.1f%% of a %.3f x %.3f um core" % (100 * utilization, core[2] - core[0], core[3] - core[1]))
    report.check(utilization <= limit,
                 "utilization %.1f%% is above %.0f%%, the netlist has outgrown the frozen core" % (100 * utilization, 100 * limit))


def check_macros(layout, masters, settings, core, report):
    macro = settings["macro_master"]
    channel = float(settings["macro_channel"])
    macros = {name: part for name, part in layout["components"].items() if part["master"] == macro}
    report.check(macros, "no %s in the layout" % macro)
    boxes = {name: outline(part, masters) for name, part in macros.items()}
    cells = [outline(part, masters) for part in layout["components"].values()
             if part["master"] != macro and part["at"] is not None]
    hard = [blockage["box"] for blockage in layout["blockages"] if blockage["hard"]]
    print("macros: %d of %s" % (len(macros), macro))

    for name, part in sorted(macros.items()):
        box = boxes[name]
        report.check(abs(box[1] - core[1]) < 1e-3, "%s is not in the south row (y %.3f)" % (name, box[1]))
        report.check(part["orient"] in ("N", "FN"), "%s is turned %s; only R0 and MY keep its M4 pins" % (name, part["orient"]))

        # R0 has its pins on the west edge, MY on the east edge
        if part["orient"] == "N":
            lane = (box[0] - channel, box[1], box[0], box[3])
        else:
            lane = (box[2], box[1], box[2] + channel, box[3])
        report.check(contains(core, lane), "%s has no %.1f um channel inside the core on its pin edge" % (name, channel))
        report.check(not any(overlap(lane, boxes[other]) for other in boxes if other != name),
                     "another macro lies in the pin channel of %s" % name)
        report.check(any(contains(block, lane) for block in hard),
                     "the pin channel of %s has no placement blockage" % name)
        report.check(not any(overlap(lane, (x0, y, x1, y + 0.27)) for x0, y, x1 in layout["rows"]),
                     "rows run into the pin channel of %s" % name)
        report.check(not any(overlap(lane, cell) for cell in cells),
                     "cells stand in the pin channel of %s" % name)


def check_pins(layout, settings, report):
    sides = {}
    for key, side in (("west_flit_pins", "west"), ("west_control_pins", "west"), ("west_clock_pin", "west"),
                      ("east_flit_pins", "east"), ("north_apb_pins", "north"), ("north_scan_pins", "north"),
                      ("north_trace_pins", "north")):
        for pattern in tcl_list(settings[key]):
            sides[pattern] = side
    layers = {"west": set(tcl_list(settings["pin_layers_side"])),
              "east": set(tcl_list(settings["pin_layers_side"])),
              "north": set(tcl_list(settings["pin_layers_north"]))}
    die = tuple(float(value) for value in tcl_list(settings["die_area"]))
    counts = defaultdict(int)

    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not report.check(pin["at"] is not None, "pin %s is not placed" % name):
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        counts[side] += 1
        report.check(0 <= distance[side] <= 0.1, "pin %s is not on the die edge (%.3f um off the %s edge)"
                     % (name, distance[side], side))
        expected = [wanted for pattern, wanted in sides.items() if fnmatch.fnmatchcase(name, pattern)]
        if not report.check(expected, "pin %s belongs to no edge in the settings" % name):
            continue
        report.check(side == expected[0], "pin %s is on the %s edge, not the %s" % (name, side, expected[0]))
        report.check(pin["layers"] <= layers[expected[0]],
                     "pin %s is on %s, not on %s" % (name, " ".join(sorted(pin["layers"])), " or ".join(sorted(layers[expected[0]]))))
    print("pins: " + ", ".join("%d %s" % (counts[side], side) for side in ("west", "east", "north", "south")))
    report.check(counts["south"] == 0, "%d pins on the south edge" % counts["south"])


def check_scan(layout, masters, settings, sdc, report, spares=()):
    nets = layout["nets"]
    components = layout["components"]
    pin_net = {}
    port_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pin_net[(inst, pin)] = net
    for name, pin in layout["pins"].items():
        if pin["net"]:
            port_net.setdefault(name, plain(pin["net"]))

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    sources = {}
    for (kind, item), clock in read_clock_sources(sdc, settings["scan_clock_pattern"]).items():
        if kind == "ports":
            sources[port_net.get(item)] = clock
        else:
            inst, pin = item.rsplit("/", 1)
            sources[pin_net.get((inst, pin))] = clock
    sources.pop(None, None)

    cache = {}

    def domain(net, depth=0):
        if net in cache:
            return cache[net]
        found = sources.get(net, "")
        source = driver(net)
        if not found and source and source[0] != "PIN" and depth < 64:
            inst = source[0]
            master = components[inst]["master"]
            for pin, way in masters[master]["pins"].items():
                if way != "INPUT" or (master.startswith("ICG") and pin != "CLK"):
                    continue
                found = domain(pin_net.get((inst, pin)), depth + 1)
                if found:
                    break
        cache[net] = found
        return found

    scan_flops = [name for name, part in components.items()
                  if part["master"].startswith("SDFH") and name not in spares]
    plan = tcl_list(settings["scan_chains"])
    planned = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        planned += [clock] * int(count)
    groups = [set(tcl_list(group)) for group in tcl_list(settings["clock_groups"])]

    def group_of(clock):
        return next((index for index, group in enumerate(groups) if clock in group), None)

    def crossing_capture(flop):
        """Any flop of the other clock group in the data cone of the flop."""
        ours = group_of(stitched_domain[flop])
        pending = [pin_net.get((flop, "D"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = driver(net)
            if not source or source[0] == "PIN":
                continue
            inst = source[0]
            if inst in stitched_domain:
                if group_of(stitched_domain[inst]) != ours:
                    return True
                continue
            pins = masters[components[inst]["master"]]["pins"]
            if "CLK" in pins:
                continue
            pending += [pin_net.get((inst, pin)) for pin, way in pins.items() if way == "INPUT"]
        return False

    # Buffers and inverters that repair puts on scan nets are looked through
    def repeater(inst):
        pins = masters[components[inst]["master"]]["pins"]
        ways = [way for pin, way in pins.items() if pin not in ("VDD", "VSS")]
        return ways.count("INPUT") == 1 and ways.count("OUTPUT") == 1

    def loads(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append((inst, pin))
            elif direction(inst, pin) != "INPUT":
                continue
            elif repeater(inst) and depth < 32:
                output = [other for other, way in masters[components[inst]["master"]]["pins"].items() if way == "OUTPUT"]
                found += loads(pin_net.get((inst, output[0])), depth + 1)
            else:
                found.append((inst, pin))
        return found

    def origin(net):
        for _ in range(32):
            source = driver(net) if net else None
            if not source or source[0] == "PIN" or not repeater(source[0]):
                return source
            inputs = [pin for pin, way in masters[components[source[0]]["master"]]["pins"].items() if way == "INPUT"]
            net = pin_net.get((source[0], inputs[0]))
        return None

    chained = set()
    stitched_domain = {flop: domain(pin_net.get((flop, "CLK"))) for flop in scan_flops}
    chains = []
    index = 0
    while "%s[%d]" % (settings["scan_in_port"], index) in layout["pins"]:
        net = port_net.get("%s[%d]" % (settings["scan_in_port"], index))
        end = ("PIN", "%s[%d]" % (settings["scan_out_port"], index))
        chain = []
        complete = False
        while net is not None:
            reached = loads(net)
            following = [inst for inst, pin in reached if pin == "SI" and inst in stitched_domain]
            if end in reached and not following:
                complete = bool(chain)
                break
            if len(following) != 1 or following[0] in chained:
                break
            chain.append(following[0])
            chained.add(following[0])
            net = pin_net.get((following[0], "QN"))
        chains.append(chain)
        clocks = sorted({stitched_domain[flop] for flop in chain})
        print("scan: chain %d, %d flops on %s" % (index, len(chain), " ".join(clocks) or "none"))
        if report.check(complete, "chain %d does not run from %s[%d] to %s[%d]"
                        % (index, settings["scan_in_port"], index, settings["scan_out_port"], index)):
            report.check(len(clocks) == 1, "chain %d mixes clocks %s" % (index, " ".join(clocks)))
            wanted = planned[index] if index < len(planned) else None
            report.check(clocks == [wanted], "chain %d is on %s, the plan puts it on %s" % (index, " ".join(clocks), wanted))
            report.check(not crossing_capture(chain[-1]), "chain %d ends on %s, the first stage of a crossing" % (index, chain[-1]))
        index += 1

    report.check(len(chains) == len(planned), "%d chains, the plan has %d" % (len(chains), len(planned)))
    loose = [flop for flop in scan_flops if flop not in chained]
    report.check(not loose, "%d scan flops in no chain, such as %s" % (len(loose), loose[0] if loose else ""))
    enable = ("PIN", settings["scan_enable_port"])
    unenabled = [flop for flop in scan_flops if origin(pin_net.get((flop, "SE"))) != enable]
    report.check(not unenabled, "%d scan flops without %s on SE, such as %s"
                 % (len(unenabled), settings["scan_enable_port"], unenabled[0] if unenabled else ""))


def check_layers(layout, settings, report):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    top = settings["max_routing_layer"]
    limit = order.index("M7")
    report.check(top in order and order.index(top) <= limit, "signal routing reaches %s in the settings" % top)
    for layer in order[limit + 1:]:
        report.check(not layout["routed_layers"].get(layer), "signal wires on %s" % layer)
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        report.check(all(layer in order[:limit + 1] for layer in pin["layers"]), "pin %s lies above M7" % name)


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def read_spare_plan(path):
    """Kind, master and count of each cell of a group, from the ECO fragment."""
    words = tcl_list(read_settings(path)["spare_kinds"])
    return [(kind, master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])]


USED_LABEL = ".. _release-1-3-spares:"
TABLE_BORDER = re.compile(r"^=+( +=+)*\s*$")
TITLE_RULE = re.compile(r"^([-=~^\"'`#*+:.])\1+\s*$")


# The table's first column names a used spare. A column headed Tied may name
# inputs of a used gate that stay on the tie net on purpose, such as B1 and B2
# of an AO22 used as an AND2. A used flop keeps no input tied.
def read_used_spares(path):
    """Used spares and the inputs that each keeps tied, from the table after the label."""
    lines = open(path).read().splitlines()
    labels = [number for number, line in enumerate(lines) if line.strip() == USED_LABEL]
    if len(labels) != 1:
        raise ValueError("%d labels %s, one wanted" % (len(labels), USED_LABEL))

    # Only blank lines and a paragraph may stand between the label and the table
    start = labels[0] + 1
    blank = True
    while start < len(lines) and not (blank and TABLE_BORDER.match(lines[start])):
        if lines[start].startswith(".. ") or TITLE_RULE.match(lines[start]):
            raise ValueError("no table directly follows %s (line %d)" % (USED_LABEL, start + 1))
        blank = not lines[start].strip()
        start += 1
    if start == len(lines):
        raise ValueError("no table follows %s" % USED_LABEL)
    columns = [match.start() for match in re.finditer(r"=+", lines[start])]

    def block(first):
        end = first
        while end < len(lines) and not TABLE_BORDER.match(lines[end]):
            end += 1
        if end == len(lines):
            raise ValueError("the table after %s has no closing border" % USED_LABEL)
        return lines[first:end], end

    # A table with a header has three borders, one without has two
    header, middle = block(start + 1)
    if middle + 1 < len(lines) and lines[middle + 1].strip():
        body, _ = block(middle + 1)
    else:
        header, body = [], header

    def cells(line):
        bounds = columns[1:] + [len(line)]
        return [line[left:right].strip() for left, right in zip(columns, bounds)]

    titles = [" ".join(words).strip().lower() for words in zip(*[cells(line) for line in header])]
    rows = []
    for line in body:
        if not line.strip() or re.match(r"^[- ]+$", line):
            continue
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
        else:
            raise ValueError("the first row of the table after %s has no instance" % USED_LABEL)
    if not rows:
        raise ValueError("the table after %s lists no spare" % USED_LABEL)

    tied = titles.index("tied") if "tied" in titles else None
    used = {}
    for row in rows:
        name = row[0].strip("`")
        if name in used:
            raise ValueError("%s is listed twice" % name)
        used[name] = set(row[tied].replace(",", " ").replace("`", "").split()) if tied is not None else set()
    return used


def check_used_list(used, spares, masters, components):
    """Reasons why the list of used spares does not fit the layout."""
    problems = []
    for name, tied in sorted(used.items()):
        if name not in spares:
            problems.append("the list names %s, which is no spare of the layout" % name)
            continue
        master = masters[components[name]["master"]]
        inputs = {pin for pin, way in master["pins"].items() if way == "INPUT"}
        if master["class"].startswith("CORE TIE"):
            problems.append("the list names %s, a tie cell" % name)
        elif tied and "CLK" in inputs:
            problems.append("the list keeps %s of the flop %s tied" % (" ".join(sorted(tied)), name))
        elif not tied <= inputs:
            problems.append("the list keeps %s of %s tied, which has no such input"
                            % (" ".join(sorted(tied - inputs)), name))
        elif tied and tied == inputs:
            problems.append("the list keeps every input of %s tied" % name)
    return problems


def farthest_from(points, cells):
    """The cell farthest from its nearest point, and that distance."""
    worst, worst_cell = -1.0, None
    last = points[0]
    for name, x, y in cells:
        # A cell within the worst distance of the last nearest point cannot be the farthest
        if (x - last[0]) ** 2 + (y - last[1]) ** 2 <= worst:
            continue
        last = min(points, key=lambda point: (x - point[0]) ** 2 + (y - point[1]) ** 2)
        distance = (x - last[0]) ** 2 + (y - last[1]) ** 2
        if distance > worst:
            worst, worst_cell = distance, (name, x, y)
    return worst_cell, math.sqrt(worst)


def check_spares(layout, masters, plan, bound, spares, report, used=None):
    components = layout["components"]
    if not report.check(spares, "no spare cells in the layout"):
        return
    pin_net = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def pins(name, way):
        return [pin for pin, direction in masters[components[name]["master"]]["pins"].items() if direction == way]

    def loads(net, source):
        return [(inst, pin) for inst, pin in layout["nets"].get(net, []) if (inst, pin) != source and (
            layout["pins"].get(pin, {}).get("direction") == "OUTPUT" if inst == "PIN" else
            masters[components[inst]["master"]]["pins"].get(pin) == "INPUT")]

    listed = used or {}

    logic = {name: outline(part, masters) for name, part in components.items()
             if part["at"] is not None and name not in spares and masters[part["master"]]["class"].startswith("CORE")
             and masters[part["master"]]["class"] not in ("CORE SPACER", "CORE WELLTAP")}

    # Counts by kind
    wanted = {kind: (master, count) for kind, master, count in plan}
    groups = defaultdict(list)
    by_kind = defaultdict(int)
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not report.check(match and match.group(2) in wanted, "%s is no spare_<group>_<kind> of the plan" % name):
            continue
        kind = match.group(2)
        groups[match.group(1)].append((name, kind))
        by_kind[kind] += 1
        report.check(components[name]["master"] == wanted[kind][0],
                     "%s is a %s, the plan has %s" % (name, components[name]["master"], wanted[kind][0]))
        report.check(components[name]["at"] is not None, "%s is not placed" % name)
    print("spares: %d groups, %d cells, %.2f%% of %d standard cells"
          % (len(groups), len(spares), 100.0 * len(spares) / max(1, len(logic)), len(logic)))
    for kind, master, _ in plan:
        print("spares: %-6s %-22s %4d" % (kind, master, by_kind[kind]))

    # Counts, tie-off and open outputs by group
    centres = {}
    for group, members in sorted(groups.items()):
        kinds = defaultdict(int)
        for _, kind in members:
            kinds[kind] += 1
        short = ["%d %s of %d" % (kinds[kind], kind, count) for kind, _, count in plan if kinds[kind] != count]
        report.check(not short, "group %s holds %s" % (group, ", ".join(short)))

        placed = [outline(components[name], masters) for name, _ in members if components[name]["at"] is not None]
        if placed:
            centres[group] = (sum(box[0] + box[2] for box in placed) / (2 * len(placed)),
                              sum(box[1] + box[3] for box in placed) / (2 * len(placed)))

        ties = [name for name, _ in members if masters[components[name]["master"]]["class"] == "CORE TIELOW"]
        tie_pin = (ties[0], pins(ties[0], "OUTPUT")[0]) if len(ties) == 1 else None
        tie_net = pin_net.get(tie_pin)
        print("spares: %s %2d cells at (%7.2f, %7.2f) um, tie net %s"
              % (group, len(members), *centres.get(group, (float("nan"),) * 2), tie_net or "none"))
        if not report.check(tie_net, "group %s has no tie cell that drives a net" % group):
            continue

        inputs = {(name, pin) for name, _ in members for pin in pins(name, "INPUT")}
        for name, pin in sorted(inputs):
            net = pin_net.get((name, pin))
            if name in listed and pin not in listed[name]:
                report.check(net and net != tie_net, "%s %s is on %s, though the list has %s in use"
                             % (name, pin, net or "no net", name))
                continue
            if name in listed:
                report.check(net == tie_net, "%s %s is on %s, though the list keeps it on the tie net %s"
                             % (name, pin, net or "no net", tie_net))
                continue
            report.check(net == tie_net, "%s %s is on %s, not on the tie net %s of group %s"
                         % (name, pin, net or "no net", tie_net, group))
            if pin in ("SI", "SE") and net and net != tie_net:
                report.check(all(inst in spares for inst, _ in layout["nets"][net]),
                             "%s %s is on %s, which reaches the scan chains" % (name, pin, net))
        strangers = [member for member in layout["nets"][tie_net] if member not in inputs and member != tie_pin]
        report.check(not strangers, "the tie net %s of group %s also reaches %s"
                     % (tie_net, group, " ".join("%s %s" % member for member in strangers[:3])))
        for name, _ in members:
            for pin in pins(name, "OUTPUT"):
                if name in listed:
                    report.check(loads(pin_net.get((name, pin)), (name, pin)),
                                 "%s %s drives no load, though the list has %s in use" % (name, pin, name))
                    continue
                report.check((name, pin) == tie_pin or (name, pin) not in pin_net,
                             "%s %s drives %s" % (name, pin, pin_net.get((name, pin))))

    chained = sorted(layout["scan_chain_cells"] & (set(spares) - set(listed)))
    report.check(not chained, "%d spares in the scan chains of the DEF, such as %s"
                 % (len(chained), chained[0] if chained else ""))

    # Reach of the groups, in straight lines. In Manhattan distance a group lost
    # from the middle of the grid leaves no cell farther than the corners of a
    # full grid cell do, so the bound could not see it.
    if not report.check(centres, "no spare group is placed"):
        return
    worst, worst_cell = -1.0, ("none", 0.0, 0.0)
    points = list(centres.values())
    for name, box in logic.items():
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = math.sqrt(min((x - px) ** 2 + (y - py) ** 2 for px, py in points))
        if distance > worst:
            worst, worst_cell = distance, (name, x, y)
    print("spares: farthest cell %s at (%.2f, %.2f) um is %.2f um from a group, bound %.2f um"
          % (worst_cell + (worst, bound)))
    report.check(worst <= bound, "%s lies %.2f um from the nearest spare group, above the bound of %.2f um"
                 % (worst_cell[0], worst, bound))
    if used is None:
        return

    # Free spares by kind, as figures without a bound
    cells = sorted((((box[1] + box[3]) / 2, (box[0] + box[2]) / 2, name) for name, box in logic.items()))
    cells = [(name, x, y) for y, x, name in cells]
    kinds = [(kind, master) for kind, master, _ in plan if not masters[master]["class"].startswith("CORE TIE")]
    total = sum(by_kind[kind] for kind, _ in kinds)
    print("spares: %d of %d in use as listed, %d free, tie cells aside" % (len(used), total, total - len(used)))
    for kind, master in kinds:
        free = [outline(components[name], masters) for name, member_kind in sum(groups.values(), [])
                if member_kind == kind and name not in used and components[name]["at"] is not None]
        if not free:
            print("spares: left %-6s %4d of %4d" % (kind, 0, by_kind[kind]))
            continue
        points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in free]
        (name, x, y), distance = farthest_from(points, cells)
        print("spares: left %-6s %4d of %4d, farthest cell %s at (%.2f, %.2f) um is %.2f um from a free one"
              % (kind, len(free), by_kind[kind], name, x, y, distance))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

REQUIRED_SETTINGS = ("vt_tags", "macro_master", "die_area", "core_area", "utilization_limit", "macro_channel",
                     "pin_layers_side", "pin_layers_north", "west_flit_pins", "west_control_pins",
                     "west_clock_pin", "east_flit_pins", "north_apb_pins", "north_scan_pins",
                     "north_trace_pins", "scan_chains", "scan_enable_port", "scan_in_port", "scan_out_port",
                     "scan_clock_pattern", "clock_groups", "max_routing_layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sdc", default="constraints/flow.sdc")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--spares-bound-um", type=float,
                        help="check the spare groups, with this bound on the distance from a cell to its nearest group")
    parser.add_argument("--spares-plan", default="flow/eco_spares.tcl")
    parser.add_argument("--spares-used", metavar="RST",
                        help="the spares listed in the table after the label %s of this file are in use "
                        "(a Tied column names inputs kept on the tie net), the others stay tied" % USED_LABEL)
    options = parser.parse_args()

    if options.spares_used and options.spares_bound_um is None:
        print("FAIL --spares-used needs --spares-bound-um")
        return 1
    used = None
    if options.spares_used:
        try:
            used = read_used_spares(options.spares_used)
        except (OSError, ValueError) as error:
            print("FAIL no list of used spares in %s: %s" % (options.spares_used, error))
            return 1

    settings = read_settings(options.settings)
    missing = [name for name in REQUIRED_SETTINGS if name not in settings]
    if missing:
        print("FAIL settings lack %s" % " ".join(missing))
        return 1
    lefs = [os.path.join(options.platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
            for tag in tcl_list(settings["vt_tags"])]
    lefs.append(os.path.join(options.platform, "lef/%s.lef" % settings["macro_master"]))
    masters = read_lef(lefs)
    layout = read_def(options.def_file)

    report = Report()
    unknown = sorted({part["master"] for part in layout["components"].values() if part["master"] not in masters})
    if unknown:
        print("FAIL masters in no LEF: %s" % " ".join(unknown[:5]))
        return 1
    spares = set()
    if options.spares_bound_um is not None:
        try:
            plan = read_spare_plan(options.spares_plan)
        except (OSError, KeyError, ValueError) as error:
            print("FAIL no spare plan in %s: %s" % (options.spares_plan, error))
            return 1
        spares = {name for name in layout["components"] if name.startswith("spare_")}
    if used is not None:
        problems = check_used_list(used, spares, masters, layout["components"])
        for problem in problems:
            print("FAIL " + problem)
        if problems:
            return 1
    core = check_outline(layout, masters, settings, report)
    check_utilization(layout, masters, settings, core, report)
    check_macros(layout, masters, settings, core, report)
    check_pins(layout, settings, report)
    check_scan(layout, masters, settings, options.sdc, report, spares - set(used or ()))
    check_layers(layout, settings, report)
    if options.spares_bound_um is not None:
        check_spares(layout, masters, plan, options.spares_bound_um, spares, report, used)

    for failure in report.failures:
        print("FAIL " + failure)
    print("check_floorplan: %s, %d checks passed, %d failed"
          % ("FAIL" if report.failures else "PASS", report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
