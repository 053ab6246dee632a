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

**Status: not signed off.** This is the trial netlist: full-size RTL, its
testbench, constraints by mode, and every level taken through placement. The
bank has also been taken through its clock tree and routing (route-2), and the
router through its clock tree and global route (route-router-1), where its
input paths miss 0.943 ns by 76 ps; the top has no clock tree yet. The sign-off
command has run its function, constraint and early checks at every level; on
the routed bank every check but the function group has run, and all pass but
IR drop and DRC (signoff-bank-1).

![Placed top: banks in the four corners, the router in the centre column](doc/images/top_place.png)

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`. Setup is timed at SS (0.63 V, 100 C) and hold at FF; placed figures
use estimated wires, routed ones extracted parasitics. Paths through the
SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, eight clusters on eight lanes | 8 contributions a cycle | 8.000 | bench `workload` (bench-1) |
| Latency, last contribution to every reader | at most 16 cycles | 15 (13 from a cluster to a cluster) | bench `latency` (bench-1) |
| Random lanes | stated | 5.602 a cycle | bench `random_lanes` (bench-1) |
| Testbench at every level | SIGNOFF bench passes | bank, router, top pass | bench-1 |
| Setup after placement, 0.980 ns | trial: WNS no worse than -49 ps | bank +13.8, router -9.1, top -32.5 ps | place-3 |
| Setup after placement, 0.943 ns | reported | bank +3.1, router -21.2, top -34.2 ps | place-3 |
| Bank utilization | 56% | 55.9% as sized, 54% placed | place-3 |
| Router utilization | 54% (wire-bound) | 53.8% as sized, 50% placed | place-3 |
| Top channels | at most 10 um | 8.64 um | place-3 |
| SLVT share | at most 25% a level | synthesis 0.7% (bank), 8.6% (router), 0.5% (top) | synth-1 |
| Equivalence, netlist to RTL | proved | synthesized bank, router, top; placed bank | synth-1, CI |
| Setup and hold after routing, 0.980 ns | WNS at least 0 at SS and FF | bank: setup +22.8, hold +10.8 ps; router: -65.3 ps at global route; top: not routed | route-2, route-router-1 |
| Setup and hold after routing, 0.943 ns | WNS at least 0 at SS and FF | bank: setup +10.6, hold +11.2 ps (flow's extraction); router: -76.0 ps at global route | route-2, route-router-1 |
| IR drop | 1% a partition, 2% top | bank 2.09% (VDD), 1.98% (VSS) | signoff-bank-1 |
| Router DRC (routed bank) | clean | 0 violations | route-2 |
| KLayout DRC, LVS (bank) | clean | LVS passes; DRC 32 V1.S.3 markers | signoff-bank-1 |
| Scan shift through every chain | passes | bank, router and whole chip pass | checks-1 |
| No control output unknown after reset (four states) | passes | passes | checks-1 |
| Coverage | 90% lines and branches | bank and router 100%; top 98.9% lines, 98.3% branches | coverage-1 |
| Mutants | 26 of 30 and 14 of 20 | bank 30/30, 20/20; router 30/30, 19/20; top 28/30, 16/20 | mutants-2, mutants-3 |

## Using the repository

The project needs the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS; no
level has yet.

| Command | What it does |
|---|---|
| `make check` | the landing checks, and the project's test command: the reference model's tests, the bank through placement with its floorplan, scan and landing checks and the equivalence of its placed netlist, the testbench and mutants at every level through `signoff`, and the early constraint checks of every level; about 30 minutes on a clean clone (1,795 s), over the 20 minutes aimed at, most of it the three mutant runs |
| `make layout` | synthesis and placement of every level |
| `make bank-cts bank-route bank-final` | the bank's clock tree, routing and fill (also for the router) |
| `make pictures` | the layout pictures in `doc/images/` |
| `make mutants` | the mutant check at every level |
| `make scan-shift fourstate-check` | the scan shift through every chain and the four-state check of the top |
| `make model` | the protocol model checks (outside CI) |

The documents are in `doc/`, written as a reference manual: the
specification with its floorplan and clocking (*Pyroxene-NRX
specification*), the ports and registers (*Pyroxene-NRX interface*), the
design review and the protocol models. The record of each run is in `runs/`,
and what is still open is in `signoff/pending`.
