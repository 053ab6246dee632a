power-2: TT power of release 1.3 by part, against release 1.2
==============================================================

Release 1.3 gates every SRAM clock pin by its own access (the
specification's *Memory clock gating*). This record takes power-1's census
again on signoff-4's build (release 1.3, ``/var/cache/nrx-final6``) and
sets each figure beside release 1.2's from power-1. It also counts the
bank's hold cells by the end they pad, against census-3, and gives each
level's IR drop on the grids, which release 1.3 does not change::

    make power-census CENSUS_BUILD=/var/cache/nrx-final6 CENSUS_OUT=/var/cache/nrx-power6
    make cell-census CENSUS_BUILD=/var/cache/nrx-final6 CENSUS_OUT=/var/cache/nrx-power6

The census is power-1's (``flow/power_census.tcl``,
``scripts/power_census.py``), unchanged: each level and revision loaded in
the layout tool with its routed database, sign-off's TT SPEF, its own
constraints and sign-off's activity table of the sustained workload, and
once more with no traffic. The 13 sessions ran one after another with 2
threads each, and the target took 120 s. The SRAM gates and the buffers
that feed them are counted in the clock tree, as every other clock gate
is.

Figures that rest on the SRAM views are estimates: the views give one
figure for every clock edge whatever the SRAM does at it, and nothing for
the bit lines of a read or a write (power-1). Gating takes out edges at
which the SRAM neither reads nor writes, which the views price as they
price an access.

The census against sign-off's table
-----------------------------------

Every level and revision is within 0.002% of the sum of sign-off's
``power/instances.tsv`` (tolerance 0.1%), and no instance differs by more
than 0.0032 uW. The exchange is 176.573 mW in the base and 180.454 mW in
the ECO revision, and the top's sign-off report gives 176.574 and
180.454 mW.

Power by part, sustained workload
---------------------------------

Base revision, TT, in mW, release 1.3 beside release 1.2 (power-1):

==============================  ===============  ===============  =============  =================
Part                            Bank             Router           Top            Exchange
==============================  ===============  ===============  =============  =================
SRAM clock pins                 11.752 / 54.898  0                0              47.006 / 219.591
SRAM other pins                 0.022 / 0.022    0                0              0.086 / 0.086
SRAM outputs (switching)        0.024 / 0.057    0                0              0.097 / 0.227
SRAM leakage                    1.547 / 1.547    0                0              6.187 / 6.187
SRAM figures added by sign-off  22.000 / 22.000  0                0              88.000 / 88.000
Clock tree                      1.794 / 1.936    2.720 / 2.729    0.753 / 0.740  10.648 / 11.212
Registers                       2.916 / 2.964    4.767 / 4.766    0.608 / 0.621  17.040 / 17.243
Other cells                     0.911 / 0.912    3.316 / 3.322    0.549 / 0.602  7.510 / 7.571
Total                           40.965 / 84.334  10.802 / 10.817  1.910 / 1.963  176.573 / 350.117
==============================  ===============  ===============  =============  =================

Each cell gives release 1.3 / release 1.2. The exchange draws 173.54 mW
less (49.6%), all but 1.5 mW of it on the SRAM clock pins. A bank's clock
pins take:

==========================  =====  =======================  ======================  =========
Pin                         SRAMs  Release 1.3 (mW)         Release 1.2 (mW)        Share
==========================  =====  =======================  ======================  =========
``rclk`` (128x64)           8      5.490                    21.959                  25.0%
``wclk`` (128x64)           8      5.490                    21.959                  25.0%
``clk`` (256x64)            4      0.772                    10.980                  7.0%
==========================  =====  =======================  ======================  =========

The share is the part of release 1.2's clock pin power that is left, that
is the share of sign-off's steady window (13,352.5 to 23,325 ns) in which
the port is accessed: each partial SRAM is read and written in a quarter
of the cycles, and a descriptor SRAM in 7%. The clock edge check counts
edges over windows of its own, so its shares differ (*Memory clock
gating*).

