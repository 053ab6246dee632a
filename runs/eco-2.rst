eco-2: the top's hold padding at its ports, timed one corner at a time
======================================================================

Flat timing of the ECO revision read +0.7 ps of setup at ``link_out_data[35]``
at 0.943 ns, where the base read +30.0 ps at 0.980 ns on the same data path
(856.07 ps at SS), and the top's own sign-off read +44.3 ps. Two causes add
up there: the port budgets count from a register that each session picks,
and the path carries six hold buffers that no one-corner check needs. This
run records both, and a second round of the top's ECO
(``eco/top_2.tcl``) that takes the unneeded buffers out. Every figure here
is from a build of the release's layouts (the commits of this run) in one
session a corner unless it says otherwise.

Port budgets follow the register nearest the mean
-------------------------------------------------

A port's budget counts from the clock arrival at one register, the one
whose arrival midway between early and late lies nearest the mean of all
registers at every corner of the session, and the port gains the clock path
that this register shares with the launching one (the reconvergence credit).
Flat timing takes the partitions' registers into that mean, and the top's
own sign-off only the top's. The flat sessions now print the register and
the credit of the worst ports (``make signoff-flat``):

========  ===========================================================  ================  ====================
Session   Reference register (clk)                                     Arrival (midway)  Credit at link ports
========  ===========================================================  ================  ====================
base, SS  ``u_bank1/u_lane0.u_down_buffer.g_entry[5].value[21]``       424.17 ps         30.02 ps
base, FF  ``u_bank1/u_lane1.u_up_buffer.g_entry[5].value[53]``         262.24 ps         18.03 ps
ECO, SS   ``u_router/gen_cluster[0].u_port.data_q[5]``                 424.17 ps         21.45 ps
ECO, FF   ``u_router/gen_ingress[9].u_queue.gen_entry[2].data_q[10]``  262.24 ps         12.78 ps
========  ===========================================================  ================  ====================

The top's own sign-off takes ``u_loader.g_response[2].rdata_held[23]`` at
SS in both revisions, whose clock path gives the link ports no credit
(signoff-2). Both revisions' flat sessions pick a register of the same
midway arrival, but the bank's
register shares 8.6 ps more of its clock path with the link adapter's, and
its late arrival is 1.8 ps later; with the budget rounded from 471.5 to 472
ps at 0.943 ns, 10.9 ps of the port's figure moves with the pick alone. A
port therefore needs more margin than that in flat timing, and the round
below leaves the worst one at +25.9 ps.

The base's hold repair padded against the wrong corner
------------------------------------------------------

The six buffers in front of the port (``hold8380`` to ``hold8383``,
``hold9362``, ``hold9864``) are not in the tree stage's database; the
repair on global routes added them (1,936 instances in all,
``route_summary.txt``). That session loads SS and FF together, and the
register nearest the mean at both corners together is
``u_cdc_core.access_wdata[10]``, which at FF clocks at 385.3 ps against an
FF mean of 304.3 ps. The same database, routed globally as the flow does
and read with FF alone, picks ``u_cdc_core.rdata[17]`` (336.8 ps):

==============================  ====================  ===============
``link_out_data[35]`` at FF,    SS and FF in one      FF alone
global route, before repair     session (the flow)
==============================  ====================  ===============
Reference register              access_wdata[10]      rdata[17]
Reference arrival (early)       385.3 ps              336.8 ps
Hold slack                      -23.1 ps              +24.8 ps
==============================  ====================  ===============

The repair, with its 8 ps margin, therefore padded 31 ps that no check
with one corner loaded needs. The round below found such padding in front
of 72 outputs. The base is signed off as it stands and its scripts are
kept; this is a known weakness of the base's flow, listed in the README.
The ECO rounds of eco-1 read the constraints in one session with both
corners too, and before the parasitics, so their port figures share the
weakness; only the top's round acts on ports.

The second round of the top
---------------------------

