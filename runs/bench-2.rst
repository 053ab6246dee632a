bench-2: testbench for the synchronized core reset, the receiver rule and an early child chip
=============================================================================================

Figures are from the runs listed below, on the RTL of commit 258988b.

The testbench now checks the reset as the specification gives it after the
change to a synchronized reset: ready and ``out_valid`` fall at a ``clk``
edge within three edges of ``rst_n`` falling, words transferred in those
edges are discarded, and the port models reset their receive side with the
core reset and return no credit for what they lose. Three directed checks
cover the second-review cases on step counting, the reset gate and the
receivers.

The sign-off bench allows twelve runs at most (the sign-off check
``bench/runs``), and design.json already had twelve. The new checks were
therefore added to existing runs, and each can also be run alone by name
with ``tb/run.sh`` (``reset_phase``, ``receiver_reset``, ``early_child``).
design.json and designs/bank.json and designs/router.json keep the same
twelve entries.

Checks added
------------

=========================  ==================  ==============================================
Check                      Run                 What it shows
=========================  ==================  ==============================================
reset gate timing          every run           ready, ``out_valid`` and ``step_done`` are
                           (monitor)           sampled low from the fourth edge after
                                               ``rst_n`` falls; a transfer seen at the first
                                               three edges is discarded, never expected out
output phase               every run           every ``clusterN_in_ready``, ``link_in_ready``,
                           (monitor)           ``clusterN_out_valid``, ``link_out_valid`` and
                                               ``step_done`` changes only in the time step of
                                               a rising ``clk`` edge
core reset, mid-traffic    ``core_reset``      as before (50 ps before an edge with valid and
                                               ready high, APB during reset, load during the
                                               sweep, access in the first cycle after it), now
                                               with the new gate timing; out_valid must stay
                                               low through the sweep
reset phases (case 3)      ``core_reset``,     five more mid-traffic resets with ``rst_n``
                           ``reset_phase``     falling 50 ps and 10 ps before an edge, 20 ps
                                               and 300 ps after one, and 250 ps before one,
                                               each at a moment with words going both ways
full receivers (case 4)    ``core_reset``,     every receiver holds its reset credit count of
                           ``receiver_reset``  unread words (6 a cluster, 8 a link class) when
                                               ``rst_n`` alone is pulsed; after the reset the
                                               exchange sends exactly that count again with
                                               the readers stopped, and the receiver occupancy
                                               never exceeds its capacity
final words behind         ``nonroot``         on every lane at once, final words for non-root
completions (mutant 105)                       groups arrive while the lane completes a root
                                               group every cycle it can; each final word must
                                               be multicast exactly once
early child (case 2)       ``errors``,         link model as child C drives group g alone
                           ``early_child``     (expected 1), group h has cluster 3 and a slow
                                               child D (300 cycles late); C waits for this
                                               chip's ``step_done``; six steps, each
                                               ``step_done`` must find g and h resolved for
                                               the step in progress
=========================  ==================  ==============================================

The receiver models now keep an occupancy count per channel (words received
and not yet read) and fail on ``receiver overrun`` when it passes 6 for a
cluster or 8 for a link class.

Bad inputs, ``make tb-faults``
------------------------------

mk/tb_faults.mk builds the bench into
build/tb_faults, runs the three good variants, and then passes only if each
bad variant fails with the message of the check meant to catch it:

======================================  =====================================  ==========================
Bad input                               Run                                    Caught by
======================================  =====================================  ==========================
receivers keep their words through the  +test=receiver_reset                   receiver overrun:
reset and credit them when read         +receivers_keep=1                      channel 0 holds 7 unread
                                                                               words, its buffer has 6
child C sends steps 0 to 4 of g as      +test=early_child +child_early=1       false step_done: tag 0
soon as it gets each final word                                                pulsed in step 0 at cycle
                                                                               987, group 412 resolved
                                                                               2 times and group 415 0
                                                                               times
ready and out_valid gated by the        reset_phase on rtl/ with               control output changed
asynchronously asserted reset           tests/cases/reset_gate_async.patch     at ... 0.930 ns after the
                                                                               last rising clk edge
======================================  =====================================  ==========================

The patch restores the old reset synchronizer (asynchronous assertion), the
old link adapter and the router's ready and valid gates on ``rst_n``, taken
from commit 205bb5c.

Old RTL against new RTL (case 3)
--------------------------------

The RTL of commit 205bb5c (before the synchronized reset; all of rtl/ from
that commit, in build/tb_cases/old_rtl) was built with
``NRX_RTL=build/tb_cases/old_rtl NRX_BUILD=build/tb_cases/old_bench tb/run.sh
core_reset reset_phase receiver_reset early_child``.

===============  ==============================  ====================
Run              RTL 205bb5c (async gate)        RTL 258988b (now)
===============  ==============================  ====================
core_reset       FAIL, 7 errors, one per reset   PASS
reset_phase      FAIL, 5 errors                  PASS
receiver_reset   FAIL, 1 error                   PASS
early_child      PASS                            PASS
===============  ==============================  ====================

