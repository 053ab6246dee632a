route-router-3: the router with its cluster pins in the exchange's order
========================================================================

The specification leaves the pin order to the team, and route-router-2 left
it to the pin placer, which spread the four clusters of each edge over one
span with their bits interleaved. Each cluster port now takes a quarter of
the router's north or south edge, in the order of *Pins* in the integration
notes (``flow/cluster_pins.tcl``), two M5 tracks apart and clear of the M5
straps (``flow/router_pins.tcl``). The top places each of its cluster pins
straight above or below the router's (signoff-top-2). Run::

    make router-final router-views LAYOUT_THREADS=4
    signoff run signoff/router.toml --out build/signoff/router -j 5

A first try gave each cluster one ordered group of the pin placer and
stopped: a group must lie on free tracks in one run, and the straps every
5.4 um cut the quarter into runs of about 5 um (PPL-0093).

Timing
------

Setup at SS and hold at FF, in ps; the flow's figures on its own
extraction, and sign-off's at 0.980 ns.

==========================  =====  ============  ============
Stage                       Clock  Before        After
==========================  =====  ============  ============
tree built                  0.943  -             -39.2
global route, repaired      0.943  -             +2.5
extracted                   0.943  -0.3 / +6.8   +7.2 / +6.5
extracted                   0.980  +22.8 / +7.8  +26.4 / +5.8
sign-off                    0.980  +21.6 / +8.4  +30.5 / +8.8
==========================  =====  ============  ============

Before is the router of route-router-2 as rebuilt at commit a0235c6, whose
figures equal route-router-2's. The registers are clocked from 208.7 to
227.9 ps at SS on the tree stage's estimate.

Routing and sign-off
--------------------

Global routing ends with 2 tracks over the adjusted capacity on 2 edges and
none over the real capacity; the tightest area, (44.5, 60.4) to (46.7, 62.7)
um, stands at 109%. Layer use is M2 29%, M3 58%, M4 39%, M5 61% and M6 28%.
Detailed routing ends with no marker. Wire length rose from 328,014 to
336,190 um.

Every group of the sign-off run passed but record, which held the wire
length against the figure recorded in signoff-router-1 (2.5% over its 2%).
The run of the routing group with ``--record`` renewed it.
