Pyroxene-NRX interface
======================

This is what is seen at the ports and registers of the exchange and of its
two partitions, complete enough to verify the design from. The function
behind it is given in the specification (*Pyroxene-NRX specification*).

Words
-----

Every port word is 64 bits.

=====  ================================  ===================
Bits   Contribution (into the exchange)  Resolved word (out)
=====  ================================  ===================
11:0   group                             group
35:12  drive-0 bits                      values
59:36  drive-1 bits                      conflict flags
61:60  step tag                          step tag
62     final flag, 0                     final flag, 1
63     reserved, 0                       reserved, 0
=====  ================================  ===================

A contribution bit with both drive bits clear leaves that net undriven by
this contributor. A contribution with both drive bits set on one net drives
both levels, which a tristate net flags as a conflict.

On ``link_in_data`` a word with the final flag clear is a partial from a
child chip (class up), merged like a cluster contribution, and a word with
the flag set is the final word from the parent chip (class down), in
resolved format. On ``link_out_data`` a word with the flag clear is this
chip's partial going up, in contribution format with the seen-0 and seen-1
bits as drive bits, and a word with the flag set is a final word going down.
Bit 63 is ignored on input and driven 0 on output. Bit 62 is ignored on
cluster inputs and driven 1 on cluster outputs.

Top ports
---------

===========================  ===  =====  =====================================
Port                         Dir  Clock  Function
===========================  ===  =====  =====================================
``clk``                      in          core clock
``rst_n``                    in          core reset, asynchronous, low
``pclk``                     in          APB clock
``presetn``                  in          APB reset, asynchronous, low
``apb_paddr[11:0]``          in   pclk   byte address, bits 1:0 ignored
``apb_psel``                 in   pclk
``apb_penable``              in   pclk
``apb_pwrite``               in   pclk
``apb_pwdata[31:0]``         in   pclk
``apb_prdata[31:0]``         out  pclk   read data, 0 when not reading
``apb_pready``               out  pclk
``apb_pslverr``              out  pclk
``clusterN_in_valid``        in   clk    N = 0 to 7
``clusterN_in_ready``        out  clk
``clusterN_in_data[63:0]``   in   clk    contribution
``clusterN_out_valid``       out  clk
``clusterN_out_data[63:0]``  out  clk    resolved word
``clusterN_out_credit``      in   clk    one pulse per word consumed
``link_in_valid``            in   clk
``link_in_ready[1:0]``       out  clk    bit 0 class up, bit 1 class down
``link_in_data[63:0]``       in   clk    class is bit 62
``link_out_valid``           out  clk
``link_out_data[63:0]``      out  clk    class is bit 62
``link_out_credit[1:0]``     in   clk    one pulse per word consumed, by class
``step_done``                out  clk    one-cycle pulse
``step_tag[1:0]``            out  clk    valid with ``step_done``
``status_irq``               out  clk    level
``scan_en``                  in          1 in scan shift, 0 in function
``scan_in[8:0]``             in          chains 0 to 7 ``clk``, 8 ``pclk``
``scan_out[8:0]``            out
===========================  ===  =====  =====================================

Input transfers
~~~~~~~~~~~~~~~

``clusterN_in`` is valid/ready. A word is transferred at a rising edge of
``clk`` at which ``valid`` and ``ready`` are both 1. ``ready`` comes from a
register, so it does not depend on ``valid`` in the same cycle, and the port
may raise ``valid`` at any time and drop it without a transfer. ``ready``
falls at the third ``clk`` edge after ``rst_n`` falls, or the fourth after a
metastable first synchronizer stage, and stays 0 through the core reset and
the sweep that follows it (256 cycles). A word transferred before ``ready``
falls is discarded by the reset.

``link_in`` is valid/ready with one ready bit per class: a word of class
``c`` (bit 62) is transferred at an edge where ``link_in_valid`` and
``link_in_ready[c]`` are both 1. A word of one class never waits for the
other class's ready bit. Both ready bits fall at the second ``clk`` edge
after ``rst_n`` falls, or the third after a metastable first synchronizer
stage, and stay 0 through the core reset and the sweep.

