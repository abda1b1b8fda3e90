# Kratie-MRO

Kratie-MRO is the multicast replica ordering unit of a router network processor. It
keeps the replicas of multicast parent packets in parent order on each of 32 egress
ports, lets packet threads complete them out of order, releases them in order, and
returns a parent's buffer handle once its last replica has left. It is built in ASAP7
at 900 MHz (clk_core) with a 750 MHz free-return clock (clk_bm), as a top level
(`kratie_mro`, 329.40 x 219.78 um) around a 2x2 array of one hardened partition
(`mro_part`, 100.44 um square, 8 ports and 8 order-queue SRAMs each), with four
reference-count SRAMs at the top: 36 SRAM macros in all, each with its read and write
clock gated. Both levels carry islands of spare cells. The B0 stepping is a hold and
transition ECO on the routed A0 databases of both levels, and the B1 stepping of the top
is a metal-only functional ECO on its B0 layout, made with those spares.

<img src="runs/kratie_mro.png" alt="Routed top level" width="480">

Release 1.2 signs off the partition in both steppings: SIGNOFF PASS for `mro_part` and
`mro_part_b0`, with the workload power goal met. The top is not signed off by the
sign-off command: `kratie_mro`, `kratie_mro_b0` and `kratie_mro_b1` end SIGNOFF OPEN,
every check passed but DRC, whose one open rule is a `tool:` row (the register files
nested in the partitions, below). `make handoff` passes all 20 checks. One own script,
the scan shift simulation, failed in the release run on the spare flops, which it did
not yet exempt; the corrected script passes on the same build (below). A checkout of
main carries no tag, so each release is named here by its commit.

## Targets and results

The figures of release 1.2 come from one `make signoff` on a clean checkout of commit
6cbdc4a (`runs/signoff/release_1_2.txt`, `runs/signoff.csv`): every level built to GDS
with both B0 ECOs, the B1 patch and the B1 ECO, the sign-off command run whole on all
five configurations, and the own checks. The clean checkout had no lock folder beside
it, so the runs' `lock` check had nothing to compare (N/A); `signoff lock` passes in the
working checkout. Release 1.1's figures (commits f679a2d and 7b79717) stand in brackets
where they changed. Figures marked (e) rest on the register
files' typical-only timing view or on their Liberty power, and are estimates.

