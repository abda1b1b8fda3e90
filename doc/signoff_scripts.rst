Own sign-off scripts
====================

The sign-off command judges each level on its own. The scripts below measure what it
leaves out: timing across the hierarchy, the clock slew limit of the constraints, and the
targets of the specification that no check of the command holds. ``make signoff`` runs
the 900 MHz configurations and the 1G grade side by side. At 900 MHz it builds the
partition to GDS and its B0 ECO, then runs the command on it while the top, the top's B0
ECO and the C0 top (``build/c0``, on the B0 partitions) are built, then on the top, then on
the B0 partition beside ``make own-checks``, then on the B0 and C0 tops, and last the C0
top's own checks (``make c0-own-checks-c0``). The grade (``make grade-1g-signoff-grade``, in ``build/grade_1g``)
builds its partition, runs the command on it while its top is built, then on the top, and
then its own checks. A top's run holds the sign-off lock alone, because it takes up to
36 GB; the partitions' runs and the own checks share it. Last, ``same-slot`` compares the
grade and the C0 top with the 900 MHz A0 layouts. The summary is written to
``build/signoff_summary.txt``, with OPEN for a level that the command leaves open, and the
last line fails when any build, level or script fails. Each sign-off run records its
figures in ``runs/signoff.csv``; ``make release`` runs the same steps with the release
bars, and its runs compare their figures with that file instead of writing it.

Every script prints one line for each item and a last line ``NAME: PASS`` or
``NAME: FAIL``, and exits non-zero on a failure. A missing file, report section or figure,
an unread line, a crash or a time-out is a failure. The scripts read the sign-off
command's out folders (``build/signoff_part`` and ``build/signoff_top``): the final netlist
and DEF in ``layout/``, the parasitics in ``parasitics/SS.spef`` and ``FF.spef``, and
``report.json``.

Checks
------

=============== ============================================= ====================== ==========================================
Target          Measures                                      Limit                  Seen to fail on
=============== ============================================= ====================== ==========================================
flat-timing     setup and hold across both levels, the top    no negative slack,     an extra constraint of 1,000 ps setup
                and four partition copies read flat, in       every driver           uncertainty (``own_flat_timing``)
                ``sta``, one session for each mode (func,     annotated
                shift) and corner (slow, fast); WNS and TNS
clock-slew      slew at every pin of the clock network        80 ps, the clock path  a 200 fF load on the clock root
                (port, buffers, gates, muxes, register and    transition of the      (``own_clock_slew``)
                macro clock pins) in the same sessions,       specification
                split into the top and each partition copy
utilization     partition core utilization of the floorplan   50 to 54%, around the  a floorplan at 80% (``own_utilization``)
                (cells, taps and macros), and of the final    starting figure of 52%
                layout against the same core
vt-mix          share of SLVT cells (suffix ``_SL``) among    32% at each level      a netlist with two of three cells in SLVT
                the logic cells of each final netlist                                (``own_vt_mix``)
ir-split        ``ir_drop_pct`` of the ir check in each       partition 1.0%, top    a partition at 1.4%
                level's ``report.json``                       2.0%, sum 3.0% of the  (``own_ir_split_over``) and a report
                                                              specification's 3%     without the ir check
                                                                                     (``own_ir_split_missing``)
eco-limits      the B0 layout of each level against its A0    3% of cells added or   a cell moved 2.7 um
                start: cells added or resized, cells moved,   resized, 2 um, no      (``own_eco_moved``) and a resized clock
                clock tree cells and macros, and the area of  change, under 8% of    buffer (``own_eco_clock``)
                added buffers and delay cells                 cell area
spares          the spare cells in the final A0 and B0 DEFs   every function in      a missing XOR (``own_spares_missing``),
                of each level: count by function, share of    each level, 1.0 to     a 4% share (``own_spares_share``), a
                the logic cells, largest distance from a      2.5% of the logic      logic cell 36 um away
                logic cell to the nearest spare of each       cells, 20 um in the    (``own_spares_distance``), a spare
                function, wiring, and places in B0 against    partition and 24 um    output driving logic
                A0                                            at the top, inputs on  (``own_spares_wired``) and a spare NAND
                                                              the tie net, outputs   moved in B0 (``own_spares_moved``)
                                                              open, no spare moved
four-state      the RTL top in the four-state simulator from  no X or Z on           the patch ``own_four_state``, which
                X, with both resets held for 16 clk_bm        ``enq_ready``,         removes the reset of the skid register
                cycles, then 400 clk_core cycles with the     ``dsp_valid``,         of ``mro_skid_buffer``; ``dsp_valid``
                ready inputs low and then high                ``rel_valid``,         stays unknown
                                                              ``frh_valid`` and
                                                              ``scan_out`` after the
                                                              reset pins rise
scan-shift      every chain of the partition and the top,     each chain's pattern   a netlist whose middle scan flop has
                traced in the final netlist and simulated     emerges after exactly  its SI pin cut or its SE pin tied low
                with ``scan_en`` high at 100 MHz from X       its traced length,     (``own_scan_shift``)
                                                              with the traced
                                                              inversions, and every
                                                              scan flop on a chain
nested-pads     every marker of DRC rule M4.W.3 in the top's  each marker on an M4   a marker between two supply straps of a
                run, placed into the partition copy and the   supply pin of a        register file (``own_nested_pads``)
                register file under it                        register file
