#!/usr/bin/env python3
"""Add to a block's abstract the metal that its layout draws past the outline.

The abstract's obstructions end at the outline, so that a wire of the level
above can reach a pin on the edge. The layout's metal does not end there:
rails on the outline's rows stand half their width past it, and the via
stacks and straps of the supply grid on those rails further (on the
partitions, M1 and M2 9 nm, M3 17 nm, M4 12 nm and M5 23 nm past the north
and south edges). Where the abstract leaves that out, the level above routes
a wire its spacing from the outline, and so too near to that metal. This
script reads the block's GDS, takes every shape of the routing and cut
layers that crosses the outline, and adds the part of it outside the
outline to the abstract's obstructions, merged on each layer.

Exit status 0 when the abstract was written, 2 when the GDS, its top cell,
the abstract's outline or its obstructions can't be read.
"""

import argparse
import re
import sys

import klayout.db as kdb

# LEF layer: GDS layer and datatype, from the platform's layer map
LAYERS = [
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
    ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
# width of the frame searched on each side of the outline, in um
FRAME = 0.5


def overhang(gds, top_name, width, height):
    """Pieces past the outline of each layer's shapes, as (layer, box in um)."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {gds}")
    dbu = layout.dbu
    outline = kdb.DBox(0, 0, width, height)
    frames = [
        kdb.DBox(-FRAME, -FRAME, width + FRAME, FRAME),
        kdb.DBox(-FRAME, height - FRAME, width + FRAME, height + FRAME),
        kdb.DBox(-FRAME, -FRAME, FRAME, height + FRAME),
        kdb.DBox(width - FRAME, -FRAME, width + FRAME, height + FRAME),
    ]
    pieces = []
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        outside = kdb.Region()
        for frame in frames:
            shapes = top.begin_shapes_rec_overlapping(index, frame.to_itype(dbu))
            while not shapes.at_end():
                outside.insert(shapes.shape().polygon.transformed(shapes.trans()))
                shapes.next()
        outside -= kdb.Region(outline.to_itype(dbu))
        # merged, and cut into rectangles
        for polygon in outside.merged().each():
            for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = part.bbox().to_dtype(dbu)
                pieces.append((name, (round(box.left, 3), round(box.bottom, 3),
                                      round(box.right, 3), round(box.top, 3))))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(sizes) != 1:
        print(f"abstract overhang: {args.lef} has {len(sizes)} SIZE lines, not one", file=sys.stderr)
        return 2
    width, height = float(sizes[0].group(1)), float(sizes[0].group(2))
    try:
        pieces = overhang(args.gds, args.top, width, height)
    except (RuntimeError, ValueError) as error:
        print(f"abstract overhang: {error}", file=sys.stderr)
        return 2

    # the new rectangles go at the end of the obstruction section
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        print(f"abstract overhang: {args.lef} has {len(starts)} OBS sections, not one", file=sys.stderr)
        return 2
    end = next((number for number in range(starts[0] + 1, len(lines)) if lines[number].strip() == "END"), None)
    if end is None:
        print(f"abstract overhang: {args.lef}: the OBS section has no END", file=sys.stderr)
        return 2
    added = []
    layer = None
    for name, (x0, y0, x1, y1) in pieces:
        if name != layer:
            added.append(f"    LAYER {name} ;")
            layer = name
        added.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines[end:end] = added
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))

    counts = {}
    for name, _ in pieces:
        counts[name] = counts.get(name, 0) + 1
    reach = {}
    for name, (x0, y0, x1, y1) in pieces:
        past = max(-x0, -y0, x1 - width, y1 - height)
        reach[name] = max(reach.get(name, 0.0), past)
    summary = ", ".join(f"{name} {counts[name]} ({reach[name] * 1000:.0f} nm)" for name, _ in LAYERS if name in counts)
    print(f"abstract overhang: {args.lef}: {len(pieces)} obstructions past the outline"
          + (f": {summary}" if summary else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
