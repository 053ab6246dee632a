place-3: every level placed from the current RTL
================================================

All three levels were synthesized and placed again with ``make layout`` and
``make bank-place-943 router-place-943`` after four changes: ``INGRESS_DEPTH``
5 and a third down-word return entry in the router, the loader's answers
picked in pairs a cycle ahead (place-2 had left a -77 ps path from the result
clear through the four-bank mux), the removal of ties and buffers that
stitching leaves dead, and a repair of the ``scan_en`` tree with its case
analysis lifted. The constraints now carry the reset release exception at the
top, no setup check on SI pins in function mode, and an 80 ps limit on output
transitions.

========  =====  =============  =============  ==========  =========================
Level     Clock  WNS after GPL  WNS legalized  TNS         Cells (area), utilization
========  =====  =============  =============  ==========  =========================
bank      0.980  +98.4 ps       +11.4 ps       0           12,204 (2,485 um2), 54%
bank      0.943  +100.2 ps      +64.3 ps       0           same floorplan
router    0.980  -53.6 ps       -9.1 ps        -105.9 ps   27,000 (5,067 um2), 50%
router    0.943  -51.6 ps       -21.2 ps       -1,785 ps   same floorplan
top       0.980  -152.5 ps      +4.5 ps        0           7,680 (1,171 um2) own
top       0.943  -266.2 ps      -29.8 ps       -41.4 ps    7,770 (1,173 um2) own
========  =====  =============  =============  ==========  =========================

Every level is within the trial's bound (-49 ps at 0.980 ns), and every
level is within 5% of 0.943 ns. The router's worst paths are still the
cluster and link inputs through the ingress queue's lane decode into its rank
registers; at 0.943 ns they are the work of the timing closure after the
clock tree. The bank's figure at 0.943 ns is better than at 0.980 ns because
the run places again from the floorplan and repair works to the tighter
clock; the two runs are not otherwise comparable.

Stitching removed 6 dead drivers in the bank, 9 in the router and 84 at the
top. The bank has 4 chains of up to 1,207 flops, the router 8 of up to 1,021,
the top 8 ``clk`` chains of up to 203 of its own flops and one ``pclk``
chain of 75.

Not run: clock tree, routing, hold, extraction.

After route-2 changed the bank's floorplan (a gap between stacked descriptor
SRAMs, commit 60fbac3), the bank and the top were placed again:

========  =====  =============  =============  ==========
Level     Clock  WNS after GPL  WNS legalized  TNS
========  =====  =============  =============  ==========
bank      0.980  +95.5 ps       +13.8 ps       0
bank      0.943  +64.8 ps       +3.1 ps        0
top       0.980  -102.5 ps      -32.5 ps       -64.9 ps
top       0.943  -              -34.2 ps       -145.7 ps
========  =====  =============  =============  ==========

The top moved from +4.5 to -32.5 ps with the new bank view. Its worst paths
now run from the loader's start register to the drive registers of banks 1
and 3, across the centre column through seven slew-limited buffers (about
100 ps each, under the 80 ps output transition limit). A copy of the start
register beside each bank's drive registers is the fix, for the first full
pass; the trial bound of -49 ps is still met.
