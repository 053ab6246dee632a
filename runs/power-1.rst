power-1: TT power of release 1.2 by part, with and without traffic
==================================================================

The power census times every level of signoff-3's build (release 1.2,
``/var/cache/nrx-final3``) at TT and sorts its power into the SRAM views'
pins, the SRAM figures that sign-off adds, the clock tree, the registers and
the other cells. It reads the build and writes nothing into it::

    make power-census CENSUS_BUILD=/var/cache/nrx-final3 CENSUS_OUT=/var/cache/nrx-power/census

Each level and revision is loaded in the layout tool (``flow/power_census.tcl``)
with its routed database, sign-off's TT SPEF of that database and the level's
own constraints, once with the testbench's sustained workload (sign-off's
activity table of the level) and once with no traffic. The top's base is its
hold ECO (``top/eco``), which is what sign-off takes. The tool writes every
instance's internal, switching and leakage power with its class, and the
activity and slew of every SRAM pin. ``scripts/power_census.py`` then sums the
parts, splits each SRAM's internal power by pin from the view's
``internal_power`` tables and compares each level with sign-off's own
per-instance table. The 13 sessions ran one after another with 4 threads
each, and the whole target took 54 s.

A cell is in the clock tree when it is a buffer, an inverter or a clock gate
reached from a clock source through such cells (343 in the bank, 682 in the
router, 360 in the top). The other sequential cells are registers, and the
rest are other cells.

The census against sign-off's table
-----------------------------------

In the workload the census gives every level within 0.002% of the sum of
sign-off's ``power/instances.tsv``, against the stated tolerance of 0.1%, and
no instance differs by more than 0.0031 uW. The instance sets are the same.

======  ========  ===========  ==================  ==========
Level   Revision  Census (mW)  Sign-off's table    Difference
======  ========  ===========  ==================  ==========
bank    base      62.3342      62.3342             -0.0001%
bank    ECO       64.6764      64.6765             -0.0001%
router  base      10.8169      10.8171             -0.0012%
router  ECO       11.2452      11.2454             -0.0012%
top     base      1.9633       1.9634              -0.0019%
top     ECO       2.0353       2.0354              -0.0015%
======  ========  ===========  ==================  ==========

The layout tool prices a clock pin at its clock's period, whatever activity
the pin is given. The ECO's workload measured its clock at 944.02 ps against
the constraint's 943 ps, so the census defines the clock at the period that
the activity table gives. Before that change the bank's ECO revision was
0.064 mW (0.099%) above sign-off's table, most of it on the SRAM clock pins.
At the top the layout tool also charges the switching of the top's nets
driven by the partitions' outputs to the partition instances (0.536 mW in
the base), which sign-off's table gives 0. That figure is listed apart and
left out of every total, so that the exchange keeps census-3's accounting
(four banks, the router and the top's own cells). The exchange then comes to
350.117 mW in the base and 359.986 mW in the ECO revision, the top's report
giving 350.117 and 359.987 mW.

Power by part, sustained workload
---------------------------------

Base revision, TT, in mW. The SRAM figures rest on the typical-only SRAM
views and are estimates.

==============================  ======  ======  =====  ========
Part                            Bank    Router  Top    Exchange
==============================  ======  ======  =====  ========
SRAM clock pins                 54.898  0       0      219.591
SRAM other pins                 0.022   0       0      0.086
SRAM outputs (switching)        0.057   0       0      0.227
SRAM leakage                    1.547   0       0      6.187
SRAM figures added by sign-off  22.000  0       0      88.000
Clock tree                      1.936   2.729   0.740  11.212
Registers                       2.964   4.766   0.621  17.243
Other cells                     0.912   3.322   0.602  7.571
Total                           84.334  10.817  1.963  350.117
==============================  ======  ======  =====  ========

Every 128x64 macro draws 2.745 mW on ``rclk`` and 2.745 mW on ``wclk``, and
every 256x64 macro 2.745 mW on ``clk``: the view charges 1.345 pJ at each
clock edge, so these figures do not change with traffic. A bank's clock pins
take 21.959 mW (``rclk``), 21.959 mW (``wclk``) and 10.980 mW (``clk``). The
other SRAM pins that the timing tools price are ``ren_in`` and ``wen_in``
(128x64) and ``ce_in`` and ``we_in`` (256x64).

The views also give 0.013 pJ a transition on every bit of the address, data
and mask buses, but neither the layout tool nor sign-off prices a table
given for a whole bus. A macro's internal power equals its clock pins and
its scalar pins alone within 0.1% (the census fails otherwise), and a probe
outside the census, which set activity on one bus bit at a time, moved it
by nothing. Priced from
the views, the bus pins would add 0.766 mW per bank in the workload (3.065 mW
for the exchange). They are listed by the census and left out of the totals.

Sign-off's SRAM figures
-----------------------

Sign-off's macro views (``signoff/bank/power/macro0.lib`` and
``macro1.lib``) differ from the platform's ``fakeregfile_128x64.lib`` and
``fakeram_256x64.lib`` in one attribute each, the ``timing_type`` of the read
data arc (``rising_edge`` in the platform, ``combinational`` in sign-off's
copy). Priced with the same activities they give the same power (a
difference of 0.000000 mW), and their leakage is the same. The figures that
sign-off adds are not in the views. Its report adds 22.000 mW per bank to the
sum of its own table (84.334 against 62.334 mW in the base, 86.677 against
64.677 mW in the ECO revision), which is 8 x 1.5 + 4 x 2.5 mW, the
specification's SRAM figures for IR analysis (*Floorplan*, IR drop). Its IR
analysis loads each macro with the same sum (5.382 mW for a 256x64 macro
whose table gives 2.882 mW). Of the exchange's 350.12 mW, 88.00 mW are these
figures and 226.09 mW the SRAM views themselves.

