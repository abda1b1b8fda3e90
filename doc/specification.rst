=========================
Kratie-MRO specification
=========================

Kratie-MRO is the multicast replica ordering unit of the router network
processor. The processor copies each multicast parent packet into one replica
per egress port. Packet threads finish the replicas out of order, and this unit
puts them back into parent order on each of 32 egress ports. It also counts the
replicas of every parent and returns the parent's buffer handle to the buffer
manager once the last replica has left. The chip carries two of these units,
one per ingress pipeline.

Replicas enter on the enqueue interface and leave to the threads on the
dispatch interface, tagged with their port and queue slot. The threads return
the tags out of order on four completion lanes. Each port releases its replicas
in enqueue order on the release interface as soon as the oldest one is
complete, and the free-handle return carries the handles of finished parents
to the buffer manager in its own clock domain.

The unit is implemented in ASAP7 and closes at 900 MHz (1.111 ns) at the SS
corner (0.63 V, 100 C). Ports, formats, registers and interface rules are given
in the interface specification, and the integration notes cover what the chip
needs.

Structure
=========

The unit is one top level around a 2x2 array of one hardened partition.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``kratie_mro``
     - one
     - enqueue steering, configuration registers, tails and occupancy,
       dispatch, completion crossbar, release output stage, four
       reference-count banks, free-handle return
   * - partition
     - ``mro_part``
     - ``u_part0`` (north-west), ``u_part1`` (north-east),
       ``u_part2`` (south-west), ``u_part3`` (south-east)
     - order-queue write and refill, completion scoreboard, head buffers
       with prefetch, head check and release arbiter for 8 ports

Partition ``p`` owns global ports ``8p`` to ``8p+7``. The four copies share
one netlist, LEF, GDS and set of timing views, and are instantiated without
parameter overrides. A partition therefore has no identity of its own. It sees
local port numbers 0 to 7, and the top adds the partition index on the way out.

Operation
=========

Cycle numbers are clk_core cycles, and a transfer is sampled at the end of its
cycle.

Enqueue and dispatch
--------------------

The enqueue path lies in the west strip of the top. E0 is the input register,
with a skid register behind it so that ``enq_ready`` comes from a flop,
gated only by the reset (see Resets). E1 is the decision on the E0 word. E2 is the dispatch output register,
also with a skid register, so a low ``dsp_ready`` stalls E1 and then E0
without a combinational path back to ``enq_ready``. Neither register stores
the kind's upper bit, which is 0 for both dispatched kinds, nor the tag's slot
bits above SLOT_W. Both are driven as 0 at the port.

At E1 a replica for an enabled port below its queue-full threshold takes the
port's tail as its slot, and the tail and the port's occupancy advance. In the
same cycle the dispatch word goes to E2, the queue entry goes toward the owning
partition, and a first replica sends a count initialisation (the fan-out)
toward the bank of its handle. A replica for a disabled port is dropped at E1.
It sends one count operation to its handle's bank instead, a decrement of one,
or for a first replica an initialisation to fan-out minus one (zero for a
fan-out of zero). Both kinds of operation from E1 travel in the bank's
initialisation queue and spend one of E1's credits for it. Stepping B1 changes
only the first replica with fan-out 0, as given under B1 stepping.

E1 holds its word (head-of-line) while the port is at or above its threshold,
while E2 cannot take a dispatch word, or while it needs a credit for the bank's
initialisation queue and has none. A dropped replica waits only for the credit.

Configuration packets travel the same path in order. A write takes effect at
E1 and so applies to the next enqueue. The full flags are registered, so E1
holds any replica for an enabled port in the cycle after a configuration write,
whatever the register written, and a new threshold is compared before it is
used. A read produces a status response at E2 in enqueue order.

Occupancy counts up at E1, and down for E1 from the fourth cycle after the
port's release transfer (a release transferred at the end of cycle r is
counted at E1 in cycle r+4), both in OCC and in the full check. Occupancy
therefore over-counts for those cycles, and a port can never hold more entries
than its threshold.
Thresholds are clamped to 1 to OQ_DEPTH and reset to OQ_DEPTH. Thresholds and
occupancies are stored in $clog2(OQ_DEPTH + 1) bits, 7 at a depth of 64, and
read as 8-bit fields.

Order queues
------------

Every port has one 128x64 SRAM holding its queue entries by slot, of which the
first OQ_DEPTH words are used. The queue entry leaves E1 through one register
in the horizontal channel, which the four partitions share with a valid bit
each, is registered again at the partition input, and is written into the SRAM
in the next cycle. The partition keeps its own tail per port from these
writes. Head, tail and read pointers carry a wrap bit, so a queue holding
OQ_DEPTH entries reads as full and not as empty.

Slot fields inside the unit are SLOT_W = $clog2(OQ_DEPTH) bits wide, 6 at a
depth of 64: the top's tails, the order-queue write registers and the
partition's pointers. The dispatch tag, the completion lanes, ``qw_slot`` and
the SRAM addresses keep 7 bits, and a slot is zero-extended where it meets
them. The partition ignores the bits of ``qw_slot`` above SLOT_W. A completion
compares all 7 bits of its slot, so a slot at or above OQ_DEPTH is still
rejected and never matches a head.

Each port prefetches its queue into a head buffer of three entries. A read of
slot ``rd_ptr`` is issued only when that slot was written in an earlier cycle
and the buffer has room, counting reads in flight, and the word enters the
buffer one cycle after the read. When a write arrives for the slot equal to
``rd_ptr`` and the buffer has room, the entry is loaded into the buffer in the
same cycle as the SRAM write and the read is skipped. An empty queue therefore
adds no SRAM round trip to the release latency. Three entries are enough for
one release per cycle, because one entry is being released, one waits behind
it and one is in flight from the SRAM.

Completion scoreboard
---------------------

Each slot of each port has one done flop and one drop flop, which is
2 x 8 x OQ_DEPTH = 1,024 flops per partition. The top counts the reserved
status codes and passes them on as drop, so a completion reaches the partition
with a single drop flag, set for every status but forward. Up to four
completions per cycle set the flops. A completion is accepted when its slot is
below OQ_DEPTH, the slot lies in the port's window, that is (slot - head) mod
OQ_DEPTH is less than the number of entries the partition holds for the port,
and its done flop is clear. Any other completion changes nothing and is
reported on ``ps_error``. When two lanes complete one slot in the same cycle,
the slot is set once with the drop flag of the lower lane and the higher lane
is reported as an error. Releasing a slot clears its done flop, and the
release carries the slot's drop flag.

A tag can only reach the scoreboard after the write for its slot has updated
the partition's tail. With E1 in cycle ``e`` the write updates the tail at the
end of cycle ``e+2``, and a completion for the slot is checked in cycle
``e+4`` at the earliest (see Latency). An assertion in the partition checks the
rule.

Head check and release
----------------------

Each partition releases at most one entry per cycle, and one port can release
in back-to-back cycles. Per port the partition keeps ``head_done``, which holds
done[head], and ``next_done``, which holds done[head+1]. Both take a bypass
from completions that sit in the partition's input register in the current
cycle. A 64-to-1 select (OQ_DEPTH to 1) reads done[head+2] from a registered
pointer each cycle, off the loop.

A port is eligible when its head is done (``head_done`` or a bypass hit), the
head buffer holds the head entry, and the partition holds a release credit. An
8-way round-robin arbiter grants one eligible port. On a grant the head entry
goes to the release register, head advances, the done flop clears,
``head_done`` takes ``next_done`` and ``next_done`` takes the select of
done[head+2], both with bypass. The bypass compare, arbiter, pointer update and
done-bit update form a one-cycle loop.

The release register drives ``pr_valid`` and ``pr_data`` for one cycle per
release. The partition starts with REL_FIFO_DEPTH credits after reset, spends
one per release and gets one back for each ``pr_credit`` pulse.

Release output
--------------

Release lane ``i`` carries partition ``i``. Each lane has a FIFO of
REL_FIFO_DEPTH entries in the east strip, bypassed when it is empty, and an
output register that holds the partition's release word behind ``rel_valid``
and ``rel_data``. The output register
takes the next entry when it is empty or its entry is being transferred, and
only if the entry's bank has at least eight decrement-queue entries that are
neither full nor reserved. Loads are counted by the bank one cycle late, so the
room covers two cycles of four loads. An entry that bypasses the FIFO needs
that room in every bank, because its handle arrives late in the cycle. A load
reserves one decrement entry and returns one credit to the partition.

