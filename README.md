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

The design is **not signed off**. Both levels are routed to GDS and the B0 ECO runs on
both; the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off command's runs recorded in `runs/signoff/`, on the layouts
that the flow of commit c20857a (partition) and commit 998189b (top) builds, unless the
source column says otherwise. Every figure that involves the SRAMs rests on their
typical-only timing view and is an estimate.

| Item | Target | Partition (A0) | Top (A0) | Source |
|---|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.111 ns, 30 ps uncertainty | +84.6 ps | +32.9 ps | sign-off slack |
| Hold at SS and FF | 5 ps uncertainty | +16.5 ps | +14.1 ps | sign-off slack |
| Max transition, data and clock | 100 ps, 80 ps | met | met | sign-off electrical |
| Clock-pin slew at typical | 60 ps (sign-off bar) | 62.7 ps, open | met | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps | 13.0 ps | met | sign-off clocks |
| Partition utilization | 52% starting figure | 52.3% at floorplan, 60.5% routed | | own check, sign-off placement |
| Top outline | 3:2 | | 342.36 x 228.42 um | floorplan check |
| Channels between partitions | 12 um at most | | 11.88 um | floorplan check |
| SLVT share of cells | 32% at most | 0% | 0% | own check |
| Static IR drop, shared 1.0% and 2.0% | 3% per rail | 1.65%, open | 8.82%, open | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass | lvs pass, drc not judged yet | sign-off drc, lvs |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| Coverage | 90% lines and branches | | 99.7%, 98.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | | 96.7%, 100% | sign-off mutants |
| B0 hold at 10 ps, transition 80 ps | met | +11.7 ps, met | +9.1 ps; 4 clock-buffer pins at 81.1 ps, open | ECO report, sign-off slack and electrical |
| B0 instances added or resized | 3% at most | 206 of 29,623 (0.70%) | 68 of 41,909 (0.16%) | ECO report |
| B0 cells moved | 2 um at most | none moved | none moved | ECO report, sign-off frozen (partition) |
| Hold buffers after the ECO | under 8% of cell area | 0.45% | 0.20% (earlier top A0) | own check |

Synthesized sizes: 20,592 cells per partition and about 26,900 at the top (OQ_DEPTH 64,
see `runs/synthesis_depth.rst`), 29,623 placed instances per partition.

## Closed and open items

Closed:

- Specification, interface, integration notes and the review table, with both reviews'
  findings each covered by a named run or check (`doc/`).
- Two protocol models, run by `make model`, each with a variant that is seen to fail.
- RTL of both levels at full size, OQ_DEPTH 64; RTL frozen (specification, RTL freeze).
- Bench of eleven runs passing in the sign-off command and in the project's simulator (tools/),
  plus a fill run at OQ_DEPTH 128; coverage and mutants pass (commit 998189b).
- Both levels placed, clock-treed, routed with no router violation and streamed to GDS;
  partition views (LEF, Liberty at three corners) from the routed partition.
- Partition sign-off: 25 checks pass, among them slack, electrical, equiv, rtl,
  crossings, routing, drc, lvs, gatesim, power, coverage and mutants.
- B0 ECO scripted on each routed A0 database, each B0 netlist proved equal to A0; the
  partition's B0 passes frozen, slack and electrical.

Open (also in `signoff/pending` where the sign-off command measures them):

- The design is not signed off at any level.
- Partition clock-pin slew at the typical corner: 62.7 ps on six flops behind one
  clock gate, against the sign-off bar of 60 ps.
- Partition static IR drop 1.58% (VDD) and 1.65% (VSS) at one register file, against its
  1.0% share; the grid over the register files needs more straps.
- The top's whole sign-off run had passed 18 checks (slack, electrical, clocks, sdc,
  constrained, exceptions, crossings, equiv, rtl, lvs, macros, power, bench, coverage
  and others) when this landed; DRC, routing, gatesim, mutants and levels had not been
  judged. Its static IR drop is 6.91% on VDD and 8.82% on VSS at the partitions, against
  the top's 2.0% share: the partitions are fed only through the top's M6 straps over
  their edges. The level check cannot pass while the partition is open.
- B0 top: four outputs of the frozen register-file clock buffers reach 81.1 ps against
  the 80 ps limit; the partition's B0 keeps A0's 61.9 ps typical clock-pin slew. Whole
  B0 sign-off runs (power, IR, DRC, LVS) were not run.
- The own checks (flat timing, clock-path slew, IR split, ECO limits) were last run
  before the final layouts; `make signoff` from a clean checkout has not been run end
  to end.
- The locked limits give planned sizes twice the requirements' figures (listed in
  `signoff/pending`).
- Mutant survivor: the error counters' upper carry needs about 10^9 cycles and is not
  reached by a short run.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench, coverage and
mutants through the sign-off command, and beside them the partition through synthesis
and global placement with equivalence proofs of its synthesized and placed netlists,
the floorplan check on the placed partition and on its bad cases, and then the early
constraint runs on both levels. It takes about 40 minutes on this machine.

| Target | What it does |
|---|---|
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on each level and each B0 configuration, then the project's own checks |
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
