signoff-bank-2: the bank's grid at the SRAM edge and under the rails
====================================================================

Signoff-bank-1 failed the routed bank on static drop (2.09% on VDD and
1.98% on VSS against the partition's 1%) and on 32 V1.S.3 markers. Both
came from the partition grid, which is now changed for the bank alone.

Drop
----

Every node of the drop map above 9 mV lay at the west end of the rows, and
the worst, 13 to 15 mV, at the SRAMs' own clock buffers (BUFx6f, about
30 uW each), which are placed there beside the SRAM clock pins. Away from that edge no node dropped more than
4.4 mV. The M5 straps were counted from the core edge, so the pair nearest
the rows (70.50 and 70.69 um) stood in the front column's pin-escape gap,
over no rail, and the first pair that met the rails stood at 75.90 and
76.09 um. The rows start at 71.50 um, and so the rails ended in 4.4 um of
bare 18 nm M1 (about 70 ohm/um) with the clock buffers at the far end.

Two changes were judged on the tree's database, before routing, with the
sign-off drop script and the instance powers of signoff-bank-1. That script
gave 2.12% and 2.05% on the old grid's tree, against 2.09% and 1.98% at
sign-off:

=======================================  =========  =========
Grid at the tree                         VDD        VSS
=======================================  =========  =========
as in signoff-bank-1                     2.12%      2.05%
M5 straps counted from the rows' end     0.58%      0.73%
M2 rails only                            0.97%      0.92%
both                                     0.37%      0.38%
=======================================  =========  =========

Both were kept. The first M5 pair now stands 0.3 um inside the west end of
the rows (71.80 and 71.99 um in the bank), and the M2 rails are needed for
the markers below in any case. The offset is taken from the rows, so the
router, whose rows start at the core edge, keeps its 0.3 um.

V1 corner spacing
-----------------

Every marker lay at the west cut of a grid via, x = strap centre - 45 nm.
The partition grid joined its bare M1 rails straight to the M5 straps, and
the V1 of that stack is three cuts whose M2 ends 2 nm beyond the outer
cuts. Without a 5 nm M2 end cap the deck's 30 nm corner rule applies to
those cuts, and V1s in the next row stood 3 to 6 nm to the side and 27 nm
above or below (27.2 to 27.7 nm apart). Of the 36 entries in the windows'
reports, 18 were against the V1 inside SDFHx1 and 18 against the router's
pin vias, so routing settings could not have cleared them. The technology
LEF gives the router no corner rule for V1. The bank now has M2 rails over its M1 rails, as the
platform's own grid does, and the vias run under the whole rail, so every
cut has M2 on both sides. The stack to M5 starts on M2.

The M2 rails take the rail track of each row. Global routing saw 167,776
M2 resources instead of 194,744, used 14.2% of them, and had no edge over
capacity (route-2: 1 on M2).

Runs
----

::

    make bank-final LAYOUT_THREADS=8
    signoff run signoff/bank.toml --only ir --out build/signoff/bank.ir -j 4
    signoff run signoff/bank.toml --only drc --out build/signoff/bank.drc -j 4
    signoff run signoff/bank.toml --only drc --seed 2 --out build/signoff/bank.drc2 -j 4
    signoff run signoff/bank.toml --only routing,grid,timing --out build/signoff/bank.rgt -j 4
    signoff run signoff/bank.toml --only placement --out build/signoff/bank.place -j 2
    signoff run signoff/bank.toml --only lvs,macros --out build/signoff/bank.lvs -j 4
    signoff run signoff/bank.toml --only equiv,power --out build/signoff/bank.eqp -j 4
    signoff run signoff/bank.toml --early build/bank/layout/place.def --out build/signoff/bank.early -j 2
    make bank-gate floorplan-check

.. code-block:: text

    pass  drop/VDD 0.36514 % (at most 1), 2.56 mV at u_lane0.u_partial.u_ram3.u_macro (64.708, 53.424)
    pass  drop/VSS 0.38 % (at most 1), 2.66 mV at u_lane1.u_partial.u_ram0.u_macro (53.756, 53.04)
    PASS  drc   3 of 3 items passed (--seed 2); 17873 markers lie in 11 rules that stock blocks break too
    detailed route markers: first call 24, final 0

The worst node is now inside the SRAM block. In the rows it is 2.48 mV
(0.35%), still at sram_clkbuf2016. The first drc run failed only on its
pending row for the V1 markers, and ir only on its pending row for the
drop: both rows (bank:ir, bank:drc) are to be removed from signoff/pending.

Results
-------

The netlist and the floorplan are those of route-2, and placement, the
tree, repair and routing were run again. Slack at 0.980 ns is sign-off's,
at 0.943 ns the flow's extraction, in ps.

==========================  ==================  ==================
Figure                      signoff-bank-1      signoff-bank-2
==========================  ==================  ==================
Drop VDD / VSS              2.09% / 1.98%       0.37% / 0.38%
DRC markers (judged)        32 (V1.S.3)         0, and 0 on a
                                                second draw
Stock markers               20,181              20,790
Setup SS / TT / FF          +22.8 / +105.6 /    +29.4 / +110.0 /
                            +150.5              +153.5
Hold SS / TT / FF           +32.8 / +18.9 /     +32.3 / +18.3 /
                            +10.8               +10.2
Flow, 0.943 ns extracted    +10.6 setup,        +15.8 setup,
                            +11.2 hold          +11.1 hold
Instances after repair      15,589              15,540
Cell area (sign-off)        2,721 um2           2,722 um2
Wire length                 168,833 um          168,884 um
Vias                        164,850             166,341
Router markers, first call  18                  24
Place / tree / route /      29 s / 23 s /       18 s / 15 s /
final                       7 min 0 s / 7 s     1 min 52 s / 6 s
==========================  ==================  ==================

Runtimes are wall clock on shared cores, at 4 threads before and 8 now
(detailed routing is held at 4 in both), so they show no effect of the
grid. Each sign-off group took 9 to 11 minutes at 4 cores. A second run of
the whole flow gave the same database, byte for byte.

The bank's floorplan has since become 130.46 x 106.92 um with its pins on M4
alone. On that floorplan the same grid gives 0.37% on VDD and 0.38% on VSS at
sign-off (2.10% and 2.26% with the old grid, by the same drop script, whose
clock buffers take the powers of signoff-bank-1 in name order), and drc has
no V1.S.3 marker. Its route leaves markers at the pins of the front partial
column with either grid, 29 with the old one and 10 with this one, and drc
fails on them (M5.S.2, V4.S.1-2-3 and V5.S.1-2-3, two each, at x = 68.87 to
68.92 um). They belong to that floorplan, not to the grid.

Sign-off passes ir, drc (36 of 154 windows, and 36 more with --seed 2),
routing (6 of 6), grid (7 of 7), parasitics, electrical, corners, slack
(36 of 36), exceptions, clocks, constrained, sdc, placement, macros, lvs,
power (84.3 mW, as before) and equivalence to the synthesized netlist. The
landing gate checks, the floorplan check and the early run pass. The floorplan check now allows M2
among the bank's supply layers.

Not run: the function group (bench, coverage, mutants, gatesim), size,
structure, crossings, rtl equivalence and lock, and the bank's timing views
from the routed layout. The router and the top were not run here. Their
rows had the same bare M1 rails and M1 to M5 stacks, and they took the M2
rails after this run; the router's global route then used 29% of M2. Timing that touches
the SRAMs rests on their typical-only views, and the drop includes the
specification's 1.5 and 2.5 mW for each SRAM on top of their Liberty power.
