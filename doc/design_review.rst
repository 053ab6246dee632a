Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets; R14 and R15
came later, from the implementation and the testbench, R16 to R19 from a
second review of the plan, R20 to R23 from a review of release 1.0, R24 and
R25 from the work on release 1.2, R26 to R28 from a review of the plan
for memory clock gating, and R29 to R33 from a review of the plan for the
1.10 GHz speed grade. Each finding
has the failing case, its severity, the fix taken into the specification (or
the reason for none) and the test or run that covers it. A finding counts as
closed only when its test or run passes. The status column says what has been
run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A root and a child share lane k. The child's return queue fills and its link credit reaches zero; the root's lane cannot take the child's partials because its return head is a final word waiting for credit from the child. The two chips deadlock under ordinary load.
     - serious
     - Up and down classes kept apart end to end: ready and credit bits per class, a queue per class in the link adapter, the router and the bank, a credit pool per class on each forward interface, a final-word path in each lane, and a completion reserves its return slot before its descriptor read.
     - Message model at two chips, and its merged-class variant that must deadlock; bench run ``nonroot`` against a link partner whose buffers fill
     - closed: model-1 finds the deadlock with merged classes; bench-1 ``nonroot`` passes
   * - R2
     - Two clusters have heads for lane 0 and one of them has an entry for idle lane 5 behind its head. Heads-only arbitration grants about 5.25 words a cycle with random lanes.
     - serious
     - Each queue offers its oldest entry for each lane, matched by a separable allocator; the target is stated for eight clusters on eight different lanes, the random-lane rate is measured and stated.
     - Bench run ``workload`` (figure ``contributions_per_cycle``, goal 8.0); bench run ``random_lanes`` (figure ``random_lane_rate``)
     - closed: bench-1, 8.000 and 5.602 a cycle
   * - R3
     - Keeper group, expected count 1: step S drives a bit to 1 and its last-value write is still buffered when step S+1 reads the descriptor and gets the old value.
     - serious
     - A descriptor read compares with the resolver stages and the descriptor write buffer and takes the youngest last value.
     - Lane pipeline model; bench run ``keeper``
     - closed: model-1 (bypass off is caught); bench-1 ``keeper`` passes
   * - R4
     - Expected count 1 on one descriptor SRAM needs a read and a write for every completion, halving the lane's rate.
     - serious
     - The last value is written only for keeper groups, only when it changes, and only in cycles when that SRAM is not read; the lane stalls only when the write buffer is full; the worst-case rate (one completion every two cycles) is stated.
     - Bench run ``keeper`` (rate on one SRAM)
     - closed: bench-1, 0.516 a cycle on one SRAM
   * - R5
     - A non-root chip counts a group when its own count reaches zero and pulses ``step_done``; its clusters send step S+1, which the root drops because its round is still at step S.
     - serious
     - A non-root group counts when its final word is queued; the step rule is an integration requirement.
     - Message model at two chips; bench run ``nonroot``; bench run ``errors`` (a contribution that breaks the step rule is dropped and counted)
     - closed: model-1 (counting at zero is caught); bench-1 ``nonroot`` and ``errors`` pass
   * - R6
     - An APB access is under way when ``presetn`` pulses; the next access takes the old acknowledge and is never executed.
     - serious
     - Four-phase handshake; the core latches a command at the request edge; the APB side raises a new request only when the synchronized acknowledge is low.
     - Bench run ``apb_reset``
     - closed: bench-1 ``apb_reset`` passes
   * - R7
     - ``rst_n`` reaches the port logic as a synchronous reset while the registered ready is still 1; a contribution offered in that cycle is lost.
     - moderate
     - Ready and ``out_valid`` fall from registers one edge before the logic behind them is reset (first gated by the asynchronously asserted reset, which R18 replaced).
     - Bench run ``core_reset``
     - closed: bench-2 ``core_reset`` passes
   * - R8
     - A loader descriptor write lands between a completion's descriptor read and its write-back, which rewrites the whole word with the old mask.
     - moderate
     - Loader operations enter the lane pipeline and pass the same compare and bypass; a descriptor write cancels older write-backs of its entry.
     - Lane pipeline model; bench run ``loader``
     - closed: model-1 (no cancel is caught); bench-1 ``loader`` passes
   * - R9
     - Twelve upright SRAMs along one bank edge need 218 um a lane against a bank of 110 to 123 um.
     - serious
     - Upright SRAM columns at the bank's outer edge, pins facing the lane logic, pin-escape gaps, wires over the front columns on M5 and M6.
     - Bank floorplan and placement runs; the project's floorplan check (orientation, keep-outs)
     - placed (place-3), floorplan check passes; open until routed
   * - R10
     - A square router in the centre column leaves two top regions of about 99 x 80 um, a fifth of the die.
     - serious
     - The router is taller than wide, and the top's own logic fills the rest of the centre column.
     - Top floorplan run; the project's channel width measurement
     - placed (place-3), channels 8.64 um; open until routed
   * - R11
     - Cores sized from the placed netlist put the router at 59 to 68% once scan, tree, repair and hold buffers are added.
     - moderate
     - Cores are sized for the routed area, 16% above the placed cell area.
     - Utilization measured by the project's floorplan check at placement and after routing
     - sized and placed (place-3); open until routed
   * - R12
     - A base layout repaired only to 0.980 ns leaves paths that fail at 0.943 ns, beyond the ECO's 4% budget.
     - moderate
     - The base layout is repaired against 0.943 ns and signed off at 0.980 ns.
     - ECO round records (WNS, TNS, instances changed per round)
     - open until the ECO
   * - R13
     - A lane credit returns five cycles after the grant that used it; fewer than five entries at a lane input run the lane below one word a cycle.
     - moderate
     - Every credit loop is buffered for its round trip: six entries a class at each lane input.
     - Bench run ``workload`` at full rate
     - closed: bench-1 ``workload`` at 8.000 a cycle
   * - R14
     - ``presetn`` pulses after the core has latched a command but before it raises the acknowledge. The next request sees the acknowledge low, rises, and takes the old command's acknowledge, so the new write is lost and a read returns stale data.
     - serious
     - The core's busy flag (set at latch, cleared when the acknowledge falls) crosses to ``pclk``; a new request waits until both the acknowledge and busy are low.
     - Bench run ``apb_reset`` (six rounds, the reset cut both before and after the core took the command)
     - closed: bench-1 ``apb_reset`` passes
   * - R15
     - Keeper groups with an expected count of 1 spread over both descriptor SRAMs complete at 0.40 a cycle, below the 0.5 that the plan promised for one SRAM: two router return entries over a five-cycle credit loop.
     - moderate
     - Three router entries for down words (0.6 a cycle), two for up words, whose single link output bounds them anyway.
     - Bench run ``keeper`` (figures ``keeper_rate``, ``keeper_spread_rate``)
     - closed: bench-1, 0.516 and 0.601 a cycle
   * - R16
     - Chip X is the root of groups A and chip Y of groups B, all in one lane, and each chip drives the other's groups. Each chip's up return queue fills with partials for the other, the next non-root completion in each lane finds no up return slot, and the up credits run out on both sides. Every waiting word is in the up class, so keeping the classes apart does not help.
     - serious
     - Integration rule: partials go up between chips in one order that holds for every group, and each group's root is the highest chip that drives it. The reference model refuses a root assignment whose up links form a cycle.
     - Message model run ``messages_mixed`` and its variant ``messages_cyclic``, which must deadlock; reference model tests of the up order
     - closed: model-2, ``messages_cyclic`` deadlocks at four groups, ``messages_mixed`` passes at five
   * - R17
     - Root M counts g, driven only by child C, and h, driven by M and a slow child D. C starts each step on its own ``step_done`` and completes g for steps 0 to 4 while h waits in step 0. Step 4 reuses tag 0, so M pulses ``step_done`` with h open, and M's next contribution to h is dropped. Holding C's words at M's link layer instead leaves D's step-0 partial behind them, and M hangs.
     - serious
     - Integration rule: no chip starts step s+1 of any group until ``step_done`` for step s has been pulsed on every chip (a system step barrier, kept by the chip-link layer or the system software).
     - Step model run ``steps`` and its variants ``steps_own`` (false ``step_done``) and ``steps_hold`` (deadlock); reference model tests of a child that finishes early; bench run ``errors`` (check ``early child``, alone as ``early_child``) and its bad variant in ``make tb-faults``
     - closed: model-2; bench run listed in bench-2
   * - R18
     - ``rst_n`` alone falls just before a ``clk`` edge in mid-traffic, and the reset gate pulls ``clusterN_in_ready`` low inside the setup window of a cluster that is not in reset: some of its flops see ready high and some low, and it stays corrupt. ``out_valid`` can do the same to a receive buffer. Static timing cannot see it, since the assertion has no phase relation to ``clk``.
     - serious
     - Both edges of ``rst_n`` are synchronized. Ready and ``out_valid`` fall from registers (the router's local reset, the link adapter's pin synchronizer) at a clock edge, and the logic behind them is reset one edge later.
     - Every bench run (control outputs change only at a rising ``clk`` edge); bench run ``core_reset`` (alone as ``reset_phase``) asserts ``rst_n`` at five phases in mid-traffic; ``make tb-faults`` shows the check failing with the asynchronous gate, as it failed on the RTL of commit 205bb5c
     - closed: bench-2
   * - R19
     - A cluster's receive buffer holds unread words when ``rst_n`` alone is pulsed and the exchange's credit count returns to its reset value. The cluster then reads those words and returns their credits, so the count exceeds the free space and the exchange overruns the buffer. The link has the same fault for each class.
     - serious
     - Integration rule: a core reset of the exchange also resets the receive buffers and credit logic on the other side of every output, and no credit is returned for a word that it discards.
     - Bench run ``core_reset`` (alone as ``receiver_reset``: every receiver full when ``rst_n`` alone is pulsed, occupancy never above the credit count) and its bad variant in ``make tb-faults``, in which the receivers keep their words and the overrun is caught
     - closed: bench-2
   * - R20
     - ``link_out_data[35]`` had +30.0 ps in flat timing at 0.980 ns and should keep about +11.5 ps at 0.943 ns, yet read +0.7 ps on the same data path. The 10.9 ps between the revisions went to the register that the port budget counts from (a bank's register with 30.0 ps of reconvergence credit in the base, a router register with 21.5 ps in the ECO), and the path carries six hold buffers that the base's repair added against a register picked for SS and FF together.
     - serious
     - The flat sessions list each clock's reference register and the credit of the worst ports. The top's second ECO round times every end one corner a session and takes out the hold buffers that no such check needs, keeping the repair's margins at SS and FF. The integration notes say which port figure the chip should trust, and hold the top's model to flat timing. The base's flow is kept and the cause is listed as a known weakness.
     - Flat timing of both revisions with references and credits; the top's ECO round and its sign-off; ``make top-flat-model-check``
     - closed: eco-2 (flat setup +21.4 ps, worst port +25.9 ps); signoff-2
   * - R21
     - The base's flat setup was recorded as +30.0 ps in both modes, while the shift sessions run at 10 ns and read +967.1 ps at SS and +2,955.2 ps at FF.
     - moderate
     - Each mode's flat figure is stated with its period in the records and the README.
     - Flat timing of both revisions in both modes, with the period in each summary line
     - closed: signoff-2
   * - R22
     - The plan put the bank's 4% ECO cap at about 840 instances, from the first estimate of 21,000 cells; the routed bank has 14,062 instances, so a round planned against 840 could pass the cap.
     - moderate
     - The caps are stated from the routed bases: 562 (bank), 1,260 (router) and 464 (top), and each round counts its touched instances against them.
     - The ECO's own count in each round, and its run on a bad input (``make eco-cap-fault``)
     - closed: eco-1, eco-2, signoff-2
   * - R23
     - The top's control mutant in the loader's select clear (``answers_q == 2'd1`` read as ``answers_q == 2'd0``, numbered 106 or 107 by the draw) survives every testbench run, and was argued equivalent without a proof.
     - none
     - No change. The loader's outputs are proved unchanged under two rules of its surroundings: a command starts only after the last one is done and not in the three cycles after a core reset (proved on the core registers), and a bank answers only operations that it has taken, apart from the two cycles of its own reset stage (taken from *Pyroxene-NRX interface*, *Bank partition ports*, not proved). The equivalence check failed on the loader alone and was undecided on the whole top.
     - ``make mutant-proof-top`` and its bad input ``make mutant-proof-top-fault``
     - open: proved under an assumed bank rule (mutants-7); the mutant stays a listed survivor
   * - R24
     - The flow's hold margins (12 ps after the tree, 8 ps on global routes) held an allowance for flat timing reading hold inside a partition 4 to 6 ps worse than the partition alone. Flat timing of release 1.1 reads every end inside a partition within 0.02 ps of its own figure; only ends from input ports differ, by up to 6.48 ps in the router and 10.58 ps at the top. Release 1.2 adds some 2,300 fewer hold cells at scan inputs across the exchange without it (census-3), and the top's inputs had no margin of their own.
     - moderate
     - Margins from measured spreads: 8 ps after the tree and 4 ps on global routes at every end, 7 ps more at the router's input ends and 11 ps more at the top's input ends and outputs (specification, *Hold repair*).
     - ``make flat-own-hold`` (flat-2) on each release; the sign-off and flat hold of signoff-3
     - closed: flat-2, route-3, signoff-3
   * - R25
     - The plan sized the strips above and below the router and the partitions' outlines by area alone. Every wire from the centre column to the link pins crosses into the east bank column through the channel between banks 1 and 3, and narrower strips (17.28 and 21.6 um) or narrower partitions moved the top's logic or the columns so that the top's global route overflowed there, or its detailed route did not converge.
     - moderate
     - The strips keep 25.92 um and the partitions their outlines; the utilization band of half a point is missed (55.4% and 53.3%) and listed.
     - The top's global and detailed route in each fit (route-3)
     - open: route-3; a fit that keeps the top's crossing was not found
   * - R26
     - The first plan put each SRAM clock pin behind the project's clock gate wrapper, which holds ICGx1. Driving one SRAM clock pin (25 fF) over the 3 to 55 um from the first row to the pin, ICGx1 gives 184 to 243 ps of delay and 357 to 488 ps of rising transition at SS, past the library's 320 ps and the SRAM view's 227 ps characterization, at all 20 gates of a bank. The tree builder buffers no net with one sink, and the timing ECO may not change the tree.
     - serious
     - The SRAM gates have a wrapper of their own, ``nrx_macro_clkgate``, which holds ICGx5 and which synthesis keeps; the base carries it (specification, *Memory clock gating*).
     - The tree stage's report of each gate's branch, transition and SRAM arrival; the bank's electrical and clock checks in sign-off
     - closed: route-4 (65 to 144 ps of transition at SS over branches of 3.9 to 57.1 um), signoff-4
   * - R27
     - The tree stage found the SRAMs by their clock pins on ``clk``. With the gates in, no SRAM pin is on ``clk``: its loops run zero times without an error, no SRAM feed is built, and the gates become ordinary leaves, so each SRAM is clocked a gate delay after the registers (about 100 ps late at FF), the layout that once took 2,981 hold buffers against 1,603.
     - serious
     - The tree stage finds each SRAM through its gate, takes the gates off the clock before the tree and moves them beside their pins, and after the tree feeds each gate through a buffer of its own from the tree net and buffer size that land the SRAM where release 1.2 clocked it. It stops on an SRAM clock pin that no gate drives and on a bank without gated SRAMs.
     - The tree stage's report of each SRAM's arrival against the register mean; the bank's hold cells by class against census-3; ``make tree-gate-fault``, the tree stage on a bank whose SRAM clock pins are on ``clk``
     - closed: route-4; the tree stage fails as it should in ``make tree-gate-fault``
   * - R28
     - At placement the clock is ideal, so a gate's clock pin and its SRAM's share one edge, and an enable reads only the 21 ps between the gate's setup and the SRAM's. The built tree puts the gate 76 to 243 ps ahead of its SRAM. CI stops at global placement and would show a margin that the tree removes.
     - moderate
     - Placement gives each SRAM gate's clock pin a latency of -130 ps, above the lead that the tree stage measures (67 to 125 ps in route-4). Placement and the tree stage report every enable's slack at 0.943 ns and SS before repair. An enable that could not meet it would take an earlier, registered superset of the access.
     - Placement and tree-stage reports of the enables' slack
     - closed: route-4; every enable meets its budget, so no gate takes a superset
   * - R29
     - The plan repaired hold at FF in a session of FF alone. The base repairs FF hold with SS loaded beside it, against references that an FF-only session picks, because a repair with FF alone broke the router's setup to -16.3 ps after the tree and -20.2 ps on global routes (route-3). At 0.909 ns the ends that miss FF hold are the ones that the SS round has just brought to its 10 ps margin, so such an end lands near -6 ps unseen.
     - serious
     - The grade's rounds repair as the base does: on the extracted wires of their start, setup and SS hold with SS alone (round 2), FF references from an FF-only session and FF hold with SS loaded (round 3), where a buffer goes in only if setup keeps 10 ps at SS counted from SS's own reference (specification, *Speed grade at 1.10 GHz*).
     - Each round's setup at SS after its FF pass, read in a session of SS alone (eco-3); the grade's sign-off
     - closed by eco-3 and signoff-5: after round 3 a session of SS alone reads +10.2 ps of setup at every level, and sign-off +11.2, +16.9 and +15.9 ps with hold +7.9, +8.0 and +11.6 ps; two first tries that lost setup (+5.4 ps in the bank, +5.5 ps at the top) were replaced
   * - R30
     - The plan took the whole 34 ps off every level's worst end (bank -13, router -19, top -5 ps). Those worst ends are port ends, which lose only the share that lies inside the level; at 0.909 ns they read about +10.9, -0.4 and +11.8 ps, and only register-to-register ends lose all 34 ps (flat -3.9 ps). Sized to the plan's figure, the rounds would spend cap and hold margin on port paths.
     - moderate
     - The rounds are sized from one timing run at 0.909 ns of each level's 1.06 GHz layout, with its failing ends by class and slack.
     - The grade's first timing record (eco-3)
     - closed: eco-3 reads +10.9, +11.8 ps (bank, top) and -3.9 ps flat from sign-off and flat timing as estimated; the router's sign-off reads -2.4 ps at ``link_in_data[0]``, 2.0 ps under the estimate
   * - R31
     - The ECO rounds pad missed hold to 2 ps against the level's own reference, while flat timing reads the top's input ends 10.58 ps and the router's up to 6.48 ps worse (flat-2). A top input end padded to +2 ps reads about -8.6 ps flat, and flat timing runs last with no repair after it.
     - moderate
     - The grade's rounds keep the routed margins of *Hold repair* at the ports (11 ps more at the top's inputs and outputs, 7 ps more at the router's inputs), and flat timing reports hold at the ends that each round touched.
     - Flat timing of the grade at FF, with each round's touched ends
     - closed by eco-3 and signoff-5: flat hold at FF at the ends each round touched is +19.8 ps at least, and +8.6 ps over all ends
   * - R32
     - The plan said the 1.06 GHz revisions stay signed off, while signoff-4 leaves the bank's and the top's open on the frozen check; it gave the caps as 562, 1,260 and 464, where release 1.3's bases allow 553, 1,213 and 405; and the ECO's base table is written at round 1 from that round's own source, so a grade restarting at round 1 on the router's 1.06 GHz database would not count its two resizes.
     - moderate
     - The plan states the status and release 1.3's caps; the grade's frozen check starts from the 1.02 GHz base, and its rounds are numbered 2 and 3 after the 1.06 GHz round and count against the base's table that round 1 writes.
     - The ECO's cap count in each round of the grade (eco-3)
     - closed: eco-3 counts the router's two resizes among its 578 touched instances
   * - R33
     - The grade keeps the port shares, so at 0.909 ns the exchange is signed off against 364 ps outside a cluster port and 455 ps on the link, where the cluster tiles closed to 377 and 472 ps at 1.06 GHz. A tile that uses its 1.06 GHz budget misses by 13 ps at every cluster port, and the link layer by 17 ps, which the exchange's sign-off cannot see.
     - moderate
     - The integration notes state that the grade needs cluster tiles and a link layer closed to 364 and 455 ps.
     - The integration notes' table of port budgets by revision
     - closed: the table and its note are in the integration notes (*Clocks*)

The IR-drop split changed after release 1.0: the 3% of each rail is shared
2.4% at the top and 0.6% inside each partition, where it was 2% and 1%
(specification, *Power*). The partitions measured 0.39% and 0.26% at most,
and the top 2.04% at 0.943 ns on the grid that the timing ECO keeps, a sum of
2.43%. The sign-off runs of signoff-2 check every level against the new
split.

Status
------

The runs named in the status column have their records under ``runs/``;
model-1 is the run of ``make model`` described in *Pyroxene-NRX protocol
models*.
