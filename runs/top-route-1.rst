top-route-1: the top through its clock tree and routing to GDS
===============================================================

The top was taken from its placement through the clock tree, routing, fill
and GDS for the first time, on the views of the routed bank and router
(views stage: abstract, netlist, SPEF and SDC, and Liberty of each corner
written in a session of its own from constraints without the port drivers)::

    make top-final top-views LAYOUT_THREADS=8

It took several attempts, each started from the stage that its change
touched. What each attempt showed and what changed:

==  ==========================================  ====================================================
#   Seen                                        Change
==  ==========================================  ====================================================
1   Global route: 749 nets cannot cross the     The route stage gave every level M2 to M6; the top
    west half (604 tracks)                      now routes on M2 to M7, its only layer over the
                                                partitions
2   Detailed route stops: 906 bank pins have    Bank pins on M4 alone and the bank 106.92 um tall,
    no access point, in orientations R0 and     an odd multiple of 1.08 um, so that a copy mirrored
    MX                                          about x keeps its pins on the M4 tracks; the upper
                                                banks start on the 2.16 um step (specification,
                                                *Floorplan*)
3   Global route: 381 nets leave the west       The channel between the west banks 9.72 um (from
    channel by a mouth of 352 tracks            7.56), and a soft placement blockage keeps the
                                                loader and counters out of it past its first 10 um
4   7,527 markers, all at the router's north    The partitions' abstracts are clipped to their
    and south edges: every wire into a pin      outline; the bloat of 23 nm past it shut in every
    shorts with the bloated obstruction         edge pin
5   65 markers at the router's pins, where      The router's pins stand two tracks apart (one
    neighbouring pins are reached by vias       before)
    beside the edge
6   721 markers in front of the router's link   A soft placement blockage over the junction of the
    pins, where the link adapter was packed     east channel and the centre column
7   Hold at FF -75 to -148 ps on the global     Clock tree (below)
    routes, with the top's registers spread
    over 190 ps
==  ==========================================  ====================================================

Clock tree
----------

Three trees were built and judged on the global routes, from the same
placement (estimates in the tree stage, then a global route with its
parasitics):

=====================================  ===========  ==============  ===========  =========
Tree                                   Tree stage   Top registers   Hold FF at   Setup SS
                                       spread (FF)  at global       global       at global
                                                    route (FF)      route        route
=====================================  ===========  ==============  ===========  =========
feeds beside each partition pin on     12 ps        331 to 521 ps   -148.5 ps    -141.6 ps
one net from the root, trimmed by
delay cells, one branch buffer a side
root in the strip, the tree builder    20 ps        312 to 404 ps   -69.7 ps     +4.9 ps
below it for registers and partition
pins (kept)
the tree builder alone from the port   20 ps        280 to 370 ps   -62.6 ps     +13.8 ps
=====================================  ===========  ==============  ===========  =========

With feeds, the nets from the root to the feeds came 170 ps later at FF on
the global routes than estimated, and the partitions' registers no longer
met the top's. The tree builder takes a partition's insertion delay from
its view (``max_clock_tree_path``) and reaches its pin that much early. The
kept tree has a designed root, ``clk_root`` beside the pin and
``clk_centre`` in the logic strip above the router, and the tree builder's
tree below it; the plain tree is a little better on hold but has no root of
its own to freeze for the ECO. The remaining hold misses on the global
routes are repaired there.

Result
------

Setup at SS and hold at FF, in ps; estimated wires up to the global route,
then the flow's extraction.

==========================  =====  ======  =======  =========
Stage                       Clock  WNS     Hold FF  Instances
==========================  =====  ======  =======  =========
placed                      0.980  -22.4   -9.6     9,266
tree built                  0.943  -185.2  -34.1    9,562
setup and hold repaired     0.943  +2.1    +12.0    9,255
global route                0.943  +25.3   -59.0    9,255
repaired on global routes   0.943  +20.8   +12.1    11,120
extracted                   0.943  +50.5   +7.8     -
extracted                   0.980  +64.2   +12.8    -
==========================  =====  ======  =======  =========

The tree stage's balance, mean register arrival in ps (a partition's pin
arrival plus the insertion delay of its view):

======  =====  ======  ======  ======  ======  ======
Corner  top    bank 0  bank 1  bank 2  bank 3  router
======  =====  ======  ======  ======  ======  ======
SS      496.1  474.0   461.8   474.0   461.7   480.7
FF      311.3  299.7   296.6   299.7   296.6   304.5
======  =====  ======  ======  ======  ======  ======

The die is 339.12 x 223.56 um (1.52:1). Global routing ended with 681
tracks over the adjusted capacity, most on M2 and M4 around (208.6, 116.3)
to (210.9, 118.6) um, where the east channel meets the centre column, and
none over the real capacity. Detailed routing left 6 markers after five
calls, M5 spacing beside the router's east pins at x = 200.1 um. The GDS
holds the partitions' own layouts.

Not run here
------------

Sign-off of this layout is recorded in signoff-top-1, and the flat timing
across the hierarchy in flat-1.