The decrement itself is written into the bank's decrement queue in the cycle
after the release transfer, from a register, into the entry reserved at the
load. A transfer therefore never waits for the decrement queue, the queue
never overflows, and a parent's handle is never freed while its last replica
still waits on the release output. A low ``rel_ready`` stalls only its own
lane. The output register holds the partition's release word as it came. The
release status (1 for a set drop flag, else 0) and the partition index in the
port field are formed after it, so no output flop holds a constant. The top
also sends a release notice to the west strip for the occupancy count.

Reference counts
----------------

Four banks hold the counts, each in one 128x64 SRAM of eight 8-bit counts per
word. A handle selects bank handle[1:0], word handle[11:5] and count
handle[4:2]. Each bank performs one read-modify-write per cycle.

Every bank has an initialisation queue for the operations from E1 (the
initialisations and the decrements of dropped replicas) and a decrement queue
for the release lanes. E1 holds one credit per free entry of each
initialisation queue, so an E1 operation never waits on its way east. It passes
two registers and is written into its queue at the end of the second cycle
after E1. The decrements of the four release lanes are written into the queues
of their banks, up to four entries per cycle into one queue. Decrements of one
handle in the same cycle are merged into one entry, carried by the lowest lane,
that decrements by 1 to 4.

The bank pipeline has these stages:

* R0 issues one operation: the oldest initialisation-queue entry if there is
  one, otherwise the head of the decrement queue, otherwise a scan operation.
  Initialisations and decrements issue whatever the state of the free queue.
* R1 reads the SRAM word (an initialisation does not read).
* R2 registers the read data.
* R3 selects the count, applies forwarding, modifies it, detects zero and
  decides whether the free can be pushed.
* R4 writes the count back with a masked write and pushes a freed handle into
  the free queue.

An operation's read misses the writes of the three operations issued just
before it in the same bank. R3 therefore forwards from R4 and from two history
registers, R5 and R6, which keep the word, count index and value of the last
two writes. The youngest match wins. R5 and R6 follow R4 by position, and an
operation that wrote nothing (a scan that found no deferred count) is not a
forwarding source.

An initialisation sets the count to its value. A decrement by ``k`` of count
``c`` writes ``c - k`` when ``c >= k``. When ``c < k`` it writes zero and is
counted in ERR_COUNT, and the handle is freed only if ``c`` was not zero. A
decrement that finds the reserved code 8'hFF is counted in ERR_COUNT and leaves
the count unchanged. A count that reaches zero frees its handle into the bank's
free queue of FREE_Q_DEPTH entries. The push happens at R4 together with the
write of zero, so the count is zero before the buffer manager can hand the
handle out again, and every initialisation finds a zero count.

Every initialisation is applied before any decrement of its handle. With E1 in
cycle ``e`` the initialisation is in its queue at the end of ``e+2``. The
earliest decrement of the same handle follows a thread that completes in the
dispatch cycle ``e+1``, a release in ``e+6`` and the register after the
transfer, so it enters its queue at the end of ``e+7``. Strict priority holds
within a bank whatever stalls it, and a dropped replica's decrement stays
behind its parent's initialisation because both use the same queue. An
assertion checks that no decrement issues while an initialisation for its
handle is queued.

After a clk_core reset each bank writes zero to its 128 words, one per cycle
from the first cycle after the reset ends, and issues nothing until it is done.
The initialisation queues fill meanwhile, so E1 holds after eight count
operations to one bank, and a first replica can wait up to about 128 cycles.

Deferred frees
--------------

A free must never make a decrement wait. R3 pushes a freed handle only if the
free queue has room for it, judged from the queue's fill at the start of the
cycle plus the push already in R4. A pop by the free return in the same cycle
is not counted. Without room, R3 writes the reserved code 8'hFF into the count
instead of zero and pushes nothing, and the bank counts one more deferred free.
Fan-out is at most 32, so 8'hFF is never a live count.

While the bank's count of deferred frees is not zero and neither queue holds an
operation, R0 issues a scan operation for the word at the scan pointer,
provided the free queue has room for every operation in R1 to R4 and for the
scan itself. This room rule applies to scans only. R3 frees the lowest 8'hFF
count of the word by writing zero and pushing the handle. The pointer moves on
at every scan, and returns to the word when the word still holds a deferred
count or the free queue had no room.

An R0 rule that held back every operation until the free queue had room would
make the 8'hFF code unreachable, and would stall decrements, and through them
the release lanes, whenever the free return is slow. The room rule is
therefore kept for scans alone. In A0, B0 and B1 the count of deferred frees
can wrap, which B2 stepping gives as an erratum together with its fix.

Free-handle return
------------------

Banks 0 and 1 feed lane 0 and banks 2 and 3 feed lane 1, each lane through a
round-robin and an asynchronous FIFO of FRH_FIFO_DEPTH entries with Gray
pointers and 3-flop synchronizers. On the clk_bm side a lane sends a handle
only while it holds a credit from the buffer manager. The credit counter of
each lane is 8 bits wide and clears only on ``rst_bm_n``. The buffer manager
grants its buffer depth after its own reset. The rates of the lanes, and the
spread of handles over the banks that they need, are given under Throughput.

Each side of a FIFO is held in reset by its own domain's reset and by a copy
of the other pin's synchronizer taken through two flops of its own clock that
have no asynchronous clear (``mro_reset_copy``). The same two terms gate the
banks' pops on the clk_core side and the sends on the clk_bm side. The other
pin therefore reaches each side, and the state kept over that pin's reset (the
banks' free queues; the lanes' credits, ``frh_valid`` and ``frh_handle``), only
on edges of the local clock, and each register there takes either the old or
the new value whole (design review R44).

When ``rst_core_n`` falls, the clk_bm copy falls on the second or third rising
clk_bm edge after it, no later than the cleared write pointer can reach the
clk_bm side through its three-flop synchronizer. Until then the
side sends as before, so the handles transferred at the first four rising
clk_bm edges after the fall, one per lane and edge at most, are whole handles
that the banks freed before the reset; some arrive after the pin has risen again
if the reset is short. The side's pointers, pointer synchronizers and
``frh_valid`` register clear on the next edge, and the side stays in reset until
the fifth rising clk_bm edge after ``rst_core_n`` rises. The buffer manager
counts every handle it receives as returned, and after a clk_core reset
reclaims only the handles still outstanding after the fourth rising clk_bm edge
after ``rst_core_n`` rises, by which every such handle has arrived. The credits
at the lanes are kept through a clk_core reset.

When ``rst_bm_n`` falls, the clk_bm side stops at once and clears on the next
clk_bm edge, and the handles in the FIFO and on ``frh_valid`` are lost. The
clk_core copy falls on the second or third rising clk_core edge after the fall,
and the banks' last pop is at that edge; the handles they pop until then, within
the FIFO's room, are lost with the FIFO. The clk_core side stays in reset until
the fifth rising clk_core edge after ``rst_bm_n`` rises, and the free queues keep
every other free until then. The clk_bm side leaves its own reset on the fifth
rising clk_bm edge after the pin rises (``u_bm_fifo_reset``, five flops), two
edges after the rest of its domain, so that the clk_core side has cleared its
write pointer, by the fourth rising clk_core edge after the fall, before the
clk_bm side first samples it. That holds while five clk_bm periods and the
minimum pulse exceed four clk_core periods, with 2.4 ns to spare at 750 MHz
against 900 MHz.

C0 and the 1G top carry this mend. In steppings A0 to B2, and in the 1G top of
releases 1.3 and 1.4, each side is held, and the pops and sends are gated, by
the other pin's synchronizer output directly, which falls without a clock edge. A pin that falls alone close to an
edge of the other clock can then corrupt a bank's free queue or a lane's
credits and handle (erratum, design review R44). Their clk_bm side stops at once
when ``rst_core_n`` falls and leaves reset on the third rising clk_bm edge after
it rises, and only the handle on ``frh_valid`` at the fall is still transferred.

