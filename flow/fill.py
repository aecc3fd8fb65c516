#!/usr/bin/env python3
"""Metal and Activ fill of the merged GDS, inside the L and clear of the notch."""

import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
PIN_DATATYPE = 2
OUTLINE = (189, 4)
SRAM_PREFIX = "RM_IHPSG13_"
# The die is filled in vertical bands, each layer and band a job of its own.
BANDS = 8

# Fill by layer
# Each layer is filled in passes, and each pass tiles what the last one left
# with one shape (width, height), turned on a vertical layer: squares, then
# strips along the preferred direction for the gaps between wires, then the
# smallest shape. The kit asks for metal fill of 1 to 5 um, 0.42 um apart and
# from metal (MFil.a1, MFil.a2, MFil.b, MFil.c), and for top metal fill of 5
# to 10 um, 3 um apart and from metal (TM1Fil, TM2Fil).
#
# The windows of the density rules that reach into the notch count its area,
# so the L beside it needs over 40% to make 25%. Metal keeps 0.45 um off
# wires for that, and Metal1, which finds room only in halos and channels,
# the kit's 0.42 um and the largest squares. The top metals keep 4.9 um off
# their own metal, so that no fill lies in the band that the abstract leaves
# open around a supply pin.
METAL_PASSES = [(2.5, 2.5), (5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
TOP_PASSES = [(8.0, 8.0), (10.0, 5.0), (5.0, 5.0)]
LAYERS = [
    # name, layer, horizontal, space to metal, space between fill, edge, passes
    ("Metal1", 8, True, 0.42, 0.42, 1.0, [(5.0, 5.0)] + METAL_PASSES),
    ("Metal2", 10, False, 0.45, 0.45, 1.0, METAL_PASSES),
    ("Metal3", 30, True, 0.45, 0.45, 1.0, METAL_PASSES),
    ("Metal4", 50, False, 0.45, 0.45, 1.0, METAL_PASSES),
    ("Metal5", 67, True, 0.45, 0.45, 1.0, METAL_PASSES),
    ("TopMetal1", 126, False, 4.9, 3.0, 3.0, TOP_PASSES),
    ("TopMetal2", 134, True, 4.9, 3.0, 3.0, TOP_PASSES),
]

# Cells and SRAMs
# Metal1 of a cell stays inside its box, so the boxes stand in for it and only
# the wires of the top cell are read. Fill cells hold nothing but their rails,
# so Metal1 fill may go over them between the rails. Metal below Metal5 stays
# off the SRAMs, whose layout is the kit's.
CELL_LAYER = 8
FILL_CELLS = "sg13g2_fill_*"
SRAM_LAYERS = {8, 10, 30, 50}
SRAM_MARGIN = 0.5

# Activ fill is a device layer, so it stays off every cell and takes only the
# halos and channels without rows. Activ, GatPoly, Cont, NWell and TRANS all
# lie in cells, whose boxes stand in for them. The fill keeps 1 um from
# Activ, NWell, nBuLay and TRANS and 1.1 um from GatPoly and Cont (AFil.c1,
# AFil.c, AFil.d, AFil.e), with shapes of 1 to 5 um, 0.42 um apart (AFil.a,
# AFil.a1, AFil.b).
ACTIV = 1
ACTIV_KEEP = [(1, 1.0), (5, 1.1), (6, 1.1), (31, 1.0), (32, 1.0), (26, 1.0)]
ACTIV_PASSES = [(4.0, 4.0), (4.0, 1.0), (1.0, 1.0)]
ACTIV_GAP = 0.6
ACTIV_EDGE = 1.0


def um(value):
    return int(round(value * 1000))


def shapes(layer, datatypes, area, recursive=True, cells=None):
    """Merged shapes of a layer that touch an area, of the named cells alone if given."""
    region = db.Region()
    for datatype in datatypes:
        index = LAYOUT.find_layer(layer, datatype)
        if index is None:
            continue
        found = TOP.begin_shapes_rec_touching(index, area)
        if not recursive:
            found.max_depth = 0
        if cells:
            found.unselect_all_cells()
            found.select_cells(cells)
        region += db.Region(found)
    region.merge()
    return region


def fill(free, layer, passes, gap, horizontal=True):
    """Tiles the free region pass by pass and returns the fill boxes.

    Each tile is the fill shape with half the gap around it, so tiles that
    abut keep the gap. The free region therefore ends half a gap short of the
    spacing that the fill keeps. A polygon in which a pass places no tile
    comes back apart from the leftovers of the others, and goes on to the
    next pass with them.
    """
    target = LAYOUT.layer(layer, FILL_DATATYPE)
    work = LAYOUT.create_cell("FILL_WORK")
    remaining = free
    boxes = []
    for width, height in passes:
        if not horizontal:
            width, height = height, width
        tile = LAYOUT.create_cell("FILL_TILE")
        tile.shapes(target).insert(db.Box(0, 0, um(width), um(height)))
        footprint = db.Box(-um(gap / 2), -um(gap / 2), um(width + gap / 2), um(height + gap / 2))
        left = db.Region()
        untouched = db.Region()
        work.fill_region(remaining, tile.cell_index(), footprint, None, left, db.Vector(0, 0), untouched)
        work.flatten(True)
        for shape in work.shapes(target).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        work.shapes(target).clear()
        remaining = left + untouched
        if remaining.is_empty():
            break
    LAYOUT.delete_cell(work.cell_index())
    return boxes


def fill_band(job):
    """Fill of one layer in one vertical band of the die.

    Fill keeps half a gap inside its band, so the bands can be filled apart.
    """
    name, band = job
    x0, x1 = band
    die = OUTLINE_REGION.bbox()
    area = db.Box(x0, die.bottom, x1, die.top)
    reach = area.enlarged(um(10), um(10))
    inside = OUTLINE_REGION & db.Region(area)
    started = time.time()
    if name == "Activ":
        keep = CELLS.sized(um(max(space for _, space in ACTIV_KEEP)))
        for layer, space in ACTIV_KEEP:
            keep += shapes(layer, [0], reach, recursive=False).sized(um(space))
        free = (inside.sized(-um(ACTIV_EDGE - ACTIV_GAP / 2)) & db.Region(area)) - keep.sized(-um(ACTIV_GAP / 2))
        boxes = fill(free, ACTIV, ACTIV_PASSES, ACTIV_GAP)
        return name, ACTIV, boxes, time.time() - started
    _, layer, horizontal, space, gap, edge, passes = next(entry for entry in LAYERS if entry[0] == name)
    if layer == CELL_LAYER:
        metal = shapes(layer, [0, PIN_DATATYPE], reach, recursive=False) + (LOGIC & db.Region(reach))
        metal += shapes(layer, [0], reach, cells=FILL_CELLS)
    else:
        metal = shapes(layer, [0, PIN_DATATYPE], reach)
    free = (inside.sized(-um(edge - gap / 2)) & db.Region(area)) - metal.sized(um(space - gap / 2))
    if layer in SRAM_LAYERS:
        free -= SRAMS.sized(um(SRAM_MARGIN - gap / 2))
    boxes = fill(free, layer, passes, gap, horizontal)
    return name, layer, boxes, time.time() - started


def main():
    global LAYOUT, TOP, OUTLINE_REGION, CELLS, LOGIC, SRAMS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--out", required=True, help="filled GDS to write")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    TOP = LAYOUT.top_cell()
    outline_index = LAYOUT.find_layer(*OUTLINE)
    OUTLINE_REGION = db.Region(TOP.shapes(outline_index)) if outline_index is not None else db.Region()
    if OUTLINE_REGION.count() != 1:
        sys.exit(f"{args.gds}: {OUTLINE_REGION.count()} outline shapes on {OUTLINE[0]}/{OUTLINE[1]} in {TOP.name}, not one")
    for name, layer, *_ in LAYERS + [("Activ", ACTIV)]:
        index = LAYOUT.find_layer(layer, FILL_DATATYPE)
        if index is not None and not TOP.shapes(index).is_empty():
            sys.exit(f"{args.gds} holds {name} fill already")
    total = OUTLINE_REGION.area() / 1e6

    # Cells and SRAMs
    CELLS = db.Region()
    LOGIC = db.Region()
    SRAMS = db.Region()
    for instance in TOP.each_inst():
        name = LAYOUT.cell(instance.cell_index).name
        CELLS.insert(instance.bbox())
        if not name.startswith(FILL_CELLS[:-1]):
            LOGIC.insert(instance.bbox())
        if name.startswith(SRAM_PREFIX):
            SRAMS.insert(instance.bbox())
    CELLS.merge()
    LOGIC.merge()
    SRAMS.merge()
    print(f"{TOP.name}: {SRAMS.count()} SRAMs, L of {total:.0f} um2", flush=True)

    # Jobs
    # The workers are forked from this process and share the layout read above.
    die = OUTLINE_REGION.bbox()
    edges = [die.left + (die.width() * index) // BANDS for index in range(BANDS + 1)]
    bands = list(zip(edges, edges[1:]))
    jobs = [(name, band) for name, *_ in LAYERS for band in bands] + [("Activ", band) for band in bands]
    found = {}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for name, layer, boxes, seconds in pool.imap_unordered(fill_band, jobs):
            found.setdefault((name, layer), []).append((boxes, seconds))

    for name, layer in [(entry[0], entry[1]) for entry in LAYERS] + [("Activ", ACTIV)]:
        target = TOP.shapes(LAYOUT.layer(layer, FILL_DATATYPE))
        count = 0
        area = 0
        for boxes, _ in found[(name, layer)]:
            for box in boxes:
                target.insert(db.Box(*box))
                area += (box[2] - box[0]) * (box[3] - box[1])
            count += len(boxes)
        seconds = sum(seconds for _, seconds in found[(name, layer)])
        print(f"{name}: {count} fill shapes, {100 * area / 1e6 / total:.1f}% of the L, {seconds:.0f} s of work")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    LAYOUT.write(args.out + ".part", options)
    os.replace(args.out + ".part", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
