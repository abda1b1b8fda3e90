Closing the speed grade 1G
==========================

The grade builds both levels again at 1.000 ns in the outlines, pins, register-file
places, M6 bands, grid and bumps of release 1.2 (``make grade-1g-TARGET``, in
``build/grade_1g``). The partition is synthesized from ``rtl/``, the top from the B1 copy.
Synthesis maps to RVT and LVT only. SLVT is open to the layout's repairs, which change
only cells on paths that miss, and its flops are kept out, since SLVT has the scan twin
of the smallest flop alone. No RTL change was needed.

Where the grade starts
----------------------

Two changes of release 1.2 bear on it (``runs/spares_timing_trace.rst``). The top's A0
setup fell from 48.8 to 30.5 ps because the repairs, on a placement nudged by the spare
islands, kept a longer cone from ``rel_ready[2]`` to the release-lane clock gates, whose
clock arrives about 121 ps before the mean arrival that the port budgets count from; the
partition's rose by 50 ps because its post-tree repair happened to restructure further.
Neither comes from where the islands stand, so the grade starts from the same floorplan
and spare grid as release 1.2.

Synthesis at 1.000 ns put the partition's clock met with 5 ps to spare by its own
estimate (16,671 cells), and the top's missed by 15 ps (26,457 cells), with the latest
path from the port reset synchronizer to ``dsp_valid``.

Partition
---------

The first placement met 1.000 ns with ideal clocks (+40.6 ps). Barring SLVT flops from
the flow moved it to -13.1 ps at placement, and the routed layout came out at +42.9 ps
by the flow's own report, with hold at +15.8 ps (fast). Sign-off passed every check but
one::

   fail slew/func/SS: 1 pins over; worst clock_buffer_u_oq_0__u_macro13019/A 0.08193 ns (at most 0.08)

The register-file clock buffers are hung beside the leaf buffers by
``flow/mro_part/post_cts.tcl``, each on the net that feeds its nearest leaf buffer. In
the grade's tree that net was a BUFx12f trunk net for two of them, which the two
BUFx12f inputs took to 86 ps at placement::

   pass 2, clock_buffer_u_oq_0__u_macro13019: BUFx12f_ASAP7_75t_L fed from clknet_2_0__f_clk_core, clock arrival 240.3 ps, aim 197.4 ps, feed slew 80.6 ps
   pass 2, clock_buffer_u_oq_1__u_macro13020: BUFx12f_ASAP7_75t_L fed from clknet_2_0__f_clk_core, clock arrival 227.4 ps, aim 197.1 ps, feed slew 85.9 ps

The grade's hook (``flow/mro_part_1g/post_cts.tcl``) raises the drivers of the trunk
nets below the root to BUFx24 before the register-file buffers are hung. Their feeds
then stayed at 64 ps or less, or on leaf nets of 73 to 76 ps that route under the limit,
and the partition signed off (commit a730c37, working build)::

   SIGNOFF PASS mro_part_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: setup_slack_ns=0.047677 hold_slack_ns=0.009464 workload_power_mw=6.71

Top
---

On the 900 MHz partition views the first 1G top placed at -63.9 ps with ideal clocks::

   -63.9 cmp_data[5] u_completion.c1_data[5]$_DFF_P_/D
   -54.0 g_release[2].u_lane.out_word[50]$_DFF_P_/QN rel_data[194]
   -33.4 g_release[2].u_lane.fill[3]$_SDFF_PP0_/QN g_release[2].u_lane.fill[3]$_SDFF_PP0_/D
   -20.9 rel_ready[1] g_release[1].u_lane.fill[3]$_SDFF_PP0_/D

Routed on the first 1G partition views, it met sign-off's slack and electrical checks at
+41.7 ps setup and +12.3 ps hold, its worst paths those that the plan foresaw, from
``rel_ready`` into the release lanes::

   0.0417 rel_ready[1] to g_release[1].u_lane.fill[3]$_SDFF_PP0_
   0.0459 rel_ready[2] to g_release[2].u_lane.g_entry[3].u_entry_gate.g_weak.u_icg
   0.0476 rel_ready[0] to g_release[0].u_lane.fill[3]$_SDFF_PP0_