Latency
=======

Without contention a completion presented on ``cmp_*`` in cycle 0 appears on
``rel_valid`` in cycle 5. The limit is 7 cycles.

=====  ============================================================  ============
Stage  Register                                                      Loaded at
=====  ============================================================  ============
C1     top completion input                                          end of 0
C2     crossbar register in the horizontal channel, lane data        end of 1
       shared by the four partitions with a valid bit per
       partition and lane
C3     partition input register                                      end of 2
C4     partition release register, after bypass, arbiter and grant   end of 3
C5     top release output register, FIFO bypassed when empty         end of 4
=====  ============================================================  ============

This holds when the head entry is already in the head buffer. The other path
is an empty queue with a thread that completes in the dispatch cycle. Take E1
in cycle ``e``. The dispatch word is on ``dsp_*`` in cycle ``e+1``, so the
completion arrives in cycle ``e+1``, which is its cycle 0. The queue entry is
in the channel register at the end of ``e``, in the partition input register at
the end of ``e+1`` and, by write-through, in the head buffer at the end of
``e+2``, which is completion cycle 1. The grant in completion cycle 3 finds
the entry two cycles early, so this path also takes 5 cycles. The latency run
of the testbench measures the worst of both paths. One further register stage
on a long wire would still keep the latency within the limit.

Throughput
==========

The unit takes one enqueue per cycle and four completions per cycle, and
releases up to four replicas per cycle, one per partition. Because each
enqueue carries one replica, four releases per cycle can only be sustained
while ports hold a backlog, and the workload run measures the rate with all 32
ports backed up.

The release rate depends on where the decrements fall.

* Decrements in four different banks, or of one handle, keep four releases per
  cycle. This is the common multicast case, in which the four partitions
  release one parent together and the four decrements merge into one entry.
* When all four lanes decrement different handles of one bank, the bank takes
  one per cycle. Its decrement queue of DEC_Q_DEPTH entries fills, and the
  release rate falls to one per cycle until the pattern ends.

Each free-return lane carries one handle per clk_bm cycle, and it takes only
the frees of its two banks. The bank is handle[1:0], so lane 0 takes the
handles with handle[1] = 0 and lane 1 those with handle[1] = 1. With clk_bm at
750 MHz the rates in clk_core cycles are:

==========  ========  ==========  ====================================
clk_core    One lane  Both lanes  Largest share of one lane, fan-out 1
==========  ========  ==========  ====================================
900 MHz     0.83      1.67        0.83
1 GHz       0.75      1.50        0.75
==========  ========  ==========  ====================================

A parent is freed once, so at one enqueue per cycle handles are freed at
1 / F per cycle, where F is the mean fan-out of the parents, and at one per
cycle when every parent has fan-out 1. A lane whose banks hold a share ``s`` of
the freed handles must return s / F per cycle. One enqueue per cycle is
therefore sustained only while ``s`` stays at or below the lane rate times F,
for each lane. With fan-out 1 that is 0.83 at 900 MHz and 0.75 at 1 GHz, so
between 0.17 and 0.83, or between 0.25 and 0.75, of the freed handles must
have handle[1] = 0. From a mean fan-out of 2 either lane can carry every free
alone. Handles spread evenly over the four banks meet the rule at every
fan-out, and also the limit of the banks themselves: a bank performs one
operation per cycle and a fan-out-1 parent costs it two (its initialisation and
its decrement), so one bank can take at most half of the parents of such a
stream.

The margin of the two lanes over the peak free rate, 67% at 900 MHz and 50% at
1 GHz, holds only while the frees are spread in this way. Otherwise one lane
falls behind and holds back the enqueue, although the buffer manager grants
every credit. Fan-out-1 parents at one enqueue per cycle at 1 GHz whose handles
all fall into banks 0 and 1 bring lane 0 one free per cycle, of which it
returns 0.75. Its two free queues and its FIFO (24 entries) fill at 0.25 per
cycle, in about 96 cycles (144 at 900 MHz). From then on the banks defer every
free that finds no room, so decrements and releases go on, but the buffer
manager gets back 0.75 handles per cycle against the one it gives out. Once it
has no free handle left, the enqueue falls to 0.75 per cycle. Banks that held
their decrements behind a full free queue, instead of deferring frees, would
fill their decrement queues (32 entries) in about 128 more cycles and stall the
releases at the same rate (design review, R37). The workload run of the
testbench uses fan-out 4 to 8 and loads a lane with at most 0.25 frees per
cycle. The testbenches of B2 and the 1G top have a run with every handle in
banks 0 and 1 (one_lane).

Bursts can exceed the lane rates. With fan-out 1 each release frees a handle,
so a release burst at four per cycle frees four per cycle. Without deferred
frees the 32 free-queue entries, the 16 FIFO entries and the 64
decrement-queue entries would fill at 900 MHz at 4 - 1.67 = 2.33 per cycle, in
about 112 / 2.33 = 48 cycles, and releases would then fall to 1.67 per cycle.
With deferred frees the excess is parked in the counts as 8'hFF and freed by
the scan when the bank is idle, so decrements do not wait for the free return.
If the buffer manager withholds credits, frees back up into the free queues and
then into deferred counts, and releases go on. In B2 and the 1G top they go on
until a bank holds 508 deferred frees, and then follow the free return (see B2
stepping).

Queue depths
============

The depths are set in ``mro_pkg``.

==============================  =====  ==========================================
Queue                           Depth  Reason
==============================  =====  ==========================================
order queue per port            64     OQ_DEPTH, legal 64 to 128, see Sizes
head buffer per port            3      one release per cycle over a 1-cycle read
release FIFO per lane           8      release credit loop
initialisation queue per bank   8      initialisation credit loop
decrement queue per bank        16     four-lane bursts into one bank
free queue per bank             8      bursts of frees while the return is busy
free-return FIFO per lane       8      Gray-pointer round trip
==============================  =====  ==========================================

The reorder window is 32 x OQ_DEPTH = 2,048 replicas. The tag's slot keeps 7
bits and the SRAM stays 128 words deep at any legal depth, while the slot
fields inside the unit follow the depth (see Order queues).

Release credit loop. A credit spent on a grant in cycle ``t`` comes back as
follows. The partition register holds the entry at the end of ``t``. The top
loads it into its output register (or its FIFO) in ``t+1`` and registers the
credit. The credit reaches the partition's input register at the end of
``t+2``, is counted at the end of ``t+3``, and can be spent in ``t+4``. The
loop is four cycles, and each register stage added on the wire adds one cycle
on the way out and one on the way back. The depth must be at least 4 + 2s for
``s`` wire stages. Eight entries allow two such stages, and the partition
starts with eight credits. The FIFO cannot overflow when ``rel_ready`` is low,
because a partition cannot have more entries in flight than it has credits.

Initialisation credit loop. E1 spends a credit in cycle ``t``. The operation is
in its queue at the end of ``t+2`` and, with strict priority and one issue per
cycle, issues in ``t+3``. The freed entry comes back to E1 through two
registers and is counted at the end of ``t+5``, so the credit is spent again
in ``t+6``. The loop is six cycles, so four credits would carry one
initialisation to one bank only four cycles in six. Eight credits carry one
per cycle with two cycles to spare, enough for one more register stage each
way.

Free-return FIFO. A handle written on the clk_core side is visible to the
reader after the write-pointer register and three clk_bm synchronizer flops,
and its slot is seen free again after the read-pointer register and three
clk_core flops. The round trip is about 4 x 1.333 + 4 x 1.111 = 9.8 ns, or
7.3 clk_bm cycles, so eight entries let a lane send in every clk_bm cycle. With
clk_core at 1 GHz it is 9.3 ns, or 7.0 clk_bm cycles.

Memories
========

All 36 SRAMs are the kit's 1R1W register file ``fakeregfile_128x64``
(8.36 x 33.6 um, pins on the west edge on M4, supply straps on M4, separate
read and write clocks, 64-bit write mask). Each is placed behind the wrapper
``mro_sram_128x64``, whose read data arrives one cycle after the read enable.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Use
     - Count
     - Word
   * - order queue, ``u_oq_0`` to ``u_oq_7`` in each partition
     - 32
     - one 64-bit queue entry per slot, words 0 to OQ_DEPTH - 1 used
   * - reference-count bank, ``u_rc_0`` to ``u_rc_3`` at the top
     - 4
     - eight 8-bit counts, count ``k`` at bits [8k+7:8k]

