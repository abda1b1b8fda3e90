First synthesis and the queue depth
===================================

The partition was synthesized at three queue depths at the slow corner with RVT and LVT
cells, registers kept, and the top with the partition as a black box. The plan sets
OQ_DEPTH to the legal value whose cell count comes nearest the planned 99,000 placed
cells.

============ ================= ================== ===================
OQ_DEPTH     partition cells   top cells          four partitions
                                                  and the top
============ ================= ================== ===================
128          33,427            25,283             159,000
96           26,815            25,283             132,500
64           20,159            25,283             105,900
============ ================= ================== ===================

The partition grows by about 207 cells per entry, almost all in the done and status
flops of the scoreboard and the select trees over them. Even the smallest legal depth
leaves the unit above 99,000 cells, so OQ_DEPTH is 64 and the planned sizes are
corrected: about 20,600 cells per partition and 26,900 at the top in the flow's own
synthesis (commit 53f0525), 3,719 and 7,560 registers. The top is over the
requirements' estimate of 11,000 cells mainly because of the four release FIFOs of
eight 70-bit entries, the decrement queues with four write ports and the per-port
occupancy counters. Nothing was added or taken out to reach a size.

At 64 the partition's placed layout came out 104.76 um square at 52% utilization, where
the first floorplan at 128 had needed 118.8 um.

One drop flop per slot
======================

The partition's mutant run at commit cc01ce7 left one survivor in the scoreboard: bit 1 of
a completion's status stuck at 0 in ``status_in``. The top turns the reserved status codes
into drop before a completion reaches a partition, so that bit was zero in every slot and
no test through the top could set it. Synthesis of the hardened partition cannot see the
constant across its boundary, and at OQ_DEPTH 64 it kept 512 such flops with their write
enables and the head+2 select over them (design review, R13).

The partition now keeps one drop flop per slot. Its completion lane carries a 1-bit drop
flag in place of the status (``pc_data`` 48 to 44 bits) and its release word a drop flag
(``pr_data`` 70 to 69 bits). The top forms the 2-bit release status from the flag, and its
release output register holds the partition's word as it came, so it stores neither the
status bit 1 nor the partition index of its lane (R14). The top's ports and formats are
unchanged.

Both levels were synthesized with ``make synth-part synth-top`` at commit aa2ae20, before
the change, and at commit 30eb7b6, with the same settings as above. The area includes the
eight register files (2,201.5 um2) of the partition and is the synthesis estimate.

=================================  ========  ========  =========  =========  ==========  ==========
Level                              Cells     Cells     Registers  Registers  Area (um2)  Area (um2)
                                   aa2ae20   30eb7b6   aa2ae20    30eb7b6    aa2ae20     30eb7b6
=================================  ========  ========  =========  =========  ==========  ==========
partition                          20,600    17,106    3,719      3,186      5,129.9     4,665.9
top, partitions as black boxes     27,032    26,947    7,566      7,518      5,248.5     5,229.5
unit, four partitions and the top  109,432   95,371    22,442     20,262
=================================  ========  ========  =========  =========  ==========  ==========

The partition loses 533 registers: 512 in the scoreboard, 16 in the head's drop flags
(``head_drop`` and ``next_drop``), 4 in the lane input register and 1 in the release
register. Its cells fall by 3,494 (17%), far more than the registers, because the write
logic of every slot's second flop and its share of the 64-to-1 select go with it. The top
loses 48 registers: 32 bits of the release FIFOs, 12 of the release output registers and 4
of the completion lane register. The synthesis estimate of the partition's clock meets
with 3 ps to spare, against 1 ps before.

``make place-part`` was run on both commits as well.

=====================================  ====================  ====================
Placed partition                       aa2ae20               30eb7b6
=====================================  ====================  ====================
cells and taps                         28,501 and 2,211      24,524 and 2,211
utilization at floorplan, placed       52.4%, 58.7%          47.6%, 53.5%
setup WNS at SS, ideal clocks          74.1 ps               68.6 ps
scan chains                            929 or 930 flops      796 or 797 flops
=====================================  ====================  ====================

The worst placed paths still run from the completion lane register into the scoreboard
(``lane_data_q[34]`` to ``u_scoreboard.drop[257]``). The outline was then derived
again at 52% from the new synthesis, 100.44 um square (364 rows of core) in place of
104.76 um. ``make place-part`` on it gave 58.4% placed and a setup WNS of 64.7 ps at SS
with ideal clocks.

The partition's and the top's function checks pass at commit 30eb7b6 (``signoff run
--only lock,design,bench,coverage,mutants -j 4``):

::

   mro_part    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mro_part    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   mro_part    coverage lines 100 % (at least 90), 151 of 151 covered
   mro_part    coverage branches 100 % (at least 90), 62 of 62 covered
   SIGNOFF PARTIAL mro_part (not signed off): 5 passed
   kratie_mro  mutants all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   kratie_mro  mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   kratie_mro  coverage lines 99.697 % (at least 90), 657 of 659 covered
   kratie_mro  coverage branches 98.909 % (at least 90), 272 of 275 covered
   SIGNOFF PARTIAL kratie_mro (not signed off): 5 passed

The top's one survivor is the error counter's upper carry, as at commit cc01ce7.

The partition's survivor on status bit 1 is gone with the bit, not killed by a test. The
mutant now drawn in the same expression (``drop_in[p][s] | lane_drop[l]``) was proved
equivalent by the sign-off command and replaced. The synthesized and placed partition
netlists were proved equal to the RTL, the floorplan check passed on the placed partition
and on its cases, and the early runs of both levels passed, the top's on its synthesized
netlist without the partition's timing views.

