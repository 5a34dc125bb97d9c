"""Picture of release 1.3's ECO: the block's cells in grey, the spares in orange, the spares that the ECO used in
red and the wiring that it added in blue, with a close-up of the register block's corner beside the whole die."""
# Run as: openroad -python -no_init -exit eco/transform_done/picture.py DATABASE CHANGES ADDED_GDS PICTURE
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

STYLES = [("core", 0xeef0f4, 0xeef0f4), ("cell", 0xc8c8c8, 0xc8c8c8), ("macro", 0xf4ecd4, 0x202020),
          ("spare", 0xf0a030, 0xb06000), ("used", 0xe0201c, 0x800000), ("wire", 0x1040e0, 0x1040e0),
          ("outline", 0x000000, 0x000000)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("changes", help="the ECO's change list (lines 'SPARE PIN OLD_NET NEW_NET')")
    parser.add_argument("added", help="a GDS of the shapes that the ECO added (masks.py --added)")
    parser.add_argument("picture")
    parser.add_argument("--size", type=int, default=640)
    args = parser.parse_args()

    for path in (args.database, args.changes, args.added):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no file {path}")
    with open(args.changes) as changes:
        used = {line.split()[0] for line in changes
                if line.strip() and not line.startswith("#") and len(line.split()) == 4 and line.startswith("spare_")}
    if not used:
        sys.exit(f"FAIL: {args.changes} names no spare cell")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    layout = kdb.Layout()
    layout.dbu = scale
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(STYLES)}

    die = block.getDieArea()
    outline = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        outline -= kdb.Region(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    top.shapes(layers["outline"]).insert(outline)
    for row in block.getRows():
        box = row.getBBox()
        top.shapes(layers["core"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Spares are a fraction of a pixel on the whole die, so they are drawn 1 um larger on every side.
    found = 0
    grow = round(1.0 / scale)
    used_box = kdb.Box()
    for inst in block.getInsts():
        box = inst.getBBox()
        shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        master = inst.getMaster()
        if master.isBlock():
            top.shapes(layers["macro"]).insert(shape)
        elif inst.getName() in used:
            top.shapes(layers["used"]).insert(shape.enlarged(grow, grow))
            used_box += shape
            found += 1
        elif inst.getName().startswith("spare_"):
            top.shapes(layers["spare"]).insert(shape.enlarged(grow // 2, grow // 2))
        elif not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers["cell"]).insert(shape)
    if found != len(used):
        sys.exit(f"FAIL: {found} of the {len(used)} used spares are in {args.database}")

    # added wiring, every layer on one colour
    wires = kdb.Layout()
    wires.read(args.added)
    wire_box = kdb.Box()
    wire_shapes = 0
    # the GDS has a finer database unit than the database
    to_picture = kdb.ICplxTrans(wires.dbu / layout.dbu)
    for index in wires.layer_indexes():
        for shape in wires.top_cell().shapes(index).each():
            polygon = shape.polygon.transformed(to_picture)
            top.shapes(layers["wire"]).insert(polygon)
            wire_box += polygon.bbox()
            wire_shapes += 1
    if wire_box.empty():
        sys.exit(f"FAIL: {args.added} holds no shape")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "eco"
    for number, (name, fill, frame) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if name == "outline" else 0
        node.transparent = name == "outline"
        node.width = 2 if name in ("outline", "macro") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # the whole die, then a close-up of the used spares and their wiring
    root, extension = os.path.splitext(args.picture)
    view.zoom_fit()
    view.save_image(args.picture, args.size, args.size)
    close = (used_box + wire_box).enlarged(round(3.0 / scale), round(3.0 / scale))
    view.zoom_box(kdb.DBox(close.left * scale, close.bottom * scale, close.right * scale, close.top * scale))
    view.save_image(f"{root}_close{extension}", args.size, args.size)
    print(f"{args.picture}: {found} used spares and {wire_shapes} added shapes marked; close-up in {root}_close{extension}")


main()