A read of a word in the cycle it is written returns the old word. The logic
does not depend on it. The order queues read only slots written in an earlier
cycle and take a same-cycle write through into the head buffer, and the banks
forward from R4 to R6.

Register-file wrapper
---------------------

The wrapper gates each clock of its macro with a clock gate of its own behind
``mro_clock_gate``. The read clock is enabled by ``rd_en`` and the write clock
by ``wr_en``, so each port of the macro is clocked only in the cycles in which
it reads or writes. A partition therefore holds 16 of these gates and the top
8.

=========  ====  =====  ==================================================
Port       Dir   Width  Use
=========  ====  =====  ==================================================
clk        in    1      clk_core, ahead of both gates
scan_en    in    1      test enable of both gates, tied to ``scan_en``
rd_en      in    1      read enable, and enable of the read clock
rd_addr    in    7      read word
rd_data    out   64     read data, one cycle after an enabled read
wr_en      in    1      write enable, and enable of the write clock
wr_addr    in    7      written word
wr_data    in    64     write data
wr_mask    in    64     bit write mask, 1 writes the bit
=========  ====  =====  ==================================================

The read data holds while the read clock is stopped, and it is valid only in
the cycle after an enabled read. Every user takes it only in that cycle. A
head buffer loads read data only when its refill issued a read in the cycle
before (``read_pending``), and a bank uses read data only for an operation
that read the word in R1, registering it in R2.

A macro clock pin is 25 fF, and no tree buffer goes between a gate and its
pin. The kit's x1 gate would drive it with a transition of about 357 ps at SS,
far over the 80 ps clock-path limit. The wrapper parameter CLOCK_BUFFER
chooses the drive.

============  =====================================================
CLOCK_BUFFER  Driver of each macro clock pin
============  =====================================================
0 (default)   ``ICGx8DC_ASAP7_75t_R``
1             ``ICGx1_ASAP7_75t_R`` followed by ``BUFx12f_ASAP7_75t_R``
============  =====================================================

Every instance uses the default. The placement of the gates and the timing of
the gated clocks are given under Clocks.

A clock gate samples its enable before the clock edge at the gate, so the
enables come from registers through a few gates.

========================  =================================  ==============================
Register files            Read enable                        Write enable
========================  =================================  ==============================
order queue, port ``p``   ``room & ~caught_up`` in the       write register's valid, decoded
                          port's refill, both registered     from its port
reference-count bank      ``r1.valid && !r1.init``           ``r4.write``
========================  =================================  ==============================

An enable that turns out late is made a cycle earlier in the RTL. It is not
given a timing exception.

The macro's Liberty is a single typical view. Its clock-to-output is 218 ps
and its setup and hold are 50 ps on every input. Timing at SS and FF applies a
10% derate for a typical-only view, which gives 240 ps and 55 ps, so every
SRAM timing figure in this specification is an estimate. The SRAM paths are not
critical. The read data reaches a head buffer or the R2 register with about
1,111 - 30 - 240 - 30 = 811 ps for wire and logic.

The kit ships no usable behavioural model and no GDS for the macro. The
project's model in ``models/`` uses the LEF's pin names, and the macro is a
black box in DRC and LVS.

Clocks, resets and modes
========================

Clocks
------

``clk_core`` runs at 900 MHz and clocks everything but the clk_bm side of the
free return. ``clk_bm`` runs at 750 MHz, asynchronous to clk_core. The only
crossings are the two free-return FIFOs and the reset synchronizers.

The clk_core tree runs from the pin at the centre of the west edge to a
central point in the horizontal channel, and is then balanced to the four
partition clock pins (using the insertion delay in the partition views) and
the top's registers. The clock gates of the four bank SRAMs join it after it
is built (see Register-file clocks). Port registers on every edge are placed
within 30 ps of the mean arrival. The clk_bm tree is a small tree at the south
end of the east strip. Clock paths meet an 80 ps transition limit at the slow
corner.

Registers with a common load enable (release FIFO entries, release output
registers, head buffers and configuration registers) are gated by ICG cells
behind ``mro_clock_gate``. So are the read and write clocks of every register
file, in its wrapper (see Memories). Every clock gate of the design has its
test enable tied to ``scan_en``.

Register-file clocks
--------------------

Each gate of a register file is placed beside its macro's clock pins, 2.5 um
outside the pin edge, with the read gate at the pins' height and the write
gate one row below it. It drives its pin directly. The two gates of a macro
share one clock buffer, placed 3.5 um further out, which joins the clk_core
tree. The buffer keeps the gates' clock pins off the leaf nets, which they
would load past the clock transition limit.

Tree synthesis would give the gates a branch of their own, clocked well ahead
of the flops around them. The clock-tree step of each level therefore holds
the gates' clock pins off tree synthesis and joins them to the built tree
through their buffer afterwards. The gated nets are left as synthesis wrote
them, and the gates are then held against resizing (dont-touch), so the final
netlist keeps every gate on its macro.

The macro's inputs need 50 ps of hold, so the macro clock pins are aimed about
10 ps ahead of the mean clock arrival at the registers that launch into that
macro, counting the delay of the buffer and the gate. At both levels the buffer
is fed from the net of the nearest leaf buffer or from one of the two nets
above it, and sized from BUFx2 to BUFx16f (LVT). The feed and size that bring
the pins nearest the aim are kept, except that a feed above the nearest leaf's
own is not taken where its transition would pass 64 ps, four fifths of the
clock-path limit. Each buffer loads the feeds of the others, so the choice is
made twice over. One step up the tree moves the clock by a whole buffer stage,
so a macro can end some tens of picoseconds from its aim. An early macro clock
costs setup only on the paths into the macro, which have over 200 ps to spare,
and a late one is met by hold buffers on its inputs.

Resets
------

``rst_core_n`` and ``rst_bm_n`` are active low. Each pin feeds three-flop
synchronizers (``mro_reset_sync``) whose flops clear asynchronously when the
pin falls and release on the third rising edge of their clock after it rises;
the clk_bm side of the free-return FIFOs has one of five flops. The logic below
uses synchronous reset, because the kit's scan flops have no asynchronous one.
A synchronizer in the other pin's domain reaches the free-return FIFOs only
through a clocked copy (``mro_reset_copy``, two flops without a clear), which
asserts and releases on edges of its own clock (see Free-handle return).

=====================  ==========  ============================================
Synchronizer           Pin         Resets
=====================  ==========  ============================================
``u_core_reset``       rst_core_n  clk_core logic, partitions (``rst_n``),
                                   clk_core side of the free-return FIFOs
``u_core_reset_bm``    rst_core_n  clk_bm side of the free-return FIFOs,
                                   through ``u_core_reset_copy_bm``
``u_core_port_reset``  rst_core_n  gates on ``enq_ready``, ``dsp_valid``,
                                   ``rel_valid``
``u_bm_reset``         rst_bm_n    clk_bm logic and credit counters
``u_bm_fifo_reset``    rst_bm_n    clk_bm side of the free-return FIFOs,
                                   five flops
``u_bm_reset_core``    rst_bm_n    clk_core side of the free-return FIFOs,
                                   through ``u_bm_reset_copy_core``
``u_bm_port_reset``    rst_bm_n    gate on ``frh_valid``
=====================  ==========  ============================================

In steppings A0 to B2, and in the 1G top of releases 1.3 and 1.4, there are no
copies and no ``u_bm_fifo_reset``: ``u_core_reset_bm`` and ``u_bm_reset_core``
hold the FIFO sides directly, and ``u_bm_reset`` holds the clk_bm side
(erratum, design review R44).

The gates hold the ready and valid outputs low from the moment a pin falls,
because the output registers clear only at the next clock edge. No port
therefore accepts a transfer while the logic behind it is in reset, the first
edge after the fall included. The port copies release on the same edge as the
main ones and drive only the gates, which keeps the gates off the end of the
reset buffer tree.

