signoff-bank-3: the bank signed off
===================================

The bank of commit 4bc0f19 (floorplan 130.46 x 106.92 um with its pins on M4,
the grid of signoff-bank-2, the testbench of bench-2) was run through every
group of the sign-off command::

    make bank-final bank-views
    signoff run signoff/bank.toml --record --out build/signoff/bank -j 4

.. code-block:: text

    SIGNOFF PASS bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first whole run of the same layout (on the testbench before commit
4bc0f19) passed every check but record, which failed because
``runs/signoff.csv`` had no row for the bank yet; this run wrote the rows,
which are committed with it.

==========================  ========================================
Figure                      Value
==========================  ========================================
Setup slack, 0.980 ns       +23.4 ps SS, +105.9 ps TT, +148.0 ps FF
Hold slack                  +31.7 ps SS, +17.4 ps TT, +7.4 ps FF
Clock at the registers      188 ps at SS (mean), skew 27.3 ps,
                            port skew 14.4 ps (bound 49 ps)
Static drop                 0.37% on VDD, 0.38% on VSS (limit 1%)
DRC                         0 judged markers on 36 of the die's 154
                            windows (the command's sample); 19,634 in
                            the rules that stock blocks break too
Routing                     0 violations, 0 opens, 161,097 um of wire
Power, workload at TT       84.3 mW (78.5 mW of it the SRAMs', on
                            their typical views and the specification's
                            figures)
Function                    bench, gate-level runs from three random
                            starts and all ones, coverage 100% of lines
                            and branches, mutants 30 of 30 and 20 of 20
Cells                       14,050 placed (2,692 um2), 10,760 from
                            synthesis
==========================  ========================================

Slack at the bank's own port budgets (specification, *Clocks and modes*).
The worst setup path runs from ``fwd0_data[45]`` into the lane's up input
buffer, and the worst hold path at FF is a scan path into a down buffer's
read pointer. Timing through the SRAMs rests on their typical-only views.
