============================
Kratie-MRO integration notes
============================

Kratie-MRO is delivered as one hardened block, ``kratie_mro``, with the
partition ``mro_part`` placed four times inside it. The chip carries two copies
of the block, one per ingress pipeline, and each copy connects to the enqueue
source, the packet threads, the egress scheduler and the buffer manager. Both
levels are delivered in two steppings: A0 at the base targets and B0, an ECO on
each routed A0 database. The top has a third stepping, B1, a metal-only change
of its B0 layout (see Stepping B1), a fourth, B2, a metal-only change of its
B1 layout (see Stepping B2), and a fifth, C0, new base layers built from RTL
with B2's function and the reset-crossing mend (see Stepping C0). These notes
give what the chip needs to place, connect, supply, time and test the block.
Ports and rules are in the interface specification, and sizes and budgets in
the specification.

The figures describe the release 1.2 layouts, built by ``make signoff`` from a
clean checkout of commit 6cbdc4a: the partition in A0 and B0, and the top in
A0, B0 and B1. ``make handoff`` ran at commit 6cbdc4a on that build and passed
all 20 of its checks, four for each of the five configurations (see Checks).
The pin, supply, clock and scan figures below are those of the hand-off report
``build/handoff/CONFIG/interface.txt``, which ``make handoff`` writes from the
final databases, so a rebuilt level is described by refreshing them from that
file.

Sign-off figures come from the sign-off runs of the same build. The partition
signed off in A0 and B0 (SIGNOFF PASS), and the A0 top ended open on the one
DRC row that the README lists. Their GDS digests equal those that the hand-off
records. The B0 top and the B1 top ended open on the same row. Every figure that involves the SRAMs rests on their
typical-only timing view or on their Liberty power, and is an estimate.
B2's figures are given in the release record.

Pins
====

The block is 329.40 x 219.78 um. Its 671 signal pins stand on the die edge,
on M4 on the west and east edges and on M5 on the north and south edges, each
0.024 um wide and 0.5 um deep on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 8 56 8 8 20

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``dsp_data``, ``dsp_ready``, ``dsp_valid`` from the south end,
       ``rst_core_n`` (107.87), ``clk_core`` (109.88), ``enq_data``,
       ``enq_ready``, ``enq_valid`` to the north end
     - 242
     - M4
     - 4.0 to 215.8
   * - north
     - ``cmp_valid``, ``cmp_data``, over the vertical channel
     - 60
     - M5
     - 140.7 to 188.7
   * - east
     - ``rel_valid[i]``, ``rel_ready[i]`` and lane i of ``rel_data``, lane 0
       at the north end, lane 3 at the south end, a quarter of the edge each
     - 296
     - M4
     - 2.8 to 217.0
   * - south
     - ``scan_en`` (6.88), ``scan_in[0:19]``, ``scan_out[0:19]``, then
       ``clk_bm`` (277.07), ``rst_bm_n``, ``frh_credit``, ``frh_valid``,
       ``frh_handle`` (285.9 to 319.6), ``scan_in[20]``, ``scan_out[20]``
     - 73
     - M5
     - 6.9 to 322.5

Spans are measured from the south-west corner, along the edge. Every input is
constrained as driven by a BUFx2_ASAP7_75t_R and every output as loaded with
4 fF.

Each interface's budget is the time outside the block, counted from the clock
arrival at the block's registers on that interface (see Clocks). The minimum
delay outside is 0 on every port: an input may change no earlier than that
arrival, and the block's outputs hold at least until it.

=====================================  ========  ================  ================
Ports                                  Clock     Budget in func    Budget in shift
=====================================  ========  ================  ================
``enq_*``                              clk_core  440 ps            2.5 ns
``dsp_*``                              clk_core  610 ps            2.5 ns
``cmp_*``                              clk_core  610 ps            2.5 ns
``rel_*``                              clk_core  500 ps            2.5 ns
``frh_*``                              clk_bm    530 ps            2.5 ns
``scan_in``, ``scan_out`` 0 to 19      clk_core  100 ps            2.5 ns
``scan_in[20]``, ``scan_out[20]``      clk_bm    100 ps            2.5 ns
``scan_en``                                      held at 0         2.5 ns (clk_core)
``rst_core_n``, ``rst_bm_n``                     1,111 ps to the   1,111 ps
                                                 synchronizers
=====================================  ========  ================  ================

The ready and valid outputs each pass one reset gate after their flop, and the
budget covers the gate. In func the scan ports carry 100 ps, so that the chain
ends are timed and repaired like other ports although the chains move no data
then. The reset pins are bound by a maximum delay from the pin that ignores
clock latency, with no hold or removal check, because they assert
asynchronously. The flat layout meets that bound with 491 ps to spare on
``rst_core_n`` and 1,008 ps on ``rst_bm_n`` at the slow corner, in every
stepping.

Each input of the top drives one port buffer ahead of any logic. Timing repair
after the clock tree keeps these buffers, and sign-off finds no port that meets
logic without one. Fourteen outputs of the top are constant: ``dsp_data[116]`` and
``dsp_data[123]`` at 0 (slot bit 6 and the upper kind bit), and bits 68, 69 and
71 of each release lane (the partition's number in the global port, and the
upper status bit at 0). The hand-off timing check finds them held by case
analysis, so no path to them is timed.

The partition's 209 signal pins lie on its south edge on M5, one every seven
M5 tracks (0.336 um), from 23.0 to 92.9 um: the order-queue write, reset,
``scan_en``, ``scan_in`` and the clock at 50.22 um, then the completion lanes,
release, errors and ``scan_out``. The copies north of the channel are placed R0
and the south copies MX. Every partition port has 400 ps outside the partition,
against the mean clock arrival at the partition's registers, in both modes. At
OQ_DEPTH 64 the partition reads only the low six bits of ``qw_slot``, and the
top drives ``qw_slot[6]`` with 0. The pin keeps its port buffer, whose output
drives nothing, so no timing check reaches ``qw_slot[6]``.

