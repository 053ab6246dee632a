mutants-1: first mutant runs at every level
===========================================

``make mutants`` ran ``signoff run --only mutants`` at the bank, the router
and the top, with the twelve runs of the testbench as they stood after
bench-1. Every level passed the bars (26 of 30 drawn over all modules, 14 of
20 in control logic), with these survivors:

======  ======  ============  =========================================================
Level   Time    Survivors     Where
======  ======  ============  =========================================================
bank    240 s   1 of 30,      the descriptor write buffer: a push into slot 1 when
                1 of 20       nothing is pushed; a drain compare of lane 1 stuck
router  360 s   4 of 30,      ``port_enable`` stuck at 1; a down-class credit of lane 1
                4 of 20       inverted; the ingress queue's free-entry and ready terms
                              of ports 4, 5 and 7; queue 2's arbiter pointer frozen
top     589 s   3 of 30,      a forward credit of lane 6; the descriptor stage's
                6 of 20       down-word ready; one descriptor SRAM address bit; the
                              link adapter's class pointer; lane 7's arbiter pointer;
                              a write buffer drain term; drop counter saturation; the
                              return class preference; the loader's answer count
======  ======  ============  =========================================================

The top passed its control bar with no margin (14 of 20). Each survivor
names a behaviour that no run checks closely enough: the exact depth at
which ready falls, ready during the first sweep, round-robin fairness,
write-buffer drains on lane 1 and on both descriptor SRAMs, and saturation
of the drop counters. Better tests for them are the next work on the
testbench; the design is not changed to remove a survivor.

mutants-2: after the tests for the bank and router survivors
------------------------------------------------------------

Each bank and router survivor got a check in an existing run (commit
b5c3f4a), each seen to fail with its mutant built in. The same draws then
gave:

======  ======  ==================  ==========================================
Level   Time    Caught              Survivors
======  ======  ==================  ==========================================
bank    436 s   30 of 30, 20 of 20  none
router  419 s   30 of 30, 19 of 20  lane arbiter pointer reset on idle cycles
                                    (one cycle of grant order)
top     721 s   27 of 30, 13 of 20  ten, as above plus the crossing's busy
                                    clear; the control bar is missed by one
======  ======  ==================  ==========================================

The top's draw moved with the new tests, and it now misses its control bar
by one mutant, which stands in the open items until its survivors have
their tests.

mutants-3: after the tests for the top's survivors
--------------------------------------------------

Checks were added for four of the top's survivors, each seen to fail with its
mutant: drop counter saturation on all eight lanes at once (``errors``),
round-robin order of the eight clusters at every lane, a non-root completion
going up while a lane's down path is blocked, on every lane, and up words on
the link taken again while final words stream (``backpressure``). The twelve
runs take 30.7 s. The top's draw then gave 28 of 30 and 16 of 20 caught
(665 s), which passes both bars.

Six survivors remain, and each is written down with its reason:

- a write buffer slot of one lane held valid in the drain term: it shows only
  as a stale last value reaching one SRAM after a newer one, which needs
  sparse keeper drives on that lane and a read-back; not yet written;
- the crossing's busy flag cleared early: the core latches the same command a
  second time while the acknowledge is high and finishes it long before the
  APB side can start another; no outcome at the ports differs without
  assuming exact crossing cycles, so no check was added;
- the loader's bank select not cleared after the last answer: every command
  rewrites it and no bank answers without a request, so no output differs
  that the testbench can see;
- the return class alternation of one lane inverted: both classes still run
  at full rate, only their order moves by a cycle or two;
- a forward credit of one lane at a count of one: one grant cycle later after
  a blocked lane frees; not attempted;
- one address bit of one descriptor SRAM stuck: needs a walking-ones load and
  read-back of each SRAM, beyond the run-time budget; not attempted.
