place-1: first placement of every level
=======================================

Each level was floorplanned and placed from the netlists of synth-1 with
``make bank-place``, ``make router-place`` and ``make top-place``: scan flops
swapped in after the floorplan, timing-driven global placement with the
level's constraints (5% derates, 10% on the SRAMs, 25 ps setup uncertainty),
repair of slew and capacitance, timed incremental placement, chain stitching
and legalization. Setup is reported at SS with estimated wires. A global route
was tried once outside the flow to look at overflow.

======  =====  ===============  ===============  ===========  ========  ==========
Level   Clock  WNS after GPL    WNS legalized    TNS          Overflow  Utilization
======  =====  ===============  ===============  ===========  ========  ==========
bank    0.980  +91.9 ps         -5.9 ps          -5.9 ps      0         55.9%
bank    0.943  +101.6 ps        +14.2 ps         0            0         55.9%
router  0.980  -36.1 ps         -13.4 ps         -152.9 ps    0         53.8%
router  0.943  -42.6 ps         -26.6 ps         -1,259 ps    0         53.8%
top     0.980  -213.2 ps        -432.0 ps        -1,514 ps    0         -
======  =====  ===============  ===============  ===========  ========  ==========

The bank and the router are within the trial's bound of -49 ps at 0.980 ns.
The bank's worst path is its ``cfg_rdata`` output register, whose output now
also feeds a scan chain. The router's worst paths run from cluster and link
input pins through the ingress queue's lane decode into its rank registers,
about ten gates before the first register. The interface description now
says so, since those ports have 45% of the period inside the router.

Before the pins were moved, the top's global route had 4,712 overflowing
edges at the router's west and east edges. All cluster pins were moved to the
router's north and south edges and the bank lane pins lined up with the
router's, which cleared the overflow.

The top missed by 432 ps. The worst paths ran from the register file's group
register through the bank select and a mux of the four banks' ``cfg_rvalid``
into the loader's result clock gate, across the die, followed by the loader's
answer and result registers and an 8-stage adder chain in the step counter.
Fix (place-2): register each bank's configuration answer and drive on its own,
a registered one-hot bank select, registered write decodes, and counters that
add in short registered parts.
