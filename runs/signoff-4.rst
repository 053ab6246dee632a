signoff-4: release 1.3, both revisions from a clean checkout
============================================================

A clean clone of commit f481aef, with an empty build folder and an empty
HOME, was built and signed off by one command, the base at 0.980 ns and the
timing ECO at 0.943 ns, every level through the whole sign-off command, with
``--release`` wherever ``signoff/pending`` lists nothing for it::

    git clone /work/main final6 && cd final6 && ln -s /var/cache/nrx-final6 build
    HOME=$(mktemp -d) make signoff
    make handoff

``make signoff`` ran from 11:06 to 14:40, 12,854 s (with ``SIGNOFF_JOBS=4``
and ``SIGNOFF_RUN_CORES=4``; the top's mutants took 5,911 and 6,135 s), and
ended with two of its 34 steps failed, the utilization checks of both
revisions, and two open on ``signoff/pending``, the sign-off of the bank's
and the top's ECO revisions. ``make handoff`` then wrote 78 files, each
listed in its manifest with commit f481aef and its level's verdict: 52
PASS (every file of the base and the router's ECO files) and 26 OPEN (the
bank's and the top's ECO files).

Two earlier clean runs led to this one. The first, of commit fe602f5, was
cut off by a restart of the machine. The second, of the same commit, built
every layout in 20 minutes and ended with four of its steps failed besides
utilization: the bank's sign-off in both revisions on the record check,
since the bank's power had fallen from 84.3 to 41.0 mW, and the ECO's cap
check on its bad input, which passed because a cap of 0.01% allows the
router 3 cells and its round on the gated base touches 2. The tops were not
run, since they wait for the bank. The record was renewed with the sign-off
command (``--only power,routing --record`` for the bank, and a whole run
with ``--record`` for each top, whose verdicts were FAIL on the levels check
alone, as the bank's report then failed), the cap check's bad input became
a cap of no instance, and this run followed.

The frozen check, tried again
-----------------------------

The ``tool:`` rows of ``bank_eco:frozen`` and ``top_eco:frozen`` were run
again with the sign-off command of this machine (signoff 1.6d). The check
still stops on an ECO layout that equals its base::

    OPEN  frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The ECO layouts are files of their own, byte for byte equal to their bases,
so the check compares content. The rows stay, with the comparison of the
files and the grid check standing in (``make eco-grid-bank``,
``make eco-grid-top``).

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bank_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN top_eco (not signed off): 29 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults
    make signoff: 2 steps failed

Every report of a level without a pending row says ``"release": true``. The
bank's and the top's ECO revisions run without ``--release`` and end OPEN.
The bank's is open on the frozen check alone. The top's is open on its own
frozen check and on the levels check, which leaves a top open while a
partition's report of the same revision says OPEN; every other check of
both passes. The
router's ECO round resizes 2 cells, and its frozen check passes.

Figures
-------

Setup at SS and hold at FF from each level's own sign-off, against its port
budgets. Flat timing links the three levels' final netlists with their own
SPEF, one session a mode and corner; shift runs at 10 ns. Drops are the
worst rail's.

=======================  ========================  ========================
Figure                   Base, 0.980 ns            ECO, 0.943 ns
=======================  ========================  ========================
bank setup / hold        +31.9 / +5.4 ps           +20.9 / +5.4 ps
router setup / hold      +32.4 / +6.4 ps           +14.6 / +6.4 ps
top setup / hold         +47.8 / +11.6 ps          +28.8 / +11.6 ps
flat, function mode      +62.0 ps SS, +7.1 ps FF   +30.1 ps SS, +7.1 ps FF
                         hold                      hold
flat, shift mode         +1,407.3 ps SS, +3,200.0  the same
                         ps FF setup
flat hold at SS          +23.0 ps                  +23.0 ps
worst flat port, setup   +62.0 ps                  +43.0 ps
clock spread, flat       17.6 ps SS, 13.0 ps FF    the same
drop, bank               0.45% (0.6% allowed)      0.47%
drop, router             0.33% (0.6% allowed)      0.34%
drop, top                0.97% (2.4% allowed)      0.99%
TT power, exchange       176.57 mW                 180.45 mW
=======================  ========================  ========================

Release 1.2 (signoff-3) read +34.2 / +8.0, +29.9 / +7.0 and +97.9 / +12.1
ps in the base, drops of 0.38%, 0.28% and 1.99%, and 350.12 mW. The top's
worst setup path now runs from ``link_in_data[30]`` to the link adapter's
head register, and the flat worst port is the same end. The flat worst path
at 0.943 ns lies inside the router (``gen_ingress[4].u_queue.rank_q[2][1]``).
Coverage is 100% of lines and branches in the bank and the router and 99.1%
and 99.0% in the top; mutants are 30/30 and 20/20 in the bank and the
router and 30/30 and 19/20 in the top, whose survivor is the loader's
listed control mutant (mutants-7).

The bank's draw put two mutants on the SRAM gates, an inverted clock at a
256x64 gate's clock pin and an inverted gated clock at a 256x64 SRAM's
clock pin, and one on a 256x64 SRAM's own write enable (a stuck drain
term). The testbench caught all three. None was drawn whose only effect is
on a gate's enable.

Own scripts
-----------

Every own step passed but the utilization checks:

.. code-block:: text

    bank         2687.5     5056.1    13949.2   55.5%     56%  PASS
    router       5571.9        0.0    10459.8   53.3%     54%  FAIL more than 0.5 points from target
    UTILIZATION FAIL

The bank is now within half a point of its target; the router is
unchanged and misses it (route-3). The other own steps: flat timing in
both modes and revisions, the top's model against flat timing (at most 0.6
ps better in the model, against 5 ps allowed; up to 40.3 ps pessimistic),
SLVT share (at most 0.2%), channels (8.64 and 9.72 um), scan shift (bank 4,
router 8, whole chip 9 chains), the ECO's grid check (each ECO layout
against its base), the ECO's own checks on their bad inputs, the four-state
check and the SRAM clock edge check.

What was not run
----------------

DRC ran on the sign-off command's sample of windows: 36 of 154 in the bank,
36 of 126 in the router and 157 of 782 in the top. Scan capture is not
simulated. The drop with the top fed at its edge pins alone was not run on
this release.

Landing checks
--------------

``.ci/run`` ran on clean clones of main with an empty HOME. At de7b531 it
failed after 27 minutes, run beside the top's sign-off, on one test: the
test cases' generated description had been edited by hand for the power
census's bad input and no longer matched its generator. Commit 55c2dde put
the text into the generator, and the landing checks then passed in 1,089 s
(18 minutes). The commits after it change only documents.
