"""Picture of release 1.1's ECO: the block's cells in grey and the cells that the ECO added in red."""
# Run as: openroad -python -no_init -exit eco/credit_overflow/picture.py DATABASE CHANGES PICTURE
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("changes", help="the ECO session's list of changes (lines 'added NAME MASTER')")
    parser.add_argument("picture")
    parser.add_argument("--size", type=int, default=760)
    args = parser.parse_args()

    for path in (args.database, args.changes):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no file {path}")
    with open(args.changes) as changes:
        added = {line.split()[1] for line in changes if line.startswith("added ")}
    if not added:
        sys.exit(f"FAIL: {args.changes} lists no added cell")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    layout = kdb.Layout()
    layout.dbu = scale
    top = layout.create_cell("eco")
    styles = [("core", 0xeef0f4, 0xeef0f4), ("cell", 0xc8c8c8, 0xc8c8c8), ("macro", 0xf4ecd4, 0x202020),
              ("added", 0xe0201c, 0x800000), ("outline", 0x000000, 0x000000)]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(styles)}

    die = block.getDieArea()
    outline = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        outline -= kdb.Region(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    top.shapes(layers["outline"]).insert(outline)
    for row in block.getRows():
        box = row.getBBox()
        top.shapes(layers["core"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # A new cell is a fraction of a pixel, so it is drawn 1.5 um larger on every side.
    found = 0
    grow = round(1.5 / scale)
    for inst in block.getInsts():
        box = inst.getBBox()
        shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        master = inst.getMaster()
        if master.isBlock():
            top.shapes(layers["macro"]).insert(shape)
        elif inst.getName() in added:
            top.shapes(layers["added"]).insert(shape.enlarged(grow, grow))
            found += 1
        elif not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers["cell"]).insert(shape)
    if found != len(added):
        sys.exit(f"FAIL: {found} of the {len(added)} added cells are in {args.database}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "eco"
    for number, (name, fill, frame) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if name == "outline" else 0
        node.transparent = name == "outline"
        node.width = 2 if name in ("outline", "macro") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, args.size, args.size)
    print(f"{args.picture}: {found} added cells marked")


main()
