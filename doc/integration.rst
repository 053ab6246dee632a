Pyroxene-NRX integration notes
==============================

The exchange is delivered as one hard macro, ``nrx_top``, of 339.12 x
223.56 um (top-route-1). It holds four placements of the bank partition, the
router partition and the top's own logic, and it contains every metal layer
up to M9: signals use M1 to M7, and M8 and M9 carry the supplies only, so
the chip routes no signal over the macro. The ports, words and registers are
given in *Pyroxene-NRX interface*, and the function behind them in
*Pyroxene-NRX specification*. This document gives what the chip needs to
place, clock, reset, feed and test the macro.

Pins
----

Each interface has its pins in one region of one edge, in a fixed order.
The cluster pins stand over the router, each straight above or below the
router's own pin, and the other pins at the mouths of the horizontal
channels between the bank placements (specification, *Floorplan*).
Coordinates are from the macro's lower left corner, and the order runs west
to east on the north and south edges and south to north on the east and
west edges. Pins stand at least one track apart, the cluster pins two.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Order
   * - Clusters 0 to 3
     - 4 x 132
     - north
     - M5
     - x 140.27 to 199.12
     - cluster 0 to 3, each as below
   * - Clusters 4 to 7
     - 4 x 132
     - south
     - M5
     - x 140.27 to 199.12
     - cluster 4 to 7, each as below
   * - Link
     - 67 + 67
     - east
     - M4
     - y 108.92 to 116.56
     - ``link_in_valid``, ``link_in_ready[1:0]``, ``link_in_data[0]`` to
       ``[63]``, then ``link_out_credit[1:0]``, ``link_out_valid``,
       ``link_out_data[0]`` to ``[63]``
   * - Scan, step, status, APB inputs
     - 70
     - west
     - M6
     - y 109.14 to 113.55
     - ``scan_in[0..8]``, ``scan_out[0..8]``, ``scan_en``, ``step_done``,
       ``step_tag[1:0]``, ``status_irq``, ``apb_paddr[0..11]``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0..31]``
   * - APB outputs, clocks, resets
     - 38
     - west
     - M4
     - y 111.32 to 113.10
     - ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``, ``pclk``,
       ``presetn``, ``clk``, ``rst_n``
   * - Supplies
     - straps
     - all
     - M9, M8
     - over the die
     - see *Power*

Each cluster port's 132 pins run ``clusterN_in_valid``,
``clusterN_in_ready``, ``clusterN_in_data[0]`` to ``[63]``,
``clusterN_out_credit``, ``clusterN_out_valid``, ``clusterN_out_data[0]`` to
``[63]``, over 13.1 um of a quarter of the router's width
(``flow/cluster_pins.tcl``). The abstract gives the place of every pin, and
pins and their order are frozen with the outline for the timing ECO.

Clocks
------

``clk`` is the core clock: 0.980 ns in the base layout, 0.943 ns after the
timing ECO and 0.909 ns in the 1.10 GHz speed grade. ``pclk`` is the APB
clock, 10 ns. The two are asynchronous, and the macro's own crossings are
the only paths between them. In function mode ``clk`` must run more than
four times as fast as ``pclk`` for the APB crossing (*Pyroxene-NRX
specification*, *Clock domain crossing*); the rated clocks give 10.2 to 11.0
times. A core register access can take one more wait state when ``clk`` runs
less than 6.5 times as fast (*Pyroxene-NRX interface*, *Registers*). In scan
shift both run at 10 ns. The macro was timed with 25 ps of setup and 8 ps of
hold uncertainty on each clock and 5% on-chip variation.

The ``clk`` tree has a designed root: ``clk_root``, a BUFx12f beside the
``clk`` pin, drives ``clk_centre``, a BUFx12f in the logic strip above the
router, from which the tree reaches the top's registers and the five
partition clock pins. Each partition has its own tree below its pin, and
the top's tree reaches each pin early by that tree's insertion delay. The
root and topology are frozen for the timing ECO. ``pclk`` has a plain tree
from its pin.

.. list-table::
   :header-rows: 1

   * - Figure, from the clock pin, flat
     - SS
     - FF
   * - ``clk``, mean arrival at the top's registers
     - 433.7 ps
     - 263.9 ps
   * - ``clk``, mean arrival at each partition's registers
     - 423.4 to 424.8 ps
     - 260.4 to 264.2 ps
   * - Spread of those means
     - 10.3 ps
     - 3.9 ps

