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
8   6 markers of M5 end-of-line and minimum     A 0.2 um strip of M5 closed to the router outside
    area beside the router's M4 pins (the       each partition edge with M4 and M6 pins; the
    routing check of sign-off); 273 inputs      top's inputs into a partition pin get a port
    into the router's pins without a port       buffer like any other
    buffer (electrical check)
9   Hold -1.1 to -1.4 ps at FF on the           Hold ECO on the routed database (below)
    extracted top and in the flat timing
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
then the flow's own extraction.

==========================  =====  ======  =======  =========
Stage                       Clock  WNS     Hold FF  Instances
==========================  =====  ======  =======  =========
placed, port buffers        0.980  -131.4  -9.9     9,625
tree built                  0.943  -454.6  -35.6    9,940
setup and hold repaired     0.943  -9.7    +12.0    9,545
global route                0.943  +9.7    -61.2    9,545
repaired on global routes   0.943  +11.3   +12.3    10,538
extracted                   0.943  +39.4   -         -
hold ECO, extracted         0.980  +58.4   +7.1     3 cells added
==========================  =====  ======  =======  =========

The tree stage's balance, mean register arrival in ps (a partition's pin
arrival plus the insertion delay of its view):

======  =====  ======  ======  ======  ======  ======
Corner  top    bank 0  bank 1  bank 2  bank 3  router
======  =====  ======  ======  ======  ======  ======
SS      484.0  462.6   465.1   463.4   465.2   461.5
FF      308.2  296.4   297.3   297.1   297.4   296.3
======  =====  ======  ======  ======  ======  ======

The die is 339.12 x 223.56 um (1.52:1). Global routing ended with 1,092
tracks over the adjusted capacity, most on M2 and M4 around (208.6, 104.9)
to (210.9, 107.2) um, where the east channel meets the centre column, and
none over the real capacity; detailed routing ended with no marker. The GDS
holds the partitions' own layouts.

Hold ECO
--------

The flow's hold figure of the routed top read -1.1 ps at FF, and the flat
timing -1.4 ps on a scan input of ``u_regs``. ``make top-eco``
(``flow/eco_hold.tcl``) extracts the routed top, puts a delay buffer in
front of every end under 4 ps of hold at FF (function mode and with
``scan_en`` free) and of every output port under 60 ps, locks every other
cell, routes the changed nets incrementally and writes the signed-off
database in ``build/top/eco/``::

    hold ends at FF under 4.0 ps, or output ports under 60.0 ps: 3
      u_regs.data_lo[9]$_SDFF_PP0_/SI 1.6 ps: hold_eco9185
      apb_pslverr 48.5 ps: hold_eco9186
      apb_pready 52.2 ps: hold_eco9187
    detailed route markers after the ECO: 0
    cells added: 3
    extracted        period_ps  980  wns_ss_ps    58.4  hold_ff_ps     7.1

Output ports take the wider margin because their budgets count from the
register nearest the mean clock arrival, and a session with one corner
(the flat timing, sign-off) picks another register of the pclk tree, whose
registers spread over 67 ps at FF: ``apb_pslverr`` read +48.5 ps in the
flow's session of two corners and -1.1 ps in the flat timing. A hold
figure read after the constraints were read a second time in one session
(-1.1 ps) was not reproduced by a fresh session (+7.1 ps), so the ECO
reports from its first reading.

Not run here
------------

Sign-off of the ECO's database is recorded in signoff-top-1, and the flat
timing across the hierarchy in flat-1. A picture of the worst paths was not
drawn: highlighting a path needs the layout viewer's selection, which the
picture script cannot use without a display; the worst paths are given as
report lines in the run records instead.