Power with no traffic
---------------------

The clocks run at the constraint's period (``clk`` 980 ps in the base and
943 ps in the ECO revision, ``pclk`` 10 ns). Every other input is held at
activity 0 with ``rst_n`` and ``presetn`` high and the rest low, and the
layout tool propagates the rest. Every register output then has activity 0
(0 of 4,825 in the bank, 8,669 in the router and 1,714 in the top, against
2,350, 4,385 and 122 that toggle in the workload), and a gated clock follows
its gate's propagated enable. These figures are an estimate: no simulation
of an idle testbench was run, and logic that counts by itself without
traffic would be missed.

==============================  ======  ======  =====  ========
Part                            Bank    Router  Top    Exchange
==============================  ======  ======  =====  ========
SRAM clock pins                 54.898  0       0      219.592
SRAM other pins and outputs     0       0       0      0
SRAM leakage                    1.547   0       0      6.187
SRAM figures added by sign-off  22.000  0       0      88.000
Clock tree                      1.851   1.555   0.769  9.729
Registers                       2.260   1.524   0.633  11.198
Other cells                     0.001   0.010   0.003  0.018
Total                           82.558  3.089   1.405  334.724
==============================  ======  ======  =====  ========

Without traffic the exchange still draws 95.6% of its workload power, since
the SRAM clock pins (219.6 mW) and sign-off's figures (88 mW) do not depend
on it. The router's clock tree falls from 2.729 to 1.555 mW, because its
gated clocks stop.

ECO revision
------------

=========================  ======  ======  =====  ========
Total (mW)                 Bank    Router  Top    Exchange
=========================  ======  ======  =====  ========
Sustained workload         86.676  11.245  2.035  359.986
No traffic, estimate       84.873  3.210   1.458  344.158
=========================  ======  ======  =====  ========

The ECO revision runs its clock at 943 ps (944.02 ps in the workload's
table), so its SRAM clock pins take 3.8% more, 227.96 mW for the exchange in
the workload.

Leakage
-------

Leakage is split by part in ``parts.tsv``. In the base workload the bank's
standard cells leak 4.120 uW (clock tree 1.484, registers 1.406, other
cells 1.230 uW) beside 1,546.8 uW in its SRAMs. The router's cells leak
15.60 uW and the top's 4.136 uW, and the exchange 6.187 mW in all, of which
36.2 uW are standard cells.