Clocks
======

``clk_core`` (900 MHz, 1,111 ps) clocks every interface but the free-handle
return. ``clk_bm`` (750 MHz, 1,333 ps) clocks the free-handle return and scan
chain 20, and is asynchronous to clk_core. The block contains the crossings
between them: the Gray pointers of the two free-return FIFOs and the reset
synchronizers, each bounded to 1,111 ps without clock latency and with no hold
check. The chip needs no relation between the two clocks. In mode ``shift``
both pins run at 100 MHz (10 ns), from separate tester channels.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. The chip should therefore clock the
registers on the other side of each interface about that arrival later than it
clocks the block's pin, or spend the difference from the budget. The arrivals
below are those at the register that the budgets count from, with the
constraints' 5% derates, in mode func.

==============  ==============  ==============  ==============
Clock pin       Slow            Typical         Fast
==============  ==============  ==============  ==============
``clk_core``    434.4 (372.7)   314.9 (269.3)   244.9 (211.6)
``clk_bm``      160.8 (138.9)   114.0 (98.7)    87.3 (75.8)
==============  ==============  ==============  ==============

Figures are in ps, late (early), for A0. The timing views carry the insertion
at their clock pins as tree-path arcs: from 327.7 to 427.3 ps on ``clk_core``
and 136.2 to 144.1 ps on ``clk_bm`` at the slow corner, at a clock pin with no
transition. B0 and B1 keep the A0 clock trees. Their insertion differs from
A0's by at most 0.1 ps (the least ``clk_core`` insertion at the slow corner is
327.8 ps). The B0 arrivals differ from A0's by at most 0.9 ps in mode func
(``clk_core`` at the fast corner, 245.8 and 210.7 ps) and 1.1 ps in mode shift,
and the B1 arrivals by at most 0.1 ps. B2 keeps the clock tree of B1, and its
arrivals are given in the release record.

Inside the block, the clk_core tree runs from the pin at the west centre to a
central point in the horizontal channel and is balanced to the four partitions'
clock pins, the top's registers and the clock gates of the four bank SRAMs.
Every register file's read and write clocks are gated in its wrapper, 16 gates
in a partition and 8 at the top, so an SRAM clock pin runs only in the cycles
in which its port reads or writes. The partition's budgets count from 219.1 ps
(late) and 187.1 ps (early) after its clock pin at the slow corner, and its
views carry its insertion as 153.7 to 219.1 ps, which the top's tree balances
against its own registers. Its B0 has the same arrivals and insertion. The
clk_bm tree is a small tree at the south end of the east strip.

Clock paths meet an 80 ps transition at the slow corner. On the A0 layouts the
project's clock slew check, which reads every pin of the tree, found 74.6 ps at
worst at the top (``clkbuf_leaf_4_clk_core/A``) and 72.2 ps in the partition,
in both modes. At the registers' clock pins, at the typical corner, sign-off
gives 39.9 ps at the top and 39.8 ps in the partition, in every stepping.

Resets
======

``rst_core_n`` and ``rst_bm_n`` are active low, act at once when they fall,
and are released through three-flop synchronizers inside the block. The block's
ready and valid outputs go low as soon as a pin falls, and no port accepts a
transfer while the logic behind it is in reset.

===============  ========  ==================================  ====================================
Pin              Low for   Clocks that must run after it       First use after it rises
                 at least  rises
===============  ========  ==================================  ====================================
``rst_core_n``   0.2 ns    5 rising edges of clk_core and of   completions from clk_core edge 4,
                           clk_bm (3 in A0 to B2)              first enqueue at edge 5
``rst_bm_n``     0.2 ns    5 rising edges of clk_bm and of     first counted credit sampled at
                           clk_core (3 in A0 to B2)            clk_bm edge 3
===============  ========  ==================================  ====================================

Edges are numbered from the first one at which the pin's synchronizer samples
it high, and a pin that rises close to an edge may be taken one edge later. A
reset of the minimum length holds the clk_core logic for about 3.5 ns and the
clk_bm logic for about 4.2 ns. Each pin also resets one side of the free-return
FIFOs in the other domain, through a synchronizer and a two-flop copy in that
domain's clock, which is why both clocks must run. In steppings A0 to B2, and
in the 1G top of releases 1.3 and 1.4, that side is held by the synchronizer
directly, which falls without a clock edge (erratum, design review R44). The two pins feed
separate synchronizers, so asserting them together needs no longer pulse.

At power-up both pins should be asserted together and may be released in
either order. After a clk_core reset the reference-count banks clear their
SRAMs for 128 cycles (142 ns) from edge 4, and enqueues of first replicas can
wait that long. The pin need not be held for this sweep.

Duties of the neighbours
------------------------

Buffer manager.
   After ``rst_bm_n`` rises it grants its buffer depth as credits on each lane,
   at most 255, the first one sampled no earlier than the third rising clk_bm
   edge. It returns one credit per handle taken, and counts every handle it
   receives as returned. It gives out handles spread over the reference-count
   banks, as Throughput describes. After a reset of clk_core, or of both
   domains, it reclaims every handle it gave to the unit and has not had back
   after the fourth rising clk_bm edge after ``rst_core_n`` rises (the third
   in A0 to B2). Handles can still arrive after ``rst_core_n`` falls, at the
   first four rising clk_bm edges, at most one per lane and edge (one per lane
   in all in A0 to B2), and must not be reclaimed as well. After a reset of clk_bm alone, up to 16 handles that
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
  the free-return lanes carry. The surplus is held in the counts as deferred
  frees and returned when the banks are idle, so releases do not slow down.
