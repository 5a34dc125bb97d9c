"""Masks that a metal-only ECO changed: the shapes of each layer of the ECO's GDS against the start's, with the
cells of both. A metal-only change keeps every cell instance and every shape below M1."""
import argparse
import collections
import sys

import klayout.db as kdb

# ASAP7 GDS layers of the routing stack
ROUTING = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
           60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}
ORDER = [19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90]


def shape_key(shape, trans):
    """A shape as a hashable value, after a transformation."""
    if shape.is_text():
        text = shape.text.transformed(trans)
        return ("text", text.string, text.x, text.y)
    polygon = shape.polygon
    if polygon is None:
        return None
    polygon = polygon.transformed(trans)
    return ("polygon", tuple((point.x, point.y) for point in polygon.each_point_hull()))


def via_cell(cell, layout):
    """Whether a cell holds shapes on routing layers only, as the router's via cells do."""
    found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.bbox_per_layer(index).empty():
            continue
        if info.layer not in ROUTING:
            return False
        found = True
    return found and cell.child_cells() == 0


def read(path, move_cell=False):
    """{(layer, datatype): Counter of shapes} of the top cell, via cells expanded, and a Counter of cell
    instances; move_cell moves the first cell instance by 0.054 um, one placement site, for the failing case."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL: masks: {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: masks: {path} has {len(tops)} top cells")
    top = tops[0]
    vias = {cell.cell_index() for cell in layout.each_cell() if via_cell(cell, layout)}

    shapes = collections.defaultdict(collections.Counter)
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    for index, key in layers.items():
        for shape in top.shapes(index).each():
            value = shape_key(shape, kdb.ICplxTrans())
            if value is not None:
                shapes[key][value] += 1

    cells = collections.Counter()
    if move_cell:
        for instance in top.each_inst():
            if instance.cell.cell_index() not in vias:
                instance.transform(kdb.Trans(round(0.054 / layout.dbu), 0))
                break
    for instance in top.each_inst():
        child = instance.cell
        for trans in instance.cell_inst.each_cplx_trans():
            if child.cell_index() in vias:
                for index, key in layers.items():
                    for shape in child.shapes(index).each():
                        value = shape_key(shape, trans)
                        if value is not None:
                            shapes[key][value] += 1
            else:
                cells[(child.name, str(trans))] += 1
    return shapes, cells, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the final GDS that the ECO started from")
    parser.add_argument("final", help="the ECO's GDS")
    parser.add_argument("--report", required=True, help="the table of changed layers")
    parser.add_argument("--added", help="a GDS of the shapes that the change added, for the picture")
    parser.add_argument("--move-cell", action="store_true", help="move one cell of the final GDS first (failing case)")
    args = parser.parse_args()

    start_shapes, start_cells, dbu = read(args.start)
    final_shapes, final_cells, _ = read(args.final, args.move_cell)

    failed = False
    lines = ["layer      start shapes   final shapes   removed   added"]
    changed = []
    for key in sorted(set(start_shapes) | set(final_shapes), key=lambda key: (ORDER.index(key[0])
                      if key[0] in ORDER else 100 + key[0], key[1])):
        before = start_shapes.get(key, collections.Counter())
        after = final_shapes.get(key, collections.Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        name = ROUTING.get(key[0], "base") + f" {key[0]}/{key[1]}"
        if removed or added:
            lines.append(f"{name:<10} {sum(before.values()):>12} {sum(after.values()):>14} {removed:>9} {added:>7}")
            changed.append(name)
            if key[0] not in ROUTING:
                failed = True
    cells_removed = sum((start_cells - final_cells).values())
    cells_added = sum((final_cells - start_cells).values())
    lines.append(f"cell instances: {sum(start_cells.values())} in the start, {sum(final_cells.values())} in the "
                 f"final GDS, {cells_removed} removed or moved, {cells_added} added or moved")
    if cells_removed or cells_added:
        failed = True
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.added:
        layout = kdb.Layout()
        layout.dbu = dbu
        top = layout.create_cell("added")
        for key in final_shapes:
            if key[0] not in ROUTING:
                continue
            index = layout.layer(*key)
            for value, count in (final_shapes[key] - start_shapes.get(key, collections.Counter())).items():
                if value[0] == "polygon":
                    top.shapes(index).insert(kdb.Polygon([kdb.Point(*point) for point in value[1]]))
        layout.write(args.added)

    if failed:
        print("FAIL: masks: a layer below M1 or a cell instance changed")
        sys.exit(1)
    if not changed:
        print("FAIL: masks: no layer changed")
        sys.exit(1)
    print(f"PASS: masks: {len(changed)} layers changed ({', '.join(changed)}), cells and base layers kept")


main()