The bank's clock tree, which now holds the 20 gates and their 20 feed
buffers (0.19 mW) in place of release 1.2's SRAM buffers, draws 0.14 mW
less. The top's
other cells fall by 0.05 mW. The SRAM figures that sign-off adds for IR
analysis (8 x 1.5 + 4 x 2.5 mW a bank, the specification's *Floorplan*) do
not depend on the clock and stay at 88 mW; they are now half of the
exchange's total. The top also charges 0.519 mW of switching on the nets
that the partitions drive to the partition instances; as in power-1 it is
listed apart and left out of every total.

The plan expected about 200 mW in the sustained workload; the measured
figure is 176.6 mW, an estimate for the reasons above.

Power with no traffic
---------------------

The clocks run at the constraint's period, every other input is held at
activity 0 with ``rst_n`` and ``presetn`` high, and the layout tool
propagates the rest (power-1). Every register output then has activity 0,
so every SRAM gate's enable is 0 and no SRAM clock pin toggles. These
figures are an estimate: no simulation of an idle testbench was run.

==============================  ===============  ===============  =============  =================
Part                            Bank             Router           Top            Exchange
==============================  ===============  ===============  =============  =================
SRAM clock pins                 0 / 54.898       0                0              0 / 219.592
SRAM other pins and outputs     0 / 0            0                0              0 / 0
SRAM leakage                    1.547 / 1.547    0                0              6.187 / 6.187
SRAM figures added by sign-off  22.000 / 22.000  0                0              88.000 / 88.000
Clock tree                      1.635 / 1.851    1.552 / 1.555    0.775 / 0.769  8.867 / 9.729
Registers                       2.254 / 2.260    1.523 / 1.524    0.622 / 0.633  11.160 / 11.198
Other cells                     0.001 / 0.001    0.010 / 0.010    0.002 / 0.003  0.017 / 0.018
Total                           27.437 / 82.558  3.085 / 3.089    1.399 / 1.405  114.231 / 334.724
==============================  ===============  ===============  =============  =================

With no traffic the exchange now draws 64.7% of its workload power, where
release 1.2 drew 95.6%. Of the 114.2 mW that are left, 88 mW are sign-off's
SRAM figures and 6.2 mW the SRAMs' leakage.

ECO revision
------------

=========================  ===============  ===============  =============  =================
Total (mW)                 Bank             Router           Top            Exchange
=========================  ===============  ===============  =============  =================
Sustained workload         41.811 / 86.676  11.230 / 11.245  1.982 / 2.035  180.454 / 359.986
No traffic, estimate       27.589 / 84.873  3.205 / 3.210    1.453 / 1.458  115.015 / 344.158
=========================  ===============  ===============  =============  =================

The ECO revision runs at 943 ps, and its SRAM clock pins take 12.332 mW a
bank in the workload (5.699, 5.699 and 0.934 mW on ``rclk``, ``wclk`` and
``clk``).

Leakage of the timing ECO rounds
--------------------------------

The rounds of release 1.3 change 0 cells in the bank, resize 2 in the
router and change 0 in the top (``eco_rounds.tsv`` of the cell census, and
route-4); the bank's and the top's ECO layouts equal their bases. The
leakage of the standard cells, from the same report for the base and the
ECO revision at TT:

======  ========================  ========================  ============================
Level   Workload, base to ECO     No traffic, base to ECO   Difference with no traffic
======  ========================  ========================  ============================
bank    4.376 to 4.373 uW         4.544 to 4.544 uW         0.000 uW
router  16.29 to 16.31 uW         18.05 to 18.08 uW         +0.036 uW (+0.20%)
top     3.511 to 3.508 uW         3.626 to 3.626 uW         0.000 uW
======  ========================  ========================  ============================

With no traffic the states, and so the leakage, are those of the same
layout, so that column is the rounds' own change. In the workload the bank
and the top differ by 0.003 and 0.004 uW on identical layouts, because the
ECO's activity is taken at 943 ps and the cells' leakage depends on their
inputs' states. No round gives leakage back, and none is claimed to: the
bank's and the top's bases meet 0.943 ns, so their rounds change nothing.

IR drop
-------

Static drop of the worst point of each rail from each level's own sign-off
in signoff-4, on the grids of release 1.2:

======  ==============================  ==============================  ===========  =======
Level   Base, VDD / VSS                 ECO, VDD / VSS                  Release 1.2  Limit
======  ==============================  ==============================  ===========  =======
bank    0.41% / 0.45%                   0.43% / 0.47%                   0.38% (VSS)  0.6%
router  0.33% / 0.28%                   0.34% / 0.29%                   0.28%        0.6%
top     0.93% / 0.97%                   0.95% / 0.99%                   1.99%        2.4%
======  ==============================  ==============================  ===========  =======

The top's drop halves, since each bank draws 41 mW where it drew 84 mW.
The bank's rises from 0.38% to 0.45%: in release 1.2 its worst point lay
on the SRAM columns, which drew 78.5 mW, and now lies at the clock root,
4 um above the bank's south edge (VDD at ``clkbuf_0_clk``, VSS at
``sram_clkbuf_5``, 3.17 mV), where eight of the 20 SRAM feed buffers stand
beside the root buffer on the root net. It stays within the bank's 0.6%,
and the sum with the top's worst is 0.99% + 0.47% = 1.46% of the 3%.

The bank's hold cells
---------------------

Hold cells of the signed-off bank by the first end they pad, as census-3
counts them, release 1.3 against release 1.2:

=================  ===========  ===========
End                Release 1.2  Release 1.3
=================  ===========  ===========
SRAM inputs        43           85
from input ports   621          567
register D pins    12           7
scan inputs (SI)   476          400
other              144          129
all                1,296        1,188
=================  ===========  ===========

The bank has 108 fewer hold cells. Over the exchange the cell census
counts 1,188 hold cells in a bank, 3,307 in the router and 1,898 in the top,
9,957 in all, against census-3's 1,296, 3,292, 2,064 and 10,540; the top's
routed hold stage adds 1,242 of its 1,898 (route-4). The SRAM inputs gained 42: 78 of the
85 pad the write data of the four descriptor SRAMs (256x64), 68 of them in
lane 0, whose two SRAMs are clocked 8.9 and 24.5 ps after the register
mean at FF (lane 1's: 2.4 and 5.9 ps; route-4). The tree stage aims each
SRAM at release 1.2's mean, 11.4 ps after the registers at FF, and lands
them between 5.6 ps before and 24.5 ps after it. An SRAM clocked late
shows here as a few dozen delay cells on its write data (the 42 more take
about 3.2 um2), and in no other figure. This was counted by a script outside the census, which is not committed,
that follows each SRAM-input hold cell to the SRAM pin it pads; the
census's own table is ``hold_ends.tsv``.

What was not run
----------------

No simulation of an idle testbench; the bus pins of the SRAM views, which
no timing tool prices (3.065 mW for the exchange in the workload, listed
by the census and left out of the totals, as in power-1); no power at SS or
FF.