Built again on the partition with the raised trunk, the same top failed by 621 ps::

   fail setup/func/SS: -0.62094 ns (at least 0), rel_ready[3] to g_release[3].u_lane.g_entry[2].u_entry_gate.g_weak.u_icg/ENA; 429 of 15975 endpoints miss
   fail slew/func/SS: 210 pins over; worst clkbuf_2_0_0__08000_/A 0.2786 ns (at most 0.08)

The count banks, the free-return lanes and most of the release lanes had been placed in
the west strip, 230 um from their register files, the ``frh_`` pins and the ``rel_``
pins, all on the east edge. Part of lane 3's entry 2 (16 registers) stood at the west
edge while its clock gate stood in the east, so the gated clock net ran 250 um. Mean x
of each group's cells, in um:

====================  =========  ===============  ===========  ==============
Group                 release    1G top on        1G top on    1G top, first
                      1.2        1.2 views,       new views    placement held,
                                 placed                        placed
====================  =========  ===============  ===========  ==============
``g_bank``            293        295              69           304
``g_free``            315        317              29           312
``g_release``         227        220              135          277
``u_completion``      145        133              36           165
====================  =========  ===============  ===========  ==============

The drift arises in the flow's first global placement, which runs without the pins,
before the scan stitch, as the cure below shows: without the pins, little but the
register files' pins ties the banks and lanes to the east. The placement with pins then refined the result it was
given. It happened with timing-driven placement off too (-1,130 ps at placement), and
with release 1.2's partition abstract and the new timing views (-1,143 ps), so it is not
a matter of the timing weights or of the abstract. A region that held those groups in
the east strip through the whole placement kept them there but kept their repair buffers
out, and the placement exploded to 127,669 cells. The grade's hooks therefore hold the
groups in the strip (an inclusive region) for the first placement only
(``flow/kratie_mro_1g/east_strip.tcl``) and release it before the placement with pins
(``global_place_done.tcl``). The top then placed at -40.5 ps, with all 848 spare cells
(commit ae29cca).

Routed, one clock buffer input of the top's tree stood at 84.8 ps, and setup came to
5.9 ps. The placement estimate put no clock net of that tree above 63 ps, so routing adds
about a third. The grade's tree hook (``flow/kratie_mro_1g/cts_done.tcl``) raises each
clock buffer whose net the estimate puts above 50 ps by one size before the timing
repair, which raised seven buffers and then three more, and the repair keeps 10 ps of
setup in hand. The top then met sign-off timing (commit 4d90544, working build)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.024025 hold_slack_ns=0.013782

and the flat timing across both levels at 1.000 ns passed::

   PASS  func/slow: setup WNS 39.7 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps
   PASS  func/fast: setup WNS 175.9 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps

Release run
-----------

The clean ``make signoff`` at commit 4d90544 built both levels of the grade again and
gave the same layouts and figures as the working build:

===========================  ======================  ======================
Figure                       ``mro_part_1g``         ``kratie_mro_1g``
===========================  ======================  ======================
verdict                      SIGNOFF PASS            SIGNOFF OPEN, drc
                                                     ``tool:`` row alone
setup at SS, 1.000 ns        +47.7 ps (e)            +24.0 ps (e)
hold at SS and FF            +9.5 ps                 +13.8 ps
flat timing, setup and hold                          +39.7 ps, +9.5 ps (e)
workload power (goal)        6.71 mW (9.4) (e)       45.1 mW (60) (e)
SLVT cells                   771 of 27,730 (2.8%)    1,578 of 45,708 (3.5%)
hold-buffer area             2.15%                   3.22%
===========================  ======================  ======================

Worst setup paths at SS::

   mro_part_1g     0.0477  rst_n to g_port[4].u_refill.tail[6]$_SDFFE_PP0P_
                   0.0496  lane_data_q[7]$_DFF_P_ to u_scoreboard.drop[239]$_DFFE_PP_
   kratie_mro_1g   0.0240  cmp_valid[3] to u_completion.c1_valid[3]$_SDFF_PP0_
                   0.0291  rel_ready[2] to g_release[2].u_lane.fill[3]$_SDFF_PP0_
                   0.0319  dsp_ready to u_dispatch.out_data[92]$_DFFE_PP_

