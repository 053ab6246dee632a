Runs
====

Each run that decided something has a record in this folder; place-3b is
the second part of the place-3 record. Timing is
setup WNS and TNS at SS with estimated wires unless the stage says otherwise. Overflow is
from a global route tried once on each placed level outside the flow
(place-1) and from the route stage's global route (route-1 on).

================  ========  =============  ===========  =========  =====  ========  =====  =========================
Run               Level     Stage reached  WNS (ps)     TNS (ps)   Hold   Overflow  DRC    Area (um2)
================  ========  =============  ===========  =========  =====  ========  =====  =========================
synth-1           bank      synthesis      +33.3        0          -      -         -      6,962 with SRAMs
synth-1           router    synthesis      +34.0        0          -      -         -      3,591
synth-1           top       synthesis      -74.5        -74.5      -      -         -      471 own
place-1           bank      placement      -5.9         -5.9       -      0         -      2,462 cells, 5,056 SRAM
place-1           router    placement      -13.4        -152.9     -      0         -      4,281
place-1           top       placement      -432.0       -1,514     -      0         -      818 own
place-2           top       placement      -51.1        -102.1     -      -         -      -
place-3           bank      placement      +11.4        0          -      -         -      2,485 cells, 5,056 SRAM
place-3           router    placement      -9.1         -105.9     -      -         -      5,067
place-3           top       placement      +4.5         0          -      -         -      1,171 own
place-3b          bank      placement      +13.8        0          -      -         -      -
place-3b          top       placement      -32.5        -64.9      -      -         -      -
route-1           bank      routed, fill   +30.2        0          +6.6   0 (1)     2      2,713 cells, 5,056 SRAM
route-2           bank      routed, fill   +22.8        0          +10.8  0 (1)     0      2,721 cells, 5,056 SRAM
route-router-1    router    global route   -65.3        -12,678    +4.1   0 (1)     -      5,558 with taps
signoff-bank-2    bank      routed, fill   +29.4        0          +10.2  0 (1)     0      2,722 cells, 5,056 SRAM
route-router-2    router    routed, fill   +17.2        0          +8.7   0 (1)     0      5,666 cells
top-route-1       top       routed, ECO    +58.4        0          +7.1   0 (1)     0      1,363 own cells
signoff-bank-3    bank      signed off     +23.4        0          +7.4   0 (1)     0      2,692 cells, 5,056 SRAM
signoff-router-1  router    signed off     +21.6        0          +8.4   0 (1)     0      5,666 cells
signoff-top-1     top       sign-off run   +53.7        0          +10.6  0 (1)     0      1,363 own cells
flat-1            all       flat timing    +61.8        0          +7.1   -         -      -
route-router-3    router    routed, fill   +30.5        0          +8.8   0 (1)     0      5,663 cells
top-grid-1        top       routed, ECO    +78.0        0          +10.0  0 (1)     0      1,563 own cells
eco-1             all       timing ECO     +0.7 flat    0          +7.8   0 (1)     0      72, 5 and 0 cells touched
signoff-1         all       signed off     see record   0          -      0 (1)     0      -
eco-2             top       timing ECO     +21.4 flat   0          +7.5   -         0      160 hold buffers out
signoff-2         all       signed off     see record   0          -      0 (1)     0      -
eco-3             all       grade ECO      +10.2 flat   0          +8.6   -         0      267, 578 and 158 touched
================  ========  =============  ===========  =========  =====  ========  =====  =========================

(1) none over the real capacity. Over the adjusted capacity: route-1 233
tracks on 154 edges, route-2 1 on one edge, route-router-1 3 on 3 edges,
route-router-2 5 on 5 edges, top-route-1 1,092 around the junction of the
east channel and the centre column, route-router-3 2 on 2 edges, top-grid-1
981 at the same junction. From signoff-bank-2 on, the WNS and
hold are sign-off's (SS and FF, 0.980 ns) where a sign-off run exists, and
the flow's own extraction otherwise (route-router-2, top-route-1); flat-1
times the three levels together.
The WNS and hold of route-1 and route-2 are sign-off's (SS and FF, 0.980 ns);
at 0.943 ns the flow's extraction gave +14.8 and +8.4 ps (route-1) and +10.6
and +11.2 ps (route-2). route-router-1 is the flow's estimate on
global routes at 0.980 ns; at 0.943 ns it is -76.0 ps (TNS -18,393 ps), and
detailed routing was not started.

