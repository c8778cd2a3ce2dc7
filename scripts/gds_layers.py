#!/usr/bin/env python3
# GDS layers of two layouts
"""Compare two GDS streams of one block layer by layer.

Usage: gds_layers.py BASE.gds CHANGED.gds --metal L,L,...

Each layer of the top cell is compared as a set of shapes, and the child cells as
their instances and their own shapes. A layer is changed when any shape was added or
removed. Every layer whose number --metal does not list is a base layer.
The check fails when a base layer changed, when a child
cell or an instance differs, or when either stream cannot be read.
Run it with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import sys
from collections import defaultdict

import klayout.db as kdb


def say(message):
    print(f"gds_layers: {message}", flush=True)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        say(f"FAIL cannot read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"FAIL {path} has {len(tops)} top cells")
        sys.exit(2)
    return layout, tops[0]


# Each case line adds a box to the changed top cell: "box LAYER/DATATYPE X1 Y1 X2 Y2" in database units.
def apply_case(layout, top, path):
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "box" or len(fields) != 6:
                say(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
                sys.exit(2)
            layer, datatype = map(int, fields[1].split("/"))
            top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(*map(int, fields[2:])))
            say(f"case {path}:{number}: added a box on {layer}/{datatype}")


def shapes_of(layout, cell, layer_index):
    result = set()
    for shape in cell.shapes(layer_index).each():
        result.add(str(shape))
    return result


def instances_of(layout, cell):
    return {f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.na} {instance.nb}"
            for instance in cell.each_inst()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--case", help="case file of shapes added to the changed layout in memory")
    parser.add_argument("--metal", required=True, help="layer numbers that a metal-only change may touch")
    arguments = parser.parse_args()

    base, base_top = read(arguments.base)
    changed, changed_top = read(arguments.changed)
    if arguments.case:
        apply_case(changed, changed_top, arguments.case)
    say(f"base {arguments.base}: top {base_top.name}, {base.cells()} cells")
    say(f"changed {arguments.changed}: top {changed_top.name}, {changed.cells()} cells")

    # child cells: the same names and the same shapes
    problems = []
    base_cells = {base.cell(index).name: index for index in range(base.cells()) if index != base_top.cell_index()}
    changed_cells = {changed.cell(index).name: index for index in range(changed.cells())
                     if index != changed_top.cell_index()}
    if set(base_cells) != set(changed_cells):
        problems.append(f"child cells differ: {sorted(set(base_cells) ^ set(changed_cells))[:5]}")

    # Instances of the top cell. Vias are streamed as instances of via cells, whose shapes lie on
    # metal and via layers alone, so their instances count with those layers. Every other instance
    # is a cell of the base and must stay as it is.
    metal = {int(item) for item in arguments.metal.split(",")}

    def via_cells(layout):
        names = set()
        for index in range(layout.cells()):
            cell = layout.cell(index)
            if cell.cell_index() == layout.top_cells()[0].cell_index():
                continue
            used = {layout.get_info(layer).layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
            if used and used <= metal and cell.child_cells() == 0:
                names.add(cell.name)
        return names

    vias = via_cells(base) | via_cells(changed)
    base_instances = instances_of(base, base_top)
    changed_instances = instances_of(changed, changed_top)
    for kind in ("cell", "via"):
        before = {item for item in base_instances if (item.split()[0] in vias) == (kind == "via")}
        after = {item for item in changed_instances if (item.split()[0] in vias) == (kind == "via")}
        added = len(after - before)
        removed = len(before - after)
        say(f"{kind} instances: {len(before)} in the base, {added} added, {removed} removed or moved")
        if kind == "via":
            by_cell = defaultdict(lambda: [0, 0])
            for item in after - before:
                by_cell[item.split()[0]][0] += 1
            for item in before - after:
                by_cell[item.split()[0]][1] += 1
            for name in sorted(by_cell):
                say(f"  via cell {name}: {by_cell[name][0]} added, {by_cell[name][1]} removed")
        elif added or removed:
            problems.append(f"{added} cell instances added and {removed} removed or moved")

    # top cell shapes, layer by layer
    layers = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    protected = {key for key in layers if key[0] not in metal}
    say(f"base layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(protected))}")
    say(f"{'layer':>8} {'base':>9} {'changed':>9} {'added':>7} {'removed':>7}")
    changed_layers = []
    for key in sorted(layers):
        base_index = base.find_layer(kdb.LayerInfo(*key))
        changed_index = changed.find_layer(kdb.LayerInfo(*key))
        before = shapes_of(base, base_top, base_index) if base_index is not None else set()
        after = shapes_of(changed, changed_top, changed_index) if changed_index is not None else set()
        more = len(after - before)
        fewer = len(before - after)
        mark = ""
        if more or fewer:
            changed_layers.append(key)
            mark = " changed" + (" BASE LAYER" if key in protected else "")
            if key in protected:
                problems.append(f"base layer {key[0]}/{key[1]} changed")
        say(f"{key[0]:>5}/{key[1]:<2} {len(before):>9} {len(after):>9} {more:>7} {fewer:>7}{mark}")

    # the child cells' own shapes on every layer
    for name in sorted(set(base_cells) & set(changed_cells)):
        for key in sorted(layers):
            base_index = base.find_layer(kdb.LayerInfo(*key))
            changed_index = changed.find_layer(kdb.LayerInfo(*key))
            before = shapes_of(base, base.cell(base_cells[name]), base_index) if base_index is not None else set()
            after = shapes_of(changed, changed.cell(changed_cells[name]), changed_index) \
                if changed_index is not None else set()
            if before != after:
                problems.append(f"cell {name} changed on {key[0]}/{key[1]}")

    say(f"layers changed: {' '.join(f'{layer}/{datatype}' for layer, datatype in changed_layers) or 'none'}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    say("PASS only the top cell's shapes changed, on the layers listed")


if __name__ == "__main__":
    main()
