eco-3: the 1.10 GHz speed grade by timing ECO on the 1.06 GHz layouts
=====================================================================

The grade's first record and its rounds. Every layout here was built from
the commits of this run on top of release 1.3's build (a copy of
signoff-4's build folder); the 1.02 and 1.06 GHz layouts are that build's.
Setup is read at SS and hold at FF, each corner in a session of its own on
the layout's extracted wires, by the flow's slack census
(``make eco-slack-census``) unless a figure says it is sign-off's (the
sign-off command's timing group, ``--only timing`` with its own ``--out``)
or flat timing's (``make signoff-flat``).

Where the grade starts
----------------------

Each level's 1.06 GHz layout timed at 0.909 ns (``CENSUS_LAYOUT=eco943``;
sign-off with ``-D layout=eco943``, and the top also with
``-D views=eco943``):

======  ===================  ===================  =====================  ====================
Level   Flow, setup / TNS    Flow, hold at FF     Sign-off, setup/hold   R30's estimate
======  ===================  ===================  =====================  ====================
bank    +7.7 ps / 0          +5.3 ps              +10.9 / +5.4 ps        +10.9 ps
router  -7.5 ps / -111.5 ps  +7.1 ps              -2.4 ps, 4 ends        -0.4 ps
                                                  (TNS -3.4 ps)
top     +5.7 ps / 0          +11.9 ps             +11.8 / +11.6 ps       +11.8 ps
======  ===================  ===================  =====================  ====================

