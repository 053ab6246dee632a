mutants-6: a check for the top's control mutant 90
==================================================

Control mutant 90 (``'!request_sync' stuck at 1`` in the clear of ``ack`` and
``busy`` in ``u_cdc_core``) was counted as hung in mutants-5 and survived in
the landing checks of checks-2, with no run of the bench failing. With it,
the core drops its acknowledge one edge after raising it and takes the same
command again while the APB request is still high, so an access completes
only once the pclk synchronizer happens to catch one of the short pulses.

The interface now bounds an access to a core register other than ``CMD``:
it ends at most six ``pclk`` cycles into its access phase (*Pyroxene-NRX
interface*, *Registers*), and the bench checks every such access. On the
clean RTL the access phase took 4 cycles in 3,347 accesses and 6 in 6, over
the twelve runs; with the mutant built in by hand (``rtl/`` copied to
``build/tb_m90/rtl``) it took 5 to 11, and every run failed::

    NRX_BUILD=build/tb_m90 tb/run.sh
    NRX_RTL=build/tb_m90/rtl NRX_BUILD=build/tb_m90m tb/run.sh
    signoff run signoff/top.toml --only mutants --out build/signoff/top.mutants6 -j 6

.. code-block:: text

    ERROR at cycle 473: apb access to 120 took 7 pclk cycles in its access phase, more than 6
    0 passed, 12 failed
    PASS  mutants      2 of 2 items passed, 361 s
            note: survivor 107 (control): rtl/nrx_loader.sv:114: bit 0 of a constant inverted in 'answers_q == 2'd1', in the logic of u_loader.select_q

=========================  ================  ================
Top                        Before            After
=========================  ================  ================
All modules                30 of 30          30 of 30
Control logic              18 of 20 (CI)     19 of 20
Mutant 90                  hung or survived  caught by latency
=========================  ================  ================

The clean bench passed at 0.98 ns and at 0.943 ns. Survivor 107 is the
loader's select clear that mutants-5 lists as 106 and argues equivalent.
This check came after the clean run of signoff-1, whose top counted the
mutants of the bench before it.
