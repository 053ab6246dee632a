mutants-7: a proof for the top's survivor 107
=============================================

Survivor 107 of the top's control mutants reads the
loader's select clear ``answers_q == 2'd1`` as ``answers_q == 2'd0``, so
the bank of the last command stays selected after ``done``. The draw
numbers it 106 or 107 (106 in mutants-5 and in the landing checks of
commit f74a03f, 107 in mutants-6); it is the same mutation. mutants-5
argued that no output can differ but had no proof. It is now proved at the
loader, under two rules of its surroundings, and the proof is a landing
check. The mutation is kept as ``tests/cases/loader_select_clear_at_zero.patch``.

The equivalence check first
---------------------------

The patched loader, synthesized on its own, was checked against the frozen
loader with ``tools/equiv.sh``. It failed with exit code 1 in 1 s at
``cfg_valid[2]``, and again with exit code 1 when both sides start from
reset. With its inputs free the loader does differ, and the check cannot be
told how the banks answer. On the whole top, with the partitions read in
(72,459 cells), the check ended undecided, exit code 2 after 1,034 s of its
1,200 s, with no relation found between the registers. The commands and log
lines are in the tools description (*Tools*, *Surviving mutant of the
loader*).

Why the loader alone differs
----------------------------

The open prover found a difference as soon as either rule below was left
out. Without the first, a bank answers a read that it never took: the
frozen loader ends the command and clears its select, while the mutant,
whose read was never taken, keeps offering it to bank 1 after ``done``.
Without the second, commands start one after another without waiting, an
answer to an earlier one ends the last before its read is taken, and again
the mutant keeps offering that read after ``done``. Both counterexamples
came in 5 s.

======================================  ==========================================================
Rule                                    Where it comes from
======================================  ==========================================================
A bank answers only operations that     *Pyroxene-NRX interface*, *Bank partition ports*: each
it has taken, except in the two cycles  operation is answered by exactly one ``cfg_rvalid``
after a core reset ends                 pulse. The two cycles are the bank's own reset stage,
                                        during which an operation taken before the reset can
                                        still be answered. Not proved.
A command starts only after the last    The register crossing and the core registers, proved
one is done, and not in the three       by the ``order`` task on ``nrx_cdc_core``,
cycles after a core reset               ``nrx_regs`` and ``nrx_loader`` with the APB side and
                                        the banks free.
======================================  ==========================================================

The proof
---------

``tests/mutants/loader_miter.sv`` holds the frozen loader and the patched
one (renamed) on the same inputs, with ``scan_en`` at 0, and compares
``done``, ``result``, ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` in every half clock period. Each prover step is half a
period, so the clock gates work as latches with an AND, as built. Every
register starts at 0 in both copies, the reset is applied at the first edge
and may come again at any later one, and every other input is free apart
from the two rules. A cover task shows that a read and a second command
complete under the rules. ``make mutant-proof-top`` runs the cover, the
order proof and the proof (``mk/mutants.mk``), and fails unless the prover
ends each with a pass within its 1,200 s limit.

The bad input is the clear read as ``answers_q == 2'd2``
(``tests/cases/loader_select_clear_at_two.patch``).
``make mutant-proof-top-fault`` passes only when the same proof fails on it
with a counterexample. In the last run the trace is a ``LOAD`` to bank 1:
the mutant drops its select at the answer to the descriptor write, ignores
the answer to the partial write and never raises ``done`` (step 23,
``done`` 1 against 0). An earlier run found another trace, in which the
partial write not yet taken is offered only by the frozen loader. Both
targets are in ``landing-flow``.

Commands
--------

::

    make mutant-proof-top
    make -j2 --output-sync=target mutant-proof-top mutant-proof-top-fault

.. code-block:: text

    PASS cover in 5 s: engine_0 (smtbmc yices) returned pass
    PASS order in 1 s: engine_0 (abc pdr) returned PASS
    PASS prove in 255 s: engine_0 (abc pdr) returned PASS
    mutant proof: tests/cases/loader_select_clear_at_zero.patch changes no output of the loader
    failed assertion nrx_loader_miter._witness_.check_assert_loader_miter_sv_134_474 at loader_miter.sv:134.5-134.40 step 23
    mutant proof fails as it should with tests/cases/loader_select_clear_at_two.patch

Both exited with 0. The first took 262 s alone. Side by side with the
fault run, on a machine with a load of 17 from a sign-off run, the proof
took 424 s and the fault run 22 s, 431 s in all.

====================  ======================  ==============================
Survivor 107          Before                  After
====================  ======================  ==============================
Equivalence check     not run                 exit 1 on the loader, exit 2
                                              (undecided) on the top
Open prover           not run                 proved at the loader under the
                                              two rules, 175 to 424 s
Bad input             none                    clear at two fails in 22 s
====================  ======================  ==============================

Unchecked
---------

- The banks' answer rule is assumed, not proved. A proof on ``nrx_bank``
  with its SRAM read data free stopped at the prover's 600 s limit
  (TIMEOUT), deep in the 256-cycle sweep, and was not kept.
- Registers that no reset sets start at 0 in both copies, as in the
  sign-off command's own proofs of mutants, not at any equal value.
- The sign-off command still draws 107 and counts it as a survivor, since
  it cannot take this proof. The top stays at 30 of 30 and 19 of 20, and
  107 stays a listed survivor: no test that keeps the banks' answer rule can
  catch it, since no output of the loader differs under that rule.
