#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_xor.py    Layer-by-layer XOR of two GDS layouts
# ------------------------------------------------------------------------------
"""XOR two GDS layouts layer by layer and list the polygons and area that differ.

The default comparison is exact but windowed. The child cells are compared
once, the top cell's instances and own shapes are matched between the files,
and the flat XOR is taken only inside the boxes of what did not match, since
the layouts are equal everywhere else. --flat XORs the whole flattened layouts
in tiles instead.
"""
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PURPOSES = {"pin": "PIN", "label": "LABEL", "net": "NET", "blockage": "BLOCKAGE"}
TILE_UM = 25.0


class InputError(Exception):
    pass


# An input that cannot be read exits with 2, a kept layer that differs with 1
def fail(message):
    print(f"gds_xor: FAIL {message}", file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def layer_names(properties_path, technology_path):
    """GDS layer and datatype to name, from the kit's DEF layer map and layer properties."""
    names = {}
    if technology_path:
        text = open(technology_path).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source", ""))
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", node.findtext("name", "")).split()
        if not source or not label:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if label[-1].lower() == "drawing":
            name = " ".join(label[:-1]).upper()
        elif label[-1].lower() in PURPOSES and len(label) > 1:
            name = " ".join(label[:-1]).upper() + "." + PURPOSES[label[-1].lower()]
        else:
            name = " ".join(label).upper()
        names.setdefault(key, name)
    return names


def is_kept(name, kept):
    return any(name == layer or name.startswith(layer + ".") for layer in kept)


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path}: no cell {top_name}")
    return layout, top


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def layer_bbox(layout, top, key):
    index = layer_index(layout, key)
    return top.bbox_per_layer(index) if index is not None else db.Box()


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def label_difference(texts_before, texts_after):
    before = Counter(str(text) for text in texts_before.each())
    after = Counter(str(text) for text in texts_after.each())
    return sum(((before - after) + (after - before)).values())


def differences(before, after, log):
    """Boxes around whatever the top cells hold in one layout only, or None when a child cell differs."""
    layout_before, top_before = before
    layout_after, top_after = after
    windows = db.Region()
    changed_cells = set()
    counts = Counter()
    current = {}
    diff = db.LayoutDiff()

    def begin_cell(cell_before, cell_after):
        current["cell"] = cell_before.name
        current["top"] = cell_before.name == top_before.name

    def shape(side, box):
        if current["top"]:
            windows.insert(box)
            counts[side + " shapes"] += 1
        else:
            changed_cells.add(current["cell"])

    def instance(side, layout, array):
        if current["top"]:
            windows.insert(array.bbox(layout))
            counts[side + " instances"] += 1
        else:
            changed_cells.add(current["cell"])

    diff.on_begin_cell += begin_cell
    diff.on_instance_in_a_only += lambda array, properties: instance("first", layout_before, array)
    diff.on_instance_in_b_only += lambda array, properties: instance("second", layout_after, array)
    for kind in ("polygon", "path", "box", "edge"):
        getattr(diff, f"on_{kind}_in_a_only").add(lambda item, properties: shape("first", item.bbox()))
        getattr(diff, f"on_{kind}_in_b_only").add(lambda item, properties: shape("second", item.bbox()))
    diff.on_text_in_a_only += lambda text, properties: shape("first", text.bbox().enlarged(1, 1))
    diff.on_text_in_b_only += lambda text, properties: shape("second", text.bbox().enlarged(1, 1))

    # Cells are paired by name, and properties (net names) are left out
    diff.compare(top_before, top_after, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)
    names_before = {cell.name for cell in layout_before.each_cell()}
    names_after = {cell.name for cell in layout_after.each_cell()}
    log(f"cells: {len(names_before)} and {len(names_after)}, {len(names_before & names_after)} by the same name, "
        f"{len(changed_cells)} of those below the top differ" + (": " + " ".join(sorted(changed_cells)) if changed_cells else ""))
    log(f"top cell: {counts['first instances']} instances and {counts['first shapes']} shapes only in the first, "
        f"{counts['second instances']} instances and {counts['second shapes']} shapes only in the second")
    return None if changed_cells else windows