* If the buffer manager withholds credits, frees collect in the block and
  releases go on. In B2 and the 1G top they go on until a bank holds 508
  deferred frees (see Stepping B2).

Each free-return lane carries one handle per clk_bm cycle, 0.83 per clk_core
cycle at 900 MHz and 0.75 at 1 GHz, and takes only the frees of its two banks.
Lane 0 returns the handles with handle[1] = 0 (banks 0 and 1), lane 1 those
with handle[1] = 1. A parent's handle is freed once, so with fan-out 1 the
block frees one handle per enqueue, and one enqueue per cycle holds only while
neither lane gets more than its rate. The buffer manager should therefore give
out handles spread evenly over the four banks (handle[1:0]). The bound is a
share: of the handles given out, each lane's banks may take at most the lane's
rate times the mean fan-out of the parents. With fan-out 1, between 0.25 and
0.75 of them must have handle[1] = 0 at 1 GHz, and between 0.17 and 0.83 at
900 MHz. No bank should take more than half of them either, because a
fan-out-1 parent costs its bank two operations and a bank performs one per
cycle. From a mean fan-out of 2 one lane can carry every free.

A lane that gets more falls behind although every credit is granted. With
fan-out-1 parents at one enqueue per cycle at 1 GHz and every handle in banks 0
and 1, lane 0's free queues and FIFO fill in about 96 cycles. Frees that find
no room are then deferred in the counts, the buffer manager gets back 0.75
handles per cycle, and once it has no free handle left the enqueue falls to
that rate. The
testbenches of B2 and the 1G top have a run of this case.

A completion for a port's oldest replica appears on the release output 5
cycles later without contention. The workload run of the testbench measures
the sustained enqueue and release rates, and the latency run the worst
completion-to-release latency.

Power
=====

The block has one supply, VDD and VSS, and its supply pins are the bump pads on
M9. M9 runs north-south and M8 east-west, each in 1.6 um straps at a 5.4 um
pitch per rail over the whole core, the two rails alternating every 2.7 um. The
meshes end 1 to 5 um inside the outline. They feed M7 pairs set out from the
middle column of each partition, which join the partitions' M6 supply pins, and
the top's own M5 and M6 straps.

The bumps or the chip's pads must land on the block's supply pins. Each bump is
a 16 um pad over three M9 straps of its rail, and the LEF gives it as three pin
shapes of 1.6 x 16 um, 5.4 um apart. Each rail has a bump every 43.2 um (eight
M9 pitches) in both directions.

=====  =====  ======================================  ======================================
Rail   Bumps  Centres, x (um)                         Centres, y (um)
=====  =====  ======================================  ======================================
VDD    28     18.064 + 43.2 i, i = 0 to 6             37.6 + 43.2 j, j = 0 to 3
VSS    35     42.364 + 43.2 i, i = 0 to 6             16.0 + 43.2 j, j = 0 to 4
=====  =====  ======================================  ======================================

The static IR drop limit is 3% per rail from the bumps, taken as ideal sources,
to every cell, of which 1.0% is the partition's (from its M6 pins) and 2.0% the
top's (from the bumps to the partition pins and its own cells). The chip's drop
ahead of the bumps, in the package, the bumps and any redistribution, is not
part of it. The limit assumes 4 mW per SRAM macro. The register files' clocks
are gated, so their Liberty power at the workload lies far below that, and
sign-off therefore counts each register file at its Liberty power plus 4 mW for
the drop. The static drop of each level, from its sign-off run, is given below
in percent of the supply. On the A0 layouts the two levels drop 1.40% on VDD
and 1.39% on VSS together, which leaves about 1.6% of the 3% that the chip may
add ahead of the bumps. The figures are estimates.

=================  ==========  ==========
Configuration      VDD         VSS
=================  ==========  ==========
``mro_part``       0.25%       0.24%
``mro_part_b0``    0.25%       0.24%
``kratie_mro``     1.15%       1.15%
``kratie_mro_b0``  1.15%       1.15%
``kratie_mro_b1``  1.15%       1.15%
``kratie_mro_c0``  1.21%       1.15%
=================  ==========  ==========

B2's figures are given in the release record. C0's come from its first run
(commit 080093c).

Power is taken by sign-off at the testbench's workload run, in mode func at the
typical corner, from activity without cell delays, so glitch power is left out.
The sign-off power carries the 4 mW per register file that the drop analysis
adds. The workload power, the sign-off power less those 4 mW per register
file, is the estimate of what the block draws at that activity, and the
specification holds it to a goal.

==================  ==============  ==============  ==============  =============
Configuration       Register files  Sign-off power  Workload power  Workload goal
==================  ==============  ==============  ==============  =============
``mro_part``        8               37.93 mW        5.93 mW         8.5 mW
``mro_part_b0``     8               37.93 mW        5.93 mW         8.5 mW
``kratie_mro``      36              183.1 mW        39.1 mW         54 mW
``kratie_mro_b0``   36              183.2 mW        39.2 mW         54 mW
``kratie_mro_b1``   36              183.2 mW        39.2 mW         54 mW
``kratie_mro_c0``   36              183.7 mW        39.7 mW         54 mW
==================  ==============  ==============  ==============  =============

The top's figures include its four partitions, each at the 37.93 mW of the
partition's own run. Every power figure rests on the register files' Liberty power and is
an estimate. B2's figures are given in the release record, and its goal is
54 mW as for the other 900 MHz tops.

Keep-outs and routing over the block
====================================

