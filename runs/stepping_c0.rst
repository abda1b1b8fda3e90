Stepping C0: the 900 MHz top with the reset-crossing mend
=========================================================

Why
---

The mend of the free return's reset crossings (design review R44) needs new flops, so the
metal-only steppings B1 and B2, and B0 (an ECO on the routed A0 layout), could not take it,
and A0 to B2 keep the fault as an erratum at the rated clock. C0 gives the 900 MHz top new
base layers: it is built from RTL, from the reset-crossing copy (``make rc-source``: the B2
copy with ``eco/reset_crossing.patch``, the sources the 1G top is built from), on the B0
partitions, in A0's outline, pins, grid, bumps and macro places, and held to B0's bars
under its own locked limits (``kratie_mro_c0``). The other route, A0 again from RTL with
the mend and B0 by its ECO script on it, would have changed the released A0 and B0
databases; it was not taken.

How it is built
---------------

``make c0-TARGET`` runs TARGET in ``build/c0`` with ``GRADE=_c0`` (``grades/grade_c0.mk``),
after bringing the main folder's B0 partition up to date (``make eco-part``). The top reads
the B0 partition's views, database, GDS and sign-off run from the main folder. Its inputs:

- constraints ``constraints/kratie_mro_c0_func.sdc`` and ``_shift.sdc``, standing alone:
  A0's at 1.111 ns with B0's 10 ps of hold uncertainty and 80 ps transition limit from the
  first layout, and the mended reset comment of the 1G constraints;
- flow settings ``flow/kratie_mro_c0``: A0's top configuration and hooks, the B0 partition
  views and GDS, and a hold margin of 7 ps over the constraints' 10 ps (A0 repaired to
  12 ps over 5 ps);
- the design description ``build/c0/rc/src/design_c0.json``, written by
  ``scripts/grade_design.py`` with C0's flow settings and constraints at 900 MHz.

The 1G top's east-strip region and clock-buffer raise were not used: the first layout
placed the banks and the free-return and release lanes in the east strip, as A0 did
(``runs/kratie_mro_c0.png``), and met the 80 ps clock-path limit (worst clock pin 72.2 ps
at SS, a clock buffer input).

The layout
----------

