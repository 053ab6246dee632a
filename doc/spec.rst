Pyroxene-NRX specification
==========================

Pyroxene-NRX is the net resolution exchange of the emulation compute chip.
Nets that have several drivers (tristate buses, wired-AND and wired-OR nets)
are packed 24 to a group, and a chip has 4,096 groups. Eight emulation
processor clusters and the chip-link layer send contributions for these
groups. The exchange merges the contributions of each group, resolves the
group once every expected driver has contributed, and returns the resolved
word to every reader of the group. Many chips form a system, and the groups
are combined over the chips by a tree reduction, as in the collective
operations subnet of the Angara interconnect (the paper's section 2).

The block is implemented in ASAP7. It closes at 1.02 GHz (0.980 ns) and is
taken to 1.06 GHz (0.943 ns) by a timing ECO that changes no logic, so every
stage is designed for 0.943 ns at the slow corner.

Ports, words and registers as seen from outside are given in the interface
description (*Pyroxene-NRX interface*). This document gives the function,
the structure, the clocking and the floorplan.

Levels
------

================  ==============  =============  ===================
Level             Module          Sign-off name  Placed
================  ==============  =============  ===================
Bank partition    ``nrx_bank``    ``bank``       4 times, one master
Router partition  ``nrx_router``  ``router``     once
Top               ``nrx_top``     ``top``        once
================  ==============  =============  ===================

The top holds the four bank placements (``u_bank0`` to ``u_bank3``), the
router (``u_router``) and its own logic: the APB slave, the four-phase
crossing, the core register file, the descriptor loader, the step-completion
counters, the link adapter, the reset synchronizers and the joining of scan
chains.

Groups and lanes
----------------

A group number ``g`` (12 bits) selects lane ``g[2:0]`` of the eight bank
lanes, which is bank ``g[2:1]``, lane ``g[0]``, and entry ``g[11:3]`` of that
lane (512 entries a lane). A step's schedule that spreads consecutive group
numbers over the clusters therefore spreads them evenly over the banks.

Merging and resolution
----------------------

Each entry has a partial, kept in the partial SRAMs, and a descriptor, kept in
the descriptor SRAMs.

Partial word (64 bits, bits 63 to 59 are zero):

=====  =============  ==========================================
Bits   Field          Meaning
=====  =============  ==========================================
23:0   ``seen0``      OR of the drive-0 bits of the round so far
47:24  ``seen1``      OR of the drive-1 bits of the round so far
51:48  ``remaining``  contributions still expected in this round
55:52  ``expected``   copy of the descriptor's expected count
57:56  ``step``       step tag of the round in progress
58     ``root``       copy of the descriptor's root flag
=====  =============  ==========================================

The copies of the expected count and of the root flag let a round start,
finish and restart without a descriptor read, and let a completion know its
traffic class, and so reserve its return-queue slot, before the descriptor is
read. The loader writes both copies together with the descriptor.

A round is idle when ``remaining`` equals ``expected``. A contribution
``(d0, d1, s)`` to entry ``e`` is handled as follows:

1. If ``expected`` is 0 the group is unconfigured. The contribution is dropped
   and counted as an unconfigured drop.
2. If the round is idle, the round takes step ``s``.
3. If the round is in progress and ``s`` differs from ``step``, the
   contribution is dropped and counted as a step drop. The partial is
   unchanged.
4. Otherwise ``seen0 |= d0``, ``seen1 |= d1`` and ``remaining`` is
   decremented.
5. When ``remaining`` reaches 0 the group completes. The partial is written
   back with ``seen0`` and ``seen1`` cleared, ``remaining`` reloaded from
   ``expected`` and ``step`` kept, and the completion carries ``seen0``,
   ``seen1`` and the step to the resolver.

A group with an expected count of 1 completes on every contribution, so it
never has a step drop.

Descriptor word (64 bits, bits 63 to 40 are zero):

=====  ============  ================================================
Bits   Field         Meaning
=====  ============  ================================================
3:0    ``expected``  drivers of the group on this chip, 0 disables
                     it; a chip that reads a group but drives none of
                     it declares one driver and sends an empty
                     contribution in every step
4      ``root``      this chip is the root of the group's tree
13:5   ``mask``      readers: bits 0 to 7 clusters 0 to 7, bit 8 link
15:14  ``type``      net type (table below)
39:16  ``last``      last resolved value, used by keeper groups
=====  ============  ================================================

On a root chip a completion is resolved bit by bit, with ``s0`` and ``s1`` the
seen bits:

====  =====================  ===============================  ===========
Code  Net type               Value                            Conflict
====  =====================  ===============================  ===========
0     tristate with keeper   ``s1`` if driven, else ``last``  ``s0 & s1``
1     tristate with pull-up  ``s1`` if driven, else 1         ``s0 & s1``
2     wired-AND              ``!s0``                          0
3     wired-OR               ``s1``                           0
====  =====================  ===============================  ===========

A bit is driven when ``s0 | s1``. For a keeper group whose resolved value
differs from ``last``, the new value is written back into the descriptor.
The resolved word (final flag set) is queued for every reader in ``mask``.
Bit 8 sends it down the link to the child chips.

On a non-root chip a completion is not resolved and reads no descriptor. Its
partial goes up the link (class up) in contribution format, with ``seen0``
and ``seen1`` as the drive bits. The final word for the group later arrives
on ``link_in_data`` (class down) from the parent. It is looked up in the
descriptor and queued for every reader in ``mask``, unchanged; a non-root
chip writes no last value back.

A child chip's partial arriving on the link (class up) is one contribution,
so the parent's expected count counts each child chip once.

Steps and completion counting
-----------------------------

A group counts for its step's completion when its resolved word is queued on a
root chip, and when its final word is queued on a non-root chip, under the
final word's own step tag. A word queued with an empty reader mask counts
too. A non-root
chip never counts a group when its own count reaches zero, because the root
may still be in that round (design review R5). The top counts completions
for each of the four step tags. When the count for tag ``s`` reaches
``STEP_GROUPS`` it pulses ``step_done`` for one cycle with ``step_tag = s``
and starts that tag's count again; completions beyond ``STEP_GROUPS`` in the
same cycle count towards the next pulse. If two tags reach their counts in
one cycle they are pulsed in consecutive cycles, lower tag first. Two tags
reach their counts together only when the step barrier is broken, and a tag
that reaches its count again while its pulse waits is then pulsed once. A
write of ``STEP_GROUPS`` starts all four counts again; a completion that
meets the write counts before the restart or after it, which is free. With
``STEP_GROUPS`` at 0 no pulse is given and the counts wrap at 8,192. With
fewer than eight groups a step, a second pulse of one tag in one cycle is
lost, so a step must have at least eight groups when several lanes complete
it at once.

A final word that arrives for a group whose descriptor has ``expected`` 0 or
``root`` 1 is dropped and counted as an unexpected final word.

Integration rule: no chip starts step ``s+1`` of any group until
``step_done`` for step ``s`` has been pulsed on every chip of the system
(design review R17). The chip-link layer or the system software provides
this barrier. A chip's own ``step_done`` is not enough, because the step tag
has two bits. A child whose groups complete early could start each step on
its own ``step_done`` and run four steps ahead, and its root would then
count a group of step ``s+4`` under the tag of step ``s``, while another
group of step ``s`` is still open, and pulse ``step_done`` too early. The
barrier must hold the clusters before they send. Holding words at the
root's link layer instead can deadlock, because the early words share the up
class with a slower child's words of the step before. A contribution that
breaks the rule is dropped as a step drop if the group's round for step
``s`` is still in progress.

Traffic classes
---------------

The link carries two classes, up (partials towards the root, final flag
clear) and down (final words towards the leaves, final flag set). They are
kept apart end to end, because a shared class deadlocks two chips under
ordinary load (design review R1): the child's full return queue waits for
link credit, which waits for the parent, whose lane waits for the child.
Each class has its own ready bit on ``link_in``, its own credit bit on
``link_out``, its own ingress queue in the router, its own credit pool on each
forward interface, its own lane input buffer in the bank, its own return
queue in the bank and its own return buffer in the router. A final word takes
its own path in the lane, which skips the partial SRAMs and the merge. Down
traffic therefore never waits for up traffic.

Separate classes do not prevent a cycle of waits within the up class. The
root flag is kept for each group, so two chips can each be the root of some
groups in one lane. If each chip drives groups rooted on the other, both
return queues fill with partials for the other chip, both lanes stall on
their next non-root completion, and each chip waits for the other's up
credits (design review R16). Partials therefore go up between chips in one
order that holds for every group: a chip sends partials only to chips above
it, and the root of each group is the highest chip that drives it. The
highest chip of a pair then only completes roots, whose words go to the down
class, so its up-class input always drains, and no cycle of waits can form
between chips.

The link adapter keeps a two-entry queue for each class at the pins and
forwards one word a cycle to the router, alternating between the classes
when both have a word that the router can take.

Integration rules: the chip-link layer must keep the two classes apart in
its own buffers, and must return a ``link_out_credit`` pulse for each word
that it consumes. Partials must go up in one order of the chips for all
groups, with the root of each group on the highest chip that drives it.
Clusters must return ``clusterN_out_credit`` pulses without waiting for
their own contributions to be accepted.

Data flow and pipeline
----------------------

Router, forward side
~~~~~~~~~~~~~~~~~~~~

Each cluster port has one ingress queue, and the link port has one for each
class, ten queues of ``INGRESS_DEPTH`` entries (5 as built, 3 to 5 allowed).
A cluster's word is taken into a port register and written into its queue at
the next edge. Ready keeps an entry free for the word in the port register,
so a queue and its port register together hold at most ``INGRESS_DEPTH``
words.
A queue offers its oldest entry for each lane, not only its head, so that a
head waiting on a busy lane does not hold back the entries behind it
(design review R2). Entries for one lane leave in order, so the order of a
port's contributions to one group is kept.

A separable allocator matches queues to lanes once a cycle. Each lane
arbiter picks one of the queues that offer it an entry, round robin, among
those whose class has a credit for that lane. Each queue arbiter then picks
one of the lanes that picked it, round robin. The granted entry leaves its
queue, and the next cycle the forward crossbar moves it to the lane's output
register.

Every crossing between partitions is registered on both sides and credit
based. Each forward interface has a credit pool for each class, with as many
credits as the bank's lane input buffer for that class has entries.

Bank lane
~~~~~~~~~

Each lane has two input buffers of ``LANE_DEPTH`` entries (6), one for
contributions (class up) and one for final words (class down). A credit is
returned when an entry leaves its buffer. The credit loop, from the grant
that uses a credit to the grant that can use it again, is five cycles, so six
entries keep a lane at one word a cycle (design review R13).

The contribution path is a read-merge-write pipeline on the lane's four
partial SRAMs (``fakeregfile_128x64``, 1R1W), selected by ``entry[1:0]`` and
addressed by ``entry[8:2]``. Only one SRAM is read a cycle. The merge is one
cycle: the op in the merge stage compares its entry with every op between the
SRAM read and the SRAM write (the three write-stage registers ``W1``, ``W2``
and ``W3``), takes the youngest copy of the partial, merges, decrements and
tests for zero. ``W1`` drives the SRAM write port, so a partial is written two
cycles after the merge, and ``W3`` covers a read sampled at the same edge as a
write. The comparisons are made a cycle early, against the registers that will
hold those ops, so that the merge stage only selects. The lane carries the
group's bank bits ``g[2:1]`` from the incoming word, because one master
serves all four bank placements; the lane bit is its own number.

When the op in ``W1`` cannot enter the descriptor stage, the whole merge
pipeline holds (issue, read, read data, ``W1`` to ``W3``). ``W1`` writes the
same value again and the read stage reads its own entry again at each held
edge, so the bypass stays valid without adjustment. The hold comes only from
registers (``W1``, the return reservations and the write buffer's fill), so it
is known early in the cycle.

A completion goes on to the descriptor stage, which reads one of the lane's
two descriptor SRAMs (``fakeram_256x64``, 1RW), selected by ``entry[0]`` and
addressed by ``entry[8:1]``. The final-word path, the loader's descriptor
operations and the ops leaving the merge stage share that stage. Priority is
the merge stage's op (a root completion, a non-root completion, or a drop),
then loader operations, then final words. Non-root completions and drops pass
the stage without an SRAM read, so that a lane gives at most one event a
cycle. Every op that will queue a word reserves a slot in the return queue
of its class as it enters the stage (one counter a class, which must stay
below ``RETURN_DEPTH``); an op that cannot enter holds the merge stage, which
stalls the lane. No op that reads a descriptor enters while the write buffer
is full, so both descriptor SRAMs are idle at that edge, at least one write
drains, and the resolver's write always finds room.

The resolver forms the resolved word and the new last value. A keeper group
whose value changed queues a descriptor write in the lane's descriptor write
buffer (``DESC_WB_DEPTH`` entries, 2), which writes in a cycle when that SRAM
is not read. A descriptor read compares its entry with the resolver stages
and the write buffer, and takes the youngest descriptor word, so the
youngest last value (design review R3). The whole word is bypassed because
the buffer also holds loader writes. The lane stalls only when the write
buffer is full.

The lane model (see *Pyroxene-NRX protocol models*) fixed the remaining
rules of the lane:

- During a hold, ``W1``, ``W2`` and ``W3`` hold too and ``W1`` repeats its
  SRAM write, because the op held in the merge stage still needs their
  copies of the partial.
- A partial read sampled at the same edge as a write to its address returns
  the old word, and the merge takes ``W3``'s copy instead.
- The write buffer counts as full when its entries plus the writes that the
  descriptor read and resolver stages may still make reach
  ``DESC_WB_DEPTH``. Neither a completion, nor a loader descriptor write that
  does not replace a buffered one, nor a final word enters the descriptor
  stage while it is full.
- A descriptor read takes the youngest word as it leaves the read stage: the
  resolver's write-back of that cycle, else the youngest buffered write to
  that entry, else the SRAM word. At one edge the resolver's write-back enters
  the buffer before a loader descriptor write, which then replaces it.
- The write buffer writes its oldest entry in any cycle in which that
  entry's SRAM is not read; a write-back is appended, not merged with an
  older one.

The RTL keeps the first two rules as stated. For the third it admits no op
that reads a descriptor while the buffer itself is full, which leaves both
SRAMs idle at that edge so that a write drains; that this also leaves room
for the writes still in the descriptor stages rests on the testbench runs
``keeper`` and ``loader``, not on the model, which checks the rule as stated
above.

Worst case: keeper groups with an expected count of 1 whose value changes at
every completion, all on one descriptor SRAM, need a read and a write on that
SRAM for each completion. The lane then runs at one completion every two
cycles (design review R4). Completions spread over both descriptor SRAMs, or
whose value does not change, are limited by the return path instead, to 0.6
a cycle (see *Router, return side*).

Each lane has a return queue for each class (``RETURN_DEPTH`` entries, 4).
Root completions and final words go to the down queue, non-root completions
to the up queue. The queue's head drives the lane's return interface when the
router has given a credit for that class; a word whose queue is empty and
whose class has a credit goes straight to the output register at edge 9.
When both classes have a word and a credit, the lane alternates between them.

Loader operations
~~~~~~~~~~~~~~~~~

Descriptor and partial writes and reads from the loader enter the lane
pipeline as operations, ahead of the input buffers, and pass the same compare
and bypass as contributions (design review R8). A partial write replaces the
partial in the merge stage. A descriptor write enters the descriptor write
buffer, replaces any buffered write to the same entry, and cancels the
write-back of any completion of that entry still in the resolver: the
buffer is written in pipeline order, so an older completion's write is
replaced and a younger one takes the loaded word by the bypass. A read
returns the youngest copy. Ops that meet on one entry take effect in the
order in which they enter the lane pipeline. A lane takes one loader
operation at a time, and none while a full return path holds it. The bank
answers a partial operation four edges, and a descriptor operation six
edges, after the lane takes it.

Router, return side
~~~~~~~~~~~~~~~~~~~

Each lane's return interface has a router buffer for each class, with
credits to the bank: ``RETURN_UP_DEPTH`` (2) entries for up words and
``RETURN_DOWN_DEPTH`` (3) for down words. Each output port has a
round-robin arbiter over the lanes whose head word addresses it and whose
class has a credit at that output. A lane's head word is sent to every
output that grants it in the same cycle, and those bits are cleared from its
mask. The word leaves the buffer when its mask is empty. Up words address the
link alone, whatever their mask. A down word with an empty mask leaves at
once and returns its credit. The link output arbitrates over both classes of
all eight lanes in one round robin over sixteen requests (up lanes 0 to 7,
then down lanes 0 to 7), and keeps one credit counter for each class. A lane
arbiter's pointer moves only when its grant is taken by the queue; queue and
output arbiters move on every grant. The router does not carry the group's
lane bits ``g[2:0]``: a lane's forward words carry its number in those bits,
and output words get them back from the lane that sent them.

The return credit loop is five cycles, from the edge at which the bank sends
a word to the first edge at which it can send another on the credit that the
word's departure from the router returns. A lane therefore returns at most
three down words every five cycles (0.6 a cycle) and two up words every five
cycles. That bounds a lane to 0.6 completions a cycle for root groups with an
expected count of 1, and 0.4 for non-root ones, whose partials share the one
link output in any case. The throughput target, with groups of eight
drivers, needs 0.125 a lane.

Latency
~~~~~~~

Latency is counted in rising clock edges, from the edge that samples the
accepting handshake of a group's last contribution at the top's pins to the
edge that first samples ``out_valid`` high with the resolved word at a
reader's port. Without contention, on a root chip, it is 14 for cluster
readers and 15 for the link, against a limit of 16. A contribution from the
link takes as long, since the link adapter's register stands where a
cluster's port register does:

====  =======================================================  =========
Edge  Register written                                         Partition
====  =======================================================  =========
0     cluster port register, or the link adapter's queue       router, top
1     ingress queue entry                                      router
2     forward grant                                            router
3     lane output register (forward crossbar)                  router
4     lane input buffer                                        bank
5     partial SRAM read address                                bank
6     partial read data                                        bank
7     merge result and zero test                               bank
8     descriptor SRAM read address                             bank
9     descriptor read data                                     bank
10    resolved word in the return queue                        bank
11    router return buffer                                     router
12    return grant                                             router
13    output port register (return crossbar)                   router
14    ``clusterN_out_valid`` sampled high                      top pins
15    ``link_out_valid`` sampled high, after the link adapter  top pins
====  =======================================================  =========

The cluster port register keeps the router's cluster inputs free of logic
(route-router-1); the link's words already come from a register.

Throughput
~~~~~~~~~~

With the eight clusters addressing eight different lanes in every cycle, the
exchange accepts eight contributions a cycle, the throughput target. With
lanes drawn at random, two clusters often want one lane, and the rate falls;
the testbench measures it in its random-lane run and the figure is given in
the section *Measured figures*.

Reset
-----

The core reset ``rst_n`` and the APB reset ``presetn`` are asynchronous,
active low, and each is synchronized in its own domain. Both edges are
synchronized (two stages), so every register sees the reset assert and
release at a clock edge, and ``rst_n`` must be held low for at least four
``clk`` edges. The synchronizer has no asynchronous clear, so from power-up
its own state can release the core for an edge or two before ``rst_n`` has
been sampled: the outputs are undefined until ``rst_n`` has been held low
for four edges after the clock starts. ``presetn`` is held low for at least
four ``pclk`` edges, and from power-up for four edges after ``pclk`` starts.

A core reset alone clears every pipeline, queue, credit counter and core
register, and then sweeps every partial and every descriptor to zero, which
is the unconfigured state. The sweep takes 256 cycles. No port accepts a
transfer while the logic behind it is in reset or sweeping. The ready and
``out_valid`` outputs are gated by a register, the router's local reset or
the link adapter's pin synchronizer, and the registers behind the gate are
reset from it one edge later. A port therefore sees ready and ``out_valid``
fall at a clock edge, at the second edge after ``rst_n`` falls at the link
port and the third at the cluster ports, or one edge later after a
metastable first synchronizer stage, and never within a setup window (design
review R7 and R18). A word that the port transfers in the edges between the
fall of ``rst_n`` and the fall of ready is taken by logic that is not yet in
reset, and the reset then discards it with everything else inside the
exchange. The ready outputs stay low until every bank has finished its
sweep. The sweep ends 258 cycles after the synchronized reset releases (two
edges of the bank's local reset pipeline and 256 of sweep), and
``link_in_ready`` rises two edges after that and every ``clusterN_in_ready``
three.

A core reset clears the exchange's output credit counters to their reset
counts, so the receivers on the other side of each output must start empty
as well: a core reset of the exchange must reset the cluster receive buffers
and the chip-link layer's receive buffers and credit logic with it, and no
credit is returned for a word that such a reset discards. A receiver that
kept its words would return credits for them after the counters were
cleared, and the exchange would then overrun it (design review R19).
Descriptors must be loaded again after a core reset. The core's reset state
reaches the APB side through a ``clk`` edge and a two-stage synchronizer in
``pclk``: it shows there from the third or fourth ``pclk`` edge after the
core's synchronized reset asserts until the second or third after it
releases. The later edge comes when the synchronizer's first stage takes the
changed state one edge late, because the state changes after the earlier
edge or within its setup window and the stage goes metastable; the edge
after that comes a ``pclk`` period later, when the state has long settled,
so a metastable stage adds no further edge. The reset can show for longer
when it meets a core register access that the crossing holds. If the
access's request reaches the core's synchronizer before the last ``clk``
edge ahead of the release edge, the core reports itself in reset until it
has seen that request low (*Clock domain crossing*), and the APB side lowers
the request only when the access ends. The reset then shows until the second
or third ``pclk`` edge after it releases or until the first ``pclk`` edge
after that access ends, whichever is later. The APB side lowers the request
at the edge before the access ends; the core sees it low within three
``clk`` periods, a metastable first stage included, and a path delay, and
clears its flag at the next edge, which reaches the APB side's first stage
within a path delay. Those four ``clk`` periods and two path delays of at
most 0.98 ns fit in one ``pclk`` period when ``clk`` runs at least 6.5 times
as fast as ``pclk``, so the first stage takes the flag at the edge at which
the access ends, and in two at any ratio above four, so at a slower ``clk``
the reset can show until the second edge after the access ends. A core reset
whose synchronized form lasts less than one ``pclk`` cycle may not show at
all, unless it meets in this way an access whose acknowledge has not yet
reached the APB side, which can then end only when the reset shows. While
the reset shows, an access to a core register completes at once with
``apb_pslverr`` (interface, *Registers*), so one whose setup phase follows
the held access at once is refused, and an access that the crossing holds
when it begins to show ends with ``apb_pslverr``; the ID and APB status
registers stay readable.

A request that reaches the core's synchronizer later than that, in the last
``clk`` period before the release or after the release, is taken after the
reset as a new command and executed. If the reset shows on the APB side
before that access's acknowledge comes back, the access still ends with
``apb_pslverr``, although its command has taken effect. This needs a core
reset whose synchronized form lasts less than three ``pclk`` cycles. The
slave raises no request from the edge at which the reset first shows on the
APB side. When that is the fourth ``pclk`` edge after the core's
synchronized reset asserts, the first came at most one ``clk`` period and a
path delay after the assertion, so the third comes at most two ``pclk``
periods later. A request raised at the third reaches the core's
synchronizer within a path delay, and the release must come less than one
``clk`` period after that: at most two ``pclk`` periods, two ``clk``
periods and two path delays after the assertion, about 27 ns at the least
ratio. When ``rst_n`` is held low for at least four ``pclk`` cycles, no
command of an access that ends with ``apb_pslverr`` is executed after the
reset.

Each partition releases its logic through a short pipeline of its own from
the top's synchronized reset (one stage in the router, two in each bank).
The link pins are gated by a reset synchronizer of their own in the link
adapter, beside the pins, so that the gate does not wait for a wire across
the die, and the adapter's registers are reset one edge after it. The two
synchronizers may release a cycle apart, which no register sees, because
the ports stay disabled until the sweep ends. Both synchronizers must be
kept apart by synthesis.

An APB reset alone leaves core traffic running and the core registers as
they are. A command already latched by the core completes, and the first
access to a core register after the reset waits until the crossing is idle
(design review R6): after a loader command that the core had latched, until
that command has completed. An access to any other register that the reset
cut has left the crossing idle by the time the slave takes its next access,
since ``presetn`` is held low for four edges. The APB slave takes accesses
from the third ``pclk`` edge after ``presetn`` rises, or from the fourth
when ``presetn`` rises inside the setup window of an edge and the
synchronizer's first stage goes metastable. An access whose setup phase ends
before that edge is taken there from ``apb_psel`` alone, and it ends as many
``pclk`` cycles later than the bounds in the interface's *Registers* as its
setup phase ended before that edge: two when the setup phase is the cycle in
which ``presetn`` rises and one when it is the cycle after, or one more
after a metastable first stage. At an APB register such an access has that
many wait states. For two ``pclk`` edges after ``presetn`` falls, or three
after a metastable first stage, the slave can still end an access that the
reset cut, with ``apb_pready`` 1 and its read data.

Clock domain crossing
---------------------

APB accesses to core registers cross from ``pclk`` to ``clk`` by a four-phase
request and acknowledge. The APB side holds the address, write data and
direction in registers, then raises the request. The core latches the command
at the synchronized rising edge of the request, executes it, holds the read
data in a register and raises the acknowledge. The APB side samples the read
data at the synchronized rising edge of the acknowledge, completes the access
and lowers the request; the core then lowers the acknowledge. The APB side
raises a new request only when the synchronized acknowledge and the
synchronized core busy flag are both low. The core sets busy when it latches
a command and clears it when the acknowledge falls. The acknowledge alone is
not enough: if ``presetn`` pulses after the core has latched a command but
before it raises the acknowledge, the next request would see the acknowledge
low, rise, and take the old command's acknowledge. With busy, an
acknowledge that belongs to a command from before an APB reset can never
complete a later access. After its own reset the core side reports itself in
reset until it has seen the request low, so that a request left high from
before the reset is never taken as a command; how long the reset then shows
on the APB side, and which request is taken after it, is stated in *Reset*.
The crossing needs ``clk`` to run
more than four times as fast as ``pclk`` in function mode (10.2 to 11.0
times at the rated clocks). The core sets busy at the third ``clk`` edge
after the request rises, or the fourth after a metastable first stage, and
when an APB reset clears a request one ``pclk`` cycle after it rose, the
check before the next request reads busy as it was then; below that ratio
the next access could take the old command's acknowledge (design review
R6). A core register access other than ``CMD`` raises the request at the
end of the first cycle of its access phase. The acknowledge then reaches the
APB side's first synchronizer stage within five ``clk`` periods (the
request's synchronizer, with a metastable first stage, and four core edges)
and the two paths' delays, which the constraints hold to one ``clk`` period
of the revision each, 0.98 ns at most. At the 10 ns ``pclk`` that sum fits
in one ``pclk`` period when ``clk`` runs at least 6.5 times as fast as
``pclk``, which gives the bound of the interface's *Registers* at the rated
clocks, and in two at any ratio above four, which gives the bound at slower
clocks. The acknowledge and busy of the access before it fall within three
``clk`` periods and the same delays after its request falls, which at a
ratio above four is before the next access checks them, so an access that
follows another at once has the same bound. Every signal that crosses is
either a two-flop synchronizer (``nrx_sync``) or held stable while the
synchronized control that qualifies it is asserted. The core's reset state
is synchronized into ``pclk`` for ``apb_pslverr`` and the APB status
register.

Test
----

Every flip-flop except the stages of the data synchronizers (``nrx_sync``)
is a scan flop. ASAP7 scan flops have no reset, so every reset in the RTL is
synchronous. The reset synchronizers have had no asynchronous clear since
design review R18, so the scan swap takes their stages as well, and they lie
on the chains; the first stage is never the last flop of a chain, and the
crossing check accepts them. There are nine chains at the top. Chains 0 to 7 each run
through a segment of the top's own ``clk`` flops, one router chain and two
bank chains; chain 8 holds the ``pclk`` flops alone. No chain mixes ``clk``
and ``pclk`` flops. In scan shift ``scan_en`` is 1 and every clock runs at
100 MHz. Register clock gates are integrated clock gate cells behind the
wrapper ``nrx_clkgate``, with their test enable tied to ``scan_en``. The
SRAM clock gates (``nrx_macro_clkgate``) have their test enable tied low,
since no SRAM is on a chain (*Memory clock gating*).

Clocks and modes
----------------

========  ======================  =========  =========================
Clock     ``func``                ``shift``  Uncertainty (hold, setup)
========  ======================  =========  =========================
``clk``   0.980 ns, 0.943 ns ECO  10 ns      8 ps, 25 ps
``pclk``  10 ns                   10 ns      8 ps, 25 ps
========  ======================  =========  =========================

``clk`` and ``pclk`` are asynchronous. Setup is timed at SS (0.63 V, 100 C)
with maximum RC, hold at SS and FF with minimum RC at FF, and power and IR
drop at TT. On-chip variation is 5% early and late on cells and nets, and 10%
on the SRAMs, whose views are typical only. Figures that rest on the SRAM
views are estimates.

Port budgets of the top are the specification's: cluster ports 40% of the
period for input and output delay, link ports 50%, step and status outputs
45%, and APB ports 50% of the ``pclk`` period. Budgets count from the mean
clock arrival at the registers.

Partition budgets follow from the boundary registers. Every partition input
and output is a register or passes only the reset gate. A register-to-register
crossing between partitions is split as 30% of the period in the sending
partition (clock to output and output buffer), 40% in the top's wire and 30%
in the receiving partition (input buffer and setup). The partitions are
therefore constrained with 70% input and output delays on their lane,
configuration and event ports. The router's return inputs are the exception:
they come from the banks' output registers across one channel, so the top's
wire takes 15% and the router keeps 55% for its return buffers (45% input
delay, route-router-1). The router's cluster ports carry the top's budget
plus 15% for the top's wire from the die edge (55%). Its link inputs come
from the link adapter's registers across the east bank column (50%), and its
link outputs keep 65%.

Clock tree
----------

Each partition has a clock tree of its own, built from its ``clk`` pin with
a skew bound of 30 ps. The SRAM clock pins are fed through their gates from
the register tree rather than from a macro tree of their own
(*Memory clock gating*). The partition's mean insertion delay at each corner
is written with its views.

The top's tree is designed, and its root and topology are frozen for the
timing ECO:

- ``clk_root``, a BUFx12f beside the ``clk`` pin, takes the port's weak
  driver off the tree.
- ``clk_centre``, a BUFx12f in the middle of the logic strip above the
  router, is the tree's one root. No wire crosses the router or a bank from
  east to west, since the top has only vertical M7 over them, so from the
  strip every branch runs down a vertical channel or along a strip.
- Below ``clk_centre`` the tree builder hangs the top's registers and clock
  gates and the five partition clock pins. It reaches each partition pin
  early by the insertion delay that the partition's view gives (its
  ``max_clock_tree_path``; a bank's and the router's registers are clocked
  about 173 ps after their pin at SS), so that the partition's registers
  are clocked with the top's.

The tree stage reports, for each corner, the mean clock arrival at the top's
registers and, for each partition, its pin arrival plus its insertion delay;
the flat timing reads the same arrivals on the extracted layout.

Hold repair
-----------

Sign-off and flat timing load one corner at a time, and each corner's port
budgets count from the register nearest that corner's own mean arrival. The
layout flow repairs the same way:

- Setup, and hold at SS, are repaired in sessions of SS alone.
- Hold at FF is repaired against FF's own budget references, the registers
  that a session of FF alone picks just before. SS is loaded beside it so
  that the repair keeps setup: in a session of FF alone the router's hold
  repair broke its setup by 16.3 ps (TNS 305 ps), which the next session of
  SS alone could not mend (route-3).
- Setup repair after a hold repair takes out no buffers: in the bank it took
  out 711 of the hold buffers that the session before had put in (route-3).
- The top's hold is repaired once the top is routed, on extracted wires, in
  one pass that routes only the nets it changes. On global routes the top's
  long clock branches are estimated late at the capturing registers: one
  buffer of a gated branch read 100 ps, FF alone read -57.6 ps of hold where
  extraction of the routed top read -38.2 ps, and the repair on that
  estimate added 1,562 buffers (route-3).

A repair aims at a margin at every end and at an extra margin at the ends
that a port reaches (ps):

=====================================  ======  ==============  ==============
Stage                                  Every   Ends from an    Output ports
                                       end     input port
=====================================  ======  ==============  ==============
after the tree (placement estimate)    8       +0 bank,        +0 bank and
                                               +7 router,      router, +11
                                               +11 top         top
on global routes (bank, router)        4       as above        as above
on the routed top, and its hold ECO    4       +11             +11
=====================================  ======  ==============  ==============

- Every end: flat timing reads each end inside a partition within 0.02 ps
  of the partition alone (flat-2), so no allowance for it is needed there.
  4 ps covers the estimate on global routes against sign-off's extraction,
  which read hold 1.8 ps worse in the bank and the router and 2.2 ps worse
  at the top in release 1.1 (signoff-2). Placement estimates read hold about
  6 ps better than global routes (bank: +8.0 ps after the tree, +2.4 ps on
  the global routes, route-3), so the tree stage aims 4 ps higher.
- Ends from an input port move with the reference: flat timing reads the
  router's up to 6.48 ps and the top's 10.58 ps worse than each level alone,
  and the bank's no worse (flat-2).
- The top's outputs: their reference moves by up to 10.9 ps between the
  top's own session and flat timing (eco-2).

These margins replace the fixed ones of release 1.1: 12 ps after the tree
and 8 ps on global routes at every end, and in the top's hold ECO 60 ps at
the outputs and 50 and 40 ps at SS and FF at ends from input ports.

Timing ECO
----------

The timing ECO may resize cells, swap their threshold within the 25% SLVT
share, add or take out buffers and move cells. It keeps the base's logic,
pins, pin order, outline, clock tree and the top's M8 and M9. Each level may
have at most 4% of its instances touched, counted on its routed base:

======  ============================  ========
Level   Instances of the routed base  Cap (4%)
======  ============================  ========
bank    13,844                        553
router  30,333                        1,213
top     10,233                        409
======  ============================  ========

The bank's and the router's are release 1.3's bases (route-4), and the
top's is the base routed on the partitions' abstracts with their metal
past the outline (gaps-1, signoff-6), where release 1.3's and 1.4's had
10,140 instances and a cap of 405; release 1.2's were 13,728, 30,330 and
10,576. Each round repairs setup at SS to 10 ps by sizes, threshold
swaps and buffers alone, and hold misses at FF, so a base that meets
0.943 ns with room keeps its layout: in release 1.3 the bank's and the
top's rounds change nothing, and the router's resizes 2 cells (route-4).
Release 1.2's rounds on the bank and the top moved 50 and 300 cells to the
regular threshold to give leakage back, which power-1 measured at 0.06 and
0.62 uW at TT, so they were dropped.

The plan first put the bank's cap at about 840, from the estimate of 21,000
cells made before synthesis (design review R22). A round counts every
instance added, removed, resized or moved against the base, over all rounds,
and stops before routing when the count passes the cap.

The top's own share of the insertion delay, from the ``clk`` pin to the
partitions' pins, is about 273 ps at SS, and the top's registers are
clocked at a mean of 464 ps at SS and 292 ps at FF, the partitions'
registers within 21 ps of them (tree stage, signoff-top-2). This share is
kept, for three reasons. No slack inside the exchange depends on it, since
every register of every level is balanced to the same mean and the port
budgets count from that mean. The clock has to travel from the west mouth
to a root in the north strip and from there down the die's height to the
southern partitions' pins, about 400 um, because no wire below M8 crosses
the router or a bank from east to west. And the two other topologies that
were tried, below, were worse. What the length costs is the insertion
delay that the chip's tree must match at the exchange's ``clk`` pin, and
its spread between SS and FF (172 ps), both given in the integration notes.

Two other trees were tried on the way and left behind (top-route-1). Feed
buffers beside each partition pin, hung on the root by one long net and
trimmed with delay cells, matched the top's registers within 12 ps on
placement estimates, but on the global routes the feeds' nets came some
170 ps later at FF and the trimmed branches no longer matched. A root
beside the west channel sent the east half's clock around the router.

Speed grade at 1.10 GHz
-----------------------

The exchange has a third revision: a speed grade at 1.10 GHz (0.909 ns) at
SS, 0.63 V and 100 C, made by timing ECO on the routed layouts, beside the
1.02 GHz base and the 1.06 GHz timing ECO, which stay as they are. Every
other requirement holds at the new period: hold at FF, uncertainty of 25 ps
(setup) and 8 ps (hold), 5% OCV, shift at 10 ns, the port budgets as shares
of the period (*Clocks and modes*), the IR-drop shares (*Power*), SLVT at
most 25% of a level's cells, DRC and LVS, and throughput and latency in
cycles. The grade keeps the RTL frozen at e6e1c70, the floorplan, pins,
outlines, macro placement, power grid and clock tree. Its sign-off
configurations are ``bank_fast``, ``router_fast`` and ``top_fast``, its
layouts are built in ``build/LEVEL/eco909`` and its views beside them.

Its frozen check compares each level with the signed-off 1.02 GHz base,
the database that the 1.06 GHz ECO starts from: logic, pins, pin order,
outline and clock tree, and the top's M8 and M9. The grid check covers
macro placement and the partitions' supply shapes, as for 1.06 GHz.

Where the grade starts
~~~~~~~~~~~~~~~~~~~~~~

Each level's 1.06 GHz layout timed at 0.909 ns on its extracted wires,
setup at SS and hold at FF, each corner in a session of its own (eco-3):

======  ======================  ======================  =========================
Level   Flow's timing           Sign-off's timing       Ends under +10 ps at SS
======  ======================  ======================  =========================
bank    +7.7 / +5.3 ps          +10.9 / +5.4 ps         1, an input port
router  -7.5 / +7.1 ps          -2.4 / +6.4 ps          68: 50 from input ports,
                                                        18 register to register
top     +5.7 / +11.9 ps         +11.8 / +11.6 ps        4, all from link inputs
======  ======================  ======================  =========================

The top's sign-off run also failed the router view's minimum period by
3.9 ps, which is the router's own register-to-register miss carried in its
1.06 GHz view.

Flat timing of the 1.06 GHz revision at 0.909 ns reads -3.9 ps of setup at
SS in function mode (TNS -8.6 ps), at the router's ingress queue
(``rank_q``), and +7.1 ps of hold at FF. The review's estimate (design
review R30) held: a level's worst end is a port end, which loses only the
share of the 34 ps that lies inside the level, and only register-to-register
ends lose all of it. No failing end is dominated by an SRAM's access or
setup, so the grade has no limit of that kind.

