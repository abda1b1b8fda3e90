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
