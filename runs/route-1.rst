route-1: bank clock tree and first route
========================================

The bank was taken from its placement (place-3) through the clock tree,
global and detailed routing to a filled database, with the new stages of
``mk/layout.mk``::

    make bank-cts bank-route bank-final bank-route-picture
    signoff run signoff/bank.toml --only slack,electrical,routing,placement,macros \
      --out build/signoff/bank.route1 -j 4

Every stage runs on 4 threads. The clock tree takes 35 s, routing 3 minutes
(2.4 of them in detailed routing), fill and extraction 10 s, and the sign-off
run 5 minutes. The outputs are ``cts``, ``route`` and ``final`` (``.odb``,
``.def``, ``.v``) and ``final.gds`` under ``build/bank/layout``.

Clock tree
----------

The tree is built with a skew bound of 30 ps (the sign-off limit on port
registers) from LVT buffers, with clock wires estimated on M5. The twelve SRAM
clock pins are taken off the clock before the tree and given a buffer each
afterwards, fed from the tree two levels above the nearest ungated register
leaf. The constraints are then read again with the tree built, so that the
port budgets count from the register nearest the mean arrival, and setup is
repaired against 0.943 ns. Hold is repaired at both corners with a 12 ps margin
and with ``scan_en`` free, so that shift paths into SI pins are padded too.

Hanging the bare SRAM pins on a register leaf, as first tried, put 50 fF and
up to 95 um of wire on one leaf: the SRAMs were clocked about 100 ps after the
flops (306 ps against 212 ps at SS), and hold repair added 2,981 buffers, most
of them on SRAM inputs, which then set the setup paths into ``ce_in``. With a
buffer of its own, one stage early, each SRAM needs less padding, and hold
repair added 1,603 buffers.

Two more fixes came out of the first runs. Hold repair left ``scan_en`` at
-14 ps into the nearest SE pins in shift mode, so three buffers now delay the
port. Eight inputs (``cfg_valid``, ``fwd0_valid``, ``fwd1_valid``, the four
``ret*_credit`` bits and ``rst_n``) reached their reset gates with no buffer,
which the electrical check failed; each now has a buffer at the port that
repair may not remove.

=======================  =================  ==================
Figure                   SS                 FF
=======================  =================  ==================
Register clock latency   174.8 to 211.8 ps  103.7 to 141.3 ps
Mean arrival             192.0 ps           113.8 ps
=======================  =================  ==================

The tree's own skew is 23.7 ps (182.6 to 206.3 ps at SS). Clock gates are
clocked up to 100 ps before their registers, so the skew that the timer
reports over every check is 131.7 ps, between a gate and a register. The
tree has 283 buffers and the SRAMs 12 more.

Routing
-------

Signals route on M2 to M6, the clock's upper wires on M4 to M6. Global
routing capacity is cut by 0.4 on M2 (pin access under the rails) and M4
(every SRAM pin), 0.25 on M3 and M5, and 0.1 on M6, whose straps already take
their tracks. With M2 alone cut further and a quarter elsewhere, the route
overflowed the adjusted capacity by 3,170 tracks, 2,768 of them on M6 over the
SRAM columns, and detailed routing left 8 violations. With M4 cut as well the
first draws routed with no overflow and left 13 violations at the east edge
of the last SRAM column (cuts of 0.1 and 0.15 on M6 alone left 25 and 18).
The final netlist (eight port buffers more) left
233 tracks over the adjusted capacity on 154 edges, none over the real
capacity, and 2 violations. The platform has no antenna rules, and the
antenna check found nothing.

======  ========  ========  =====  ====================
Layer   Capacity  Demand    Use    Over adjusted (tracks)
======  ========  ========  =====  ====================
M2      194,767   33,470    17.2%  92
M3      307,352   67,214    21.9%  0
M4      179,566   57,507    32.0%  75
M5      329,478   57,513    17.5%  14
M6      280,600   81,733    29.1%  52
======  ========  ========  =====  ====================

Both violations left are M4 spacing between ``rd_out[0]`` of a lane-0
descriptor SRAM and the obstruction of the lane-1 SRAM below it, which it
abuts (at 16.71, 61.70 and 36.02, 61.70 um). The pin lies at the bottom edge
of the upper macro, within spacing of the lower one, so no route into it is
clean. The cure is a gap of one row between stacked descriptor SRAMs in the
bank floorplan; routing settings cannot reach it.

Timing
------

Setup at SS and hold at FF, in ps. The last two rows use extracted parasitics.

=============================  =====  ======  =======  =======  =========
Stage                          Clock  WNS     TNS      Hold FF  Instances
=============================  =====  ======  =======  =======  =========
placed (place-3)               0.980  +11.4   0        -8.3     13,402
tree built                     0.943  -39.7   -39.7    -34.4    13,697
setup repaired                 0.943  +33.2   0        -34.4    13,757
hold repaired                  0.943  +33.2   0        +12.0    15,303
hold repaired                  0.980  +44.1   0        +12.0    15,303
global route                   0.943  -74.0   -213.5   +3.5     15,303
repaired on global routes      0.943  +5.3    0        +11.5    15,578
routed, extracted              0.943  +14.8   0        +8.4     15,578
routed, extracted              0.980  +29.7   0        +6.9     15,578
=============================  =====  ======  =======  =======  =========

Global routing read 107 ps worse than the placement estimate, and repair on
the global routes won it back with 275 more cells, most of them hold buffers. The cell area grew from
2,485 um2 placed to 2,713 um2 routed (9%, 14,388 cells without taps and fill), and utilization is 56% with the
SRAMs.

Sign-off
--------

The sign-off run on ``final.def`` passes placement (4 of 4 items), macros
(11 of 11), electrical (13 of 13) and slack (36 of 36), and fails routing on
the two spacing violations above::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 2 ... _05210_ and inst:u_lane1.u_descriptor.u_ram1.u_macro
            at 16.708 61.704 um, _05274_ and inst:u_lane1.u_descriptor.u_ram0.u_macro at 36.020 61.704 um

Its slack at 0.980 ns, on its own extraction, one corner a session:

======  ==========  =========  ===========  ==========
Corner  Setup func  Hold func  Setup shift  Hold shift
======  ==========  =========  ===========  ==========
SS      +30.2 ps    +31.7 ps   +2,063 ps    +31.7 ps
TT      +112.7 ps   +18.3 ps   +2,350 ps    +18.3 ps
FF      +154.2 ps   +6.6 ps    +2,505 ps    +6.6 ps
======  ==========  =========  ===========  ==========

Its wire length is 167,867 um with 164,976 vias, and no signal wire is above
M6. Its utilisation figure (122%) counts the SRAMs against the rows alone.
An earlier sign-off run, before the port buffers, also failed the electrical
check on six bare inputs and routing on 13 violations, two of them shorts.

Not run
-------

The ``clocks``, ``sdc``, ``constrained``, ``grid``, ``power``, ``ir``,
``drc`` and ``lvs`` checks, equivalence of the routed netlist, and the timing
views of the routed bank. The GDS was written by the router's own stream-out
with the platform's layer file and was not opened or checked. Timing figures
rest on the typical-only SRAM views and are estimates.
