signoff-top-2: the top on its new grid and pin order, to sign-off
=================================================================

The top was built on grid 1 of top-grid-1 and the router of route-router-3,
whose cluster pins it meets straight from its own, and taken through the
sign-off command's timing, electrical, drop and layout groups while its hold
ECO was changed, then through flat timing::

    make top-eco top-views LAYOUT_THREADS=4
    signoff run signoff/top.toml --only slack,electrical --out build/signoff/top.slack -j 4
    make signoff-flat REVISION=base

Clock tree
----------

The tree stage balances the partitions by their views' insertion delays:

======  ======================  ======================================
Corner  Top's registers (mean)  Partitions' registers (pin + view)
======  ======================  ======================================
SS      463.7 ps                443.0 to 446.6 ps
FF      291.7 ps                284.1 to 286.5 ps
======  ======================  ======================================

The top's registers are clocked from 454.9 to 473.7 ps at SS. Flat timing
reads the means within 10.3 ps of each other at SS and 3.9 ps at FF.

What failed and what was changed
--------------------------------

==  ===========================================  ===========================================
#   Sign-off or flat timing read                 Change to the top's hold ECO
==  ===========================================  ===========================================
1   hold -15.5 ps at SS, -5.3 ps at FF, link     ends reached from input ports padded under
    inputs into the link adapter's skid          20 ps, at SS too
    registers (38 ends); slew 0.37 ns at the
    loader's SE pins against 0.32
2   hold -5.6 ps at SS, -1.2 ps at FF, the       scan enable nets repaired for slew with
    same ends; slew passes                       ``scan_en`` free (779 cells, routed again
                                                 with 0 markers); input-port margins 40 ps
                                                 at SS and 25 ps at FF
3   sign-off passes (setup +77.0 ps, hold        -
    +4.2 ps); flat hold -1.1 ps at SS and
    -0.9 ps at FF on the same ends
4   flat hold -1.6 ps at SS                      margins 50 ps at SS and 40 ps at FF, and a
                                                 second buffer where an input end reads
                                                 under 20 ps
5   sign-off setup +78.0 ps, hold +10.0 ps;      -
    flat +30.0 ps and +9.1 ps in function mode
==  ===========================================  ===========================================

The budgets of the ports count from the register nearest the mean clock
arrival. The flow's session, with two corners loaded, picked a register
clocked at 428.5 ps at SS, sign-off one at 410.0 ps, and flat timing, whose
mean takes the partitions' registers too, one at 389.9 ps, while the skid
registers by the east mouth are clocked at about 460 ps. An input end that
the flow read at +10 ps thus read -42 ps flat before its buffer. The ECO now
pads 203 ends: 158 in the link adapter, 42 in the APB slave and three
output ports.

The global route ends 981 tracks over the adjusted capacity (top-grid-1);
detailed routing ends with no marker, and the hold ECO's incremental route
too. Fed at its edge pins alone, the top drops 3.47% on VDD and 3.75% on
VSS (``-D feed=edge``), against 1.92% and 1.99% at the bump array. The
whole sign-off run of this top is part of signoff-1.
