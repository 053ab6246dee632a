Pyroxene-NRX protocol models
============================

The combining protocol is checked by three Murphi models under
``model/murphi``, explored exhaustively by Rumur. ``nrx_messages.m`` holds
the messages between two chips and their clusters, with the root of each
group on either chip. ``nrx_steps.m`` holds the step-completion counts of a
root chip and two children. ``nrx_lane.m`` holds one bank lane cycle by
cycle, with its partial and descriptor tables. All three are run by
``make model``, outside CI, and each run must finish in five minutes. Rumur
is the Debian package ``rumur`` (``make model-tools`` installs it). Its
generated C is compiled with ``-O2 -mcx16`` and run with two threads.
Outputs go to ``build/model``.

Message model
-------------

The two chips are called lower and upper, after their place in the up
order. Each chip has one lane, shared by every group, and one cluster that
contributes to and reads every group that its chip drives. The first
``LOWER_ROOTS`` groups have their root on the lower chip and the rest on the
upper chip. A group rooted on the upper chip is driven by both chips, so the
root's expected count is 2 (its cluster and the other chip's partial) and
the other chip's is 1. A group rooted on the lower chip is driven by the
lower chip alone, with an expected count of 1, as the up order requires.
The model holds, for each chip and class, the lane input buffer and the
return queue, each of one entry, and the partial of every group. A
completion reserves its return slot before it leaves the lane. The root
resolves a completion, counts it and queues the resolved word for its
cluster, and for the link if the other chip drives the group. The non-root
chip queues its partial for the link, and later looks up the final word that
comes down and queues it for its cluster. Link credits are the free entries
of the partner's lane input buffer of that class. A cluster sends step
``s+1`` of a group only after its own chip has counted the group for step
``s``, which is the step rule applied to each group alone. It allows more
interleavings than a ``STEP_GROUPS`` count or the system step barrier.

A message that the receiving state does not expect is an error: a
contribution whose step differs from the round in progress (a step drop), a
partial at a chip that is not the group's root, a final word at the root, or
a final word that the chip is not waiting for. The other checks are:

- no deadlock (Rumur's stuttering deadlock detection);
- every group can always finish its round on both chips and be read
  (liveness);
- the root's merged partial equals the OR of the contributions sent for the
  round, and every reader gets each group's resolved words in step order and
  the non-root chip gets the root's resolved word unchanged;
- the non-root chip waits for the final word only of the step its cluster
  sent, and a root round holds only contributions of its cluster's current
  step.

The model leaves out the cluster ingress queues, the link adapter's and the
router's link queues (link words go straight into the lane input buffer of
their class), credit return delays, the descriptor contents other than the
net type (tristate with pull-up), the loader, resets, more than one lane or
cluster a chip, and more than two chips. The buffers in the model are the
ones on the cycles of waits that design review R1 and the up-class cycle
below describe. Further queues lengthen those cycles and need more groups
in flight to close them.

``CYCLIC_ROOTS`` makes the upper chip drive the lower chip's groups too, so
that partials go up in both directions, one direction for each set of
groups. With one-entry buffers this deadlocks at four groups, two rooted on
each chip, and not at three.

Step model
----------

``nrx_steps.m`` has a root chip and two children. Group g is driven by the
early child alone, so the root expects one partial for it. Group h is driven
by the root's cluster and the slow child, so the root expects two. The root
counts both groups for its ``step_done`` (``STEP_GROUPS`` 2), and each child
counts its one group when the final word arrives. Step tags are two bits
wide, as at the ports. A true step number, modulo 8, travels with each word
for the checks only. The children's partials share one queue of two entries
at the root's link input, and each child has a one-entry channel for its
final words.

By default no chip starts step ``s+1`` until every chip has pulsed
``step_done`` for step ``s``, which is the system step barrier. The checks
are:

- a ``step_done`` pulse is given only when every group that the chip counts
  has completed exactly once under that tag, in the chip's current step;
  otherwise it is a false ``step_done``;
- no contribution meets a round of another step (a step drop), and a child
  gets final words only of its own step;
- no deadlock, and the system passes every barrier (liveness).

