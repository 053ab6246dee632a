eco-1: the timing ECO to 0.943 ns, one round a level
====================================================

Each level's routed base went through one round of its own script on a copy
(``eco/LEVEL_1.tcl``, with ``eco/start.tcl`` and ``eco/finish.tcl``). A
round reads the base's parasitics at SS and FF, repairs setup by sizes,
threshold swaps and buffers alone (no pin swaps, clones or rebuilt logic),
pads only the hold ends that miss, legalizes the changed cells with every
other cell locked, routes only the nets whose pins changed, and puts the fill
back. It counts instances added, removed, resized and moved against the
base, and stops before routing if the total would pass 4% of the base's
instances or the SLVT share 25%. The partitions' ECO views at 0.943 ns are
written as the base's are, and the top's round runs on them::

    make eco-bank-views eco-router-views eco-top-views LAYOUT_THREADS=4
    make eco-grid-bank eco-grid-router eco-grid-top eco-grid-fault eco-cap-fault
    make signoff-flat REVISION=eco

The bank's round repairs setup to 20 ps, twice the others' margin, since its
one master serves four placements that flat timing reads with other wires
and clock arrivals. The router's first item was the -0.3 ps of
``router_wns_943`` on an earlier build; the rebuilt base of route-router-3
already has +7.2 ps on the flow's extraction, and the round takes it to
+10.7 ps.

On the way, a first router round padded 783 hold ends that met hold
narrowly with 434 buffers, because the repair keeps a margin for coupling
unless told otherwise; the rounds now pad only ends that miss. A first
sign-off of the router's ECO failed power, because the testbench ran its
workload at 0.98 ns; the ECO configurations now pass ``+period_ns=0.943``
to it.

Rounds
------

Setup WNS and TNS at SS and hold WNS at FF, in ps, on the flow's extraction;
the counts are over all rounds against the base.

======  =====  ======  ===  =======  =====  =======  =======  =====  =====================  ============
Level   Round  WNS     TNS  Hold FF  Added  Removed  Resized  Moved  Touched (cap 4%)       SLVT
======  =====  ======  ===  =======  =====  =======  =======  =====  =====================  ============
bank    base   +16.1   0    +5.1     -      -        -        -      -                      0 (0.00%)
bank    1      +22.3   0    +5.1     5      0        67       1      72 of 14,062 (0.51%)   2 (0.01%)
router  base   +7.2    0    +6.5     -      -        -        -      -                      54 (0.17%)
router  1      +10.7   0    +6.5     0      0        5        0      5 of 31,518 (0.02%)    59 (0.19%)
top     base   +33.6   0    +9.3     -      -        -        -      -                      0 (0.00%)
top     1      +33.6   0    +9.3     0      0        0        0      0 of 11,611 (0.00%)    0 (0.00%)
======  =====  ======  ===  =======  =====  =======  =======  =====  =====================  ============

The caps, 4% of each routed base, are 562 instances in the bank, 1,260 in
the router and 464 in the top (design review R22). The top, on the
partitions' ECO views, meets 0.943 ns without a change, so its ECO database
equals its base byte for byte.

Flat timing at 0.943 ns
-----------------------

The three levels' ECO netlists, each with its own SPEF, in one session a
mode and corner. The four bank placements are each timed in place, with
their own wires and clock arrivals:

=========  ========  ========  ==================================
Mode       Setup SS  Hold FF   Clock arrival spread
=========  ========  ========  ==================================
func       +0.7 ps   +9.3 ps   10.3 ps at SS, 3.9 ps at FF
shift      +967 ps   +9.3 ps   -
=========  ========  ========  ==================================

Hold at SS is +7.8 ps in both modes. The worst setup path ends at
``link_out_data[35]``, an output port of the top that the base's hold repair
on global routes padded (eco-2 finds the cause); the banks' mean clock
arrivals lie within 1.3 ps of each other at SS.

Checks of the ECO's own
-----------------------

The grid check finds the supply shapes on every layer that the grid shares
with signal wires (M1 to M6 in the partitions, M1 to M7 in the top) and
every macro's place unchanged at each level. It fails as it should on the
bank's base with one M5 strap moved by a track (``make eco-grid-fault``:
``GRID FROZEN FAIL``), and the count stops a round given a cap of 0.01%
(``make eco-cap-fault``: ``ECO touches 5 instances, over the cap of 3``).

The sign-off runs of the three ECO configurations are in signoff-1. The
top's frozen check can't run on a database equal to its base (``frozen.start
is the final layout itself``), which stands as a ``tool:`` row in
``signoff/pending``; the grid check and the byte-for-byte equality of the
DEF stand in for it.