The block's abstract closes every layer from M1 to M9 over the whole outline,
so the chip may route no signal and place no shape over the block on those
layers. Only the Pad layer above M9 stays open, for the bumps or a
redistribution layer onto the supply pins. The chip's wires reach the signal
pins from outside the outline, on M4 at the west and east edges and on M5 at
the north and south edges, and the chip keeps its own cells and M8 and M9
shapes outside the outline with the layer's spacing to the block's edge shapes.

Inside the block, the partitions route M1 to M6 and the top to M7, with M7
north-south only. A third of the partition M6 tracks, six named bands, carry
the top's east-west buses over the partitions.

Scan
====

The block is full scan with 21 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. It is shifted with ``scan_en`` high and both clock pins at
100 MHz, each tester port with 2.5 ns outside the block in each direction. The
clock gates take ``scan_en`` as their test enable, so every gate is open while
it is high. In mode func ``scan_en`` must be held at 0.

=========  ==========  ================================  ======  ================
Chains     Clock       Flops                             Length  Inverting
=========  ==========  ================================  ======  ================
4p         clk_core    partition ``u_part``\ p           786     no
4p+1       clk_core    partition ``u_part``\ p           786     no
4p+2       clk_core    partition ``u_part``\ p           786     no
4p+3       clk_core    partition ``u_part``\ p           787     yes
16         clk_core    top                               1,828   no
17 to 19   clk_core    top                               1,829   yes
20         clk_bm      top                               84      no
=========  ==========  ================================  ======  ================

p is 0 to 3. A chain is inverting when an odd number of inversions lies
between its two ports. Every scan flop passes its QN to the next scan input, so
the bit that a flop holds is also inverted according to its place on the
chain, and the pattern generator takes the order and the inverters from the
delivered netlist, where the chains are stitched by location. Chain 20 holds
only clk_bm flops, so no chain crosses clocks. The 18 flops of the top's reset
synchronizers have asynchronous clears and stay off the chains, and so do the
spare flops (25 in each partition and 53 at the top), which are on no clock
(see Spare cells). The chains are the same in every stepping. The longest
chain shifts in 1,829 x 10 ns = 18.3 us.

The project's shift constraints hold ``scan_en`` at 1 at its port. In the
hand-off SDC of mode shift the value is held instead on the loads of the scan
enable tree other than the clock gates' test enables (the scan flops' SE pins,
and each partition's ``scan_en`` at the top), because OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1 and would leave the
registers behind the gates untimed. At the top those are the release output
registers and the ends of chains 16 to 19. A flat run of the
top in shift should hold the partitions' ``scan_en`` as their own shift SDC
does.

Hand-off views
==============

``make handoff`` writes the views of each configuration into
``build/handoff/CONFIG`` from the final databases, as they stand: it starts no
layout stage, so the levels must be built first. It then reads each set back,
writes one verdict line for each check into ``CONFIG/checks``, and ends with a
summary that fails on any failed check. On the release 1.2 layouts, writing
every file of the five configurations, it took 44 minutes at commit 6cbdc4a,
beside sign-off runs.

=================  =========  ========  ==========================================
Configuration      Level      Stepping  Database
=================  =========  ========  ==========================================
``mro_part``       partition  A0        the routed partition
``mro_part_b0``    partition  B0        the partition's ECO
``kratie_mro``     top        A0        the routed top, built on ``mro_part``
``kratie_mro_b0``  top        B0        the top's ECO, built on ``mro_part_b0``
``kratie_mro_b1``  top        B1        the top's metal-only ECO on its B0 layout,
                                        built on ``mro_part_b0``
``kratie_mro_c0``  top        C0        the top built from RTL with the
                                        reset-crossing mend (``build/c0``), on
                                        ``mro_part_b0``
=================  =========  ========  ==========================================

The views of ``kratie_mro_b1`` and ``kratie_mro_b2`` are written by ``make handoff``
at commit 572c43e, where their ECOs are still built.

Each configuration's folder holds these files, named after the level (L) with
the corners slow, typ and fast (C) and the modes func and shift (M).

=================  ==============================================================  =====================
File               Contents                                                        Read back by
=================  ==============================================================  =====================
``L.gds``          layout; the top's with its four partitions merged and no SRAM    gds
                   layout
``L.lef``          abstract; the partition's is the one the top was built on        lef
``L_C.lib``        timing view of mode func, one corner a session; the top's with   views, timing (top)
                   its hold tables raised to the timer's (below)
``L.v``            netlist with the stitched chains, without taps, fill and        timing, views, lef
                   decoupling cells
``L_C.spef``       parasitics of the routed database                               timing, views
``L_M_C.sdc``      constraints of one mode and corner, standing alone              timing, views
``interface.txt``  pins by edge, supply pins, clock insertion, the arrivals that
                   the budgets count from, scan chains
=================  ==============================================================  =====================

The top's timing views are written from its routed database with the
partitions timed by the hand-off partition views of the same stepping and
corner, and the partition's are the views that the top was built on, written
from the partition's final database by its own rules. Each view is written in
a session with one corner loaded, because with several loaded the fast view
takes the slow clock-to-output, and from the func constraints without driving
cells, because a timing model counts the clock port's driver into every arc.

The timing model follows no arc from one output of a cell to another. The
kit's full adder has such arcs (CON to SN), so where an input's shortest path
takes one, as at ``rel_ready[2]`` on the release 1.0 layouts, the model's hold
table asks too little: 3.9 ps at the slow corner and 1.7 ps at the typical one
in B0. The session that
writes each top view therefore also writes the timer's own hold constraint at
every input, for both edges, from ports and clock pins without transition as
the table's first entry has them (``characterised/kratie_mro_C.holds``). The
delivered view raises each hold table that lies under that figure by the
difference, and then adds a hold margin of 1 ps at every input (201 hold groups
in each top view). On the release 1.2 layouts no hold table lay under the
timer's figure, in any top configuration or at any corner, so the delivered
views differ from the characterised ones by the margin alone.