Output transfers
~~~~~~~~~~~~~~~~

``clusterN_out`` is credit based. The exchange holds a credit count for each
output, set at reset to 6 for each cluster and to 8 for each class of the
link. It sends a word (``out_valid`` 1 for one cycle, the word on
``out_data``) only while it holds a credit of that port and class, and the
count falls by one. Each pulse of ``clusterN_out_credit`` (1 for one cycle)
or of ``link_out_credit[c]`` returns one credit. A port must never return
more credits than it has been sent words. The exchange does not check this,
and a count that such a port drives past its reset value wraps, so the
output's behaviour is then undefined. ``clusterN_out_valid`` falls at the
third ``clk`` edge after ``rst_n`` falls and ``link_out_valid`` at the
second, or one edge later after a metastable first synchronizer stage, and
each is 0 through the core reset, with ``out_data`` then unspecified. A core
reset sets every credit count back to its reset value.

Integration rules:

- Clusters return credits without waiting for their own contributions to be
  accepted.
- The chip-link layer keeps the two classes apart and returns credits of each
  class on its own bit.
- Partials go up between chips in one order that holds for every group. A
  chip sends partials only to chips above it in that order, and the root of
  each group (descriptor ``root`` 1) is the highest chip that drives it.
- No chip starts step ``s+1`` of any group until ``step_done`` for step
  ``s`` has been pulsed on every chip of the system. The chip-link layer or
  the system software provides this barrier, and holds the clusters before
  they send, not words already sent.
- No contribution is sent to a group while the loader loads that group. A
  contribution sent before the ``LOAD`` can meet it, with the outcomes given
  under *Ordering and outcomes*.
- A core reset of the exchange also resets the receive buffers and the credit
  logic of every cluster output and of the chip-link layer's receiver for
  each class, and no credit is returned for a word that it discards.
- ``rst_n`` is held low for at least four ``clk`` edges, and from power-up
  for four edges after ``clk`` starts, before which every output is
  undefined.
- ``presetn`` is held low for at least four ``pclk`` edges, and from
  power-up for four edges after ``pclk`` starts.

Step and status
~~~~~~~~~~~~~~~

``step_done`` is 1 for one cycle when the number of groups that completed
with step tag ``step_tag`` since the last pulse for that tag reaches
``STEP_GROUPS``. ``step_done`` is sampled high five edges after the word
that completes the step is queued (edge 15 of the table under *Latency* in
the specification). ``status_irq`` is the OR of the bits of ``IRQ_STATUS`` that
are set in ``IRQ_ENABLE``. Both are 0 during a core reset.

Ordering and outcomes
~~~~~~~~~~~~~~~~~~~~~

- Contributions from one port to one group are merged in the order in which
  the port sent them. Contributions from different ports to one group in the
  same round are merged in an order that is free; the result does not depend
  on it, because merging is an OR and a count.
- Resolved words sent to one output leave in an order that is free between
  groups. For one group, the resolved word of step ``s`` reaches every reader
  before that of step ``s+1`` (the step rule above guarantees it).
- A contribution that meets an unconfigured group (expected count 0) is
  dropped and counted in ``DROP_UNCONF``; one whose step tag differs from the
  round in progress is dropped and counted in ``DROP_STEP``. Each sets its
  bit in ``IRQ_STATUS``.
- A final word on the link for a group whose descriptor has expected count 0
  or the root flag set is dropped and counted in ``DROP_FINAL``.
- A loader operation and a contribution that meet on one group take effect in
  the order in which they enter that group's lane pipeline, which is free.
  A contribution that enters first merges into the old partial and is then
  overwritten by the load; one that enters later merges into the loaded
  partial. A contribution can also enter between the ``LOAD``'s descriptor
  write and its partial write. It then merges into the old partial, and a
  completion is resolved with the loaded descriptor and queued for its
  readers.
- A final word and a ``LOAD`` of its group take effect in the order in which
  they reach the lane, which is free. The word goes to the old readers or to
  the loaded ones.