At 0.943 ns (place-3): bank +64.3 ps, router -21.2 ps (TNS -1,785 ps), top -29.8 ps (TNS -41.4 ps).

Function runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - bench-1
     - ``signoff run --only lock,design,bench`` at every level
     - bank, router and top pass; ``contributions_per_cycle`` 8.000, ``latency_cycles`` 15, ``random_lane_rate`` 5.602, ``keeper_rate`` 0.516, ``keeper_spread_rate`` 0.601
   * - mutants-1
     - ``signoff run --only mutants`` at every level
     - every level passes its bars; survivors listed
   * - mutants-2
     - the same after tests for the bank and router survivors
     - bank 30/30 and 20/20, router 30/30 and 19/20, top 27/30 and 13/20 (open)
   * - mutants-3
     - the top again after tests for its survivors
     - top 28/30 and 16/20, both bars pass; six survivors listed with reasons
   * - coverage-1
     - ``signoff run --only coverage`` at every level
     - bank and router 100%, top 98.9% lines and 98.3% branches
   * - fourstate-1
     - the testbench in the four-state simulator
     - twelve runs pass after the reset fix
   * - signoff-bank-1
     - the routed bank through every sign-off group but function
     - 19 checks pass; ir (2.09% against 1%) and drc (32 V1.S.3 markers) fail
   * - checks-1
     - scan shift through every chain, four-state check of the top
     - all pass; each fails on its bad input
   * - model-1
     - ``make model``
     - every check passes and each fails on its broken variant (see the protocol models document)
   * - model-2
     - ``make model`` and ``make model-mutants`` with two chips rooted on both, and the step model
     - every check passes; the cyclic up order deadlocks and an early child gives a false ``step_done`` in their variants
   * - bench-2
     - the testbench for the synchronized reset, receivers cleared with it and an early child; ``signoff run --only lock,design,bench,coverage,mutants`` at every level
     - every run passes; coverage bank and router 100%, top 99.1% and 99.0%; mutants bank 30/30 and 20/20, router 28/30 and 18/20, top 28/30 and 15/20; each new check fails on its bad input
   * - mutants-4
     - round-robin checks in ``backpressure``; ``signoff run --only mutants`` on the router and the top
     - router 30/30 (one equivalent) and 19/20, top 28/30 and 17/20; router 98 and five top survivors stay, each with its reason
   * - flat-1
     - flat timing across the hierarchy, both modes, SS and FF, at 0.980 and 0.943 ns
     - passes: setup +61.8 ps, hold +7.1 ps at 0.980 ns, setup +27.3 ps at 0.943 ns
   * - signoff-bank-3, signoff-router-1, signoff-top-1
     - ``signoff run --record`` in full on each level
     - bank and router SIGNOFF PASS; the top passes every check but its static drop (7.88% against 2% at its edge pins, 6.43% at the bump array)
   * - mutants-5
     - checks for the router and top survivors; ``signoff run --only mutants`` on the router and the top
     - router 30/30 and 20/20, top 30/30 and 19/20; top 106 argued equivalent; the 16 against 17 of signoff-top-1 and mutants-4 is control mutant 90, counted as hung or not by the machine's load
   * - checks-2
     - ``make check`` side by side on a clean clone
     - passes in 810 s (2,348 s before)
   * - mutants-6
     - a bound on the length of a core register access, for the top's control mutant 90
     - top 30/30 and 19/20; mutant 90 caught by ``latency``
   * - signoff-1
     - ``make signoff`` from a clean checkout, both revisions
     - see the record
   * - eco-2
     - the top's second ECO round, which times every end one corner a session and takes out the hold buffers that no such check needs; references and credits in flat timing; the top's model against flat timing
     - flat setup at 0.943 ns +0.7 to +21.4 ps, worst port +25.9 ps, 160 of the top's 464 allowed instances; no port more than 0.1 ps more optimistic in the model than flat
   * - mutants-7
     - a proof for the top's survivor in the loader's select clear (106 or 107), ``make mutant-proof-top``
     - proved at the loader under the banks' answer rule in 175 to 424 s; fails on its bad input in 22 s; the equivalence check gave exit 1 on the loader and exit 2 on the top
   * - signoff-2
     - ``make signoff`` and ``make handoff`` from a clean checkout of release 1.1, both revisions
     - every level SIGNOFF PASS with ``--release`` in both revisions; all 33 steps pass in 6,336 s
   * - census-1
     - ``make cell-census`` on signoff-2's build: the cells that synthesis did not make, by class and stage, at every level and in both revisions
     - 99,324 placed cells in the exchange (99,184 in the ECO), 13,301 of them hold cells; the clock tree is 26%, 22% and 38% of the standard cells' TT power in the bank, router and top; fails on its bad input
   * - census-2
     - ``make hold-census`` on signoff-2's build: the base's hold cells that no check with one corner loaded needs at 943 ps, a dry run at the stated margins (8 ps, the top's outputs 19 ps and inputs 10 ps) and at 4 ps
     - removable at the stated margins: bank 209 of 1,614, router 385 of 4,123, top 1,638 of 2,722 (729, 1,578 and 1,829 at 4 ps); the top's target exceeds its ECO cap; fails on its bad input
   * - flat-2
     - ``make flat-own-hold`` on signoff-2's build: each end's hold flat at FF against its level's own census, both modes, 980 ps
     - inside the partitions flat and alone agree within 0.02 ps; the router's input ends -6.48 to +14.72 ps, the top's -10.58 ps; fails on its bad input
   * - route-3
     - the layout flow with hold repaired against each corner's own budget reference, the top repaired once routed, margins from flat-2; strips and bank outline tried smaller; the timing ECO's rounds on the new base
     - bank 14,918, router 32,240 and top 11,346 instances against 15,252, 33,428 and 11,588; strips of 17.28 and 21.6 um and banks of 129.60 and 130.03 um overflow the top's global route, and fitted partitions with wider channels leave the top's detailed route unfinished, so the bank and router stay at 55.4% and 53.3%; the ECO rounds of the bank and the top give leakage back
   * - signoff-3
     - ``make signoff`` and ``make handoff`` from a clean checkout of release 1.2, both revisions
     - every level SIGNOFF PASS with ``--release`` in both revisions; 31 of 33 steps pass in 6,547 s, the two utilization checks fail (55.4% and 53.3%, route-3)
   * - census-3
     - ``make cell-census`` and ``make hold-census`` on signoff-3's build against signoff-2's
     - hold cells 13,301 to 10,540 in the exchange, placed cells 99,324 to 95,765, cell area 17,994 to 17,745 um2, TT power 350.18 to 350.12 mW; bank and router meet their recovery targets, the top takes out 658 of its 1,638
   * - power-1
     - ``make power-census`` on signoff-3's build: TT power of every level and the exchange by part, in the sustained workload and with no traffic, and the leakage of both revisions
     - exchange 350.117 mW in the workload (SRAM clock pins 219.59, sign-off's SRAM figures 88.00, clock tree 11.21, registers 17.24, other cells 7.57) and 334.72 mW with no traffic (estimate); every level within 0.002% of sign-off's table; the ECO rounds change standard-cell leakage by -0.062 uW (bank), +0.337 uW (router) and -0.623 uW (top); fails on its bad input

   * - route-4
     - the layout flow for gated SRAM clocks: gates found by query and placed beside their pins, a feed buffer of its own for each, the placement model of the gates' lead, the enables' slack, the top's scan enable and ``presetn`` repair at the stages that own them, and the keep-out at the channel between banks 1 and 3
     - SRAM pins +0.5 to +21.4 ps after the register mean at SS; gates 67 to 125 ps ahead; worst enable slack +51.9 ps at 0.943 ns; flow base +28.5, +27.8, +47.2 ps and ECO +13.0, +10.4, +22.7 ps of setup (bank, router, top); the ECO rounds change 0, 2 and 0 cells
   * - power-2
     - ``make power-census`` and ``make cell-census`` on signoff-4's build: TT power of release 1.3 by part beside release 1.2's, leakage of the ECO rounds, IR drop of each level, the bank's hold cells by end against census-3
     - exchange 176.573 mW in the workload (350.117 mW in release 1.2), 114.23 mW with no traffic (estimate); SRAM clock pins 47.01 mW (219.59); top drop 0.97%, bank 0.45%; bank hold cells 1,188 (1,296), 85 of them at SRAM inputs (43)
   * - signoff-4
     - ``make signoff`` and ``make handoff`` from a clean checkout of release 1.3, both revisions
     - every level SIGNOFF PASS with ``--release`` but the bank's and the top's ECO revisions, SIGNOFF OPEN on the ``tool:`` rows of their frozen checks (and the top's levels check, which follows the bank's); 32 of 34 steps pass in 12,854 s, the router's utilization fails in both revisions; 78 hand-off files
   * - eco-3
     - the 1.10 GHz grade: each level's 1.06 GHz layout timed at 0.909 ns by the flow's slack census, sign-off's timing group and flat timing, and rounds 2 and 3 of every level on it
     - at the start: flow +7.7, -7.5, +5.7 ps, sign-off +10.9, -2.4, +11.8 ps (bank, router, top), flat -3.9 ps at the router's ``rank_q``; after the rounds +10.2 ps of setup at SS and +9.3, +8.6, +11.9 ps of hold at FF, one corner a session; flat +10.2 / +8.6 ps; 267, 578 and 158 instances touched against caps of 553, 1,213 and 405; two first tries replaced
   * - power-3
     - ``make power-census`` on signoff-5's build: TT power of the three revisions by part, the leakage of the grade against the 1.06 GHz revision, and each level's drop at 0.909 ns
     - exchange 183.315 mW in the grade's workload (180.454 mW at 0.943 ns), 115.80 mW with no traffic (estimate); standard-cell leakage +0.71%, +6.70%, +0.61% (bank, router, top); drops 0.49%, 0.36%, 1.00%
   * - signoff-5
     - ``make signoff`` and ``make handoff`` from a clean checkout of release 1.4, three revisions
     - every level SIGNOFF PASS with ``--release`` in the base and the grade and the router's 1.06 GHz revision; the bank's and the top's 1.06 GHz revisions OPEN on their frozen ``tool:`` rows (and the top's levels check); 47 of 51 steps pass in 12,291 s, the router's utilization fails in the base and the 1.06 GHz revision; grade +11.2 / +7.9, +16.9 / +8.0, +15.9 / +11.6 ps; 117 hand-off files
   * - frozen-1
     - the bank's and the top's 1.06 GHz frozen checks on sign-off 1.6d, on layouts rebuilt from commit c874d1e; the grid check that stands in for them
     - both still stop with "frozen.start is the final layout itself", so both ``tool:`` rows stand; the grid check passes and finds both ECO layouts equal to their bases
   * - crossing-1
     - ``make crossing-check`` and ``make crossing-fault``: every APB access of the top timed at ``clk`` of 0.909 to 2.49 ns, and the testbench at six periods
     - longest access 5 cycles at 0.909 to 1.53 ns and 6 at 2.1 and 2.49 ns, 1 or 2 more after an APB reset as the specification gives; fails on its three bad inputs; the testbench's ``apb_reset`` fails at 2.1 ns and slower, where a cut ``LOAD`` delays the next access past its own bound
   * - crossing-2
     - ``make crossing-check`` and ``make crossing-fault`` with a core reset of 4 to 24 ``clk`` edges meeting a write held in the crossing, at ``clk`` of 0.909 to 2.49 ns
     - ``APB_STATUS`` reads 1 until the first ``pclk`` edge after a held write ends and 0 at the second in every run (21 to 34 reads in the added edge per ``clk``); 23 to 34 writes per ``clk`` end with ``apb_pslverr`` and take effect, after synchronized resets of 3.64 to 19.92 ns; fails on the core side that clears its flag at the release
   * - gaps-1
     - every metal gap of every level's final GDS against the layer's least spacing (``scripts/metal_gaps.py``), on the layouts of 70b0c50 and again after the partitions' abstracts gained the metal drawn past their outlines and the tops were routed again
     - before: two M3 gaps of 14.0 nm in each top, at (139.401, 197.664) and (198.801, 25.896) um, wire end caps against the router's VSS via pads, which reach 17 nm past its outline; none in the partitions; after: none at any level; flow top +79.1 / +12.5 ps at 0.980 ns (+51.0 / +11.9 before); fails on its drawn bad layout
   * - signoff-6
     - ``make signoff`` from a clean checkout of 55870fa, three revisions, with the tops' rows of ``runs/signoff.csv`` recorded first (8cb5a9c)
     - the same verdicts as signoff-5: every level SIGNOFF PASS with ``--release`` but the bank's and the top's 1.06 GHz revisions, OPEN on their frozen ``tool:`` rows (and the top's levels check); 57 of 61 steps pass in 11,254 s, the router's utilization fails in the base and the 1.06 GHz revision; top +76.8 / +11.1, +51.8 / +11.1, +30.4 / +11.4 ps; every metal gap step passes; no hand-off built
