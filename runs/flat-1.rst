flat-1: flat timing across the hierarchy
========================================

The top's final netlist was linked flat with the bank's and the router's
final netlists, with each level's SPEF from its own extraction
(``read_spef -path`` for ``u_bank0`` to ``u_bank3`` and ``u_router``), the
top's constraints and propagated clocks, one session for each mode and
corner::

    make signoff-flat
    CLK_PERIOD=943 make signoff-flat SIGNOFF_DIR=build/signoff/flat943 FLAT_MODES=func

The layouts are those of route-router-2, top-route-1 and the bank of commit
6774f88 (signoff-bank-3). Every loaded driver carries extracted parasitics;
the 606 drivers that the annotation report lists have no load (carry
outputs of adders and unused SRAM outputs).

=====  ======  ======  ============  ============  ===============
Mode   Corner  Period  Setup WNS     Hold WNS      Arrival spread
=====  ======  ======  ============  ============  ===============
func   SS      980 ps  +64.3 ps      +3.4 ps       30.4 ps
func   FF      980 ps  +265.2 ps     +2.5 ps       14.0 ps
shift  SS      10 ns   +2,558.8 ps   +3.4 ps       -
shift  FF      10 ns   +3,598.1 ps   +2.5 ps       -
func   SS      943 ps  +27.3 ps      +3.4 ps       30.4 ps
func   FF      943 ps  +246.2 ps     +2.5 ps       14.0 ps
=====  ======  ======  ============  ============  ===============

TNS is 0 in every session. The worst setup paths end in the router's
forward allocator and ingress queues, which the router alone times at
+17.2 ps (0.980 ns) against its budgets; flat, their inputs come from the
top's cluster pins and the router's own registers and have more room. The
worst hold paths, +2.5 ps at FF, are the cluster data inputs into the
router's new port registers (``stage_data_q``), a top port straight into a
partition register.

Mean clock arrival at the port registers of each partition and at the top's
registers, in ps (the bound on the spread of the means is 50 ps):

======  ======  ======  ======  ======  ======  =====
Corner  bank 0  bank 1  bank 2  bank 3  router  top
======  ======  ======  ======  ======  ======  =====
SS      454.2   441.9   454.3   441.9   458.4   472.3
FF      272.4   268.2   272.4   268.2   276.6   282.1
======  ======  ======  ======  ======  ======  =====

Hold inside the partitions is no worse flat than alone here: the bank alone
gives +7.8 ps and the router +8.7 ps at FF (their own extraction, 0.980 ns),
and the worst flat hold paths lie at the top's ports.

The spread check was seen to fail on a bad input: in the small case of
tests/cases, a router whose register is clocked through eight buffers gives
a spread of 176.8 ps (``make signoff-faults-own``).
