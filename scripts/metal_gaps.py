#!/usr/bin/env python3
"""Measure every gap between metal shapes of a GDS against each layer's
least spacing, over the whole die and at edges of every length.

The kit's rule deck drops a spacing marker that touches an edge of 36 nm or
less on M1 to M3 (its M1.S.1 to M3.S.1), so a wire end or a via's end cap
that comes too close to another shape passes it; and the sign-off run reads
sampled windows of a large die only. This check reads the whole die, all
shapes of all cells as placed, and reports each pair of edges of one metal
layer that face each other closer than the layer's least spacing in the
kit's technology LEF (M1 to M3 18 nm, M4 and M5 24 nm, M6 and M7 32 nm, M8
and M9 40 nm), measured euclidean, so that corners count too. A gap of 0 between
shapes that touch or overlap is not a gap: they merge.

Exit status 0 when no gap is short, 1 when any is, 2 when the GDS can't be
read or a layer is missing from it.
"""

import argparse
import sys

import klayout.db as kdb

# GDS layer, datatype and least spacing in nm, from the kit's technology LEF
LAYERS = {
    "M1": (19, 0, 18),
    "M2": (20, 0, 18),
    "M3": (30, 0, 18),
    "M4": (40, 0, 24),
    "M5": (50, 0, 24),
    "M6": (60, 0, 32),
    "M7": (70, 0, 32),
    "M8": (80, 0, 40),
    "M9": (90, 0, 40),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="write every marker here")
    parser.add_argument("--limit", type=int, default=20, help="markers printed per layer")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"metal gaps: cannot read {args.gds}: {error}", file=sys.stderr)
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"metal gaps: no cell {args.top} in {args.gds}", file=sys.stderr)
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"metal gaps: {args.gds} has {len(tops)} top cells; name one with --top",
                  file=sys.stderr)
            return 2
        top = tops[0]
    dbu = layout.dbu

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    lines = []
    total = 0
    failed = False
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"metal gaps: unknown layer {name}", file=sys.stderr)
            return 2
        number, datatype, spacing_nm = LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"metal gaps: {args.gds} has no {name} ({number}/{datatype})", file=sys.stderr)
            failed = True
            continue
        region = kdb.Region(top.begin_shapes_rec(index), store)
        shapes = region.count()
        spacing = int(round(spacing_nm * 1e-3 / dbu))
        pairs = region.space_check(spacing, False, kdb.Metrics.Euclidian)
        # each gap is found from both of its edges; keep one of the two
        seen = {}
        for pair in pairs.each():
            edges = tuple(sorted([str(pair.first), str(pair.second)]))
            if edges in seen:
                continue
            centre = pair.bbox().center()
            seen[edges] = (centre.x * dbu, centre.y * dbu, pair.distance() * dbu * 1e3,
                           pair.first.length() * dbu * 1e3, pair.second.length() * dbu * 1e3)
        found = sorted(seen.values())
        total += len(found)
        print(f"{name}: {len(found)} gaps under {spacing_nm} nm in {shapes} shapes")
        for x, y, gap, first, second in found[: args.limit]:
            print(f"  {name} gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, facing edge parts {first:.0f} and {second:.0f} nm")
        for x, y, gap, first, second in found:
            lines.append(f"{name}\t{x:.3f}\t{y:.3f}\t{gap:.1f}\t{first:.0f}\t{second:.0f}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("layer\tx_um\ty_um\tgap_nm\tedge_part1_nm\tedge_part2_nm\n")
            handle.write("".join(line + "\n" for line in lines))
    if failed:
        return 2
    print(f"metal gaps: {total} gaps under the least spacing in {args.gds} ({top.name})")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
