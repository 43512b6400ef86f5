import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("tile_lef")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

# READ THE PLACED TOP
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.DBox(*(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
tile_size = re.search(r"MACRO rs_tile\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", open(args.tile_lef).read(), re.S)
tile_width, tile_height = float(tile_size.group(1)), float(tile_size.group(2))

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
tiles = {}
cells = []
for name, master, x, y in placement.findall(components):
    origin = db.DPoint(int(x) / units, int(y) / units)
    if master == "rs_tile":
        tiles[name] = db.DBox(origin.x, origin.y, origin.x + tile_width, origin.y + tile_height)
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        cells.append(origin)
if len(tiles) != 8:
    sys.exit(f"FAIL {len(tiles)} rs_tile instances in {args.def_file}, expected 8")

blockages = [db.DBox(*(int(value) / units for value in box)) for box in
             re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
if len(blockages) != 1:
    sys.exit(f"FAIL {len(blockages)} placement blockages in {args.def_file}, expected the fill-bus band")
band = blockages[0]

straps = {"M8": [], "M9": []}
specialnets = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S).group(1)
for layer, width, x1, y1, x2, y2 in re.findall(
        r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", specialnets):
    if int(width) == 0:
        continue
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    straps[layer].append(db.DPath([db.DPoint(int(x1) / units, int(y1) / units),
                                   db.DPoint(int(x2) / units, int(y2) / units)], 0))

# FLOORPLAN SHAPES
south = sorted((box for box in tiles.values() if box.center().y < die.center().y), key=lambda box: box.left)
north = sorted((box for box in tiles.values() if box.center().y > die.center().y), key=lambda box: box.left)
spine = db.DBox(die.left, south[0].top, die.right, north[0].bottom)
channels = [db.DBox(left.right, die.bottom, right.left, die.top) for left, right in zip(south, south[1:])]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


def label(name, string, x, y, size, rotated=False):
    item = db.DText(string, db.DTrans(1 if rotated else 0, False, db.DVector(x, y)))
    item.size = size
    item.halign = db.HAlign.HAlignCenter
    item.valign = db.VAlign.VAlignCenter
    shapes(name).insert(item)


shapes("die").insert(die)
shapes("spine").insert(spine)
for channel in channels:
    shapes("spine").insert(channel)
shapes("band").insert(band)

# Top-level cells as a placement density on a 2 um grid
bin_size = 2.0
occupied = {(int(point.x // bin_size), int(point.y // bin_size)) for point in cells}
region = db.Region()
for column, row in occupied:
    region.insert(db.Box(db.DBox(column * bin_size, row * bin_size,
                                 (column + 1) * bin_size, (row + 1) * bin_size).to_itype(layout.dbu)))
shapes("cells").insert(region.merged())

for box in tiles.values():
    shapes("tiles").insert(box)
# Each strap is drawn as a line along its centre.
for layer, paths in straps.items():
    for path in paths:
        shapes(layer).insert(path)

# LABELS
for name, box in tiles.items():
    index = int(re.search(r"(\d+)$", name).group(1))
    kind = "load" if index < 4 else "load/store"
    label("labels", name, box.center().x, box.center().y + 6, 6.5)
    label("labels", f"pipe {index}, {kind}", box.center().x, box.center().y - 4, 4)
label("labels", "spine", die.center().x, (spine.top + band.top) / 2, 5.5)
label("labels", "band kept free of cells for the fill bus", die.center().x, band.center().y, 4.5)
label("labels", "channel", channels[0].center().x, south[0].center().y, 4, rotated=True)
margin = 9.0
label("labels", "disp_, credit_, core_clk", die.center().x, die.top + margin / 2, 4.5)
label("labels", "issue_, each pipe below its tile", die.center().x, die.bottom - margin / 2, 4.5)
label("labels", "fill_in_, stq_", die.left - margin / 2, spine.center().y, 4.5, rotated=True)
label("labels", "fill_out_, wake_, cancel_, ahb_", die.right + margin / 2, spine.center().y, 4.5, rotated=True)
label("labels", f"{die.width():.1f} x {die.height():.1f} um; grey: top-level cells; lines: M8 and M9 straps",
      die.center().x, die.bottom - margin * 1.5, 4)

# DRAWING
# Layers listed later are drawn on top.
styles = [
    ("spine", 0xfdf6e3, 0xfdf6e3, 0),
    ("cells", 0xb8b8b8, 0xd9d9d9, 0),
    ("band", 0x9a6b00, 0xf6d88f, 0),
    ("tiles", 0x4a6fa5, 0xdce6f2, 0),
    ("die", 0x555555, 0x555555, 1),
    ("M8", 0x7fa7d9, 0x7fa7d9, 0),
    ("M9", 0xd98c80, 0xd98c80, 0),
    ("labels", 0x1d3557, 0x1d3557, 0),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#1d3557")
index = view.show_layout(layout, False)
view.clear_layers()
for name, frame, fill, dither in styles:
    props = lay.LayerProperties()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = db.DBox(die.left - margin, die.bottom - 2 * margin, die.right + margin, die.top + margin)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, height, 1, 2, 0, frame, False)
print(f"{args.png}: {args.width} x {height} pixels, {len(tiles)} tiles, {len(cells)} top cells, "
      f"{len(straps['M8'])} M8 and {len(straps['M9'])} M9 straps")
