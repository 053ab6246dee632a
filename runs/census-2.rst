census-2: hold cells of release 1.1 that no one-corner check needs
==================================================================

Release 1.1's base holds 1,614 hold cells in each bank, 4,123 in the router
and 2,722 in the top. The flow repaired hold with SS and FF loaded in one
session, which eco-2 showed to pad against the wrong reference at the top's
ports. This run counts, without changing any database, how many of those
cells every check with one corner loaded still needs at a stated margin. The
count sets the recovery target of each level. It reads signoff-2's build
(``/var/cache/nrx-final``) and writes nothing into it::

    make hold-census CENSUS_BUILD=/var/cache/nrx-final CENSUS_OUT=/var/cache/nrx-census/hold-1.1

The whole census takes 44 s on 4 threads: 17 s for the table of hold cells
and 2 to 5 s for each of the twelve timing sessions.

What was read
-------------

=======  ==========================================  ==============================================
Level    Database and parasitics                     Other inputs
=======  ==========================================  ==============================================
bank     ``bank/layout/final.odb`` and ``.spef``     ``constraints/bank.sdc``
router   ``router/layout/final.odb`` and ``.spef``   ``constraints/router.sdc``
top      ``top/eco/final.odb`` and ``.spef``         ``constraints/top.sdc``; ``bank/views`` and
                                                     ``router/views``: ``*_slow.lib``,
                                                     ``*_fast.lib`` and the LEFs
=======  ==========================================  ==============================================

The top's base is its hold ECO, as in census-1. The hold cells and their
classes come from census-1's own code (``scripts/hold_cells.py`` calls
``scripts/cell_census.py``), which reads every stage's DEF and gives each
cell its stage (CTS stage, global route, the top's ``hold_eco*``) and the
end it pads. The counts and areas agree with census-1 for every class.

Each level is timed by ``flow/hold_census.tcl`` in four sessions of one
corner each: SS and FF, at 943 ps and at the base's 980 ps. A session reads
that corner's libraries only, the routed database, the committed constraints
with ``clock_tree_built`` set and ``CLK_PERIOD`` given, and the layout's own
SPEF. It writes the worst hold slack of every end up to 1,000 ps, in
function mode and with ``scan_en`` free, and marks the ends that an input
port reaches. At 943 ps it also writes each hold cell's early delay from A
to Y, its fanout ends, whether it drives a port, and, for every end, the
hold cells met when walking back from it over ``BUF*`` drivers.

No end's hold figure differs between 943 and 980 ps at either corner,
since every port's hold budget is a minimum delay of 0 that does not
scale with the period. The walk below is at the ECO clock (943 ps).

=======  ======  ======  ====================  ====================
Level    Corner  Ends    Worst hold, 943 ps    Worst hold, 980 ps
=======  ======  ======  ====================  ====================
bank     SS      15,611  +30.65 ps             +30.65 ps
bank     FF      15,611  +7.68 ps              +7.68 ps
router   SS      27,375  +14.16 ps             +14.16 ps
router   FF      27,375  +5.88 ps              +5.88 ps
top      SS      6,680   +14.49 ps             +14.49 ps
top      FF      7,266   +9.33 ps              +9.33 ps
=======  ======  ======  ====================  ====================

The dry run
-----------

``scripts/hold_census.py`` follows the removal rule of the top's second ECO
round over every hold cell that the walk reached. Cells are taken in order
of their FF delay, largest first. A cell can go only if every end in its
fanout, less the delay of every cell taken so far in front of it, keeps its
margin plus a 3 ps cushion at both SS and FF. A cell that drives a port is
kept, because the port's load needs its strength (eco-2). An end above
1,000 ps counts as 1,000 ps. Nothing is removed and nothing is written
back.

==========================  ===========  ===========  ====================================
Ends                        Stated       Low          Reason
==========================  ===========  ===========  ====================================
every end, SS and FF        8 ps         4 ps         the flow's hold margin on global
                                                      routes, which covers about 2 ps from
                                                      estimate to extraction and the 4 to
                                                      6 ps by which flat timing reads hold
                                                      inside a partition worse
top's output ports          19 ps        4 ps         8 ps plus the 10.9 ps by which the
                                                      budget's reference moves between the
                                                      top's own and the flat session (eco-2)
top's ends from inputs      10 ps        4 ps         8 ps plus 2 ps, the move of the input
                                                      reference between flat sessions (eco-2)
==========================  ===========  ===========  ====================================

The margins are the script's options (``HOLD_CENSUS_MARGINS`` in
``mk/census.mk``). The low figure shows how much of the count rests on the
margin.

Result
------

Area is the LEF size of the cells, in um2. "Stated" and "4 ps" are the
cells that can go at the stated margins and at 4 ps on every end.

