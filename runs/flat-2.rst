flat-2: hold at each partition end, flat against the partition alone
====================================================================

The layout flow's hold margin holds an allowance for flat timing, which was
taken to read hold inside a partition 4 to 6 ps worse than the partition
alone (the clock tree stage and census-2's stated 8 ps margin both name it). This run
compares the two end by end on release 1.1 (commit 6faf79a). It reads
signoff-2's build (``/var/cache/nrx-final``) and census-2's tables, and
writes nothing into either::

    make flat-own-hold REVISION=base FLAT_SOURCE=/var/cache/nrx-final \
      CENSUS_TABLES=/var/cache/nrx-census/hold-1.1 OUT=/var/cache/nrx-flatcmp/1.1

The run takes 15 to 21 s on 4 threads, 7 to 10 s for each flat session and under
1 s for each comparison.

What was read
-------------

==========  ==============================================  ==================================
Side        Inputs                                          Session
==========  ==============================================  ==================================
flat        ``top/views``, ``bank/views`` and               ``flow/flat_timing.tcl`` at FF,
            ``router/views``: the netlist and SPEF of each  980 ps, function and shift mode,
            level                                           ``constraints/top.sdc``
alone       census-2's ``bank_ff_980.txt``,                 ``flow/hold_census.tcl`` at FF,
            ``router_ff_980.txt`` and ``top_ff_980.txt``    980 ps, each level's own
                                                            constraints
==========  ==============================================  ==================================

With ``FLAT_HOLD_ENDS=1`` the flat session writes every hold end under 40 ps
with its worst slack (``hold_ends.txt``). ``scripts/flat_own_hold.py`` takes
``u_bank0/`` to ``u_bank3/`` or ``u_router/`` off each pin and looks it up in
that level's table, which holds every end up to 1,000 ps, the worse of
function mode and ``scan_en`` free, and marks the ends that an input port of
the level reaches. The top's remaining ends are looked up in the top's own
table, which times the partitions on their fast Liberty models. Every one of
the 33,470 flat ends was found. An end is classed by its pin (``SI``, ``D``)
or by its cell (any pin of ``fakeram_256x64`` and ``fakeregfile_128x64``), and
the rest is ``other``. The 5th percentile interpolates between ranks.

Results
-------

Flat slack less slack alone, in ps, function mode at FF and 980 ps. The bank
rows pool its four placements.

======  ==========  ======  =======  =======  ======  ======  ==========
Level   Ends        Count   Min      5th pct  Median  Max     Flat worst
======  ==========  ======  =======  =======  ======  ======  ==========
bank    all         20,852  -0.01    0.00     0.00    +0.01   +9.83
bank    SI          18,756  -0.01    0.00     0.00    +0.01   +9.83
bank    D           1,928   0.00     0.00     0.00    +0.01   +15.91
bank    SRAM        168     0.00     0.00     0.00    0.00    +24.81
bank    internal    20,852  -0.01    0.00     0.00    +0.01   +9.83
router  all         10,621  -6.48    -0.02    0.00    +14.72  +10.33
router  SI          8,489   -0.02    0.00     0.00    +0.02   +10.33
router  D           2,132   -6.48    -2.16    0.00    +14.72  +11.07
router  input       505     -6.48    -4.80    +1.56   +14.72  +11.07
router  internal    10,116  -0.02    -0.01    0.00    +0.02   +10.33
top     all         1,997   -10.58   -10.58   0.00    +0.40   +9.14
top     SI          1,511   -10.58   0.00     0.00    0.00    +9.33
top     D           486     -10.58   -10.58   -10.46  +0.40   +9.14
top     input       301     -10.58   -10.58   -10.58  0.00    +9.14
top     internal    1,696   -0.30    0.00     0.00    +0.40   +9.33
======  ==========  ======  =======  =======  ======  ======  ==========

No bank end reached from an input port, and no end of class ``other`` at any
level, is under 40 ps flat in function mode. Shift mode gives the same rows
and one end more, ``u_apb_reset.stage1$_DFF_P_/SE`` in the top, at +39.51 ps
flat and 7.17 ps worse than alone. The census marks input reach with
``scan_en`` held at 0, so it counts that end as internal although
``scan_en`` reaches it.

Ends under 40 ps alone that the flat list does not hold, in both modes:

======  ==================================  ======  ==========
Level   Ends                                Count   Worst alone
======  ==================================  ======  ==========
bank    reached from an input port          6,192   +7.68
bank    output ports, no ends flat          8       +37.91
router  reached from an input port          2,663   +5.88
router  internal (a scan enable pin)        1       +39.88
router  output ports, no ends flat          77      +32.22
top     internal                            4       +39.84
======  ==================================  ======  ==========

The bank count is 1,548 ends in each placement. These ends read 40 ps or
more flat, so the bank's worst end alone (+7.68 ps, a scan input in
``u_lane1.u_return``) and the router's (+5.88 ps, a return buffer's data
register) gain at least 32 ps flat.

What it means
-------------

Inside a partition flat timing and the partition alone agree within 0.02 ps
at every end, in both modes and in all four bank placements. Launch and
capture share the partition's clock tree, so the clock's arrival at the
partition pin cancels, and both sessions read the same netlist and SPEF. The
4 to 6 ps allowance is not seen in release 1.1, and a hold margin for ends
inside a partition needs no share for flat timing.

Only the ends that an input port reaches differ. Alone, such a port has a
minimum input delay of 0 at the mean clock arrival, while flat timing sees
the real path from the top. The router's 505 input ends under 40 ps flat
are fed by the cluster ports (501 in the ingress queues' stage registers, 4
in ``gen_cluster``). There flat reads from 6.48 ps worse to 14.72 ps better,
and 123 ends are worse by more than 0.05 ps. The worst of them is +11.07 ps
flat. The bank's input ends, the router's return buffers fed by the banks
and 600 further ingress ends are 40 ps or more flat. An allowance for flat timing is thus needed at the
router's input ends alone, where 6.5 ps covers release 1.1.

At the top every end reached from a port reads 10.58 ps worse flat, all by
the same amount. The port budgets count from a register chosen at the mean
clock arrival, and flat that mean includes the partitions' registers
(eco-2). This is 0.58 ps more than the 10 ps input margin of census-2's dry
run.

Checks and what was not run
---------------------------

Without ``FLAT_HOLD_ENDS`` the function FF session wrote no list, and its
``summary.txt`` and ``paths.txt`` are the same as those of signoff-2's flat
run. The comparison was seen to fail on five bad inputs, each with exit 1:
a flat list that does not exist (``cannot read``), a flat list with a word
added to an end (``line not parsed``), a census table with a reach flag of
``yes`` (``line not parsed``), a flat list with every pin renamed (``no end
of ... is in the tables``), and one with ``$_DFF_P_`` renamed to
``$_DFF_N_`` (``20480 flat bank ends are not in``).

SS was not compared, nor the ECO revision at 943 ps. An end that reads 40 ps
or more flat is not in the list, so its difference is bounded only from
below, as the second table shows.
