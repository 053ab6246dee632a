checks-1: scan shift and four-state checks
==========================================

``make scan-shift fourstate-check check-faults-own`` on the placed netlists
of place-3 and the current RTL, 19 s in all.

===========  ==================================================  ======
Check        Figure                                              Result
===========  ==================================================  ======
bank shift   chains 0 to 2 of 1,207 flops (inverting), chain 3   pass
             of 1,204 (not inverting), 4,825 flops
router       chains 0 to 6 of 1,021, chain 7 of 1,018, 8,165     pass
shift        flops
chip shift   chains 0 to 6 of 3,635 or 3,638 flops (top segment  pass
             of 203, a router chain and two bank chains), chain
             7 of 3,628, the pclk chain of 75
four-state   no control output unknown in 942 clk and 92 pclk    pass
             cycles after both resets
===========  ==================================================  ======

Each check fails on its bad input: a bank chain tied low after 603 of its
1,207 flops (the trace stops there, the shift sees its first known output
at edge 604), and the step counter's pending register left without reset
(``step_done`` and ``step_tag`` unknown from 52.9 ns).

Not checked: that no chain mixes ``clk`` and ``pclk`` flops (the harness
shifts both from one clock), capture mode, and shift timing, since the
simulation has no delays.