The margin covers the partition's view, which the top's view is written
through. The partition view's pin is one capacitance and its tables come from
an ideal ramp at the port, so on a long port net the view can stand above the
partition's layout, and the top carries that on. On the release 1.0 layouts
that reached 1.9 ps in the partition and 2.1 ps at the top's ``scan_in[3]``. On
the release 1.2 layouts the partition's views stood at most 0.83 ps above the
layout (``qw_data[55]``, hold, typical corner). The margin replaced a blanket
5 ps, which had covered the full adder's error before its cause was found.
``characterised/`` keeps the views as written. Setup arcs, clock-to-output arcs
and the partition's views, which the top is built and read with, are as
characterised.

The kit has one set of extraction rules, so the three SPEF files of a level are
the same extraction, given once for each corner. The timing views are written
from the same parasitics.

The hand-off SDC is the project's constraints of that mode, read as sign-off
reads them in OpenROAD on the hand-off netlist and parasitics, and written out
in plain SDC, with ``set_units -time ps -capacitance fF``. The project's
constraints count each port budget from the clock arrival at the register that
the sign-off command's ``at_mean_arrival`` finds nearest the mean arrival, by a
reference pin. The hand-off SDC writes that arrival as a number into every port
delay instead, the late arrival on -max delays and the early one on -min, as
the timer takes it at that corner: an input delay is the budget plus the
arrival, an output delay the budget less it. Its header names the register and
the two arrivals. The file names no machine path and needs none of the sign-off
command's procedures. Apart from that and from the shift mode's ``scan_en``
(see Scan), each line is the project's.

Checks
------

=========  ==============================================================  =====================
Check      Passes when                                                     Result, release 1.2
=========  ==============================================================  =====================
timing     the timer (OpenSTA) reads the netlist, the kit's Liberty, the   pass: 654 ports at
           partition views at the top, the SPEF and the hand-off SDC of    the three tops in
           each mode and corner, with every loaded driver annotated (tie   func (655 in shift),
           cells and unloaded outputs aside), no warning from the SDC,     206 at both
           and a finite setup slack at every port that is neither a clock  partitions and
           nor held by case analysis; an input whose fanout ends on        ``qw_slot[6]`` named
           unloaded cell outputs is named and passed                       as unread
views      at each corner, the level's timing view in a harness with the   pass, all five
           hand-off SDC of func gives each port's setup and hold slack     configurations
           within 2 ps above and 30 ps below the flat layout (the
           partition's netlist, the top's with its four partitions'
           netlists and parasitics)
lef        the router links the harness against the kit's LEF and the      pass
           abstract, every port meets a pin with shapes, every pin is a
           port or a supply, both supplies are present, the outline
           equals the layout's die, and the block places in a die of its
           own
gds        KLayout reads the GDS (the router has no GDS reader): one top   pass; the top's
           cell named as the level, within the abstract's outline, a       partition cell equal
           label of every pin on its pin shape, no empty cell but the      to the partition's
           SRAM, and in a top's GDS the partition cell equal, shape for    GDS in all three
           shape, to the partition's own GDS                               top steppings
=========  ==============================================================  =====================

The results are those of the release 1.4 run's build (commit 5305d76), all 32
checks passing for the eight configurations: at every partition 206 ports timed
in func and ``qw_slot[6]`` named as an input that drives nothing, and 654 ports
at each top. An input is taken as driving nothing only where its fanout ends on
cell outputs that nothing loads.

A view above the layout would let the chip pass what the layout fails. The
views' tables are read between their points and give each pin one capacitance,
and the 2 ps bound keeps such errors well inside the 5 ps hold uncertainty.
Below the layout a view costs the chip margin only. The top's views are
characterised with each input of a gate timed on its own, as sign-off times
them. Timed with the inputs on one net switching together, the top's hold arcs at
the enqueue inputs had come out up to 29.94 ps under the layout at
``enq_data[92]`` in release 1.2, where two AO32 gates have two inputs on one net.
They now stand at most 1.79 ps under it. The reset pins are listed and not
held to the bounds. Their bound ignores clock latency, which a view cannot
carry, and the views give them up to 136 ps more slack than the layout at the
slow corner (98 ps typical, 76 ps fast). The chip should budget the reset pins
by the layout's figures under Pins.

Worst view against the flat layout, over all ports and the three corners, in
ps, on the release 1.4 layouts (commit 5305d76), for ``kratie_mro_1g`` on its
layout with the reset-crossing mend (design review R44; commit 89bacf9), and for
``kratie_mro_c0`` on the release 1.6 build (commit 7150643), where the views of
the other configurations repeat:

==============  =====================================  =====================================
Configuration   view above the layout                  view below the layout
==============  =====================================  =====================================
mro_part        0.83 (typ, hold, ``qw_data[55]``)      5.26 (slow, setup, ``rst_n``)
mro_part_b0     0.83 (typ, hold, ``qw_data[55]``)      5.26 (slow, setup, ``rst_n``)
kratie_mro      0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b0   0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b1   0.21 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b2   0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
mro_part_1g     0.43 (slow, hold, ``qw_data[58]``)     7.42 (slow, hold, ``rst_n``)
kratie_mro_1g   0.17 (typ, hold, ``rel_data[185]``)    1.70 (slow, setup, ``scan_out[1]``)
kratie_mro_c0   0.72 (fast, hold, ``frh_handle[23]``)  1.90 (fast, hold, ``frh_credit[1]``)
==============  =====================================  =====================================

