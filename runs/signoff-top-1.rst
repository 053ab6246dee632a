signoff-top-1: the top through every sign-off check
===================================================

The top after its hold ECO (top-route-1), on the views of the signed-off
bank and router, was run through every group of the sign-off command, with
the testbench of mutants-4::

    make top-eco top-views
    signoff run signoff/top.toml --record --out build/signoff/top -j 6

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1160 s
            fail drop/VDD: 7.8771 % (at most 2), 55.1 mV at u_router (169.56, 110.517)
            fail drop/VSS: 8.426 % (at most 2), 59 mV at u_bank3 (273.888, 55.107)
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the static drop passes, levels among them: the bank's and
the router's reports on the same GDS and RTL say PASS. Two earlier whole
runs stopped on faults that were then fixed: the ECO's output buffers broke
the ports' 80 ps slew limit and ``presetn`` met the reset synchronizer with
no port buffer (electrical), and a testbench check then being written failed
the bench; ``[[inserted]]`` took the router's scan inputs only as held pins.

==========================  ========================================
Figure                      Value
==========================  ========================================
Setup slack, 0.980 ns       +53.7 ps SS, +182.8 ps TT, +250.8 ps FF
Hold slack                  +26.6 ps SS, +21.0 ps TT, +10.6 ps FF
Clock at the registers      459 ps at SS (mean), skew 77.7 ps,
                            port skew 54.1 ps
Static drop                 7.88% on VDD, 8.43% on VSS (limit 2%),
                            fed at the die's edge pins
DRC                         0 judged markers on 157 of the die's 782
                            windows (the command's sample); 97,547 in
                            the rules that stock blocks break too
Routing                     0 violations, 227,642 um of wire
Power, workload at TT       350.1 mW, 348.2 mW of it in the partitions
Function                    bench, gate-level runs, coverage 99.1% of
                            lines and 99.0% of branches, mutants 28 of
                            30 and 16 of 20, goals 8 contributions a
                            cycle and a latency of 15
Cells                       9,550 of its own placed (1,363 um2), 4,586
                            from synthesis; 70,690 over all levels from
                            synthesis
==========================  ========================================

The partitions are timed by their Liberty views here; the flat timing of
the three levels together is flat-1. The worst setup path runs from
``link_in_valid`` into a clock gate's enable in the link adapter.

Static drop
-----------

The top's supply pins lie on M8 at its east and west edges, and the command
feeds the nets there. A chip feeds the block from its bump array instead, so
``signoff/top.toml`` now gives the supplies feed points on every other M9
strap every 43.2 um (``scripts/bump_sources.py``). A run of the ir check
alone then gave 6.43% on VDD and 4.77% on VSS, worst at the east banks::

    signoff run signoff/top.toml --only ir --out build/signoff/top.ir -j 2

Either way the drop is over the top's share. The four banks draw 336 mW
(78.5 mW each in their SRAMs, at the specification's figures) through the
top's M7 straps (0.544 um every 10.8 um) and its M8 and M9 straps (1.6 um
every 21.6 um), whose segments between crossings are 5 to 16 ohm. Wider and
denser straps on M7 to M9 are the fix; they change the top's floorplan and
every later stage, and were not run. The item stands in ``signoff/pending``
as ``top:ir``.

The mutant figure of this run (16 of 20 in control logic) is one lower than
the run of the mutants group alone in mutants-4 (17 of 20); the difference
was not examined, and both pass the bar of 70%.
