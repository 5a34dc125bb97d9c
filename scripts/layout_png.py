"""Render a database's rows, standard cells, macros and pins to a small PNG for the README and the run records."""
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

COLOURS = {"row": 0xe8ecf4, "cell": 0x8fa8d8, "macro": 0x303848, "pin": 0xd04020, "die": 0x000000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=640)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        env = dict(os.environ, LAYOUT_ODB=args.odb, LAYOUT_BOXES=boxes)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_boxes.tcl")
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(boxes):
            sys.exit(f"FAIL: openroad could not read {args.odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        entries = [line.split() for line in open(boxes)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    for kind, *numbers in entries:
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "layout"
    for kind, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if kind == "die" else 0
        node.transparent = kind == "die"
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)
    print(f"wrote {args.png} from {args.odb}")


if __name__ == "__main__":
    main()