The 1G top of release 1.4, with B2's function and without the mend, stood at
0.25 and 1.79 ps, and that of release 1.3, with B1's function, at 0.21 and
1.75 ps.

On the release 1.0 layouts the characterised top views, without a margin,
stood up to 3.77 ps above the layout (``rel_ready[2]``, slow, B0), which failed
the check. The runs record of the hand-off views gives the paths and each
corner's figures.

The views were compared under the hand-off constraints' own derates, 5% early
and late on cell and net delays, applied to the view's instance as to any
cell. The views' clock-to-output arcs carry no derate of their own: without
the derates on its instance, the partition's view gave output delays 25 to
27 ps shorter than the layout at the slow corner.

``make handoff-check-cases`` runs each check once on a bad input in
``tests/cases/handoff_*``, a four-cell design with one file changed: an
unannotated net, a constraint on a port that does not exist, an output without
a delay, a timing view 55 ps above its layout, a timing view without a hold
arc given to the hold margin, a timer's hold file that lacks one edge of a hold
arc, an abstract pin that is no
port, a GDS without a pin's label, and a block cell that differs from the
block's own layout, and an input without a delay. Each fails with the line
that its case expects (run at commit dfc3da6).

What the checks leave out: sign-off's own checks are not repeated on the
hand-off files, the timing views are compared in mode func only (they are
func views), and the flat top is not read in mode shift. Setup,
clock-to-output and input-to-output arcs whose path passes an output-to-output
arc are missed by the timing model in the same way, and only the hold tables
are raised to the timer's figures. A layout whose top views err by more than
the margin fails the views check again. That the hand-off SDC
times the ports as the project's constraints do was compared once on the
release 1.0 layouts, outside the checks: on both A0 levels in mode func at the
slow corner, every port's setup and hold slack under the hand-off SDC agreed
with that under the project's constraints to 0.001 ps.

A0 and B0
=========

B0 is the A0 layout of each level with the hold and transition ECO. It has the
same RTL, outline, pins, supply pins, clock trees and macros, and its netlists
are proved equal to A0's by the equivalence checker.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data transition limit
     - 100 ps
     - 80 ps
   * - clock-path transition limit
     - 80 ps
     - 80 ps
   * - partition cells (taps, fill and decoupling aside)
     - 24,998
     - 25,019 (21 added, 0.08%)
   * - top cells (taps, fill and decoupling aside)
     - 40,566
     - 40,575 (9 added, 0.02%)
   * - existing cells moved, resized or removed
     -
     - none
   * - abstract
     -
     - the partition's differs only in its Vt implant obstructions, where the
       ECO added cells; its pins and metal obstructions, and the top's
       abstract, are as in A0
   * - timing views, SPEF, GDS
     -
     - each stepping's own
   * - hand-off SDC
     -
     - differs in the hold uncertainty, the transition limit and the clock
       arrivals (at most 1.1 ps)

The cell counts are the standard cells of the hand-off netlists, spare cells
included, and the A0 counts equal the placed cells of sign-off. The added cells
and the cells moved, resized or removed are those of the project's ECO limits
check on the release 1.2 build. Sign-off's frozen check found no change to the
partition's clock tree, placement, pins or outline in B0, nor to the B0 top's. That of B1 found the
cells, clock tree, ports, pins, outline and layers M7 to M9 as B0 has them, with 15
nets rerouted. The ECO's hold repair mends only the ends under the hold
margin and pads none that meets it, so B0 adds far fewer cells than the 209 and
81 of release 1.1.

A chip that takes B0 takes all of a B0 configuration's files, the top with the
B0 partition views, since the B0 top's GDS holds the B0 partition.

Spare cells
===========

Both levels carry spare cells for metal-only changes, in A0 and B0 alike. They
stand in islands, and every island contains the cells below with its own tie
cell. They are LVT, the faster of the block's two flavours, which a late patch
needs most, and the specification's Vt mix bounds SLVT alone. Every input of an island, the flop's clock, D, SI and SE among
them, is tied to the island's tie net ``spare_<island>_tie_lo``, and every
output is left open. A spare is named ``spare_<island>_<function>``, for
example ``spare_i012_nand2``.

=========  ========================  ========================================
Function   Cell                      Instance
=========  ========================  ========================================
nand2      NAND2x1_ASAP7_75t_L       ``spare_<island>_nand2``
nor2       NOR2x1_ASAP7_75t_L        ``spare_<island>_nor2``
and2       AND2x2_ASAP7_75t_L        ``spare_<island>_and2``
or2        OR2x2_ASAP7_75t_L         ``spare_<island>_or2``
nand3      NAND3x1_ASAP7_75t_L       ``spare_<island>_nand3``
nor3       NOR3x1_ASAP7_75t_L        ``spare_<island>_nor3``
nand4      NAND4xp75_ASAP7_75t_L     ``spare_<island>_nand4``
nor4       NOR4xp75_ASAP7_75t_L      ``spare_<island>_nor4``
inv        INVx2_ASAP7_75t_L         ``spare_<island>_inv_0``, ``_inv_1``
aoi21      AOI21x1_ASAP7_75t_L       ``spare_<island>_aoi21``
oai21      OAI21x1_ASAP7_75t_L       ``spare_<island>_oai21``
xor2       XOR2x1_ASAP7_75t_L        ``spare_<island>_xor2``
buf        BUFx4_ASAP7_75t_L         ``spare_<island>_buf``
flop       SDFHx1_ASAP7_75t_L        ``spare_<island>_flop``
tie        TIELOx1_ASAP7_75t_L       ``spare_<island>_tie``
=========  ========================  ========================================

