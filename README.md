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

**Status: not signed off.** Every level has been taken to GDS from the
frozen RTL (commit 258988b). The bank and the router are signed off at their
own level (SIGNOFF PASS, signoff-bank-3 and signoff-router-1). The top,
routed on their views with a scripted hold ECO, has run through every
sign-off check (signoff-top-1), and all pass but its static drop: 6.43% on
VDD against its 2% share at the chip's bump array, because its M7 to M9 straps are too thin for the
banks' power (`signoff/pending`, `top:ir`). Flat timing across the
hierarchy passes at 0.980 ns and at 0.943 ns (flat-1). The timing ECO to
0.943 ns has not been run.

![Routed top: banks in the four corners, the router in the centre column](doc/images/top_route.png)

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`, on the layouts built from commit 286c437. Setup is timed at SS (0.63 V,
100 C) and hold at FF, on extracted parasitics. Paths through the SRAMs rest
on their typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, eight clusters on eight lanes | 8 contributions a cycle | 8.000 | bench `workload` (bench-2) |
| Latency, last contribution to every reader | at most 16 cycles | 15 (14 from a cluster to a cluster) | bench `latency` (bench-2) |
| Random lanes | stated | 5.478 a cycle | bench `random_lanes` (bench-2) |
| Setup and hold, 0.980 ns, each level | WNS at least 0 at SS and FF | bank +23.4 / +7.4 ps, router +21.6 / +8.4 ps, top +53.7 / +10.6 ps | signoff-bank-3, signoff-router-1, signoff-top-1 |
| Setup and hold, 0.980 ns, flat | WNS at least 0 at SS and FF | setup +61.8 ps, hold +7.1 ps, both modes | flat-1 |
| Setup, 0.943 ns (timing ECO's clock) | WNS at least 0 | flat +27.3 ps; router alone -0.3 ps against its budgets | flat-1, route-router-2 |
| Clock at port registers, flat | within 50 ps of the top's registers | 12.3 ps at SS, 4.9 ps at FF | flat-1 |
| Bank utilization | 56% | 55.5% | `make signoff-utilization` |
| Router utilization | 54% (wire-bound) | 54.2% | `make signoff-utilization` |
| Top channels | at most 10 um | 8.64 and 9.72 um | `make signoff-channels` |
| SLVT share | at most 25% a level | bank 0.0%, router 0.2%, top 0.0% | `make signoff-vt-share` |
| IR drop | 1% a partition, 2% top | bank 0.38%, router 0.28%; top 6.43% (VDD) and 4.77% (VSS) at the bump array: **fails** | signoff-bank-3, signoff-router-1, signoff-top-1 |
| DRC and LVS | clean | bank, router and top: LVS passes, no judged DRC marker on the command's sample of windows | signoff-bank-3, signoff-router-1, signoff-top-1 |
| Scan shift through every chain | passes | bank 4, router 8, whole chip 9 chains pass on the final netlists | `make scan-shift SCAN_STAGE=final` |
| No control output unknown after reset (four states) | passes | passes | `make fourstate-check` |
| Coverage | 90% lines and branches | bank and router 100%; top 99.1% lines, 99.0% branches | bench-2 |
| Mutants | 85% of 30 and 70% of 20 | bank 30/30, 20/20; router 30/30 (one equivalent), 19/20; top 28/30, 16/20 | signoff-bank-3, mutants-4, signoff-top-1 |

RTL is frozen: sizes, cell area, SRAM area and routed core area of each
level are in the specification's *Measured figures*, and an RTL change now
needs a reason from a sign-off report, a review or a failing test.

## Using the repository

The project needs the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make check` | the landing checks, and the project's test command: the reference model's tests, the bank through placement with its floorplan, scan and landing checks and the equivalence of its placed netlist, the four-state check, each own check on its bad input, and the testbench, coverage and mutants at every level through `signoff`, and the early constraint checks of every level; 2,348 s on a clean clone of commit 02468be, twice the 20 minutes aimed at, most of it the mutant and coverage runs |
| `make signoff` | every level from a clean checkout to GDS, the top's hold ECO and every level's views, the sign-off command on the bank, the router and the top, then the flat timing, utilization, SLVT share, channel, scan shift and four-state scripts; it ends with a summary of every step |
| `make LEVEL-final`, `make top-eco`, `make LEVEL-views` | one level through its layout stages, the top's hold ECO, a level's views (LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make signoff-flat` | flat timing across the hierarchy in both modes at SS and FF |
| `make LEVEL-route-picture` | the routed layout pictures in `doc/images/` |
| `make model` | the protocol model checks (outside CI) |

The documents are in `doc/`, written as a reference manual: the
specification with its floorplan and clocking (*Pyroxene-NRX
specification*), the ports and registers (*Pyroxene-NRX interface*), the
design review and the protocol models. The record of each run is in `runs/`,
and what is still open is in `signoff/pending`.