Rounds
~~~~~~

The grade's rounds continue from each level's 1.06 GHz database, are
numbered after its round 1, and count every instance changed since the base
against the base's table, over the rounds of both ECOs (design review R32):
553 in the bank, 1,213 in the router and 409 in the top. Each is a script
on the routed database that ends routed, filled and extracted, and the
partitions go first, since the top is repaired on their grade views.

- Round 2 repairs setup at SS to 10 ps by sizes, threshold swaps and
  buffers, then hold at SS, in a session of SS alone on the extracted wires
  of its start.
- Round 3 repairs hold at FF on the extracted wires of round 2, against the
  references that a session of FF alone picks, with SS loaded beside it,
  at the routed margins of *Hold repair* (4 ps at every end, 7 ps more at
  the router's input ends, 11 ps more at the top's input ends and outputs;
  design review R29 and R31). A buffer goes in only where setup keeps 10 ps
  at SS. Where the FF references read the ports' setup at SS later than
  SS's own reference does, the top's round keeps that much more: on
  release 1.4's top they read it 5.6 ps later, and a first try with 10 ps
  counted from the FF references left +5.5 ps at the link inputs in a
  session of SS alone; on the top routed again since (signoff-6) both
  read the same, and the round keeps 10.0 ps.

Each round reports setup and hold with the corners it loads, the instances
added, removed, resized and moved against the cap, and the SLVT share; a
session of each corner alone then reads the result (eco-3), and flat timing
reads setup and hold at the ends that each round reached.