Not run at commit 30eb7b6: routing of either level, the partition's views, the top's
layout, the gate-level simulations, the whole sign-off runs and the own checks on final
layouts. The top's scan chain length of 1,854 in the specification follows from its
synthesized register count (7,518, less 18 synchronizer flops and 84 clk_bm flops, over
four chains), not from a stitched layout. Figures of the other records come from the
commits they name.

Constant fields in release 1.1
==============================

The review after the first full pass listed stored fields that hold constants at
OQ_DEPTH 64 (design review, R15 to R17). As with the status bit of R13, the registers
that synthesis keeps and the hardened boundary leave them in the netlist. Release 1.1
sizes the slot fields from the depth (SLOT_W is $clog2(OQ_DEPTH), 6 bits at 64), keeps
thresholds and occupancies in $clog2(OQ_DEPTH + 1) bits, and forms the dispatch word's
upper kind bit and the tag's slot bit 6 after the dispatch register. The tag, the
completion lanes, the ``qw_slot`` pins and the SRAM addresses keep 7 bits. The top's
ports and formats and the partition's pins are unchanged. The repeated slot of the
order-queue write (R16) is kept, narrowed to SLOT_W bits, for the assertion
``write_order``.

Both levels were synthesized with ``make synth-part`` and ``make synth-top`` at commit
63bd44f, before the change, and at commit 0fbb5a1, whose RTL is unchanged by the
commits after it. Settings are those of the runs above, and the area includes the eight
register files of the partition (2,201.5 um2).

=================================  ========  ========  =========  =========  ==========  ==========
Level                              Cells     Cells     Registers  Registers  Area (um2)  Area (um2)
                                   63bd44f   0fbb5a1   63bd44f    0fbb5a1    63bd44f     0fbb5a1
=================================  ========  ========  =========  =========  ==========  ==========
partition                          17,073    16,974    3,186      3,145      4,672.2     4,630.1
top, partitions as black boxes     27,041    26,601    7,518      7,417      5,237.1     5,152.4
unit, four partitions and the top  95,333    94,497    20,262     19,997     23,926.8    23,672.6
=================================  ========  ========  =========  =========  ==========  ==========

The registers that go match the review table. In each partition these are bit 6 of
the tail, read pointer, head, head+1 and head+2 of every port (40) and of the write
register ``write_slot_q`` (1). At the top they are bit 6 of the 32 tails and of the
channel's ``part_qw_slot`` (33), bit 7 of the 32 thresholds and 32 occupancies (64), and
two bits in each of the dispatch register's two words (4). The top loses 440 cells, more
than its registers, because the 32 occupancy counters and their threshold compares are
a bit narrower.

Synthesis estimates the clock with wires, clock tree and port buffers included. It
still meets at both levels, with 5 ps to spare before and 1 ps after at the partition,
and 1 ps before and 3 ps after at the top.

The partition's cell area falls by 42.1 um2, 1.7% of its standard cells. On the core of
the 100.44 um outline (98.28 um square, 9,659 um2) that is about 0.4 points of starting
utilization. Release 1.0 started at 51.8%, so the partition should start near 51.4%
before the register-file clock gates of 63bd44f are counted, inside the band of 50 to
54%, and the outline stays. This is an estimate from the synthesis area, since the
floorplan and placement were not run on the new netlist.

The function checks were run at commit 0fbb5a1 (``signoff run --only
design,bench,coverage -j 4``, then ``--only mutants -j 4``, each with its own output
folder):

::

   mro_part    bench 14 of 14 items passed (through kratie_mro_tb, u_part0 to u_part3)
   mro_part    coverage lines 100 % (at least 90), 151 of 151 covered
   mro_part    coverage branches 100 % (at least 90), 62 of 62 covered
   mro_part    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mro_part    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   kratie_mro  bench 15 of 15 items passed (the fill run also at OQ_DEPTH 128)
   kratie_mro  coverage lines 99.697 % (at least 90), 657 of 659 covered
   kratie_mro  coverage branches 98.909 % (at least 90), 272 of 275 covered
   kratie_mro  mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   kratie_mro  mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage is as in release 1.0 at both levels, with the same lines and branches not
reached at the top. The partition's mutant figures are those of release 1.0. At the top
the error counter's upper carry survives as before, and two mutants survive that release
1.0 did not draw. Both sit in the head's bypass compare on head+2
(``match_ahead``), one instance port each:

::

   survivor 25: mro_part_head.sv:53: u_part1...lane_slot[25] stuck at 1 in
                'lane_slot[l] == TAG_SLOT_W'(head_plus2[SLOT_W-1:0])' (bit 4 of 7)
   survivor 27: mro_part_head.sv:53: u_part3...lane_slot[5] stuck at 0 in
                'lane_slot[l] == TAG_SLOT_W'(head_plus2[SLOT_W-1:0])' (bit 5 of 7)

The draw follows each expression's text, and this line changed by its cast, so the
draw now lands on it. Bits 4 and 5 of that compare are live at every depth and were
compared in the same way before. The survivors therefore most likely show a case the
bench does not make, a completion for head+2 in the cycle of that port's grant on one
given lane, rather than a fault of the change, but no run at 63bd44f with the same
mutant was made to show it. The testbench is locked for this release, so no test was
added, and the survivors stand as misses of the bench.

Not run for this change: the lockstep comparison of the top before and after, the
equivalence check, the gate-level simulations, the floorplan, placement and layout of
either level, the own sign-off scripts and the power runs.