The figures are the flat timing of the base revision at 0.980 ns
(signoff-1); the ECO revision's are within 0.1 ps of them, since its tree
is the base's. The top's tree is built to balance every register of every
level, so a chip's tree must reach the exchange's ``clk`` pin about 434 ps
(SS) and 264 ps (FF) ahead of its own registers that talk to the exchange.

Port budgets count from the mean clock arrival at the macro's registers,
not from the clock pin. The constraints refer each budget to the register
whose clock arrives nearest that mean, at every corner. An input delay of
40% therefore means that the chip's launching register and its wire may use
40% of the period after the clock edge reaches the macro's registers, and
the macro uses the rest. Hold is checked with a minimum delay of 0 from the
same reference. The chip's port registers must thus be clocked with the
macro's insertion delay for the budgets to add up.

Each revision keeps the ports' shares of its period, so the time left
outside the exchange shrinks with the period:

===============  ===================  ========  ========  ========  ============
Ports            Function mode        0.980 ns  0.943 ns  0.909 ns  Shift
===============  ===================  ========  ========  ========  ============
Clusters         40% of ``clk``       392 ps    377 ps    364 ps    50% of 10 ns
Link             50% of ``clk``       490 ps    472 ps    455 ps    50% of 10 ns
Step and status  45% of ``clk``       441 ps    424 ps    409 ps    50% of 10 ns
APB              50% of ``pclk``      5 ns      5 ns      5 ns      50% of 10 ns
===============  ===================  ========  ========  ========  ============

The 1.10 GHz speed grade (0.909 ns) is signed off against these budgets,
so it needs cluster tiles closed to 364 ps and a link layer closed to
455 ps at their ports. A cluster tile that uses the whole 377 ps of the
1.06 GHz revision misses by 13 ps at every cluster port, and a link layer
that uses its 472 ps misses by 17 ps; the exchange's own sign-off cannot
see either, since it holds only its side of each budget.

Inputs are timed as driven by a BUFx2 cell and outputs as loaded by 10 fF,
with at most 80 ps of transition at an output. The scan ports are given in
*Scan*.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are
asynchronous and active low, and the macro synchronizes each in its own
domain through two flops, at both edges, so the chip needs no synchronizer
of its own. ``rst_n`` reaches two synchronizers, one near the west pins and
one in the link adapter beside the link pins, which may assert and release a
cycle apart. ``rst_n`` must be held low for at least four ``clk`` edges.
From power-up every output is undefined until ``rst_n`` has been low for
four ``clk`` edges after ``clk`` starts. ``presetn`` is held low for at least
four ``pclk`` edges, and from power-up for four edges after ``pclk`` starts.

A core reset clears every pipeline, queue, credit counter and core
register, and then sweeps every partial and descriptor to the unconfigured
state. In the sequence below the ready and valid outputs are
``clusterN_in_ready``, ``link_in_ready`` and every ``*_out_valid``.

======================  =====================================================
Event                   Time
======================  =====================================================
``rst_n`` falls         any time
Ready and valid fall    at the second ``clk`` edge after ``rst_n`` falls at
                        the link port and the third at the cluster ports,
                        or one edge later after a metastable first
                        synchronizer stage; never inside a setup window
``rst_n`` rises         at least four ``clk`` edges after it fell
Synchronized release    two ``clk`` edges later, or three after a
                        metastable first stage
Sweep ends              258 cycles after the synchronized release, in every
                        bank
Ready outputs rise      ``link_in_ready`` two edges after the sweep ends,
                        every ``clusterN_in_ready`` three
======================  =====================================================

A word that a port transfers between the fall of ``rst_n`` and the fall of
ready is discarded with everything else. After a core reset the descriptors
must be loaded again, and ``CORE_STATUS`` bit 0 reads 1 once every bank has
swept. While the core's reset shows on the APB side, an APB access to a core
register completes at once with ``apb_pslverr``, and ``APB_STATUS`` bit 0
tells software that the core is in reset (*Pyroxene-NRX specification*,
*Reset*, which also gives how long the reset shows when it meets an access
held in the crossing). Hold ``rst_n`` low for at least four ``pclk`` cycles
wherever software takes an access that ends with ``apb_pslverr`` to have had
no effect: after a shorter core reset, the command of such an access can
still be executed (same section).

An APB reset alone leaves core traffic and the core registers as they are. A
loader command already taken by the core completes. When the APB slave takes
accesses again, and how long the first access can take, is given in
*Pyroxene-NRX specification*, *Reset*.

