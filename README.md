# Kratie-MRO

Kratie-MRO is the multicast replica ordering unit of a router network processor. It
keeps the replicas of multicast parent packets in parent order on each of 32 egress
ports, lets packet threads complete them out of order, releases them in order, and
returns a parent's buffer handle once its last replica has left. It is built in ASAP7
at 900 MHz (clk_core) with a 750 MHz free-return clock (clk_bm), as a top level
(`kratie_mro`, 329.40 x 219.78 um) around a 2x2 array of one hardened partition
(`mro_part`, 100.44 um square, 8 ports and 8 order-queue SRAMs each), with four
reference-count SRAMs at the top: 36 SRAM macros in all, each with its read and write
clock gated. The B0 stepping is a hold and transition ECO on the routed A0 databases of
both levels.

<img src="runs/kratie_mro.png" alt="Routed top level" width="480">

Release 1.1 signs off the partition in both steppings: SIGNOFF PASS for `mro_part` and
`mro_part_b0`, with the workload power goal met. The top is not signed off by the
sign-off command: `kratie_mro` and `kratie_mro_b0` end SIGNOFF OPEN, every check passed
but DRC, whose one open rule is a `tool:` row (the register files nested in the
partitions, below). Every own script passes, and `make handoff` passes all 16 checks.
A checkout of main carries no tag, so each release is named here by its commit.

## Targets and results

The figures of release 1.1 come from one clean build with the sign-off command run whole
on all four configurations (`runs/signoff/release_1_1.txt`, `runs/signoff.csv`): the
partitions of both steppings by `make signoff` on a clean checkout of commit f679a2d,
and the tops of both steppings on the same build after the checkout was moved to commit
7b79717, which changes only the top's clock-tree script (its input port buffers, below)
and rebuilt the top from its clock tree and its ECO. The partition's inputs are equal at
both commits. The own checks ran on those four runs. Release 1.0's figures (clean run of
commit c762b91) stand in brackets where they changed. Figures marked (e) rest on the
register files' typical-only timing view or on their Liberty power, and are estimates.

| Item | Target | Partition | Top | Source |
|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns, 30 ps uncertainty | +70.0 ps [+60.3] (e) | +48.8 ps [+58.2] (e) | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty | +13.8 ps [+12.8] | +15.5 ps [+10.0] | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +48.8 ps [+56.5], hold +13.8 ps [+12.8] (e) | own check flat-timing |
| Max transition, data and clock | 100 ps, 80 ps | met | met | sign-off electrical; own check clock-slew, 74.4 ps worst [75.6] |
| Register-file clock pins | 80 ps, gated, aimed 10 ps ahead | 43.0 ps at SS; 14 ps ahead of the flops' mean | 41.5 ps; 4 to 10 ps ahead | `make register-file-timing` (`runs/register_file_clock_gating.rst`) |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 40.6 ps | 38.8 ps [41.3] | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps | 19.1 ps [10.2] | 16.4 ps [19.5] | sign-off clocks |
| Partition utilization | 52% starting figure | 51.4% at floorplan [51.8%], 58.8% routed [59.9%] | | own check utilization |
| Outline | 3:2 top, goals 11,000 and 78,300 um2 | 100.44 x 100.44 um (10,088 um2) | 329.40 x 219.78 um (72,396 um2) | sign-off goals, floorplan check |
| SLVT share of cells | 32% at most | 0% | 0% | own check vt-mix |
| Static IR drop, shares 1.0% and 2.0%, each register file at 4 mW over Liberty | 3% per rail | 0.22% VDD, 0.23% VSS [0.23%, 0.26%] (e) | 1.15% [1.37%] (e) | sign-off ir; own check ir-split, sum 1.38% [1.63%] |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass; drc open, 1,068 M4.W.3 markers on nested register files (`tool:`) | sign-off drc, lvs; own check nested-pads |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 98.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 90.0% [96.7%], 100% | sign-off mutants (`runs/mutants.rst`) |
| Sign-off power at the workload, with 4 mW added for each register file in 1.1 | | 37.97 mW [44.3 without] (e) | 183.4 mW with the partitions [207.6 without] (e) | sign-off power |
| Workload power (less 4 mW a register file) | 8.5 and 54 mW at most | 5.97 mW (e) | 39.4 mW (e) | sign-off goals |
| Planted fault: one register file's clocks left running | fails the power goal | 10.75 mW, caught | | sign-off faults |
| B0 hold at 10 ps uncertainty, SS and FF | met | +12.0 ps [+11.1] | +10.5 ps [+9.4] | sign-off slack of the B0 runs |
| B0 max transition, data and clock | 80 ps | met | met | sign-off electrical of the B0 runs |
| B0 setup still met | 30 ps uncertainty | +72.3 ps [+60.3] (e) | +39.4 ps [+30.4] (e) | sign-off slack of the B0 runs |
| B0 instances added or resized | 3% at most | 209 of 24,343 (0.86%) | 81 of 40,181 (0.20%) [161 of 40,829] | own check eco-limits |
| B0 largest move of an existing cell | 2 um at most | 0 um | 0 um | own check eco-limits |
| B0 hold-buffer area | under 8% of cell area | 0.38% [0.39%] | 0.08% [0.16%] | own check eco-limits |
| B0 clock tree and macros | unchanged | unchanged (183 tree cells, 8 macros) | unchanged (545 tree cells, 4 partitions and 4 SRAMs) | sign-off frozen, own check eco-limits |
| Build order | same databases | equal digests of the eight A0 and B0 netlists and DEFs from two orders | | `runs/build_order.rst` |