=========  ================  =====  ======  ======  ======  =====  ======
Level      End               Cells  um2     Stated  um2     4 ps   um2
=========  ================  =====  ======  ======  ======  =====  ======
bank       SRAM inputs       100    7.73    82      6.17    94     7.25
bank       from input ports  637    56.18   90      7.09    127    11.27
bank       register D pins   22     1.84    14      1.05    15     1.30
bank       scan inputs (SI)  744    54.30   23      1.68    493    35.94
bank       other             111    8.91    0       0.00    0      0.00
bank       all               1,614  128.95  209     15.98   729    55.75
router     from input ports  2,021  175.27  190     15.25   366    29.04
router     register D pins   36     2.95    12      0.87    19     1.47
router     scan inputs (SI)  2,066  152.10  183     13.37   1,193  87.00
router     all               4,123  330.31  385     29.50   1,578  117.51
top        output ports      1,235  112.16  835     71.34   835    71.34
top        from input ports  344    27.86   73      6.46    138    11.31
top        register D pins   452    36.10   391     31.65   424    34.06
top        scan inputs (SI)  625    51.34   316     27.32   405    34.45
top        other             66     5.25    23      1.94    27     2.23
top        all               2,722  232.71  1,638   138.71  1,829  153.40
=========  ================  =====  ======  ======  ======  =====  ======

Classes with no cell at a level (the bank's and router's output ports, the
router's SRAM inputs and other ends, the top's SRAM inputs) are left out.

By stage, the stated margins free 119 of the bank's 1,386 cells of the CTS
stage and 90 of its 228 of global route, 213 of 3,677 and 172 of 446 in the
router, and 300 of 555, 1,289 of 1,934 and 49 of the 233 ``hold_eco*``
cells in the top. The 160 hold buffers that the top's second ECO round
took out (eco-2) are all among the top's 1,638.

Recovery target
---------------

The target of each level is its count at the stated margins, at 943 ps:

=======  ===========  ========  =====================================
Level    Hold cells   Area um2  ECO cap, used so far
=======  ===========  ========  =====================================
bank     209          15.98     562, 72 (round 1)
router   385          29.50     1,260, 5 (round 1)
top      1,638        138.71    464, 160 (rounds 1 and 2)
=======  ===========  ========  =====================================

The bank's and router's targets fit within what is left of their caps. The
top's does not: 1,638 removals against 304 instances left of its cap, so
the top can reach at most 464 of them in all (the 160 already out
included) unless the cap is counted otherwise.

The check fails on a bad input
------------------------------

The census stops with ``HOLD CENSUS FAIL`` and exit 1 when a database,
SPEF, view, constraint file or census table is missing or empty, a line
cannot be parsed, a hold cell is missing from the database or from a
session, or a session was timed at another period. A copy of the build
made of links without ``top/eco/final.spef`` stopped the top's first
session and make::

    HOLD CENSUS FAIL: missing or empty /var/cache/nrx-census/hold-fault-build/top/eco/final.spef
    make: *** [mk/census.mk:55: /var/cache/nrx-census/hold-fault/top_ss_943.txt] Error 1

A copy of the tables with one slack replaced by a word, then without the
bank's cell table, gave::

    HOLD CENSUS FAIL: /var/cache/nrx-census/hold-fault-table/router_ff_943.txt:200: line not parsed
    HOLD CENSUS FAIL: missing /var/cache/nrx-census/hold-fault-table/hold_cells_bank.tsv

Not counted and open doubts
---------------------------

- The walk back from an end passes ``BUF*`` drivers only, so it does not
  reach 140 hold cells that pad logic pins behind an inverter or gate:
  the bank's 111 other cells, 28 of the top's 66 other cells and one
  router cell of the input class (``hold15317``). They are counted as
  kept.
- 400 of the top's reached cells drive an output port and are kept. They
  bound the output class, which frees 835 cells at 19 ps and at 4 ps alike.
- The slacks come from the layout's own SPEF. Sign-off extracts its own
  parasitics and reads the worst FF hold at +8.77 ps in the router, +7.35
  ps in the bank and +10.02 ps in the top (at 980 ps), where this census
  reads +5.88, +7.68 and +9.33 ps. The router's 2.9 ps is more than the 2
  ps that the margin allows for it.
- A removal is taken as the cell's own early delay lost at every end in its
  fanout. The change of load on the driver and the wire left in place are
  not timed, and no database was edited, re-extracted or timed after a
  removal.
- The ECO cap is not applied to the counts.

Later runs
----------

flat-2 measured what the margins' reasons above assumed: flat timing reads
every end inside a partition within 0.02 ps of the partition alone, not 4
to 6 ps worse, and the top's input ends 10.58 ps worse rather than 2 ps.
The flow's margins in route-3 follow flat-2; the targets above stay as
counted here.
