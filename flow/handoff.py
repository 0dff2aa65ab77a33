#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff.py    Hand-off LEF and Liberty against netlist and floorplan
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

SIDES = ("west", "east", "north", "south")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Every top-level 'set NAME VALUE' of the layout settings, braces removed."""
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
            settings[match.group(1)] = text[start + 1:end].split()
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].split()
    return settings


def read_ports(path, top):
    """Bit names and directions of the top module's ports."""
    text = open(path).read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        raise SystemExit("FAIL netlist: no module %s in %s" % (top, path))
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(1), re.M):
        bits = [""]
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = ["[%d]" % bit for bit in range(min(high, low), max(high, low) + 1)]
        for name in names.split(","):
            for bit in bits:
                ports[name.strip() + bit] = direction
    return ports


def read_lef(path, macro):
    """Size, pins and obstruction layers of one macro of a LEF file."""
    block = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            block["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            block["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                block["obstructions"].setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if block["size"] is None:
        raise SystemExit("FAIL lef: no macro %s in %s" % (macro, path))
    return block


def liberty_groups(path):
    """Tree of a Liberty file: groups as (kind, arguments, attributes, children)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    return root


def read_liberty(path, cell):
    """Pins of one cell with their direction and timing arcs."""
    root = liberty_groups(path)
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell" and group[1] == [cell]]
    if not cells:
        raise SystemExit("FAIL liberty: no cell %s in %s" % (cell, path))
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = []
                for timing in (item for item in child[3] if item[0] == "timing"):
                    # First entry of each delay table: least input slew and load
                    delays = [float(table[2]["values"][0][0].split(",")[0]) for table in timing[3]
                              if table[0] in ("cell_rise", "cell_fall") and table[2].get("values")]
                    arcs.append({"type": timing[2].get("timing_type", "combinational"),
                                 "related": timing[2].get("related_pin", ""), "delays": delays})
                pins[child[1][0]] = {"direction": child[2].get("direction"), "arcs": arcs}
            walk(child)

    walk(cells[0])
    return pins


# ------------------------------------------------------------------------------
# Floorplan sides
# ------------------------------------------------------------------------------

def side_patterns(settings):
    """Port patterns by side, from every west_, east_, north_ and south_ pin setting."""
    patterns = []
    for name, value in settings.items():
        side = name.split("_")[0]
        if side in SIDES and re.search(r"_pins?$", name):
            patterns += [(pattern, side) for pattern in value]
    return patterns


def floorplan_side(port, patterns):
    sides = {side for pattern, side in patterns if fnmatch.fnmatchcase(port, pattern)}
    return sides.pop() if len(sides) == 1 else None


def pin_side(box, size):
    width, height = size
    touches = [box[0] <= 1e-6, box[2] >= width - 1e-6, box[3] >= height - 1e-6, box[1] <= 1e-6]
    return [side for side, touching in zip(SIDES, touches) if touching]


def flit_ports(ports, settings):
    patterns = settings["west_flit_pins"] + settings["east_flit_pins"]
    return sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, label, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append("%s: %s" % (label, message))
        return condition


def check_lef(block, ports, settings, report):
    patterns = side_patterns(settings)
    side_layers = settings["pin_layers_side"]
    layers = {"west": side_layers, "east": side_layers, "north": settings["pin_layers_north"]}
    routing = ["M%d" % level for level in range(1, 10)]
    signal_layers = routing[:routing.index(settings["max_routing_layer"][0]) + 1]
    signals = {name: pin for name, pin in block["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    counts = dict.fromkeys(SIDES, 0)

    for port, direction in sorted(ports.items()):
        pin = signals.get(port)
        if not report.check(pin is not None, "lef pins", "%s has no pin" % port):
            continue
        report.check(pin["direction"] == direction, "lef pins",
                     "%s is %s, the netlist has %s" % (port, pin["direction"], direction))
        expected = floorplan_side(port, patterns)
        if not report.check(expected is not None, "lef sides", "%s has no single side in the floorplan" % port):
            continue
        found = {side for layer, box in pin["shapes"] for side in pin_side(box, block["size"])}
        if report.check(found == {expected}, "lef sides",
                        "%s lies on %s, the floorplan puts it %s" % (port, " and ".join(sorted(found)) or "no edge", expected)):
            counts[expected] += 1
        used = {layer for layer, box in pin["shapes"]}
        report.check(used <= set(layers.get(expected, [])), "lef layers",
                     "%s is on %s, the %s edge takes %s" % (port, " ".join(sorted(used)), expected,
                                                              " ".join(layers.get(expected, []))))

    for name in sorted(set(signals) - set(ports)):
        report.check(False, "lef pins", "%s is not a port of the netlist" % name)

    for net in ("VDD", "VSS"):
        pin = supplies.get(net)
        if report.check(pin is not None and pin["shapes"], "lef supply", "%s has no supply pin" % net):
            used = {layer for layer, box in pin["shapes"]}
            report.check(not used & set(signal_layers), "lef supply",
                         "%s has shapes on the signal layers %s" % (net, " ".join(sorted(used & set(signal_layers)))))

    whole = (0.0, 0.0) + block["size"]
    for layer in signal_layers:
        boxes = block["obstructions"].get(layer, [])
        covered = any(box[0] <= 1e-6 and box[1] <= 1e-6 and box[2] >= whole[2] - 1e-6 and box[3] >= whole[3] - 1e-6
                      for box in boxes)
        report.check(covered, "lef obstructions", "%s is not blocked over the whole block" % layer)

    print("lef: %.3f x %.3f um, %d signal pins (west %d, east %d, north %d, south %d), supply %s"
          % (block["size"] + (len(signals),) + tuple(counts[side] for side in SIDES)
             + (" ".join("%s on %s" % (net, " ".join(sorted({layer for layer, box in pin["shapes"]})))
                         for net, pin in sorted(supplies.items())),)))


def check_liberty(label, pins, ports, flits, clock, report):
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if report.check(pin is not None, label, "%s has no pin" % port):
            report.check(pin["direction"] == direction, label,
                         "%s is %s, the netlist has %s" % (port, pin["direction"], direction))
    for name in sorted(set(pins) - set(ports)):
        report.check(False, label, "%s is not a port of the netlist" % name)

    for port in flits:
        if port not in pins:
            continue
        kinds = {arc["type"] for arc in pins[port]["arcs"] if arc["related"] == clock}
        if ports[port] == "input":
            for kind in ("setup_rising", "hold_rising"):
                report.check(kind in kinds, label, "%s has no %s arc from %s" % (port, kind, clock))
        else:
            report.check("rising_edge" in kinds, label, "%s has no clock-to-output arc from %s" % (port, clock))


def clock_to_output(pins, outputs, clock):
    """Clock-to-output of each output at least slew and load, the later of rise and fall."""
    delays = {}
    for port in outputs:
        values = [value for arc in pins.get(port, {"arcs": []})["arcs"]
                  if arc["type"] == "rising_edge" and arc["related"] == clock for value in arc["delays"]]
        if values:
            delays[port] = max(values)
    return delays


def check_corners(slow, fast, outputs, clock, report):
    slow_delays = clock_to_output(slow, outputs, clock)
    fast_delays = clock_to_output(fast, outputs, clock)
    for port in outputs:
        if port in slow_delays and port in fast_delays:
            report.check(slow_delays[port] > fast_delays[port], "liberty corners",
                         "%s clock-to-output is %.1f ps slow and %.1f ps fast"
                         % (port, slow_delays[port], fast_delays[port]))
    for corner, delays in (("slow", slow_delays), ("fast", fast_delays)):
        if delays:
            print("liberty %s: clock-to-output at %d flit outputs %.1f to %.1f ps"
                  % (corner, len(delays), min(delays.values()), max(delays.values())))


# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

def liberty_tokens(path):
    """Tokens of a Liberty file without comments, each with the pin and timing
    type that it stands in."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    place = ["library", ""]
    for index, token in enumerate(tokens):
        if index >= 2 and tokens[index - 1] == "(" and tokens[index - 2] == "pin":
            place = [token.strip('"'), ""]
        elif index >= 2 and tokens[index - 1] == ":" and tokens[index - 2] == "timing_type":
            place[1] = token
        yield token, " ".join(place).strip()


def numbers(token):
    try:
        return [float(value) for value in token.strip('"').replace(",", " ").split()]
    except ValueError:
        return None


def check_grades(label, path, written_at, other_path, other_grade, tolerance, report):
    """The view written at another grade must hold the same groups and the
    same numbers within the tolerance."""
    largest = (0.0, "")
    count = 0
    ours = liberty_tokens(path)
    theirs = liberty_tokens(other_path)
    while True:
        mine = next(ours, None)
        other = next(theirs, None)
        if mine is None or other is None:
            report.check(mine is None and other is None, "liberty grades",
                         "%s at %s ends before that at %s" % (label, other_grade if other is None else written_at,
                                                               written_at if other is None else other_grade))
            break
        if mine[0] == other[0]:
            continue
        values, other_values = numbers(mine[0]), numbers(other[0])
        if values is None or other_values is None or len(values) != len(other_values):
            report.check(False, "liberty grades", "%s at %s holds %s at %s, at %s %s"
                         % (label, other_grade, other[0], other[1], written_at, mine[0]))
            break
        count += len(values)
        difference = max(abs(a - b) for a, b in zip(values, other_values))
        if difference > largest[0]:
            largest = (difference, mine[1])
    if report.check(largest[0] <= tolerance, "liberty grades",
                    "%s at %s differs from %s by %g at %s" % (label, other_grade, written_at, largest[0], largest[1])):
        print("liberty grades: %s at %s agrees with %s within %g, %d numbers differ, the largest by %g%s"
              % (label, other_grade, written_at, tolerance, count, largest[0],
                 " (%s)" % largest[1] if largest[1] else ""))


def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF and Liberty against netlist and floorplan")
    parser.add_argument("--top", default="flit_tracer")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty of the fast corner")
    parser.add_argument("--clock", default="clk_adp", help="clock of the flit ports")
    parser.add_argument("--written-at", help="speed grade of the SDC that the Liberty views were written from")
    parser.add_argument("--other-grade", nargs=3, action="append", default=[], metavar=("GRADE", "SLOW", "FAST"),
                        help="the same views written at another grade, which must agree with them")
    parser.add_argument("--grade-tolerance", type=float, default=0.01, help="largest difference in ps or fF")
    options = parser.parse_args()
    if options.other_grade and not options.written_at:
        parser.error("--other-grade needs --written-at")

    settings = read_settings(options.settings)
    ports = read_ports(options.netlist, options.top)
    flits = flit_ports(ports, settings)
    outputs = [port for port in flits if ports[port] == "output"]
    print("netlist: %d port bits, %d of them flit ports" % (len(ports), len(flits)))

    report = Report()
    report.check(flits, "netlist", "no flit port in the netlist")
    check_lef(read_lef(options.lef, options.top), ports, settings, report)
    slow = read_liberty(options.slow, options.top)
    fast = read_liberty(options.fast, options.top)
    check_liberty("liberty slow", slow, ports, flits, options.clock, report)
    check_liberty("liberty fast", fast, ports, flits, options.clock, report)
    check_corners(slow, fast, outputs, options.clock, report)
    for grade, other_slow, other_fast in options.other_grade:
        for label, path, other_path in (("slow", options.slow, other_slow), ("fast", options.fast, other_fast)):
            check_grades(label, path, options.written_at, other_path, grade, options.grade_tolerance, report)

    for failure in report.failures[:40]:
        print("FAIL " + failure)
    if len(report.failures) > 40:
        print("FAIL and %d more" % (len(report.failures) - 40))
    print("handoff: %s, %d checks passed, %d failed"
          % ("FAIL" if report.failures else "PASS", report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