======  ========================  ========================  ==================  =====
Level   Round 2, SS alone         Round 3, FF hold          Touched (cap)       SLVT
======  ========================  ========================  ==================  =====
bank    +7.7 to +10.3 ps          241 buffers,              267 (553)           0%
        1 buffer, 1 resize        24 resized
router  -7.5 to +10.2 ps          441 buffers,              578 (1,213)         0.45%
        82 resized, 1 buffer      52 resized
top     +8.1 to +20.7 ps          107 buffers,              143 (409)           0.01%
        1 resized                 35 resized
======  ========================  ========================  ==================  =====

Timed one corner at a time after round 3, the bank reads +10.2 ps at SS
and the router +10.2 ps, and +9.3 and +8.6 ps of hold at FF (eco-3). The
top's row is that of the top routed again on the partitions' new
abstracts (gaps-1): its rounds' own summaries read +20.7 ps at SS and
+12.5 ps of hold at FF after round 3, where release 1.4's top read
+10.2 and +11.9 ps one corner at a time (eco-3). Flat timing of the grade
reads +10.2 ps of setup at SS and +8.6 ps of hold at FF in function mode
(eco-3, signoff-6); the sign-off figures are under *Measured figures*.

The grade asks more of the exchange's neighbours: its port budgets leave
364 ps outside a cluster port and 455 ps on the link, where the 1.06 GHz
revision leaves 377 and 472 ps (design review R33), which the integration
notes state.

