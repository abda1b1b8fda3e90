============================
Kratie-MRO integration notes
============================

Kratie-MRO is delivered as one hardened top block, ``kratie_mro``, with the
partition ``mro_part`` placed four times inside it. The chip carries two
copies, one per ingress pipeline, and each copy connects to the enqueue source,
the packet threads, the egress scheduler and the buffer manager. These notes
give what the chip needs to place, connect, time and test the block. Ports and
rules are in the interface specification, and sizes and budgets in the
specification.

Clocks
======

``clk_core`` (900 MHz) clocks every interface but the free-handle return.
``clk_bm`` (750 MHz) clocks the free-handle return and is asynchronous to
clk_core. The block contains the crossings between them. The clk_core pin is at
the centre of the west edge and the clk_bm pin on the south edge near the east
corner. In mode ``shift`` both pins run at 100 MHz.

The block's clock views give the insertion delay from each clock pin. The chip
tree should balance the block's clock pins against the neighbours' registers
on each interface, because the interface budgets assume an ideal clock at the
pins.

Resets
======

``rst_core_n`` and ``rst_bm_n`` are active low, act at once when they fall,
and are released through synchronizers inside the block. Each must be held low
for at least 0.2 ns, alone or with the other, and both clocks must run for
three edges after a pin rises, because the logic behind the synchronizers is
cleared on those edges. The block's ready and valid outputs go low as soon as a
pin falls.

The domains can be reset alone or together. At power-up both should be
asserted together and may be released in either order. The first enqueue is
taken at the fifth rising clk_core edge after ``rst_core_n`` rises, and the
first counted credit is the one sampled at the third rising clk_bm edge after
``rst_bm_n`` rises. After a clk_core reset the reference-count banks clear
their SRAMs for 128 cycles, and enqueues of first replicas can wait that long.

Duties of the neighbours
------------------------

Buffer manager.
   After ``rst_bm_n`` rises it grants its buffer depth as credits on each
   lane, at most 255, the first one sampled no earlier than the third rising
   clk_bm edge. It returns one credit per handle taken, and counts every
   handle it receives as returned. After a reset of clk_core, or of both
   domains, it reclaims every handle it gave to the unit and has not had back
   by the third rising clk_bm edge after ``rst_core_n`` rises. A handle can
   still arrive after ``rst_core_n`` falls, at most one per lane, and must not
   be reclaimed as well. After a reset of clk_bm alone, up to 16 handles that
   were in the free-return FIFOs or on ``frh_valid`` are lost, and the unit
   cannot say which. The buffer manager recovers them by its own means, for
   example at the next reset of both domains.

Packet threads.
   They take dispatch words with ``dsp_ready`` and return each tag once, on
   any completion lane, in the dispatch cycle or later. After a reset of
   clk_core they discard every tag dispatched before it, because a new replica
   reuses the same tags. Completions sent while clk_core is in reset are
   ignored.

Enqueue source.
   It sends the first replica of a parent before its others, with a fan-out
   of 1 to 32, and the same handle in every replica. After a reset of
   clk_core it discards the remaining replicas of every parent begun before
   the reset and resumes with a first replica.

Egress scheduler.
   It takes releases per lane with ``rel_ready``. A release with status drop
   is still a release, and its buffer is freed with the parent. Releases under
   way when clk_core is reset are lost, and the scheduler sees nothing further
   until new traffic arrives.

Throughput
==========

The block takes one enqueue and four completions per cycle and releases up to
four replicas per cycle, one per partition. The release rate depends on the
traffic.

* Four releases per cycle are sustained while the four lanes' decrements fall
  into different reference-count banks (bank = handle[1:0]) or share handles.
  This covers multicast traffic in which the partitions release one parent
  together.
* When all four lanes decrement different handles of one bank, the bank takes
  one decrement per cycle, and once its queue fills the block releases one
  replica per cycle. Handles spread evenly over the four banks avoid this.
* With low fan-out each release frees a handle, and a burst frees more than
  the 1.67 handles per clk_core cycle that the two free-return lanes carry. The
  surplus is held in the counts as deferred frees and returned when the banks
  are idle, so releases do not slow down. The sustained free rate is at most
  one per cycle, the enqueue rate.
* If the buffer manager withholds credits, frees collect in the block and
  releases go on.

A completion for a port's oldest replica appears on the release output 5
cycles later without contention. The workload run of the testbench measures
the sustained enqueue and release rates, and the latency run the worst
completion-to-release latency.

Pins
====

===========  =================================================================
Edge         Ports
===========  =================================================================
west         ``enq_*`` and ``dsp_*``, ``clk_core`` at the centre, ``rst_core_n``
north        ``cmp_valid`` and ``cmp_data``, centred
east         ``rel_valid``, ``rel_ready`` and ``rel_data``
south        ``frh_*``, ``clk_bm`` and ``rst_bm_n`` near the east corner,
             ``scan_en``, ``scan_in`` and ``scan_out``
===========  =================================================================

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. The block routes signals up to M7, and M8 and M9 carry its power
meshes.
The block expects every input driven like a BUFx2_ASAP7_75t_R and every output
loaded with at most 4 fF. The port budgets outside the block are 440 ps for
enqueue, 610 ps for dispatch and completion, 500 ps for release, and 530 ps of
the clk_bm period for the free-handle return.

Power
=====

The block has M8 and M9 meshes over the whole die, fed from a bump array of 40
VDD and 35 VSS bumps of 16 um, each rail's bumps 43.2 um apart in both
directions; the bump pins in the DEF and LEF give their places. Its static IR
drop limit is 3% per rail, of which 2.0% is the top's and 1.0% each
partition's. The figure assumes 4 mW per SRAM macro, which is an estimate.

Scan
====

The block is full scan with 21 chains, shifted at 100 MHz on both clock pins
with ``scan_en`` high. Clock gates take ``scan_en`` as their test enable.

=========  ==========================  ======================
Chains     Flops                       Length
=========  ==========================  ======================
0 to 3     partition ``u_part0``       796 or 797 each
4 to 7     partition ``u_part1``       796 or 797 each
8 to 11    partition ``u_part2``       796 or 797 each
12 to 15   partition ``u_part3``       796 or 797 each
16 to 19   top, clk_core               about 1,854 each (estimate)
20         top, clk_bm                 about 90 (estimate)
=========  ==========================  ======================

Chain 20 holds only clk_bm flops, so no chain crosses clocks. The chains are
stitched by location after placement, and the stitched order is in the
delivered netlist. In mode ``func`` ``scan_en`` must be held at 0.

Hand-off views
==============

The Makefile builds the hand-off views of each level from its routed database,
starting from a clean checkout.

==========  =====================================================================
View        Contents
==========  =====================================================================
GDS         layout of the top with the four partitions merged, without SRAM
            layout
LEF         abstracts of the top and of the partition
Liberty     timing views of the top and of the partition, one per corner
netlist     Verilog of the top and of the partition, with the scan chains
            stitched
SPEF        parasitics of each level at each corner
SDC         constraints of each level for modes ``func`` and ``shift``
==========  =====================================================================

SRAM model caveats
==================

The 36 SRAMs are the kit's ``fakeregfile_128x64``. Its Liberty is a single
typical view, so timing at the slow and fast corners uses it with a 10%
derate, and every SRAM timing figure is an estimate. The kit has no GDS for
the macro, so the block's GDS holds no SRAM layout and the macros are black
boxes in DRC and LVS. The kit has no usable behavioural model either. The
block's simulation model is the project's own, written to the LEF's pin names,
and returns the old word on a read of a word written in the same cycle.
