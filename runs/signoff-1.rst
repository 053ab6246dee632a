signoff-1: release 1.0, both revisions from a clean checkout
============================================================

A clean clone of commit aa1411a, with an empty build folder, was built and
signed off by one command, the base at 0.980 ns and the timing ECO at
0.943 ns, every level run through the whole sign-off command (with
``--release`` where ``signoff/pending`` held no row of the configuration)::

    git clone /work/main final && cd final && ln -s /var/cache/nrx-final build
    make signoff SIGNOFF_JOBS=4 SIGNOFF_RUN_CORES=3

Its layouts, views and ECO databases are the same byte for byte as those of
the runs recorded before it (route-router-3, signoff-top-2, eco-1).

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN top_eco (not signed off): 29 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults

Every one of the 31 steps of ``make signoff`` passed, in 8,556 s: the six
layouts, the six sign-off runs, flat timing, utilization, SLVT share,
channels and scan shift of each revision, the ECO's grid check of each
level and its two bad inputs, and the four-state check. The step of the
top's ECO counted as passed because the command ends an OPEN run with exit
code 0; the summary now says OPEN for such a step. The base levels and the
partitions' ECO ran with ``--release``, and their reports say so.

Figures
-------

Setup at SS and hold at FF from each level's own sign-off, against its port
budgets; flat timing links the three levels' final netlists with their own
SPEF, one session a mode and corner.

=====================  ======================  ======================
Figure                 Base, 0.980 ns          ECO, 0.943 ns
=====================  ======================  ======================
bank setup / hold      +23.4 / +7.4 ps         +20.3 / +7.9 ps
router setup / hold    +30.5 / +8.8 ps         +15.8 / +8.8 ps
top setup / hold       +78.0 / +10.0 ps        +44.3 / +10.0 ps
flat setup, SS         +30.0 ps function,      +0.7 ps function,
                       +967.1 ps shift         +967.3 ps shift
flat hold, SS / FF     +9.6 / +9.1 ps          +7.8 / +9.3 ps
clock spread, flat     10.3 ps SS, 3.9 ps FF   10.3 ps SS, 3.9 ps FF
drop, bank             0.37% / 0.38%           0.38% / 0.39%
drop, router           0.23% / 0.25%           0.24% / 0.26%
drop, top              1.92% / 1.99%           1.98% / 2.04%
power, TT workload     bank 84.3, router       bank 86.7, router
                       10.8, top 350.2 mW      11.3, top 360.0 mW
coverage               100% bank and router;   the same RTL and bench
                       top 99.1% / 99.0%
mutants                bank 30/30, 20/20;      bank and router the
                       router 30/30, 20/20;    same, top 30/30,
                       top 30/30, 18/20        19/20
=====================  ======================  ======================

The shift sessions run at the 10 ns shift clock; this record first gave the
base's function-mode figure for both modes (design review R21).

Drops are VDD / VSS. DRC ran on the command's sample of windows (36 of 154 in
the bank, 36 of 126 in the router, 157 of 782 in the top) and found no
judged marker. Every own script passed in both revisions: utilization
(bank 55.5%, router 54.2%), SLVT share (at most 0.2%), channels (8.64 and
9.72 um), scan shift through every chain of the final netlists, the ECO's
grid check on every level and both its bad inputs, and the four-state
check.

What is not signed off
----------------------

The top's ECO at 0.943 ns is SIGNOFF OPEN on two pending rows. Its drop on
VSS is 2.04% against 2% at bank 3's pins (VDD 1.98%), because the banks draw
3% more at the faster clock on a grid that the ECO may not change; the
cause and the three grids tried are in top-grid-1. Its frozen check can't
run, because the top's round changed nothing and the command refuses a
start equal to the final layout; the ECO's grid check and the equality of
the two DEF files stand in for it (eco-1).

The top's control mutants were 18 of 20 in the base run and 19 of 20 in the
ECO run on the same RTL and bench: mutant 90 was counted as hung in one and
survived in the other, as mutants-5 found. The check of mutants-6, which
catches it, came after this run. The clock reaches the top's port registers
within 9.4 ps of their mean (443.0 ps at SS), and ``pclk``'s within 7.9 ps.

``make handoff`` in the same clone then wrote 78 files of both revisions
into ``build/handoff`` with their manifest: each level's routed database
and GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF at TT (the flow's
extraction) and at SS and FF (the command's), the constraints and each
mode's effective SDC, every line with its revision, the commit aa1411a, the
sign-off run and its verdict (PASS for all but the top's ECO, OPEN).