One build, with no change between the first layout and the run below (commit 821aecc's
build inputs; the later commits change the design description, records, documents and CI
only, none of them a layout stage's input).

========================= ========================== ================================
Item                      C0 (821aecc)               A0 (release 1.5)
========================= ========================== ================================
synthesized cells         26,565 (7,426 registers)   26,593 (7,417 registers)
placed cells              46,728                     40,566
after the tree (flow)     setup +7.2 ps, hold        setup +43.0 ps, hold +11.9 ps;
                          +7.8 ps; 842 hold buffers  547 hold buffers
hold repair after global  2,070 buffers, then 772    773 after detailed routing
routing and after         after detailed routing
detailed routing
global route              total overflow 137 before  96
                          detailed routing
detailed routing          0 violations               0 violations
flow's final report       setup +18.7 ps             setup +32.5 ps
========================= ========================== ================================

The hold repair works to 17 ps (7 ps of margin over 10 ps of uncertainty) against A0's
17 ps (12 over 5), so the difference in hold buffers (3,684 against A0's 2,319, own check
hold-area) does not come from the repair's target, which is the same; the 80 ps
transition limit and the rc copy's nine more registers are the other differences. Why the repair after global routing
took 2,070 buffers here was not traced.
Setup after the tree stood 36 ps below A0's; the routed worst path (below) runs from
``cmp_valid[2]`` into the completion register, where the 1G top's also does. Neither was
traced further, since both bars are met.

Sign-off
--------

``signoff run signoff/kratie_mro_c0.toml --out build/c0/signoff_top -j 14 --record`` on
the working build of commit 080093c, beside the B0 partition's run on the same build
(``runs/signoff/stepping_c0.txt``):

- ``mro_part_b0`` SIGNOFF PASS, 30 checks (its netlist and DEF equal release 1.5's);
- ``kratie_mro_c0`` SIGNOFF FAIL: 28 checks pass; drc fails on rule M4.W.3 alone, 954
  markers on the deck's draw of 146 windows, the rule of the other tops' ``tool:`` row
  (the via pads of the register files inside the partitions), which commit 2d55109 lists
  for C0 in ``signoff/pending``.

========================================== ======================= ===========================
Item                                       Bar (B0's)              C0
========================================== ======================= ===========================
clk_core setup at SS                       1.111 ns, 30 ps         +22.7 ps, ``cmp_valid[2]``
                                           uncertainty             into ``u_completion.c1_valid[2]`` (e)
hold at SS and FF                          10 ps uncertainty       +12.6 ps (FF)
max transition, data and clock             80 ps                   met, worst 72.2 ps at a
                                                                   clock buffer input (SS)
clock-pin slew at typical                  60 ps                   42.2 ps
port registers from the mean arrival       30 ps (specification;   16.1 ps (clk_core, SS),
                                           sign-off 55.6 ps)
                                                                   0.7 ps (clk_bm)
static IR drop, top                        2.0%                    1.21% VDD, 1.15% VSS (e)
power, workload power                      54 mW (workload)        183.7 mW, 39.7 mW (e)
DRC, LVS                                   no class beyond a       lvs pass; drc open on the
                                           stock block's           ``tool:`` row (954 M4.W.3)
bench rates, completion to release         1 and 4 per cycle; 7    1.000, 4.000; 5
deferred hold, one lane                    hold passes             resumed enqueue 0.523;
                                                                   one lane 0.827 of 0.833
coverage; mutants                          90%; 85% and 70%        100%, 99.3%; 96.7%, 100%
crossings, equiv, gatesim, rtl             pass                    pass
========================================== ======================= ===========================

(e): estimates, resting on the register files' typical-only timing view or their Liberty
power.

The bench ran the free-return reset windows of the mend (runs ``reset_core``,
``reset_bm`` and ``reset_both``), as in the 1G top's bench on the same copy. The mutant
that survives is the top error counter's upper carry, as on every top.

Reset crossings
---------------

The own check reset-crossing on the C0 top's synthesized netlist (``make
c0-reset-crossing``; also in CI): ``rst_core_n`` clears 9 registers at once and reaches
the clk_bm domain only at ``u_core_reset_copy_bm.stage[0]``; ``rst_bm_n`` clears 14 and
reaches clk_core only at ``u_bm_reset_copy_core.stage[0]``; no violation. The same check
fails on the A0 and B2 netlists (82 and 266, 82 and 264 violations), which ``make
reset-crossing-cases`` keeps as its bad inputs.

Own checks
----------

``make c0-own-checks-c0`` on the same build, after both runs: all eleven pass.

=============== ==============================================================================
Check           C0 with the B0 partitions
=============== ==============================================================================
flat-timing     func slow: setup +38.3 ps, hold +38.0 ps; func fast: hold +9.2 ps; shift slow
                and fast: hold +38.0 and +11.7 ps; no path negative (e)
clock-slew      worst clock pin 72.2 ps at SS (a partition's register-file gate and the top's
                first clock buffer), 0 over 80 ps
vt-mix          no SLVT: the top 41,801 RVT and 4,927 LVT cells
ir-split        partition 0.25%, top 1.21%, sum 1.46% of 3% (e)
spares          53 islands, 848 spare cells, 1.85% of 45,880 logic cells, every function within
                22.0 um of every logic cell (limit 24 um), all on their tie nets; the check
                compares the C0 layout with itself, since C0 has no later stepping (its lines
                name the two as A0 and B0)
four-state      no X or Z on the control outputs after reset, on the reset-crossing copy
scan-shift      every chain of the B0 partition and the C0 top (chains 16 to 19 of 1,829 to
                1,830 flops at the top, chain 20 of 86 on clk_bm)
nested-pads     954 of 954 M4.W.3 markers on the M4 supply pins of the register files inside
                the partitions
hold-area       B0 partition 1.50%; C0 top 3,684 hold cells, 279.9 um2 of 6,493.6 um2, 4.31%
                (limit 8%; A0 2.91%)
floorplan       the placed top: outline, channels of 11.88 um, bands, 7,403 scan flops on
                chains 16 to 20 and 53 spare flops apart from them
reset-crossing  as above, no violation
=============== ==============================================================================

Register files
--------------

The ``make register-file-timing`` sessions of C0 alone (``build/register_files/
kratie_mro_c0_SS.txt`` and ``_FF.txt``) on the same build: the four register files' clock
pins at 41.7 ps of slew at SS (19.7 ps at FF), clocked at 501.3 ps against the flops' mean
of 500.9 ps at SS (0.4 ps behind, against the aim of 10 ps ahead; A0's stood 7.0 ps ahead)
and 1.1 ps ahead at FF; least input setup slack 507.8 ps (SS), least input hold slack
20.4 ps (FF), least output setup slack 787.2 ps (SS). Why the register files' feed lost its
lead was not traced.

What was not run
----------------

- No gate-level simulation with timing of a reset pin falling near an edge of the other
  clock; the mend rests on the specification's derivation of its edge counts, as for the
  1G top.
- The release run of C0 and the hand-off views are recorded under release 1.6 in the
  README.
