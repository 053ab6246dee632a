# Pyroxene-NRX

Pyroxene-NRX is the multi-driver net resolution exchange of an emulation
compute chip. Eight emulation processor clusters and the chip-link layer send
contributions for nets with several drivers (tristate buses, wired-AND and
wired-OR), packed 24 to a group with 4,096 groups a chip. The exchange merges
each group's contributions, resolves the group once every expected driver has
contributed, and returns the resolved word to every reader; chips combine
their groups by a tree reduction over the link. It is built in ASAP7 as a
router partition, four placements of one bank partition (two lanes and 12
SRAMs each) and a top, for 1.02 GHz and then 1.06 GHz by a timing ECO.

**Status: release 1.4.** The three revisions were built and judged from
one clean checkout (signoff-5): the base at 0.980 ns (1.02 GHz), the timing
ECO at 0.943 ns (1.06 GHz) and, new in release 1.4, a 1.10 GHz speed grade
at 0.909 ns, made by timing ECO rounds on the 1.06 GHz layouts with the RTL,
floorplan, pins, grid and clock tree unchanged. The bank, the router and
the top end with SIGNOFF PASS under `--release` in the base and in the
grade, and so does the router's 1.06 GHz revision. The bank's
and the top's 1.06 GHz revisions end SIGNOFF OPEN, as in release 1.3: the
sign-off command's frozen check stops on an ECO layout that equals its
base, and both rounds change nothing (`signoff/pending`, a `tool:` row
each, with a comparison of the files and the grid check standing in); the
top's levels check follows the bank's open report. Every other check of
both passes. Flat timing, the top's model against flat timing and every own
script pass in all three revisions, except the router's utilization in the
base and the 1.06 GHz revision (53.3%, outside the half-point band around
54%); the grade's router is at 53.6% and inside it. What is still open is
listed under *Known weaknesses*. The hand-off of the three revisions is
built by `make handoff`.

**Since release 1.4** the tops of all three revisions are new. Release
1.4's tops held two M3 wire ends 14 nm from the router's supply via pads,
under the kit's 18 nm, which the sign-off command's sampled DRC passed:
the partitions' abstracts stopped at their outlines, while their rails and
via stacks reach up to 23 nm past them (gaps-1). The abstracts now
obstruct that metal, the tops were routed again on them, and `make
metal-gaps` holds every metal gap on the whole die of every level to its
layer's least spacing. signoff-6 built and signed off the three revisions
from a clean checkout of commit 55870fa with the same verdicts as
signoff-5; the partitions' layouts are release 1.4's.

