fourstate-1: the testbench in the four-state simulator
======================================================

The twelve runs passed in the two-state simulator that sign-off uses, and all
twelve failed in the four-state simulator with "APB_STATUS still shows the
core in reset" after the sweep.

Cause: the testbench declared ``rst_n`` and ``presetn`` low, which gives no
falling edge, and released ``presetn`` before the first ``pclk`` edge. The APB
reset synchronizer, cleared only by the falling edge, stayed unknown, so the
APB side was never reset. Its request register stayed unknown, and the core
side, which leaves its reset state only once it has seen the request low,
stayed in reset. The two-state simulator starts every variable at zero, which
hid the fault. In hardware the asynchronous clear acts on the level, so the
design was right.

Fix: the testbench starts both resets high and lowers them at 0.1 ns. The
APB side also clears its request in its idle state, so that an unknown
request cannot hold the core side in reset.

=====================================  ==================  =================
Configuration                          Four-state, seed 1  Random start, 10
=====================================  ==================  =================
before                                 0 of 12 pass        errors 5 of 10
RTL change only                        12 of 12            errors 5 of 10
testbench change only                  12 of 12            errors 10 of 10
both                                   12 of 12            errors 10 of 10
=====================================  ==================  =================

With both changes, a monitor bound into the top for this run (not kept in
the repository) sampled every control output of the top and of the
partitions, and the crossing's request, acknowledge, busy and reset state,
once both resets had been released: none was unknown in any of the twelve
runs. The project's own four-state check script is not written yet.