Memories
--------

===========  ======================  ===============  ========  ========
Use          Macro                   Size             Per lane  Per bank
===========  ======================  ===============  ========  ========
Partials     ``fakeregfile_128x64``  8.36 x 33.6 um   4         8
Descriptors  ``fakeram_256x64``      16.72 x 42.0 um  2         4
===========  ======================  ===============  ========  ========

Every SRAM is instantiated through a wrapper (``nrx_pram``, ``nrx_dram``) and
has a behavioural model with the LEF's pin names. Each SRAM clock pin is
clocked only at the edges that access it (*Memory clock gating*). The SRAMs' clock-to-output
is 218 ps, so each SRAM output is registered before any logic. All their pins
are on the left edge on M4. A partial SRAM read and write of one address at
the same edge is not relied on: the merge's bypass covers it.

Floorplan
---------

The die is a rectangle of about 3:2, tiled by the partitions with channels of
at most 10 um. The banks stand in two columns as one master: bank 0
north-west (R0) over bank 2 south-west (MX), bank 1 north-east (MY) over bank
3 south-east (R180), each with its lane and configuration pins on the edge
that faces the centre. The router stands in the centre column, taller than
wide (design review R10). The rest of the centre column, above and below the
router, holds the top's own logic. A horizontal channel between banks 0 and 2
opens on the west edge and carries the APB, step, status, scan, clock and
reset pins; the one between banks 1 and 3 opens on the east edge, carries the
link pins and holds the link adapter. Clusters 0 to 3 have their pins on the
north edge over the centre column and the two vertical channels, clusters 4
to 7 on the south edge.

