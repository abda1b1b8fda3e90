# Kratie-MRO

Kratie-MRO is the multicast replica ordering unit of a router network processor. It
keeps the replicas of multicast parent packets in parent order on each of 32 egress
ports, lets packet threads complete them out of order, releases them in order, and
returns a parent's buffer handle once its last replica has left. It is built in ASAP7
at 900 MHz (clk_core) with a 750 MHz free-return clock (clk_bm), as a top level
(`kratie_mro`, 329.40 x 219.78 um) around a 2x2 array of one hardened partition
(`mro_part`, 100.44 um square, 8 ports and 8 order-queue SRAMs each), with four
reference-count SRAMs at the top: 36 SRAM macros in all. The B0 stepping is a hold and
transition ECO on the routed A0 databases of both levels.

<img src="runs/kratie_mro.png" alt="Routed top level" width="480">

The partition is signed off in both steppings: SIGNOFF PASS for `mro_part` and
`mro_part_b0`. The top is not signed off by the sign-off command: `kratie_mro` and
`kratie_mro_b0` end SIGNOFF OPEN, with every check passed but DRC, whose one open rule is a
`tool:` row (the register files nested in the partitions, below). Every own script
passes. `make signoff` itself ends FAIL, because its summary counts only SIGNOFF PASS.
Release 1.0 is the commit tagged `release-1.0`, with the figures of the run below.

## Targets and results

Every figure comes from `make signoff` on a clean checkout of commit c762b91 (whole
sign-off runs of all four configurations, `runs/signoff/`, `runs/signoff.csv`). The
checkout was moved to commit 34f019b before the own checks ran; that commit changes only
the scan tracer of the own checks, which reads no input of the builds. Figures marked (e)
rest on the register files' typical-only timing view or on their Liberty power, and are
estimates.

| Item | Target | Partition | Top | Source |
|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns, 30 ps uncertainty | +60.3 ps (e) | +58.2 ps (e) | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty | +12.8 ps | +10.0 ps | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +56.5 ps, hold +12.8 ps (e) | own check flat-timing |
| Max transition, data and clock | 100 ps, 80 ps | met | met | sign-off electrical; own check clock-slew, 75.6 ps worst |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 40.6 ps | 41.3 ps | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps | 10.2 ps | 19.5 ps | sign-off clocks |
| Partition utilization | 52% starting figure | 51.8% at floorplan, 59.9% routed | | own check utilization |
| Outline | 3:2 top, goals 11,000 and 78,300 um2 | 100.44 x 100.44 um (10,088 um2) | 329.40 x 219.78 um (72,396 um2) | sign-off goals, floorplan check |
| SLVT share of cells | 32% at most | 0% | 0% | own check vt-mix |
| Static IR drop, shares 1.0% and 2.0% | 3% per rail | 0.23% VDD, 0.26% VSS (e) | 1.37% VDD, 1.35% VSS (e) | sign-off ir; own check ir-split, sum 1.63% |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass; drc open, 1,068 M4.W.3 markers on nested register files (`tool:`) | sign-off drc, lvs; own check nested-pads |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 98.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 96.7%, 100% | sign-off mutants |
| Power at the workload | | 44.3 mW (e) | 207.6 mW with the partitions (e) | sign-off power |
| B0 hold at 10 ps uncertainty, SS and FF | met | +11.1 ps | +9.4 ps | sign-off slack of the B0 runs |
| B0 max transition, data and clock | 80 ps | met | met | sign-off electrical of the B0 runs |
| B0 setup still met | 30 ps uncertainty | +60.3 ps (e) | +30.4 ps (e) | sign-off slack of the B0 runs |
| B0 instances added or resized | 3% at most | 219 of 25,339 (0.86%) | 161 of 40,829 (0.39%) | own check eco-limits |
| B0 largest move of an existing cell | 2 um at most | 0 um | 0 um | own check eco-limits |
| B0 hold-buffer area | under 8% of cell area | 0.39% | 0.16% | own check eco-limits |
| B0 clock tree and macros | unchanged | unchanged (168 tree cells, 8 macros) | unchanged (528 tree cells, 4 partitions and 4 SRAMs) | sign-off frozen, own check eco-limits |