The minimum length of a reset follows from what it must clear.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - What is cleared
     - How
     - Pin time needed
   * - the pin's synchronizers, in both domains
     - asynchronous clear when the pin falls
     - the clear pulse only
   * - clk_core registers, pipelines and credits (enqueue and dispatch skid
       registers, channel registers, partitions, release FIFOs and credits,
       bank pipelines and queues)
     - synchronous reset on every clk_core edge until the third after the pin
       rises
     - none
   * - clk_bm registers and credit counters
     - synchronous reset on every clk_bm edge until the third after the pin
       rises
     - none
   * - both sides of each free-return FIFO, pointers and pointer
       synchronizers
     - each side held by its own pin's synchronizer and by the clocked copy
       of the other pin's, until the fifth edge of its clock after the pin
       rises
     - none
   * - bank SRAM counts (``rst_core_n`` only)
     - a sweep of 128 cycles after the reset ends
     - none

Every register is cleared by its synchronized reset on at least three edges of
its own clock after the pin rises, however short the pin was low. The pin time
therefore only has to clear the synchronizer flops. The kit's slow-corner
Liberty gives their clear input a minimum pulse width of 81 ps at an 80 ps
transition and about 101 ps at the 100 ps limit of the reset nets. The minimum
low time is set at 0.2 ns for ``rst_core_n`` alone, for ``rst_bm_n`` alone, and
for each pin when both are asserted together, which leaves margin for the
pin's buffers to shorten the pulse. The two pins feed separate synchronizers,
so asserting them together needs no longer pulse.

A domain's logic stays in reset from the pin's fall until the third rising edge
of its clock after the pin rises, so a reset of minimum length holds the
clk_core logic for about 3.5 ns and the clk_bm logic for about 4.2 ns. Both clocks must run
for five edges after either pin rises, because each pin also resets one side
of the free-return FIFOs in the other domain, through a synchronizer and its
two-flop copy (three edges in steppings A0 to B2). The bank sweep then takes
128 cycles (142 ns) in normal operation, and the pin need not cover it.

The rules seen at the ports, including the first cycle after each reset and the
first counted credit, are in the interface specification under Reset.

Modes
-----

The unit has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clock pins run at 100 MHz, and every clock gate,
the register files' included, passes its clock. The design is full scan, with
21 chains, all brought to top pins.

==========  ===========================  ======================
Chains      Flops                        Length
==========  ===========================  ======================
4p to 4p+3  partition ``p``, clk_core    796 or 797
16 to 19    top, clk_core                1,854
20          top, clk_bm                  84
==========  ===========================  ======================

The clk_bm flops have a chain of their own, so no chain crosses clocks. The
longest chain shifts in 1,854 x 10 ns = 18.5 us. The 18 flops of the top's reset
synchronizers have asynchronous clears, for which the kit has no scan flop, and stay off
the chains. Chains are stitched by
location after a first global placement, so the RTL ties the scan outputs to
zero.

Floorplan
=========

Partition
---------

The partition is square. Its outline was first derived from the synthesis at
OQ_DEPTH = 64 with two status flops per slot, with the macros counted in the
52% utilisation. The scoreboard now keeps one drop flop per slot (design
review, R13), which takes about 500 um\ :sup:`2` of cells out of the
partition, so the outline was derived again from the new synthesis at the same
52%. The die stays within the outline goal of the sign-off limits.

=======================================  =========================  =========================
Item                                     Two status flops per slot  One drop flop per slot
=======================================  =========================  =========================
cells and taps after the scan-flop swap  about 3,300 um\ :sup:`2`   about 2,800 um\ :sup:`2`
register files, 8 x 275.2 (Liberty)      2,201 um\ :sup:`2`         2,201 um\ :sup:`2`
total at 100%                            about 5,500 um\ :sup:`2`   about 5,000 um\ :sup:`2`
core at 52%                              about 10,600 um\ :sup:`2`  about 9,650 um\ :sup:`2`
core, rows of 0.27 um                    102.6 x 102.6 um (380)     98.28 x 98.28 um (364)
outline with a 1.08 um margin            104.76 x 104.76 um         100.44 x 100.44 um
=======================================  =========================  =========================

All partition pins are on the edge that faces the horizontal channel, one pin
every seven M5 tracks (0.336 um). The pins take about 70 um of the 100.44 um
edge: the order-queue write, reset and scan inputs to the west of the clock pin
at the middle, the completion lanes, release, errors and scan outputs to the
east. The north copies are placed R0 with their pins on the south edge, and
the south copies are mirrored about X (MX).

The eight SRAMs stand in two groups of four, along the west and east edges and
against the north edge, away from the channel. Each group is two columns of
two macros. The outer column is flush with the core edge, and the inner column
stands 18 um beside it, which leaves 14 um of rows between the 2 um halos,
enough for taps. The two macros of a column stand 6.48 um apart, because a
column of two abutted macros blocks M2 to M4 for 67 um, and clock and scan
enable nets with loads on both sides of it were routed up to 150 um round it. Every macro turns its pins toward the middle of the partition
(MY in the west group, R0 in the east group). The head buffers sit at the
SRAM pins, the scoreboard fills the middle, and the release arbiter and
register lie at the interface pins.

The partition routes on M1 to M6, with its supply pins on M6. A third of the M6
tracks are kept for the top as six horizontal bands of 5.58 um at
a pitch of 16.74 um, a sixth of the outline, placed symmetrically about the
middle of the partition so that the mirrored copies keep them in the same
rows. They are named in the database (``m6_band_1`` to ``m6_band_6``). The
partition's wires and straps stay out of them, and its abstract shows no M6
obstruction there.

Top
---

The partitions form a 2x2 array with channels of at most 12 um, between a
west strip and an east strip, and the die is a 3:2 rectangle.

::

   +--------+---------------+---------------+--------+
   |        |  u_part0  R0  |  u_part1  R0  |        |
   |  west  |               |               |  east  |
   | strip  +----- horizontal channel ------+ strip  |
   |        |  u_part2  MX  |  u_part3  MX  |        |
   |        |               |               |        |
   +--------+---------------+---------------+--------+
    enq, dsp    cmp pins north, centred         rel
    pins west   scan south-west, frh south-east pins east

The outline is derived from the partition abstract when the top is floorplanned,
so it follows any change of the partition. The partition steps are the
partition's size plus at most 12 um, snapped down to the partition's own pin
grid (0.432 um across, the site and the M5 pitch, and 0.27 um up). A band of
ten rows above and below the array and a 0.8 um core margin give the die
height, and the 3:2 ratio gives the width. The strips take the rest and abut
the array.

The west strip holds the enqueue path, the configuration registers, the tails
and occupancy, and dispatch. The east strip holds the four bank SRAMs in one
column 20 um in from the east edge, pins facing west to the bank logic and
queues, with banks 0 and 1 north of the channel and banks 2 and 3 south of it,
14 um apart. The release FIFOs and output registers use the 20 um band at the
east pins. The clk_core side of the free-return FIFOs and all the clk_bm logic
sit at the south end of the east strip, beside the free-return pins. The
strips are set by the 3:2 outline, not by their contents, and the top's logic
fills only part of them.

The vertical channel has no rows and a hard blockage, because its 12 um rows
would get no taps. The completion wires from the north pins run down it on
M7. The completion input and crossbar registers, the order-queue write
registers and the clock's central point sit in the horizontal channel, whose
rows run its full length.

The top routes to M7. M7 is vertical in this kit and carries north-south wiring
only. East-west buses between the strips and to the far partitions run on the
reserved M6 bands over the partitions and on M4 and M6 in the horizontal
channel. Each row of partitions offers about 520 band tracks, and the buses need
about 412 (four 69-bit release buses, the initialisation operations and their
credits, the release notices, the error pulses and the release credits), so
the two rows and the channel leave room.

Pins
----

==========  ============================================================  =====
Edge        Ports                                                         Pins
==========  ============================================================  =====
west        ``enq_*`` (114) on the north half, ``dsp_*`` (126) on the     242
            south half, ``clk_core`` and ``rst_core_n`` at the centre
north       ``cmp_valid``, ``cmp_data``, over the vertical channel        60
east        ``rel_valid``, ``rel_ready``, ``rel_data``, lane 0 at the     296
            north end, one quarter of the edge per lane