Every partition pin must lie on a routing track of the top, in each of the
four bank placements. A bank's pins are all on M4 (pitch 48 nm, offset
12 nm), and its height is an odd multiple of 1.08 um, so that the pins of a
copy mirrored about x land on M4 tracks too. No height keeps both M4 and M6
pins on track under that mirror, which is why the bank has no M6 pins. The
upper banks start on the 2.16 um step of rows and M4 tracks, which makes the
horizontal channels between the banks 9.72 um (at 7.56 um the APB and link
wires overflowed their mouths at global route); the vertical channels are
8.64 um, the common step of rows and of the M4 and M6 tracks, which the
router's M4, M5 and M6 pins need.

Inside a bank the twelve SRAMs stand upright (R0 or MY) in columns along the
bank's outer edge, mirrored so that their pins face the lane logic, with a
pin-escape gap between columns (design review R9). The lane logic sits
between the SRAMs and the router-facing edge. Partitions route on M1 to M6
with their supply pins on M6, the top on M1 to M7; M8 and M9 carry power.

Cores are sized for the routed area, about 16% above the placed netlist's
cell area, because the clock tree, repair and hold buffers grow it (design
review R11): the bank at 56% and the router at 54% utilization of that routed
area. The outline figures below are the plan's first sizes; they are replaced
by the figures of the first synthesis in the section *Measured figures*.