| Item | Target | Partition | Top | Source |
|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns, 30 ps uncertainty | +119.7 ps [+70.0] (e) | +30.5 ps [+48.8] (e) | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty | +14.2 ps [+13.8] | +13.9 ps [+15.5] | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +39.6 ps [+48.8], hold +13.9 ps [+13.8] (e) | own check flat-timing |
| Max transition, data and clock | 100 ps, 80 ps | met | met | sign-off electrical; own check clock-slew, 74.6 ps worst [74.4] |
| Register-file clock pins | 80 ps, gated, aimed 10 ps ahead | 42.2 ps at SS; 18 ps ahead of the flops' mean [43.0 ps; 14 ps] | 41.5 ps; 7 ps ahead on the mean [41.5 ps; 4 to 10 ps a macro] | `make register-file-timing` (`runs/register_file_clock_gating.rst`) |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 39.8 ps [40.6] | 39.9 ps [38.8] | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps | 8.6 ps [19.1] | 21.5 ps [16.4] | sign-off clocks |
| Partition utilization | 52% starting figure | 51.4% at floorplan, 59.8% routed [58.8%] | | own check utilization |
| Outline | 3:2 top, goals 11,000 and 78,300 um2 | 100.44 x 100.44 um (10,088 um2) | 329.40 x 219.78 um (72,396 um2) | sign-off goals, floorplan check |
| Spare cells, share of logic cells and reach | about 1.5%, about 20 um | 400 in 25 islands, 1.63%, 16.4 um | 848 in 53 islands, 2.14%, 21.9 um | own check spares (`runs/spare_cells.rst`) |
| SLVT share of cells | 32% at most | 0% | 0% | own check vt-mix |
| Static IR drop, shares 1.0% and 2.0%, each register file at 4 mW over Liberty | 3% per rail | 0.25% VDD, 0.24% VSS [0.22%, 0.23%] (e) | 1.15% (e) | sign-off ir; own check ir-split, sum 1.40% [1.38%] |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass; drc open, 1,068 M4.W.3 markers on nested register files (`tool:`) | sign-off drc, lvs; own check nested-pads |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 98.9%; B1 copy 100%, 99.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% [100%], 100% | 96.7% [90.0%], 100%; B1 copy 96.7%, 100% | sign-off mutants (`runs/mutants.rst`) |
| Sign-off power at the workload, 4 mW added for each register file | | 37.93 mW [37.97] (e) | 183.1 mW with the partitions [183.4] (e) | sign-off power |
| Workload power (less 4 mW a register file) | 8.5 and 54 mW at most | 5.93 mW [5.97] (e) | 39.1 mW [39.4] (e) | sign-off goals |
| Planted fault: one register file's clocks left running | fails the power goal | 10.72 mW, caught [10.75] | | sign-off faults |
| B0 hold at 10 ps uncertainty, SS and FF | met | +9.2 ps [+12.0] | +8.9 ps [+10.5] | sign-off slack of the B0 runs |
| B0 max transition, data and clock | 80 ps | met | met | sign-off electrical of the B0 runs |
| B0 setup still met | 30 ps uncertainty | +119.7 ps [+72.3] (e) | +30.5 ps [+39.4] (e) | sign-off slack of the B0 runs |
| B0 instances added or resized | 3% at most | 21 of 24,998 (0.08%) [209, 0.86%] | 9 of 40,566 (0.02%) [81, 0.20%] | own check eco-limits |
| B0 largest move of an existing cell | 2 um at most | 0 um | 0 um | own check eco-limits |
| B0 hold-buffer area | under 8% of cell area | 0.05% [0.38%] | 0.01% [0.08%] | own check eco-limits |
| B0 clock tree, macros and spare cells | unchanged | unchanged (190 tree cells, 8 macros, 400 spares) | unchanged (512 tree cells, 4 partitions and 4 SRAMs, 848 spares) | sign-off frozen, own checks eco-limits and spares |
| B1 function | fan-out 0 counted and kept | | bench and equivalence on the patched copy pass | sign-off bench, equiv, rtl of `kratie_mro_b1` |
| B1 metal only | cells, tree, pins, outline and M7 to M9 as B0 | | no cell added, removed, resized or moved; 15 nets rerouted; M7 to M9 unchanged | sign-off frozen of `kratie_mro_b1`; own comparison (`runs/eco_b1_top.rst`) |
| B1 timing at B0's bars | setup met, hold at 10 ps, 80 ps transition | | setup +30.5 ps, hold +8.9 ps (e); transitions met | sign-off slack and electrical of `kratie_mro_b1` |
| B1 patch endpoints | B0 slack read before mapping | | `op_value[0]` 412.8 to 347.4 ps, ERR_CFG 239.2 to 220.4 ps; worst patch slew 62.8 ps | `make eco-b1` (`runs/eco_b1_top.rst`) |
| B1 planted faults | patch without RTL fails bench; moved cell fails frozen | | both caught | sign-off faults of `kratie_mro_b1` |
| Build order | same databases | equal digests of the eleven A0, B0 and B1 netlists and DEFs from two orders | | `runs/build_order.rst` |

Sizes: 16,966 synthesized cells and 3,145 registers per partition, 26,593 cells and
7,417 registers at the top (OQ_DEPTH 64), as in release 1.1; the B1 resynthesis gives
26,621 at the top. Placed instances: 24,998 per partition [24,343], 400 of them spare
cells, and 40,566 at the top [40,181], 848 of them spare cells. Sign-off counts 94,412
logic cells over both levels, as in release 1.1, with no spare among them, and the own
checks count the spares apart from logic cells.

With the spares in place the top's worst A0 setup paths are no longer in the banks
(48.8 ps in release 1.1) but run from `rel_ready[2]` into the release lanes' clock gate
enables and from `dsp_ready` (+30.5 ps), and the partition's worst path gained 50 ps; the
changes were not traced beyond the new placement. The top's B0 keeps its A0 setup
slack, now that the ECO pads no end that meets the hold margin
(`runs/eco_b0_top_setup.rst`).

