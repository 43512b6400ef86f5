import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--layers", default="19/0,20/0,30/0,40/0,50/0,60/0,70/0,80/0,90/0")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()

# One colour a metal, lower layers lighter, cell contents drawn in full
colours = [0xd0d0d0, 0x9ec5e8, 0x7fb77e, 0xf2b134, 0xe07a5f, 0x8e7dbe, 0x3d5a80, 0xb5838d, 0x6d6875]
view.clear_layers()
for number, spec in enumerate(args.layers.split(",")):
    layer, datatype = (int(value) for value in spec.split("/"))
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colours[number % len(colours)]
    props.frame_color = colours[number % len(colours)]
    props.dither_pattern = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height} pixels from {args.gds}")