south       ``scan_en``, ``scan_in``, ``scan_out`` (43) below the west    73
            strip, ``frh_*`` (28), ``clk_bm``, ``rst_bm_n`` below the
            east strip
total                                                                     671
==========  ============================================================  =====

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, each on a track of its layer and spread evenly over its stretch of the
edge.

Power
-----

The partitions have M1 and M2 rails with M5 straps at a 5.4 um pitch and two
pairs of M6 straps between each two reserved bands. Each SRAM draws 4 mW
through its 45 M4 straps of 0.096 um, so it gets a macro grid of three M5 pairs
of 0.312 um, 1.3 um clear of its pin edge, with vias down to its M4 straps and
up to the M6 straps. The M6 straps are the partition's supply pins.

The top has M8 and M9 meshes over the whole die, 1.6 um straps at a 5.4 um
pitch, and M7 straps in VDD and VSS pairs at a 9.72 um pitch. A partition's
supply pins are long and narrow, and the drop analysis draws its current from
the middle of each, so the pairs are set out from the middle column of the
partitions: every partition has a pair straddling that column, and twelve
pitches span the distance between the two partition columns. M7 joins the partitions' M6
pins, and through M5 and M6 straps the top's own rails in the strips and in the
horizontal channel. The channel holds registers and the clock's central point,
and fed only along its rails from the strip ends it would drop far more than
its share. The top's four SRAMs get a macro grid to their M4 straps.

The top is fed from a bump array given to sign-off as power sources. Each rail
has a bump every 43.2 um (eight M9 pitches) in both directions, the VSS array
offset by 24.3 um east and 21.6 um south of the VDD array, and each 16 um pad
lies on three straps of its rail, at least 8 um inside the die: 28 VDD and 35
VSS bumps on the 329.40 x 219.78 um die.

The drops of the two levels add, so the 3% static limit per rail is shared out
as 1.0% for a partition, from its M6 pins to its cells, and 2.0% for the top,
from the bumps to the partition pins and to its own cells. The top's mesh
carries the current of all four partitions as well as its own, over the die's
full span, while a partition spreads only its own current over about 100 um of
dense straps, so the top gets the larger share. The shares assume 4 mW per
SRAM macro. Sign-off counts each macro at its Liberty power plus 4 mW, which
keeps every macro at or above that assumption with its clocks gated (see
Power consumption). The drop figures rest on the typical-only SRAM view and
are estimates.

Timing budgets
==============

Top ports
---------

Each interface's budget applies to every port of the interface, in both
directions, in mode ``func``, relative to the interface's clock. Every top port
is driven by a BUFx2_ASAP7_75t_R and every output carries 4 fF, in both modes.
The setup uncertainty is 30 ps and the hold uncertainty 5 ps, and every cell
and net carries a 5% derate.

====================  ==============  ========  ==========================================
Interface             Budget outside  Clock     Register at the top
====================  ==============  ========  ==========================================
enqueue               440 ps          clk_core  E0 input and skid, ``enq_ready`` flop
dispatch              610 ps          clk_core  E2 output and skid
completion            610 ps          clk_core  C1
release               500 ps          clk_core  C5 output register
free-handle return    530 ps          clk_bm    ``frh_*`` output flops, credit input flop
====================  ==============  ========  ==========================================

The ready and valid outputs each pass one reset gate after their flop (see
Resets), and the budget covers the gate.

In mode ``shift`` every port has 2.5 ns outside the block in each direction, a
quarter of the 10 ns period. In ``func`` the top's scan ports carry 100 ps in
and out, so that the chain ends are timed and repaired like other ports,
although the chains move no data while ``scan_en`` is held at 0.

Partition ports
---------------

Every partition input is registered at the partition boundary and every
partition output comes from a register. Each top interface is registered at
the top before it meets a partition: E0 and the channel register on the write
path, C1 and C2 on the completion path, C5 on the release path. No top port
budget therefore reaches a partition port. Each boundary path is a single
register-to-register cycle shared between the top's wire and the partition's
pin path, and the partition's budget is its share.

=========================  ==========================================  =====  =========
Ports                      Top register and longest wire               Top    Partition
=========================  ==========================================  =====  =========
``qw_*``, ``pc_*``         channel register beside the partition edge  400    711
``pr_credit``              east-strip release lane, about 250 um       400    711
``rst_n``                  clk_core reset synchronizer                 400    711
``pr_valid``, ``pr_data``  east-strip FIFO and output register,        400    711
                           about 250 um from a far partition
``ps_error``               error collector, about 250 um away          400    711
=========================  ==========================================  =====  =========

Figures are in ps. The top's worst path is a flop's clock-to-output (about
75 ps at SS), about 250 um of buffered M6 wire across the near partition and
the partition's setup or the far flop's, some 350 ps, so the top is given
400 ps. The partition keeps 711 ps, and its worst use of it is ``rst_n``,
whose buffer tree reaches all of its 3,186 flops. The partition is constrained
with 400 ps of input and output delay on these ports, relative to the mean
arrival of its clock. Its scan ports (``scan_en``, ``scan_in``, ``scan_out``)
keep the same budgets in ``func``, because each is a single wire between a pin
and a flop and timing it leaves no endpoint unconstrained. The top balances
its boundary registers against the partition's clock insertion delay, which
comes from the partition's timing views.

Critical loops
--------------

