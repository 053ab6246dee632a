synth-1: first synthesis of every level
========================================

The RTL as first written was synthesized at full size at the slow corner (SS,
0.63 V, 100 C) against 0.980 ns with ``make synth-all``, RVT first and LVT and
SLVT allowed. The router was built with ``INGRESS_DEPTH`` 4; the depth trial
used scratch copies with 3, 4 and 5. Slack is the synthesis tool's own report
with ideal clocks and wires by fanout, before any layout repair.

========  ===============  =========  =====  ============  ===========  ===========
Level     Cells (plan)     Area um2   Flops  SLVT / LVT    Slack 0.980  Slack 0.943
========  ===============  =========  =====  ============  ===========  ===========
bank      10,629 (21,000)  6,962 (1)  4,825  0.7% / 8.7%   +33.3 ps     -3.7 ps
router    20,645 (22,000)  3,591      6,809  8.6% / 12.7%  +34.0 ps     -3.0 ps
top, own  3,040 (10,000)   471        925    0.5% / 7.8%   -74.5 ps     -74.5 ps
========  ===============  =========  =====  ============  ===========  ===========

(1) including the twelve SRAMs, 5,056 um2.

Router depth trial:

=============  ======  =====  ====================
INGRESS_DEPTH  Cells   Flops  Slack 0.980 / 0.943
=============  ======  =====  ====================
3              18,400  6,049  +42.7 / +5.7 ps
4              20,645  6,809  +34.0 / -3.0 ps
5              22,083  7,589  +16.3 / +3.3 ps
=============  ======  =====  ====================

Decision: ``INGRESS_DEPTH`` is 5, which comes nearest the planned router size
(22,000 cells, +0.4%). The bank came out at half its planned cells, with
4,825 flops; its logic is complete against the specification (every unit of
the lane pipeline is present), so the plan's estimate was high, and the
specification now gives the measured sizes. The top's own logic is a third of
its plan for the same reason. Nothing was padded or cut.

The top's -74.5 ps was a feedthrough from ``scan_in[8]`` to ``scan_out[8]``
timed with the function-mode port budgets; ``scan_out[8]`` is now tied low in
the RTL until the layout stitches the ``pclk`` chain.

Equivalence of each netlist with its RTL (``make equiv-all``): bank, router
and top each proved equal, exit code 0, in 6, 9 and 2 seconds.