Integration rules
-----------------

The exchange is correct only if the chip and the system keep these rules.
The first four answer failing cases of the design review, and the section
of the specification named with each gives the reason.

#. The chip-link layer keeps the up class (final flag clear) and the down
   class (final flag set) apart in its own buffers, and returns credits of
   each class on its own bit of ``link_out_credit`` (design review R1,
   *Traffic classes*).
#. Partials go up between chips in one order that holds for every group. A
   chip sends partials only to chips above it in that order, and the root of
   each group (descriptor ``root`` 1) is the highest chip that drives it
   (design review R16, *Traffic classes*).
#. No chip starts step s+1 of any group until ``step_done`` for step s has
   been pulsed on every chip of the system. The chip-link layer or the
   system software keeps this barrier, and it holds the clusters before they
   send, never words already sent (design review R17, *Steps and completion
   counting*).
#. A core reset of the exchange also resets the receive buffers and the
   credit logic of every cluster output and of the chip-link layer's
   receiver for each class, and no credit is returned for a word that it
   discards (design review R19, *Reset*).
#. Every receiver returns one credit pulse for each word that it consumes
   and never more credits than words. The reset credit count is 6 for each
   cluster output and 8 for each class of the link output. Clusters return
   credits without waiting for their own contributions to be accepted
   (*Pyroxene-NRX interface*, *Output transfers*).
#. No contribution is sent to a group while the loader loads that group
   (*Pyroxene-NRX interface*, *Output transfers*). A contribution sent
   before the ``LOAD`` can meet it, with the outcomes given under *Ordering
   and outcomes* in the interface.

Power
-----

The macro has one supply domain, ``VDD`` and ``VSS``. Its grid has M1 and M2
rails and M5 and M6 straps in the top's own rows, M7 straps (0.544 um every
10.8 um for each supply) that join these and the partitions' M6 supply
pins, and M8 and M9 meshes over the whole die (1.8 um straps every 6.4 um
for each supply), M8 running east to west and M9 north to south. The M8
straps end in supply pins at the east and west edges, and the M9 straps take
the chip's bumps. The grid is written by ``flow/pdn.tcl`` for the partitions
and ``flow/top_pdn.tcl`` for the top.

The chip must feed the macro from its bump array: a bump of each supply
every 43.2 um in both directions, VDD and VSS in a checkerboard, with pads
of 15 um on the M9 straps of their supply (specification, *Power*). In
sign-off each supply is fed where an M9 strap under a pad crosses an M8
strap of the same supply, 220 points for VDD and 216 for VSS
(``scripts/bump_sources.py``, written into ``signoff/top_feed_bumps.toml``).

===========================  ===========  ===========  ==============
Feed                         VDD drop     VSS drop     Run
===========================  ===========  ===========  ==============
Bump array, 0.980 ns         1.92%        1.99%        top-grid-1
Bump array, 0.943 ns         1.98%        2.04%        signoff-2
Edge pins only, 0.980 ns     3.47%        3.75%        top-grid-1
Release 1.3, bumps, 0.980    0.93%        0.97%        signoff-4
Release 1.3, bumps, 0.943    0.95%        0.99%        signoff-4
Release 1.4 grade, 0.909     0.97%        1.00%        signoff-5
Since 1.4, bumps, 0.980      0.93%        0.97%        signoff-6
Since 1.4, bumps, 0.943      0.95%        0.99%        signoff-6
Since 1.4 grade, 0.909       0.97%        1.00%        signoff-6
===========================  ===========  ===========  ==============

The first three rows are from before release 1.3, whose SRAM clocks are
gated and whose banks draw half as much; the feed at the edge pins alone
was not run again on release 1.3.

The 3% limit of each rail is shared: 2.4% at the top and 0.6% inside each
partition (specification, *Power*). Fed at its edge pins alone, the macro
drops 3.75%, over the top's share, so it must be fed from the bump array. At 0.943 ns
the banks draw 3% more, and the top's drop is 2.04% on VSS on the same grid
(eco-2). Each partition stays well within its share: 0.37% on VDD and 0.38%
on VSS in the bank, 0.23% and 0.25% in the router at 0.980 ns (signoff-1).

