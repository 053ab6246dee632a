census-1: the cells that synthesis did not make, release 1.1
============================================================

Release 1.1 (commit 6faf79a) places 99,324 standard cells in the whole
exchange, where synthesis made 10,754 per bank, and this run counts the
rest by what made them. It reads signoff-2's build (``/var/cache/nrx-final``)
and writes nothing into it::

    make cell-census CENSUS_BUILD=/var/cache/nrx-final CENSUS_OUT=/var/cache/nrx-census/census-1.1

The census (``scripts/cell_census.py``) takes 18 to 19 s. At each level it
reads the synthesized netlist, the DEF of every layout stage (floorplan,
place, cts, route, final, and for the top its hold ECO in ``top/eco``, which
is the signed-off base), the DEF of each ECO round and of the ECO revision
(``eco943``), the ECO's ``base_cells.txt``, the sign-off's per-instance TT
power table (``signoff/LEVEL/power/instances.tsv`` and ``LEVEL_eco``) and
the sign-off report's ``power_mw``. The DEF files are the layout tool's own
output beside each ``.odb``; the ``.odb`` files themselves are not read.

How a cell is classed
---------------------

A cell belongs to the stage whose database first holds its name, and its
class follows from that stage and from the name that the repair gives it.
Cells that a later stage takes out are counted as removed by that stage's
setup repair, which is the only step that removes logic cells after
placement (``Removed 73 buffers`` in the bank's ``cts.log``).

=================================  ==============================================================
Stage                              Names
=================================  ==============================================================
floorplan                          ``TAPCELL`` masters; ``*_q_inv`` would be the scan swap's
                                   output inverters
place                              ``rebuffer*`` from the timing-driven global placement
                                   (``GPL-1013``, +3.2% area in the bank); ``load_slew*``,
                                   ``max_length*``, ``wire*`` from ``repair_design``; tie cells
                                   and the buffers behind them (``RSZ-9912``), named after
                                   their load
cts                                ``clkbuf*``, ``clk_root``, ``clk_centre``; ``sram_clkbuf*``;
                                   ``port_buffer*``; ``scan_en_delay*``; ``hold*``;
                                   ``rebuffer*``, ``split*``, ``clone*``, ``remap*``
route                              ``hold*``; ``rebuffer*``, ``remap*`` (``RSZ-9903``, rebuilt
                                   cones)
final, top's hold ECO              fill; ``hold_eco*``, ``port_buffer*``, ``load_slew*``,
                                   ``max_length*``
ECO rounds                         every new name that is not fill
=================================  ==============================================================

Scan adds no cell: every flop was swapped to ``SDFH`` under its own name,
no flop needed an output inverter, and stitching adds no mux or lockup.
Stitching removed six dead drivers in the bank (``place.log``), which are
part of the synthesized cells removed at placement below. Power is each
class's total in the table, in uW, and its share of the level's standard
cells (the table less the SRAMs). Area is the LEF size of each cell's
final master.

Bank
----

==================================  =======  =======  =======  ========  ========  =====  =======
Class                               Added    Removed  In base  um2       uW        %      In ECO
==================================  =======  =======  =======  ========  ========  =====  =======
tap cells                           1,190    0        1,190    34.70     0.0       0.00   1,190
fill and decap                      124,849  0        124,849  3,578.09  0.0       0.00   124,878
tie cells and their buffers         704      0        704      37.09     0.2       0.00   704
clock tree                          276      0        276      49.38     1,530.4   26.32  276
SRAM clock buffers                  12       0        12       1.75      306.5     5.27   12
port buffers                        8        0        8        0.58      0.5       0.01   8
scan_en delay buffers               3        0        3        0.22      0.0       0.00   3
electrical repair, placement        14       0        14       2.16      10.5      0.18   14
setup repair, placement             748      0        679      75.92     213.5     3.67   679
synthesized cells removed, place    0        33       0        -         -         -      0
setup repair, CTS stage             18       73       18       1.98      11.1      0.19   18
setup repair, global route          4        5        4        0.34      0.5       0.01   4
hold repair, CTS stage              1,386    0        1,386    112.09    77.6      1.33   1,386
hold repair, global route           228      0        228      16.85     10.0      0.17   228
ECO round 1                         5        0        -        -         -         -      5
==================================  =======  =======  =======  ========  ========  =====  =======

The CTS stage's setup repair took out 69 of the placement's rebuffers and
4 synthesized cells, a net change of -55 cells there. The bank's ECO round
adds 5 buffers (0.67 um2, 0.7 uW) and resizes 67 cells.

Router
------

==================================  =======  =======  =======  ========  ========  =====  =======
Class                               Added    Removed  In base  um2       uW        %      In ECO
==================================  =======  =======  =======  ========  ========  =====  =======
tap cells                           1,910    0        1,910    55.70     0.0       0.00   1,910
fill and decap                      167,500  0        167,500  4,741.28  0.0       0.00   167,503
tie cells and their buffers         30       0        30       1.31      0.0       0.00   30
clock tree                          543      0        543      97.76     2,405.3   22.22  543
port buffers                        85       0        85       6.20      12.5      0.12   85
scan_en delay buffers               3        0        3        0.22      0.0       0.00   3
electrical repair, placement        59       0        42       4.08      21.8      0.20   42
setup repair, placement             4,158    0        2,438    225.54    1,037.0   9.58   2,438
synthesized cells removed, place    0        106      0        -         -         -      0
setup repair, CTS stage             1,019    1,784    895      76.66     211.7     1.96   895
setup repair, global route          526      288      526      45.45     132.3     1.22   526
hold repair, CTS stage              3,677    0        3,677    297.59    274.3     2.53   3,677
hold repair, global route           446      0        446      32.72     26.1      0.24   446
==================================  =======  =======  =======  ========  ========  =====  =======

The router has no SRAMs. Setup repair changes the count by -765 at the CTS
stage (1,019 in, 1,784 out, of which 1,595 were the placement's rebuffers)
and by +238 on global routes, where 125 more of them went. The ECO round resizes 5 cells and adds none.

Top
---

The top's power table covers the top's own cells only: the four banks and
the router are single rows of 0 W there, and the sign-off report adds their
own reports to give its 350.2 mW.

==================================  =======  =======  =======  ========  ========  =====  =======
Class                               Added    Removed  In base  um2       uW        %      In ECO
==================================  =======  =======  =======  ========  ========  =====  =======
tap cells                           987      0        987      28.78     0.0       0.00   987
fill and decap                      178,003  8,242    169,761  4,908.09  0.0       0.00   170,256
tie cells and their buffers         1        0        1        0.04      0.0       0.00   1
clock tree                          328      0        328      46.35     757.1     37.79  328
port buffers                        344      0        344      25.08     104.6     5.22   344
scan_en delay buffers               3        0        3        0.22      0.0       0.00   3
electrical repair, placement        674      0        442      41.82     26.2      1.31   442
setup repair, placement             2,973    0        2,124    207.18    213.0     10.63  2,124
synthesized cells removed, place    0        1        0        -         -         -      0
setup repair, CTS stage             324      1,126    323      37.63     26.6      1.33   323
setup repair, global route          6        4        6        0.71      0.0       0.00   6
hold repair, CTS stage              555      0        555      46.92     1.8       0.09   555
hold repair, global route           1,934    0        1,934    168.72    172.3     8.60   1,774
electrical repair, hold ECO         776      0        776      81.09     59.0      2.95   776
hold repair, hold ECO               233      0        233      17.07     0.3       0.01   233
ECO round 2, removed                0        160      -        -         -         -      -
==================================  =======  =======  =======  ========  ========  =====  =======

The top's hold ECO of the base refills the layout, so 8,242 fill cells of
the route stage's fill go and others come. The ECO revision's first round
changes nothing and its second takes out 160 hold buffers of the global
route stage (eco-2), so that class drops from 1,934 to 1,774.

Hold cells by the end they pad
------------------------------

Each hold cell is followed forward through buffers to the pins it reaches.
A cell whose chain starts at an input port (backward through buffers, port
buffers included) is counted there first; otherwise a cell whose ends are
all of one kind takes that kind, and a cell with ends of several kinds, or
at other pins, is counted as other.

==================  =====  ======  ======  ======  =====  ======  =========
End                 Bank   um2     Router  um2     Top    um2     Top (ECO)
==================  =====  ======  ======  ======  =====  ======  =========
SRAM inputs         100    7.73    0       0.00    0      0.00    0
output ports        0      0.00    0       0.00    1,235  112.16  1,075
from input ports    637    56.18   2,021   175.27  344    27.86   344
register D pins     22     1.84    36      2.95    452    36.10   452
scan inputs (SI)    744    54.30   2,066   152.10  625    51.34   625
other               111    8.91    0       0.00    66     5.25    66
==================  =====  ======  ======  ======  =====  ======  =========

Their power is 59.7 uW from input ports and 22.2 uW at SI pins in the bank,
258.9 and 40.0 uW in the router, and 163.7 uW at the top's output ports
(145.6 uW in the ECO). The bank's other ends are logic inputs: 59 cells pad
only inverter inputs and 32 only ``AO32`` B1 pins, the rest a few AND, AO21
and AO221 pins. The top's 66 are 21 at inverter inputs and 37 that reach
an SI pin and a logic pin together. The bank and router classes are the
same in the ECO revision.

Strips above and below the router
---------------------------------

The strips are found from the top's database: the router's placed box
(``u_router``, its LEF size) and the die's edges bound them, the router's
width wide. Free area is the rows' area inside a strip less its taps; cell
area counts every standard cell whose origin lies inside, without taps and
fill.

=================  =====================================  =====  ========  =========  ====
Strip              Box (um)                               Cells  Cell um2  Free um2   Fill
=================  =====================================  =====  ========  =========  ====
above the router   139.104, 197.640 to 200.016, 223.560   3,233  410.85    1,559.56   26.3%
below the router   139.104, 0.000 to 200.016, 25.920      3,500  490.76    1,559.56   31.5%
=================  =====================================  =====  ========  =========  ====

The ECO revision holds 3,223 and 3,497 cells there, at the same fill to a
tenth of a percent.

Summary figures
---------------

Placed cells are standard cells without taps and fill, buffers are ``BUF``
masters, and the hold cells are those named ``hold*``. TT power is the
sign-off report's total, whose SRAM part adds the configured 22.0 mW per
bank to the table's SRAM rows; power less SRAMs is the table's standard
cells. The exchange counts four banks, the router and the top, with the
top's die.

========  ========  ======  ======  =======  =========  =========  ========  =========
Revision  Level     Placed  Hold    Buffers  Cell um2   Die um2    Power mW  Less SRAM
========  ========  ======  ======  =======  =========  =========  ========  =========
base      bank      14,050  1,614   2,593    2,692.07   13,949.21  84.34     5.81
base      router    31,518  4,123   8,027    5,662.83   10,459.81  10.83     10.83
base      top       11,606  2,722   7,016    1,563.01   75,813.67  2.00 own  2.00
base      exchange  99,324  13,301  25,415   17,994.10  75,813.67  350.18    36.08
ECO       bank      14,055  1,614   2,598    2,691.47   13,949.21  86.68     6.06
ECO       router    31,518  4,123   8,027    5,662.76   10,459.81  11.25     11.25
ECO       top       11,446  2,562   6,856    1,549.21   75,813.67  2.06 own  2.06
ECO       exchange  99,184  13,141  25,275   17,977.84  75,813.67  360.03    37.55
========  ========  ======  ======  =======  =========  =========  ========  =========

The placed cells and cell area agree with the sign-off reports' figures
(bank 14,050 and 2,692.07 um2, top 11,606 and 1,563.01 um2), and the
exchange's power with the top's report (350.18 and 360.03 mW).

The check fails on a bad input
------------------------------

The census stops with ``CENSUS FAIL`` and exit 1 when a database, table,
column or report is missing, a line cannot be parsed, an instance has no
power row or no stage of origin, or the ECO's ``base_cells.txt`` names a
cell that the base lacks. A copy of the build made of links, without the
bank's ``instances.tsv``, then with that table cut to 100 rows and a
row without ``total_w``, gave::

    CENSUS FAIL: missing /var/cache/nrx-census/fault-build/signoff/bank/power/instances.tsv
    CENSUS FAIL: /var/cache/nrx-census/fault-build/signoff/bank/power/instances.tsv:101: line not parsed

It also refuses to write into a build that holds a hand-off manifest,
which is what ``make cell-census CENSUS_BUILD=/var/cache/nrx-final`` without
``CENSUS_OUT`` does.

Not counted
-----------

- Resized, Vt-swapped and moved cells keep their names and are not new
  cells; the ECO rounds' resizes (bank 67, router 5) are listed, not classed.
- A cell made by one repair and renamed by a later one would count under
  the later stage; no such rename is known in these logs.
- Hold cells that pad several kinds of ends are all under other; the
  census does not split them.
- The partitions' power in the top's table is zero, so the top's shares
  are of its own cells alone.