The SLVT cells went where the repairs sized or buffered a path that missed. By the
instance names of the final layouts:

=================================  ================  =================
SLVT cells                         ``mro_part_1g``   ``kratie_mro_1g``
=================================  ================  =================
synthesized logic, resized         415               585
timing repair buffers              316               817
slew repair buffers                26                92
named cells of the RTL, resized    13                63
port buffers                       1                 21
clock tree buffers                 0                 0
=================================  ================  =================

The pictures are ``runs/mro_part_1g.png`` and ``runs/kratie_mro_1g.png``.

Not tried
---------

Useful skew at the port registers and the grade's own RTL patch were not needed. The
placement drift was not traced to the placer's own steps; the held first placement
stands in for that.

Release 1.4: the top from the B2 copy
-------------------------------------

The 1G top was built again from the B2 copy (the hold of stepping B2 in its base), with
its flow, constraints and hooks as in release 1.3; ``mro_part_1g`` was not rebuilt. The
flow closed without a new step: the east-strip hold of the first global placement and the
clock-buffer rule served as they stand. Figures from the sign-off run of the rebuilt top
in the landing's working build (inputs of commit bafb745), beside release 1.3's:

==============================  ================  ================
Figure                          Release 1.3       Rebuilt from B2
==============================  ================  ================
Synthesized cells               26,449            26,496
Placed cells                    45,708            47,338
Setup at SS (ps)                +24.0             +29.6
Hold at FF (ps)                 +13.8             +13.0
Flat timing, setup / hold (ps)  +39.7 / +9.5      +49.6 / +9.5
SLVT share                      3.5%              3.2%
Hold-buffer area                3.22%             4.48%
Workload power (mW)             45.1              44.5
Static IR drop                  1.37%             1.18%
==============================  ================  ================

Every sign-off check passes but DRC, whose M4.W.3 markers (828 on this run's draw of
windows) lie on the nested register files' pads (own check nested-pads), and every own
check of the grade passes, same slot included. The bench's new runs were checked in a
function run of their own (design, bench, coverage, mutants and gate-level simulation all
pass; one-lane enqueue 0.748 a cycle against the lane's 0.750). The hold-buffer area rose
by 1.3 points, traced below.

Hold buffers of the two 1G tops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's 1G top was built again from its commit (6a5060d, ``make grade-1g-final-top``
in a clean checkout of its own) and gave the 3.22% that release 1.3 recorded (2,848 hold
buffers, 207.56 um2). ``scripts/hold_buffer_sinks.py`` follows each
chain of hold buffers from the pin that drives it to the pins it ends on, in both final
DEFs:

====================================  =============  =============
Chains ending on                      Release 1.3    Rebuilt (um2)
                                      (um2)
====================================  =============  =============
scan input of a release-lane flop     113.5          149.6
scan input of a count-bank flop       27.9           49.5
data input of a release-lane flop     2.9            20.9
another cell (logic or a buffer)      16.3           31.1
data input of the enqueue's flops     14.4           16.4
data input of the completion's flops  10.4           7.6
ports, register files, other flops    22.1           18.7
Total                                 207.6          293.8
====================================  =============  =============

Of the rise of 86.2 um2, 75.7 lie on shift paths into the scan inputs of the release lanes
and the count banks and on the release lanes' data inputs. The tree differs: the rebuilt
top's flops are clocked from 251.9 to 488.5 ps against 209.8 to 442.6 ps (the tree step's
estimate), and the first hold repair found 463 endpoints against 261. The B2 change sits in
the count banks only; the placement it perturbs gives a different tree (and, since the
chains are stitched by location, a different scan order, which was not compared), on which
the repair settles differently. The area stays under its 8% bar, so nothing was
changed.

The picture ``runs/kratie_mro_1g.png`` now shows the top rebuilt from the B2 copy.
