#!/usr/bin/env python3
# ============================================================================
# mask_layers.py
# Mask layers that differ between two GDS layouts of one block
# ============================================================================
"""Lists the GDS layers (layer/datatype) whose drawn shapes differ between
two layouts of the same top cell, with the kit's layer names where its
layer properties give them. A layer differs where the top cell's own shapes
on it differ, or where a cell placed in one layout and not in the other, or
placed elsewhere, draws on it: a library cell (reason "cells") or a via
(reason "wiring"). Shapes are compared exactly, not merged."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_shapes(layout, top):
    """{(layer, datatype): Counter of shapes} of the top cell's own shapes."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = collections.Counter()
        for shape in top.shapes(index).each():
            items[str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
        if items:
            shapes[(info.layer, info.datatype)] = items
    return shapes


def placements(layout, top):
    """Counter of (cell name, transformation) of the top cell's instances."""
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        for transformation in ([instance.cplx_trans] if not instance.is_regular_array() else
                               [instance.cplx_trans * db.CplxTrans(db.Vector(instance.a.x * i + instance.b.x * j,
                                                                              instance.a.y * i + instance.b.y * j))
                                for i in range(instance.na) for j in range(instance.nb)]):
            found[(name, str(transformation))] += 1
    return found


def cell_layers(layout, name, cache):
    """Layers on which a cell draws, its children included."""
    if name in cache:
        return cache[name]
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    cache[name] = layers
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", help="the kit's KLayout layer properties (.lyp), for names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before, after = read(arguments.before), read(arguments.after)
    top_before, top_after = before.cell(arguments.top), after.cell(arguments.top)
    if top_before is None or top_after is None:
        sys.exit(f"mask_layers: no top cell {arguments.top} in both layouts")

    reasons = collections.defaultdict(set)
    shapes_before, shapes_after = top_shapes(before, top_before), top_shapes(after, top_after)
    for layer in set(shapes_before) | set(shapes_after):
        if shapes_before.get(layer) != shapes_after.get(layer):
            reasons[layer].add("wiring")
    placed_before, placed_after = placements(before, top_before), placements(after, top_after)
    changed = (placed_before - placed_after) + (placed_after - placed_before)
    cache_before, cache_after = {}, {}
    for (name, transformation), count in changed.items():
        layout, cache = (before, cache_before) if (name, transformation) in placed_before else (after, cache_after)
        kind = "cells" if name.startswith(("sg13g2_", "RM_")) else "wiring"
        for layer in cell_layers(layout, name, cache):
            reasons[layer].add(kind)

    names = {}
    if arguments.names:
        text = open(arguments.names).read()
        for properties in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>([^<]*)</name>", properties)
            source = re.search(r"<source>[^<]*?(\d+)/(\d+)", properties)
            if name and source:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).split()[0])
    all_layers = sorted(set(shapes_before) | set(shapes_after) |
                        {l for c in (cache_before, cache_after) for s in c.values() for l in s})
    with open(arguments.out, "w") as out:
        out.write("# layer datatype name state reason\n")
        for layer in all_layers:
            state = "changed" if layer in reasons else "same"
            out.write(f"{layer[0]} {layer[1]} {names.get(layer, '-')} {state} {','.join(sorted(reasons.get(layer, [])))}\n")
        out.write(f"# instances placed differently: {sum(changed.values())}\n")
    print(f"mask_layers: {len(reasons)} of {len(all_layers)} layers differ, "
          f"{sum(changed.values())} instances placed differently")
    return 0


if __name__ == "__main__":
    sys.exit(main())