Sizes: 16,966 synthesized cells and 3,145 registers per partition [17,098 and 3,186],
26,593 cells and 7,417 registers at the top [26,939 and 7,518] (OQ_DEPTH 64); 24,343
placed instances per partition [25,339] and 40,181 at the top [40,829], 94,412 logic
cells over both levels [95,288]. The synthesis record (`runs/synthesis_depth.rst`) gives
the sizes before and after each change of the RTL.

The top's B0 ECO costs 9.4 ps of setup in release 1.1 (48.8 to 39.4 ps), against 27.8
ps in release 1.0, whose cause, a port buffer put in front of a delay cell, was fixed.
The new loss is the ECO's too: its hold repair padded `dsp_ready`, which met hold by
20.9 ps at FF, with a delay cell of 28 ps that every setup path from that port crosses,
because the ECO's own extraction read those paths as no worse than its worst
(`runs/eco_b0_top_setup.rst`). The ECO script was not changed for it in this release.

## Releases

| Release | Commit | Figures | How to build it |
|---|---|---|---|
| 1.1 | 96fbbf7 (tagged `release-1.1` where tags are kept), which records the runs below; its build inputs are those of 7b79717 | above | `make`, then `make signoff` or `make release`, from a checkout of main |
| 1.0 | f4ea4f5 (tagged `release-1.0` where tags are kept); build inputs of c762b91 | `runs/signoff/release_tops.txt`, `runs/signoff/release_partitions.txt` at that commit | `git checkout f4ea4f5`, then `make`; its sign-off configurations include the limits locked for 1.0, so `signoff lock` fails there against the present lock |

The release bars were applied to release 1.1 with `signoff run --release` on each
configuration, on the build above, comparing each run's figures with `runs/signoff.csv`
(the check `record`):

| Configuration | Release run, at commit | Verdict |
|---|---|---|
| `mro_part` | 7b79717 | SIGNOFF PASS, 30 checks, record and faults among them |
| `mro_part_b0` | a8656aa | SIGNOFF PASS, 30 checks, record among them |
| `kratie_mro` | 6b14b0c | SIGNOFF FAIL: 29 checks pass, record among them; drc fails on the open `tool:` row alone (1,068 M4.W.3 markers) |
| `kratie_mro_b0` | a8656aa | SIGNOFF FAIL: 30 checks pass, record and frozen among them; drc fails on the same row alone |

