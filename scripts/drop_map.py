#!/usr/bin/env python3
# ============================================================================
# drop_map.py : generates runs/ir_drop.png, the block's static drop map
# ============================================================================

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("panels", nargs="+", metavar="TITLE=FOLDER:NET",
                    help="a sign-off output folder and the supply net to draw")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=1.3, help="drop limit in percent")
parser.add_argument("--scale", type=float, default=12.0, help="top of the colour scale in mV")
parser.add_argument("--tile", type=float, default=1.0, help="tile edge in um")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", default="runs/ir_drop.png")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Colour scale
# ----------------------------------------------------------------------------

STEPS = 24
STOPS = [(0.0, (0x20, 0x30, 0x90)), (0.35, (0x20, 0xa0, 0xc0)), (0.6, (0x60, 0xc0, 0x40)),
         (0.8, (0xf0, 0xd0, 0x20)), (1.0, (0xd0, 0x20, 0x20))]


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xd02020


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Register-file footprints from the kit's LEF, placed in R0 or MY only
MACRO_SIZES = {"fakeregfile_64x64":  (8.36, 28.0),
               "fakeregfile_128x64": (8.36, 33.6)}


def read_def(path):
    units, die, macros = 1000, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("    - ") and "FIXED" in line:
                fields = line.split()
                if fields[2] in MACRO_SIZES:
                    x, y = (int(n) / units for n in re.findall(r"\( (-?\d+) (-?\d+) \)", line)[0])
                    width, height = MACRO_SIZES[fields[2]]
                    macros.append((x, y, x + width, y + height))
            elif line.startswith("PINS"):
                break
    return die, macros


def read_drop(path, net):
    supply = args.volts if net != "VSS" else 0.0
    tiles = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(supply - float(row["Voltage"])) * 1000.0
            key = (int(float(row["X location"]) // args.tile), int(float(row["Y location"]) // args.tile))
            if drop > tiles.get(key, -1.0):
                tiles[key] = drop
    return tiles


panels = []
for spec in args.panels:
    title, rest = spec.split("=", 1)
    folder, net = rest.rsplit(":", 1)
    die, macros = read_def(f"{folder}/layout/final.def")
    tiles = read_drop(f"{folder}/ir/{net}.voltage.csv", net)
    panels.append((title, die, macros, tiles))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop_map")
step_layers = [layout.layer(100 + i, 0) for i in range(STEPS)]
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(2, 0)
frame_layer = layout.layer(3, 0)
limit_layer = layout.layer(4, 0)
generator = db.TextGenerator.default_generator()


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def label(text, x, y, height):
    region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
    top.shapes(text_layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


die_width = max(p[1][2] for p in panels)
die_height = max(p[1][3] for p in panels)
gap = 0.18 * die_height
y_top = 0.0
for title, die, macros, tiles in panels:
    y0 = y_top - die_height
    for (i, j), drop in tiles.items():
        step = min(STEPS - 1, int(drop / args.scale * STEPS))
        box(step_layers[step], i * args.tile, y0 + j * args.tile,
            (i + 1) * args.tile, y0 + (j + 1) * args.tile)
    box(frame_layer, die[0], y0 + die[1], die[2], y0 + die[3])

    # A macro has one supply terminal, so its whole outline takes that colour
    for x0, y_low, x1, y_high in macros:
        inside = [drop for (i, j), drop in tiles.items()
                  if x0 <= (i + 0.5) * args.tile <= x1 and y_low <= (j + 0.5) * args.tile <= y_high]
        if inside:
            step = min(STEPS - 1, int(max(inside) / args.scale * STEPS))
            box(step_layers[step], x0, y0 + y_low, x1, y0 + y_high)
        box(outline_layer, x0, y0 + y_low, x1, y0 + y_high)
    worst = max(tiles.values())
    label(f"{title}   worst {worst:.1f} mV, {worst / args.volts / 10:.2f}%",
          die[0], y_top + 0.04 * die_height, 0.055 * die_height)
    y_top = y0 - gap

# Scale bar with ticks every 2 mV and the limit
bar_x0 = die_width + 0.09 * die_width
bar_x1 = bar_x0 + 0.04 * die_width
bar_y0 = y_top + gap
bar_y1 = 0.0
for step in range(STEPS):
    y_low = bar_y0 + (bar_y1 - bar_y0) * step / STEPS
    y_high = bar_y0 + (bar_y1 - bar_y0) * (step + 1) / STEPS
    box(step_layers[step], bar_x0, y_low, bar_x1, y_high)
box(frame_layer, bar_x0, bar_y0, bar_x1, bar_y1)
for millivolts in range(0, int(args.scale) + 1, 2):
    y = bar_y0 + (bar_y1 - bar_y0) * millivolts / args.scale
    box(frame_layer, bar_x1, y, bar_x1 + 0.01 * die_width, y)
    label(f"{millivolts}", bar_x1 + 0.02 * die_width, y - 0.02 * die_height, 0.045 * die_height)
limit_mv = args.limit * args.volts * 10.0
y = bar_y0 + (bar_y1 - bar_y0) * limit_mv / args.scale
box(limit_layer, bar_x0 - 0.01 * die_width, y - 0.15, bar_x1 + 0.01 * die_width, y + 0.15)
label("mV", bar_x0, bar_y1 + 0.04 * die_height, 0.05 * die_height)
label(f"{args.limit}%", bar_x0 - 0.075 * die_width, y - 0.02 * die_height, 0.04 * die_height)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, fill, frame, solid=True, width=1):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for step, layer_index in enumerate(step_layers):
    rgb = colour((step + 0.5) / STEPS)
    show(layer_index, rgb, rgb)
show(frame_layer, 0x000000, 0x000000, solid=False, width=1)
show(outline_layer, 0x000000, 0x000000, solid=False, width=2)
show(limit_layer, 0x000000, 0x000000, solid=True)
show(text_layer, 0x000000, 0x000000, solid=True)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
height = round(args.width * bounds.height() / bounds.width() * 1.04)
view.save_image(args.out, args.width, height)
print(f"{args.out}: {args.width} x {height} px, {len(panels)} panels")