Two loops must close in one cycle at SS. In the partition it is the head check
(bypass compare, round-robin arbiter, pointer and done-bit update). At the top
it is the reference-count forwarding in R3 (three word compares made in R2, a
count select, the subtract, the zero detect and the choice between a push and
8'hFF), which follows an SRAM read in the east strip. In the placed partition
the completion lanes into the scoreboard are the longest paths, and they meet
with 68.6 ps to spare at SS with ideal clocks (commit 30eb7b6).

Sizes
=====

OQ_DEPTH sets most of the size. The first synthesis of the partition, with two
status flops per slot, gave 33,427 cells at a depth of 128, 26,815 at 96 and
20,159 at 64. Four partitions and the top came to about 109,000 synthesized
cells, over the planned 99,000 placed cells even at the smallest legal depth,
so OQ_DEPTH is 64, the depth that comes nearest. With one drop flop per slot
the unit synthesizes to about 95,400 cells, but placement adds buffers, taps
and the scan swap (the placed partition alone holds about 26,700 cells and
taps), so the placed count stays well above 99,000 and 64 is still the depth
that comes nearest. The planned sizes are corrected to the figures below, from
the flow's own synthesis and placement at commit 30eb7b6.

=========================  ===========================  =========  ======
Level                      Cells                        Registers  SRAMs
=========================  ===========================  =========  ======
partition, synthesized     17,106                       3,186      8
partition, placed          24,524 and 2,211 taps        3,186      8
top, synthesized           26,947                       7,518      4
unit, synthesized          95,371                       20,262     36
=========================  ===========================  =========  ======

Release 1.1 removed the constant fields and gated the register files' clocks.
Its sign-off runs (partition at commit f679a2d, top at commit 7b79717) count:

=========================  ===========================  =========  ======
Level                      Cells                        Registers  SRAMs
=========================  ===========================  =========  ======
partition, synthesized     16,966, 16 clock gates in    3,145      8
                           the register-file wrappers
partition, placed          24,343 instances             3,145      8
top, synthesized           26,593, 8 register-file      7,417      4
                           clock gates
unit, synthesized          94,457                       19,997     36
=========================  ===========================  =========  ======

The partition's registers are the done and drop flops (1,024), the head
buffers (1,536 entry bits), the pointers with wrap bits, the head-check
registers and the boundary registers.

The top is over the planned 11,000 cells mainly because of the release FIFOs,
the decrement queues, which take four writes per cycle, and the per-port
occupancy logic (32 counters, each with its threshold compares). Its registers,
counted from the RTL, fall into these groups.

============================================================  =====
Top registers                                                 Count
============================================================  =====
enqueue input and skid                                        230
tails, occupancy, full flags, credits, count operation        550
configuration registers, error counters and collection        440
dispatch output and skid                                      250
registers in the horizontal channel                            236
release FIFOs (4 x 8 x 69) and output stages                  2,596
bank queues, pipelines, scan and sweep state (4 banks)        2,880
free-return lanes, both sides                                 320
release notices and reset synchronizers                       70
total counted from the RTL (synthesis keeps 7,518)            7,572
============================================================  =====

The figures above are from before release 1.1, which stopped storing the
fields that hold constants at OQ_DEPTH 64 (design review, R15 and R17). That
takes 41 registers out of each partition (5 pointer bits per port and a write
register bit) and 101 out of the top (32 tail bits, 64 threshold and
occupancy bits, 4 dispatch register bits and a channel bit). The run records
give the synthesized figures before and after.

Cells are RVT and LVT. SLVT may take at most 32% of cells and is not used.

Power consumption
=================

Power is taken at the testbench's workload run, at the typical corner, with
the register files at their Liberty power. The register files have a
typical-only view, so every power figure is an estimate.

The Liberty of ``fakeregfile_128x64`` charges 1.345 pJ on every edge of each
clock pin. A clock pin that runs in every cycle therefore takes
2 x 1.345 pJ x 0.9 GHz = 2.42 mW, and an ungated macro 4.84 mW at any
activity, plus 0.13 mW of leakage. In release 1.0, whose register files were
ungated, the 36 macros took about 179 mW of the 207.6 mW that the block drew at
the workload (commit c762b91), and they took 39.8 mW of a partition's 44.3 mW.

With the clocks gated, a clock pin runs only in the cycles in which its port
reads or writes. Every enqueue carries one replica and every release removes
one, so releases average at most one per cycle at the workload, although four
can leave in one cycle. A port's queue is then written and read in about 1/32
of cycles, and a bank reads and writes its counts in about a quarter of
cycles. The rest of the logic is taken at its release 1.0 figure, about
4.5 mW in a partition and 10.5 mW in the top's own logic.

================================  ========  ===================================
Item                              Estimate  Derivation
================================  ========  ===================================
order-queue macro                 0.27 mW   2 x 2.42 mW / 32 + 0.13 mW, less
                                            where a write goes straight to the
                                            head buffer and the read is skipped
partition                         6.7 mW    8 x 0.27 mW + 4.5 mW
reference-count bank              1.4 mW    2 x 2.42 mW / 4 + 0.13 mW, a
                                            little more for the writes of
                                            initialisations
block, with the partitions        43 mW     4 x 6.7 mW + 4 x 1.4 mW + 10.5 mW
================================  ========  ===================================

The static IR drop target assumes 4 mW per SRAM macro. With gated clocks a
macro's Liberty power is far below that, and a drop analysis on it alone would
be kinder than the assumption. Sign-off therefore counts each register file at
its Liberty power plus 4 mW, about 4.3 mW for an order-queue macro and 5.4 mW
for a bank, so every macro counts at or above the assumption. The sign-off
power of a level includes these 4 mW per register file. The workload power is
the sign-off power less 4 mW per register file, and it is held to a goal about
25% above the estimate.

=======================  ==============  ==========  ========  ===============
Level                    Register files  Subtracted  Estimate  Workload goal
=======================  ==============  ==========  ========  ===============
partition                8               32 mW       6.7 mW    8.5 mW at most
block, with partitions   36              144 mW      43 mW     54 mW at most
=======================  ==============  ==========  ========  ===============

A register file whose clock enable is stuck on adds about
4.84 + 0.13 - 0.27 = 4.7 mW, which takes a partition to about 11.4 mW, so the
partition's goal fails on a single ungated macro.


Verification
============

The top-level testbench is self-checking against a reference model written
from this specification, and its runs are listed with what they cover in the
design review table. The workload run prints FIGURE enq_per_cycle and FIGURE
rel_per_cycle and gives the activity for power, and the latency run prints
FIGURE cmp_to_rel_cycles. The fill run is repeated in a second bench build at
another depth, set through ``MRO_OQ_DEPTH``, so that the wrap and window logic
is tested away from the shipped depth. The RTL carries assertions that every
run checks, among them that a completion tag never reaches the scoreboard
before the write of its slot, that no decrement issues while an initialisation
for its handle is queued, and that no free queue or initialisation queue
overflows.

Protocol models
---------------

The ordering and reference-count protocol is also checked by two Murphi
models, which ``make model`` runs outside CI. The message model follows
replicas, counts and handles through the unit as messages at two ports of
depth 2, two handles in one bank, fan-out 1 or 2, one-entry initialisation and
free queues, a two-entry decrement queue, a one-entry free-return FIFO and one
buffer-manager credit, with a port disabled and enabled again and one
clk_core reset at any point. The bank model steps one reference-count bank
clock by clock through R0 to R6 with its queues, forwarding and deferred
frees. A message that its receiver does not expect is an error. Between them
the models check release order and status, that every count equals the fan-out
less the decrements applied, that a handle is freed once and only after the
release transfer of its last replica, that no queue overflows, that every
handle comes back to the buffer manager, and that neither model deadlocks.

The models settled these rules, which the RTL follows and the sections above
state.

* The decrement of a release is written at the release transfer, into a
  decrement-queue entry reserved when the output register loads.
* A dropped replica's decrement travels in the initialisation queue behind its
  parent's initialisation, with one of E1's credits.
* The order-queue write of a slot reaches the partition before any completion
  of its tag, which the RTL asserts. A completion outside the window is an
  error.
* After a clk_core reset the buffer manager takes back every handle it has not
  received, and the credits at the free-return lanes are kept. A handle
  already on ``frh_valid`` when ``rst_core_n`` falls still arrives and counts
  as returned (see Free-handle return).
* The R0 room rule and deferred frees are alternatives. Deferred frees are
  used, and the room rule holds back only scans.
* A scan runs only while the bank holds deferred frees and neither queue has an
  operation. The count of deferred frees matches the counts holding 8'hFF.
* R3 decides between a push and 8'hFF from the free queue's fill at the start of
  the cycle plus the push in R4, without the pop of that cycle.
* A freed handle is pushed at R4 together with the write of zero.
* R5 and R6 follow R4 by position, and an operation that wrote nothing is not a
  forwarding source.

Three variants of the models must fail, and each failure is a testbench case.
Sending the decrement when the output register loads frees a handle while its
last replica waits on ``rel_ready`` (relstall run). Forwarding from R4 alone
gives a stale count when an initialisation and a decrement of one handle issue
two cycles apart (refcount run, decrements H, G, H in one bank). A room rule
that does not count the operation being issued overflows the free queue
(refcount run, with free credits withheld and a fan-out-0 parent).

The models leave out cycle timing between units, which the RTL assertions
cover. The message model applies the order-queue write at E1, lowers occupancy
at the release transfer, applies each bank operation at once, has one release
lane and one bank, so neither the lane crossbar, the merge of same-handle
decrements nor the independence of the banks' initialisation queues is in it,
and empties the free-return FIFO at once on a clk_core reset, which is why the
last rule above comes from the RTL and not from the model. The bank model
leaves out the path from E1 and its credits, the decrements below the count
that ERR_COUNT records, and words of more than one count, so the rescan of a
word that still holds 8'hFF is not modelled. Their state counts and run times
are given with the models.

B0 stepping
===========

A0 tapes out at the targets above. B0 raises the hold uncertainty to 10 ps and
tightens the data transition limit to 80 ps. The B0 change is an ECO script on
each routed A0 database, with no RTL change. The clock tree and macros stay
frozen, at most 3% of instances are added or resized at each level, no existing
cell moves more than 2 um, and setup stays met. Hold buffers stay under 8% of
cell area at each level after the ECO. The B0 netlist is proved equal to A0's,
and both databases are delivered with GDS.

B1 stepping
===========

A0 and B0 let a first replica with fan-out 0 on an enabled port initialise a
zero count, so its handle is freed while the replica is still queued, and the
buffer manager can hand the buffer out again before a thread has read it. In
stepping B1 such a replica initialises a count of 1, and its handle is freed
once the replica is released. On a disabled port no replica is queued, so it
still initialises 0 and is freed at once. Every first replica with fan-out 0
is counted in ERR_CFG in the cycle that E1 takes it
(``send_op && first && fanout == 0``), whatever held it at E1 before, so it
counts once. Only bit 0 of the count value of ``mro_enqueue_steer`` and the
configuration error event of ``mro_config_regs`` change.

B1 is a metal-only ECO on the top's routed B0 database, with the partitions at
B0 and the limits of B0. The frozen RTL stays as it is. The B1 change of RTL,
reference model and testbench is a patch that make applies to a copy of the
sources, from which B1 is resynthesised, proved and simulated. The B1
testbench holds a first replica with fan-out 0 at or before E1 for a full
port, a missing initialisation credit and dispatch back-pressure, on an
enabled and a disabled port, and expects one count in ERR_CFG and the
handle's free after the replica's release (enabled) or at once (disabled).

B2 stepping
===========

Each bank counts its deferred frees in ``deferred``, which is 9 bits wide,
while a bank covers 1,024 handles. In A0, B0 and B1, and in the 1G top built
from the B1 sources, the count wraps when more than 511 frees of one bank are
deferred at once. The scan then stops with 8'hFF counts left in the bank, and
those handles do not return to the buffer manager until a clk_core reset
(design review, R38). This is an erratum of those steppings, fixed in stepping
B2 and in the base of C0 and the 1G top.

In B2, while a bank's deferred count is 508 or more (``deferred[8:2]`` all
ones), the bank issues an initialisation or a decrement only when the free
queue has room for it and for every operation in R1 to R4. This is the room
rule of the scans (``free_demand <= FREE_Q_DEPTH``). The four operations that
can be in R0 to R3 when the count reaches 508 take it to 511 at most, and no
operation issued under the rule can defer, so the count never wraps.
Initialisations are held as well as decrements, because an initialisation to
zero (a fan-out-1 first replica to a disabled port, for example) frees its
handle at R3 and can defer too. The hold rests on room and not on the count
alone, so it lifts as soon as credits return. The scan needs the same room, so
one term gates all three issues:

