signoff-2: release 1.1, both revisions from a clean checkout
============================================================

A clean clone of commit 6faf79a, with an empty build folder and an empty
HOME, was built and signed off by one command, the base at 0.980 ns and the
timing ECO at 0.943 ns, every level through the whole sign-off command with
``--release`` (``signoff/pending`` is empty)::

    git clone /work/main final && cd final && ln -s /var/cache/nrx-final build
    HOME=$(mktemp -d) make signoff
    make handoff

All 33 steps passed in 6,336 s (105.6 minutes, with ``SIGNOFF_JOBS=4`` and
``SIGNOFF_RUN_CORES=4``). The base's layouts and views, and the partitions'
ECO databases, are those of signoff-1; the top's ECO database is that of
eco-2, byte for byte in its DEF.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

Every report says ``"release": true``. The top's ECO now runs the frozen
check, which passes on all seven items (logic, pins, pin order, outline,
clock tree, M8, M9: 0 changes each), and its drop passes the top's share of
2.4%.

Figures
-------

Setup at SS and hold at FF from each level's own sign-off, against its port
budgets. Flat timing links the three levels' final netlists with their own
SPEF, one session a mode and corner; shift runs at 10 ns. Drops are the
worst rail's.

=======================  ========================  ========================
Figure                   Base, 0.980 ns            ECO, 0.943 ns
=======================  ========================  ========================
bank setup / hold        +23.4 / +7.4 ps           +20.3 / +7.9 ps
router setup / hold      +30.5 / +8.8 ps           +15.8 / +8.8 ps
top setup / hold         +78.0 / +10.0 ps          +44.3 / +10.0 ps
flat, function mode      +30.0 ps SS, +9.1 ps FF   +21.4 ps SS, +9.3 ps FF
                         hold                      hold
flat, shift mode         +967.1 ps SS, +2,955.2    +967.3 ps SS, +2,955.4
                         ps FF setup               ps FF setup
flat hold at SS          +9.6 ps                   +7.5 ps
worst flat port, setup   +30.0 ps                  +25.9 ps
clock spread, flat       10.3 ps SS, 3.9 ps FF     10.3 ps SS, 3.9 ps FF
drop, bank               0.38% (0.6% allowed)      0.39%
drop, router             0.25% (0.6% allowed)      0.26%
drop, top                1.99% (2.4% allowed)      2.04% (VSS at bank 3;
                                                   VDD 1.98%)
power, TT workload       bank 84.3, router 10.8,   bank 86.7, router 11.3,
                         top 350.2 mW              top 360.0 mW
top's model against      outputs -2.4 to +0.1 ps,  the same
flat (model less flat)   inputs -40.2 to -10.9 ps
coverage, top            99.1% lines, 99.0%        the same RTL and bench
                         branches
mutants, top             30/30, 19/20              30/30, 19/20
=======================  ========================  ========================

The bank and the router covered 100% and caught 30 of 30 and 20 of 20
mutants at both levels. The top's one surviving control mutant is the
loader's select clear, drawn as 106 in the base run and 107 in the ECO run
(mutants-7). DRC ran on the command's sample of windows (157 of the top's
782) and found no judged marker; LVS passed at every level.

Every own script passed in both revisions: utilization (bank 55.5%, router
54.1%), SLVT share (bank 2 cells, router 59, top 0 in the ECO), channels
(8.64 and 9.72 um), scan shift through every chain of the final netlists
(9 chains of the top), the ECO's grid check on every level and its two bad
inputs (``GRID FROZEN FAIL`` on a moved strap, and ``ECO touches 5
instances, over the cap of 3``), and the four-state check.

ECO rounds
----------

Setup WNS and TNS at SS and hold WNS at FF, in ps, on the flow's
extraction in the round's own session with both corners loaded; the counts
are over all rounds against the base, and each cap is 4% of the routed
base.

======  =====  ======  ===  =======  =====  =======  =======  =====  ==================  ============
Level   Round  WNS     TNS  Hold FF  Added  Removed  Resized  Moved  Touched (cap)       SLVT
======  =====  ======  ===  =======  =====  =======  =======  =====  ==================  ============
bank    base   +16.1   0    +5.1     -      -        -        -      -                   0
bank    1      +22.3   0    +5.1     5      0        67       1      72 (562)            2 (0.01%)
router  base   +7.2    0    +6.5     -      -        -        -      -                   54 (0.17%)
router  1      +10.7   0    +6.5     0      0        5        0      5 (1,260)           59 (0.19%)
top     base   +33.6   0    +9.3     -      -        -        -      -                   0
top     1      +33.6   0    +9.3     0      0        0        0      0 (464)             0
top     2      +33.6   0    +9.3     0      160      0        0      160 (464)           0
======  =====  ======  ===  =======  =====  =======  =======  =====  ==================  ============

The top's second round changes no figure of its own two-corner session,
whose worst ends lie elsewhere; its effect shows at the ports, one corner a
session and in flat timing (eco-2):

==============================  ===============  ===============
Top's ports, 0.943 ns           Before round 2   After round 2
==============================  ===============  ===============
Flat, worst port setup at SS    +0.7 ps          +25.9 ps
Flat, setup at SS               +0.7 ps          +21.4 ps
Top alone, worst output setup   +28.4 ps         +55.5 ps
at SS
Top alone, worst output hold    +75.2 ps         +70.8 ps
at FF
==============================  ===============  ===============

Hand-off
--------

``make handoff`` in the same clone wrote 78 files of both revisions into
``build/handoff`` with their manifest, every line with its revision, the
commit 6faf79a, the sign-off run and its verdict, PASS for all 78.

Not run or not closed
---------------------

- DRC on the whole of each layout; the command samples windows.
- Simulation of scan capture; scan shift is simulated on every chain.
- A proof of the banks' answer rule, on which the proof of the loader's
  surviving mutant rests (mutants-7).
- The landing checks ran on clean clones with an empty HOME of commit
  f74a03f, which adds the mutant proof and documents to this run's commit
  (918 s, beside this run), and of 9c4f72b, which records this run (538 s);
  they were not run on 6faf79a itself.
