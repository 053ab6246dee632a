signoff-bank-1: the routed bank through sign-off
================================================

The routed bank of route-2 was run through every sign-off group but the
function group, which the landing checks run::

    signoff run signoff/bank.toml --only logic,timing,layout,decks -j 4

It took 18 minutes. Nineteen checks pass: size, structure, crossings,
equivalence with the synthesized netlist and with the RTL, placement,
macros, grid, routing, power, parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions and LVS. Frozen and antenna do not
apply. Two checks fail:

.. code-block:: text

    FAIL  ir    fail drop/VDD: 2.0909 % (at most 1), 14.6 mV at sram_clkbuf2014 (71.874, 102.33)
                fail drop/VSS: 1.9783 % (at most 1), 13.8 mV at sram_clkbuf2014 (71.874, 102.6)
    FAIL  drc   fail rule/V1.S.3: 32 of 'Min. corner-to-corner spacing between two V1
                instances ... 30nm' at (103.04, 85.03) in nrx_bank ... and 29 more

==================  ================
Figure              Value
==================  ================
Setup slack, SS     +22.8 ps (0.980 ns)
Hold slack, FF      +10.8 ps
Power (workload)    84.3 mW (estimate, typical-only SRAM views)
Cell area           2,721 um2
Core area           6,378 um2 of rows, 13,945 um2 of die
Wire length         168,830 um
==================  ================

The drop is worst at the north end of the row area, beside the SRAM block,
where the SRAMs' own clock buffer sits at the end of the M1 rails farthest
from the M6 pins. The grid's M5 and M6 straps are 5.4 um apart in the logic
region and the rails reach them from the SRAM edge only through the first
strap; a denser strap pitch near the SRAM edge, or straps over the rows'
ends, is the fix to try. The V1 corner spacing markers lie in the logic
region; the deck ran on 36 of the die's 154 windows, so there may be more.
Both are in the open items.

The exceptions check notes that the two reset multicycles of the bank's
constraints need the project's proof or assertion; the RTL holds the
assertions (the registers behind the reset gate stay cleared for two edges),
which every testbench run checks. ``make check-faults-own`` shows them failing
on a bad input: with the router's registered ready set instead of cleared in
reset, the four-state run of the top stops at the router's assertion.
