# Kratie-MRO

Kratie-MRO is the multicast replica ordering unit of a router network processor. It
keeps the replicas of multicast parent packets in parent order on each of 32 egress
ports, lets packet threads complete them out of order, releases them in order, and
returns a parent's buffer handle once its last replica has left. It is built in ASAP7
at 900 MHz (clk_core) with a 750 MHz free-return clock (clk_bm), as a top level
(`kratie_mro`) around a 2x2 array of one hardened partition (`mro_part`, 8 ports and
8 order-queue SRAMs each), with four reference-count SRAMs at the top: 36 SRAM macros
in all.

![Routed top level](runs/kratie_mro.png)

The partition is signed off in both steppings (SIGNOFF PASS for `mro_part` and
`mro_part_b0`). The top is not: its static IR drop and one DRC rule stay open, as listed
below and in `signoff/pending`.

## Targets and results

Figures come from the whole runs of `make signoff` from a clean checkout of commit
d1a2dab (`runs/signoff/`, `runs/signoff.csv`), unless the source column says otherwise.
Every figure that involves the SRAMs rests on their typical-only timing view and is an
estimate.

| Item | Target | Partition (A0) | Top (A0) | Source |
|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns, 30 ps uncertainty | +86.4 ps | +46.5 ps | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty | +10.7 ps | +14.8 ps | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +56.8 ps, hold +13.0 ps | own check flat-timing |
| Max transition, data and clock | 100 ps, 80 ps | met | met | sign-off electrical, own check clock-slew (67.9 ps worst) |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 42.0 ps | 41.1 ps | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps | 17.3 ps | 13.3 ps | sign-off clocks |
| Partition utilization | 52% starting figure | 52.4% at floorplan, 60.6% routed | | own check utilization |
| Top outline | 3:2 | | 342.36 x 228.42 um | floorplan check |
| Channels between partitions | 12 um at most | | 11.88 um | floorplan check |
| SLVT share of cells | 32% at most | 0% | 0% | own check vt-mix |
| Static IR drop, shared 1.0% and 2.0% | 3% per rail | 0.70% VDD, 0.35% VSS | 2.32% VDD, 2.71% VSS, open | sign-off ir, own check ir-split |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass; drc 1,007 M4.W.3 markers, open | sign-off drc, lvs, own check nested-pads |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 98.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% (96.7% at cc01ce7) | 96.7%, 100% | sign-off mutants |
| Power at the workload | | 77.1 mW | 354.7 mW with the partitions | sign-off power |
| B0 hold at 10 ps, transition 80 ps | met | +10.2 ps, met | +9.8 ps, met | sign-off slack and electrical of the B0 runs |
| B0 instances added or resized | 3% at most | 374 of 29,419 (1.27%) | 184 of 41,061 (0.45%) | own check eco-limits |
| B0 cells moved | 2 um at most | none moved | none moved | own check eco-limits, sign-off frozen |
| Hold buffers after the ECO | under 8% of cell area | 0.45% | 0.19% | own check eco-limits |

Synthesized sizes: 20,592 cells per partition and 27,024 at the top (OQ_DEPTH 64, see
`runs/synthesis_depth.rst`); 29,419 placed instances per partition and 41,061 at the top,
109,361 logic cells over both levels.

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table, with both reviews'
  findings each covered by a named run or check (`doc/`).
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64; RTL frozen (specification, RTL freeze).
- Bench of eleven runs passing in the sign-off command and in the project's simulator
  (tools/), plus a fill run at OQ_DEPTH 128; coverage and mutants pass.
- `make signoff` from a clean checkout: both levels built to routed databases, GDS and
  views, both B0 ECOs with their equivalence proofs, whole sign-off runs of all four
  configurations, and the own checks (commit d1a2dab).
- Partition A0 and B0: SIGNOFF PASS (27 and 28 checks), IR drop 0.70% against its 1.0%
  share after the register files got M5 straps of their own, clock-pin slew 42 ps at the
  typical corner after a channel was left in each register-file column
  (`runs/power_grid_and_clock_leaves.rst`).
