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
transition ECO on the routed A0 databases of both levels. Steppings B1 and B2 of the top
were metal-only functional ECOs on its B0 and B1 layouts, made with those spares: B1 keeps
the handle of a fan-out 0 replica until it leaves, and B2 fixes an erratum of A0, B0 and B1
(a count bank's deferred-free count can wrap, design review R38). Stepping C0, the current
900 MHz top, gives the top new base layers: it is built from RTL with B2's function and the
mend of the free return's reset crossings (design review R44), on the B0 partitions, in
A0's outline, pins and macro places, and held to B0's bars. The speed grade 1G
(`mro_part_1g`, `kratie_mro_1g`) is a second version of the block with clk_core at 1 GHz,
built from the same sources as C0 at the top, in the same outlines, pins and macro places,
so that chip integration can place any of them in the same slot.

<img src="runs/kratie_mro_c0.png" alt="Routed top level of stepping C0" width="480"> <img src="runs/kratie_mro_1g.png" alt="Routed top level of the 1G grade" width="480">

Release 1.6 (below) is the last recorded release. It adds stepping C0 (under Stepping C0,
and `runs/stepping_c0.rst`). A reset pin that falls alone close to an edge of the other
clock could leave a bank's free queue, or a lane's credits and handle, half updated,
because the other domain's reset reached them without a clock edge. C0 and the 1G top carry
the mend; A0, B0, B1 and B2 keep the fault as an erratum. A0 and B0 remain the released
databases of those steppings, byte for byte those of releases 1.2 to 1.5. B1 and B2, whose
metal-only ECOs C0 no longer needs, stand outside the build and are built at commit
572c43e (release 1.5; `eco/metal/README.rst`).

The partition signs off in every stepping and grade: SIGNOFF PASS for `mro_part`,
`mro_part_b0` and `mro_part_1g` under the release bars, each with its workload power goal
met. No top is signed off by the sign-off command: `kratie_mro`, `kratie_mro_b0`,
`kratie_mro_c0` and `kratie_mro_1g` fail the release bars on DRC alone, whose one failing
rule is an open `tool:` row (the register files nested in the partitions, below), as
`kratie_mro_b1` did in release 1.5, and B2 (`kratie_mro_b2`) missed B0's setup and
transition bars as well in release 1.5, after four attempts at its metal-only fix, and is
listed open. Every own check passed in release 1.6's run, C0's eleven among them. A
checkout of main carries no tag, so each release is named here by its commit.

## Stepping C0

C0 (`kratie_mro_c0`, its own locked limits) is the top built from the reset-crossing copy
(`make rc-source`: the B2 sources with `eco/reset_crossing.patch`) on the B0 partitions, in
`build/c0` (`make c0-TARGET`, `grades/grade_c0.mk`), with standalone constraints at
1.111 ns, B0's 10 ps of hold uncertainty and 80 ps transition limit from its first layout,
and A0's floorplan, pins, grid, bumps and hooks (`flow/kratie_mro_c0`). One build was
made, with no change to its layout inputs after the first: the working build at commit
821aecc's layout inputs, run at commit 080093c, whose C0 netlist and DEF the release 1.6
run built again byte for byte. The record is `runs/stepping_c0.rst`, with the sign-off
lines in `runs/signoff/stepping_c0.txt`.

| Item | Target (B0's bars) | Top C0 | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | FAIL under the release bars in release 1.6 (7150643) on the DRC `tool:` row alone: 29 checks pass, lock and record among them; in its first run (080093c) FAIL on the same rule before its row was listed, 28 checks pass | sign-off |
| clk_core setup at SS | 1.111 ns, 30 ps uncertainty | +22.7 ps, `cmp_valid[2]` into the completion register (e) | sign-off slack |
| Hold at SS and FF | 10 ps uncertainty | +12.6 ps (FF) | sign-off slack |
| Flat timing across the hierarchy, B0 partitions | no negative slack | setup +38.3 ps, hold +9.2 ps (e) | own check flat-timing |
| Max transition, data and clock | 80 ps | met; worst 72.2 ps, a clock buffer input at SS | sign-off electrical; own check clock-slew |
| Clock-pin slew at typical, port registers from the mean arrival | 60 ps; 30 ps | 42.2 ps; 16.1 ps | sign-off clocks |
| Register-file clock pins | 80 ps, gated, aimed 10 ps ahead | 41.7 ps at SS; 0.4 ps behind the flops' mean at SS, 1.1 ps ahead at FF; least input hold slack 20.4 ps (FF) | `make register-file-timing` targets of C0 on the working build |
| Reset crossings (R44) | each pin reaches the other domain only through a synchronizer | pass: two first stages, no violation (A0 and B2 netlists fail) | own check reset-crossing |
| Static IR drop, top share 2.0% | 3% per rail | 1.21%, sum with the partition 1.46% (e) | sign-off ir; own check ir-split |
| DRC and LVS | no class beyond a stock block's | lvs pass; drc open, 954 M4.W.3 markers on the nested register files (`tool:`) | sign-off drc, lvs; own check nested-pads |
| Bench rates, completion to release | 1 and 4 per cycle; 7 cycles | 1.000, 4.000; 5 | bench |
| Deferred-count hold (R38) | count never wraps | deferred_hold passes; resumed enqueue 0.523 a cycle; one_lane 0.827 against 0.833 | bench |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 in control | 100%, 99.3%; 96.7%, 100% (the error counter's carry survives) | sign-off coverage, mutants |
| Workload power (less 4 mW a register file) | 54 mW | 39.7 mW (183.7 mW at sign-off) (e) | sign-off goals |
| Spares, SLVT, hold-buffer area | about 1.5%, 24 um; 32%; under 8% | 848 in 53 islands, 1.85%, 22.0 um, none used; 0%; 4.31% | own checks spares, vt-mix, hold-area |
| Scan shift, four-state, floorplan | every chain; no X after reset; the floorplan rules | pass | own checks |
| Same slot as A0 | pins, die and macro places equal | equal: 673 pins and 860 pin shapes, die, 4 partitions and 4 register files (release 1.6) | own check same-slot |
| Hand-off views | within the view check's bounds | 4 of 4 checks pass; at most 0.72 ps above and 1.90 ps below the layout (release 1.6 build); clock arrivals in the integration notes (Stepping C0) | `make handoff` |

Sizes: 26,565 synthesized cells and 7,426 registers, 46,728 placed (A0: 26,593, 7,417 and
40,566). C0 has 3,684 hold buffers (4.31% of its cell area) against A0's 2,319 (2.91%):
its repair works to the same 17 ps of hold slack as A0's (7 ps over 10 ps of uncertainty,
against 12 over 5), and 2,070 of them came from the repair after global routing; why, and
why setup after the tree stood 36 ps below A0's, was not traced, since both bars are met
(`runs/stepping_c0.rst`). Figures marked (e) are estimates.

## Targets and results

The table's figures were first given by release 1.4. Those of the partitions, A0, B0 and
the 1G partition repeat in releases 1.5 and 1.6 (below), whose `record` checks passed
against `runs/signoff.csv`. The column Top B2 is B2 as built at release 1.5, and B2 is not
built since; the column Top 1G is release 1.4's 1G top, without the mend, and the mended 1G
top of releases 1.5 and 1.6 stands under Reset-crossing mend. C0's figures stand under
Stepping C0. The figures of release 1.4 come from one `make release`
on a clean checkout of commit 5305d76 (`runs/signoff/release_1_4.txt`): `make signoff` with the sign-off command's
release bars on each of its eight runs, which compare each run's figures with
`runs/signoff.csv` (the check `record`) instead of writing them. It built every level
from RTL to GDS at 900 MHz with both B0 ECOs, the B1 and B2 patches and ECOs and their
proofs, and both levels of the 1G grade, ran the sign-off command whole on all eight
configurations, and ran every own check, in 202 minutes. Every own check passed in that
run, but B2's flat timing, which reads OPEN through its pending row. The lock folder
stood beside the checkout, so each run's `lock` check compared the limits and passed.
The 1G top's run also failed `record`: three figures of the bench's new runs were
missing from `runs/signoff.csv`, since the run that had written its figures predates
them. Commit 2dd5346 records them (by `signoff run --only bench --record`), and the 1G
top's release run was made again at that commit on the same build (this file at commit
63c031f lists it); that one
verdict thus comes from a second commit, which differs from 5305d76 in records,
documents and one analysis script that no build stage reads. The eleven A0, B0 and B1
netlists and DEFs equal release 1.3's, and B2's and the 1G files equal those of the
landing's working build (`scripts/build_digests.sh`). A figure in brackets is release
1.3's, given where a figure moved. Figures marked (e) rest on the register files'
typical-only timing view or on their Liberty power, and are estimates.

| Item | Target (900 MHz; 1G) | Partition | Top | Top B2 | Partition 1G | Top 1G | Source |
|---|---|---|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns; 1.000 ns; 30 ps uncertainty | +119.7 ps (e) | +30.5 ps (e) | -4.1 ps, one endpoint (`g_bank[1]` decrement queue), open (e) | +47.7 ps (e) | +29.6 ps (+24.0) (e) | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty (B0 to B2: 10 ps); 10 ps | +14.2 ps | +13.9 ps | +8.9 ps | +9.5 ps | +13.0 ps (+13.8) | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +39.6 ps, hold +13.9 ps (e) | setup -4.1 ps (open), hold +8.9 ps, B0 partitions (e) | | setup +49.6 ps (+39.7), hold +9.5 ps (e) | own check flat-timing |
| Max transition, data and clock | 100 and 80 ps (B0 to B2: 80 ps); 80 and 80 ps | met | met | 32 pins over 80 ps at SS, worst 117.9 ps, open; none at TT | met | met | sign-off electrical; own check clock-slew, worst clock pin 74.6 ps (900 MHz, B2 too) and 77.7 ps (1G) |
| Register-file clock pins | 80 ps, gated, aimed 10 ps ahead | 42.2 ps at SS; 17.9 ps ahead of the flops' mean | 41.5 ps; 7.0 ps ahead | 41.5 ps; 7.0 ps ahead | 41.9 ps; 3.5 ps behind (traced, `runs/register_file_timing.rst`) | 42.3 ps; 3.8 ps ahead | `make register-file-timing` on the release build |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 39.8 ps | 39.9 ps | 39.9 ps | 35.4 ps | 39.3 ps (33.5) | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps; 50 ps | 8.6 ps | 21.5 ps | 21.3 ps | 10.6 ps | 31.7 ps (17.1) | sign-off clocks |
| Partition utilization | 52% starting figure | 51.4% at floorplan, 59.8% routed | | | 51.2% at floorplan, 61.8% routed | | own check utilization |
| Outline | 3:2 top, goals 11,000 and 78,300 um2 | 100.44 x 100.44 um (10,088 um2) | 329.40 x 219.78 um (72,396 um2) | as the top | as at 900 MHz | as at 900 MHz | sign-off goals, floorplan check |
| Same slot as the 900 MHz A0 | pins, die and macro places equal | | | | equal: 211 pins and 241 pin shapes, die, 8 register files | equal: 673 pins and 860 pin shapes, die, 4 partitions and 4 register files | own check same-slot |
| Spare cells, share of logic cells and reach | about 1.5%, about 20 um | 400 in 25 islands, 1.63%, 16.4 um | 848 in 53 islands, 2.14%, 21.9 um | 56 used (7 by B1, 49 by B2), none moved | 400, 1.46%, 16.4 um | 848, 1.82% (1.89%), 22.1 um (22.2) | own check spares (`runs/spare_cells.rst`) |
| SLVT share of cells | 32% at most | 0% | 0% | 0% | 2.8% (771 of 27,730) | 3.2% (1,506 of 47,338) (3.5%) | own check vt-mix |
| Hold-buffer area | under 8% of cell area | 1.50% | 2.91% | 2.91% | 2.15% | 4.48% (3.22%, traced in `runs/grade_1g.rst`) | own check hold-area |
| Static IR drop, shares 1.0% and 2.0%, each register file at 4 mW over Liberty | 3% per rail | 0.25% (e) | 1.15% (e) | 1.15% (e) | 0.38% (e) | 1.18% (1.37%) (e) | sign-off ir; own check ir-split, sums 1.40% (B2 too) and 1.56% (1.75%) |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass; drc open, 1,068 M4.W.3 markers on nested register files (`tool:`) | as the top | pass | lvs pass; drc open, 828 M4.W.3 markers (984) on nested register files (`tool:`) | sign-off drc, lvs; own check nested-pads |
| Enqueue rate | 1 per cycle | | 1.000 | 1.000 | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | 4.000 | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | 5 | | 5 | bench latency |
| Deferred-count hold (R38) | count never wraps; every handle back once | | fails: the count wraps, 512 handles out (erratum of A0 to B1) | deferred_hold passes; enqueue 0.52 a cycle once resumed; one_lane 0.827 against the lane's 0.833 | | deferred_hold passes; one_lane 0.748 against 0.750 | bench (`runs/bench_b2.rst`) |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 99.3% (99.7%, 98.9%) | 100%, 99.3% | 100%, 100% | 100%, 99.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% (96.7%, 100%) | 96.7%, 100% | 96.7%, 100% | 100%, 100% (96.7%, 100%) | 96.7%, 100% | sign-off mutants (`runs/mutants.rst`) |
| Sign-off power at the workload, 4 mW added for each register file | | 37.93 mW (e) | 183.1 mW with the partitions (e) | 183.2 mW (e) | 38.71 mW (e) | 188.5 mW (189.1) (e) | sign-off power |
| Workload power (less 4 mW a register file) | 8.5 and 54 mW; 9.4 and 60 mW | 5.93 mW (e) | 39.1 mW (e) | 39.2 mW (e) | 6.71 mW (e) | 44.5 mW (45.1) (e) | sign-off goals |
| Planted faults | caught | register file's clocks left running: 10.72 mW, caught | | patch without its RTL fails the bench; a moved cell fails frozen: both caught | 12.03 mW, caught | | sign-off faults |
| B0 hold at 10 ps uncertainty, SS and FF | met | +9.2 ps | +8.9 ps | | | | sign-off slack of the B0 runs |
| B0 max transition, data and clock | 80 ps | met | met | | | | sign-off electrical of the B0 runs |
| B0 setup still met | 30 ps uncertainty | +119.7 ps (e) | +30.5 ps (e) | | | | sign-off slack of the B0 runs |
| B0 instances added or resized | 3% at most | 21 of 24,998 (0.08%) | 9 of 40,566 (0.02%) | | | | own check eco-limits |
| B0 largest move of an existing cell | 2 um at most | 0 um | 0 um | | | | own check eco-limits |
| B0 hold-buffer area | under 8% of cell area | 0.05% | 0.01% | | | | own check eco-limits |
| B0 clock tree, macros and spare cells | unchanged | unchanged (190 tree cells, 8 macros, 400 spares) | unchanged (512 tree cells, 4 partitions and 4 SRAMs, 848 spares) | | | | sign-off frozen, own checks eco-limits and spares |
| B1 function | fan-out 0 counted and kept | | bench and equivalence on the patched copy pass | | | bench and equivalence on the 1G copy pass | sign-off bench, equiv, rtl of `kratie_mro_b1` and `kratie_mro_1g` |
| B1 metal only | cells, tree, pins, outline and M7 to M9 as B0 | | no cell added, removed, resized or moved; 15 nets rerouted; M7 to M9 unchanged | | | | sign-off frozen of `kratie_mro_b1`; `runs/eco_b1_top.rst` |
| B1 timing at B0's bars | setup met, hold at 10 ps, 80 ps transition | | setup +30.5 ps, hold +8.9 ps (e); transitions met | | | | sign-off slack and electrical of `kratie_mro_b1` |
| B2 metal only | cells, tree, pins, outline and M7 to M9 as B1 | | | no cell added, removed, resized or moved; 107 nets rerouted on M1 to M6, 49 spares used | | | sign-off frozen of `kratie_mro_b2`; `runs/eco_b2_top.rst` |
| B2 equivalence | routed netlist equals the resynthesised B2 copy | | | patched and routed netlists proved; unpatched B1 proved different | | sign-off equiv passes | `make b2-patch equiv-eco-b2`; sign-off equiv |
| Scan shift through every chain | every chain shifts its pattern | pass | pass; B1 top with B0 partitions pass | pass on the B2 netlist | pass | pass | own check scan-shift |
| Build order | same databases | the eleven A0, B0 and B1 netlists and DEFs equal to release 1.3's; B2's and the 1G files equal to the working build's | | | | | `runs/build_order.rst`, `scripts/build_digests.sh` |

Sizes: 16,966 synthesized cells and 3,145 registers per partition, 26,593 cells and
7,417 registers at the top (OQ_DEPTH 64), as in release 1.1; the B1 resynthesis gives
26,621 at the top and the B2 resynthesis 26,583. Placed instances: 24,998 per
partition, 400 of them spare cells, and 40,566 at the top, 848 of them spare cells
(40,575 in B1 and B2, whose ECOs use spares and add no cell). The 1G grade synthesizes
16,663 cells per partition and 26,496 at the top (the B2 copy; 26,449 from the B1 copy
in release 1.3), and places 27,730 and 47,338 (45,708), with the same spares. The own
checks count the spares apart from logic cells.

At 1 GHz the partition's worst paths are `rst_n` into its buffer tree (+47.7 ps) and the
completion lanes into the scoreboard (+49.6 ps). The top rebuilt from the B2 copy runs
from `rel_ready[1]` into a count bank's decrement register (+29.6 ps) and from
`rel_ready[2]` and `rel_ready[0]` into the release lanes (+32.2 and +32.9 ps); release
1.3's ran from `cmp_valid[3]` (+24.0 ps). No RTL change of the grade's own and no useful
skew were needed (`runs/grade_1g.rst`). B2's one setup miss runs from a count register of
bank 1 through the B1 demand adder's carry into the hold and the decrement queue
(`runs/eco_b2_top.rst`). The two setup changes of release 1.2 are traced in
`runs/spares_timing_trace.rst`.

## Releases

| Release | Commit | Figures | How to build it |
|---|---|---|---|
| 1.6 | 2bbe9ac, which records its runs (this file describes them from the next commit); its build inputs are those of 7150643 | below, above for the 900 MHz A0 and B0 configurations and the 1G partition, under Stepping C0 for C0 and under Reset-crossing mend for the 1G top | `git checkout 7150643` or later, then `make` and `make release` (or `make signoff`) in an empty build folder; `make c0-TARGET` and `make grade-1g-TARGET` for C0 and the 1G grade alone; B1 and B2 at release 1.5 |
| 1.5 | 572c43e, which records its runs (this file describes them from the next commit); its build inputs are those of e231d68 | `runs/signoff/release_1_5.txt` and this file at commit 7ff9fd5; above for the 900 MHz A0, B0 and B2 configurations and the 1G partition, and under Reset-crossing mend for the 1G top | `git checkout 572c43e`, then `make` and `make release` (or `make signoff`) in an empty build folder; `make grade-1g-TARGET` for the 1G grade alone |
| 1.4 | 4f4cfca, which records its runs (this file describes them from the next commit); its build inputs are those of 5305d76 | above, and `runs/signoff/release_1_4.txt` | `git checkout 4f4cfca`, then `make` and `make release` (or `make signoff`) in an empty build folder; `make grade-1g-TARGET` for the 1G grade alone |
| 1.3 | 6a5060d, which records its runs; its build inputs are those of 4d90544 | `runs/signoff/release_1_3.txt`, `runs/signoff/release_1_3_release_runs.txt` and this file at that commit | `git checkout 6a5060d`, then `make` and `make signoff` in an empty build folder; its 900 MHz A0, B0 and B1 databases and `mro_part_1g` are those of release 1.4, byte for byte, while its 1G top carries B1's function (built again from that commit in the release 1.4 landing, `runs/grade_1g.rst`); `signoff lock` fails there only because B2's limits file is missing |
| 1.2 | 93b78a6 (tagged `release-1.2` where tags are kept); build inputs of 6cbdc4a | `runs/signoff/release_1_2.txt` and this file at that commit | `git checkout 93b78a6`, then `make` and `make signoff` in an empty build folder; its 900 MHz databases are those of release 1.3, byte for byte; `signoff lock` fails there because the 1G and B2 limits files are missing |
| 1.1 | 96fbbf7 (tagged `release-1.1` where tags are kept); build inputs of 7b79717 | `runs/signoff/release_1_1.txt` and this file at that commit | `git checkout 96fbbf7`, then `make` and `make signoff` in an empty build folder; `signoff lock` fails there because the B1, 1G and B2 limits files are missing |
| 1.0 | f4ea4f5 (tagged `release-1.0` where tags are kept); build inputs of c762b91 | `runs/signoff/release_tops.txt`, `runs/signoff/release_partitions.txt` at that commit | `git checkout f4ea4f5`, then `make`; its sign-off configurations include the limits locked for 1.0, so `signoff lock` fails there against the present lock |

The release runs of release 1.6 are the seven runs of one `make release` on a clean
checkout of 7150643 in an empty build folder, in 123 minutes
(`runs/signoff/release_1_6.txt`). The lock folder stood beside the checkout, so `lock`
compared the limits and passed in every run, and `record` passed in every run against the
figures of `runs/signoff.csv`. Each printed its items, and the failed ones are those of
`signoff/pending`, which the release bars let none stand:

| Configuration | Verdict of its release run at 7150643 |
|---|---|
| `mro_part` | SIGNOFF PASS, 30 checks, lock, record and faults among them |
| `mro_part_b0` | SIGNOFF PASS, 30 checks, lock, record and frozen among them |
| `kratie_mro` | SIGNOFF FAIL: 29 checks pass, lock and record among them; drc fails on the open `tool:` row alone (1,068 M4.W.3 markers) |
| `kratie_mro_b0` | SIGNOFF FAIL: 30 checks pass, frozen and record among them; drc fails on the open `tool:` row alone (1,068) |
| `kratie_mro_c0` | SIGNOFF FAIL: 29 checks pass, lock and record among them; drc fails on the open `tool:` row alone (954) |
| `mro_part_1g` | SIGNOFF PASS, 30 checks, lock, record and faults among them |
| `kratie_mro_1g`, with the mend | SIGNOFF FAIL: 29 checks pass, lock and record among them; drc fails on the open `tool:` row alone (984) |

The same run built every level from RTL, both B0 ECOs with their proofs, the C0 top and
both levels of the 1G grade, and ran every own check: all pass, C0's eleven and same-slot
for C0 and the grade among them. `make own-check-cases` on that build then saw every
check fail on its bad input (603 s), and `make handoff-check-cases` every read-back check.
The build gave the eight A0 and B0 digests of `scripts/build_digests.sh` of releases 1.2
to 1.5, the working build's C0 netlist and DEF, and release 1.5's 1G files
(`runs/build_order.rst`). Release 1.5's release runs, with B1 and B2, are listed in this
file at commit 7ff9fd5, and release 1.4's at 63c031f.

## Reset-crossing mend

`eco/reset_crossing.patch` applies to the B2 copy (`make rc-source`, `build/rc/src`): each
side of a free-return FIFO now takes the other domain's reset through two flops of its own
clock without a clear, which also gate the banks' pops and the lanes' sends, and the clk_bm
side leaves its own reset two edges later than the rest of its domain. The interface
changes at the free return: both clocks run five edges after a pin rises (three before), up
to four handles a lane still arrive at the first four clk_bm edges after `rst_core_n` falls,
and the buffer manager reclaims after the fourth clk_bm edge after `rst_core_n` rises (the
third before). The specification, interface specification and integration notes give the
rules and keep the old ones for A0 to B2 as an erratum (project row
`free-return-reset-crossing` in `signoff/pending`).

The 1G top was built from this copy and run by `make grade-1g-signoff-grade` on the working
build of commit 89bacf9, whose 1G netlists and DEFs a clean checkout of that commit built
again byte for byte (`runs/signoff/reset_crossing_1g.txt`). Release 1.4's 1G top, built
from the B2 copy, stands beside it:

| Item | Target (1G) | Top 1G with the mend (89bacf9) | Top 1G of release 1.4 (5305d76) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass; drc open on the `tool:` row alone (M4.W.3, 984 markers on the deck's draw of 146 windows); under the release bars in release 1.5 (e231d68), FAIL on that row alone, 29 checks pass, record among them | FAIL under the release bars on the same row (828) | sign-off |
| clk_core setup at SS | 1.000 ns, 30 ps uncertainty | +5.2 ps (`cmp_data[16]` into the completion register) (e) | +29.6 ps (e) | sign-off slack |
| Hold at SS and FF | 10 ps uncertainty | +14.0 ps | +13.0 ps | sign-off slack |
| Flat timing across the hierarchy | no negative slack | setup +24.2 ps, hold +9.5 ps (e) | setup +49.6 ps, hold +9.5 ps (e) | own check flat-timing |
| Max transition, data and clock | 80 and 80 ps | met; worst clock pin 63.0 ps | met; 77.7 ps | sign-off electrical; own check clock-slew |
| Clock-pin slew at typical, port registers from the mean arrival | 60 ps; 50 ps | 41.3 ps; 25.7 ps | 39.3 ps; 31.7 ps | sign-off clocks |
| Register-file clock pins | 80 ps, aimed 10 ps ahead | 41.4 ps at SS; 4.8 ps ahead | 42.3 ps; 3.8 ps ahead | register-file timing of the 1G run |
| Reset crossings | each pin reaches the other domain only through a synchronizer | pass: two first stages, no violation | not run; the B2 netlist of its function fails (82 and 264 violations) | own check reset-crossing |
| Spares, SLVT, hold-buffer area | about 1.5%; 32%; under 8% | 848, 1.84%, 22.1 um; 3.9%; 3.45% | 848, 1.82%, 22.1 um; 3.2%; 4.48% | own checks spares, vt-mix, hold-area |
| Static IR drop | 3% per rail, 2.0% at the top | 1.18%, sum 1.56% (e) | 1.18%, sum 1.56% (e) | sign-off ir; own check ir-split |
| Bench rates, completion to release | 1 and 4 per cycle; 7 cycles | 1.000, 4.000; 5 | 1.000, 4.000; 5 | bench |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 in control | 100%, 99.3%; 96.7%, 100% | the same | sign-off coverage, mutants |
| Workload power (less 4 mW a register file) | 60 mW | 44.6 mW (e) | 44.5 mW (e) | sign-off goals |
| Same slot as the 900 MHz A0 | pins, die and macro places equal | equal | equal | own check same-slot |
| Hand-off views against the flat layout | within the view check's bounds | 16 of 16 checks pass for `mro_part`, `kratie_mro` and both 1G configurations; at most 0.17 ps above and 1.70 ps below | 0.25 and 1.79 ps | `make handoff` |

Sizes: 26,538 synthesized cells and 7,426 registers at the top (nine registers more than
the B2 copy: the two copies and the clk_bm side's five-stage synchronizer), 46,832 placed.
The floorplan check failed inside the run, because a comment in the 1G constraints changed
the top's synthesis stamp and the check's prerequisite started the flow again under a
parallel make; after `make grade-1g-final-top` rebuilt the same database it passed alone.
The 900 MHz configurations were not run again; their figures are release 1.4's.

## Changes since 1.5

- Stepping C0 (specification, C0 stepping; integration notes, Stepping C0): the top at
  900 MHz built from RTL with B2's function and the reset-crossing mend, on the B0
  partitions, in A0's slot and at B0's bars; its locked limits copied
  (`signoff/kratie_mro_c0.limits.toml`), its configuration (`signoff/kratie_mro_c0.toml`,
  whose reset crossing declarations are the mended design's), standalone constraints,
  flow settings that reuse the top's hooks, its design description written at 900 MHz,
  and its own build folder (`make c0-TARGET`). The same Makefile reads another folder's
  partition views, results and sign-off run for it.
- `make` builds A0, B0 and C0; `make signoff` and `make release` run A0, B0, C0 and the 1G
  grade (seven configurations), C0's eleven own checks, and same-slot for C0 as well as
  the 1G grade; `make handoff` and `make register-file-timing` take C0 in place of B1 and
  B2; `scripts/build_digests.sh` lists A0, B0 and C0.
- The B1 and B2 metal-only ECOs leave the build and CI: their make fragments move to
  `eco/metal` (README there), their scripts, configurations and cases stay, and they run at
  commit 572c43e. The B1 and B2 source copies and B2's resynthesis stay in the build.
- CI benches C0 in place of B1 and B2 and runs the reset-crossing check on the C0 top's
  netlist too (15 checks).
- `signoff/pending`: C0's DRC `tool:` row; the erratum row of R44 names C0 and the 1G top
  as the mended steppings. Documents: C0 in the specification, the integration notes, the
  review rows R38 and R44 and the own-check document.

## Changes since 1.4 and earlier

The changes of release 1.5 over 1.4 are listed in this file at commit 572c43e, and those
of release 1.3 over 1.2 at commit 6a5060d.

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the
  findings of both plan reviews, of the later review (R13 to R17), of both reviews of the
  clock-gated register files (R18 to R27), of the release 1.2 plan and the B1 change
  (R28 to R34), of the release 1.3 plan (R35 to R37), the project's own R38 and the
  release 1.4 plan (R39 to R43) and the project's own R44, each covered by a named run or
  check, or listed open.
  The specification and the integration notes give the free-return rate per lane and the
  handle spread that one enqueue per cycle needs (R37), and the grade's clocks, budgets
  and power.
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64, as release 1.1 has it. The B1 change is
  `eco/b1.patch` on a copy, the B2 change `eco/b2.patch` on the B1 copy and the
  reset-crossing mend `eco/reset_crossing.patch` on the B2 copy, with no define. The grade
  needed no RTL change of its own (R35).
- The bench passes in the sign-off command at both levels, on C0 and the grade's top (the
  reset-crossing copy), and on the B1 and B2 copies in release 1.5; coverage and mutants
  pass their bars. CI runs the C0 bench too. R37 and R38 have their bench runs (`one_lane`, `deferred_hold`), and
  `deferred_hold` fails on B1's function (`runs/bench_b2.rst`). The partition's mutant 8
  is caught. The reference model's error count on a fan-out-0 drop at a disabled port
  follows the RTL.
- The locked limits, nine files with C0's, are the project's copies and pass
  `signoff lock`; none was found to misstate the requirements.
- Stepping C0, the 900 MHz top with the reset-crossing mend (`runs/stepping_c0.rst`):
  built once from RTL on the B0 partitions in A0's slot; its layout meets B0's bars (setup
  +22.7 ps, hold +12.6 ps at 10 ps of uncertainty, transitions within 80 ps) and passes
  every sign-off check but the DRC `tool:` row; its eleven own checks pass, the
  reset-crossing check with no violation among them, and same-slot finds A0's pins, die
  and macro places; the bench runs the mend's free-return reset windows on it.
- Release 1.6 is recorded from one `make release` on a clean checkout of 7150643: all
  seven configurations built and run whole under the release bars, `record` passing in all
  seven, and every own check passing in the same run, 123 minutes
  (`runs/signoff/release_1_6.txt`). Its A0 and B0 databases equal releases 1.2 to 1.5's,
  byte for byte, and its C0 netlist and DEF the working build's.
- Release 1.5 is recorded from one `make release` on a clean checkout of e231d68, on a
  rebuilt machine: all eight configurations built and run whole under the release bars,
  `record` passing in all eight, and every own check passing in the same run, the
  reset-crossing check among them (B2's flat timing read OPEN through its pending row),
  138 minutes (`runs/signoff/release_1_5.txt`); `make own-check-cases` passed on its
  build. Its 900 MHz databases equal releases 1.2 to 1.4's, byte for byte.
- Release 1.4 is recorded from one `make release` on a clean checkout of 5305d76: all
  eight configurations built and run whole under the release bars, and every own check
  passing in the same run (B2's flat timing read OPEN through its pending row), 202
  minutes (`runs/signoff/release_1_4.txt`). The release runs of `kratie_mro_b0` and
  `kratie_mro_b1`, missing from release 1.3, are among them.
- The speed grade 1G at 1.000 ns with the specification's port budgets (R36)
  (`runs/grade_1g.rst`): `mro_part_1g` SIGNOFF PASS under the release bars; the 1G top,
  rebuilt from the B2 copy, passed every sign-off check but the DRC `tool:` row in
  release 1.4's whole run (its `record` aside at 5305d76, as this file at commit 63c031f gives), and all twelve own
  checks of the grade passed on it (flat timing, clock-path slew, utilization, Vt mix, IR
  split, spares, four-state, scan shift, nested pads, hold-buffer area, floorplan, same
  slot).
- The reset-crossing mend (R44) in the 1G top (`runs/reset_crossing.rst`): built from the
  reset-crossing copy, SIGNOFF OPEN at 89bacf9 on the DRC `tool:` row alone (28 checks
  pass, setup +5.2 ps, hold +14.0 ps), `mro_part_1g` SIGNOFF PASS again, and all thirteen
  own checks of the grade pass, the new reset-crossing check among them (the floorplan
  check after a rebuild, above), and all of them again inside release 1.5's run; the check
  fails on the A0 and B2 netlists and on its small case. The bench passes on the copy with the new free-return windows, and a clean
  checkout of 89bacf9 builds the same 1G netlists and DEFs.
- The 900 MHz A0 and B0 databases are those of releases 1.2 to 1.5, byte for byte, and
  their recorded figures repeat release 1.2's (`record` passes in each release run).
- The 1G partition's register-file clock, 3.5 ps behind its flops' mean, and release 1.4's
  1G top's hold-buffer rise are traced (`runs/register_file_timing.rst`,
  `runs/grade_1g.rst`).
- Spare islands in A0 and B0 of both levels, in C0 and in the grade, unmoved and unused by
  every stage and the B0 ECO, counted and measured by the own check `spares`.
- `make` builds the routed A0 database and GDS of each level, the B0 database and GDS of
  each level by the ECO script, with the equivalence proof of each ECO, and the C0 top's
  database and GDS; two build orders gave the same databases and netlists for A0, B0 and
  B1 (`runs/build_order.rst`), and a clean checkout builds C0's netlist and DEF of the
  working build again byte for byte.
- B1, as built at release 1.5: five patch gates and two strong buffers on spares of two islands, 15 nets routed on
  M1 to M6 with every other wire held, no cell changed; proved equal to the resynthesised
  netlist at netlist level and after routing; sign-off frozen passes against B0 with no
  cell changed and 15 nets rerouted, and both planted faults are caught. Scan shift passes
  on the B1 netlist.
- The two setup changes of release 1.2 are traced (`runs/spares_timing_trace.rst`).
- The top's hand-off views no longer lie 29.94 ps below the flat layout at
  `enq_data[92]`: the view sessions now time each input of a gate on its own, as sign-off
  does, and the worst difference is 1.61 ps on the release 1.2 layouts
  (`runs/handoff.rst`).
- `make signoff` says OPEN for an open level.
- `make handoff` on release 1.6's build (7150643): all 28 checks pass for the seven
  configurations in 1,283 s, C0's view at most 1.90 ps below and 0.72 ps above its layout,
  and every other configuration's worst figures as before. On the release 1.4 build
  (5305d76): all 32 checks pass for the eight
  configurations, with every view at most 7.42 ps below and 0.83 ps above its flat
  layout (`runs/handoff.rst`); the integration notes give each configuration's figures.
  For the mended 1G top (89bacf9), 16 of 16 checks pass for `mro_part`, `kratie_mro` and
  both 1G configurations.
- CI (`bash .ci/run`) passes: 15 checks in 507 s at d865692 with nothing else running,
  and in 691 s at 080093c beside the C0 top's sign-off run, each with an empty HOME from a
  clean clone (`runs/ci_time.rst`); later commits differ in records and documents only.

Open:

- No top is signed off: A0, B0, C0 and the 1G top fail the release bars on the DRC
  `tool:` row alone (release 1.6), as B1 did in release 1.5, and B2 misses B0's bars as
  well (below). `runs/signoff.csv` holds the mended 1G top's figures, not those of release
  1.4's 1G top.
- Erratum of A0, B0, B1 and B2 (project row `free-return-reset-crossing`, R44): their
  databases stay as released and keep the reset crossings that the own check
  reset-crossing fails on; C0 and the 1G top carry the mend. Both rest on the derivation
  of its edge counts in the specification; no gate-level simulation with timing of a pin
  falling near an edge of the other clock was run.
- B2 (`kratie_mro_b2`, pending rows; built and run at release 1.5, 572c43e, and not since,
  since C0 takes its function in its base): after four attempts the metal-only fix misses B0's
  bars, by 4.1 ps of setup at one decrement-queue register and with 32 pins over the
  80 ps transition limit at SS (worst 117.9 ps) on the taps of count flops that lie 11 to
  23 um from the spare islands (`runs/eco_b2_top.rst`). Its release run fails on slack,
  electrical and the DRC `tool:` row, each item on its pending row, and passes the other
  29 checks, frozen, equiv and both planted faults among them. Own checks on the B2 top
  pass but flat timing, which misses setup by 4.1 ps on the same register (project row
  `kratie_mro_b2-own-flat-timing`, read as OPEN). A fifth idea was not tried: count terms
  built from NAND gates on the INVx1 true copies of bank 3's bits that have no buffered
  complement copy.
- Erratum of A0, B0 and B1 (project row `count-bank-deferred-width`, R38): their
  databases stay as released and keep the wrapping count; B2, C0 and the 1G top hold.
- Top DRC (`tool:` rows of `kratie_mro`, `kratie_mro_b0`, `kratie_mro_b1`,
  `kratie_mro_b2`, `kratie_mro_c0` and `kratie_mro_1g` in `signoff/pending`): 1,068 markers of M4.W.3 at
  900 MHz and 984 in the grade at release 1.3, all on the supply via pads of the register
  files inside the partitions. The partition's GDS holds those macros as empty cells, and
  the sign-off command draws a black box's LEF pins only for the top's own register
  files, where the same pads give no marker. The own check nested-pads stands in and
  passes on every marker (`runs/drc_nested_register_files.rst`). Tried again in release
  1.4's run with the command at 1.6d on all five tops: the same rule alone, 1,068 markers
  on each 900 MHz top and 828 on the rebuilt 1G top (the deck runs on a draw of the die's
  windows), again in release 1.5's run on all five tops: 1,068 on each 900 MHz top and
  984 on the mended 1G top, and in release 1.6's run on its four tops: 1,068 on A0 and B0,
  954 on C0 and 984 on the 1G top; nested-pads, run on A0, C0 and the 1G top, places
  every one of their markers on those pads. Tried again on C0 alone at commit db25dea with
  the command as reinstalled (still 1.6d): the same 954 markers.
- Mutants (project row `bench-mutants`): the top's error counter's upper carry survives,
  which a write clears and only about 10^9 cycles reach; the tops of B2, C0 and 1G stand
  at 29 of 30 with the same survivor. No drawn mutant falls on the hold's own terms other
  than the room (`free_demand_room` stuck at 0, caught).
- The top's spares come to 2.14% of its logic cells in A0 (1.85% in C0, 1.82% in the 1.4
  grade top), over the plan's about 1.5%, to keep every logic cell within 24 um of each
  function.
- B1 (release 1.5): four patch nets over 10 um have no strong buffer (routed slews 42 to
  59 ps).
- The grade's top placement depends on holding its east-strip groups for the first
  global placement; what in the partition views set the unheld placement off was not
  traced.
- The 1G partition's register files are clocked 3.5 ps behind its flops' mean against an
  aim of 10 ps ahead: four of eight keep their leaf's feed, 39 to 47 ps after their aim
  (`runs/register_file_timing.rst`). Setup and hold at their pins hold; a finer feed would
  change the 1G partition's database, which this release keeps.
- Release 1.4's 1G top had 4.48% of hold-buffer area (3.22% in release 1.3), under its
  8% bar, traced to the shift paths of the release lanes and count banks on a tree that
  came out different, not reduced (`runs/grade_1g.rst`); the mended 1G top has 3.45%.
- The mended 1G top meets setup by 5.2 ps at the completion inputs (`cmp_data[16]` into
  C1), against 29.6 ps for release 1.4's 1G top from `rel_ready[1]`. Read off the
  sign-off path only: the input carries four hold buffers (165 ps at SS) and C1 is
  clocked 62 ps before the port budgets' reference pin; why the hold repair put the
  buffers there, and what moved from release 1.4's layout, was not traced.
- C0 has 3,684 hold buffers (4.31% of its cell area, under the 8% bar) against A0's 2,319
  (2.91%), 2,070 of them from the repair after global routing, and its setup after the
  tree stood 36 ps below A0's (+7.2 against +43.0 ps; +22.7 ps at sign-off); neither was
  traced (`runs/stepping_c0.rst`).
- C0's four register files are clocked 0.4 ps behind its flops' mean at SS against the aim
  of 10 ps ahead (A0: 7.0 ps ahead); setup and hold at their pins hold (least hold slack
  20.4 ps at FF). Not traced.
- Review findings left open from release 1.1: R25, R26, R27 (see the review table).
- Every figure that rests on the register files' typical-only timing view or on their
  Liberty power is an estimate (marked (e)); the kit has no GDS for them either, so they
  are black boxes in DRC and LVS.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants through the sign-off command, and the C0 bench on the reset-crossing copy, side by
side, and beside them the partition through synthesis and global placement with
equivalence proofs of its synthesized and placed netlists, the floorplan check on the
placed partition and on its bad cases, then the early constraint runs on both levels, at
900 MHz and in the 1G grade, and last the 1G bench on the reset-crossing copy, the own
check reset-crossing on the C0 and 1G tops' netlists and that check's bad inputs (15
checks). At commit d865692 it took 507 s (`runs/ci_time.rst`).

The B1 and B2 metal-only ECOs are no longer part of the build or of CI, since C0 takes their
function in its base: their make fragments stand in `eco/metal` with their scripts in
`eco/` and `scripts/`, and they run at commit 572c43e (`eco/metal/README.rst`). The B1 and
B2 source copies are still built, because the reset-crossing copy is made from them.

| Target | What it does |
|---|---|
| `make` | both levels of A0 to routed database and GDS, then both B0 ECOs with their equivalence proofs, and the C0 top on the B0 partitions |
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views, from its routed database |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make b1-source`, `make b2-source`, `make synth-b2` | the B1 copy of the sources in `build/b1/src`, the B2 copy in `build/b2/src` (the B1 copy with `eco/b2.patch`), and B2's resynthesis, a bad input of the reset-crossing check |
| `make rc-source` | the reset-crossing copy in `build/rc/src` (the B2 copy with `eco/reset_crossing.patch`), which the C0 and 1G tops are built from |
| `make c0-TARGET` | TARGET of the C0 top in `build/c0`, on the B0 partitions of `build`, for example `make c0-final-top`, `make c0-own-checks-c0` or `make c0-designs` |
| `make reset-crossing`, `make reset-crossing-cases` | the own check reset-crossing on a top's synthesized netlist (`make c0-reset-crossing` and `make grade-1g-reset-crossing` for the C0 and 1G tops), and its bad inputs: a small netlist and the A0 and B2 netlists |
| `make signoff` | every level from a clean checkout to GDS, the B0 ECOs, the C0 top and the 1G grade included, then the sign-off command on each of the seven configurations (`mro_part`, `mro_part_b0`, `kratie_mro`, `kratie_mro_b0`, `kratie_mro_c0`, `mro_part_1g`, `kratie_mro_1g`), recording their figures, and the project's own checks, the 900 MHz configurations and the grade side by side |
| `make grade-1g-TARGET` | TARGET of the 1G grade in `build/grade_1g`, for example `make grade-1g-final-top` or `make grade-1g-signoff-grade` |
| `make release` | `make signoff` with the release bars, comparing the figures with `runs/signoff.csv` instead of writing them |
| `make register-file-timing` | slack, clock transition and clock arrival at the register files' pins of each configuration at SS and FF, from the sign-off runs |
| `make power-goal-part` | the partition's workload power and goals alone (what its planted fault runs) |
| `make spare-table` | the spare island table of the integration notes |
| `make own-checks`, `make own-check-cases` | the own checks on the sign-off runs' outputs, and each of them on its bad input |
| `make handoff`, `make handoff-check-cases` | the hand-off views of the seven configurations, each read back once, and each read-back check on its bad input |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Each stage's stamp holds the content of its inputs and its level's fixed thread count, so
a stage runs again only when that content changes, whichever target make is given. The
top is always built on the routed partition. `scripts/build_digests.sh FOLDER` prints the
digests of the A0, B0, B1 and B2 netlists and DEFs in a build folder, so that two builds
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
- `eco/`: the B0 ECO script, the B1, B2 and reset-crossing patches of the sources, and the
  B1 and B2 ECOs' scripts, with their make fragments, outside the build, in `eco/metal`
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
- `tools/`: the tool layer, with the tools' versions and the step each one runs