Sizes: 17,098 synthesized cells and 3,186 registers per partition, 26,939 cells and 7,518
registers at the top (OQ_DEPTH 64); 25,339 placed instances per partition and 40,829 at the
top, 95,288 logic cells over both levels. The synthesis record (`runs/synthesis_depth.rst`)
gives the sizes before and after one drop flop per slot.

## Release 1.0

Release 1.0 is commit f4ea4f5, tagged `release-1.0`. Its build inputs
are those of commit c762b91: the commits after it change only the own checks' scan tracer
(34f019b), documents, run records, `signoff/pending` (a project row) and
`runs/signoff.csv`, which holds the figures that the clean run above recorded. It builds from its own checkout with the installed tools alone
(`make`, then `make signoff` or `make release`).

The release bars were applied with `signoff run --release`, which compares each run's
figures with `runs/signoff.csv` (the check `record`) instead of writing them. The two
top runs were made after the release commit, from a clean checkout of it:

| Configuration | Release run | Verdict |
|---|---|---|
| `mro_part` | on the build of the clean checkout of 45a29e0, whose partition is that of the release (its recorded figures are unchanged since) | SIGNOFF PASS, 29 checks, record among them |
| `mro_part_b0` | on the build of the clean run above | SIGNOFF PASS, 30 checks, record among them |
| `kratie_mro` | on the build of the clean run above, from a clean checkout of the release commit | SIGNOFF FAIL: 29 checks pass, record among them; drc fails on the open `tool:` row alone (1,068 M4.W.3 markers) |
| `kratie_mro_b0` | the same | SIGNOFF FAIL: 30 checks pass, record and frozen among them; drc fails on the same row alone |

The release bars let no open item stand, so the `tool:` row on the register files nested
in the partitions (below) fails both tops' release runs, and nothing else does
(`runs/signoff/release_tops.txt`). The release is therefore signed off for the partition
in both steppings and not for the top.

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the
  findings of both plan reviews and of the later review (R13 to R17), each covered by a
  named run or check.
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64, frozen, then changed once for a review
  finding: one drop flop per slot in the partition (R13, R14), which took 533 registers
  and 3,494 cells out of each partition. The partition's outline was derived again at
  52% (100.44 um square), and the top's outline follows from it.
- Bench of eleven runs plus a fill run at OQ_DEPTH 128, passing in the sign-off command
  and in the project's simulator (tools/); coverage and mutants pass at both levels.
- The revised sign-off limits are the project's copies and pass `signoff lock`.
- `make` builds the routed A0 database and GDS of each level and the B0 database and GDS
  of each level by the ECO script, with the equivalence proof of each ECO.
- `make signoff` from a clean checkout: all four configurations built and run whole,
  the own checks on the final layouts. Partition A0 and B0: SIGNOFF PASS.
  Top A0 and B0: every check passes but DRC (below).
- Top static IR drop 1.37% on VDD and 1.35% on VSS against its 2.0% share, 1.63% over
  both levels against 3% (`runs/closure_after_drop_flag.rst`). The grid was not thinned.
- Every own script passes: flat timing, clock-path slew, utilization, Vt mix, IR split,
  ECO limits, four-state, scan shift through all 21 chains, and nested-pads.
- `make handoff` writes GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both
  modes for both levels and steppings, and reads each set back: all 16 checks pass on the
  release layouts at commit 6a50714 (`runs/handoff.rst`). The top's timing views, which
  as characterised stood up to 3.77 ps above the layout's hold slack on single inputs,
  were delivered there with a 5 ps hold margin at every input.
