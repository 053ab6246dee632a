signoff-5: release 1.4, three revisions from a clean checkout
=============================================================

A clean clone of commit 5f4d325, with an empty build folder and an empty
HOME, was built and signed off by one command: the base at 0.980 ns, the
1.06 GHz timing ECO at 0.943 ns and the 1.10 GHz speed grade at 0.909 ns,
every level through the whole sign-off command, with ``--release``
wherever ``signoff/pending`` lists nothing for it::

    git clone /work/main final7 && cd final7 && ln -s /var/cache/nrx-final7 build
    env -i PATH=... HOME=<empty folder> make signoff SIGNOFF_JOBS=9 SIGNOFF_RUN_CORES=3 SIGNOFF_TOP_CORES=5
    make handoff

``make signoff`` ran from 17:35 to 21:00, 12,291 s. Every layout
of the three revisions was built in the first 20 minutes (17:35 to 17:55);
the partitions' nine sign-off runs followed side by side, and the three
tops', whose mutants take most of their time, started when their
partitions' reports were written (19:20 to 19:42). It ended with two of its 51 steps failed, the
utilization checks of the base and the 1.06 GHz revision, and two open on
``signoff/pending``, the sign-off of the bank's and the top's 1.06 GHz
revisions; the other 47 passed. ``make handoff`` then wrote 117 files, 39
for each revision, each listed in its manifest with commit 5f4d325 and its
level's verdict: 91 PASS (every file of the base and the grade, and the
router's 1.06 GHz files) and 26 OPEN (the bank's and the top's 1.06 GHz
files).

The grade's layouts in this build are byte for byte those of eco-3, and
the base's and the 1.06 GHz revision's those of signoff-4.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bank_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN top_eco (not signed off): 29 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bank_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS router_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: 2 steps failed

Every report of a level without a pending row says ``"release": true``.
The bank's and the top's 1.06 GHz revisions run without ``--release`` and
end OPEN, as in signoff-4: the bank's on the frozen check alone, the top's
on its frozen check and on the levels check, which follows the bank's open
report. The grade's frozen check runs on every level and finds no change
to logic, pins, pin order, outline or clock tree, nor at the top to M8 and
M9.

Figures
-------

Setup at SS and hold at FF from each level's own sign-off, against its port
budgets. Flat timing links the three levels' final netlists with their own
SPEF, one session a mode and corner; shift runs at 10 ns. Drops are the
worst rail's, fed at the chip's bump array.

=======================  ====================  ====================  ====================
Figure                   Base, 0.980 ns        ECO, 0.943 ns         Grade, 0.909 ns
=======================  ====================  ====================  ====================
bank setup / hold        +31.9 / +5.4 ps       +20.9 / +5.4 ps       +11.2 / +7.9 ps
router setup / hold      +32.4 / +6.4 ps       +14.6 / +6.4 ps       +16.9 / +8.0 ps
top setup / hold         +47.8 / +11.6 ps      +28.8 / +11.6 ps      +15.9 / +11.6 ps
flat, function mode      +62.0 / +7.1 ps       +30.1 / +7.1 ps       +10.2 / +8.6 ps
flat, shift mode setup   +1,407.3 / +3,200.0   the same              +1,410.1 / +3,202.0
(SS / FF)                ps                                          ps
worst flat port, setup   +62.0 ps              +43.0 ps              +30.1 ps
clock spread, flat       17.6 ps SS, 13.0 FF   the same              the same
drop, bank               0.45% (0.6% allowed)  0.47%                 0.49%
drop, router             0.33% (0.6% allowed)  0.34%                 0.36%
drop, top                0.97% (2.4% allowed)  0.99%                 1.00%
sign-off power, bank     40.97 mW              41.81 mW              42.42 mW
sign-off power, router   10.80 mW              11.23 mW              11.62 mW
power, top's report      176.57 mW             180.45 mW             183.32 mW
=======================  ====================  ====================  ====================

The grade's worst setup paths in sign-off: the bank's from
``fwd0_data[40]`` into an up buffer entry, the router's from
``link_in_data[0]`` into its ingress queue's ``rank_q``, and the top's from
``link_in_data[32]`` into the link adapter's head register; flat timing's
worst path ends at the router's ``rank_q`` (+10.2 ps). Coverage is 100% of lines and branches in the bank
and the router and 99.1% and 99.0% in the top, and mutants are 30/30 and
20/20 in the bank and the router and 30/30 and 19/20 in the top, whose
survivor is the loader's listed control mutant (mutants-7), in every
revision.

Own scripts
-----------

Every own step passed but the utilization checks of the base and the
1.06 GHz revision, whose router is at 53.3%, outside the half-point band
around 54%. The grade's passes:

.. code-block:: text

    bank         2705.8     5056.1    13949.2   55.6%     56%  PASS
    router       5605.4        0.0    10459.8   53.6%     54%  PASS
    UTILIZATION PASS

The other own steps passed in all three revisions: flat timing in both
modes, the top's model against flat timing (at most 0.6 ps better in the
model against 5 ps allowed; up to 40.3 ps pessimistic in the base and the
ECO and 40.2 ps in the grade), SLVT share (at most 0.2%, and 0.4% in the
grade's router), channels (8.64 and 9.72 um), scan shift (bank 4, router
8, whole chip 9 chains), the grid check of each ECO and grade layout
against its base, the ECO's own checks on their bad inputs, the four-state
check and the SRAM clock edge check.

What was not run
----------------

DRC ran on the sign-off command's sample of windows, as in signoff-4. Scan
capture is not simulated. The drop with the top fed at its edge pins alone
was not run on this release. The grade's rounds are not part of any landing
check: CI builds the bank through placement only.

Landing checks
--------------

``.ci/run`` passed on a clean clone of 8e1cf09 with an empty HOME in
1,458 s, beside the grade's sign-off runs. The commits after it up to the
release commit change the sign-off record (``runs/signoff.csv``) and
documents, and the commits after the release commit change only
documents and run records. ``.ci/run`` passed again on a clean clone of
f363073 (run records and documents after the release) with an empty HOME
in 730 s, run alone.