def windowed(before, after, keys, windows, log):
    # A layer in one layout only is compared wherever it has shapes
    for key in keys:
        if (layer_index(before[0], key) is None) != (layer_index(after[0], key) is None):
            windows.insert(layer_bbox(*before, key) + layer_bbox(*after, key))
    windows.merge()
    log(f"windows: {windows.count()}, {windows.area() * dbu_area(before[0]):.1f} um2")
    results = {}
    for key in keys:
        flat_shapes = []
        for layout, top in (before, after):
            index = layer_index(layout, key)
            if index is None or windows.is_empty():
                flat_shapes.append((db.Region(), db.Texts()))
                continue
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, windows, True)) & windows
            labels = db.Texts(db.RecursiveShapeIterator(layout, top, index, windows, True)).interacting(windows)
            flat_shapes.append((shapes, labels))
        results[key] = ((flat_shapes[0][0] ^ flat_shapes[1][0]).merged(),
                        label_difference(flat_shapes[0][1], flat_shapes[1][1]))
    return results


def flat(before, after, keys, threads, log):
    layout_before, top_before = before
    layout_after, top_after = after
    log(f"flat XOR in {TILE_UM:g} um tiles on {threads} threads")
    results = {}
    for key in keys:
        index_before = layer_index(layout_before, key)
        index_after = layer_index(layout_after, key)
        processor = db.TilingProcessor()
        processor.dbu = layout_before.dbu
        processor.tile_size(TILE_UM, TILE_UM)
        processor.threads = threads
        if index_before is not None:
            processor.input("a", layout_before, top_before.cell_index(), index_before)
        else:
            processor.input("a", db.Region())
        if index_after is not None:
            processor.input("b", layout_after, top_after.cell_index(), index_after)
        else:
            processor.input("b", db.Region())
        difference = db.Region()
        processor.output("x", difference)
        processor.queue("_output(x, a ^ b)")
        processor.execute("gds_xor")
        labels = []
        for layout, top, index in ((layout_before, top_before, index_before), (layout_after, top_after, index_after)):
            labels.append(db.Texts(top.begin_shapes_rec(index)) if index is not None else db.Texts())
        results[key] = (difference.merged(), label_difference(*labels))
    return results


def dbu_area(layout):
    return layout.dbu * layout.dbu


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="first GDS")
    parser.add_argument("--after", required=True, help="second GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp")
    parser.add_argument("--technology", help="the kit's .lyt, whose DEF layer map names the top cell's layers")
    parser.add_argument("--kept", nargs="*", default=[], help="layers that must not differ, by name")
    parser.add_argument("--flat", action="store_true", help="XOR the whole flattened layouts")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()

    lines = []

    def log(line):
        lines.append(line)
        print(line, flush=True)

    started = time.time()
    try:
        names = layer_names(options.layer_properties, options.technology)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    unknown = [name for name in options.kept if not any(is_kept(known, [name]) for known in names.values())]
    if unknown:
        fail(f"kept layers not in the layer map: {' '.join(unknown)}")
    try:
        before = read_gds(options.before, options.top)
        after = read_gds(options.after, options.top)
    except InputError as error:
        fail(f"cannot read {error}")
    if before[0].dbu != after[0].dbu:
        fail(f"database units differ: {before[0].dbu} and {after[0].dbu}")

    log(f"first:  {options.before}")
    log(f"second: {options.after}")
    log(f"top cell {options.top}, database unit {before[0].dbu} um")
    keys = sorted({(info.layer, info.datatype) for layout, _ in (before, after) for info in layout.layer_infos()})
    windows = None
    if not options.flat:
        log("hierarchical match of cells, top instances and top shapes")
        windows = differences(before, after, log)
        if windows is None:
            log("a child cell differs, so the whole layouts are compared flat")
    if windows is None:
        results = flat(before, after, keys, options.threads, log)
    else:
        log("flat XOR inside the windows around what did not match")
        results = windowed(before, after, keys, windows, log)

    log("")
    log(f"{'layer':<12}{'gds':>8}{'polygons':>10}{'area um2':>12}{'labels':>8}  {'kept':<6}verdict")
    changed_kept = []
    for key in keys:
        region, labels = results[key]
        name = names.get(key, "-")
        kept = is_kept(name, options.kept)
        differs = not region.is_empty() or labels > 0
        verdict = "same"
        if differs:
            verdict = "FAIL" if kept else "differs"
        if differs and kept:
            changed_kept.append(name)
        area = region.area() * dbu_area(before[0])
        log(f"{name:<12}{'%d/%d' % key:>8}{region.count():>10}{area:>12.3f}{labels:>8}  {'yes' if kept else '-':<6}{verdict}")
    log("")
    log(f"time: {time.time() - started:.1f} s")
    if changed_kept:
        log(f"FAIL kept layers differ: {' '.join(changed_kept)}")
    elif options.kept:
        log(f"PASS kept layers unchanged: {' '.join(options.kept)}")

    if options.out:
        with open(options.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if changed_kept else 0


if __name__ == "__main__":
    sys.exit(main())