======  ========================================================
Item    Plan
======  ========================================================
Bank    about 134 x 106 um (2,900 um2 of cells routed, 5,056 um2
        of SRAM)
Router  about 45 x 145 um (3,500 um2 of cells routed)
Die     about 333 x 222 um
======  ========================================================

Power
-----

Partitions have M1 rails and M5 and M6 straps at a 5.4 um pitch, with their
supply pins on M6. The M5 straps are counted from the west end of the rows,
which in the bank lies beside the SRAM block, and the bank's rails are doubled
on M2. SRAM power pins on M4 are reached by M5 straps across each macro. For IR
analysis a 128x64 SRAM draws 1.5 mW and a 256x64 SRAM 2.5 mW.

The 3% IR-drop limit of each rail is shared between the levels, since a
partition's own drop adds to the drop at its pins:

=========  ======  ==============================================
Level      Share   Measured, worst rail, 0.980 / 0.943 ns
=========  ======  ==============================================
Top        2.4%    release 1.3: 0.97% / 0.99%; release 1.2:
                   1.99% / 2.04%
Bank       0.6%    release 1.3: 0.45% / 0.47%; release 1.2:
                   0.38% / 0.39%
Router     0.6%    release 1.3: 0.33% / 0.34%; release 1.2:
                   0.28% / 0.29%
=========  ======  ==============================================

The first split, 2% at the top and 1% in each partition, was set before any
drop was measured. The partitions then used well under half of their share,
while the top's grid, which the timing ECO may not change, reached 2.04% at
0.943 ns because each bank draws 3% more at the faster clock (signoff-1). The
worst sum is 2.04% + 0.39% = 2.43%, so 0.4% of the partitions' unused share
moved to the top, and the 3% per rail is unchanged.

The top's grid joins the partitions' M6 pins to the chip's bump array. The
drop limits rest on the sign-off command's load, which adds those SRAM
figures to each SRAM view's own power: 78.5 mW of SRAM power in each bank,
where the figures alone give 22 mW. The whole exchange then draws 350 mW at
TT in the sustained workload (signoff-top-1), 500 mA from 0.7 V: 120 mA in
each bank, 16 mA in the router and 3 mA in the top's own logic. Nearly all
of a bank's current is drawn over its SRAM columns, 71.5 x 106.92 um, at
about 15 uA/um2. Release 1.3 gates the SRAM clocks and draws 176.6 mW in
the same workload (power-2); the grid, sized for 350 mW, is kept as it is,
and the drop limits are met with room (signoff-4).

The chip must feed the exchange from its bump array over the die:

- a bump of each supply every 43.2 um in both directions, VDD and VSS
  bumps in a checkerboard, 30.5 um apart;
- pads of 15 um, landing on every M9 strap of their supply that they cover.

The array is centred on the die, which gives 40 bumps of each supply. Fed at
the die's edge pins instead, the drop is several times the limit (see
*Measured figures*), so the exchange can't be fed from its sides.

The grid is sized from the drop allowed on each part of the path, with the
kit's resistances (0.380 ohm a square on M6, 0.401 on M7, and the same taken
for M8 and M9; 8.2 ohm a cut on V6 and V7, 6.3 on V8):

===============  ======  ===============================================
Part             Share   Design
===============  ======  ===============================================
M8/M9 mesh       0.5%    straps 1.8 um wide, 1.4 um apart, 6.4 um pitch
                         for each supply, on both layers
M7 and M6 pins   1.3%    straps 0.544 um wide every 10.8 um for each
                         supply, joined to every partition M6 pin that
                         they cross
Vias             0.1%    V6 arrays of 28 cuts at every crossing of an M7
                         strap with a partition's M6 pin, V7 and V8
                         arrays at every crossing
Margin           0.5%    the banks' current at 0.943 ns, and the grid's
                         share of the first split (2%), against which
                         the grid was designed
===============  ======  ===============================================

The mesh's sheet resistance for each supply is 0.401 x 6.4 / 1.8 = 1.43 ohm
a square. A bump's share of a bank's SRAM current, 27 mA over its 43.2 um
cell, spreads from a pad of about 8.5 um radius to the cell's equivalent
radius of 24.4 um, which drops (27 mA x 1.43 / 2 pi) x (ln(24.4 / 8.5) - 0.5)
= 3.4 mV, 0.5% of the supply. The old mesh (1.6 um straps every 21.6 um,
5.4 ohm a square, fed at one point a bump) dropped about four times as much
(signoff-top-1). M8 and M9 carry only the grid, so they may take 56% of
their tracks. The straps stay below 1.805 um, above which the deck wants two
cuts at each via, and keep the 1.0 um spacing of wide metal.

The sign-off analysis draws a partition's current at the middle of each of
its M6 pins, about 3 mA a pin of each supply in a bank. An M6 pin of
0.288 um has 1.32 ohm/um, so the segment between the nearest M7 strap and
that point is the largest part of the drop: at the worst pin of bank 3, 2.1
mA over 2.9 um of VSS pin, 8.0 mV (top-grid-1). M7 keeps the pitch of the
first pass. Pitches that put a strap pair over every partition's middle
would halve that segment, but each of the three that were tried changed the
top's clock tree and routing enough to break its timing or its routing
(top-grid-1), and M7 carries the top's own routing in the channels. A V6
array takes the current of 58 um2 of a bank, 0.9 mA, and drops 0.3 mV.

Area and power recovery
-----------------------

Release 1.1 placed 99,324 standard cells in the exchange, 13,301 of them
hold cells (census-1). Each level's recovery target is the number of its
hold cells that no check with one corner loaded needs at the stated margins
(8 ps at every end, 19 ps at the top's outputs and 10 ps at its input
ends), counted on release 1.1's routed databases at 0.943 ns by taking
cells out on paper, largest delay first, while every end they feed keeps
its margin at SS and at FF (census-2):

======  ===========  =================  ===================
Level   Hold cells   Target             At 4 ps every end
======  ===========  =================  ===================
bank    1,614        209 (16.0 um2)     729 (55.8 um2)
router  4,123        385 (29.5 um2)     1,578 (117.5 um2)
top     2,722        1,638 (138.7 um2)  1,829 (153.4 um2)
======  ===========  =================  ===================

The other classes that census-1 counts stay as needed: the clock trees, the
SRAM clock buffers, the port buffers, the three ``scan_en`` delay buffers,
repair at placement for slew and length, and setup repair, since the base
is the timing ECO's start and has to reach 0.943 ns within the 4% cap.
Scan adds no cell. The SRAM inputs' padding (100 cells in the bank) comes
from the SRAMs' own hold requirement and is repaired like any other end.

The strips above and below the router hold the top's own cells at 26% and
31% of their area (census-1). At half fill the top's cells would take
strips of 17.28 um, but the top's routing binds them at 25.92 um
(route-3, *Floorplan* below).