- Top A0: 27 checks pass, among them slack, electrical, clocks, equiv, rtl, crossings,
  routing, lvs, gatesim, power, coverage, mutants and levels. Own checks: flat timing,
  clock-path slew, utilization, Vt mix, ECO limits, four-state and scan shift pass.

Open (also in `signoff/pending` where the sign-off command measures them):

- Top static IR drop: 2.32% on VDD and 2.71% on VSS against the top's 2.0% share, so the
  sum over the levels is 3.0% on VDD and 3.1% on VSS against the 3% per rail; the own
  check ir-split fails with it. It was 6.91% and 8.82% before the M7 pairs were set on
  the partitions' middle columns and the M8 and M9 pitch was halved. Most of what is
  left lies in the 0.4 um of partition M6 strap from the middle of each strap, where the
  drop analysis draws its current, to the nearest M7 strap, and in the centre column's M7
  and M8. Wider partition M6 straps and a second M7 pair at each middle column are the
  next steps; neither was built.
- The locked limits count every SRAM at its Liberty power (5.0 mW at the workload) plus
  the locked 4 mW, about 9 mW, where the requirements' IR drop target assumes 4 mW, so
  both levels' IR figures rest on about twice the SRAM current of that assumption
  (`signoff/pending`, row limits-macro-mw). The locked cell counts are twice the
  requirements' figures (rows limits-cells-*).
- Top DRC: 1,007 markers of M4.W.3 (tool): they are the supply via pads on the M4 straps
  of the register files inside the partitions, whose GDS holds those macros as empty
  cells. The partition's own run takes them as their LEF pins and shows none. The own
  check nested-pads places each marker on a register file's supply strap; `make
  own-checks` at commit cc01ce7, on the outputs of the d1a2dab run, passes it on all
  1,007 (`runs/signoff/own_checks.txt`).
- B0 top: 28 checks pass, among them frozen, slack (hold +9.8 ps at the B0 uncertainty of
  10 ps), electrical (the register-file clock buffers that failed at 81.1 ps are now an
  LVT BUFx16f in the A0 tree) and levels; ir and drc fail as at A0, on the same grid.
- Mutant survivors: at the top, the error counter's upper carry, which needs about 10^9
  cycles, because a write to an error counter clears it and cannot preload it; in the
  partition, bit 1 of a completion's status in the scoreboard, which the top's
  completion input always clears (reserved codes travel as drop), so no test through the
  top can reach it. A third survivor of the d1a2dab run, the wrap bit of head+2 in the
  head's window test, is killed by the ahead_walk test of commit cc01ce7. At that commit
  the partition's whole run passes again (SIGNOFF PASS, mutants 96.7%), and the top's
  bench, coverage and mutants pass (`runs/signoff/*_cc01ce7.txt`); the top's and the B0
  levels' whole runs were not repeated.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants in three sign-off runs side by side, and beside them the partition through
synthesis and global placement with equivalence proofs of its synthesized and placed
netlists, the floorplan check on the placed partition and on its bad cases, and then the
early constraint runs on both levels. At commit e991eca it took 17 minutes on four cores
of this machine (`runs/ci_time.rst`).

| Target | What it does |
|---|---|
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on each level and each B0 configuration, and the project's own checks (about 2 hours) |
| `make own-checks`, `make own-check-cases` | the own checks on the sign-off runs' outputs, and each of them on its bad input |
| `make handoff`, `make handoff-check-cases` | the hand-off views of both levels and steppings from the final databases, each set read back (`doc/integration.rst`), and each read-back check on its bad input |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Results go to `build/`, which is best made a link to a cache folder. The flow needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, the machine's `signoff`
command, Verilator and sta on the path, and the four tools that `tools/README.rst`
names with their versions and the step each one runs.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and budgets
- `doc/interface.rst`: ports, formats, registers, timing and resets
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/signoff_scripts.rst`: the project's own checks beside the sign-off command
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
