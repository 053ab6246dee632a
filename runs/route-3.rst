route-3: hold repaired against each corner's own reference, at measured margins
================================================================================

Release 1.1 repaired hold with SS and FF in one session, so each port budget
counted from one register for both corners, and its margins (12 ps after the
tree, 8 ps on global routes, 60, 50 and 40 ps in the top's hold ECO) were
fixed by rule. census-1 counted what that made: 13,301 hold cells in the
exchange, of which census-2 found 209 in the bank, 385 in the router and
1,638 at the top that no one-corner check at 8 ps needs. This record covers
the flow that replaces it (``flow/repair.tcl``, ``flow/global_route.tcl``,
``flow/routed_repair.tcl``, ``flow/reference.tcl``) and the attempts on the
way, all on commit 379f44e's design with the flow as it changed. Run::

    make bank-views router-views top-eco LAYOUT_THREADS=8
    signoff run signoff/LEVEL.toml --only slack,electrical --out ... -j 3

Attempts
--------

1. **Sessions of one corner alone.** Setup at SS, hold at FF, then setup and
   hold at SS again. In the bank, setup repair after the FF session took out
   711 of its 1,430 hold buffers to mend -2.7 ps, and FF hold fell back. In
   the router, hold repair with FF alone broke setup at SS: -16.3 ps (TNS
   -305.3 ps) after the tree and -20.2 ps (TNS -533.1 ps) on global routes,
   which setup repair without buffer removal could not mend. Setup repair
   after a hold repair now keeps every buffer, and FF hold is repaired with
   SS loaded beside it.
2. **FF hold against FF's own references, SS loaded, margins 12 and 8 ps.**
   Each FF hold session reads the registers that a session of FF alone has
   just picked (``reference_ff.txt``); the constraints take them through
   ``::flow_reference``, which sign-off never sets. The router came out 228
   cells under release 1.1 on global routes, the bank 193 over it (15,445
   against 15,252), with +3.0 ps of hold at sign-off on a configuration
   input (``cfg_wdata[13]`` to ``load_data[13]``). The margins, not the
   references, set the partitions' hold cells.
3. **The top on global routes.** With FF alone, the top's global routes
   read -57.6 ps of hold, and the repair added 1,562 buffers. One buffer of
   the gated branch under ``u_cdc_core.u_latch_gate`` read 99.8 ps on the
   estimate (``clkbuf_2_1__f__03268_``, 1.6 fF). The same layout, routed and
   extracted without that repair, read -38.2 ps. The top's hold is now
   repaired once it is routed: one pass of repair on extraction, with every
   standing cell locked and only the nets whose pins changed routed again.
   A try with the router's own multi-round repair on routed layouts was
   stopped after 20 minutes of detailed-route rounds.
4. **Margins from measured spreads.** flat-2 found every end inside a
   partition within 0.02 ps of its own figure, so the allowance for flat
   timing goes; ends from input ports read up to 6.48 ps (router) and 10.58
   ps (top) worse flat. The margins became 8 ps after the tree and 4 ps on
   global routes and extraction, with 7 ps more at the router's input ends,
   11 ps more at the top's input ends and outputs, and none at the bank's
   ports (the specification's *Hold repair*).

The strips above and below the router
-------------------------------------

The strips' height was set from the top's synthesized area (756.2 um2, 1.2
times that in the strips, at half fill): 17.28 um in place of 25.92 um, with
the router 55.30 um wide and 189.00 um high. The top's global route then
overflowed where the east channel meets the channel between banks 1 and 3:
654 nets must cross into the east bank column there over 375 tracks, 1,965
markers. At 21.6 um (router 57.89 um wide) it overflowed again, at the
channel's south end, 574 nets over 338 tracks, 1,007 markers. No wire below
M8 crosses a bank, so every wire from the centre column to the east die edge
takes that channel, and the top's logic that no longer fits the strips moves
into its mouth. The strips keep 25.92 um, and the die its 339.12 x 223.56 um.
A third attempt, such as keeping the top's logic out of the channel's mouth
by a blockage, was not made.

The partitions' outlines
------------------------

With fewer hold cells the partitions route into less area than their
outlines allow for: the bank's routed cells grew 13% over its placed cells
(2,364 to 2,668 um2) and the router's 15% (4,839 to 5,576 um2), where both
outlines allow 16%. At the outlines of release 1.1 the bank reads 55.4%
against its 56% and the router 53.3% against its 54%, each outside the
half-point band of ``make signoff-utilization``. Three fits were tried:

1. The bank fitted to 14% (129.60 um wide). The top shrinks with it and its
   centre and east columns move west. The top's global route overflowed at
   the south end of the east channel: 411 nets must cross into the east
   bank column over 350 tracks, 152 markers.
2. The bank fitted to 15% (130.03 um): the same overflow. At 130.46 um the
   top routes.
3. The bank fitted to 13% (129.17 um, 56.0%) and the router to 15% (60.05
   um, 54.4%), with the width that they give back widening the vertical
   channels (9.94 and 9.50 um), so that the centre and east columns stand
   where they route. The top's global route then passed, but its detailed
   route did not converge: 1,981 violations after the first pass, and 17 to
   249 left over three calls of up to 900 s each, when the run was stopped.

The partitions keep release 1.1's outlines, 130.46 and 60.91 um, and the
utilization target is missed by 0.1 and 0.2 points beyond the band. What
binds is the top's routing where the centre column meets the east bank
column, which every wire to the link pins crosses.

Result
------

The last run of each level, at 0.943 ns on the flow's own figures, and
sign-off's slack check at 0.980 ns (setup at SS / hold at FF):

======  =============  ===========  =============  =============  ===============
Level   Instances      Release 1.1  Flow, 0.943    Flow, 0.980    Sign-off, 0.980
======  =============  ===========  =============  =============  ===============
bank    14,918         15,252       +27.4 / +4.2   +33.8 / +7.3   +34.2 / +8.0
router  32,240         33,428       +2.3 / +7.0    +22.1 / +7.0   +29.9 / +7.0
top     11,346         11,588       +68.1 / +12.4  +99.6 / +12.4  -
======  =============  ===========  =============  =============  ===============

Instances are counted after repair on global routes, and at the top after
its repair on the routed layout.

- Bank: the tree stage added 896 hold cells at 8 ps and the global-route
  stage 405 at 4 ps, against 1,383 and 227 in release 1.1.
- Router: 2,717 after the tree and 418 on global routes, against 3,485 and
  684. Its setup on global routes ends at -0.6 ps at 0.943 ns, which the
  ECO round mends (+10.6 ps).
- Top: 425 hold cells after the tree and 1,641 on the routed layout, whose
  FF hold went from -56.1 ps to +12.4 ps on extraction with no detailed-route
  marker left; release 1.1 had 545, 1,934 and the hold ECO's 233. The hold
  ECO stage now finds no end under its margins and adds nothing.
- The flow's final reports load both corners and so read hold against a
  reference that no sign-off uses; the sign-off figures are the measure.

Flat timing of this base (``make signoff-flat``): +47.6 ps of setup at SS
and +7.0 ps of hold at FF in function mode.

Timing ECO
----------

The rounds ran again on this base (``make eco-bank eco-router eco-top``):

- Bank: the base meets 0.943 ns with +27.4 ps, so release 1.1's round (setup
  to a 20 ps margin) touched nothing, and the frozen check refuses an ECO
  database equal to its start ("frozen.start is the final layout itself").
  The round gives leakage back instead. Power recovery by resizing
  (``repair_timing -recover_power``) resized 449 cells, 452 of the cap of
  549, and took 32 um2 of cells out, which left the bank at 55.3%, under its
  utilization band. The round now moves low-threshold cells with over 100
  ps of setup to the regular threshold in place, each timed and kept only
  while setup stays over 20 ps: 50 cells, the only ones with that slack;
  setup +27.4 ps and hold +4.2 ps at 0.943 ns on the flow's extraction.
- Router: the same round as before, 23 cells resized (cap 1,213), setup from
  +2.3 to +10.6 ps.
- Top: release 1.1's first round touched nothing (+68.1 ps), and the second,
  which took out hold buffers in front of outputs short of setup, found none
  to take out; it is dropped with the census that fed it. The round moves
  300 low-threshold cells with over 100 ps of setup to the regular
  threshold, each timed and kept only while setup stays over 30 ps, 5 taken
  back (cap 423 on the base of signoff-3); setup +37.8 ps and hold +12.4
  ps at 0.943 ns on the flow's extraction. Power
  recovery by resizing resized and moved 1,412 cells, over the cap, and
  swapping all 300 at once left +5.3 ps.

The top's hold ECO stage
------------------------

The first clean run of signoff-3 failed the top's electrical check: the
loader's SE pins read 0.404 ns of slew at SS against 0.32, and ``presetn``
met its synchronizer with no buffer. The top's hold ECO stage repairs both,
but only ran its pass where a hold end was left, and with the top's hold
repaired once routed none was. The pass now always runs: it adds one port
buffer and 216 cells of slew repair, and the top's base has 10,576
instances (cap 423).

