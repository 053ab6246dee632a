mutants-5: checks for the last router and top survivors
=======================================================

Figures are on the frozen RTL; the testbench changes are in tb/nrx_tb.sv
and tb/nrx_tb_tests.svh. The survivors of mutants-4 (router 98, top 1, 27,
97, 103 and 106) were drawn again unchanged by a run of the mutants group at
each level on the old testbench (build/mut-router, and build/mut-top,
which was emptied before the second top run). Five of
them now have a check, each written from the specification's rule, seen to
fail with its survivor built in by hand (rtl/ copied to build/tb_mut5/, the
change applied as the report describes it) and to pass on the clean RTL.
The sixth is equivalent by the argument below, without a proof.

Checks added
------------

=================================  ==========  ===================================================
Check                              Survivor    What it shows
=================================  ==========  ===================================================
queue arbiter over idle cycles     router 98   For each cluster port, the port's last grants go
(``backpressure``)                             to lane 1 and then lane 3. Its next two words, for
                                               lanes 1 and 6, reach their lane arbiters in the
                                               same cycle, one cycle after lane 1 served another
                                               cluster, so the queue was idle. Round robin from
                                               lane 3 serves lane 6 first. Mutant (queue 2's
                                               pointer moving when idle): ``cluster 2: the word
                                               for lane 6 left at edge 74038 and that for lane 1
                                               at 74037``
stalled lane credits               top 1       For each lane and class, the reader's credits are
(``backpressure``)                             withheld and one port sends a word every third
                                               cycle, so that the lane's last forward credit is
                                               taken after an idle cycle. Every lane must take
                                               as many words. Clean: 25 up and 26 down on every
                                               lane. Mutant: ``a stalled lane 6 took 24 words
                                               of class up and lane 0 took 25``
descriptor SRAM addresses          top 27      On all sixteen descriptor SRAMs, one word at
(``loader``)                                   address 0xA0 and another at each of its eight
                                               neighbours one bit away, then an undriven keeper
                                               contribution to each group, which resolves to its
                                               last value. Mutant: ``port 0 group a00: got
                                               40000003ca569a00, expected 40000003c5a96a00``
descriptors after the sweep        top 97      After the core reset, every descriptor of the
(``core_reset``)                               set loaded before it reads 0. With slot 0 of a
                                               write buffer taken as valid in the drain, the
                                               slot's last word is written again after the
                                               sweep: ``READ_DESC of group 2d0 read
                                               000000df7bf70898 ... (now 0000000000000000)``
return classes in turn             top 103     For each lane, root completions for one cluster
(``backpressure``)                             and non-root partials in the ratio 3 to 2 back up
                                               behind both readers' withheld credits, then both
                                               are released. From the output edges (the link one
                                               edge later than a cluster) the lane's sends are
                                               ``down down up down up`` over and over. Mutant:
                                               ``down down down up up``, and the check fails on
                                               two partials in consecutive cycles
=================================  ==========  ===================================================

The hand-built mutants for 27, 97 and 103 change every instance of their
module; those for router 98 and top 1 change only the reported instance, and
the other ports and lanes pass.

Top 106 is equivalent
---------------------