- Two completions of one keeper group in consecutive cycles resolve in order:
  the second uses the last value written by the first.

Registers
---------

The APB slave has no wait states for the two APB registers and waits for the
crossing on every other address. Every access completes with ``apb_pready``
1 for one cycle. Core registers are accessed through the crossing: an access
to one other than ``CMD`` ends at most five ``pclk`` cycles into its access
phase (four wait states) while ``clk`` runs at least 6.5 times as fast as
``pclk``, as the rated clocks do, and at most six (five wait states) at any
slower ``clk`` that the crossing allows (specification, *Clock domain
crossing*). The first access after an APB reset can end later than these
bounds, and one to an APB register can then have wait states (specification,
*Reset*). A loader operation waits while its lane is held, so a command can
last as long as an output's credits are held. An access to a core register
while the core's reset shows on the APB side completes at once with
``apb_pslverr`` 1 and no effect (specification, *Reset*). One that the
crossing holds when the core's reset begins to show ends with
``apb_pslverr`` 1, and after a core reset shorter than three ``pclk`` cycles
its command can still be executed (specification, *Reset*). An access to an
address that is not listed completes with ``apb_pslverr`` 1 and reads 0.
Fields not listed read 0 and ignore writes. A write to a read-only register
completes without ``apb_pslverr`` and has no effect, and a read of ``CMD``
returns 0 without ``apb_pslverr``.

======  ===============  ======  ====  =======================================
Offset  Name             Access  Side  Fields
======  ===============  ======  ====  =======================================
0x000   ``ID``           RO      APB   0x4E525801
0x004   ``APB_STATUS``   RO      APB   [0] core in reset
0x100   ``GROUP``        RW      core  [11:0] group of the next loader command
0x104   ``DATA_LO``      RW      core  [31:0] word for ``LOAD``, bits 31:0
0x108   ``DATA_HI``      RW      core  [31:0] word for ``LOAD``, bits 63:32
0x10C   ``CMD``          WO      core  [1:0] 1 ``LOAD``, 2 ``READ_DESC``,
                                       3 ``READ_PARTIAL``; 0 is ignored
0x110   ``RDATA_LO``     RO      core  [31:0] result of the last read command
0x114   ``RDATA_HI``     RO      core  [31:0] bits 63:32 of that result
0x120   ``STEP_GROUPS``  RW      core  [12:0] groups per step, 0 disables
                                       ``step_done``
0x130   ``STEP_COUNT0``  RO      core  [12:0] completions of tag 0 so far;
                                       0x134, 0x138, 0x13C for tags 1 to 3
0x140   ``DROP_STEP``    RW      core  [15:0] step drops, saturating; a
                                       write clears it
0x144   ``DROP_UNCONF``  RW      core  [15:0] unconfigured drops, as above
0x148   ``DROP_FINAL``   RW      core  [15:0] unexpected final words, as
                                       above
0x150   ``IRQ_STATUS``   W1C     core  [0] step drop, [1] unconfigured drop,
                                       [2] unexpected final word
0x154   ``IRQ_ENABLE``   RW      core  [2:0] as ``IRQ_STATUS``
0x158   ``CORE_STATUS``  RO      core  [0] sweep done
======  ===============  ======  ====  =======================================

Core registers reset to 0 on a core reset and are unchanged by an APB reset.

Loader commands
~~~~~~~~~~~~~~~

A write to ``CMD`` starts the command and completes on APB when the bank has
executed it.

- ``LOAD`` writes ``DATA_HI:DATA_LO`` as the descriptor of group ``GROUP`` and
  then writes the group's partial as idle: seen bits 0, ``remaining`` and
  ``expected`` equal to the descriptor's expected count, step 0, and the
  root flag copied.
- ``READ_DESC`` reads the group's descriptor into ``RDATA_HI:RDATA_LO``,
  including any last value that a completion has written back, even if that
  write is still buffered.
- ``READ_PARTIAL`` reads the group's partial, as merged so far, into
  ``RDATA_HI:RDATA_LO``.

