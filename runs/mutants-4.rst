mutants-4: checks for the round-robin survivors
===============================================

Figures are on the frozen RTL; the testbench changes are in tb/nrx_tb.sv
and tb/nrx_tb_tests.svh.

Two checks were added to the ``backpressure`` run, each seen to fail with its
router survivor built in by hand (rtl/ copied to build/tb_mut/rtlN, the one
change of the mutants.csv line applied to that instance only) and to pass on
the clean RTL.

Checks added
------------

=======================  ==============  =================================================
Check                    Survivor        What it shows
=======================  ==============  =================================================
lane shared by all ten   router 28       ``lane_share_checks`` now also sends 12 link words
queues                                   of class up and 12 final words to the lane under
                                         test, beside the eight clusters' 96 words, so the
                                         lane arbiter moves from a cluster queue to both
                                         link queues at once. With the mutant lane 4's
                                         arbiter grants both link queues in one cycle and
                                         two words are merged in the crossbar: ``lane 4:
                                         the clusters' last words for it were taken 58
                                         cycles apart`` and ``DROP_UNCONF: register 144
                                         reads 000003f4, expected 000003f6``
lanes sharing a cluster  router 104      for every cluster port, eight lanes each hold six
output                                   final words for that cluster alone while its
                                         credits are withheld, then the reader returns a
                                         credit 20 cycles after each word. Every lane
                                         keeps a head word for the port through the next
                                         16 grants, so round robin allows no lane twice
                                         within eight outputs. Clean RTL: ``6 7 0 1 2 3 4
                                         5 6 7 0 1 2 3 4 5`` at every port. Mutant:
                                         ``cluster 5 output order of lanes: 0 0 0 1 1 0 0
                                         1 1 1 2 2 2 2 2 3``
=======================  ==============  =================================================

No check for the others
-----------------------

- router 98, queue 2's arbiter pointer moving on idle cycles (it returns to
  lane 0 when no lane picks the queue). It changes the grant only when two
  lanes pick queue 2 in the same cycle right after a cycle in which none did,
  and only by one cycle. A word reaches a lane arbiter at once unless the lane
  is out of credit, and a lane is out of credit only with its bank input
  buffer full, so the one cycle is absorbed before any port. A directed
  attempt (lanes 1 and 6 blocked alike behind held cluster credits, queue 2's
  last grant to lane 3, both lanes freed together) put both words out in the
  same cycle (edge 40565) on the clean RTL, and it was removed. The
  specification gives the rule, but no port outcome differs without exact
  allocator cycles, which it does not give.
- top 1, a forward credit of lane 6 decoded as none at a count of one: a grant
  one cycle late when the count sits at one, not attempted.
- top 27, address bit 6 of one descriptor SRAM stuck at 1: needs aliasing
  loads and read-backs on each descriptor SRAM, not attempted within the
  run-time budget.
- top 90, the crossing's busy flag cleared early: no port outcome differs
  without exact crossing cycles.
- top 98, a write buffer slot held valid in the drain term: needs sparse keeper
  drives on one lane with a read-back, not attempted.
- top 104, the return class alternation of one lane inverted. The rule is
  given (the lane alternates when both classes have a word and a credit), but
  both classes are held to their credit loop (three down and two up words in
  five cycles), so only the order within a few cycles moves, and the router's
  return buffers and arbiters reorder it before a port. No check.
- top 107, the loader's bank select not cleared after the last answer: no
  output differs.

Bench
-----

``NRX_BUILD=build/tb_mut/clean tb/run.sh``: 12 passed. Seconds a run:
workload 2.3, latency 1.1, random 1.4, random_lanes 1.8, nonroot 2.1, keeper
2.7, loader 2.1, errors 2.6, backpressure 6.0 (4.9 before), core_reset 3.1,
apb_reset 1.4, cases 4.4; total 31.0.

Hand-built mutants, ``backpressure`` run:

===========  ========================================  ======================
RTL          Command                                   Result
===========  ========================================  ======================
router 104   ``NRX_RTL=build/tb_mut/rtl104/rtl         FAIL (cluster 5 order)
             NRX_BUILD=build/tb_mut/m104 tb/run.sh
             backpressure``
router 28    ``NRX_RTL=build/tb_mut/rtl28/rtl          FAIL (lane 4 spread,
             NRX_BUILD=build/tb_mut/m28 tb/run.sh      drop counter)
             backpressure``
===========  ========================================  ======================

These two builds still held the removed queue check, which failed on every
RTL; the kills above come from the two kept checks.

Mutant figures
--------------

=======  =================================  ====================  ====================  ===================
Level    Command                            Before (draw)         After                 Survivors after
=======  =================================  ====================  ====================  ===================
router   ``signoff run signoff/router.toml  29 of 30, 18 of 20    30 of 30, 19 of 20    98
         --only mutants --out               (build/signoff/       (393 s; 1 proved
         build/signoff/router.mut6 -j 3``   router)               equivalent)
top      ``signoff run signoff/top.toml     28 of 30, 15 of 20    28 of 30, 17 of 20    1, 27, 97, 103, 106
         --only mutants --out               (top.mut5)            (762 s)
         build/signoff/top.mut6 -j 3``
=======  =================================  ====================  ====================  ===================

Both levels pass their bars (85% and 70%). The router's draw is the same as
before (28 and 104 are now caught by ``backpressure``). The top's draw moved
by one mutant: the crossing's busy clear (90 in mut5) is no longer drawn and
a write pointer bit of an up return queue is (caught by ``cases``), so the
numbers after 89 fall by one. Top 97, 103 and 106 are mut5's 98, 104 and
107. The descriptor stage's admit term (mut5's 105, now 104) is caught by
``nonroot``, through the check added in bench-2. The top's gain in control
mutants comes from that check and the changed draw, not from the checks in
this note.

Open items
----------

- The bench now takes 31.0 s under tb/run.sh; design.json and
  ``designs/*.json`` give it 35 s.
- Only the ``mutants`` group was run at each level here. The bench,
  coverage and gate-level groups run with these checks in signoff-top-1;
  the bank's and the router's whole runs (signoff-bank-3, signoff-router-1)
  were made on the testbench before them.