Top 106 (``answers_q == 2'd1`` read as ``answers_q == 2'd0`` in the clear of
the loader's ``select_q``) leaves the selected bank set after the last answer
of a command. Between commands ``start_q``, ``sent_q`` and ``advance`` are 0,
so ``cfg_valid`` stays 0 and no bank answers. The stale select then only
enables the held read data of that bank, which is used again only at the
bank's next answer, after the next command has loaded ``select_q`` anew. No
output can differ. The command's own proof did not finish within its time
(its log is empty), and no equivalence run was made: the check in tools/
matches registers, and ``select_q`` differs in value between commands.

Commands
--------

Bench on the clean RTL, ``NRX_BUILD=build/tb_clean tb/run.sh``: 12 passed.
Seconds a run: workload 2.2, latency 1.0, random 1.4, random_lanes 1.6,
nonroot 1.9, keeper 2.4, loader 3.2 (2.1 before), errors 1.9,
backpressure 6.5 (6.0), core_reset 3.1, apb_reset 1.5, cases 4.2; total
30.9.

The bench groups and the four-state check, on the clean RTL::

    signoff run signoff/top.toml --only lock,design,bench --out build/bench-top -j 4
    signoff run signoff/bank.toml --only lock,design,bench --out build/bench-bank -j 4
    make fourstate-check

.. code-block:: text

    PASS  bench        16 of 16 items passed, 118 s
    SIGNOFF PARTIAL top (not signed off): 3 passed; ...
    SIGNOFF PARTIAL bank (not signed off): 3 passed; ...
    checked 942 clk and 92 pclk cycles, 0 unknown control outputs
    XCHECK PASS

The router's bench group was not run on its own; its clean runs pass inside
build/mut-router5, which needs every run to pass with no mutant on.

Hand-built mutants, each with ``NRX_RTL=build/tb_mut5/rtl_N
NRX_BUILD=build/tb_mut5/b_N tb/run.sh RUN``:

==========  ============  =====================================
Mutant      Run           Result
==========  ============  =====================================
router 98   backpressure  FAIL (cluster 2 only)
top 1       backpressure  FAIL (lane 6, class up)
top 27      loader        FAIL (16 errors)
top 97      core_reset    FAIL (8 descriptors after the sweep)
top 103     backpressure  FAIL (every lane)
==========  ============  =====================================

Mutant figures
--------------

Each level was run with the mutants group alone, on the old testbench and
then on the new one::

    signoff run signoff/router.toml --only mutants --out build/mut-router -j 4
    signoff run signoff/top.toml --only mutants --out build/mut-top -j 4
    signoff run signoff/router.toml --only mutants --out build/mut-router5 -j 4
    signoff run signoff/top.toml --only mutants --out build/mut-top5 -j 4

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 296 s
    SIGNOFF PARTIAL router (not signed off): 1 passed; ...
    PASS  mutants      2 of 2 items passed, 514 s
            note: survivor 106 (control): rtl/nrx_loader.sv:114: bit 0 of a constant inverted in 'answers_q == 2'd1', in the logic of u_loader.select_q
    SIGNOFF PARTIAL top (not signed off): 1 passed; ...

=======  ===================  ===================  ===============  =================
Level    Before               After                Survivors after  Seconds
=======  ===================  ===================  ===============  =================
router   30 of 30, 19 of 20   30 of 30, 20 of 20   none             261, then 296
top      28 of 30, 17 of 20   30 of 30, 19 of 20   106              579, then 514
=======  ===================  ===================  ===============  =================

Router 98 is caught by ``backpressure``, top 1 and 103 by ``backpressure``,
top 27 by ``loader`` and top 97 by ``core_reset``. The router's run also
proved one mutant of the whole draw equivalent, as before.

Sixteen and seventeen of twenty
-------------------------------

signoff-top-1 counted 16 of 20 control mutants caught, and the run of the
mutants group alone in mutants-4 17 of 20. Neither run's folder is kept.
The RTL, the testbench, design.json and every part of signoff/top.toml that
the mutants group reads are the same in both commits (ed556a4 and
af09407 differ in signoff/top.toml only by the ``[power]`` feed points).
The run of the old testbench here drew the same mutants as mutants-4
(0 to 29 and 90 to 109, no replacement) with the same five survivors, so
the draw and the verdicts repeat on the same inputs at ``-j 3`` and
``-j 4``.

The draw does not follow the testbench either: the run on the new
testbench drew the same fifty mutants again.

What can move between two runs on the same inputs is timed. Each bench run
of a mutant gets a CPU limit of about 10 s plus five times that run's time
on the clean RTL, measured within the same sign-off run, and a run past it
is counted as hung. Four draws are caught only that way (3, 5, 21 and the
control mutant 90, each with an empty log of ``latency``). The limits moved
by 1 to 2 s between the two runs here (``cases`` 27 s, then 26 s,
``errors`` 17 s, then 16 s), and control mutant 98 was caught by a failing
``loader`` run in the first and counted as hung in ``keeper`` in the
second, although the second also had the longer ``loader`` run of the new
testbench. The proofs of the survivors stop after about 30 s each. The whole
run measured its clean runs at ``-j 6`` beside the layout, IR and DRC
checks, so its limits and its proofs ran under other times than a run of
the mutants group alone.

The landing checks on a clean clone (checks-2) then ran the top's mutants
group at ``-j 4`` beside the clean sign-off run and caught 18 of 20 control
mutants: control mutant 90 (``'!request_sync' stuck at 1`` in the
``busy`` logic of ``u_cdc_core``) survived there, with no run of the bench
failing, where the runs of this record counted it as hung. Its verdict
follows the load on the machine, which sets how far the mutated bench gets
within its CPU limit. That is the cause of the difference: a control
mutant that no check of the bench catches, counted as hung or not by the
time it was given. Mutant 90 needs a check of the access's length; it
followed in mutants-6.

Open items
----------

- The bench now takes 30.9 s under tb/run.sh, against the 35 s that
  design.json gives.
- Coverage and the gate-level runs were not run again on the new
  testbench.
- Top 106 stays a survivor, with the argument above and no proof.
- Top control mutant 90 is caught only when its bench runs past the CPU
  limit; no check caught it here (checks-2). A check followed in mutants-6.
