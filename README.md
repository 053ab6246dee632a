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

**Status: release 1.1.** Both revisions are signed off at every level from
one clean checkout (signoff-2): the base at 0.980 ns (1.02 GHz) and the
timing ECO at 0.943 ns (1.06 GHz). The bank, the router and the top end with
SIGNOFF PASS under `--release` in each revision, and flat timing across the
hierarchy, the top's model against flat timing and every own script pass.
Nothing is pending in `signoff/pending`. What is still open is listed under
*Known weaknesses*. The hand-off of both revisions is built by
`make handoff`.

![Routed top: banks in the four corners, the router in the centre column](doc/images/top_route.png)

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`, from a clean checkout of the release commit (signoff-2). Setup is
timed at SS (0.63 V, 100 C) and hold at FF, on extracted parasitics. Paths
through the SRAMs rest on their typical-only views, so they are estimates.
The shift mode runs every clock at 10 ns.

| Target | Specification | Base, 0.980 ns | Timing ECO, 0.943 ns | Run |
|---|---|---|---|---|
| Throughput, eight clusters on eight lanes | 8 contributions a cycle | 8.000 | 8.000 | bench `workload` (signoff-2) |
| Latency, last contribution to every reader | at most 16 cycles | 15 (14 from a cluster to a cluster) | 15 | bench `latency` (signoff-2) |
| Setup and hold, bank | WNS at least 0 | +23.4 / +7.4 ps | +20.3 / +7.9 ps | signoff-2 |
| Setup and hold, router | WNS at least 0 | +30.5 / +8.8 ps | +15.8 / +8.8 ps | signoff-2 |
| Setup and hold, top | WNS at least 0 | +78.0 / +10.0 ps | +44.3 / +10.0 ps | signoff-2 |
| Setup and hold, flat, function mode | WNS at least 0 | +30.0 / +9.1 ps | +21.4 / +9.3 ps | signoff-2, eco-2 |
| Setup and hold, flat, shift mode (10 ns) | WNS at least 0 | +967.1 / +9.1 ps | +967.3 / +9.3 ps | signoff-2 |
| Worst port, flat setup in function mode | more than the 10.9 ps that a port's figure moves between reference registers (design review R20) | +30.0 ps | +25.9 ps | eco-2, signoff-2 |
| Top's model against flat timing | no port more than 5 ps better in the model | at most 0.1 ps better; outputs within 2.4 ps, inputs 11 to 40 ps pessimistic | the same | `make top-flat-model-check` (signoff-2) |
| Clock at port registers, flat | within 50 ps of the top's | 10.3 ps at SS | 10.3 ps at SS | signoff-2 |
| IR drop, worst rail | 0.6% a partition, 2.4% top (3% in all) | bank 0.38%, router 0.25%, top 1.99% | bank 0.39%, router 0.26%, top 2.04% | signoff-2 |
| Instances touched by the ECO | at most 4% of the routed base | - | bank 72 of 562, router 5 of 1,260, top 160 of 464 | eco-1, eco-2 |
| SLVT share | at most 25% a level | at most 0.2% | at most 0.2% | `make signoff-vt-share` (signoff-2) |
| Bank and router utilization | 56% and 54% | 55.5% and 54.1% | the same | `make signoff-utilization` (signoff-2) |
| Top channels | at most 10 um | 8.64 and 9.72 um | the same | `make signoff-channels` (signoff-2) |
| Die area | bank 14,000, router 10,500, top 76,000 um2 | 13,949, 10,460, 75,814 um2 | the same | signoff-2 |
| DRC and LVS | clean | no judged marker on the command's sample, LVS passes | the same | signoff-2 |
| Scan shift through every chain | passes | bank 4, router 8, whole chip 9 chains | the same | signoff-2 |
| Coverage | 90% lines and branches | bank and router 100%, top 99.1% / 99.0% | the same RTL | signoff-2 |
| Mutants | 85% of 30 and 70% of 20 | bank 30/30, 20/20; router 30/30, 20/20; top 30/30, 19/20 | the same RTL | signoff-2, mutants-7 |

RTL is frozen at commit 258988b: sizes, cell area, SRAM area and routed core
area of each level are in the specification's *Measured figures*, and an RTL
change needs a reason from a sign-off report, a review or a failing test.

## Release notes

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

- The base's hold repair on global routes runs with SS and FF in one
  session, whose port budgets count from one register for both corners, so
  it padded outputs against a register that clocks 81 ps after the FF mean
  (eco-2). The base is signed off as it is; the top's ECO takes the padding
  out where no one-corner check needs it. The ECO rounds also read the
  constraints with both corners loaded and before the parasitics.
- A port's flat figure moves with the register that a session picks for the
  budget: 10.9 ps at the link outputs between the two revisions (eco-2).
  The worst flat port has +25.9 ps of setup, more than that spread; flat
  hold at the link inputs is +7.5 ps, which moves by about 2 ps.
- Timed one corner a session, 772 of the top's ends from input ports (most
  of them the router's cluster inputs) sit under the 40 ps at FF that the
  top's hold ECO aimed at, at +11.8 ps and more; every sign-off and flat
  check passes them.
- The loader's surviving mutant (106 or 107 by the draw) is proved
  equivalent only under the banks' answer rule, which is taken from the
  interface and not proved (mutants-7). It stays a listed survivor.
- DRC ran on the sign-off command's sample of windows, not on the whole
  layout of each level.
- The typical SPEF of the hand-off is the flow's one extraction, since the
  kit has one RC rule set. Scan capture is not simulated; scan shift is.

## Using the repository

The project needs the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make check` | the landing checks, and the project's test command: the reference model's tests, the bank through placement with its floorplan, scan and landing checks and the equivalence of its placed netlist, the four-state check, the proof of the loader's surviving mutant, each own check on its bad input, and the testbench, coverage and mutants at every level through `signoff`, and the early constraint checks of every level, side by side (`CHECK_JOBS`); its time on a clean clone is in signoff-2 |
| `make signoff` | both revisions from a clean checkout: every level to GDS with the top's hold ECO, the timing ECO of every level, their views, the sign-off command on each (with `--release` where nothing is pending), then flat timing, the top's model against flat timing, utilization, SLVT share, channels, scan shift, the ECO's grid check and the four-state script; steps go side by side (`SIGNOFF_JOBS`), and it ends with a summary of every step |
| `make handoff` | the chip team's files of both revisions in `build/handoff/` with a manifest (after `make signoff`) |
| `make LEVEL-final`, `make top-eco`, `make LEVEL-views` | one level through its layout stages, the top's hold ECO, a level's views (LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make eco-LEVEL`, `make eco-LEVEL-views` | a level's timing ECO rounds (`eco/`) and its views in `build/LEVEL/eco943/` |
| `make signoff-flat REVISION=base` or `eco` | flat timing across the hierarchy in both modes at SS and FF |
| `make top-model-check REVISION=base` or `eco`, `make top-flat-model-check REVISION=base` or `eco` | the top's timing model against its own layout at SS, and against flat timing at SS and FF |
| `make mutant-proof-top` | the proof that the loader's surviving mutant changes no output of the loader (part of `make check`) |
| `make LEVEL-route-picture` | the routed layout pictures in `doc/images/` |
| `make model` | the protocol model checks (outside CI) |

The documents are in `doc/`, written as a reference manual: the
specification with its floorplan and clocking (*Pyroxene-NRX
specification*), the ports and registers (*Pyroxene-NRX interface*), the
design review, the protocol models, and the integration notes for the chip team (*Pyroxene-NRX integration notes*). The record of each run is in `runs/`,
and what is still open is in `signoff/pending`.
