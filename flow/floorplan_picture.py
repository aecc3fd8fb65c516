#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: the outline, the labelled SRAMs and the units' regions."""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the leading part of a register's name, in drawing order
UNITS = [
    ("u_corr", "correlator", 0x4e79a7),
    ("u_sorter", "sorter", 0xf28e2b),
    ("u_est.u_fft", "FFT", 0x59a14f),
    ("u_est", "estimator", 0xb07aa1),
    ("u_dwell", "dwell", 0xedc948),
    ("u_ring", "ring", 0xe15759),
    ("u_regs_smp", "ring", 0xe15759),
    ("u_resp", "ring", 0xe15759),
    ("u_xbuf", "crossing buffer", 0x76b7b2),
    ("u_agc", "AGC", 0xff9da7),
    ("u_capture", "capture", 0x9c755f),
]

# SRAMs by their wrapper
MACRO_LABELS = {
    "u_xbuf": "xbuf", "u_mid": "mid", "u_fft0": "fft0", "u_fft1": "fft1", "u_spec": "spec",
    "u_recip": "recip", "u_codes": "codes", "u_resid": "resid", "u_resp": "resp",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--tile", type=float, default=30.0, help="region tile in um")
args = parser.parse_args()

text = open(args.def_file).read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die_match = re.search(r"^DIEAREA (.*?);", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units_match and die_match and components):
    sys.exit(f"{args.def_file}: no UNITS, DIEAREA or COMPONENTS")
dbu = int(units_match[1])
die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match[1])]
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

# Macro sizes from the kit's LEF views, as the DEF gives only the origin
sram_lef = "{}/ihp-sg13g2/libs.ref/sg13g2_sram/lef".format(__import__("os").environ["PDK_ROOT"])


def macro_size(master):
    lef = open(f"{sram_lef}/{master}.lef").read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    return float(size[1]), float(size[2])


component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
macros = []
tiles = collections.defaultdict(collections.Counter)
tile = args.tile * dbu
for entry in components[1].split(";"):
    found = component.search(entry)
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    name = name.replace("\\", "")
    x, y = int(x), int(y)
    if master.startswith("RM_IHPSG13_"):
        width, height = macro_size(master)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        parts = name.split(".")
        label = next((MACRO_LABELS[part] for part in parts if part in MACRO_LABELS), name)
        macros.append((label, x, y, int(width * dbu), int(height * dbu)))
        continue
    for prefix, unit, _ in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            tiles[(int(x // tile), int(y // tile))][unit] += 1
            break
if len(macros) != 9:
    sys.exit(f"{args.def_file}: {len(macros)} SRAMs found, 9 expected")

# Layout
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
colors = {}
for _, unit, color in UNITS:
    colors.setdefault(unit, color)
layers = {unit: layout.layer(index + 10, 0) for index, unit in enumerate(colors)}
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)



def centred(label, point):
    text = db.Text(label, db.Trans(point))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    return text


top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))
centres = collections.defaultdict(list)
for (column, row), counts in tiles.items():
    unit, _ = counts.most_common(1)[0]
    box = db.Box(int(column * tile), int(row * tile), int((column + 1) * tile), int((row + 1) * tile))
    top.shapes(layers[unit]).insert(box)
    centres[unit].append(box.center())
for label, x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
    top.shapes(label_layer).insert(centred(label, db.Point(x + width // 2, y + height // 2)))

# Unit names at the middle of each unit's largest group of tiles
for unit, points in centres.items():
    region = db.Region([db.Box(point.x - int(tile / 2), point.y - int(tile / 2),
                               point.x + int(tile / 2), point.y + int(tile / 2)) for point in points]).merged()
    largest = max(region.each(), key=lambda polygon: polygon.area())
    if largest.area() < 16 * tile * tile:
        continue
    top.shapes(label_layer).insert(centred(unit, largest.bbox().center()))

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()


def show(layer_index, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for unit, layer_index in layers.items():
    show(layer_index, colors[unit], colors[unit], 0)
show(macro_layer, 0xd0d0d0, 0x404040, 0, 1)
show(outline_layer, 0xffffff, 0x000000, 1, 2)
show(label_layer, 0x000000, 0x000000, 0, 1)
view.zoom_fit()
height = int(args.width * (max(y for _, y in die) - min(y for _, y in die))
             / (max(x for x, _ in die) - min(x for x, _ in die)))
view.save_image(args.out, args.width, height)
print(f"{args.out}: {len(macros)} SRAMs, {sum(sum(counts.values()) for counts in tiles.values())} registers in "
      f"{len(tiles)} tiles of {args.tile:g} um")