The commits of the release runs differ from 7b79717 only in the hand-off scripts, its
records and documents, so their build inputs and sign-off configurations are those of
7b79717 (`runs/signoff/release_1_1.txt`).

The release bars let no open item stand, so the `tool:` row on the register files
nested in the partitions fails both tops' release runs, as in release 1.0. Release 1.1
is therefore signed off for the partition in both steppings and not for the top.

## Changes since 1.0

- Register-file clock gating. Each register file's read and write clock is gated in its
  wrapper `mro_sram_128x64` by its own strong gate (ICGx8DC) behind `mro_clock_gate`,
  enabled by the read or the write enable, with `scan_en` as the gates' test enable (a
  new wrapper port). An x1 gate with a clock buffer can be chosen by the wrapper's
  `CLOCK_BUFFER` parameter; the release builds the strong gate only. The clock-tree steps
  of both levels now hold the gates' clock pins off tree synthesis, place each gate
  beside its pin, and feed each macro's pair of gates by a buffer whose feed and size
  aim the pins 10 ps ahead of the registers that launch into the macro (review findings
  R18 to R27). This takes a partition's power at the workload from 44.3 to 6.0 mW (38.0
  mW as the sign-off limits count it, with 4 mW added for each register file). The specification states at the wrapper that read data holds while the read
  clock is stopped.
- Constant fields out (R15, R17): slot fields follow OQ_DEPTH, thresholds and
  occupancies are stored in the depth's width, and the dispatch word's kind bit and slot
  bit 6 are formed after its register. 41 registers fewer per partition and 101 at the
  top. The order-queue write keeps the top's tail beside the partition's own (R16),
  because the assertion between the two is the check of both. No port changed.
- Revised limits: every register file counts 4 mW over its Liberty power for the IR
  drop analysis, and the workload power goals are 8.5 mW per partition and 54 mW for
  the block. A planted fault that leaves one register file's clocks running fails the
  partition's goal.
- Repeatable build: every stage's thread count is a plain variable in its stamp, both
  ECOs extract their own start parasitics, and two build orders give the same
  databases (`runs/build_order.rst`).
- The top's B0 ECO no longer adds a port buffer in front of a delay cell that is already
  a buffer, which had cost 28 ps of setup on `rel_ready[1]` (`runs/eco_b0_top_setup.rst`).
- The top's clock-tree step holds every input port's buffers, and buffers an input whose
  net reaches logic, after timing repair had taken the buffer off `rel_ready[0]`. The
  hand-off timing check names an input that drives nothing (`qw_slot[6]`), with a bad
  input of an unconstrained input.
- The top's timing views are raised to the timer's own hold constraint at each input,
  because the timing model follows no arc from one cell output to another; the blanket
  hold margin falls from 5 to 1 ps (`runs/handoff.rst`).

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the
  findings of both plan reviews, of the later review (R13 to R17), and of both reviews
  of the clock-gated register files (R18 to R27), each covered by a named run or check.
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64, changed for review findings: one drop
  flop per slot (R13, R14) in release 1.0, and in release 1.1 the constant fields out
  (R15, R17; R16 kept with its reason) and the register files' clocks gated (R18 to
  R22). The partition's starting utilization stays within 50 to 54% (51.4%), so the
  outlines stand.
- Bench of eleven runs plus a fill run at OQ_DEPTH 128, locked for release 1.1 and
  equal to release 1.0's, passing in the sign-off command at both levels; coverage and
  mutants pass their bars.
- The locked limits and bench are the project's copies and pass `signoff lock`. None
  was found to misstate the requirements.