## Releases

| Release | Commit | Figures | How to build it |
|---|---|---|---|
| 1.2 | 93b78a6, which records the runs below; its build inputs are those of 6cbdc4a | above | `make`, then `make signoff` or `make release`, from a checkout of main |
| 1.1 | 96fbbf7 (tagged `release-1.1` where tags are kept); build inputs of 7b79717 | `runs/signoff/release_1_1.txt` and this file at that commit | `git checkout 96fbbf7`, then `make` and `make signoff` in an empty build folder; its configurations include the limits locked for 1.1, and `signoff lock` fails there only because the B1 limits file is missing |
| 1.0 | f4ea4f5 (tagged `release-1.0` where tags are kept); build inputs of c762b91 | `runs/signoff/release_tops.txt`, `runs/signoff/release_partitions.txt` at that commit | `git checkout f4ea4f5`, then `make`; its sign-off configurations include the limits locked for 1.0, so `signoff lock` fails there against the present lock |

The release bars were applied to release 1.2 with `signoff run --release` on each
configuration, on the build above, comparing each run's figures with `runs/signoff.csv`
(the check `record`). Each ran at the commit that first held its configuration's
recorded figures. Those commits differ from 6cbdc4a in records, documents, the project's
own rows of `signoff/pending` and, from 461c6f6 on, the scan shift check and its bad
input, none of which the build or the sign-off command reads, so their build inputs and
configurations are those of 6cbdc4a.

| Configuration | Release run, at commit | Verdict |
|---|---|---|
| `mro_part` | 47c2a87 | SIGNOFF PASS, 29 checks, record and faults among them |
| `mro_part_b0` | 9e749ac | SIGNOFF PASS, 29 checks, record and frozen among them |
| `kratie_mro` | 5faa4ae | SIGNOFF FAIL: 28 checks pass, record among them; drc fails on the open `tool:` row alone (1,068 M4.W.3 markers) |
| `kratie_mro_b0` | 9e749ac | SIGNOFF FAIL: 29 checks pass, record and frozen among them; drc fails on the same row alone |
| `kratie_mro_b1` | 2e454bf | SIGNOFF FAIL: 30 checks pass, record, frozen and faults among them; drc fails on the same row alone |

The release bars let no open item stand, so the `tool:` row on the register files
nested in the partitions fails the tops' release runs, as in releases 1.0 and 1.1.
Release 1.2 is therefore signed off for the partition in both steppings and not for the
top.

## Changes since 1.1

- Spare cells. Both levels carry islands of spare cells in A0 and B0: two-input NAND,
  NOR, AND and OR, three- and four-input NAND and NOR, two inverters, AOI21, OAI21, XOR2,
  a BUFx4, a scan flop and a tie cell, all LVT, inputs tied low and outputs open. They
  are placed after the first global placement on a grid by `flow/spare_cells.tcl`, kept
  dont_touch and in place by every later stage and by the B0 ECO, and counted apart from
  logic cells in every size figure. The chain and floorplan checks exempt the `spare_*`
  flops (R32), and the own check `spares` gives their count, share and reach
  (`runs/spare_cells.rst`; islands listed in the integration notes).
- Stepping B1 of the top. A first replica with fan-out 0 on an enabled port now keeps a
  count of 1 until it leaves, and every first replica with fan-out 0 counts once in
  ERR_CFG (review findings R28 to R34). The change of RTL, reference model and bench is
  `eco/b1.patch`, which make applies to a copy (`make b1-source`); `rtl/` keeps release
  1.1's function, and A0 and B0 are built from it. `make b1-patch` resynthesises the
  copy, finds the changed registers and the smallest rectification by simulation, maps
  the patch onto spare functions and proves it on the netlist (`runs/eco_b1_patch.rst`);
  `make eco-b1` puts it on spares in the top's routed B0 database and routes only its
  nets, up to M6, with every other wire held (`runs/eco_b1_top.rst`). The configuration
  `kratie_mro_b1` signs it off against B0's bars with a `[frozen]` table on B0, and two
  planted faults (the patch without its RTL part; one moved cell).
