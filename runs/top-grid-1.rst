top-grid-1: the top's power grid and feed for the 2% drop
=========================================================

signoff-top-1 failed only its static drop: 6.43% on VDD and 4.77% on VSS
fed at one point a bump on every other M9 strap, 7.88% and 8.43% fed at the
die's edge pins, against the top's 2%. The specification's *Power* section
now derives the grid from the current of each bank (120 mA), the router (16
mA) and the top's own logic (3 mA), the feed pitch and the kit's
resistances. Each grid below was built through the top's whole flow on the
same partitions (route-router-3 and the bank of signoff-bank-3) and judged
with the ir group of the sign-off command, or stopped earlier where its
layout failed::

    make top-eco top-views LAYOUT_THREADS=4
    signoff run signoff/top.toml --only ir --out build/signoff/top.ir -j 4
    signoff run signoff/top.toml -D feed=edge --only ir --out build/signoff/top.ir_edge -j 2

The feed is now a requirement on the chip (specification, *Power*): a bump
of each supply every 43.2 um both ways, VDD and VSS in a checkerboard, and
15 um pads on every M9 strap of their supply that they cover. The points are
the crossings of those M9 straps with the M8 straps of the same supply
under each pad, 220 for VDD and 216 for VSS (``scripts/bump_sources.py``,
written into ``signoff/top_feed_bumps.toml``). The edge-fed figure comes
from the same configuration with ``-D feed=edge``, whose feed file holds no
points, so the command feeds the supplies at the die's edge pins.

Grids tried
-----------

==  =============================  ==============  ==============  =======================  ===========================
#   Grid                           VDD drop        VSS drop        Worst place              Routing
==  =============================  ==============  ==============  =======================  ===========================
0   M7 0.544 um every 10.8 um,     6.43%           4.77%           the east banks           1,092 tracks over the
    M8 and M9 1.6 um every                                                                  adjusted capacity, 0
    21.6 um, one point a bump                                                               markers (signoff-top-1)
1   M7 as 0, M8 and M9 1.8 um      1.92%           1.99%           bank 1 (273.888,         981 tracks over the
    every 6.4 um, pads of the                                      168.837), bank 3         adjusted capacity, 0
    checkerboard array                                             (273.888, 55.107)        markers
2   1, with M7 every 10.432 um     not run         not run         -                        114 markers beside the
    (a pair over every                                                                      router's side pins
    partition's middle)
3   1, with M7 every 11.592 um     not run         not run         -                        0 markers after 4,202 hold
    (a pair over every                                                                      buffers; sign-off: setup
    middle, the others in the                                                               -0.1 ps, hold -14.4 ps at
    channels' middle)                                                                       FF
4   1, with M7 offset 1.61 um      not run         not run         -                        0 markers; setup -6.6 ps
                                                                                            at 0.980 ns after the hold
                                                                                            ECO (249 padded ends)
==  =============================  ==============  ==============  =======================  ===========================

Grid 1 stands. Fed at the edge pins instead, it drops 3.47% on VDD and 3.75%
on VSS (signoff-top-2).

Cause of what is left
---------------------

The command draws each partition's current at the middle of each of its M6
pins, which in a bank lies 2 to 3 um from the nearest M7 strap of each
supply at the 10.8 um pitch. The currents file of grid 1 shows the worst VSS
pin of bank 3 fed with 2.108 mA from the strap at x = 271.0 um, over 2.888
um of a pin of 1.32 ohm/um, 8.0 mV of the 13.9 mV. The mesh, M7 and the
vias take the other 5.9 mV. Grids 2 to 4 aimed at that segment. Grid 2's
straps stood on the router's side edges, where the router left 114 spacing
markers on the pins. Grids 3 and 4 changed the top's placement and clock
tree enough that hold repair at global route took 4,202 buffers (grid 3) or
the hold ECO padded 249 ends (grid 4), and setup or hold then failed. Grid
1 meets the 2% with 0.01% to spare at the base clock. The timing ECO raises
the banks' power by about 3%, so the same grid is judged again at 0.943 ns
in the ECO's own run.

The global route of grid 1 ends 981 tracks over the adjusted capacity and
none over the real capacity; the tightest area, (208.6, 115.1) to (210.9,
117.4) um at 121%, is the mouth of the east channel where the link adapter
meets the east vertical channel. Detailed routing leaves no marker there.
M8 and M9 hold no signal, so the grid takes none of the tracks that the
top routes on.
