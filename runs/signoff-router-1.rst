signoff-router-1: the router signed off
=======================================

The router of route-router-2 (registered cluster inputs, M2 rails, pins two
tracks apart) was run through every group of the sign-off command, on the
testbench of commit 4bc0f19::

    make router-final router-views
    signoff run signoff/router.toml --record --out build/signoff/router -j 4

.. code-block:: text

    SIGNOFF PASS router: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first whole run of the same layout failed gatesim: in the gate-level runs
from random starts the testbench stopped at the bank's reset assertion on
the first clock edge, because the core reset synchronizer, which has no
asynchronous clear since the reset change, can release the core for an edge
or two from its power-up state. The testbench now switches the design's
assertions on six edges into the first reset (commit 4bc0f19), and the
specification says that the outputs are undefined until then.

==========================  ========================================
Figure                      Value
==========================  ========================================
Setup slack, 0.980 ns       +21.6 ps SS, +128.6 ps TT, +161.6 ps FF
Hold slack                  +22.8 ps SS, +15.9 ps TT, +8.4 ps FF
Clock at the registers      189 ps at SS (mean), skew 12.1 ps,
                            port skew 7.1 ps
Static drop                 0.28% on VDD, 0.23% on VSS (limit 1%)
DRC                         0 judged markers on 36 of the die's 126
                            windows (the command's sample); 17,970 in
                            the rules that stock blocks break too
Routing                     0 violations, 328,014 um of wire
Power, workload at TT       10.9 mW
Function                    bench, gate-level runs, coverage 100% of
                            lines and branches, mutants 29 of 30 (one
                            more proved equivalent) and 18 of 20
Cells                       31,484 placed (5,666 um2), 23,150 from
                            synthesis
==========================  ========================================

The worst setup path runs from ``link_in_data[0]`` into the link up queue's
rank registers, at the link input budget of 50%; the worst hold path is a
scan input into a cluster port register. The three surviving mutants (28,
98 and 104) change the order of round-robin grants; they are answered in
mutants-4.
