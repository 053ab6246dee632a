route-4: the layout of the gated SRAM clocks
============================================

Release 1.3 gates every SRAM clock pin by its own access (commit e6e1c70,
the specification's *Memory clock gating*). This record covers the flow
changes that the gates need in the tree stage and at placement, and the
other layout changes made on the way: the top's electrical repair at the
stage that owns it, and the keep-out at the mouth of the channel between
banks 1 and 3. All runs were on the gated RTL, with the flow as it
changed, up to commit fe602f5. Run::

    make bank-cts LAYOUT_THREADS=4
    make -j2 bank-final bank-views router-final router-views LAYOUT_THREADS=4
    make top-eco top-views LAYOUT_THREADS=8
    make -j2 eco-bank eco-bank-views eco-router eco-router-views LAYOUT_THREADS=4
    make eco-top eco-top-views LAYOUT_THREADS=8
    signoff run signoff/LEVEL.toml --only timing --out ... -j 4

The bank's tree stage
---------------------

The gates are found by query from the SRAM clock pins, taken off ``clk``
before the tree and moved to the first row beside their pins. Three ways
of feeding them after the tree were tried, judged by the bank's tree stage
before and after its repair sessions:

=============================================  ==============  ===========
Feed of each gate                              SRAM pins, SS   Hold cells
                                               offset (ps)     at the tree
=============================================  ==============  ===========
release 1.2: a BUFx6f at each SRAM, no gate    -0.5 to +23.2   903
gate on the net 1 or 2 levels above its leaf,  -1.0 to +45.5   1,707
chosen from its estimated arrival
gate behind a BUFx6f of its own at the         not recorded    1,269
driver of the net tried best
own buffer, with net and size tried together   -2.6 to +20.5   1,049
for SS and FF
the same, with the scan enable repair below    +0.5 to +21.4   937
(the flow)
=============================================  ==============  ===========

The offset is the SRAM pin's arrival after the register mean at SS; the
target is release 1.2's average, 12.8 ps at SS and 11.4 ps at FF. The hold
cells are those that the tree stage's repair sessions added, counted on its
database by the first end they feed. A gate hung straight on a tree net
puts its whole branch of up to 57 um on that net: trying every net of the
chain that way landed the SRAMs between -24.2 and +21.0 ps, since one level
of the tree is about 35 ps, and the tree stage's repair then added 1,710
buffers. A buffer of its own beside the net's driver takes the branch off
the tree, and six buffer sizes on each net of the chain give steps of a
few ps.

The flow's tree stage on the release RTL reports (``cts_report.txt``):

- branches of 3.9 to 57.1 um from gate to pin, with 65 to 144 ps of
  transition at the SRAM pin at SS, against 320 ps in the library and
  227 ps in the SRAM view (design review R26);
- SRAM pins 0.5 to 21.4 ps after the register mean at SS (10.0 ps on
  average) and 5.6 ps before to 24.5 ps after it at FF (3.1 ps);
- gates 67 to 125 ps ahead of their SRAMs, within the 130 ps that
  placement models (design review R28);
- feeds 2 to 4 levels above the nearest leaf, through BUFx4 to BUFx12f.

::

    sram u_lane0.u_descriptor.u_ram1.u_macro/clk  feed clknet_0_clk  4 above leaf through BUFx12f_ASAP7_75t_L
      branch_um 56.3  arrival_ss_ps 236.9 (+16.0)  arrival_ff_ps 156.4 (+24.1)  transition_ps 143.3  enable_slack_ps 153.9

The hold cells that repair added at the bank's tree stage, by the first
end they feed (release 1.2 in brackets): 481 at flop data pins (482), 240
at scan inputs (221), 156 ahead of other logic (145), 58 at SRAM inputs
(52) and 2 at scan enables (3), 937 in all (903). An SRAM clocked late
would show first at the SRAM inputs, which gained 6 cells. The count of
the signed-off layout by class, against census-3, is in power-2.

The enables
-----------

Placement gives every SRAM gate's clock pin a latency of -130 ps, and
placement and the tree stage report each enable's slack at 0.943 ns and SS
before repair. The worst of each kind:

===========================  =========  ==========
Enable                       Placement  Tree stage
===========================  =========  ==========
read, 128x64 (``rclk``)      +57.1 ps   +51.9 ps
write, 128x64 (``wclk``)     +323.1 ps  +320.5 ps
chip enable, 256x64          +95.8 ps   +81.5 ps
===========================  =========  ==========

Every enable meets its budget, so no gate takes a registered superset of
its access. The first placement model, 100 ps, fell short of the 119 ps
that the first tree stage measured, and 120 ps of the 126 ps of the next;
130 ps covers the 125 ps of the flow's.

The top's scan enable nets and ``presetn``
------------------------------------------

Release 1.2's top first failed the electrical check on the loader's scan
enable pins (0.404 ns of slew at SS) and on an unbuffered ``presetn``, and
its routed hold stage repaired both. The causes lie earlier:

- The wire estimate leaves out nets held by case analysis, and ``scan_en``
  is held at 0 in function mode. Placement lifted the hold before its last
  repair but did not estimate again, so the repair saw the scan enable nets
  without wires: the loader's ``pair_q[1][1]/SE`` read 79 ps without them
  and 476 ps with them, and 16 SE pins of release 1.2's placed top were
  over 320 ps.
- The repair sessions after the tree estimate with the hold on, and their
  setup repair took out 1,011 buffers, cutting the scan enable tree from
  198 to 77 buffers with nets of up to 190 um.
- The tree stage's port buffering did not count a flop as logic, and
  ``presetn``'s only load is the first stage of its synchronizer.

Placement now estimates the wires again after lifting the hold, the repair
sessions estimate with ``scan_en`` free, the tree stage buffers every top
input that meets a flop and repairs the scan enable nets with every slew a
fifth under its limit, since the routed top read the worst SE pin 36 ps
above the tree stage's estimate. The routed hold stage's full slew repair
is gone: on the extracted top it rebuffered 590 nets and took setup at
0.980 ns to -24.2 ps in sign-off (``u_loader.select_q[2]`` to
``u_loader.pair_q[1][53]``). Without it, sign-off found five pins over the
slew limit on two nets of the APB registers, up to 378 ps at SS, so the
routed stage now opens to repair only the nets that break a limit on its
own extraction: one net, three cells, and setup stays at +47.2 ps at
0.980 ns. Sign-off's timing group then passes at every level.

The channel between banks 1 and 3
---------------------------------

The top's first detailed route on the gated banks did not converge in 40
minutes: markers went from 1,690 to between 6 and 317, all within 3.7 um
of the east bank column's edge (x = 208.66 um) in the channel between
banks 1 and 3, where every wire to the link pins crosses into the east
column. 569 cells stood in the first 16 um of that channel, against 524 in
release 1.2, and 77 in the keep-out in front of the router's link pins,
against 153. The keep-out now reaches 6.48 um into the channel, and the
next route ended with no marker in its first call.

Results
-------

Flow figures on extracted wires (the sign-off figures are in signoff-4):

======  ==================  ==================  ===================
Level   Base, 0.980 ns      ECO, 0.943 ns       ECO round
======  ==================  ==================  ===================
bank    +28.5 / +4.7 ps     +13.0 / +6.5 ps     nothing changed
router  +27.8 / +7.1 ps     +10.4 / +7.1 ps     2 cells resized
top     +47.2 / +11.9 ps    +22.7 / +11.9 ps    nothing changed
======  ==================  ==================  ===================

The top's routed hold repair added 1,242 cells. Flat timing of the base
passes in both modes, with the registers' mean arrivals within 17.6 ps at
SS and 13.0 ps at FF. The bank's and the top's ECO layouts equal their
bases, so the sign-off command's frozen check stops on them; they are
listed in ``signoff/pending`` as ``tool:`` rows, with ``cmp`` and the grid
check standing in.

Not run here: the sign-off command's other groups, which signoff-4 runs.