Every failure on the old RTL is the phase check, for example::

    ERROR at cycle 2513: control output changed at 2463.180 ns, 0.930 ns after the last rising clk edge
    ERROR at cycle 7411: control output changed at 7262.310 ns, 0.020 ns after the last rising clk edge

On the old RTL every ready fell right at ``rst_n`` (sampled low from the
first edge). On the new RTL the cluster ready outputs fall at the third
edge and the link's at the second, and the resets discarded 1 to 9 words
transferred in between (run log lines ``every ready low after edge 3``,
``9 words discarded``).

Bench figures
-------------

``tb/run.sh`` (Verilator, seed 1), every run passes; wall seconds a run:

=============  ======  ======  ==========================================
Run            before  after   Figures
=============  ======  ======  ==========================================
workload       2.3     2.2     8.000 contributions a cycle
latency        1.0     1.1     15 edges
random         1.4     1.4
random_lanes   1.4     1.7     5.478 a cycle
nonroot        1.4     2.0     (adds final words behind completions)
keeper         2.1     2.9     0.515, 0.601, 0.600, 0.600
loader         2.0     2.0
errors         1.9     2.2     (adds the early child, six steps)
backpressure   4.1     4.4
core_reset     FAIL    3.2     (six mid-traffic resets and the receivers)
apb_reset      1.9     1.6
cases          4.7     5.5
total          25.5    30.2
=============  ======  ======  ==========================================

"before" is the bench as it stood on RTL 258988b, where core_reset failed
with 14 errors on the old rule (ready falling as ``rst_n`` asserts). The
bench's ``seconds`` in design.json and ``designs/*.json`` was then 30 (35 since mutants-4).

Sign-off
--------

========================  ======================================  =========================================
Command                   Result                                  Figures
========================  ======================================  =========================================
top lock,design,bench     PASS (bench5, 120 s)                    rtl_simulation_s 17.5 (was 15.7)
bank lock,design,bench    PASS (bench5, 125 s)
router lock,design,bench  PASS (bench5, 125 s)
top coverage              PASS (cov5, 139 s)                      lines 99.1% (795/802), branches 99.0%
                                                                  (300/303); not reached: the APB slave's
                                                                  wait and error paths (nrx_apb_slave.sv
                                                                  lines 131 to 149)
bank coverage             PASS (cov5, 130 s)                      100% (277/277), 100% (124/124)
router coverage           PASS (cov5, 154 s)                      100% (192/192), 100% (55/55)
top mutants               PASS (mut5, 723 s)                      28 of 30, 15 of 20 (bars 85%, 70%)
bank mutants              PASS (mut5, 273 s)                      30 of 30, 20 of 20
router mutants            PASS (mut5, 392 s)                      28 of 30, 18 of 20
========================  ======================================  =========================================

Router survivors (mut5), none with a new test: the masked-request term of
lane 4's arbiter (28) and queue 2's arbiter pointer stuck advancing (98),
both of which change only the round-robin order by a grant; one rank bit
written into the link down queue (30); cluster 5's return arbiter pointer
inverted (104). The router's draw is not the one of mutants-3, because
the router's RTL changed (30 of 30 and 19 of 20 there). The bank and router
mutant runs used the final bench.

No coverage exclusion is used at any level. The bench, coverage and top
mutant runs above were made before the check ``final words behind
completions`` was added to ``nonroot``; the bench was run again afterwards
with tb/run.sh (all twelve pass, 30.2 s).

Top survivors (mut5) and what was done:

- 105, new in this draw: the descriptor stage of bank 0 lane 0 admits a final
  word in the same cycle as an op from the merge stage (``'!admit_stage'
  stuck at 1``), so the final word is popped and lost. No run made a final
  word wait while that lane completed groups. Killed by the new check in
  ``nonroot``: with the mutant built into the sign-off's mutated bench
  (``+signoff_mutant=105``) the run fails with ``final words behind
  completions: no progress for 4000 cycles (... 4 expected outputs ...)``,
  and it passes with no mutant. The top's draw was not run again.
- 1: a forward credit of lane 6 at a count of one (``one_q``): a grant one
  cycle late after a blocked lane frees. Not attempted; it needs the exact
  grant cycle, which the specification does not give.
- 27: address bit 6 of one descriptor SRAM (bank 1 lane 0, SRAM 1) stuck
  at 1. It shows only when two loaded groups alias on that bit; a load and
  read-back of aliasing pairs on all sixteen descriptor SRAMs costs about
  150 loads (some 5 s of simulation). Not attempted.
- 90: the crossing's busy flag cleared early. No port outcome differs
  without assuming exact crossing cycles; no check.
- 98: a write buffer slot of bank 3 lane 0 held valid in the drain term. The
  stale drain rewrites the slot's last word; a later write to that SRAM in
  the other slot then never drains, but every read takes it from the buffer,
  so only the lane's rate can fall, and only on that lane with several
  keeper groups on one SRAM. Not attempted (the keeper rate runs cover
  lanes 0 and 1).
- 104: the return class alternation of bank 3 lane 1 inverted; order moves
  by a cycle or two. No check.
- 107: the loader's bank select not cleared after the last answer; no
  output differs that the bench can see. No check.