``SYSTEM_BARRIER`` false lets each chip start the next step on its own
``step_done``, which is the step rule as first written. ``HOLD_AT_ROOT``
then makes the root's link layer hold a child's words of a later step until
the root's own ``step_done``.

The model leaves out the lanes, the traffic classes and the return queues,
which the message model holds, the drive bits and their resolution, more
than two groups and deeper trees.

Lane model
----------

The lane is modelled edge by edge from the stages of the specification
(section *Bank lane*): ``R`` (partial read address sampled), ``D`` (read data
registered, the merge stage), ``W1``, ``W2``, ``W3``, ``DA`` (descriptor read
address sampled), ``DD`` (descriptor data registered, the resolver), the
descriptor write buffer, the down return queue and the final-word input
buffer. Each rule firing is one rising edge. The inputs of an edge are chosen
freely: a contribution, a loader operation (descriptor write, partial write,
descriptor read, partial read) or nothing, a final word arriving, and the
router taking a return word.

Sizes: two entries, expected count 2, one descriptor SRAM holding both
entries, ``DESC_WB_DEPTH`` 2, a return queue of 2, one net (a contribution
drives it to 1 or leaves it undriven) and a keeper net type. The descriptor
word is a configuration bit (standing for mask, type and counts) and the last
value. The loader issues one operation at a time, each waiting for the one
before it to leave the descriptor stage, and only to entry 0.

The model is checked against an in-order reference, which applies each
operation when it enters ``R``:

- the merged partial of every contribution, and every partial read, equal the
  reference (data and order);
- the last value that a completion resolves with is the reference's, so the
  youngest write-back is seen (R3);
- every descriptor read equals the reference, and whenever the lane is empty
  the partial and descriptor SRAMs equal the reference, so no loader write is
  overwritten by an older write-back (R8);
- the return queue is never overbooked, the write buffer never overflows,
  and the lane never stalls on its write buffer for more than three cycles
  running while the return queue has room (no stall forever).

The model leaves out the input buffers and their credits (an input is
offered at any edge), the up return queue (non-root completions reserve and
use it as root completions use the down queue), step tags and step drops
(which the message model holds), drive-0 bits and conflicts, the second
descriptor SRAM, and the resolved word's contents other than the last value.
To keep each run under five minutes it is run in two configurations: one
with a single loader operation in the run and no final words, which writes
configuration 1 and last value 1, and one with final words for entry 1 and
no loader operations.

Runs
----

Figures are from ``make model`` on the build machine, two threads, with the
state count and time that Rumur reports. Compiling the generated C of the
message model takes two to four minutes more, which is not counted.

==================  ==========================================  =============  =======
Run                 Configuration                               States         Time
==================  ==========================================  =============  =======
``messages``        4 groups rooted on the upper chip, fixed    202,662        19 s
                    drive bits
``messages_data``   3 groups rooted on the upper chip, drive    2,587,538      191 s
                    bits chosen freely
``messages_mixed``  5 groups, 2 of them rooted on the lower     263,990        28 s
                    chip, fixed drive bits
``steps``           system step barrier                         240            0 s
``lane``            one loader operation, no final words        2,647,653      208 s
``lane_finals``     final words, no loader operations           1,749,120      134 s
==================  ==========================================  =============  =======

The whole of ``make model`` took 21 minutes, most of it compiling. Times
vary with the machine's load: ``messages_data`` took 125 s on a quieter
machine.

The ``messages`` run is at four groups because that is the smallest number
at which the merged-class variant below deadlocks. Drive bits are chosen
freely only in the three-group run, which finishes in time. The
``messages_mixed`` run roots two groups on the lower chip, as many as the
smallest case in which the cyclic variant deadlocks, and three on the upper
chip, one more than that case. With three groups, one of them rooted on the
lower chip, the cyclic variant finds no deadlock (157,104 states). Six
groups took 244 s, too close to the limit.

``make model-r1`` runs the merged-class variant and passes when it finds its
deadlock. ``make model-mutants`` runs it and every other broken variant, each
of which must fail with its own message:

