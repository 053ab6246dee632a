crossing-1: APB access bounds at every clock ratio that the crossing allows
===========================================================================

Figures are from ``make crossing-check`` and ``make crossing-fault`` on
commit 759fe18 (RTL of the freeze, e6e1c70), and from the testbench
runs named below.

Cause
-----

With ``clk`` at 2.49 ns (4.02 times ``pclk``), a read of ``IRQ_ENABLE``
whose setup phase was the first cycle after ``presetn`` rose ended in the
seventh cycle of its access phase. The interface allowed six at any ratio.
The slave takes accesses only from the third ``pclk`` edge after
``presetn`` rises, so that access is taken one or two cycles late. Near the
least ratio, the crossing's round trip also needs two ``pclk`` cycles in
place of one.

The round trip was derived from the RTL (``nrx_apb_slave``,
``nrx_cdc_core``, ``nrx_sync``, ``nrx_reset_sync``). The request rises at
the end of the first access-phase cycle. The core latches it at most one
``clk`` period after it arrives, a metastable first stage included, and
raises the acknowledge four edges later. The acknowledge is captured at the
first ``pclk`` edge after it arrives. The constraints hold each crossing
path to one ``clk`` period (0.98 ns at most). The round trip therefore fits
in one ``pclk`` period while 5 T + 1.96 ns < 10 ns, and in two at any ratio
above four. The previous access's acknowledge and busy fall within 3 T +
1.96 ns, which is before the next access checks them at any ratio above
four.

Fix
---

The documents were changed and no design file was. The interface's
*Registers* gives five cycles while ``clk`` runs at least 6.5 times as fast
as ``pclk``, and six at any slower ``clk`` that the crossing allows. The
specification's *Reset* gives the late cycles of the first access after an
APB reset, and when the core's reset state shows on the APB side. Its
*Clock domain crossing* gives where the bounds come from.

The sign-off command's lock check holds the testbench equal to its
reference copy, so it cannot take a new check. ``tests/crossing`` is a bench
of the top with idle ports that times every access against these bounds.

Runs
----

Longest access, in access-phase cycles, from ``make crossing-check``. The
setup phase of the "presetn" rows is the cycle in which ``presetn`` rises
(late 2) or the one after (late 1).

=================================  =====  =====  =====  =====  =====
Access                             0.909  0.98   1.53   2.1    2.49
=================================  =====  =====  =====  =====  =====
bound                              5      5      5      6      6
alone                              5      5      5      6      6
second of two at once              5      5      5      6      6
``presetn``, late 1                6      6      6      7      7
``presetn``, late 2                7      7      7      8      8
after a cut access, late 2         7      7      7      8      8
ID after ``presetn``, late 2       3      3      3      3      3
=================================  =====  =====  =====  =====  =====

With the core reset, every access that started at the first or second
``pclk`` edge after the synchronized release ended with ``apb_pslverr`` at
once, and every access from the fourth edge on ended normally. From the
fourth edge after the synchronized reset asserted, every access ended with
``apb_pslverr`` at once. At the third edge, where either is allowed, at
least one try ended later at 0.909, 1.53, 2.1 and 2.49 ns, and every try
ended at once at 0.98 ns. Each run takes 2 to 6 s.

The testbench (``tb/run.sh``) passes its twelve runs at 0.98 ns. Its
``workload``, ``loader``, ``core_reset``, ``apb_reset`` and ``errors`` runs
were also run with ``NRX_PLUSARGS=+period_ns=P``:

=======  ===========================================================
``clk``  Result
=======  ===========================================================
0.909    all five pass
1.53     all five pass
1.6      all five pass
2.1      ``apb_reset`` fails, 3 errors
2.49     ``apb_reset`` fails, 6 errors
3.0      ``apb_reset`` fails, 6 errors (3.33 times, below the crossing's four)
=======  ===========================================================

Each ``apb_reset`` error is the first access after an APB reset that cut a
``LOAD``, against the testbench's fixed bound of six wait states. At 2.49 ns
all six such accesses had 7 to 9 wait states (8 to 10 cycles), where the
bound without the cut command is 8 cycles:

.. code-block:: text

   ERROR at cycle 2989: apb access to 104 took 7 pclk cycles in its access phase, more than 6
   ERROR at cycle 3279: apb access to 108 took 9 pclk cycles in its access phase, more than 6

The testbench's message counts wait states. The specification lets that
access wait for the cut command, so the bound does not apply to it. Below
2.1 ns the wait fits within the testbench's bound.

Bad inputs, all failing as they should in ``make crossing-fault``:

======================================  ======================================
Input                                   First failure
======================================  ======================================
``clk`` at 3.5 ns (2.86 times)          second of two at once: 7 cycles, bound 6
``apb_start_after_psel.patch``          ID read in 2 cycles, 1 expected
``apb_reset_extra_stage.patch``         ``presetn`` late 2: 8 cycles, bound 7
======================================  ======================================

Not checked
-----------

- The simulator has no metastability and no path delay. The cases that
  take one more edge after a metastable first stage rest on the derivation.
  So does the margin of the 6.5 threshold. With 0.98 ns on both crossing
  paths, 1.6 ns gives six cycles, but the bench measured five there.
- The first access after a reset that cut a loader command waits for the
  command. This is not bounded, and the bench does not time it.
- An event-simulator harness of the two crossing modules was used before
  the bench was written. It is not kept, and its figures agree with the
  table.
