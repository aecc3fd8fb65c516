#!/usr/bin/env python3
"""Die and core polygons of the L outline, the core on the site and row grid."""
import argparse
import math
import sys

SITE_UM = 0.48
ROW_UM = 3.78
CLEAR_X_UM = 20 * SITE_UM
CLEAR_Y_UM = 3 * ROW_UM


def on_grid(length, pitch):
    return math.floor(length / pitch + 1e-6) * pitch


def polygon(width, height, inner_x, inner_y):
    return [(0, 0), (width, 0), (width, inner_y), (inner_x, inner_y), (inner_x, height), (0, height)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["die", "core"])
    parser.add_argument("width", type=float, help="bounding box width in um")
    parser.add_argument("height", type=float, help="bounding box height in um")
    parser.add_argument("notch_width", type=float)
    parser.add_argument("notch_height", type=float)
    options = parser.parse_args()

    width, height = options.width, options.height
    inner_x, inner_y = width - options.notch_width, height - options.notch_height
    if min(inner_x, inner_y) < 100 or min(options.notch_width, options.notch_height) <= 0:
        sys.exit(f"outline.py: no L with a notch of {options.notch_width} x {options.notch_height} in {width} x {height}")

    if options.kind == "die":
        points = polygon(width, height, inner_x, inner_y)
    else:
        # The core keeps 20 sites and 3 rows clear of every edge, the notch's too.
        x0, y0 = CLEAR_X_UM, CLEAR_Y_UM
        points = [(x0 + x, y0 + y) for x, y in polygon(on_grid(width - 2 * x0, SITE_UM),
                                                      on_grid(height - 2 * y0, ROW_UM),
                                                      on_grid(inner_x - 2 * x0, SITE_UM),
                                                      on_grid(inner_y - 2 * y0, ROW_UM))]
    print(" ".join(f"{value:.2f}".rstrip("0").rstrip(".") for point in points for value in point))


if __name__ == "__main__":
    main()
