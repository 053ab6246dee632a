crossing-2: the core's reset on the APB side when it meets a held access
========================================================================

Figures are from ``make crossing-check`` and ``make crossing-fault`` on the
commit that adds this record (RTL of the freeze, e6e1c70). The derivations
are from the RTL (``nrx_apb_slave``, ``nrx_cdc_core``, ``nrx_sync``,
``nrx_reset_sync``).

Cause
-----

The specification's *Reset* said that the core's reset shows on the APB
side until the second or third ``pclk`` edge after it releases, and that a
core reset shorter than one ``pclk`` cycle may not show at all. A read of
``IRQ_ENABLE`` whose request had reached the core was met by a core reset
of four ``clk`` edges. The read ended with ``apb_pslverr``, as specified,
and a read of ``APB_STATUS`` whose setup phase followed it at once read 1,
well after the second or third edge after the release.

After its reset the core side holds its reset flag until its synchronized
request is low. The APB side lowers the request only when it ends the held
access, and it ends that access with ``apb_pslverr`` only once the flag has
reached it. The flag therefore falls about three ``clk`` edges after the
access ends, and the APB side's synchronizer shows it low two ``pclk``
edges after that.

Deriving the window showed a second case. The flag is held only if the
request reaches the core's first synchronizer stage before the last
``clk`` edge ahead of the release edge. A request that reaches it later is
taken after the reset as a new command and executed. If the reset reached
the APB side before that command's acknowledge, the access ends with
``apb_pslverr`` although its command took effect.

Fix
---

The documents were changed and no design file was.

- The specification's *Reset* gives the window: from the third or fourth
  ``pclk`` edge after the core's synchronized reset asserts, until the
  second or third after it releases or, when the request of a held access
  reached the core in time, until the first ``pclk`` edge after that access
  ends (the second at a ``clk`` slower than 6.5 times ``pclk``), whichever
  is later. The third and fourth edges, and the second and third, include
  a metastable first stage; the flag changes within one ``clk`` period and
  a path delay of the reset's edge, so only the first ``pclk`` edge after
  it can miss it. It also states the case where a command runs although its
  access ends with ``apb_pslverr``, and that it needs a core reset shorter
  than three ``pclk`` cycles.
- The specification's *Clock domain crossing* points to *Reset* for the
  window in place of its own sentence.
- The interface's *Registers* and the integration notes' *Resets* point to
  it; the integration notes ask for ``rst_n`` held low for at least four
  ``pclk`` cycles where software takes ``apb_pslverr`` to mean no effect.

Derivation of the figures:

- The APB side lowers the request at the edge before the access ends. The
  core sees it low within three ``clk`` periods (a metastable first stage
  included) and a path delay, clears its flag at the next edge, and the
  flag reaches the APB side within a path delay: 4 T + 1.96 ns at most. At
  6.5 times or more this is under 8.3 ns, so the APB side's first stage
  takes the flag at the edge at which the access ends and cannot go
  metastable there; the reset shows until the edge after. At any ratio
  above four it is under 12 ns, so the first stage takes it at that edge or
  the next, and the reset shows until the first or second edge after the
  access ends.
- The slave raises no request from the edge at which the reset first shows.
  That is the fourth ``pclk`` edge after the assertion only when the first
  came within T and a path delay of it, so the last request can rise at
  most 20 ns + T + 0.98 ns after the assertion and reach the core within
  0.98 ns more. The release must come within T after that for the command
  to run: 20 ns + 2 T + 1.96 ns, 26.96 ns at T = 2.5 ns, under three
  ``pclk`` cycles. A ``rst_n`` held low for four ``pclk`` cycles gives a
  synchronized reset of at least 40 ns - T.

Check added
-----------

``tests/crossing`` now also writes ``DATA_LO`` while a core reset falls
between 5 ns after and 35 ns before the edge that raises the write's
request, held for 4, 6, 8, 12, 16, 20 or 24 ``clk`` edges, 210 cases at
each ``clk``. It then reads ``APB_STATUS`` with its setup phase 0, 1 or 2
cycles after the write ends, and ``DATA_LO`` once the reset has swept.

- ``APB_STATUS`` must read 1 from the fourth edge after the assertion until
  the second after the release and, when the request reached the core
  before the last edge ahead of the release, until the first edge after the
  write ends. It must read 0 from the fourth edge after the release on,
  once the held case's edge has passed (the second after the write ends, or
  the third at ``clk`` slower than 6.5 times ``pclk``).
- ``DATA_LO`` must read 0 or the written word. If the write ended with
  ``apb_pslverr`` and ``DATA_LO`` holds its word, the request must have
  reached the core too late for the flag, and the synchronized reset must
  be shorter than 25 ns, the derived bound without path delays at the
  least ratio (20 ns + 2 T).
- At least one status read must fall in the edge that the held case adds.

Runs
----

==========  ============  ============  ==========================  ==============
``clk``     Reads in the  Second edge:  Writes ended with           Synchronized
(ns)        added edge    reads of 1    ``apb_pslverr`` that took   reset (ns)
                                        effect
==========  ============  ============  ==========================  ==============
0.909       31            0 of 30       34                          3.64 to 18.20
0.98        34            0 of 30       32                          3.92 to 19.60
1.53        26            0 of 25       27                          6.12 to 18.36
2.1         21            0 of 20       24                          8.40 to 16.80
2.49        22            0 of 20       23                          9.96 to 19.92
==========  ============  ============  ==========================  ==============

"Second edge" counts the status reads taken at the second edge after a held
write ended, once the release's own window had passed. At 0.909 to 1.53 ns
the check requires 0 there; at 2.1 and 2.49 ns it allows 1 and reports it.

Every run passes, in 6 to 11 s. The longest reset with a command that took
effect is under the derived 20 ns + 2 T, which the simulation, with no path
delay, cannot pass.

Bad inputs, all failing as they should in ``make crossing-fault``, with
those of crossing-1:

==============================================  ==============================
Input                                           First failure
==============================================  ==============================
``cdc_reset_flag_ignores_request.patch``        ``APB_STATUS`` read 0 at the
(the flag clears at the release, request high   first edge after the write
or not)                                         ended; the reset still shows
==============================================  ==============================

With that patch the run has 115 errors at 0.98 ns, the held writes that
ended with ``apb_pslverr`` and took effect among them.

Not checked
-----------

- The simulator has no metastability and no path delay. The second edge
  after a held access ends at a ``clk`` slower than 6.5 times ``pclk``, and
  the reach of the command case up to 27 ns, rest on the derivation; the
  simulated runs read 0 at that edge every time.
- The check writes ``DATA_LO`` only; other registers and ``CMD`` take the
  same path through the crossing.
