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

**Status: release 1.0.** The base design at 0.980 ns (1.02 GHz) is signed
off at every level: the bank, the router and the top each end with SIGNOFF
PASS, and flat timing across the hierarchy and every own script pass
(signoff-1). The timing ECO to 0.943 ns (1.06 GHz) is signed off for the bank
and the router. The top's ECO is **not signed off**: its static drop at the
faster clock is 2.04% against its 2%, and the sign-off command's frozen check
can't judge a round that changed nothing (`signoff/pending`). The hand-off of
both revisions is built by `make handoff`.

![Routed top: banks in the four corners, the router in the centre column](doc/images/top_route.png)

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`, from a clean checkout of the release commit (signoff-1). Setup is
timed at SS (0.63 V, 100 C) and hold at FF, on extracted parasitics. Paths
through the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Base, 0.980 ns | Timing ECO, 0.943 ns | Run |
|---|---|---|---|---|
| Throughput, eight clusters on eight lanes | 8 contributions a cycle | 8.000 | 8.000 | bench `workload` (signoff-1) |
| Latency, last contribution to every reader | at most 16 cycles | 15 (14 from a cluster to a cluster) | 15 | bench `latency` (signoff-1) |
| Setup and hold, bank | WNS at least 0 | +23.4 / +7.4 ps | +20.3 / +7.9 ps | signoff-1 |
| Setup and hold, router | WNS at least 0 | +30.5 / +8.8 ps | +15.8 / +8.8 ps | signoff-1 |
| Setup and hold, top | WNS at least 0 | +78.0 / +10.0 ps | +44.3 / +10.0 ps | signoff-1 |
| Setup and hold, flat, both modes | WNS at least 0 | +30.0 / +9.1 ps | +0.7 / +7.8 ps | signoff-1 |
| Clock at port registers, flat | within 50 ps of the top's | 10.2 ps at SS | 10.3 ps at SS | signoff-1 |
| IR drop | 1% a partition, 2% top | bank 0.38%, router 0.25%, top 1.99% | bank 0.39%, router 0.26%; top 2.04%: **fails** | signoff-1, top-grid-1 |
| Instances touched by the ECO | at most 4% a partition | - | bank 0.51%, router 0.02%, top 0 | eco-1 |
| SLVT share | at most 25% a level | at most 0.2% | at most 0.2% | `make signoff-vt-share` (signoff-1) |
| Bank and router utilization | 56% and 54% | 55.5% and 54.2% | the same | `make signoff-utilization` (signoff-1) |
| Top channels | at most 10 um | 8.64 and 9.72 um | the same | `make signoff-channels` (signoff-1) |
| Die area | bank 14,000, router 10,500, top 76,000 um2 | 13,949, 10,460, 75,814 um2 | the same | signoff-1 |
| DRC and LVS | clean | no judged marker on the command's sample, LVS passes | the same | signoff-1 |
| Scan shift through every chain | passes | bank 4, router 8, whole chip 9 chains | the same | signoff-1 |
| Coverage | 90% lines and branches | bank and router 100%, top 99.1% / 99.0% | the same RTL | signoff-1 |
| Mutants | 85% of 30 and 70% of 20 | bank 30/30, 20/20; router 30/30, 20/20; top 30/30, 19/20 with the check of mutants-6 (18/20 before it) | the same RTL | signoff-1, mutants-6 |

RTL is frozen at commit 258988b: sizes, cell area, SRAM area and routed core
area of each level are in the specification's *Measured figures*, and an RTL
change needs a reason from a sign-off report, a review or a failing test.

## Release notes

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

## Using the repository

The project needs the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make check` | the landing checks, and the project's test command: the reference model's tests, the bank through placement with its floorplan, scan and landing checks and the equivalence of its placed netlist, the four-state check, each own check on its bad input, and the testbench, coverage and mutants at every level through `signoff`, and the early constraint checks of every level, side by side (`CHECK_JOBS`); its time on a clean clone is in checks-2 |
| `make signoff` | both revisions from a clean checkout: every level to GDS with the top's hold ECO, the timing ECO of every level, their views, the sign-off command on each (with `--release` where nothing is pending), then flat timing, utilization, SLVT share, channels, scan shift, the ECO's grid check and the four-state script; steps go side by side (`SIGNOFF_JOBS`), and it ends with a summary of every step |
| `make handoff` | the chip team's files of both revisions in `build/handoff/` with a manifest (after `make signoff`) |
| `make LEVEL-final`, `make top-eco`, `make LEVEL-views` | one level through its layout stages, the top's hold ECO, a level's views (LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make eco-LEVEL`, `make eco-LEVEL-views` | a level's timing ECO rounds (`eco/`) and its views in `build/LEVEL/eco943/` |
| `make signoff-flat REVISION=base` or `eco` | flat timing across the hierarchy in both modes at SS and FF |
| `make LEVEL-route-picture` | the routed layout pictures in `doc/images/` |
| `make model` | the protocol model checks (outside CI) |

The documents are in `doc/`, written as a reference manual: the
specification with its floorplan and clocking (*Pyroxene-NRX
specification*), the ports and registers (*Pyroxene-NRX interface*), the
design review, the protocol models, and the integration notes for the chip team (*Pyroxene-NRX integration notes*). The record of each run is in `runs/`,
and what is still open is in `signoff/pending`.
