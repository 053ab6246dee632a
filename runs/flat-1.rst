flat-1: flat timing across the hierarchy
========================================

The top's final netlist was linked flat with the bank's and the router's
final netlists, with each level's SPEF from its own extraction
(``read_spef -path`` for ``u_bank0`` to ``u_bank3`` and ``u_router``), the
top's constraints and propagated clocks, one session for each mode and
corner::

    make signoff-flat
    CLK_PERIOD=943 make signoff-flat SIGNOFF_DIR=build/signoff/flat943 FLAT_MODES=func

The layouts are those of signoff-bank-3, signoff-router-1 and the top
after its hold ECO (top-route-1), all as their views hold them. Every loaded
driver carries extracted parasitics; the 606 drivers that the annotation
report lists have no load (carry outputs of adders and unused SRAM outputs).

=====  ======  ======  ============  ============  ===============
Mode   Corner  Period  Setup WNS     Hold WNS      Arrival spread
=====  ======  ======  ============  ============  ===============
func   SS      980 ps  +61.8 ps      +18.0 ps      12.3 ps
func   FF      980 ps  +258.9 ps     +7.1 ps       4.9 ps
shift  SS      10 ns   +2,563.8 ps   +18.0 ps      -
shift  FF      10 ns   +3,574.7 ps   +7.1 ps       -
func   SS      943 ps  +27.3 ps      +18.0 ps      12.3 ps
func   FF      943 ps  +239.9 ps     +7.1 ps       4.9 ps
=====  ======  ======  ============  ============  ===============

TNS is 0 in every session. The worst setup paths end at the link adapter's
clock gates and in the router's forward allocator, which the router alone
times at +21.6 ps against its budgets; flat, its inputs have more room. The
worst hold path at FF is a scan path between two of the top's registers
(``u_regs``), +7.1 ps.

Before the top's hold ECO the same run gave -1.4 ps of hold at FF, on a scan
input in ``u_regs`` and then on the APB output ``apb_pslverr``, whose
reference register the flat session picks apart from the top's own session
of two corners; the ECO buffered both (top-route-1).

Mean clock arrival at the port registers of each partition and at the top's
registers, in ps (the bound on the spread of the means is 50 ps):

======  ======  ======  ======  ======  ======  =====
Corner  bank 0  bank 1  bank 2  bank 3  router  top
======  ======  ======  ======  ======  ======  =====
SS      434.0   437.2   434.5   437.3   432.0   444.3
FF      269.0   270.4   269.6   270.5   269.0   274.0
======  ======  ======  ======  ======  ======  =====

Hold inside the partitions is no worse flat than alone here: the bank alone
has +7.4 ps and the router +8.4 ps at FF at sign-off, and the worst flat
hold paths lie in the top.

The spread check was seen to fail on a bad input: in the small case of
tests/cases, a router whose register is clocked through eight buffers gives
a spread of 176.8 ps (``make signoff-faults-own``).
