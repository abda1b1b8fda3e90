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

The design is **not signed off**. Both levels are routed to GDS; the open items are
listed below and in `signoff/pending`.

## Targets and results

Figures are from the sign-off command at the commit named in each row, unless the row
says otherwise. Figures that involve the SRAMs rest on their typical-only timing view
and are estimates.

| Item | Target | Partition | Top | Source |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns | FILL | FILL | FILL |
| Hold at SS and FF (A0) | 5 ps uncertainty | FILL | FILL | FILL |
| Max transition data / clock (A0) | 100 / 80 ps | FILL | FILL | FILL |
| Partition utilization | 52% starting figure | 52.3% at floorplan, 61.3% routed | | own check |
| Top outline | 3:2 | | 342.36 x 228.42 um | floorplan |
| Channels between partitions | 12 um at most | | 11.88 um | floorplan check |
| SLVT share | 32% of cells at most | 0% | 0% | own check |
| Static IR drop | 1.0% + 2.0% | FILL | FILL | FILL |
| Enqueue rate | 1 per cycle | | 1.000 | bench workload |
| Release rate | 4 per cycle | | 4.000 | bench workload |
| Completion to release | 7 cycles at most | | 5 | bench latency |
| B0 hold 10 ps, transition 80 ps | ECO | FILL | FILL | FILL |
| Hold buffers after ECO | under 8% of cell area | FILL | FILL | own check |
| ECO changes | 3% of instances at most | FILL | FILL | own check |

## Closed and open items

FILL

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench runs through
the sign-off command (`--only lock,design,bench`), the partition through synthesis and
global placement with equivalence proofs of its synthesized and placed netlists, the
floorplan check on the placed partition and on its bad cases, and the early constraint
runs on both levels.

| Target | What it does |
|---|---|
| `make synth-part`, `make synth-top` | synthesis of each level, the partition a black box at the top |
| `make place-part`, `make final-part` | the partition through placement, and to routed database, GDS and DEF |
| `make views-part` | the partition's LEF and its slow, typical and fast Liberty views |
| `make final-top` | the top to routed database, merged GDS and DEF |
| `make eco-part`, `make eco-top` | the B0 ECO on each routed A0 database, with its equivalence proof |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on each level and configuration, then the project's own checks |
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