- CI (`bash .ci/run`) passes in 16 minutes, against 40 before the bench build was mended
  (`runs/ci_time.rst`).

Open:

- Top DRC (`tool:` rows of `kratie_mro` and `kratie_mro_b0` in `signoff/pending`): 1,068
  markers of M4.W.3, all on the supply via pads of the register files inside the
  partitions. The partition's GDS holds those macros as empty cells, and the sign-off
  command draws a black box's LEF pins only for the top's own register files, where the
  same pads give no marker. The own check nested-pads stands in and passes on all 1,068
  (`runs/drc_nested_register_files.rst`). The top's DRC is therefore not signed off by
  the command. Tried again in the release runs of both tops with the command at
  version 1.6d: the same 1,068 markers; a second draw of windows (`--seed 2`) gave 868,
  all on the same pads. About 200 of the 726 windows have been read by the deck.
- The top's timing views' hold optimism has its cause: the timing model follows no arc
  from one cell output to another, such as the full adder's CON to SN. From commit
  72e351c the views are raised to the timer's own hold constraint at each input, with a
  1 ps margin for the partition view's pin; checked by hand on B0 at the slow and typical
  corners, and not yet by a full `make handoff`.
- Mutant survivor at the top: the error counter's upper carry (`mro_error_counter`,
  ERR_COUNT). A write to an error counter clears it, whatever the data, so no
  configuration write can preload it below the carry, and counting there takes about
  10^9 cycles; the sign-off command's bench rules bar a bench from reaching inside the
  design, so no preload from the bench either. No test was added; the mutant bars are
  met with it. The partition's former survivor on status bit 1 is
  gone with the bit, not killed.
- The release runs of both tops end SIGNOFF FAIL on that DRC row alone (above).
- Every figure that rests on the register files' typical-only timing view or on their
  Liberty power is an estimate (marked (e)); the kit has no GDS for them either, so they
  are black boxes in DRC and LVS.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants through the sign-off command side by side, and beside them the partition through
synthesis and global placement with equivalence proofs of its synthesized and placed
netlists, the floorplan check on the placed partition and on its bad cases, and then the
early constraint runs on both levels. At commit 398cfce it took 16 minutes on four cores
of a loaded machine, against 40 minutes before the bench's build was mended, and at commit
c20a210 6 minutes with every core of an idle machine (`runs/ci_time.rst`).

| Target | What it does |
|---|---|
| `make` | both levels to routed database and GDS, then both B0 ECOs with their equivalence proofs |
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views, from its routed database |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on each level and each B0 configuration, recording their figures, and the project's own checks (about 2 hours) |
| `make release` | `make signoff` with the release bars, comparing the figures with `runs/signoff.csv` instead of writing them |
| `make own-checks`, `make own-check-cases` | the own checks on the sign-off runs' outputs, and each of them on its bad input |
| `make handoff`, `make handoff-check-cases` | the hand-off views of both levels and steppings, each read back once, and each read-back check on its bad input |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Each stage's stamp holds the content of its inputs and its level's fixed thread count, so
a stage runs again only when that content changes, whichever target make is given. The
top is always built on the routed partition. `scripts/build_digests.sh FOLDER` prints the
digests of the A0 and B0 netlists and DEFs of both levels in a build folder, so that two
builds compare with diff.

Results go to `build/`, which is best made a link to a cache folder. The flow needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, the machine's `signoff`
command (the project's sign-off, which nothing here replaces), Verilator, sta and KLayout
on the path, and the four tools that `tools/README.rst` names with their versions and
the step each one runs. The project's constraints source the sign-off command's SDC
helper, so they need that command where it is installed; the hand-off SDC does not.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and budgets
- `doc/interface.rst`: ports, formats, registers, timing and resets
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/signoff_scripts.rst`: the project's own checks beside the sign-off command
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
- `tools/`: the tool layer, with the tools' versions and the step each one runs