- `make` builds the routed A0 database and GDS of each level and the B0 database and GDS
  of each level by the ECO script, with the equivalence proof of each ECO; two build
  orders give the same databases (`runs/build_order.rst`).
- Every register file's two clocks are gated by strong gates beside their pins in the
  final layouts of both levels and steppings; sign-off equiv and rtl see each gate on
  its macro; the planted fault fails the power goal (`runs/register_file_clock_gating.rst`).
- Workload power 5.97 mW per partition and 39.4 mW for the block, against 8.5 and 54 mW.
- Every own script passes on the release 1.1 runs: flat timing, clock-path slew,
  utilization, Vt mix, IR split, ECO limits, four-state, scan shift through all 21
  chains, and nested-pads.
- `make handoff` on the release 1.1 layouts at commit a8656aa: all 16 checks pass
  (`runs/handoff.rst`). The top's timing views are raised to the timer's own hold
  constraint at each input, because the timing model follows no arc from one cell
  output to another (the full adder's CON to SN), and carry a 1 ps hold margin for the
  partition view's pin; they stand at most 0.23 ps above the layout.
- The top's B0 ECO no longer buffers a port whose load is already a delay cell, which
  had cost release 1.0 27.8 ps of setup.
- CI (`bash .ci/run`) passes (`runs/ci_time.rst`).

Open:

- Top DRC (`tool:` rows of `kratie_mro` and `kratie_mro_b0` in `signoff/pending`): 1,068
  markers of M4.W.3, all on the supply via pads of the register files inside the
  partitions. The partition's GDS holds those macros as empty cells, and the sign-off
  command draws a black box's LEF pins only for the top's own register files, where the
  same pads give no marker. The own check nested-pads stands in and passes on all 1,068
  (`runs/drc_nested_register_files.rst`). The top's DRC is therefore not signed off by
  the command. Tried again in release 1.1's runs with the command at version 1.6d: the
  same 1,068 markers.
- The release runs of both tops end SIGNOFF FAIL on that DRC row alone (above).
- One of the top's 30 mutants survives the bench (project row `bench-mutants` in
  `signoff/pending`, `runs/mutants.rst`): the error counter's upper carry, which a write
  clears and only about 10^9 cycles reach. The two stuck slot bits of the partition's
  head+2 compare that survived release 1.1's locked bench are caught since the fill run
  completes head+2 in the cycle of its port's grant (29 of 30 at commit dc24832).
- The top's B0 ECO still costs 9.4 ps of setup (48.8 to 39.4 ps), by a hold padding
  cell on `dsp_ready` that no hold limit needed; the ECO script was not changed for it
  (`runs/eco_b0_top_setup.rst`).
- Review findings left open in release 1.1: the buffered gate variant (`CLOCK_BUFFER`) is
  neither built nor simulated (R25); the own flat timing in mode shift leaves gated
  registers untimed, which sign-off times (R26); the register file's hold time is not
  derated like its delays, and the worst hold slack at its pins (12.7 ps) covers the 5 ps
  that a derate would add (R27).
- Every figure that rests on the register files' typical-only timing view or on their
  Liberty power is an estimate (marked (e)); the kit has no GDS for them either, so they
  are black boxes in DRC and LVS.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants through the sign-off command side by side, and beside them the partition through
synthesis and global placement with equivalence proofs of its synthesized and placed
netlists, the floorplan check on the placed partition and on its bad cases, and then the
early constraint runs on both levels. At commit 398cfce it took 16 minutes on four cores
of a loaded machine, against 40 minutes before the bench's build was mended, at commit
c20a210 6 minutes with every core of an idle machine, and at commits f679a2d and 1e37334
12 and 28 minutes at a lower priority beside sign-off runs (`runs/ci_time.rst`).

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
| `make register-file-timing` | slack, clock transition and clock arrival at the register files' pins of each configuration at SS and FF, from the sign-off runs |
| `make power-goal-part` | the partition's workload power and goals alone (what its planted fault runs) |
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