Release 1.2 takes out 318 of the bank's hold cells, 831 of the router's and
658 of the top's (census-3): the bank and the router meet their targets,
and the top misses its 1,638, since its input ends now take the 10.58 ps
by which flat timing reads them worse (*Hold repair*), which census-2's
margins did not hold.

Memory clock gating
-------------------

Each SRAM clock pin is driven by a clock gate of its own, enabled by that
port's access, so that an SRAM is clocked only at the edges that read or
write it. The SRAM views charge their clock pins at every edge whatever the
enables, and in release 1.2 the bank's twelve SRAMs drew 54.9 mW of the
bank's 84.3 mW in the sustained workload at TT, against 5.8 mW for all its
standard cells (power-1).

========================  ========  =====================  ================================
SRAM                      Pin       Gate                   Enable
========================  ========  =====================  ================================
``fakeregfile_128x64``    ``rclk``  ``u_read_gate``        ``read_enable`` (``ren_in``)
``fakeregfile_128x64``    ``wclk``  ``u_write_gate``       ``write_enable`` (``wen_in``)
``fakeram_256x64``        ``clk``   ``u_gate``             ``enable`` (``ce_in``)
========================  ========  =====================  ================================

The gates stand in the SRAM wrappers (``nrx_pram``, ``nrx_dram``), each
behind the wrapper ``nrx_macro_clkgate``, and take the same enable that
drives the SRAM's own enable pin. The SRAM's pins are driven as before, so
at every edge that an SRAM receives it sees the enables that it saw in
release 1.2, and an edge that it no longer receives was one at which it
neither read nor wrote. The lane's function is therefore unchanged:

- A read and a write of one partial address at one edge come through two
  gates, whose edges may arrive at different times. The merge's bypass
  already covers that read (*Bank lane*), so the word read is not used.
- A frozen R1 reads its entry again at every edge, since its first read data
  is gone by the time it moves on. Its read enable is high in each of those
  cycles, so the read gate passes each of those edges.
- Read data of a 128x64 SRAM holds between reads instead of going unknown at
  an edge without a read. No user relies on either.

The clock edge check (``make clock-edge-check``) counts, in the sustained
workload of the testbench, every edge at every SRAM clock pin of the chip
and every cycle that accesses that port, and fails on an edge without an
access or an access without an edge. On the release RTL all 80 ports of the
48 SRAMs match exactly; a copy with the read gates held open fails it.

Gate cells
~~~~~~~~~~

One gate drives one SRAM clock pin of 25 fF over the branch from the first
row to the pin, 3.9 to 57.1 um (route-4). The smallest gate (ICGx1) would
drive that with 357 to 488 ps of transition at SS, past the library's
320 ps and the SRAM view's 227 ps characterization (design review R26), and
the tree builder buffers no net with one sink. ``nrx_macro_clkgate``
therefore holds an ICGx5, which synthesis keeps with every other
instantiated gate. At the tree stage the SRAM clock pins see 65 to 144 ps of
transition at SS, and each gate runs 67 to 125 ps ahead of its SRAM
(route-4).

The gates take no scan enable (``SE`` is tied low), since no SRAM is on a
chain. In scan shift the SRAMs' enables follow the registers being
shifted, so an SRAM may be read or written at any shift edge, as it could
be in release 1.2, and its contents are unknown after shift. The sweep that
follows every reset writes every word to zero again. Before reset the gates'
enables may be unknown and so may the SRAMs' edges; after reset they come
from reset registers and the sweep.

Clock tree
~~~~~~~~~~

The tree stage finds every SRAM clock pin by query and the gate that drives
it, and stops if an SRAM clock pin has no gate or a bank has no gated SRAM
(design review R27). Before the tree it takes the gates off ``clk`` and
moves each gate to the first row beside its SRAM pin, so that the tree
builder neither treats them as leaves nor balances them. After the tree
each gate takes a buffer of its own, which stands at the driver of a tree
net between the leaf nearest the SRAM pin and the root. Every net of that
chain and every buffer size from BUFx2 to BUFx12f is tried in turn, and the
pair that clocks the SRAM nearest 12.8 ps after the register mean at SS and
11.4 ps after it at FF is kept, where release 1.2's SRAMs were clocked on
average. A gate hung on a net near the root without its own buffer loaded
that net with its branch and widened the register arrivals.

The tree stage reports each SRAM's arrival against the register mean, its
gate's feed, branch and transition, and its enable's slack before repair.
On the bank of route-4 the SRAM pins arrive 0.5 to 21.4 ps after the
register mean at SS (10.0 ps on average), and 5.6 ps before to 24.5 ps
after it at FF (3.1 ps on average).

Enable timing
~~~~~~~~~~~~~

A gate latches its enable while its clock is high, so the enable must meet
the gate's setup at the gate's own edge, which the tree puts 67 to 125 ps
ahead of the SRAM's. At 0.943 ns and SS an enable therefore has that much
less time than the SRAM's own enable pin. With ideal clocks at placement
the gate and its SRAM share one edge, so placement gives each gate's clock
pin a latency of -130 ps (design review R28), and placement and the tree
stage report each enable's slack at 0.943 ns and SS before repair:

=================================  =============  ==========
Worst enable slack, 0.943 ns, SS   Placement      Tree stage
=================================  =============  ==========
read, ``rclk`` (128x64)            +57.1 ps       +51.9 ps
write, ``wclk`` (128x64)           +323.1 ps      +320.5 ps
chip enable, ``clk`` (256x64)      +95.8 ps       +81.5 ps
=================================  =============  ==========

The read enables are the tightest, since a read is issued from the merge's
freeze and the inbound buffer's head in the same cycle (route-4).

Where an enable could not meet that budget, its gate would take an earlier,
registered superset of the access (a cycle in which the SRAM may be
accessed), since the SRAM's own enables still decide the access; such a
gate saves power only in the cycles outside the superset. Every enable met
its budget, so no gate takes a superset.

Power
~~~~~

At TT in the sustained workload the exchange draws 176.6 mW in the base,
where release 1.2 drew 350.1 mW, and a bank 41.0 mW against 84.3 mW
(power-2). The SRAM clock pins take 47.0 mW of the exchange's power
against 219.6 mW: a 128x64 SRAM's read and write clocks now pass 25% of the
edges in sign-off's steady window, and a 256x64 SRAM's clock 7%. Everything
else moves by less than 1 mW. With no traffic the estimate falls from
334.7 to 114.2 mW, since every gate then stays closed. The 88 mW of SRAM
figures that sign-off adds for IR analysis do not depend on the clock and
are now half of the total. The plan expected about 200 mW.

These figures rest on the SRAM views, which give one figure for each clock
edge whatever the SRAM does at it, and are estimates; so is the gain. The
gates change no grid, and the top's worst drop falls from 1.99% to 0.97%
at 0.980 ns (signoff-4).

Measured figures
----------------

Figures are entered here from the runs that made them, each named by its run
record under ``runs/``. Timing through the SRAMs rests on their typical-only
views, so those paths are estimates.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 258988b. Release 1.3 freezes it again at
commit e6e1c70, which puts a clock gate in front of every SRAM clock pin
(*Memory clock gating*); its reason is power-1, which found 219.6 mW of the
exchange's 350.1 mW on SRAM clock pins clocked whether or not they were
accessed. Nothing else in the RTL changed, and the router's and the top's
RTL are as at 258988b. The sizes are below; the outline of each level follows
from them and is fixed with it. After the freeze an RTL change needs a reason
from a sign-off report, a review or a failing test.
Cells and cell area are synthesis's at SS and 0.980 ns, before scan flops,
tree and repair; the routed core and cells are the final layouts' (standard
cells without fillers and taps).

======  =======  =====  ===========  =========  ==========  ===================  ==============
Level   Cells    Flops  Clock gates  Cell area  SRAM area   Routed core          Routed cells
======  =======  =====  ===========  =========  ==========  ===================  ==============
bank    10,688   4,825  75           1,915 um2  5,056 um2   130.46 x 106.92 um   13,832, 2,688 um2
router  23,150   8,669  139          4,207 um2  none        60.91 x 171.72 um    30,333, 5,572 um2
top     4,591    1,714  20           756 um2    none        339.12 x 223.56 um   10,135 of its own
======  =======  =====  ===========  =========  ==========  ===================  ==============

The placed exchange is 4 x 13,832 + 30,333 + 10,135 = 95,796 cells after the
tree and repair in release 1.3 (signoff-4), against the plan's estimate of
116,000 placed cells, and 4 x 10,688 + 23,150 + 4,591 = 70,493 from
synthesis. The bank's 20 SRAM gates, which synthesis keeps, bring its clock
gates from 55 to 75; its cells fell from 10,772 at the first freeze. The bank has every unit
of its lane pipeline at about half the estimated cells, because its storage
is mostly SRAM and its registers are 4,825 flops. Neither size is padded or
cut. ``INGRESS_DEPTH`` is 5, which brings the router nearest its planned
size (synth-1).