A command written while the sweep after a core reset is running waits for
the sweep's end.

Router partition ports
----------------------

The router has the top's cluster and link ports with the same names and
meaning, and these:

====================  ===  ==========================================
Port                  Dir  Function
====================  ===  ==========================================
``clk``, ``rst_n``    in   ``rst_n`` from the top's synchronizer
``port_enable``       in   1 once every bank has swept, registered
``fwdK_valid``        out  K = 0 to 7, lane K is bank K/2, lane K%2
``fwdK_data[63:0]``   out  contribution or final word
``fwdK_credit[1:0]``  in   one pulse per buffer entry freed, by class
``retK_valid``        in
``retK_data[63:0]``   in   resolved word, final word or partial
``retK_mask[8:0]``    in   outputs that the word goes to
``retK_credit[1:0]``  out  one pulse per return buffer entry freed
``scan_en``           in
``scan_in[7:0]``      in
``scan_out[7:0]``     out
====================  ===  ==========================================

Credits start full at reset. The router starts with ``LANE_DEPTH`` (6)
forward credits of each class for each lane, and the bank pulses
``fwdK_credit[c]`` each time an entry of class ``c`` leaves its lane input
buffer. The bank starts with 2 return credits of class up and 3 of class
down for each lane, and the router pulses ``retK_credit[c]`` each time
an entry of class ``c`` leaves its return buffer. The ready and ``out_valid``
outputs fall at the first edge at which the router samples ``rst_n`` at 0
and stay 0 while it is 0; the ready outputs follow ``port_enable`` two edges
later, in both directions.

Bank partition ports
--------------------

====================  ===  ==========================================
Port                  Dir  Function
====================  ===  ==========================================
``clk``, ``rst_n``    in
``sweep_done``        out  1 once the sweep after reset is complete
``fwdK_valid``        in   K = 0, 1: the bank's two lanes
``fwdK_data[63:0]``   in
``fwdK_credit[1:0]``  out  bit 0 class up, bit 1 class down
``retK_valid``        out
``retK_data[63:0]``   out
``retK_mask[8:0]``    out
``retK_credit[1:0]``  in
``cfg_valid``         in   loader operation
``cfg_ready``         out
``cfg_write``         in   1 write, 0 read
``cfg_addr[10:0]``    in   [8:0] entry, [9] lane, [10] 0 descriptor,
                           1 partial
``cfg_wdata[63:0]``   in
``cfg_rvalid``        out  one pulse per operation done
``cfg_rdata[63:0]``   out  read result, valid with ``cfg_rvalid``
``doneK_valid``       out  a group of lane K counted for completion
``doneK_step[1:0]``   out
``errK_valid``        out  a word of lane K dropped
``errK_code[1:0]``    out  1 step, 2 unconfigured, 3 unexpected final
``scan_en``           in
``scan_in[3:0]``      in
``scan_out[3:0]``     out
====================  ===  ==========================================

A configuration operation is transferred at an edge where ``cfg_valid`` and
``cfg_ready`` are both 1. ``cfg_ready`` is 0 until the sweep is done. Each
operation is answered by exactly one ``cfg_rvalid`` pulse, in order.
``cfg_rvalid`` for a write means that every later operation and
contribution sees the written word.

Every output of both partitions comes from a register. The bank's ready and
valid outputs also pass an AND with ``rst_n``, and the router's pass an AND
with its local reset register, which takes ``rst_n`` at the next edge. Every
input goes to a register, the router's cluster inputs to the ingress queue's
port register. Inside the router the cluster ports have 45% of the period,
the link's valid and data inputs 50% and its other ports 35%.

Bits that the partitions drive as constants: the router's ``fwdK_data[2:0]``
(the lane number), bit 63 of every output word, and bit 62 of cluster output
words. The router ignores ``retK_data[2:0]``, ``clusterN_in_data[63:62]`` and
``link_in_data[63]``; the bank ignores ``fwdK_data[63]`` and
``fwdK_data[0]``.
