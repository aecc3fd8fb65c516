#!/usr/bin/env python3
"""Metal fill of a filled GDS as a list of boxes in microns, for the extraction."""

import argparse
import os
import sys

import klayout.db as db

from fill import FILL_DATATYPE, LAYERS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS that flow/fill.py wrote")
    parser.add_argument("--out", required=True, help="box list to write, one 'LAYER x0 y0 x1 y1' a line")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Activ fill is left out, because the extraction rules start at Metal1.
    total = 0
    with open(args.out + ".part", "w") as out:
        for name, layer, *_ in LAYERS:
            index = layout.find_layer(layer, FILL_DATATYPE)
            count = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    box = shape.dbbox()
                    out.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                    count += 1
            print(f"{name}: {count} fill shapes")
            total += count
    if not total:
        os.remove(args.out + ".part")
        sys.exit(f"{args.gds} holds no metal fill on datatype {FILL_DATATYPE}")
    os.replace(args.out + ".part", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