Floorplan
~~~~~~~~~

The bank's height holds three 128x64 SRAMs with margins and is an odd
multiple of 1.08 um (106.92 um, 396 rows). Its five SRAM columns take
71.5 um at the west edge, two of 256x64 and three of 128x64 (2, 2, 2, 3 and
3 high), each followed by a 2.59 um pin-escape gap, with 2.16 um between
stacked descriptor SRAMs (route-2: the router cannot reach the lowest output
pin of one that abuts the next), and the lane logic takes the remaining
59.0 um. All 453 pins are on the east edge, on M4. The router's height is
the two banks' heights and the channel between them, less a 25.92 um strip
for the top's own logic at each end; its 2,354 pins stand two tracks apart,
528 on the north edge (clusters 0 to 3), 528 on the south edge (clusters 4
to 7), 592 on the west edge (lanes 0, 1, 4 and 5, clock, reset and scan) and
706 on the east edge (lanes 2, 3, 6 and 7 and the link). All cluster pins
sit on the router's north and south edges, not at the ends of its side
edges: with cluster pins on the side edges the top's global route
overflowed at 4,712 edges (place-1).

==============  =====================  =========================================
Level           Core                   Figure
==============  =====================  =========================================
bank            130.46 x 106.92 um     55.5% utilization, target 56%
router          60.91 x 171.72 um      53.3% utilization, target 54%
top             339.12 x 223.56 um     ratio 1.52; channels 8.64 um and 9.72 um
==============  =====================  =========================================

Utilization is the routed standard-cell area without fillers and taps plus
the SRAM area, over the core. The project's own scripts hold it to within
half a point of the target and no more than 70%. Release 1.2 missed that
band in both partitions (55.4% and 53.3%): with fewer hold cells they route
into less area than their outlines allow, and the three narrower fits that
were tried made the top's routing fail where its wires cross into the east
bank column (route-3). Release 1.3's bank, with its SRAM gates and feed
buffers, is at 55.5% and within the band; the router is unchanged at 53.3%
and still misses it (signoff-4, signoff-5). The 1.10 GHz grade's hold
buffers bring the router to 53.6% and the bank to 55.6%, both inside their
bands (eco-3, signoff-5). The scripts also hold the SLVT share of every
level's cells to at most 25%, and the top's channels to at most 10 um, with
the two logic strips of the centre column, above and below the router,
counted as logic regions rather than channels.

Function
~~~~~~~~

Bench (bench-2): 8.000 contributions a cycle in the sustained workload;
5.478 a cycle with lanes drawn at random; a worst latency of 15 edges (14
from a cluster to a cluster, 15 to the link); keeper groups with an
expected count of 1 at 0.515 completions a cycle on one descriptor SRAM and
0.601 over both. Coverage is 100% of lines and branches in the bank and the
router and 99.1% and 99.0% in the top.

Layout
~~~~~~

The three revisions are built and judged from one clean checkout
(signoff-6; signoff-5 for release 1.4, whose partitions are the same), each
level on its own with its port budgets, setup at SS and hold at FF. Every level passes with the release bars, except the bank's and
the top's 1.06 GHz revisions, which pass every check but the frozen check,
which cannot run on an ECO layout that equals its base (``signoff/pending``),
and, at the top, the levels check, which follows the bank's open report.
The grade's frozen check runs, since its rounds change every level.

======  ===================  ===================  ===================  =====================
Level   Base, 0.980 ns       ECO, 0.943 ns        Grade, 0.909 ns      Clock at the registers
                                                                       (SS, sign-off)
======  ===================  ===================  ===================  =====================
bank    +31.9 / +5.4 ps      +20.9 / +5.4 ps      +11.2 / +7.9 ps      mean 200 ps, port
                                                                       skew 12 ps
router  +32.4 / +6.4 ps      +14.6 / +6.4 ps      +16.9 / +8.0 ps      mean 208 ps, port
                                                                       skew 11 ps
top     +76.8 / +11.1 ps     +51.8 / +11.1 ps     +30.4 / +11.4 ps     mean 417 ps, port
                                                                       skew 23 ps
======  ===================  ===================  ===================  =====================

Flat across the hierarchy in function mode, with the four bank placements
each timed in place: +67.1 ps of setup at SS and +7.1 ps of hold at FF at
0.980 ns, +30.1 ps and +7.1 ps at 0.943 ns, and +10.2 ps and +8.6 ps at
0.909 ns, where the worst setup path lies inside the router (``rank_q``).
In shift mode, at 10 ns, setup is +1,715.3 ps at SS and +3,363.9 ps at FF
(+1,715.7 and +3,364.0 ps in the grade), and hold is that of function
mode. The mean clock arrivals at every partition's registers and the top's
lie within 6.0 ps of each other at SS and 2.7 ps at FF (5.9 and 2.7 ps in
the grade; 17.6 and 13.0 ps on release 1.4's tops). Static drop on the
worst rail is 0.45% in the bank and 0.33% in
the router at 0.980 ns, 0.47% and 0.34% at 0.943 ns, and 0.49% and
0.36% at 0.909 ns, against each partition's 0.6%; at the top it is
0.97% at 0.980 ns, 0.99% at 0.943 ns and 1.00% at 0.909 ns, against its
2.4%, fed at the chip's bump array (power-2 gives the bank's rise and the
top's fall). The 1.06 GHz ECO touched 0 of the bank's 13,844 instances
(cap 553), 2 of the router's 30,333 (cap 1,213) and 0 of the top's 10,233
(cap 409); release 1.2's touched 50, 23 and 300 (route-3, route-4). The
grade's rounds bring the count since the base to 267, 578 (eco-3) and 143
(signoff-6; 158 of 405 on release 1.4's top).

Release 1.2 (signoff-3) read +34.2 / +8.0 ps in the bank, +29.9 / +7.0 ps
in the router and +97.9 / +12.1 ps in the top at 0.980 ns, and release 1.4
(signoff-5) +47.8 / +11.6 ps in the top. The top's worst setup path at
0.980 ns now runs from the link input ``link_in_data[62]`` to the enable of
the link adapter's class-1 skid clock gate against that port's budget,
and flat timing reads the same end at +80.1 ps; at 0.943 and 0.909 ns it
lies inside the step counter (``u_step_counter.left``).

Power
~~~~~

TT power of the exchange (four banks, the router and the top's own cells)
from the power census on the signed-off build, checked against sign-off's
own table (power-1 for release 1.2, power-2 for release 1.3, power-3 for
the 1.10 GHz grade of release 1.4). The SRAM
figures are estimates (*Memory clock gating*), and so are the figures with
no traffic, which come from propagated activity and not from a simulation.

======================  =================  =================  ===================
Case                    Release 1.2        Release 1.3        Of which a bank
                                                              (1.2 / 1.3)
======================  =================  =================  ===================
Workload, 0.980 ns      350.1 mW           176.6 mW           84.3 / 41.0 mW
Workload, 0.943 ns      360.0 mW           180.5 mW           86.7 / 41.8 mW
No traffic, 0.980 ns    334.7 mW           114.2 mW           82.6 / 27.4 mW
No traffic, 0.943 ns    344.2 mW           115.0 mW           84.9 / 27.6 mW
Workload, 0.909 ns      -                  183.3 mW (grade)   - / 42.4 mW
No traffic, 0.909 ns    -                  115.8 mW (grade)   - / 27.7 mW
======================  =================  =================  ===================

Of release 1.3's 176.6 mW, 47.0 mW are SRAM clock pins (219.6 mW in
release 1.2), 88.0 mW the SRAM figures that sign-off adds for IR analysis,
6.2 mW the SRAMs' leakage, and 35.2 mW the standard cells. The grade
draws 2.9 mW more than the 1.06 GHz revision at its faster clock: 51.0 mW
on SRAM clock pins, 88.0 mW of SRAM figures added by sign-off, 6.2 mW of
SRAM leakage, and 38.1 mW in the clock tree, the registers, the other
cells and the SRAMs' other pins. Its threshold swaps raise the router's standard-cell
leakage at TT from 16.31 to 17.40 uW in the workload (+6.7%), and the
bank's and the top's by 0.7% and 0.6% (power-3).

On the tops routed again since release 1.4 (signoff-6) the top's sign-off
report gives 176.4, 180.3 and 183.1 mW in the workload at 0.980, 0.943
and 0.909 ns, 0.2 mW under release 1.4's; the power census was not run on
them, so the table and the figures with no traffic are release 1.4's.