The drop analysis loads each SRAM with the power of its view plus the
specification's figures, 1.5 mW for each 128x64 SRAM and 2.5 mW for each
256x64 SRAM. The figures alone give 22 mW a bank. Sign-off adds them to the
view's own power. Before release 1.3 that came to 78.5 mW of SRAM power in
each bank, 84.3 mW for the whole bank and 350 mW for the macro at TT in the
sustained workload at 0.980 ns (signoff-1), and the grid was sized for it.
Release 1.3 clocks each SRAM only in the cycles that access it: 35.3 mW of
SRAM power in each bank, 41.0 mW for the whole bank, 10.8 mW in the router
and 176.6 mW for the macro (power-2, signoff-4). The SRAM figures rest on
the SRAM views and are estimates. The drop figures of release 1.3 hold
while the chip's SRAMs draw no more than 35.3 mW a bank in such a
workload; the grid keeps its drop within the limits up to release 1.2's
78.5 mW a bank.

Scan
----

Every flip-flop is a scan flop except the stages of the data synchronizers
between ``clk`` and ``pclk``. The stages of the reset synchronizers are scan
flops and lie on the chains. There are nine chains, and none mixes ``clk``
and ``pclk`` flops:

======  ========  ===========================================================
Chain   Clock     From ``scan_in`` to ``scan_out``
======  ========  ===========================================================
0 to 7  ``clk``   a segment of the top's own ``clk`` flops, router chain c,
                  then chains 2(c mod 2) and 2(c mod 2) + 1 of bank c/2, for
                  chain c
8       ``pclk``  the top's ``pclk`` flops
======  ========  ===========================================================

In shift, ``scan_en`` is 1 and both clocks run at 10 ns. Every clock gate has
its test enable tied to ``scan_en``, so every flop shifts. The ASAP7 scan
flop has only an inverted output, so a chain inverts once per flop.
``scripts/scan_chains.py`` traces each chain in the final netlist and prints
its length and whether ``scan_out`` carries the complement of ``scan_in``.
In function mode ``scan_en`` must be held at 0.

Each scan port has half of the 10 ns period in shift. ``scan_in[7:0]`` and
``scan_out[7:0]`` are timed against ``clk``, ``scan_in[8]`` and
``scan_out[8]`` against ``pclk``, and ``scan_en`` against both. Flat across
the hierarchy, shift mode has +967.1 ps of setup at SS and +9.1 ps of hold
at FF in the base revision (signoff-1). Chains 0 to 7 hold 3,693 to 3,702
flops each (204 of the top's own, 1,081 or 1,084 of the router's and two
bank chains of 1,204 or 1,207), and chain 8 holds 77. The shift simulation
passed every chain of the final netlists of both revisions (signoff-1).
Capture was not simulated.

Scan shifting leaves the reset synchronizers in whatever state the pattern
gives them, so both resets must be applied as at power-up before function
mode resumes.

SRAM views
----------

The SRAMs are the ASAP7 platform's ``fakeregfile_128x64`` and
``fakeram_256x64``. Each has a LEF, a Liberty view at the typical corner
alone and no layout. Every timing session reads that one view at SS and at
FF, and the bank's constraints derate the SRAM cell delays by 10% early and
late, against 5% on the other cells. The top's constraints do the same when
the SRAM cells are present, as in the flat timing. These rest on the typical
views and are estimates:

- timing inside the bank into and out of the SRAMs (clock to output 218 ps,
  every output registered before any logic);
- the SRAM power in the drop analysis (see *Power*);
- the SRAMs' place in the GDS, where each is an empty cell with the LEF's
  outline and pins, all on M4 at the left edge, so DRC and LVS saw no SRAM
  contents.

The bank's ports are all registered apart from the reset gate, so no arc of
the bank's timing view and no port budget of the macro passes through an
SRAM. A chip that puts real SRAMs in their place must keep the LEF's
outline and pins and time the bank again with the SRAMs' views of each
corner.

Timing models
-------------

``make bank-views router-views top-views`` writes each level's views into
``build/LEVEL/views/``: the abstract (LEF), the netlist, the SPEF of the
signed-off layout, the constraints and a Liberty view for each of the slow,
typical and fast corners (``flow/views.tcl``). The top's GDS,
``build/top/eco/final.gds``, holds the partitions' layouts.

