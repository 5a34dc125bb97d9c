#!/usr/bin/env python3
"""Picture of a GDS, all layers, for the run records."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=640)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()

# M8 and M9 carry only the supply straps, which would cover the rest
for node in view.each_layer():
    if node.source_layer >= 80:
        node.visible = False
view.set_config("text-visible", "false")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(args.png, args.size, args.size)
print(f"wrote {args.png} from {args.gds}")
