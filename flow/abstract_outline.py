#!/usr/bin/env python3
"""Cut a block abstract to the layout's outline and clear its pins."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# The abstract is in microns, the database unit is 1 nm.
UNIT = 1000


def read_outline(def_path):
    """DIEAREA of a DEF as a polygon in nm, read from the header alone."""
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                factor = UNIT // scale
                return kdb.Polygon([kdb.Point(x * factor, y * factor) for x, y in points])
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{def_path}: no DIEAREA before COMPONENTS")


def read_pitches(tech_path):
    pitches = {}
    layer = None
    for line in tech_path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1].rstrip(";"))
    return pitches


def microns(value):
    return round(float(value) * UNIT)


def pin_shapes(lef_text):
    """Pin shapes of the abstract by layer, as one region a layer."""
    shapes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef_text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (microns(value) for value in words[1:5])
                shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
    return shapes


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.area() != box.area():
                raise SystemExit(f"the outline has a part that is no rectangle: {part}")
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def number(value):
    return f"{value / UNIT:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="abstract with a blocked bounding box")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed layout")
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    outline = read_outline(args.def_path)
    region = kdb.Region(outline)
    pitches = read_pitches(args.tech)
    text = args.lef.read_text()

    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    box = outline.bbox()
    if not size or (microns(size.group(1)), microns(size.group(2))) != (box.width(), box.height()):
        raise SystemExit(f"{args.lef}: SIZE does not match the outline's bounding box {box}")

    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{args.lef}: no OBS section")
    layers = [line.split()[1] for line in text[start:end].splitlines() if line.strip().startswith("LAYER ")]

    # Obstructions
    # The outline goes on the OVERLAP layer, which marks a block that is no
    # rectangle. Every layer that the layout uses is blocked over the L, less
    # the pins with one pitch around them, so that the notch stays free and
    # each pin can be reached from outside.
    pins = pin_shapes(text)
    points = " ".join(f"{number(point.x)} {number(point.y)}" for point in outline.each_point_hull())
    lines = ["  OBS", "    LAYER OVERLAP ;", f"      POLYGON {points} ;"]
    for layer in layers:
        blocked = region.dup()
        if layer in pins:
            clearance = microns(pitches.get(layer, 0.0))
            blocked -= pins[layer].sized(clearance)
        lines.append(f"    LAYER {layer} ;")
        for shape in rectangles(blocked):
            lines.append(f"      RECT {number(shape.left)} {number(shape.bottom)} {number(shape.right)} {number(shape.top)} ;")
    lines.append("  END")

    args.out.write_text(text[:start + 1] + "\n".join(lines) + text[end + len("\n  END"):])
    print(f"{args.out}: outline of {len(points.split()) // 2} vertices, {len(layers)} layers blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