hold-area       cells named by the hold repair (``hold<N>``)  under 8% of the cell   two hold buffers in a small layout
                against the standard cell area of each        area at each level     (``own_hold_area_over``)
                level's final layout, without fill, taps,
                decaps and macros
floorplan       each level's placed DEF against its flow      the floorplan check's  the floorplan cases of CI
                settings: outline, rows, macros, bands and    rules
                scan chains (the 1G grade; the top alone for
                C0)
same-slot       the 1G grade and the C0 top against the       equal                  a pin moved by one M5 track
                900 MHz A0 version: each abstract's macro,                           (``own_same_slot_pin``) and a register
                size and pins with their shapes, and each                            file flipped (``own_same_slot_macro``)
                layout's die, pins and macro places and
                orientations
reset-crossing  the top's synthesized netlist (C0 and the     no violation           a small netlist whose synchronizer
                1G grade): each reset pin followed forward                           output gates a register of the other
                through logic and through the registers                              clock (``own_reset_crossing_gate``);
                that it clears at once, to every register                            the A0 and B2 netlists, which keep the
                data input, clock-gate enable, black-box                             erratum of design review R44
                input and output port that it reaches; a                             (``own_reset_crossing_a0``,
                register of the other clock that the pin                             ``own_reset_crossing_b2``)
                does not clear may take it only as a
                synchronizer's first stage (data straight
                from a register, output to one register of
                its own clock and nothing else)
=============== ============================================= ====================== ==========================================

The chain check of the placed partition (``scripts/check_scan_chains.py``) and the
floorplan check count the spare flops apart from the chains. Their bad inputs are a spare
flop on a chain (``own_scan_chains_spare_chained``, ``floorplan_part_spare_chained``), a
spare flop on the clock (``own_scan_chains_spare_clocked``) and a scan flop left off the
chains (``own_scan_chains_left``, ``floorplan_part_scan_left``).

Stepping C0 is judged by ``make c0-own-checks-c0`` after its sign-off run and the B0
partition's, in ``build/c0``: flat timing, clock slew, Vt mix, IR split, spares, four-state,
scan shift, nested pads, hold area, floorplan and reset crossing on the C0 top with the B0
partitions, at B0's bars (``constraints/kratie_mro_c0_*.sdc``). C0 has no partition of its
own, so its floorplan and spares checks read the top alone, and its spares check has no
later stepping to compare places with. Stepping B2 was judged by ``make own-checks-b2`` at commit 572c43e, where
B2 is still built (``eco/metal/README.rst``).

``scripts/endpoint_slack.py`` reads a sign-off run's timing facts for the worst slack at
groups of register endpoints; the B2 record uses it for the B1 slack at the patch's
endpoints. It fails on a run with no slack facts (``own_endpoint_slack_empty``).

The reset-crossing check reads the synthesized netlist, before scan, since the scan path
from a reset synchronizer to the next flop of a chain moves no data in functional
operation. It takes a register of the pin's own clock as reset with it, because a reset of
either pin clears or discards all state of its own domain (interface specification,
Reset). It judges the design only as drawn: clock skew inside the crossings and the timing
of the copies against the pointer synchronizers rest on the specification's derivation
(Free-handle return) and are not measured. CI runs it on the C0 and 1G tops and on its bad
inputs.

``make own-check-cases`` runs every bad input and fails unless each check fails on it with
the line that the case's ``expect`` file names. The flat timing and clock slew cases need
the final layouts, because they add their constraint to a real session.

Notes on the measurements
-------------------------

The flat sessions read the top's constraints only, with ``clock_tree_built`` set, so every
clock is propagated through the real trees of both levels. The partition's own constraints
do not take part. Each session reads its corner's Liberty for every Vt and the register
file's typical view.

A pin is on the clock network when the timer marks it so (``sta::is_clock``). The clock
pins of the partition copies are judged in the flat sessions, where their trees are driven
by the top's tree and not by the driving cell that the partition's own constraints assume.

ASAP7's scan flop has only a QN output, so every stage inverts, and repair can add
inverters on the chain. The trace counts both, and the bench expects the pattern inverted
when the count is odd. Before the first bit arrives, the bench also requires ``scan_out``
to be unknown, so a chain one stage short fails.

The partition's GDS holds its register files as empty cells, since the kit has no layout
for them. The partition's own run takes them as their LEF pins, but at the top the supply
via pads on their 0.096 um M4 straps stand alone and break M4.W.3 (a width that is an even
multiple of the minimum). On the real macro each pad lies on its strap, so the nested-pads
check stands in for that rule at the top while the sign-off command cannot place the
nested macros' pins, and ``signoff/pending`` lists the rule.

The ECO check cannot see which path a buffer was added for, so it counts every added buffer
and delay cell as a hold buffer. Cell area is that of the logic cells of the ECO layout,
without fill, taps, decaps or macros. Each level's routed A0 layout (``build/mro_part/final.def`` and
``build/kratie_mro/final.def``) is compared with the final DEF of its ECO build, and
``ECO_LIMITS_PART_START``, ``ECO_LIMITS_PART``, ``ECO_LIMITS_TOP_START`` and
``ECO_LIMITS_TOP`` name other layouts.

The simulator is reached through ``SIMULATE`` in ``tools/tools.mk``.
