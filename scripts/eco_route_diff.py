#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_route_diff.py    Nets of an ECO layout whose pins or wiring changed
# ------------------------------------------------------------------------------
"""Sort the nets of an ECO layout against its start layout.

A net is added, has changed pins, or keeps its pins and has changed wiring.
For the last kind it gives the use (signal or clock) and the distance from the
box of its old and new wires to the nearest new cell, so that a neighbour that
the router moved to make room can be told from a change far from the ECO.
This is an analysis for the run record, not a pass or fail check.
"""
import argparse
import bisect
import re
import sys
from collections import Counter


def read_nets(text):
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not found:
        raise ValueError("no NETS section")
    nets = {}
    for statement in found.group(1).split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        start = statement.find("+ ROUTED")
        use = re.search(r"\+ USE (\S+)", statement)
        nets[words[1]] = {
            "pins": frozenset(re.findall(r"\( (\S+) (\S+) \)", members)),
            "wires": " ".join(statement[start:].split()) if start >= 0 else "",
            "use": use.group(1) if use else "SIGNAL",
        }
    return nets


def read_components(text):
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        raise ValueError("no COMPONENTS section")
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
            for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                     found.group(1), re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="start layout (DEF)")
    parser.add_argument("--after", required=True, help="ECO layout (DEF)")
    parser.add_argument("--fill-prefix", default="FILLER", help="masters of filler cells start with this")
    parser.add_argument("--list", help="file for the nets whose wiring alone changed")
    options = parser.parse_args()

    before_text = open(options.before).read()
    after_text = open(options.after).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after_text).group(1))
    before = read_nets(before_text)
    after = read_nets(after_text)
    start_cells = read_components(before_text)
    new_cells = sorted((x, y) for name, (master, x, y) in read_components(after_text).items()
                       if name not in start_cells and not master.startswith(options.fill_prefix))

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    pins = [name for name in after if name in before and after[name]["pins"] != before[name]["pins"]]
    wiring = [name for name in after if name in before and after[name]["pins"] == before[name]["pins"]
              and after[name]["wires"] != before[name]["wires"]]

    def distance(box):
        """Distance in um from a box to the nearest new cell's origin, searched out to 50 um."""
        x0, y0, x1, y1 = box
        best = None
        index = bisect.bisect_left(new_cells, (x0 - 50 * units, -10 ** 12))
        while index < len(new_cells) and new_cells[index][0] <= x1 + 50 * units:
            x, y = new_cells[index]
            dx = max(x0 - x, 0, x - x1)
            dy = max(y0 - y, 0, y - y1)
            gap = max(dx, dy)
            best = gap if best is None else min(best, gap)
            index += 1
        return None if best is None else best / units

    bands = Counter()
    for name in wiring:
        points = [(int(x), int(y)) for x, y in
                  re.findall(r"\( (-?\d+) (-?\d+)", before[name]["wires"] + " " + after[name]["wires"])]
        box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))
        gap = distance(box)
        bands["within 1 um" if gap is not None and gap <= 1 else
              "1 to 10 um" if gap is not None and gap <= 10 else "farther than 10 um"] += 1

    print("nets: start %d, ECO %d" % (len(before), len(after)))
    print("nets: %d added, %d removed, %d with changed pins, %d with changed wiring alone"
          % (len(added), len(removed), len(pins), len(wiring)))
    print("nets: added, changed pins and changed wiring together %d" % (len(added) + len(pins) + len(wiring)))
    print("wiring alone by use: %s" % ", ".join("%s %d" % item for item in sorted(Counter(after[n]["use"] for n in wiring).items())))
    print("wiring alone by the nearest new cell to the wires' box: %s"
          % ", ".join("%s %d" % (band, bands[band]) for band in ("within 1 um", "1 to 10 um", "farther than 10 um")))
    print("wiring alone, clock nets: %s" % (" ".join(n for n in wiring if after[n]["use"] == "CLOCK") or "none"))
    if options.list:
        with open(options.list, "w") as out:
            out.write("# Nets whose pins kept and wiring changed (generated by scripts/eco_route_diff.py)\n")
            out.write("\n".join(wiring) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