- The abstract's obstructions cover the outline on every layer that the
  level uses, clipped to it: bloated past it, they shut in every edge pin,
  and the top's detailed routing shorted each wire into a pin
  (top-route-1). Past the outline the abstract obstructs the metal that
  the layout draws there, each piece as drawn, merged on each layer
  (``scripts/abstract_overhang.py``): the M1 and M2 rails on the first and
  last rows, 9 nm past the north and south edges, the V1 and V2 cuts on
  them, and the via stacks from those rails to the M5 straps with the
  straps' ends, 17 nm on M3, 12 nm on M4 and 23 nm on M5. The top's own
  abstract carries the same for the banks and rows on the die's north and
  south edges, so a neighbour abutting the top must keep its metal clear
  of them. Without this the top's router kept its spacing from the
  outline and put two M3 wire ends 14 nm from the router's pads (gaps-1).
- Each Liberty view is written in a session with that one corner loaded.
  With two corners in one session the fast view takes the slow corner's
  clock to output times, which hides hold misses at the level above.
- The views are written from the level's function-mode constraints at
  0.943 ns (the 1.10 GHz grade's at 0.909 ns, into
  ``build/LEVEL/eco909/views/``), with the port driving cells removed,
  since a driving cell at the clock port is counted into every arc of the
  view.
- The Liberty view carries the level's clock tree delay, which the top's
  tree uses to reach the partition's pin early.

The partitions' views were checked against flat timing, in which the three
levels' final netlists are linked with each level's own SPEF (flat-1, and
signoff-1 for this release): the top timed on the partitions' views and the
flat netlist agree on every partition port within a few ps, and hold inside
the partitions is no worse flat than alone.

The top's own view is checked against its layout (``make top-model-check
REVISION=base`` or ``eco``): both are timed at SS with the same plain
constraints, every core-clock port from the ``clk`` pin with no budget, and
each port's setup and hold slack is compared. The view may be more
pessimistic than the layout, but no port may read more than 5 ps more slack
in the view; the fast view set against the slow layout fails that check.

===================================  ==================  ==================
Ports                                Setup, view less    Hold, view less
                                     layout              layout
===================================  ==================  ==================
Cluster and link outputs, step,      -1.6 to 0.0 ps      -0.6 to 0.0 ps
status
Cluster inputs                       -16.4 to -12.8 ps   -16.5 to -13.2 ps
Link inputs                          -30.5 to -20.5 ps   -29.7 to -25.4 ps
===================================  ==================  ==================

The view is thus exact on outputs and 13 to 31 ps pessimistic on inputs, for
setup and hold alike (base revision, signoff-1).

The view is also held to flat timing (``make top-flat-model-check``), with
the same plain constraints at SS and at FF, since flat timing reads the
partitions from their netlists and wires rather than from their views. In both
revisions no port reads more slack in the view than in flat timing, and the
view is up to 43.4 ps pessimistic, at the cluster inputs (signoff-3; release
1.1 read at most 0.1 ps more in the view, signoff-2). In release 1.4 every
revision's view reads at most 0.6 ps more than flat timing at any port, and
the grade's is up to 40.2 ps pessimistic (signoff-5); with the tops routed
again since (signoff-6) every revision's view reads at most 0.2 ps more,
and up to 38.7 ps less.

Port figures
~~~~~~~~~~~~

A port has three slack figures, and they differ in the register that the
budget counts from (see *Clocks*), not in its path:

- The top's own sign-off takes the register nearest the mean of the top's
  own registers, since the partitions are macros there.
- Flat timing takes the register nearest the mean of every register of the
  three levels. The port also gains the clock path that this register
  shares with the launching one, and that credit changes with the register
  picked: it was 30.0 ps at the link ports in the base's flat session and
  21.5 ps in the ECO's, at the same mean arrival (eco-2).
- The chip's own timing counts from its own clock tree, through the arcs
  of the macro's Liberty view, which are timed from the ``clk`` pin.

Before the ECO's second round, ``link_out_data[35]`` read +61.1 ps in the
top's own sign-off at 0.943 ns (signoff-1, whose worst setup, +44.3 ps, is
at a register inside the top) and +0.7 ps in flat timing. The chip should
take the view's arcs for its timing, and the flat figure as the macro's
margin against its budgets, since it is the lowest of the three; the top's
own port figures are no margin for the chip. After the round, the worst
port read +25.9 ps of setup and +63.6 ps of output hold in flat timing at
0.943 ns (eco-2), more than the 10.9 ps by which a port's figure moved
between the two revisions' reference registers. Release 1.2's base pads no
output for a reference picked for both corners (the specification's *Hold
repair*), and its worst port reads +108.3 ps of setup in flat timing at
0.980 ns and +64.5 ps at 0.943 ns (``link_out_data[17]``), and its worst
port hold +18.2 ps, at the router's cluster inputs (signoff-3).