The islands are placed after the first global placement, on a grid over the
standard-cell rows, and fixed before the logic is placed around them. A grid
cell that holds free rows gets one island on the rows nearest its middle, so a
grid cell over a partition or register file puts its island in the channel or
edge band beside it. The partition has a 19.6 um grid, five by five. The top
has a 24 um grid over the west strip, where the configuration and enqueue
steering sit, and a 30 um grid elsewhere. The gates and tie cells are
dont_touch at every stage and in the B0 ECO. The flops are not dont_touch in
A0, because the clock tree builder stops on a dont_touch flop, and the B0 ECO
marks them with every other register. They are on no clock and no scan chain,
and they keep their places like the gates. Using a spare flop
needs a clock and a chain connection, which change the clock tree.

The release 1.2 build (commit 6cbdc4a) gives these figures. The largest
distance is the worst over the functions, from the middle of a logic cell to
the middle of the nearest spare of that function.

==============  =======  ===========  ===========  =====  ================  =====
Level           Islands  Spare cells  Logic cells  Share  Largest distance  Limit
==============  =======  ===========  ===========  =====  ================  =====
mro_part A0     25       400          24,598       1.63%  16.4 um           20 um
mro_part B0     25       400          24,619       1.62%  16.4 um           20 um
kratie_mro A0   53       848          39,718       2.14%  21.9 um           24 um
kratie_mro B0   53       848          39,727       2.13%  21.9 um           24 um
==============  =======  ===========  ===========  =====  ================  =====

In the top's west strip 18 islands stand within 19.4 um of every logic cell,
and within 18.9 um of every cell of the enqueue steering (A0). The top's limit
follows from its 30 um grid. A 20 um reach there needs a grid of about 24 um,
whose islands along the edge bands and the channel come to an estimated 2.8%
of the logic cells, over the 2.5% that the check allows.

The figures come from the own check ``scripts/check_spares.py``, which reads
the final DEFs of A0 and B0 of both levels, counts the spares by function and
measures from every logic cell to the nearest spare of each function. It fails
on a missing function, a share outside 1.0 to 2.5% of the logic cells, a
distance over the level's limit, a spare wired to anything but its tie net, and
a spare that B0 moved, resized or removed. Taps, fill and decoupling cells are
not logic cells.

The table below is generated from the final A0 DEFs by
``scripts/spare_table.py`` (``make spare-table``). B0 has the same islands.

.. include:: spare_islands.rst

Stepping B1
===========

B1 is a third stepping of the top alone. It changes metal and vias of the top's
B0 layout and nothing else: every cell, the clock tree, the pins, the outline and
all wiring and grid on M7 to M9 stay as B0 has them, and the partitions inside
are B0's. Its function differs from A0 and B0 in one case, a first replica with
fan-out 0. On an enabled port its count starts at 1, so its handle is freed when
the replica leaves; on a disabled port it starts at 0 and the handle is freed at
once, as before. Every such replica counts once in ERR_CFG, in the cycle that
the enqueue stage takes it (interface specification, Fan-out 0). No port, pin,
budget or clock changes, so the chip connects and times B1 as it does B0, with
B1's own views.

The change is made with spare cells of the top's islands. Five gates (two
inverters, an OR and two OAI21) are wired from existing nets of the B0 layout,
one at the D input of the count value register's bit 0 in the enqueue steering,
and one at the event of the ERR_CFG counter. The patch's nets are routed on M2
to M6 with every other net's wiring held. The sources of B1 are the A0 sources
with ``eco/b1.patch`` applied to a copy (``make b1-source``), and the ECO,
recorded in ``runs/eco_b1_top.rst``, is built at commit 572c43e by ``make eco-b1``
(its make fragment now stands in ``eco/metal``).

Stepping B2
===========

B2 is a fourth stepping of the top alone, a metal-only change of the top's B1
layout. Every cell, the clock tree, the pins, the outline and all wiring and
grid on M7 to M9 stay as B1 has them, and the partitions inside are B0's. B2
has the same pins and abstract as B1, and no budget or clock changes, so the
chip connects and times B2 as it does B1, with B2's own views.

B2 fixes an erratum of A0, B0 and B1, and of the 1G top of release 1.3. Each
reference-count bank counts its deferred frees (the frees that found its free
queue full) in 9 bits, while it covers 1,024 handles. Once more than 511 frees
of one bank wait at once, the count wraps, and the handles still deferred in
that bank do not return on ``frh_handle`` until a reset of clk_core. The
buffer manager then runs short of buffers. A buffer manager that withholds
credits for about 2,000 cycles at the full enqueue rate reaches it, and so does
a stream whose handles all fall in one lane's banks.

In B2 a bank that holds 508 deferred frees or more issues a count operation
only when its free queue has room for it and for every operation in flight, so
the count never wraps, and the hold lifts as soon as credits return. At the
ports the hold is seen as backpressure. The bank's initialisation queue fills,
so the enqueue stops at the next replica that needs that bank and ``enq_ready``
goes low. Its decrement queue fills, so the release lanes stall, and releases
that decrement other banks lose at most a cycle. When a neighbour's buffer
manager withholds free credits, or gives out handles that all fall in one
lane's banks, the enqueue and the releases therefore slow to the rate at which
that lane returns handles (see Throughput). Once credits return, every deferred
handle is returned exactly once.

The chip reaches the hold only through the buffer manager. To keep B2 at the
rates of B1, the buffer manager must return a credit for each handle it takes,
without holding credits back, and give out handles spread over the four banks
(handle[1:0]) as Throughput describes. The hold is then never reached.

The change is made with spare gates of the top's islands near the banks: 34
gates, 7 strong buffers and 8 repeater cells, correcting
each bank's two or three issue gates at their outputs. The patch's nets are
routed with every other net's wiring held. The sources of B2 are the B1 copy
with ``eco/b2.patch`` applied (``make b2-source``), and the ECO is built at
commit 572c43e by ``make eco-b2`` (its make fragment now stands in
``eco/metal``).

