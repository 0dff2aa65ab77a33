#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_eco_fill.py    Filler cells of an ECO layout against its start layout
# ------------------------------------------------------------------------------
"""Fill accounting of an ECO on a routed, filled layout.

The sign-off command's frozen check leaves filler cells out of its comparison,
and an except entry for them matches nothing. This check stands in for the
list of filler cells that the ECO removed. It compares the row sites covered by
fill before and after the ECO:

- every site that held fill before holds fill or a new cell after;
- no site holds fill after that held none before;
- no new cell stands on a site that held a start cell (not fill) before;
- fill and new cells do not overlap.

It writes the filler cells of the start layout that new cells replaced, one a
line, and their count and area by the new cells' kinds.
"""
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, read_settings, tcl_list  # noqa: E402


def footprints(layout, masters, names):
    """Row intervals, in nanometres, of the named components: {y: [(x0, x1, name)]}."""
    rows = defaultdict(list)
    row_height = None
    heights = sorted({round(row[1] * 1000) for row in layout["rows"]})
    if len(heights) > 1:
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
    for name in names:
        part = layout["components"][name]
        if part["at"] is None:
            raise ValueError("%s is not placed" % name)
        width, height = masters[part["master"]]["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = round(part["at"][0] * 1000)
        y0 = round(part["at"][1] * 1000)
        x1 = x0 + round(width * 1000)
        spans = max(1, round(height * 1000 / row_height)) if row_height else 1
        for index in range(spans):
            rows[y0 + index * (row_height or 0)].append((x0, x1, name))
    return rows


def merged(intervals):
    """Union of [x0, x1) intervals as a sorted list of disjoint pairs."""
    result = []
    for x0, x1 in sorted((a, b) for a, b, *_ in intervals):
        if result and x0 <= result[-1][1]:
            result[-1][1] = max(result[-1][1], x1)
        else:
            result.append([x0, x1])
    return result


def length(intervals):
    return sum(x1 - x0 for x0, x1 in intervals)


def subtract(first, second):
    """Parts of the disjoint sorted intervals 'first' that 'second' does not cover."""
    result = []
    index = 0
    for x0, x1 in first:
        start = x0
        while index < len(second) and second[index][1] <= start:
            index += 1
        probe = index
        while probe < len(second) and second[probe][0] < x1:
            if second[probe][0] > start:
                result.append([start, second[probe][0]])
            start = max(start, second[probe][1])
            probe += 1
        if start < x1:
            result.append([start, x1])
    return result


def overlaps(intervals):
    """Pairs of intervals in one row that overlap."""
    found = []
    ordered = sorted(intervals)
    reach = None
    for interval in ordered:
        if reach and interval[0] < reach[1]:
            found.append((reach[2], interval[2]))
        if reach is None or interval[1] > reach[1]:
            reach = interval
    return found


def kind(name):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("eco_hold"):
        return "hold"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="start layout (DEF)")
    parser.add_argument("--after", required=True, help="ECO layout (DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--report", help="file for the filler cells that new cells replaced")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    for key in ("vt_tags", "macro_master", "fill_cells"):
        if key not in settings:
            print("FAIL fill: the settings lack %s" % key)
            return 1
    fill_masters = set(tcl_list(settings["fill_cells"]))
    lefs = [os.path.join(options.platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
            for tag in tcl_list(settings["vt_tags"])]
    lefs.append(os.path.join(options.platform, "lef/%s.lef" % settings["macro_master"]))
    masters = read_lef(lefs)
    before = read_def(options.before)
    after = read_def(options.after)
    for label, layout in (("start", before), ("ECO", after)):
        unknown = sorted({part["master"] for part in layout["components"].values() if part["master"] not in masters})
        if unknown:
            print("FAIL fill: masters of the %s layout in no LEF: %s" % (label, " ".join(unknown[:5])))
            return 1

    def fill_of(layout):
        return [name for name, part in layout["components"].items() if part["master"] in fill_masters]

    fill_before = fill_of(before)
    fill_after = fill_of(after)
    start_cells = [name for name, part in before["components"].items() if part["master"] not in fill_masters]
    new_cells = [name for name, part in after["components"].items()
                 if part["master"] not in fill_masters and name not in before["components"]]
    if not fill_before:
        print("FAIL fill: the start layout holds no filler cell")
        return 1

    rows_fill_before = footprints(before, masters, fill_before)
    rows_fill_after = footprints(after, masters, fill_after)
    rows_start = footprints(before, masters, start_cells)
    rows_new = footprints(after, masters, new_cells)

    failures = []
    lost = gained = on_start = 0
    overlap_pairs = []
    for y in sorted(set(rows_fill_before) | set(rows_fill_after) | set(rows_new)):
        old_fill = merged(rows_fill_before.get(y, []))
        new_fill = merged(rows_fill_after.get(y, []))
        new = merged(rows_new.get(y, []))
        start = merged(rows_start.get(y, []))
        covered_after = merged([tuple(i) for i in new_fill] + [tuple(i) for i in new])
        gap = subtract(old_fill, covered_after)
        extra = subtract(new_fill, old_fill)
        lost += length(gap)
        gained += length(extra)
        on_start += length(subtract(new, subtract(new, start)))
        for interval in gap[:3]:
            failures.append("fill removed with no new cell in its place at x %.3f to %.3f, y %.3f um"
                            % (interval[0] / 1000, interval[1] / 1000, y / 1000))
        for interval in extra[:3]:
            failures.append("fill at x %.3f to %.3f, y %.3f um on sites that held no fill in the start layout"
                            % (interval[0] / 1000, interval[1] / 1000, y / 1000))
        overlap_pairs += overlaps(rows_fill_after.get(y, []) + rows_new.get(y, []))

    if on_start:
        failures.append("new cells stand on %.3f um of row that held start cells" % (on_start / 1000))
    for first, second in overlap_pairs[:5]:
        failures.append("%s overlaps %s in the ECO layout" % (first, second))
    if len(overlap_pairs) > 5:
        failures.append("%d overlapping pairs in all" % len(overlap_pairs))

    # Filler cells of the start layout under each new cell
    replaced = {}
    for y, cells in rows_new.items():
        fills = sorted(rows_fill_before.get(y, []))
        for x0, x1, name in cells:
            for f0, f1, fill in fills:
                if f0 < x1 and x0 < f1:
                    replaced.setdefault(fill, set()).add(kind(name))
    by_kind = defaultdict(lambda: [0, 0.0])
    for fill, kinds in replaced.items():
        width, height = masters[before["components"][fill]["master"]]["size"]
        label = "/".join(sorted(kinds))
        by_kind[label][0] += 1
        by_kind[label][1] += width * height
    if options.report:
        with open(options.report, "w") as out:
            out.write("# Filler cells of the start layout that new cells replaced (generated by scripts/check_eco_fill.py)\n")
            out.write("# fill_cell master new_cell_kinds\n")
            for fill in sorted(replaced):
                out.write("%s %s %s\n" % (fill, before["components"][fill]["master"], "/".join(sorted(replaced[fill]))))

    print("fill: start layout %d filler cells, ECO layout %d; %d new cells (%s)"
          % (len(fill_before), len(fill_after), len(new_cells),
             ", ".join("%s %d" % (k, sum(1 for n in new_cells if kind(n) == k)) for k in ("logic", "spare", "hold"))))
    print("fill: %d filler cells of the start layout replaced by new cells, %.3f um2 (%s)"
          % (len(replaced), sum(entry[1] for entry in by_kind.values()),
             ", ".join("%s %d" % (label, entry[0]) for label, entry in sorted(by_kind.items()))))
    print("fill: row length lost with no new cell %.3f um, fill on former non-fill sites %.3f um"
          % (lost / 1000, gained / 1000))
    for failure in failures:
        print("FAIL fill: " + failure)
    print("check_eco_fill: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
