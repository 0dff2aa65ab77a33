#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_mix.py    Utilization and SLVT share of a placed layout
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEFAULT_LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeregfile_128x64.lef",
]

# Sections whose content does not enter the figures
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
          "GCELLGRID", "COMPONENTMASKSHIFT"}


class Unparsed(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name, kind = words[1], words[0]
                    entry = {"class": None, "size": None}
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    (masters if kind == "MACRO" else sites)[name] = entry
                    name = None
                elif name and words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and entry["size"] is None:
                    entry["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def statements(lines):
    """Yields (line number, words) for each DEF statement, which ends at ';'
    or, for END lines, at the end of the line."""
    words, first = [], None
    for number, line in lines:
        if line.lstrip().startswith("#"):
            continue
        for word in re.findall(r'"[^"]*"|\S+', line):
            if first is None:
                first = number
            if word.endswith(";") and not word.startswith('"'):
                if word != ";":
                    words.append(word[:-1])
                yield first, words
                words, first = [], None
            else:
                words.append(word)
        if (words[:1] == ["END"] and len(words) == 2) or words == ["PROPERTYDEFINITIONS"]:
            yield first, words
            words, first = [], None
    if words:
        raise Unparsed(f"line {first}: statement without ';' at the end of the file")


def skip(lines, section):
    for number, line in lines:
        if line.split() == ["END", section]:
            return
    raise Unparsed(f"no END {section}")


def component(number, words):
    """Returns (name, master, location) for '- name master + ...', the location
    being (x, y, orientation) or None while unplaced."""
    if len(words) < 3 or words[0] != "-":
        raise Unparsed(f"line {number}: not a component: {' '.join(words[:6])}")
    name, master, rest = words[1], words[2], words[3:]
    location = None
    index = 0
    while index < len(rest):
        if rest[index] != "+" or index + 1 >= len(rest):
            raise Unparsed(f"line {number}: unexpected '{rest[index]}' in component {name}")
        key = rest[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if rest[index:index + 4][0::3] != ["(", ")"] or index + 4 >= len(rest):
                raise Unparsed(f"line {number}: bad location in component {name}")
            location = (int(rest[index + 1]), int(rest[index + 2]), rest[index + 4])
            index += 5
        elif key == "UNPLACED":
            pass
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "ROUTEHALO":
            index += 3
        elif key == "HALO":
            index += 5 if rest[index] == "SOFT" else 4
        elif key == "PROPERTY":
            index += 2
        else:
            raise Unparsed(f"line {number}: unknown keyword + {key} in component {name}")
        if index > len(rest):
            raise Unparsed(f"line {number}: component {name} ends early")
    return name, master, location


def read_def(path):
    units = None
    rows = []
    components = []
    section = None
    declared = 0
    with open(path) as text:
        lines = enumerate(text, 1)
        for number, words in statements(lines):
            head = words[0]
            if section:
                if head == "END" and words[1] == section:
                    if section == "COMPONENTS" and len(components) != declared:
                        raise Unparsed(f"line {number}: {len(components)} components, header says {declared}")
                    section = None
                elif section == "COMPONENTS":
                    components.append(component(number, words))
                continue
            if head in HEADER:
                continue
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif head == "DIEAREA":
                continue
            elif head == "ROW" and len(words) >= 6:
                row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "nx": 1, "ny": 1,
                       "sx": 0, "sy": 0}
                if len(words) > 6:
                    if words[6] != "DO" or words[8] != "BY":
                        raise Unparsed(f"line {number}: bad ROW")
                    row.update(nx=int(words[7]), ny=int(words[9]))
                    if len(words) > 10:
                        if words[10] != "STEP":
                            raise Unparsed(f"line {number}: bad ROW")
                        row.update(sx=int(words[11]), sy=int(words[12]))
                rows.append(row)
            elif head == "COMPONENTS" and len(words) == 2:
                section, declared = head, int(words[1])
            elif head in SKIPPED:
                skip(lines, head)
            elif head == "END" and words[1:] == ["DESIGN"]:
                break
            else:
                raise Unparsed(f"line {number}: unknown statement {' '.join(words[:4])}")
        else:
            raise Unparsed("no END DESIGN")
    if units is None or not rows or not components:
        raise Unparsed("missing UNITS, ROW or COMPONENTS")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of a DEF")
    parser.add_argument("--def", dest="layout", default="build/layout/final.def")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's and the macro's)")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef or DEFAULT_LEFS)
        units, rows, components = read_def(args.layout)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        print(f"FAIL could not read the layout: {error}")
        return 1

    # Core area: a DEF keeps no core box, so it is taken as the rows and the
    # macros together, because rows are left out under a macro band
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            print(f"FAIL site {row['site']} is in no LEF")
            return 1
        width, height = sites[row["site"]]["size"]
        boxes.append((row["x"] / units, row["y"] / units,
                      (row["x"] + (row["nx"] - 1) * row["sx"]) / units + width,
                      (row["y"] + (row["ny"] - 1) * row["sy"]) / units + height))
    for name, master, location in components:
        if location and (masters.get(master, {}).get("class") or "").startswith("BLOCK"):
            width, height = masters[master]["size"]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = location[0] / units, location[1] / units
            boxes.append((x, y, x + width, y + height))
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    core = (right - left) * (top - bottom)

    # Cell areas and flavours
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    count = {"cells": 0, "taps": 0, "macros": 0, "fill": 0, "slvt": 0, "unplaced": 0}
    for name, master, location in components:
        if master not in masters:
            print(f"FAIL component {name}: master {master} is in no LEF")
            return 1
        kind = masters[master]["class"] or ""
        width, height = masters[master]["size"]
        if location is None:
            count["unplaced"] += 1
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE SPACER":
            count["fill"] += 1
            continue
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            group = "taps"
        elif kind.startswith("CORE"):
            group = "cells"
            if master.endswith("_ASAP7_75t_SL"):
                count["slvt"] += 1
        else:
            print(f"FAIL component {name}: class {kind} of {master} not counted")
            return 1
        area[group] += width * height
        count[group] += 1

    failed = count["unplaced"] > 0 or count["cells"] == 0
    utilization = 100.0 * sum(area.values()) / core
    slvt = 100.0 * count["slvt"] / max(count["cells"], 1)
    verdict = "FAIL" if slvt > SLVT_LIMIT_PCT else "PASS"
    failed = failed or verdict == "FAIL"

    print(f"PASS utilization   {utilization:6.2f} %   core {core:.1f} um2, cells {area['cells']:.1f} um2 "
          f"({count['cells']}), taps {area['taps']:.1f} um2 ({count['taps']}), "
          f"macros {area['macros']:.1f} um2 ({count['macros']}), fill cells left out ({count['fill']})")
    print(f"{verdict} SLVT share     {slvt:6.2f} %   limit {SLVT_LIMIT_PCT:.0f} %, "
          f"{count['slvt']} of {count['cells']} standard cells (taps and fill left out)")
    if count["unplaced"]:
        print(f"FAIL unplaced components: {count['unplaced']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
