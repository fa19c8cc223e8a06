"""Shapes that differ, layer by layer, between two GDS files of one top cell, and whether any cell instance differs."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, not one")
    return tops[0]


def shapes_by_layer(layout, cell):
    """Every shape drawn in the cell itself, as text, by layer and datatype."""
    found = defaultdict(Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype)][str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
    return found


def instances(layout, cell):
    found = Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.trans), str(instance.cplx_trans))] += 1
    return found


def cell_layers(layout, name):
    """The layers that a cell draws on, its children included."""
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--via-cells", action="append", default=["VIA_*"],
                        help="pattern of the names of via cells, whose instances count on their layers")
    parser.add_argument("--tech", help="the kit's KLayout technology, for the names of the layers")
    args = parser.parse_args(argv)

    names = {}
    if args.tech:
        with open(args.tech) as file:
            for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)", file.read()):
                names.setdefault((int(layer), int(datatype)), name)
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        try:
            layout.read(path)
            cell = top_cell(layout, path)
        except (RuntimeError, ValueError) as error:
            print(f"FAIL input: {error}")
            return 1
        layouts.append((layout, cell))
    (before_layout, before_cell), (after_layout, after_cell) = layouts

    changes = defaultdict(lambda: [0, 0])
    before_shapes = shapes_by_layer(before_layout, before_cell)
    after_shapes = shapes_by_layer(after_layout, after_cell)
    for layer in set(before_shapes) | set(after_shapes):
        gone = before_shapes[layer] - after_shapes[layer]
        came = after_shapes[layer] - before_shapes[layer]
        if gone or came:
            changes[layer][0] += sum(gone.values())
            changes[layer][1] += sum(came.values())

    # Instances of cells that are no via, such as the standard cells and
    # macros, must stay as they are. Via cells that differ count on their
    # layers.
    status = 0
    before_instances = instances(before_layout, before_cell)
    after_instances = instances(after_layout, after_cell)
    gone = before_instances - after_instances
    came = after_instances - before_instances
    moved_cells = Counter()
    for kind, counter in (("removed", gone), ("added", came)):
        for (name, _, _), count in counter.items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.via_cells):
                layout = before_layout if kind == "removed" else after_layout
                for layer in cell_layers(layout, name):
                    changes[layer][0 if kind == "removed" else 1] += count
            else:
                moved_cells[(kind, name)] += count
    for (kind, name), count in sorted(moved_cells.items()):
        print(f"FAIL cell instance {kind}: {name} ({count})")
        status = 1
    if not moved_cells:
        print("PASS cell instances: every instance that is no via is the same in both")

    for layer in sorted(changes):
        removed, added = changes[layer]
        label = names.get(layer, "")
        print(f"LAYER {layer[0]}/{layer[1]}{' ' + label if label else ''}: {removed} shapes removed, {added} added")
    print(f"layers_changed {len(changes)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