* ``deferred_hold = &deferred[8:2] && !free_demand_room``
* ``issue_open = !sweep && !deferred_hold``

Once both queues are empty the scan returns every deferred handle exactly once.
``op_taken`` stays equal to the initialisation issue and ``dec_room`` is
unchanged, so E1's credits and the release lanes' room follow the hold through
the queues.

While a bank is held, its initialisation queue (8 entries) fills, and E1 holds
the next replica that needs a credit of that bank, with the enqueue behind it.
Its decrement queue (16 entries) fills, ``dec_room`` falls, and the release
lanes stall. Releases that decrement other banks lose at most a cycle through
the FIFO. With handles spread over the banks and credits returned as the
workload returns them, the hold is never reached. It is reached when credits
are withheld for about 2,000 cycles, or by a stream whose handles all fall in
one lane's banks (design review, R37). The releases, and behind them the
enqueue, then follow the lane's free rate (see Throughput).

B2 is a metal-only ECO on the routed B1 database of the 900 MHz top, made with
its spare gates, with the partitions at B0 and the bars of B0: hold uncertainty
10 ps, 80 ps transition and setup at 1.111 ns. A second patch, applied to the B1
copy of the sources, makes the B2 copy, from which B2 is resynthesised, proved
and simulated. The B1 netlist holds no net that carries the shared issue term
alone and no net of the room, so each bank's two or three issue gates are
corrected at their outputs, with the hold formed from the count's flops and the
fill's adder nets. The patch takes 34 spare gates, 7 strong buffers and 8
repeater cells.

The B2 testbench adds two runs. The deferred_hold run withholds credits until
about 560 frees of one bank are owed, returns them one per 20 clk_bm cycles
while traffic goes on, and then at the full rate. It sends first replicas to a
disabled port while the hold is on, drains the unit and checks that every
handle returns exactly once. The one_lane run puts every handle in banks 0 and
1 for at least 7,000 cycles at 900 MHz and 4,500 at 1 GHz. Both run in the
benches of B2 and the 1G top. Every bench run checks the assertion
``deferred_count_wrap`` in the bank, which fails when the count would wrap.
B1's function must fail the deferred_hold run, and the planted fault of
``kratie_mro_b2``, the patch applied without its RTL, is that case.

B2 is open. After four attempts the metal-only change still misses the bars
of B0: setup by 4.1 ps at one decrement-queue register, and transition, up to
118 ps at SS, on the taps of the count flops, which lie 11 to 23 um from the
nearest spare island. The C0 stepping and the 1G top take the same change in
their base, resynthesised from the B2 copy with the reset-crossing mend.

C0 stepping
===========

C0 gives the top new base layers at 900 MHz. It is built from RTL, from the B2
sources with the mend of the free return's reset crossings (design review R44,
see Free-handle return and Resets), on the B0 partitions, in A0's outline, pins,
grid, bumps and partition and register-file places. It is held to the bars of
B0 from its first layout: hold uncertainty 10 ps, 80 ps transition on data and
clock paths, and setup at 1.111 ns. Its function is B2's: the fan-out 0 rule of
B1 and the deferred-count hold of B2, with the reset-crossing copies and the
five-flop synchronizer of the FIFOs' clk_bm side in its logic. The partitions,
whose function no stepping changes, stay at B0.

C0 is the current stepping of the 900 MHz top. A0, B0, B1 and B2 keep the
reset-crossing fault as an erratum, and A0, B0 and B1 the wrapping deferred
count; A0 and B0 stay the released databases of those steppings. B1 and B2 were
metal-only ECOs, which C0 needs neither of, since it takes their function in its
base. C0 uses no spare cell and keeps its own islands for later metal-only
changes.

Speed grade 1G
==============

The faster speed grade of the chip runs clk_core at 1 GHz. Its version of the
block (``mro_part_1g`` and ``kratie_mro_1g``) stands in the slot of the 900 MHz
version: the same outlines, pins (names, layers and places), register-file
and partition places and orientations, reserved M6 bands, power grid and
bumps, so chip integration can place either one. The grade is one stepping
with no ECO, held to the bars of B0 from its first layout.

=====================  ====================================================
Item                   1G grade
=====================  ====================================================
clk_core               1.000 ns at SS, 30 ps setup uncertainty
Hold                   10 ps uncertainty at SS and FF
Transition             80 ps on data and clock paths
clk_bm, shift          750 MHz and 100 MHz, as at 900 MHz
Top port budgets       as at 900 MHz (Top ports): 440, 610, 610 and 500 ps,
                       and 530 ps of the clk_bm period
Partition ports        400 ps for the top, 600 ps for the partition
Workload power         9.4 mW a partition, 60 mW for the block, without the
                       4 mW a register file
Static IR drop         1.0% partition, 2.0% top, as at 900 MHz
SLVT share of cells    32% at most, as at 900 MHz
Function               B2's at the top (the fan-out 0 rule and the
                       deferred-count hold), A0's in the partition, which
                       B1 and B2 do not change
=====================  ====================================================

The top port budgets are time spent outside the block, in the chip's wires and
the neighbours' clock-to-output and setup, which the same slot does not
change, so the inside of each port path loses the whole 111 ps. The partition
boundary keeps the top's 400 ps, which its worst path (a flop's
clock-to-output, about 250 um of buffered M6 and the far flop's setup, some
350 ps at SS) needs at either clock, and the partition's share falls from
711 ps to 600 ps. Its worst use is still ``rst_n``, whose buffer tree reaches
every flop of the partition. The free-return lanes give 0.75 handles per
clk_core cycle at 1 GHz (see Throughput).

The partition is built from the same RTL as at 900 MHz and the top from the B2
sources, so the grade carries the fan-out 0 rule of B1 and the deferred-count
hold of B2 in its own logic and leaves its spare cells unused. The 1G top of
release 1.3, built from the B1 sources, carries the erratum of B2 stepping.
Speed comes from the layout: synthesis at the 1.000 ns constraint, SLVT cells
open to the timing repairs only, which place them on the paths that miss, and
sizing and buffering of long wires. No RTL change was needed for the grade.

RTL freeze
==========

The RTL is frozen from the first routed and signed-off pass of both levels. A later
change to it needs a reason from a sign-off report, a review finding or a failing
test, and reruns the bench, coverage and mutants before any layout is rebuilt. The B0
stepping changes no RTL.