====================  ================================================  ==========================================
Run                   Change                                            Check that fails
====================  ================================================  ==========================================
``messages_r1``       ``MERGED_CLASSES`` true: one class for up and     deadlock (362 states)
                      down in every buffer
``messages_r5``       ``COUNT_AT_ZERO`` true: the child counts a group  step drop at the root (298 states)
                      when its count reaches zero
``messages_cyclic``   ``CYCLIC_ROOTS`` true, 2 groups rooted on each    deadlock (265 states)
                      chip and driven by both
``steps_own``         ``SYSTEM_BARRIER`` false: each chip starts the    false step_done (178 states)
                      next step on its own ``step_done``
``steps_hold``        as ``steps_own``, and ``HOLD_AT_ROOT`` true       deadlock (45 states)
``messages_merge``    the root overwrites seen-1 instead of ORing it    root partial differs from the
                                                                        contributions sent (81 states)
``lane_w3``           ``W3_BYPASS`` false                               merged partial differs (6,549 states)
``lane_r3``           ``DESC_BYPASS`` false                             completion used a stale last value
                                                                        (234,900 states)
``lane_r8``           ``WRITE_BACK_CANCEL`` false                       empty lane holds the in-order reference
                                                                        (296,582 states)
``lane_hold``         ``HOLD_WRITE_STAGES`` false                       merged partial differs (845,790 states)
====================  ================================================  ==========================================

With two threads the number of states explored before a variant fails
changes from run to run (872 and 362 for ``messages_r1`` in two runs, with
traces of the same length). ``make model-mutants`` took 17 minutes, run side
by side with ``make model``.

The bounded-stall invariant has not been seen to fail. With
``FULL_BUFFER_HOLDS_FINALS`` false and a return queue of 3, no
counterexample was found within 200 seconds, because final words then fill
the return queue and the stall is counted against the router.

Counterexamples and their testbench runs
----------------------------------------

Shared class (R1). With one class, both chips deadlock with four groups in
flight and one entry in each buffer. The root's return queue holds the final
word of group 2, already sent to the root's cluster and waiting for link
credit. The child's lane input holds a contribution that completes group 0
and waits for a return slot. The child's return queue holds the partial of
group 1, waiting for link credit. The root's lane input holds the child's
partial of group 3, which completes the root's round and waits for the
root's return slot. The testbench covers it with a link-partner model that
fills its own down-class buffer and holds its up-class credits under
sustained load, and checks that final words keep flowing.

Counting at zero (R5). The child completes step 0 of a group, counts it, and
its cluster sends step 1, which also completes. The step-1 partial reaches
the root while the root's round is still at step 0, waiting for the root's
cluster, and is dropped. The testbench covers it with the non-root run in
which each cluster sends the next step as soon as ``step_done`` allows, and
the run that breaks the rule and checks ``DROP_STEP``.

Roots on both chips (R16). With ``CYCLIC_ROOTS``, both chips deadlock with
four groups in flight, every waiting word in the up class. The lower chip's
return queue holds its partial of a group rooted on the upper chip, waiting
for link credit, and its lane input holds its cluster's contribution to a
second such group, which completes the lower chip's count and waits for an
up return slot. The upper chip holds its partial and its cluster's
contribution for two groups rooted on the lower chip in the same places.
Each chip waits for the other's up-class lane input, so keeping the classes
apart does not help. When every group's root is the highest chip that drives
it, only the lower chip sends partials, and everything in the upper chip's
up-class input completes into its down return queue, which never waits for
up traffic. The testbench holds one chip and cannot form this cycle. The up
order is an integration rule, and the reference model refuses a root
assignment whose up links form a cycle
(``test_cyclic_up_order_is_refused``).

A child four steps ahead (R17). With each chip starting the next step on its
own ``step_done``, the early child completes g for steps 0 to 4 before the
root's cluster or the slow child has sent h for step 0. The root counts g
under tags 0, 1, 2 and 3 and then 0 again, so the count of tag 0 reaches 2
and ``step_done`` is pulsed for step 0 while h is unfinished. The root's
cluster would then send h for step 1, which would meet h's round of step 0
and be dropped. The reference model's test
``test_early_child_gives_false_step_done_without_the_barrier`` plays this
sequence and shows the pulse and the step drop, and
``test_system_barrier_holds_early_child`` shows that the system step barrier
refuses the early child's step 1 until the root and the slow child have
pulsed step 0.

