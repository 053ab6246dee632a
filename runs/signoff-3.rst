signoff-3: release 1.2, both revisions from a clean checkout
============================================================

A clean clone of commit d60d7bd, with an empty build folder and an empty
HOME, was built and signed off by one command, the base at 0.980 ns and the
timing ECO at 0.943 ns, every level through the whole sign-off command with
``--release`` (``signoff/pending`` is empty)::

    git clone /work/main final && cd final && ln -s /var/cache/nrx-final3 build
    HOME=$(mktemp -d) make signoff
    make handoff

``make signoff`` took 6,547 s (109.1 minutes, with ``SIGNOFF_JOBS=4`` and
``SIGNOFF_RUN_CORES=4``) and ended with two of its 33 steps failed, the
utilization checks of both revisions (below). ``make handoff`` then wrote
78 files, each listed in its manifest with commit d60d7bd and a PASS
verdict.

A first clean run, of commit 50404b5, stopped at the top: its electrical
check found the loader's SE pins at 0.404 ns of slew at SS (0.32 allowed)
and ``presetn`` unbuffered, because the top's hold ECO stage skipped its
whole pass when no hold end was left (route-3). Its bank and router ended
SIGNOFF PASS in both revisions with the figures below. After the fix the
top's record of placement, routing, slack and power was renewed
(``--only placement,routing,slack,power,electrical --record``), since its
wire length had fallen 4%, and this run followed.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: 2 steps failed

Every report says ``"release": true``. The frozen check of each ECO
revision passes: the bank's and the top's rounds change cells' thresholds
(50 and 300 cells), the router's resizes 23.

Figures
-------

Setup at SS and hold at FF from each level's own sign-off, against its port
budgets. Flat timing links the three levels' final netlists with their own
SPEF, one session a mode and corner; shift runs at 10 ns. Drops are the
worst rail's.

=======================  ========================  ========================
Figure                   Base, 0.980 ns            ECO, 0.943 ns
=======================  ========================  ========================
bank setup / hold        +34.2 / +8.0 ps           +23.2 / +8.3 ps
router setup / hold      +29.9 / +7.0 ps           +15.7 / +7.0 ps
top setup / hold         +97.9 / +12.1 ps          +43.8 / +12.1 ps
flat, function mode      +47.6 ps SS, +7.0 ps FF   +10.6 ps SS, +7.0 ps FF
                         hold                      hold
flat, shift mode         +283.3 ps SS, +2,680.8    +283.5 ps SS, +2,680.6
                         ps FF setup               ps FF setup
flat hold at SS          +27.5 ps                  +27.5 ps
worst flat port, setup   +108.3 ps                 +64.5 ps
clock spread, flat       19.3 ps SS, 12.6 ps FF    19.3 ps SS
drop, bank               0.38% (0.6% allowed)      0.39%
drop, router             0.28% (0.6% allowed)      0.29%
drop, top                1.99% (2.4% allowed)      2.04%
TT power, exchange       350.12 mW                 359.99 mW
=======================  ========================  ========================

The flat worst path at 0.943 ns lies inside the router
(``gen_ingress[5].u_queue.rank_q[1][0]``). The worst flat port hold is
+18.2 ps at the router's cluster inputs. Coverage is 100% of lines and
branches in the bank and the router and 99.1% and 99.0% in the top; mutants
are 30/30 and 20/20 in the bank and the router and 30/30 and 19/20 in the
top, whose survivor is the loader's listed control mutant (107 by this
draw, mutants-7).

Own scripts
-----------

Every own step passed but the utilization checks:

.. code-block:: text

    bank         2668.3     5056.1    13949.2   55.4%     56%  FAIL more than 0.5 points from target
    router       5575.5        0.0    10459.8   53.3%     54%  FAIL more than 0.5 points from target
    UTILIZATION FAIL

The check holds each partition within half a point of its target since
this release; its miss, and the three fits that were tried, are in
route-3. The other own steps: flat timing in both modes and revisions, the
top's model against flat timing (no port better in the model; up to 43.4
ps pessimistic), SLVT share (at most 0.3%), channels (8.64 and 9.72 um),
scan shift (bank 4, router 8, whole chip 9 chains), the ECO's grid check,
the ECO's own checks on their bad inputs, and the four-state check.
