route-2: bank routed clean
==========================

The two M4 spacing markers of route-1 lay at ``rd_out[0]`` of the lane-0
descriptor SRAMs. The descriptor SRAM's M4 obstruction covers its whole
outline and that pin lies 48 nm above its bottom edge, so with the lane-1
SRAM abutting below, no wire into the pin cleared the lower macro. The bank
floorplan now leaves 2.16 um between stacked descriptor SRAMs (eight rows and
45 M4 tracks, so every pin keeps its place on the track grid). The lane-1
descriptors moved down from y = 19.68 um to 17.52 um. The partial SRAMs still
abut, because their M4 obstruction stops 0.1 um short of the pin edge and
they left no marker. Columns, orientations, the outer-edge placement and the
outline (131.76 x 105.84 um) are unchanged, and the floorplan check passes.

The bank was placed again and taken through the tree, routing and fill::

    make bank-place bank-cts bank-route bank-final bank-route-picture
    signoff run signoff/bank.toml --only slack,electrical,routing,placement,macros,antenna,grid \
      --out build/signoff/bank.route2 -j 4
    make equiv-bank-place

The first detailed route left 18 markers, none at the SRAM pins. All but one
lay along the west edge of the rows (x = 68.8 to 69.4 um), where the wires of
the front partial column come out of its escape channel: 5 cut spacing on V5,
2 on V4, 9 end-of-line and corner spacing on M5 and 2 shorts on M6. Global
routing had marked that channel as the tightest area, (66.1, 18.2) to
(68.4, 20.5) um at 126% of what detailed routing can fill. The router stopped
after nine rounds with no further move, and a second call that went on from
its wires cleared all 18 in under a minute. The route stage now makes that
second call whenever the first leaves markers, and writes both counts to its
summary::

    detailed route markers: first call 18, final 0

Results
-------

Global routing left 1 track over the adjusted capacity on one M2 edge, and
none over the real capacity. Setup and hold repair on the global routes added
491 cells. Slack is sign-off's at 0.980 ns and the flow's extracted figure at
0.943 ns, in ps.

==========================  ==================  ==================
Figure                      route-1             route-2
==========================  ==================  ==================
Router markers              2 (M4 spacing)      0
Over adjusted capacity      233 on 154 edges    1 on 1 edge
Setup SS / TT / FF          +30.2 / +112.7 /    +22.8 / +105.6 /
                            +154.2              +150.5
Hold SS / TT / FF           +31.7 / +18.3 /     +32.8 / +18.9 /
                            +6.6                +10.8
Setup shift SS              +2,063              +1,693
Flow, 0.943 ns extracted    +14.8 setup,        +10.6 setup,
                            +8.4 hold           +11.2 hold
Instances after repair      15,578              15,589
Cell area (sign-off)        2,713 um2           2,721 um2
Wire length                 167,867 um          168,833 um
Vias                        164,976             164,850
==========================  ==================  ==================

The worst setup path at SS runs from ``fwd1_data[38]`` into the lane-1 down
buffer, and the worst hold at FF is a shift path into an SI pin of the lane-1
return queue. Utilization is 56% with the SRAMs.

Sign-off passes placement (4 of 4), macros (11 of 11), grid (7 of 7),
electrical (13 of 13), slack (36 of 36) and routing (router violations 0).
The antenna check is not applicable, because the kit has no antenna rules.
The first sign-off run failed routing only on its pending row for the two
markers, which was then removed. Equivalence of the placed bank to the RTL
(``make equiv-bank-place``) passes.

Not run: the ``clocks``, ``sdc``, ``constrained``, ``power``, ``ir``,
``drc`` and ``lvs`` checks, equivalence of the routed netlist, and the
bank's timing views from the routed layout. Timing that touches the SRAMs
rests on their typical-only views.