B2 is not signed off. After four attempts the metal-only change misses B0's
bars: one decrement-queue register misses setup by 4.1 ps, and 32 pins on the
taps of the count flops, which lie 11 to 23 um from the nearest spare island,
pass the 80 ps transition limit at SS, by up to 38 ps (sign-off run of
``kratie_mro_b2`` at commit 1d4d7e6). Its views are built from its routed
database as it stands.

Stepping C0
===========

C0 is the current stepping of the 900 MHz top. It has new base layers, built from
RTL with B2's function and the mend of the free return's reset crossings (design
review R44), on the B0 partitions. Its layout keeps A0's die, pins (names,
layers and places), supply pins, grid on M7 to M9, bumps, and partition and
register-file places and orientations, which the project's same-slot check
compares in ``make signoff``; its cells, clock tree and routing are its own. A
chip that takes C0 takes all of ``kratie_mro_c0``'s files with the
``mro_part_b0`` views, since its GDS holds the B0 partition.

C0 is held to B0's bars: 10 ps of hold uncertainty, 80 ps transitions on data
and clock paths, and setup at 1.111 ns, with the port budgets of A0 (Pins). Its
function is B2's: the fan-out 0 rule of B1 (Stepping B1) and the deferred-count
hold of B2 (Stepping B2), whose buffer-manager duties it shares. The reset rules
of the free return are those of the mend (Resets; Duties of the neighbours):
both clocks run five edges after a reset pin rises, up to four handles a lane
still arrive after ``rst_core_n`` falls, and the buffer manager reclaims only
after the fourth clk_bm edge after ``rst_core_n`` rises. A chip that moves from
B0 to C0 must follow those three rules and the buffer manager's duties of
Stepping B2. A first replica with fan-out 0 behaves as in B1 (Stepping B1). The
rest of the interface is B0's.

C0's clock trees are its own, so the arrivals that the port budgets count from
differ from A0's (Clocks): in mode func, ``clk_core`` at 498.9 (433.9) ps slow,
356.6 (311.2) typical and 276.0 (240.2) fast, late (early), and ``clk_bm`` at
131.7 (112.4), 91.2 (78.1) and 68.7 (58.9) ps. The chip should clock the
registers on the other side of each interface by C0's figures when it takes
C0. Its timing views carry the insertion at the clock pins as tree-path arcs:
383.3 to 473.5 ps on ``clk_core`` and 83.2 to 90.2 ps on ``clk_bm`` at the slow
corner. The figures are those of ``make handoff`` on the release 1.6 build
(commit 7150643), whose ``interface.txt`` gives every mode and corner.

The reset-crossing erratum stays in A0, B0, B1 and B2, whose databases are as
released. C0 carries the mend, and its spare cells are in place and unused.

Speed grade 1G
==============

The 1G version of the block runs clk_core at 1 GHz and drops into the slot of
the 900 MHz A0 version. Its abstracts have A0's pins (names, layers and
places), and its layouts A0's die, pins and register-file and partition
places and orientations, as the project's same-slot check compares in
``make signoff``. The supply pins, M6 bands of the partitions, the top's grid
on M7 to M9 and its bumps are A0's too. A chip that takes the grade takes all
of ``kratie_mro_1g``'s files with the ``mro_part_1g`` views, since its GDS
holds the 1G partition.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 900 MHz (B0 to C0)
     - 1G
   * - clk_core
     - 1.111 ns
     - 1.000 ns
   * - clk_bm, scan shift
     - 750 MHz, 100 MHz
     - 750 MHz, 100 MHz
   * - hold uncertainty, transition limits
     - 10 ps, 80 ps
     - 10 ps, 80 ps
   * - port budgets
     - 440, 610, 610, 500 ps; 530 ps of clk_bm
     - the same, since they are time outside the block
   * - free-return rate per lane
     - 0.83 handles per clk_core cycle
     - 0.75 handles per clk_core cycle
   * - function
     - B2's at the top in C0 (with the reset-crossing mend) and B2, B1's in
       B1, A0's in B0
     - B2's (fan-out 0 counted and kept, deferred-count hold), with the
       reset-crossing mend
   * - workload power goal, without 4 mW a register file
     - 54 mW (block)
     - 60 mW (block)
   * - Vt
     - RVT and LVT
     - RVT, LVT and SLVT on the repaired paths

The grade's top is built from the B2 sources with the reset-crossing mend, so
its function is B2's, and a chip that moves from B0 to the grade sees the
fan-out 0 change of B1 (Stepping B1), the hold of B2 (Stepping B2) and the
free-return reset rules of the mend: two more clock edges to run after a reset
pin rises, up to four handles a lane after ``rst_core_n`` falls and the later
reclaim point (Resets; Duties of the neighbours). The 1G top of release 1.3,
built from the B1 sources, carries the erratum that B2 fixes, and the 1G tops
of releases 1.3 and 1.4 carry the reset-crossing erratum (design review R44). Its handle spread must meet the
1 GHz lane rate (Throughput). The grade has no later stepping. Its spare
cells are in place and unused.

SRAM model caveats
==================

The 36 SRAMs are the kit's ``fakeregfile_128x64``. Its Liberty is a single
typical view, so timing at the slow and fast corners uses it with a 10%
derate, and every SRAM timing figure is an estimate. The kit has no GDS for
the macro, so the block's GDS holds no SRAM layout and the macros are black
boxes in DRC and LVS. The kit has no usable behavioural model either. The
block's simulation model is the project's own, written to the LEF's pin names,
and returns the old word on a read of a word written in the same cycle.
