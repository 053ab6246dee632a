signoff-6: the three revisions with the tops routed on the partitions' new abstracts
====================================================================================

A clean clone of commit 55870fa, with an empty build folder and an empty
HOME, was built and signed off by one command, as signoff-5 was for
release 1.4, after the fix of gaps-1 (the partitions' abstracts obstruct
the metal drawn past their outlines, and ``make signoff`` runs the metal
gap check on every level)::

    git clone /work/main sign6 && cd sign6 && ln -s /var/cache/nrx-sign6 build
    env -i PATH=... HOME=<empty folder> make signoff SIGNOFF_JOBS=9 SIGNOFF_RUN_CORES=3 SIGNOFF_TOP_CORES=5

The tops' figures moved past the record check's room, so their rows in
``runs/signoff.csv`` were written first from the working checkout
(``signoff run ... --record`` on the same layouts, commit 8cb5a9c; its
message says which groups and why the power rows were kept). That commit
changes ``runs/signoff.csv`` alone; it was pulled into the clone at 06:38,
while the partitions' runs went on and before any top's run started.

``make signoff`` ran from 05:32 to 08:40, 11,254 s. It ended with two of
its 61 steps failed, the utilization checks of the base and the 1.06 GHz
revision (the router's 53.3%, as in signoff-5), and two open on
``signoff/pending``, the sign-off of the bank's and the top's 1.06 GHz
revisions; the other 57 passed, the nine metal gap steps and the gap
check's bad input among them. ``make handoff`` was not run.

The bank's and the router's layouts of all three revisions come from the
same inputs as signoff-5's, and their sign-off figures below are the same.
The tops' are new: base, 1.06 GHz and grade were all routed again
(gaps-1).

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bank_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS router_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN top_eco (not signed off): 28 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS bank_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS router_fast: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make signoff: 2 steps failed

The lock check is not applicable in this clone, which has no lock beside
it; ``signoff run signoff/NAME.toml --only lock`` from the working
checkout passed on all nine configurations (3 items at each base, 2 at
each revision). Every report of a level without a pending row says
``"release": true``; the record check passed at every level.

DRC of the tops, from the three logs::

    PASS  drc          3 of 3 items passed, 4349 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others

Metal gaps, last line of each top (every level and revision has 0)::

    metal gaps: 0 gaps under the least spacing in build/top/eco/final.gds (nrx_top)
    metal gaps: 0 gaps under the least spacing in build/top/eco943/final.gds (nrx_top)
    metal gaps: 0 gaps under the least spacing in build/top/eco909/final.gds (nrx_top)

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
top setup / hold         +76.8 / +11.1 ps      +51.8 / +11.1 ps      +30.4 / +11.4 ps
flat, function mode      +67.1 / +7.1 ps       +30.1 / +7.1 ps       +10.2 / +8.6 ps
flat, shift mode setup   +1,715.3 / +3,363.9   the same              +1,715.7 / +3,364.0
(SS / FF)                ps                                          ps
worst flat port, setup   +80.1 ps              +61.1 ps              +44.6 ps
clock spread, flat       6.0 ps SS, 2.7 FF     the same              5.9 ps SS, 2.7 FF
drop, bank               0.45% (0.6% allowed)  0.47%                 0.49%
drop, router             0.33% (0.6% allowed)  0.34%                 0.36%
drop, top                0.97% (2.4% allowed)  0.99%                 1.00%
sign-off power, bank     40.97 mW              41.81 mW              42.42 mW
sign-off power, router   10.80 mW              11.23 mW              11.62 mW
power, top's report      176.39 mW             180.26 mW             183.12 mW
=======================  ====================  ====================  ====================

Against signoff-5 only the top's figures and the flat ones that cross it
moved. The top's worst setup end at 0.980 ns is the enable of the link
adapter's class-1 skid clock gate from ``link_in_data[62]`` (+76.8 ps;
flat timing reads that end at +80.1 ps); at 0.943 and 0.909 ns it is
``u_step_counter.left[23]`` from ``left[13]``. Its port registers' clock
arrives at SS with a mean of 417 ps and a spread of 23 ps (483 and 59 ps
in signoff-5), and flat timing finds the mean arrivals of the partitions'
and the top's registers within 6.0 ps of each other at SS (17.6 ps). The
top's model is at most 0.2 ps better than flat timing at any port, and up
to 38.7 ps more pessimistic, in each revision. The SLVT share is at most
0.2% in the base and the 1.06 GHz revision and 0.4% in the grade (the
router's 137 of 30,775; the top has 1 of 10,335).

The top's rounds, from their summaries: the 1.06 GHz round changes
nothing, as before; the grade's round 2 resizes one cell and round 3 adds
107 buffers and resizes 35, 143 of 10,233 instances touched since the base
against a cap of 409 (158 of 10,140 against 405 in signoff-5). Round 3's
setup references agree: 20.7 ps in a session of SS alone and against the
FF references, so its margin is the plain 10.0 ps.

The cell census of this build (``make cell-census``) counts 2,086 hold
cells in the top (588 at the tree stage and 1,498 at global route; 1,898
in signoff-5's build), and the same 1,188 in a bank and 3,307 in the
router as before: 10,145 over the exchange.

Not run on this build: ``make handoff``, and the power census of the
no-traffic case; the no-traffic figures stay those of power-2 and power-3.
