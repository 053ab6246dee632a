#!/usr/bin/env python3
"""Draw the small layouts on which the metal gap check is run.

Each is a top cell with one placed child, as the top holds its partitions:
the child draws an M3 pad of 90 x 34 nm and an M5 strap end of 120 nm, as a
partition's supply via stack on its outline rail does, and the top draws an
18 nm M3 wire whose end faces the pad and a 24 nm M5 wire whose end faces
the strap. In the bad layout the gaps are 14 nm on M3 (the top's gap at its
router's north and south edges) and 20 nm on M5; in the good one they are
the least spacings, 18 and 24 nm. Both gaps face an edge of 36 nm or less.

    python3 tests/cases/metal_gaps_layout.py --gap-m3 14 --gap-m5 20 OUT.gds
"""

import argparse

import klayout.db as kdb


def box(x0, y0, x1, y1):
    """A box from nm."""
    return kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gap-m3", type=float, required=True, help="nm")
    parser.add_argument("--gap-m5", type=float, required=True, help="nm")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.00025
    m3 = layout.layer(30, 0)
    m5 = layout.layer(50, 0)
    top = layout.create_cell("gaps_top")
    child = layout.create_cell("gaps_partition")

    # the partition: pad and strap end, placed mirrored as bank 2 is
    child.shapes(m3).insert(box(0, 0, 90, 34))
    child.shapes(m5).insert(box(1000, -2000, 1120, 23))
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(kdb.DTrans.M0, kdb.DVector(5.0, 5.0))))

    # the top's wires: after the mirror the pad spans y 4.966 to 5.0 um and
    # the strap ends at y 4.977 um
    pad_bottom = 5000 - 34
    top.shapes(m3).insert(box(5036, pad_bottom - args.gap_m3 - 198, 5054, pad_bottom - args.gap_m3))
    strap_bottom = 5000 - 23
    top.shapes(m5).insert(box(6048, strap_bottom - args.gap_m5 - 500, 6072, strap_bottom - args.gap_m5))

    layout.write(args.out)


if __name__ == "__main__":
    main()