Holding early words at the root. If the root's link layer instead holds the
early child's words of step 1 until the root's own ``step_done`` for step 0,
the slow child's partial for step 0 can wait behind them in the same class.
The root never completes h, and the three chips deadlock.

Same-edge read (W3). Two contributions to one group enter the lane three
cycles apart. The second one's read is sampled at the edge at which the
first one's merge is written, so only ``W3`` holds the right copy. The
testbench covers it with two contributions to one group three cycles apart,
with an expected count of 2, and checks that the group completes.

Back-to-back keeper completions (R3). With an expected count of 2, a keeper
group gets an undriven and a driving contribution, then two undriven
contributions, one each cycle. The first completion changes the last value,
and its write is still in the write buffer, since the second completion's
read holds the SRAM, when the second completion reads the descriptor. The
testbench covers it with that sequence and checks the second resolved word.

Loader write after a completion (R8). Two contributions to a keeper group
complete it and change its last value, and a loader descriptor write to the
same group enters the lane in the next cycle. The write reaches the write buffer while the completion
is in the descriptor read stage, and the completion's later write-back of the
old word would replace it. The testbench covers it with a ``LOAD`` of a
keeper group issued right after the group's completing contribution,
followed by ``READ_DESC``.

Stall with the write stages running. A loader descriptor write is followed
by contributions to one entry in every cycle, so that completions wait for
room in the write buffer. If ``W2`` and ``W3`` moved on during the stall, the
contribution held in the merge stage would lose their copies. The testbench
covers it with contributions to one group in every cycle while the write
buffer is full, and checks the partial with ``READ_PARTIAL``.

Decisions for the specification
-------------------------------

The models settle these points, each of which the specification should state.

- A lane holds an operation that cannot enter the descriptor stage in
  ``W1``, and the read and merge stages behind it hold with it.
- During such a stall ``W1``, ``W2`` and ``W3`` hold as well, and ``W1``
  repeats its SRAM write, because an operation held in the merge stage still
  needs their copies of the partial.
- A partial read sampled at the same edge as a write to the same address
  returns the old word, and the merge takes ``W3``'s copy instead.
- A completion enters the descriptor stage only when its return queue has a
  free slot not already reserved, and when the write buffer's entries plus
  the writes that the descriptor read and resolver stages may still make are
  fewer than ``DESC_WB_DEPTH``.
- A loader descriptor write enters the write buffer under the same condition
  unless it replaces a buffered write to its entry.
- A descriptor read takes the youngest word as it leaves the read stage: the
  resolver's write-back of that cycle, else the youngest buffered write to
  that entry, else the SRAM word.
- At one edge the resolver's write-back enters the write buffer before a
  loader descriptor write, which then replaces it.
- A loader descriptor write cancels the write-back of a completion of the
  same entry that is in the descriptor read stage.
- The write buffer writes its oldest entry in any cycle in which that
  entry's SRAM is not read, and a completion's write-back is appended, not
  merged with an older one.
- A final word does not enter the descriptor stage while the write buffer is
  full.
- A root chip needs at least four groups in flight on one lane, with
  one-entry buffers, before a shared class can deadlock, so the testbench's
  R1 run must keep more than four groups of one lane in flight.
- Separate classes do not prevent a cycle of waits within the up class.
  Partials must go up between chips in one order for all groups: a chip
  sends partials only to chips above it, and the root of each group is the
  highest chip that drives it. Two chips that send each other partials
  deadlock with two groups rooted on each and one-entry buffers.
- No chip starts step ``s+1`` of any group until ``step_done`` for step
  ``s`` has been pulsed on every chip of the system. A chip's own
  ``step_done`` is not enough, because a chip four steps ahead reuses the
  tag of a step that its root still counts. The barrier must hold the
  clusters before they send. Holding words at the root's link layer instead
  can deadlock, since the early words share the up class with a slower
  child's words of the step before.
