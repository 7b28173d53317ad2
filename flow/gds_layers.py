#!/usr/bin/env python3
"""Masks that a change alters: two GDS files of one block compared layer by layer.

The cells of the kit and the macros must stand in both, with the same instances at the same
places and orientations; their insides are not compared, since both GDS files take them from the
same libraries. Everything else (the top cell's wires, pins and fill, and the via cells) is
flattened and compared by layer: shapes in each file, and the polygons of their difference.
Writes a table and exits 1 if an instance of a cell differs, or a layer outside --may-change
differs.

    gds_layers.py BASE.gds CHANGED.gds --top TOP --map LAYERS.map [--may-change L1,L2] [--rst F]
"""
import argparse
import re
import sys

import klayout.db as kdb


def read_map(path):
    """(layer, datatype) -> name from a layer map ('NAME PURPOSE LAYER DATATYPE'): the layer's name for
    drawn shapes (datatype 0), else with its first purpose."""
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            if words[0] == "NAME":
                name = f"{words[1].split('/')[0]} text"
            elif key[1] == 0:
                name = words[0]
            else:
                name = f"{words[0]} {words[1].split(',')[0].lower()}"
            names.setdefault(key, name)
    return names


def placed_cells(layout, top):
    """Instances of the top cell that are not via cells, as sorted (cell, transformation) pairs."""
    result = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_") or name.startswith("via"):
            continue
        result.append((name, str(inst.trans), inst.cplx_trans.is_mag() and str(inst.cplx_trans) or ""))
    return sorted(result)


def wiring(layout, top, layer_index):
    """The top cell's own shapes and those of its via cells on one layer, flat."""
    iterator = kdb.RecursiveShapeIterator(layout, top, layer_index)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in layout.each_cell()
                           if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_")
                           or cell.name.startswith("via")])
    iterator.max_depth = 1
    return kdb.Region(iterator)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--may-change", default="", help="comma-separated layer names that may differ")
    parser.add_argument("--rst")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    names = read_map(args.map)
    layouts = []
    for path in (args.base, args.changed):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            print(f"gds layers: no cell {args.top} in {path}", file=sys.stderr)
            sys.exit(1)
        layouts.append((layout, top))

    misses = []
    cells = [placed_cells(layout, top) for layout, top in layouts]
    if not cells[0]:
        misses.append("no placed cells in the base")
    if cells[0] != cells[1]:
        base, changed = set(cells[0]), set(cells[1])
        misses.append(f"placed cells differ: {len(base - changed)} only in the base, {len(changed - base)} only in "
                      f"the change, such as {sorted(base ^ changed)[:2]}")

    allowed = {name.strip() for name in args.may_change.split(",") if name.strip()}
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = []
    changed_layers = []
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(wiring(layout, top, index) if index is not None else kdb.Region())
        counts = [region.count() for region in regions]
        if not any(counts):
            continue
        difference = regions[0] ^ regions[1]
        removed = (regions[0] - regions[1]).merged().count()
        added = (regions[1] - regions[0]).merged().count()
        name = names.get(key, f"{key[0]}/{key[1]}")
        differs = not difference.is_empty()
        rows.append((name, f"{key[0]}/{key[1]}", counts[0], counts[1], removed, added, "yes" if differs else "no"))
        if differs:
            changed_layers.append(name)
            layer = name.split()[0]
            if layer not in allowed:
                misses.append(f"{name} ({key[0]}/{key[1]}) differs, outside the layers that may change")

    for row in rows:
        print("gds layers: {:<22} {:>7} shapes {:>8} -> {:>8}, {:>6} removed, {:>6} added, differs {}".format(*row))
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Written by flow/gds_layers.py from {args.source or args.base + ' and ' + args.changed}.\n\n")
            out.write(f"Placed cells: {len(cells[0])} in both, {'the same' if cells[0] == cells[1] else 'DIFFERENT'}. "
                      f"Layers that differ: {', '.join(changed_layers) if changed_layers else 'none'}.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ("Layer", "GDS", "Shapes, base", "Shapes, change", "Polygons removed", "Polygons added", "Differs")
            for row in [header] + rows:
                out.write(f"   * - {row[0]}\n")
                for cell in row[1:]:
                    out.write(f"     - {cell}\n")
            out.write("\n")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)
    print(f"gds layers: pass; layers that differ: {', '.join(changed_layers) if changed_layers else 'none'}")


if __name__ == "__main__":
    main()
