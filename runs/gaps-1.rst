gaps-1: M3 wire ends 14 nm from the router's pads, and the abstract that let them through
=========================================================================================

The tops of all three revisions, built from commit 70b0c50, held two M3
gaps under the kit's 18 nm, at (139.401, 197.664) and (198.801, 25.896)
um, which the sign-off command's DRC had passed in signoff-5. This record
measures every gap of every level, finds the cause, and measures again
after the fix (commits 7933c51 and 55870fa).

Commands, in an empty build folder::

    ln -sfn /var/cache/nrx-build build
    make -j3 step-layout-fast-top                 # 70b0c50: the three revisions, 04:50 to 05:02
    python3 scripts/metal_gaps.py build/LEVEL/REVISION/final.gds --threads 3
    make -j3 step-layout-fast-top                 # 7933c51: views and tops again, 05:20 to 05:28

Where the gaps were
-------------------

``scripts/metal_gaps.py`` reads the whole GDS with every cell as placed and
reports each pair of edges of one metal layer that face each other closer
than the layer's least spacing (M1 to M3 18 nm, M4 and M5 24 nm, M6 and M7
32 nm, M8 and M9 40 nm), measured euclidean, at edges of any length. On
the layouts of 70b0c50, last lines of each top::

    M3: 2 gaps under 18 nm in 2477905 shapes
      M3 gap 14.0 nm at (139.401, 197.664) um, edges 18 and 40 nm
      M3 gap 14.0 nm at (198.801, 25.896) um, edges 18 and 40 nm
    metal gaps: 2 gaps under the least spacing in build/top/eco/final.gds (nrx_top)

The same two gaps, and no other on M1 to M9, are in ``build/top/eco943``
and ``build/top/eco909``; the bank's and the router's base layouts have no
gap on M1 to M6. (That run printed the edge lengths as "edges"; they are
the parts of the two edges that face each other, and the script now says
so.)

At both places a top-level M3 wire (nets ``_01905_`` and ``net5298``) ends
in the 18 nm wide end cap of its M2 via, and that end cap stands 14 nm
from a 90 x 34 nm M3 pad of the router's VSS via stack: the stack from
the router's M2 rail on its north (y 197.640 um) or south (y 25.920 um)
edge up to an M5 strap. The pad reaches 17 nm past the router's outline;
the wire's end stands 31 nm from the outline.

The cause
---------

The metal of each partition drawn past its outline, from its GDS
(``scripts/abstract_overhang.py``, the same in the base and both ECO
revisions):

=========  ====================  ====================
Layer      Bank: pieces, reach   Router: pieces, reach
=========  ====================  ====================
M1, M2     2 each, 9 nm          2 each, 9 nm
V1         3,276, 9 nm           3,384, 9 nm
V2         66, 9 nm              72, 9 nm
M3         22, 17 nm             24, 17 nm
V3, M4     44 and 22, 12 nm      48 and 24, 12 nm
V4         44, 12 nm             48, 12 nm
M5         22, 23 nm             24, 23 nm
=========  ====================  ====================

All of it lies on the north and south edges: the M1 and M2 rails of the
first and last rows are centred on the outline, and the via stacks from
those rails to the M5 straps, and the straps' ends, reach further. The
views step clipped the abstract's obstructions to the outline, so that
the top's wires could reach the edge pins (top-route-1), and the top's
router kept its spacing from that edge, not from the metal past it.

The fix (7933c51): the views step adds each piece of metal and via past
the outline to the abstract's obstructions, merged on each layer. The
bank's abstract gains 3,500 rectangles, the router's 3,628, and the top's
own 11,568, for the banks' edges and its own rows on the die's north and
south edges. The partitions' layouts are unchanged; the top is built again
from its floorplan on the new abstracts.

After the fix
-------------

The flow's own figures for the top (its extraction, setup at SS and hold
at FF), before and after:

=========================  =====================  =====================
Stage                      70b0c50                7933c51
=========================  =====================  =====================
base layout, 0.980 ns      +51.0 / +11.9 ps       +79.1 / +12.5 ps
base layout, 0.943 ns      +22.7 / +11.9 ps       +42.1 / +12.5 ps
hold ECO, cells added      3                      6
detailed route markers     0                      0
1.06 GHz round             no change              no change
grade round 2, 0.909 ns    +10.2 ps, 17 ends      +20.7 ps, 1 end
grade round 3, 0.909 ns    +15.8 / +11.7 ps,      +20.7 / +12.5 ps,
                           156 ends               137 ends
=========================  =====================  =====================

The sign-off figures of the new layouts are in signoff-6, whose
``make signoff`` runs the gap check on the final GDS of every level and
revision.

``make metal-gaps-fault`` draws a partition's pad and strap end beside a
wire end 14 nm and 20 nm from them; the check fails as it should::

      M3 gap 14.0 nm at (5.045, 4.959) um, facing edge parts 18 and 40 nm
      M5 gap 20.0 nm at (6.060, 4.967) um, facing edge parts 24 and 50 nm
    metal gap check fails as it should on the bad layout
    metal gap check passes on the good layout, with gaps of 18 and 24 nm

What the check does not do: it holds every gap to the layer's least
spacing only. The kit's wider spacings at short edges (M1 to M3 S.2 to
S.5, 25 to 31 nm) and its other rules are judged by the sign-off command's
deck alone, on its sampled windows.

The sign-off command's DRC with another draw of windows, on the new base
top from signoff-6's clone (commit 8cb5a9c, layouts of 55870fa)::

    signoff run signoff/top.toml --only drc --seed 1 --out /var/cache/nrx-logs/drc1-top -j 4
    PASS  drc          3 of 3 items passed, 4524 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others

It was not run on the 1.06 GHz and grade tops, nor on release 1.4's.