![Routed top: banks in the four corners, the router in the centre column](doc/images/top_route.png)

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`: signoff-6 is a clean checkout of commit 55870fa, after release
1.4, and signoff-5 one of the release commit, whose partitions are the
same. Setup is
timed at SS (0.63 V, 100 C) and hold at FF, on extracted parasitics. Paths
through the SRAMs rest on their typical-only views, so they are estimates,
and so is every power figure that includes the SRAMs. The shift mode runs
every clock at 10 ns.

| Target | Specification | Base, 0.980 ns | Timing ECO, 0.943 ns | Grade, 0.909 ns | Run |
|---|---|---|---|---|---|
| Throughput, eight clusters on eight lanes | 8 contributions a cycle | 8.000 | 8.000 | 8.000 | bench `workload` (signoff-5) |
| Latency, last contribution to every reader | at most 16 cycles | 15 (14 from a cluster to a cluster) | 15 | 15 | bench `latency` (signoff-5) |
| Setup and hold, bank | WNS at least 0 | +31.9 / +5.4 ps | +20.9 / +5.4 ps | +11.2 / +7.9 ps | signoff-5 |
| Setup and hold, router | WNS at least 0 | +32.4 / +6.4 ps | +14.6 / +6.4 ps | +16.9 / +8.0 ps | signoff-5 |
| Setup and hold, top | WNS at least 0 | +76.8 / +11.1 ps | +51.8 / +11.1 ps | +30.4 / +11.4 ps | signoff-6 |
| Setup and hold, flat, function mode | WNS at least 0 | +67.1 / +7.1 ps | +30.1 / +7.1 ps | +10.2 / +8.6 ps | signoff-6 |
| Setup and hold, flat, shift mode (10 ns) | WNS at least 0 | +1,715.3 / +7.1 ps | +1,715.3 / +7.1 ps | +1,715.7 / +8.6 ps | signoff-6 |
| Worst port, flat setup in function mode | more than the 10.9 ps that a port's figure moves between reference registers (design review R20) | +80.1 ps | +61.1 ps | +44.6 ps | signoff-6 |
| Top's model against flat timing | no port more than 5 ps better in the model | at most 0.2 ps better; up to 38.7 ps pessimistic | the same | the same | `make top-flat-model-check` (signoff-6) |
| Clock at port registers, flat | within 50 ps of the top's | 6.0 ps at SS, 2.7 ps at FF | the same | 5.9 ps at SS, 2.7 ps at FF | signoff-6 |
| TT power, sustained workload | about 200 mW in the plan for release 1.3 | 176.4 mW | 180.3 mW | 183.1 mW | signoff-6 (the top's report) |
| TT power, no traffic (estimate) | - | 114.2 mW | 115.0 mW | 115.8 mW | power-2, power-3 (release 1.4's tops) |
| IR drop, worst rail | 0.6% a partition, 2.4% top (3% in all) | bank 0.45%, router 0.33%, top 0.97% | bank 0.47%, router 0.34%, top 0.99% | bank 0.49%, router 0.36%, top 1.00% | signoff-6 |
| Instances touched since the base | at most 4% of the routed base | - | bank 0 of 553, router 2 of 1,213, top 0 of 409 | bank 267 of 553, router 578 of 1,213, top 143 of 409 | route-4, eco-3, signoff-6 (top) |
| SLVT share | at most 25% a level | at most 0.2% | at most 0.2% | at most 0.4% (router, 137 of 30,775) | `make signoff-vt-share` (signoff-6) |
| Bank and router utilization | 56% and 54%, within 0.5 points | bank 55.5% met, **router 53.3% missed** | the same | bank 55.6%, router 53.6%, both met | `make signoff-utilization` (signoff-6), route-3 |
| Port budgets outside the exchange | shares of the period | clusters 392 ps, link 490 ps | 377 ps, 472 ps | 364 ps, 455 ps | integration notes, *Clocks* |
| Top channels | at most 10 um | 8.64 and 9.72 um | the same | the same | `make signoff-channels` (signoff-6) |
| Die area | bank 14,000, router 10,500, top 76,000 um2 | 13,949, 10,460, 75,814 um2 | the same | the same | signoff-6 |
| Hold cells | recovery targets of census-2: bank 209, router 385, top 1,638 | bank 1,188, router 3,307, top 2,086: 426, 816 and 636 fewer than release 1.1 (**top missed**) | - | - | signoff-6 (cell census), census-3 |
| DRC and LVS | clean | no judged marker on the command's sample, no metal gap under the layer's least spacing on the whole die, LVS passes | the same | the same | signoff-6, gaps-1 |
| Scan shift through every chain | passes | bank 4, router 8, whole chip 9 chains | the same | the same | signoff-6 |
| Coverage | 90% lines and branches | bank and router 100%, top 99.1% / 99.0% | the same RTL | the same RTL | signoff-6 |
| Mutants | 85% of 30 and 70% of 20 | bank 30/30, 20/20; router 30/30, 20/20; top 30/30, 19/20 | the same RTL | the same RTL | signoff-6, mutants-7 |
| SRAM clock edges in the workload | one edge at each access and none without | all 80 ports of the 48 SRAMs | the same RTL | the same RTL | `make clock-edge-check` (signoff-6) |

The RTL is frozen at commit e6e1c70, which added the SRAM clock gates
(release 1.2's freeze was 258988b): sizes, cell area, SRAM area and routed
core area of each level are in the specification's *Measured figures*, and
an RTL change needs a reason from a sign-off report, a review or a failing
test.

## Release notes

### Since 1.4

Not a release: main after release 1.4, signed off by signoff-6 from a
clean checkout of commit 55870fa. The RTL, the partitions' layouts and
every limit are release 1.4's.

- The views step adds to each abstract the metal and vias that the layout
  draws past its outline, from the level's GDS
  (`scripts/abstract_overhang.py`): the rails of the first and last rows
  and the via stacks and strap ends on them, 9 to 23 nm past the north and
  south edges. The bank's abstract gains 3,500 rectangles, the router's
  3,628 and the top's own 11,568 (integration notes, *Timing models*).
- The tops of the three revisions were routed again on the partitions'
  new abstracts, which moves two M3 wire ends from 14 nm off the router's
  pads to the kit's spacing (gaps-1). They sign off with +76.8 / +11.1 ps
  (base), +51.8 / +11.1 ps (1.06 GHz) and +30.4 / +11.4 ps (grade) of
  setup and hold, against release 1.4's +47.8, +28.8 and +15.9 ps of
  setup; flat timing reads +67.1 / +7.1, +30.1 / +7.1 and +10.2 / +8.6 ps
  (signoff-6). The top has 2,086 hold cells, 188 more than in release 1.4.
- `make metal-gaps` measures every gap between metal shapes (M1 to M6 in
  the partitions, M1 to M9 in the top) on the whole die of every level and
  revision against the layer's least spacing, and `make signoff` runs it; `make metal-gaps-fault` shows it
  failing on a drawn layout with the same kind of gap. The row
  `*:metal_gaps` in `signoff/pending` says why it stands in for the
  sign-off command's DRC there.
- `make signoff` took 11,254 s for the three revisions (signoff-6).

### 1.4

The design of release 1.4 is that of commit 5f4d325, which signoff-5
built and signed off from a clean checkout with an empty build folder. It
adds the 1.10 GHz speed grade (0.909 ns) as a third revision, made by
timing ECO on the 1.06 GHz layouts; the RTL (freeze e6e1c70), the base and
the 1.06 GHz revision are release 1.3's, and release 1.3 stays buildable
from its commit, f481aef.

- Rounds 2 and 3 of each level (`eco/LEVEL_2.tcl`, `eco/LEVEL_3.tcl`) go
  on from the 1.06 GHz database: setup to 10 ps and SS hold in a session
  of SS alone, then FF hold at the routed margins against the references
  of an FF-only session with SS loaded, keeping 10 ps of setup counted
  from SS's own reference (specification, *Speed grade at 1.10 GHz*;
  design review R29 to R32; eco-3).
- Each round counts every instance changed since the base over both ECOs'
  rounds: 267 of 553 in the bank, 578 of 1,213 in the router, 158 of 405
  at the top (eco-3). The router takes 78 more SLVT cells (0.45%).
- Sign-off configurations `bank_fast`, `router_fast` and `top_fast`;
  `make signoff` builds, signs off and checks all three revisions, and
  `make handoff` delivers the grade's files beside the others.
- `make eco-slack-census` counts a layout's ends under +10 ps by class
  and slack bin, one corner a session, with the worst path of each class;
  flat timing of the grade reads setup and hold at the ends that each
  round reached.
- The integration notes give every port group's budget by revision: the
  grade needs cluster tiles closed to 364 ps and a link layer closed to
  455 ps (design review R33).
- The grade's hold buffers bring the router's utilization to 53.6%, inside
  its band; the base and the 1.06 GHz revision stay at 53.3%.
- The grade signs off with +11.2 / +7.9 ps (bank), +16.9 / +8.0 ps
  (router) and +15.9 / +11.6 ps (top) of setup and hold, +10.2 / +8.6 ps
  flat, and drops of 0.49%, 0.36% and 1.00% (signoff-5). It draws
  183.3 mW at TT in the sustained workload, 2.9 mW more than the 1.06 GHz
  revision, and its threshold swaps raise the router's standard-cell
  leakage by 6.7% (power-3).
- The grade's routed top is drawn in
  [doc/images/top_fast_route.png](doc/images/top_fast_route.png)
  (`make fast-top-picture`).
- `make signoff` took 12,291 s for the three revisions (signoff-5);
  `SIGNOFF_TOP_CORES` gives the tops' runs more cores than the
  partitions'.

### 1.3

The design of release 1.3 is that of commit f481aef, which signoff-4 built
and signed off from a clean checkout with an empty build folder; its
design (RTL, constraints, layout and ECO scripts, configurations) is that
of commit fe602f5, and the commits between add the notes on synthesis, the
ECO cap check's bad input and the sign-off record. The RTL is frozen again
at e6e1c70, for the reason that power-1 gives. Release 1.2 stays buildable
from its commit, d60d7bd.

- Each SRAM clock pin has a clock gate of its own, an ICGx5 that synthesis
  keeps, enabled by that port's access: the 128x64 SRAMs' read and write
  clocks by their read and write enables and the 256x64 SRAMs' clock by its
  chip enable (specification, *Memory clock gating*). TT power in the
  sustained workload falls from 350.1 to 176.6 mW, with no traffic from
  334.7 to 114.2 mW (power-2, estimates resting on the SRAM views).
- `make clock-edge-check` counts, in the workload, every edge at every SRAM
  clock pin against every access of that port, and fails on a copy with the
  read gates held open; it is a step of `make signoff` and `make check`.
- The tree stage finds the gates by query from the SRAM pins, takes them
  off the clock before the tree, places each beside its SRAM pin, and feeds
  each through a buffer of its own at the tree net and size that clock its
  SRAM where release 1.2 did (0.5 to 21.4 ps after the registers at SS). It
  stops on an SRAM pin without a gate, which `make tree-gate-fault` shows
  (design review R26, R27; route-4).
- Placement gives the gates' clock pins the lead that the tree gives them,
  and placement and the tree stage report every enable's slack at 0.943 ns;
  the worst is +51.9 ps, so no gate needs a registered superset of its
  access (design review R28).
- The top's scan enable nets and `presetn` are repaired at the stages that
  own them, not after routing; the routed stage repairs only the nets that
  break a limit on its own extraction (route-4).
- A soft keep-out 6.48 um deep at the mouth of the channel between banks 1
  and 3, where the top's detailed route did not converge (route-4).
- The timing ECO rounds repair setup to 10 ps by sizes, thresholds and
  buffers, and hold misses: the bank's and the top's change nothing, the
  router's resizes 2 cells. Release 1.2's threshold swaps gave back
  0.06 and 0.62 uW of leakage (power-1), and are gone.
- The bank's utilization is 55.5%, inside its band; the router's 53.3% is
  not.

### 1.2

The design of release 1.2 is that of commit d60d7bd, which signoff-3 built
and signed off from a clean checkout with an empty build folder. Its RTL is
release 1.1's. The commits after it add documents and run records; the
landing checks passed on them. Release 1.1 stays buildable from its commit,
6faf79a.

- Hold is repaired against each corner's own budget reference, as sign-off
  and flat timing read it: setup and SS hold in sessions of SS alone, FF
  hold against the registers that a session of FF alone picks, with SS
  loaded beside it to keep setup (specification, *Hold repair*; route-3).
- The margins come from measured spreads instead of fixed rules: 8 ps after
  the tree and 4 ps on global routes at every end, since flat timing reads
  each end inside a partition as the partition does (flat-2); 7 ps more at
  the router's input ends, 11 ps more at the top's input ends and outputs.
- The top's hold is repaired once it is routed, on extracted wires: its
  global-route estimate read 57.6 ps of hold missing where extraction read
  38.2 ps. Its hold ECO stage finds no end left to pad; it still buffers
  `presetn` and repairs the scan enable nets' slew (217 cells).
- Hold cells: bank 1,614 to 1,296, router 4,123 to 3,292, top 2,722 to
  2,064 (census-3). The bank and router pass their recovery targets; the
  top's 1,638 is missed (*Known weaknesses*).
- The timing ECO needs no setup rounds in the bank and the top: their
  rounds give leakage back by threshold swaps within the cap, and the top's
  removal round and its census are gone. The router's round is release
  1.1's.
- The strips above and below the router would take 17.28 um for the top's
  cells at half fill; they keep 25.92 um, the least at which the top routes
  (route-3).
- `make cell-census` and `make hold-census` count the cells that synthesis
  did not make and the hold cells that no one-corner check needs
  (census-1, census-2, census-3); `make flat-own-hold` compares each end's
  hold flat and alone (flat-2).
- `make signoff-utilization` now holds each partition within 0.5 points of
  its target, where it allowed 3 points below.

### 1.1

The design of release 1.1 is that of commit 6faf79a, which signoff-2 built
and signed off from a clean checkout with an empty build folder. It differs
from release 1.0 only in the timing ECO of the top; the base is unchanged.
The commits after it add documents, run records and the proof of the
loader's surviving mutant (mutants-7); the landing checks passed on them.

- The IR-drop limit of 3% a rail is shared 2.4% at the top and 0.6% in each
  partition, where it was 2% and 1% (specification, *Power*). The top's ECO
  reads 2.04% on the grid that the ECO keeps.
- The top's ECO has a second round (eco-2). It times every end in one
  session a corner and takes out 160 hold buffers that the base's repair
  added against a budget reference picked for SS and FF together. Flat setup
  at 0.943 ns rises from +0.7 to +21.4 ps, the worst port's from +0.7 to
  +25.9 ps, and output hold stays over 60 ps in the top's own timing.
- The flat timing lists each clock's budget reference and the reconvergence
  credit of the worst ports, and `make signoff` holds the top's timing model
  to flat timing (`make top-flat-model-check`).
- The top's ECO changes its database, so the sign-off command's frozen check
  runs and passes; the earlier `tool:` row is closed.
- The loader's surviving control mutant is proved to change no output of
  the loader, under the banks' answer rule, which is assumed
  (`make mutant-proof-top`, mutants-7).
- The routed top of the ECO revision is drawn in
  [doc/images/top_eco_route.png](doc/images/top_eco_route.png)
  (`make eco-top-picture`).

### 1.0

The design of release 1.0 (RTL, constraints, layout and ECO scripts,
configurations) is that of commit aa1411a, which signoff-1 built and signed
off from a clean checkout. The commits after it add one testbench check
(mutants-6), the run records and documents; the landing checks passed on
them (checks-2).

- The top's grid: M8 and M9 meshes of 1.8 um straps every 6.4 um, fed from
  a checkerboard bump array that the specification sets as a requirement on
  the chip (top-grid-1). The top's drop is 1.99% at the base clock.
- The exchange's pin order is written out: every cluster port in a quarter
  of the router's north or south edge, each top pin straight over its router
  pin, and ordered groups at the channel mouths (route-router-3).
- The top's hold ECO pads ends from input ports for the budget reference
  that other sessions pick, and repairs the scan enable nets' slew
  (signoff-top-2).
- The timing ECO to 0.943 ns: one round a level on the routed base, with its
  own sign-off configuration that keeps the base's logic, pins, outline,
  clock tree and grid frozen (eco-1).
- The hand-off of both revisions (`make handoff`), the integration notes
  (*Pyroxene-NRX integration notes*) and a check of the top's timing view
  against its layout (`make top-model-check`).
- Testbench checks for the last mutant survivors (mutants-5, mutants-6), and
  the landing checks side by side (checks-2).
- Not signed off: the top's ECO, whose drop is 2.04% at 0.943 ns and whose
  frozen check the command can't run on an unchanged layout
  (`signoff/pending`).

## Known weaknesses

- The bank's and the top's ECO revisions are not signed off with
  `--release`: the sign-off command's frozen check stops with "frozen.start
  is the final layout itself" on an ECO layout that equals its base, and
  neither round changes anything, since both bases meet 0.943 ns. The rows
  `bank_eco:frozen` and `top_eco:frozen` in `signoff/pending` say so; in
  their place `make signoff` compares the files and runs the grid check
  (`make eco-grid-bank`, `make eco-grid-top`). The top's ECO revision is
  also open on its levels check, which stays open while the bank's ECO
  report is. Every other check of both revisions passes. Sign-off 1.6d
  stops the same way (frozen-1).
- The router's utilization in the base and the 1.06 GHz revision is
  53.3%, outside the half-point band around 54%, since its cells route into
  less area than its outline allows. The fits tried for release 1.2 made
  the top's routing fail (route-3); none was tried since. The bank's 55.5%
  is inside its band, and in the grade both are (55.6% and 53.6%).
- Power figures that include the SRAMs are estimates: the SRAM views give
  one figure for every clock edge whatever the SRAM does at it. The
  figures with no traffic come from propagated activity, not from a
  simulation (power-2, power-3), and were not taken again on signoff-6's
  tops, whose own cells draw 1.7 mW of the 176.4 mW.
- The bank's SRAMs are clocked between 5.6 ps before and 24.5 ps after the
  registers' mean at FF; lane 0's late descriptor SRAMs take 68 of the
  bank's 85 hold cells at SRAM inputs, where release 1.2 had 43 (power-2).
- The top's recovery target (1,638 hold cells, census-2) is missed: the
  top has 2,086 hold cells against release 1.1's 2,722 (signoff-6's cell
  census; release 1.4 had 1,898). Its input ends take 11 ps more margin
  than census-2 assumed, since flat timing reads them 10.58 ps worse
  (flat-2).
- The 1.06 GHz timing ECO rounds read the constraints with both corners
  loaded and before the parasitics, and repair hold against one reference
  for both. The grade's rounds do not: they repair as the base's flow does
  (eco-3).
- The grade's round 3 at the top keeps its setup margin above the
  difference between the FF references' reading of the worst setup end
  and round 2's session of SS alone (0.0 ps on signoff-6's layouts, 5.6 ps
  on release 1.4's); an end whose reference moves by more than the worst
  end's would not be covered. The round's own summary reads +20.7 ps after
  it, and the top's sign-off +30.4 ps (signoff-6).
- The flow's own timing reads the grade's worst port ends 3 to 6 ps worse
  than sign-off does (eco-3), since each picks its own reference register
  and extracts its own wires; the rounds aim at the flow's figures.
- The grade needs cluster tiles closed to 364 ps and a link layer closed
  to 455 ps at their ports (integration notes, *Clocks*); the exchange's
  sign-off holds only its own side of each budget.
- A port's flat figure moves with the register that a session picks for the
  budget, by up to 10.9 ps (eco-2). The worst flat port has +61.1 ps of
  setup at 0.943 ns and +44.6 ps at 0.909 ns (signoff-6).
- The loader's surviving mutant (106 or 107 by the draw) is proved
  equivalent only under the banks' answer rule, which is taken from the
  interface and not proved (mutants-7). It stays a listed survivor. No
  mutant was drawn whose only effect is on an SRAM gate's enable; such a
  mutant changes power and not function, and the clock edge check, not the
  testbench, would see it.
- The sign-off command's DRC runs the kit's deck on a sample of windows
  (36 of 154 in the bank, 36 of 126 in the router, 157 of 782 in the top),
  and the deck's M1.S.1 to M3.S.1 leave out every spacing marker that
  touches an edge of 36 nm or less: release 1.4's tops passed it with two
  M3 wire ends 14 nm from the router's pads (gaps-1). The row
  `*:metal_gaps` in `signoff/pending` says so; `make metal-gaps` stands in
  on the whole die of every level, but only against each layer's least
  spacing. The kit's wider spacings at short edges (25 to 31 nm on M1 to
  M3) and its other rules are judged on the sampled windows alone.
- The drop with the top fed at its edge pins alone was not run on release
  1.3 or 1.4, nor on signoff-6's tops.
- The typical SPEF of the hand-off is the flow's one extraction, since the
  kit has one RC rule set. Scan capture is not simulated; scan shift is.
- The APB access bounds are simulated with no metastability and no delay
  on the crossing's paths. The extra edge of a metastable first stage and
  the margin of the 6.5 ratio rest on the derivation in the
  specification's *Clock domain crossing* (crossing-1). So does the second
  `pclk` edge after a held access ends, to which the core's reset can show
  at a `clk` slower than 6.5 times `pclk`, and the 27 ns bound on a core
  reset that lets a command run after its access ends with `apb_pslverr`
  (specification, *Reset*; crossing-2). The first access after an APB
  reset that cut a loader command is not bounded.
- A core reset whose synchronized form lasts less than three `pclk` cycles
  can let a core register access end with `apb_pslverr` although its
  command is executed after the reset: a request that reaches the core in
  the last `clk` period before the release, or after it, is taken as a new
  command, while the reset still shows on the APB side. `make
  crossing-check` sees it with resets of 3.6 to 19.9 ns (crossing-2). The
  specification states it and the integration notes ask for `rst_n` low
  for at least four `pclk` cycles; the design is unchanged.
- The testbench, which the sign-off command's lock check holds equal to its
  reference copy, allows six wait states on a core register access while
  its comment says six cycles, and it runs at the rated clocks only;
  `make crossing-check` holds the interface's bounds in its place. Run at
  2.1 ns and slower, its `apb_reset` run fails: the first access after a
  reset that cut a `LOAD` waits for the command, which the specification
  allows, beyond the testbench's six wait states (crossing-1).

## Using the repository

The project needs the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make check` | the landing checks, and the project's test command: the reference model's tests, the bank through placement with its floorplan, scan and landing checks and the equivalence of its placed netlist, the four-state check, the clock edges at every SRAM pin in the workload, the APB access bounds, the proof of the loader's surviving mutant, each own check on its bad input (the metal gap check on a drawn layout among them), and the testbench, coverage and mutants at every level through `signoff`, and the early constraint checks of every level, side by side (`CHECK_JOBS`); its time on a clean clone is in signoff-5 |
| `make signoff` | the three revisions from a clean checkout: every level to GDS with the top's hold ECO, the 1.06 GHz timing ECO and the 1.10 GHz grade of every level, their views, the sign-off command on each (with `--release` where nothing is pending), then flat timing, the top's model against flat timing, utilization, SLVT share, channels, scan shift, the ECO's grid check, the metal gap check on the final GDS of every level, the four-state script and the SRAM clock edge check; steps go side by side (`SIGNOFF_JOBS`), and it ends with a summary of every step |
| `make handoff` | the chip team's files of the three revisions in `build/handoff/` with a manifest (after `make signoff`) |
| `make LEVEL-final`, `make top-eco`, `make LEVEL-views` | one level through its layout stages, the top's hold ECO, a level's views (LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make eco-LEVEL`, `make eco-LEVEL-views` | a level's 1.06 GHz timing ECO round (`eco/LEVEL_1.tcl`) and its views in `build/LEVEL/eco943/` |
| `make eco-LEVEL-fast`, `make eco-LEVEL-fast-views` | a level's 1.10 GHz grade rounds (`eco/LEVEL_2.tcl`, `eco/LEVEL_3.tcl`) on its 1.06 GHz database, and its views in `build/LEVEL/eco909/` |
| `make eco-slack-census LEVEL=L` | a level's routed layout timed at a revision's clock, setup at SS and hold at FF in a session of one corner each, with the ends under +10 ps by class and slack bin and the worst path of each class (`CENSUS_LAYOUT`, `CENSUS_PERIOD_PS`, `CENSUS_OUT`) |
| `make signoff-flat REVISION=base`, `eco` or `fast` | flat timing across the hierarchy in both modes at SS and FF; for the grade, also at the ends that each of its rounds reached |
| `make top-model-check REVISION=base`, `eco` or `fast`, `make top-flat-model-check REVISION=...` | the top's timing model against its own layout at SS, and against flat timing at SS and FF |
| `make cell-census CENSUS_BUILD=DIR CENSUS_OUT=DIR`, `make hold-census ...` | the cells that synthesis did not make, by class, stage, area and TT power, and the hold cells that no one-corner check needs at the stated margins, of a signed-off build |
| `make power-census CENSUS_BUILD=DIR CENSUS_OUT=DIR` | a signed-off build's TT power at every level and for the exchange, by part (SRAM clock and other pins, the SRAM figures that sign-off adds, clock tree, registers, other cells, leakage), in the sustained workload and with no traffic, checked against sign-off's own per-instance tables; the leakage of the three revisions |
| `make flat-own-hold FLAT_SOURCE=DIR CENSUS_TABLES=DIR OUT=DIR` | each end's hold in flat timing against its level's own |
| `make clock-edge-check`, `make clock-edge-fault` | every edge at every SRAM clock pin in the sustained workload against that port's accesses, and the same on a copy with the read gates held open, which must fail (both part of `make check`) |
| `make crossing-check`, `make crossing-fault` | every APB access of the top timed against the interface's bounds at five `clk` periods from 0.909 to 2.49 ns, and the core's reset state on the APB side, also when a short core reset meets a write held in the crossing; the same with a `clk` below the crossing's ratio, two broken slaves and a core side that ignores the held request, which must fail (both part of `make check`, crossing-1, crossing-2) |
| `make metal-gaps`, `make metal-gaps-fault` | every gap between two shapes of one metal layer (M1 to M6 in the partitions, M1 to M9 in the top) on the whole die of each level's final GDS in each revision, against the layer's least spacing (`scripts/metal_gaps.py`, reports in `build/checks/metal_gaps/`); the same on a drawn layout with a wire end 14 nm from an M3 pad and one 20 nm from an M5 strap end, which must fail (part of `make check`, gaps-1) |
| `make tree-gate-fault` | the tree stage on a bank whose SRAM clock pins are on `clk` without gates, which must stop (part of `make check`) |
| `make mutant-proof-top` | the proof that the loader's surviving mutant changes no output of the loader (part of `make check`) |
| `make LEVEL-route-picture`, `make eco-top-picture`, `make fast-top-picture` | the routed layout pictures in `doc/images/` |
| `make model` | the protocol model checks (outside CI) |

The documents are in `doc/`, written as a reference manual: the
specification with its floorplan and clocking (*Pyroxene-NRX
specification*), the ports and registers (*Pyroxene-NRX interface*), the
design review, the protocol models, and the integration notes for the chip team (*Pyroxene-NRX integration notes*). The record of each run is in `runs/`,
and what is still open is in `signoff/pending`.