Leakage of the timing ECO rounds
--------------------------------

The ECO rounds are said to give leakage back by threshold swaps. Their own
summaries read::

    bank: threshold swaps to RVT: 50 of 50 cells over 100 ps of setup, 0 taken back
    top:  threshold swaps to RVT: 300 of 464 cells over 100 ps of setup, 3 taken back
    router: final            round: added 0 removed 0 resized 23 moved 0

A comparison of the databases finds exactly these 50 and 300 cells moved from
LVT to RVT (the 521 and 2,122 fill cells that changed with them have no
leakage). The leakage below is from the same report for the base and the
ECO revision, at TT in the sustained workload.

======  ===================  ===================  ==================  ===================
Level   Base (level)         ECO (level)          Standard cells      Difference
======  ===================  ===================  ==================  ===================
bank    1.551 mW             1.551 mW             4.120 to 4.058 uW   -0.06248 uW (-1.52%)
router  0.01560 mW           0.01594 mW           15.60 to 15.94 uW   +0.3371 uW (+2.16%)
top     0.004136 mW          0.003514 mW          4.136 to 3.514 uW   -0.6226 uW (-15.05%)
======  ===================  ===================  ==================  ===================

With no traffic the differences are -0.05606, +0.3475 and -0.6567 uW. The
top's routed layout before its hold ECO (``top/layout/final.odb``), which
is not the base of the ECO rounds, leaks 4.123 uW with no traffic against
4.282 uW for its hold ECO. Over the exchange the ECO rounds change leakage
by 4 x -0.06248 + 0.3371 - 0.6226 = -0.535 uW, 1.5 parts per million of the
exchange's 359.99 mW, and the bank's whole leakage is the same to four
digits. The threshold swaps give back nothing that counts at TT.

The check fails on a bad input
------------------------------

The census stops with ``POWER CENSUS FAIL`` and exit 1 when a database,
SPEF, constraint, view, activity table or sign-off table is missing or
empty, a line of the activity table or of a session's table cannot be
parsed, a pin has no activity in the workload, a level expected to hold
SRAMs holds none, an SRAM's pins do not add up to its internal power, or a
level differs from sign-off's table by more than the tolerance. Four bad
inputs were run. The first is ``tests/cases/power_activity_unparsed.tcl``
given as the bank's activity, the second a copy of the build made of links
without the bank's activity table, the third the census tables with the
bank's workload session replaced by the router's, and the fourth the tables
with one power figure replaced by a word::

    POWER CENSUS FAIL: tests/cases/power_activity_unparsed.tcl:3: line not parsed
    make: *** [mk/census.mk:144: /var/cache/nrx-power/faults/activity/bank_base_workload/instances.tsv] Error 1
    POWER CENSUS FAIL: missing or empty /var/cache/nrx-power/faults/build/signoff/bank/activity/activity.tcl
    POWER CENSUS FAIL: bank base workload: no SRAM found in /var/cache/nrx-final3/router/layout/final.odb
    POWER CENSUS FAIL: /var/cache/nrx-power/faults/tables-unparsed/router_eco_workload/instances.tsv:101: line not parsed

It also refuses to write into a build that holds a hand-off manifest,
which is what ``make power-census CENSUS_BUILD=/var/cache/nrx-final3``
without ``CENSUS_OUT`` does. With ``--tolerance 0.001`` the summary also stops, since the router and the
top differ by 0.0012 to 0.0019%::

    POWER CENSUS FAIL: a level differs from sign-off's table by more than 0.001%

Not run
-------

- Only TT was timed. Leakage at the slow and fast corners, where the
  threshold swaps weigh differently, was not measured.
- The no-traffic case is propagated by the layout tool, not simulated.
- The top's routed layout before its hold ECO was timed with no traffic
  alone, since sign-off's activity table names the cells of the hold ECO.
- The power of the nets between the top and the partitions' ports is in
  neither the partitions' tables (which load each output with 10 fF) nor
  the top's, and is left out here too.