- The B0 ECO's hold repair pads no end that already meets its margin. In release 1.1 the
  padding had put a delay cell on `dsp_ready` and cost the top's B0 9.4 ps of setup
  (`runs/eco_b0_top_setup.rst`).
- The testbench's fill run completes head+2 on every port and lane in the cycle of the
  head's grant, which catches the two head+2 compare mutants that survived release 1.1's
  locked bench (`runs/mutants.rst`). This is the only change of `tb/`.
- The hand-off builds and checks the views of `kratie_mro_b1` with the other four
  configurations.

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the
  findings of both plan reviews, of the later review (R13 to R17), of both reviews of the
  clock-gated register files (R18 to R27), and of the release 1.2 plan and the B1 change
  (R28 to R34), each covered by a named run or check. The specification and the interface
  give both steppings' behaviour where B1 differs.
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64, as release 1.1 has it. The B1 change is
  `eco/b1.patch` on a copy, with no define.
- The bench passes in the sign-off command at both levels and, with the B1 cases, on the
  patched copy; coverage and mutants pass their bars. CI runs the B1 bench too.
- The locked limits are the project's copies and pass `signoff lock`; none was found to
  misstate the requirements.
- Spare islands in A0 and B0 of both levels, unmoved and unused by every stage and the
  B0 ECO, counted and measured by the own check `spares`.
- `make` builds the routed A0 database and GDS of each level, the B0 database and GDS of
  each level by the ECO script, and the top's B1 database and GDS by the metal-only ECO,
  with the equivalence proof of each ECO; two build orders give the same databases and
  netlists for all three steppings (`runs/build_order.rst`).
- B1: five patch gates and two strong buffers on spares of two islands, 15 nets routed on
  M1 to M6 with every other wire held, no cell changed; proved equal to the resynthesised
  netlist at netlist level and after routing; sign-off frozen passes against B0 with no
  cell changed and 15 nets rerouted, and both planted faults are caught.
- The top's B0 ECO keeps the A0 setup slack (30.5 ps at both), since its hold repair
  pads no end that meets the margin (release 1.1 lost 9.4 ps there).
- The two top mutants of the head+2 compare that survived release 1.1's locked bench
  are caught.
- Workload power 5.93 mW per partition and 39.1 mW for the block, against 8.5 and 54 mW.
- `make handoff` on the release 1.2 layouts at commit 6cbdc4a: all 20 checks pass for
  the five configurations (`runs/handoff.rst`).
- CI (`bash .ci/run`) passes: 9 checks in 580 s at 566c661, the code of release 1.2, and
  in 2,000 s at 7fd78d1, after the scan shift check's fix, beside three sign-off runs
  (`runs/ci_time.rst`).

Open:

- Top DRC (`tool:` rows of `kratie_mro`, `kratie_mro_b0` and `kratie_mro_b1` in
  `signoff/pending`): 1,068 markers of M4.W.3, all on the supply via pads of the register
  files inside the partitions. The partition's GDS holds those macros as empty cells, and
  the sign-off command draws a black box's LEF pins only for the top's own register
  files, where the same pads give no marker. The own check nested-pads stands in and
  passes on all 1,068 (`runs/drc_nested_register_files.rst`). The top's DRC is therefore
  not signed off by the command. Tried again this session with the command at 1.6d on
  release 1.1's top: the same 1,068 markers.
- The scan shift simulation failed in the release run at 6cbdc4a, on the 25 spare flops
  of the partition, which it did not exempt. The corrected script (461c6f6) passes on the
  same build, and its bad inputs fail as expected (374bdf8), but the release's own checks
  are therefore not all from one commit (`runs/spare_cells.rst`).