``eco/census.tcl`` times the round's source in one session for each corner,
as sign-off and flat timing do, and writes every end's worst setup and hold
slack (hold in function mode and with ``scan_en`` free). The round
(``eco/top_2.tcl``) reads these, and takes out hold buffers, largest delay
first, from two groups: those in front of outputs with under 100 ps of setup
in the census, then the hold ECO's own buffers in front of the ends that it
padded (three outputs, the link adapter's and the APB inputs). A buffer goes
only if every end in its fanout keeps the margins of the base's repair at
both corners, with 3 ps to spare: 60 ps at outputs, 50 ps at SS and 40 ps at
FF at ends reached from an input port, 8 ps elsewhere. A buffer that drives
a port stays, since the port's 10 fF load needs its strength: a first try
took those out too and failed the slew limit at 24 outputs (96.9 ps against
80, in a sign-off run of the electrical check).

::

    make eco-top eco-top-views
    make signoff-flat REVISION=eco
    make top-flat-model-check REVISION=eco

.. code-block:: text

    hold buffers before 72 outputs under 100 ps of setup: 169; before the hold ECO's ends: 230
    hold buffers taken out: 160 (at most 417)
    final            all rounds: added 0 removed 160 resized 0 moved 0, touched 160 of 11611 instances (1.38%), cap 464
    detailed route markers: first call 0, final 0

None of the hold ECO's 230 buffers could go: each of its ends is still under
the margin without it. The 160 buffers came from the outputs, whose setup
rose while their hold stayed over 60 ps.

================================  =============  =============
Top alone, one corner a session   Before         After
================================  =============  =============
Worst output, setup at SS         +28.4 ps       +55.5 ps
``link_out_data[35]``, setup SS   +28.4 ps       +163.4 ps
Worst output, hold at FF          +75.2 ps       +70.8 ps
``link_out_data[35]``, hold FF    +129.5 ps      +78.4 ps
Worst end from an input, hold FF  +11.9 ps       +11.8 ps
Worst register end, hold FF       +9.3 ps        +9.3 ps
================================  =============  =============

================================  ==============  =============
Flat, 0.943 ns                    Before (eco-1)  After
================================  ==============  =============
Setup at SS, function mode        +0.7 ps         +21.4 ps
Worst port, setup at SS           +0.7 ps         +25.9 ps
Hold at SS                        +7.8 ps         +7.5 ps
Hold at FF                        +9.3 ps         +9.3 ps
Setup at SS, shift mode           +967.3 ps       +967.3 ps
================================  ==============  =============

The worst flat setup path now lies inside the router
(``u_fwd_alloc.gen_lane[3].u_arbiter.above_q[4]``), which its own sign-off
reads at +15.8 ps. A sign-off run of the top's ECO with the frozen,
electrical, slack and ir checks passed frozen, electrical and slack; the
whole runs are in signoff-2.

The top's model against flat timing
-----------------------------------

The chip times the exchange from the top's Liberty model, so the model is
held to flat timing as well as to the top's layout: ``make
top-flat-model-check`` times both with the same plain constraints (every
port from the clock pin, no budget) at SS and FF, and fails if the model
reads any port more than 5 ps better. On this build no port reads more than
0.1 ps better in the model. Outputs agree within 2.4 ps at SS and 1.1 ps at
FF, and inputs are 17 to 40 ps pessimistic at SS and 11 to 24 ps at FF, the
partitions' own setup and hold as their models give them.

Not done
--------

- The ends from input ports keep the base's padding, and 772 of them sit
  under the hold ECO's 40 ps at FF when each corner is timed alone (most
  are the router's cluster inputs, at 11.8 ps and more). They pass every
  sign-off and flat check, and padding them further would take more than
  the cap.
- Flat hold at the link inputs is +7.5 ps at SS and +9.3 ps at FF. An input
  path gets no reconvergence credit, so its figure moves with the reference
  register's early arrival alone, which differs by about 2 ps between the
  two revisions' picks (flat hold at SS was +9.6 ps in the base); the
  inputs were not padded further.
- The census is read at the round's start; the round times no end again
  after it, and its own two-corner figures (``timing_line``) are shown only
  for comparison with eco-1.