The top's sign-off run also failed the minimum period of ``u_router/clk``
by 3.9 ps: the router's 1.06 GHz view carries the router's own
register-to-register miss. Flat timing at 0.909 ns reads -3.9 ps of setup
at SS in function mode (TNS -8.6 ps, at the router's ``rank_q``) and
+7.1 ps of hold at FF; shift mode passes (+1,407.3 and +3,200.0 ps of
setup, hold as in function mode). The worst flat port reads +26.0 ps of
setup (``link_in_data`` into the link adapter's head register).

Ends under +10 ps of setup at SS on the flow's census, by class and bin
(each bin counts the ends under its upper edge, in ps):

===============  ==========  ========  ========  ========  ========
Level, class     -10 to -5   -5 to 0   0 to 5    5 to 10   Total
===============  ==========  ========  ========  ========  ========
bank, inputs     0           0         0         1         1
router, regs     0           4         11        3         18
router, inputs   5           32        9         4         50
top, inputs      0           0         0         4         4
===============  ==========  ========  ========  ========  ========

No end from or to an SRAM, no output port and no clock gate enable is under
+10 ps at any level, so no end is dominated by an SRAM's access or setup.
At FF the census counts 70 ends under +10 ps in the bank (30 register, 40
from inputs, worst +5.3 ps), 162 in the router (all register ends, worst
+7.1 ps at a scan input) and none at the top.

The worst path of each class (the census's path reports,
``census_ss_paths.txt``):

- Router, register to register, -3.9 ps: ``gen_fwd[1].u_lane.u_credit_down.two_q``
  to ``gen_ingress[4].u_queue.rank_q[2][1]``, launched at 319.0 ps, 17 cells
  for 734.9 ps (its clock to output among them) and 5.1 ps of wire.
- Router, input port, -7.5 ps: ``link_in_data[0]`` to
  ``gen_ingress[9].u_queue.rank_q[1][1]``, arriving at 691.7 ps (the
  455 ps budget after the reference clock), 12 cells for 361.8 ps and
  8.0 ps of wire.
- Bank, input port, +7.7 ps: ``fwd1_data[43]`` to an up buffer entry,
  4 cells for 161.9 ps.
- Top, input port, +5.7 ps: ``link_in_data[30]`` to the link adapter's
  head register, 8 cells for 308.8 ps, two of them hold buffers of the
  base.

The flow's own figures lie 3.2 ps (bank), 5.1 ps (router) and 6.1 ps (top)
under sign-off's at the worst port ends: sign-off picks its own reference
register and extracts its own wires. The rounds aim at the flow's figures,
so their 10 ps margin holds on both.

Rounds
------

Round 2 of each level (``eco/LEVEL_2.tcl``): setup at SS to 10 ps by sizes,
threshold swaps and buffers, then SS hold, in a session of SS alone.
Round 3 (``eco/LEVEL_3.tcl``): FF hold at the routed margin (4 ps, and 7 ps
more at the router's input ends, 11 ps more at the top's input ends and
outputs) against the references that a session of FF alone picked on round
2's extraction, with SS loaded, a buffer going in only where setup keeps
10 ps. Each round ends routed (no marker left at the first detailed route
in any round), filled and extracted. Counts are against the base's table
over all rounds of both ECOs.

=============  ========================  =========================  ====================  ======
Round          Setup at SS (ps),         Added, resized, moved      Touched since the     SLVT
               start to end                                         base (cap)
=============  ========================  =========================  ====================  ======
bank 2         +7.7 to +10.3             1, 1, 0                    2 (553)               0.00%
bank 3         +10.3 to +10.2            241, 24, 0                 267 (553)             0.00%
router 2       -7.5 to +10.2 (TNS 0)     1, 82, 2                   85 (1,213)            0.45%
router 3       +10.2 to +10.2            441, 52, 0                 578 (1,213)           0.45%
top 2          +5.7 to +10.2             1, 7, 0                    8 (405)               0.00%
top 3          +10.2 to +10.2 (alone)    112, 38, 0                 158 (405)             0.00%
=============  ========================  =========================  ====================  ======

No round removed an instance. The router's 578 include the two resizes of
its 1.06 GHz round (design review R32). Against the 1.06 GHz layouts, the
grade's threshold changes are: in the router 65 cells from LVT to SLVT and
13 resized into SLVT (59 to 137 SLVT cells), 2 from RVT to LVT; at the top
4 from RVT to LVT and 1 back; none in the bank, whose 25 changes are sizes
alone. The bank's round 2 ran with 3 threads and every other round with 4;
the release run (signoff-5) builds every round again with 4. Round 3's hold at FF in its own
session (FF references, port extras, ``scan_en`` free) rose from +4.8 to
+8.7 ps (bank), +4.6 to +8.6 ps (router) and stayed +11.7 ps (top).

Two first tries were replaced, each for a cause read from its paths:

- The bank's first round 3 repaired hold without a setup margin. Its 238
  buffers took the bank's input ends from +10.3 to +5.4 ps at SS
  (``fwd0_data[31]`` into the up buffer), read in a session of SS alone. The
  round now keeps 10 ps of setup (``-setup_margin 10``); the same repair
  then leaves +10.2 ps.
- The top's first round 3 kept 10 ps counted from the FF references, which
  read the top's port setup at SS 5.6 ps later than SS's own reference
  (+15.8 against round 2's +10.2 ps). Its buffers at the link inputs
  (``link_in_data[12]``, five hold buffers on its 300 ps path) left +5.5 ps in a
  session of SS alone. The top's round now adds the difference, read from
  round 2's summary, to its margin (15.6 ps); a session of SS alone then
  reads +10.2 ps.

After the rounds, each level timed one corner at a time:

======  ==============  =============  =========================================
Level   Setup at SS     Hold at FF     Ends under +10 ps of hold at FF
======  ==============  =============  =========================================
bank    +10.2 ps        +9.3 ps        3, from inputs (``fwd0_data``)
router  +10.2 ps        +8.6 ps        2, scan inputs
top     +10.2 ps        +11.9 ps       0
======  ==============  =============  =========================================

Flat timing of the grade (``make signoff-flat REVISION=fast``): function
mode +10.2 ps of setup at SS and +8.6 ps of hold at FF, shift mode
+1,410.1 and +3,202.0 ps of setup with the same hold. The arrival means of
the partitions and the top lie within 17.6 ps at SS and 13.0 ps at FF. The
worst flat port reads +30.1 ps of setup (``link_in_data`` into
``u_link_adapter.g_class[0].head_q[32]``) and +15.9 ps of hold (into the
router's ingress queue 2), both above the 10.9 ps that a port's figure moves between
reference registers (eco-2). At the ends each round reached, flat timing
reads at FF in function mode:

=============  ======  ====================
Round          Ends    Worst hold at FF
=============  ======  ====================
bank 2         52      +61.8 ps, per placement
bank 3         3,396   +19.8 ps
router 2       679     +21.9 ps
router 3       710     +19.9 ps
top 2          17      +29.1 ps
top 3          156     +30.7 ps
=============  ======  ====================

A bank's ends are counted in each of its four placements. The worst setup
at SS among them is +10.2 ps (router round 2, at ``rank_q``).

Equivalence with the frozen netlist
-----------------------------------

The sign-off command's frozen check proves each round's netlist equal in
logic to the 1.02 GHz base and checks pins, pin order, outline and the
clock tree (and, at the top, M8 and M9): round 2 of the bank (5 of 5
items), the router (5 of 5) and the top (7 of 7), run with
``-D layout=eco909/round_2 --only frozen``; round 3, the grade's layout, in
each level's sign-off run (signoff-5).

The project's own checks on the grade
-------------------------------------

- Utilization: bank 55.6% and router 53.6%, both within half a point of
  their targets; the grade's hold buffers bring the router into its band,
  which the base and the 1.06 GHz revision miss at 53.3%.
- SLVT share: bank 0.0%, router 0.4%, top 0.0%.
- Channels: every channel as in the base.
- Grid check: every supply shape and macro unchanged against the 1.02 GHz
  base in all three levels.

Sign-off of the grade on this build, each with ``--record`` (its figures
are the rows of ``runs/signoff.csv``): ``bank_fast`` SIGNOFF PASS with
+11.2 ps of setup and +7.9 ps of hold; ``router_fast`` SIGNOFF PASS with
+16.9 and +8.0 ps; ``top_fast`` run without its mutants, coverage,
gate-level simulation and DRC, +15.9 and +11.6 ps, its power and drop
recorded in a run of their own once the partitions' reports were there.
signoff-5 runs all three in full from a clean checkout, and power-3 reads
the grade's power.