- Mutants (project row `bench-mutants`): the top's error counter's upper carry survives
  as before, which a write clears and only about 10^9 cycles reach; the release run also
  left one partition mutant (bit 0 of a head slot in the scoreboard's clear compare),
  caught by no run, which gets its test in a later release because this release changes
  `tb/` only by the head+2 test. Both levels stand at 29 of 30.
- The top's spares come to 2.14% of its logic cells, over the plan's about 1.5%, to keep
  every logic cell within 21.9 um of each function (limit set at 24 um, against the
  plan's about 20 um); the partition meets both (1.63%, 16.4 um).
- B1: four patch nets over 10 um have no strong buffer, because each island holds one
  and both were used; their routed slews are 42 to 59 ps, under the 80 ps limit. B1's
  function rests on the patched copy's bench, on the equivalence proofs and on gate-level
  simulation; scan shift was not simulated on the B1 netlist.
- The top's A0 setup slack fell from 48.8 to 30.5 ps with the spares (input paths from
  `rel_ready[2]` and `dsp_ready`), still met; not worked on.
- The top's hold views stand 29.94 ps below the flat layout at `enq_data[92]` (slow), 0.06
  ps inside the hand-off check's 30 ps bound; not traced (`runs/handoff.rst`).
- The reference model in `tb/` counts a fan-out-0 drop on a disabled port as an
  ERR_COUNT error, which the RTL does not do; no A0 run reaches the case. The patched copy
  corrects it for B1; `tb/` keeps it in this release.
- Review findings left open from release 1.1: the buffered gate variant (`CLOCK_BUFFER`)
  is neither built nor simulated (R25); the own flat timing in mode shift leaves gated
  registers untimed, which sign-off times (R26); the register file's hold time is not
  derated like its delays (R27).
- Every figure that rests on the register files' typical-only timing view or on their
  Liberty power is an estimate (marked (e)); the kit has no GDS for them either, so they
  are black boxes in DRC and LVS.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants through the sign-off command, and the B1 bench on the patched copy, side by side,
and beside them the partition through synthesis and global placement with equivalence
proofs of its synthesized and placed netlists, the floorplan check on the placed
partition and on its bad cases, and then the early constraint runs on both levels. At
commit 566c661 it took 580 s beside a sign-off run (`runs/ci_time.rst`).

| Target | What it does |
|---|---|
| `make` | both levels to routed database and GDS, then both B0 ECOs and the top's B1 ECO with their equivalence proofs |
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views, from its routed database |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make b1-source`, `make synth-b1` | the patched copy of the sources in `build/b1/src`, and its resynthesis |
| `make b1-patch` | the B1 patch from the B0 netlist and the resynthesised one, mapped onto spare functions and proved on the netlist |
| `make eco-b1`, `make equiv-eco-b1` | the metal-only B1 ECO on the top's routed B0 database, and the proof of its routed netlist |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on each of the five configurations, recording their figures, and the project's own checks (about 2.5 hours) |
| `make release` | `make signoff` with the release bars, comparing the figures with `runs/signoff.csv` instead of writing them |
| `make register-file-timing` | slack, clock transition and clock arrival at the register files' pins of each A0 and B0 configuration at SS and FF, from the sign-off runs |
| `make power-goal-part` | the partition's workload power and goals alone (what its planted fault runs) |
| `make spare-table`, `make b1-record` | the spare island table of the integration notes, and the B1 record's tables and picture in `runs/` |
| `make own-checks`, `make own-check-cases` | the own checks on the sign-off runs' outputs, and each of them on its bad input |
| `make handoff`, `make handoff-check-cases` | the hand-off views of the five configurations, each read back once, and each read-back check on its bad input |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Each stage's stamp holds the content of its inputs and its level's fixed thread count, so
a stage runs again only when that content changes, whichever target make is given. The
top is always built on the routed partition. `scripts/build_digests.sh FOLDER` prints the
digests of the A0, B0 and B1 netlists and DEFs in a build folder, so that two builds
compare with diff.

Results go to `build/`, which is best made a link to a cache folder. The flow needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, the machine's `signoff`
command (the project's sign-off, which nothing here replaces), Verilator, sta and KLayout
on the path, and the four tools that `tools/README.rst` names with their versions and
the step each one runs. The project's constraints source the sign-off command's SDC
helper, so they need that command where it is installed; the hand-off SDC does not.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and budgets
- `doc/interface.rst`: ports, formats, registers, timing and resets
- `doc/integration.rst`: notes for chip integration, the spare islands and the hand-off views
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/signoff_scripts.rst`: the project's own checks beside the sign-off command
- `eco/`: the B0 ECO script, the B1 patch of the sources and the B1 ECO's scripts
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
- `tools/`: the tool layer, with the tools' versions and the step each one runs
