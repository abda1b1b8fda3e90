==========================
Kratie-MRO interface
==========================

The unit ``kratie_mro`` has five interfaces. Replicas and configuration
packets arrive on the enqueue interface and leave to the packet threads on the
dispatch interface. The threads return tags on four completion lanes, the
unit releases the replicas in order on four release lanes, and it returns the
handles of finished parents to the buffer manager on two free-handle lanes.
Everything but the free-handle return is in the clk_core domain. The
free-handle return is in the clk_bm domain.

This document gives what is seen at the ports and registers of the unit and of
its partition ``mro_part``. Sizes, budgets and the pipeline behind the ports
are derived in the specification. Steppings A0 and B0 behave alike at the
ports. Steppings B1, B2 and C0 differ for a first replica with fan-out 0, as
given under ERR_CFG, Enqueue to a disabled port and Fan-out 0. C0 also has the
free-return reset rules given under Reset without a stepping.

Parameters
==========

The figures below come from ``mro_pkg`` and are used by name in this document.

==================  =======  =========================================
Name                Value    Meaning
==================  =======  =========================================
OQ_DEPTH            64       entries per port queue, legal 64 to 128
REL_FIFO_DEPTH      8        release credits per partition
INIT_Q_DEPTH        8        initialisation credits per bank
DEC_Q_DEPTH         16       decrement queue entries per bank
FREE_Q_DEPTH        8        free queue entries per bank
FRH_FIFO_DEPTH      8        free-return FIFO entries per lane
SYNC_STAGES         3        flops per synchronizer
==================  =======  =========================================

Top ports
=========

Lane ``i`` of a lane bus sits at bits [w*i+w-1 : w*i], where ``w`` is the lane
width.

==============  ====  =====  =========  ==========================================
Port            Dir   Width  Clock      Use
==============  ====  =====  =========  ==========================================
clk_core        in    1                 core clock, 900 MHz
clk_bm          in    1                 free-return clock, 750 MHz, asynchronous
rst_core_n      in    1                 reset of the clk_core domain, active low
rst_bm_n        in    1                 reset of the clk_bm domain, active low
enq_valid       in    1      clk_core   enqueue word valid
enq_ready       out   1      clk_core   unit takes an enqueue word
enq_data        in    112    clk_core   enqueue word
dsp_valid       out   1      clk_core   dispatch word valid
dsp_ready       in    1      clk_core   threads take the dispatch word
dsp_data        out   124    clk_core   dispatch word
cmp_valid       in    4      clk_core   completion valid, one bit per lane
cmp_data        in    56     clk_core   four 14-bit completions
rel_valid       out   4      clk_core   release valid, one bit per lane
rel_ready       in    4      clk_core   egress scheduler takes the release
rel_data        out   288    clk_core   four 72-bit releases
frh_valid       out   2      clk_bm     free handle valid, one bit per lane
frh_handle      out   24     clk_bm     two 12-bit handles
frh_credit      in    2      clk_bm     one credit returned per pulse
scan_en         in    1                 scan shift enable, test enable of
                                        every clock gate
scan_in         in    21                one bit per scan chain
scan_out        out   21                one bit per scan chain
==============  ====  =====  =========  ==========================================

``scan_en`` is held at 0 in functional operation. At 1 the flops shift their
chains and every clock gate of the unit passes its clock, the gates of the
order-queue and reference-count SRAMs included.

Release lane ``i`` carries partition ``i``, that is global ports ``8i`` to
``8i+7``. Free-handle lane 0 carries the handles of banks 0 and 1, and lane 1
those of banks 2 and 3. Scan chains ``4p`` to ``4p+3`` belong to partition
``p``, chains 16 to 19 to the top's clk_core flops and chain 20 to the top's
clk_bm flops. In the RTL the top's own chains are tied (``scan_out[20:16]`` is
0), and the partition chains pass through to each partition.

Partition ports
===============

The partition has no parameters set by its instance. Every input is registered
at the partition boundary, and ``pr_valid``, ``pr_data`` and ``ps_error`` are
register outputs.

The partition's slot ports keep 7 bits at every depth. Inside, a slot is
SLOT_W = $clog2(OQ_DEPTH) bits wide (6 at a depth of 64), so the partition
ignores the bits of ``qw_slot`` above SLOT_W, which the top drives with 0. The
slot of a completion lane is compared in all 7 bits.

==============  ====  =====  ===================================================
Port            Dir   Width  Use
==============  ====  =====  ===================================================
clk_core        in    1      clock
rst_n           in    1      synchronous reset, active low, from the top
qw_valid        in    1      order-queue write valid
qw_port         in    3      local port
qw_slot         in    7      slot, of which the low SLOT_W bits are used
qw_data         in    64     queue entry
pc_valid        in    4      completion valid, one bit per lane
pc_data         in    44     four 11-bit completions
pr_valid        out   1      release valid
pr_data         out   69     release
pr_credit       in    1      one release credit returned per pulse
ps_error        out   4      bit ``i`` pulses when completion lane ``i`` is rejected
scan_en         in    1      scan shift enable, test enable of every clock gate
scan_in         in    4      scan chain inputs
scan_out        out   4      scan chain outputs, tied to 0 in the RTL
==============  ====  =====  ===================================================

Data formats
============

Enqueue word
------------

===========  ============================  =====================================
Bits         Replica (kind 0)              Configuration (kind 1 write, 2 read)
===========  ============================  =====================================
[111:110]    kind                          kind
[109:105]    global port                   ignored
[104]        first-replica flag            ignored
[103:96]     fan-out, read when first = 1  register address
[95:64]      thread metadata               write data (ignored for a read)
[63:0]       queue entry                   ignored
===========  ============================  =====================================

The parent handle is ``enq_data[11:0]``, the low 12 bits of the queue entry.
The queue entry is stored and returned unchanged on release. The thread
metadata is dispatched but not stored. Kind 3 is reserved.

Dispatch word
-------------

===========  ========================================  ===========================
Bits         Replica (kind 0)                          Status response (kind 1)
===========  ========================================  ===========================
[123:122]    kind                                      kind
[121:117]    tag, global port                          0
[116:110]    tag, slot                                 0
[109:0]      ``enq_data[109:0]`` of the replica        0 except the fields below
[103:96]     (part of the above)                       register address
[95:64]      (part of the above)                       read value
===========  ========================================  ===========================

Completion (one lane of ``cmp_data``)
-------------------------------------

=======  =================================================================
Bits     Field
=======  =================================================================
[13:12]  status: 0 forward, 1 drop, 2 and 3 reserved
[11:7]   global port, from the tag
[6:0]    slot, from the tag
=======  =================================================================

Release (one lane of ``rel_data``)
----------------------------------

=======  =================================================================
Bits     Field
=======  =================================================================
[71:70]  status: 0 forward, 1 drop
[69:65]  global port
[64]     queue-empty-after: 1 when the port's queue held no further entry
[63:0]   queue entry as enqueued
=======  =================================================================

Queue-empty-after is taken in the partition in the cycle of the grant. It is 1
when the partition held no further entry for the port after this one, counting
the write in the partition input register in the grant cycle, so every replica
of the port that passed E1 at least two cycles before the grant.

Free handle
-----------

Each lane of ``frh_handle`` carries one 12-bit handle. A handle maps to bank
handle[1:0], SRAM word handle[11:5] and count handle[4:2].

Partition formats
-----------------

=================  =======  ====================================================
Word               Bits     Field
=================  =======  ====================================================
pc_data lane       [10]     drop: 1 for status 1, 2 or 3, 0 for forward
pc_data lane       [9:7]    local port
pc_data lane       [6:0]    slot
pr_data            [68]     drop
pr_data            [67:65]  local port
pr_data            [64]     queue-empty-after
pr_data            [63:0]   queue entry
=================  =======  ====================================================

The top routes completion lane ``j`` to lane ``j`` of partition
``port[4:3]``, with local port ``port[2:0]``. On the way out it forms the
global port of partition ``p`` as ``{p, local port}``, and the release status
as 1 (drop) when the drop flag is set and 0 (forward) when it is clear.

Configuration registers
=======================

Registers are written and read through the enqueue interface with 8-bit
addresses and 32-bit data. A read answers with a status response on the
dispatch interface, in enqueue order. A write produces no dispatch word.

=========  ===========  ======  ==========  ====================================
Address    Name         Access  Reset       Meaning
=========  ===========  ======  ==========  ====================================
0x00       PORT_ENABLE  rw      0xFFFFFFFF  bit ``p`` enables global port ``p``
0x01       ERR_CMP      rw      0           completions rejected by a partition
0x02       ERR_STATUS   rw      0           completions with a reserved status
0x03       ERR_CFG      rw      0           configuration and kind errors
0x04       ERR_COUNT    rw      0           decrements below zero
0x05       DEPTH        ro      OQ_DEPTH    queue depth
0x20-0x3F  THRESH[p]    rw      OQ_DEPTH    queue-full threshold of port ``p``,
                                            bits [7:0]
0x40-0x5F  OCC[p]       ro      0           occupancy of port ``p`` at E1,
                                            bits [7:0]; a release
                                            transferred at the end of
                                            cycle r counts from cycle r+4
=========  ===========  ======  ==========  ====================================

Unused bits read as 0. The four error counters are 32 bits wide and saturate
at 0xFFFFFFFF. Any write to an error counter clears it, whatever the data.

ERR_CMP counts completions that a partition rejects: a slot at or above
OQ_DEPTH, a slot outside the port's window, a slot whose done flop is already
set, and the higher lane of two lanes that complete one slot in one cycle.
ERR_STATUS counts completions with status 2 or 3. ERR_CFG counts threshold
writes outside 1 to OQ_DEPTH, reads and writes of unknown addresses, writes to
read-only registers, and enqueue words of kind 3. In steppings B1, B2 and C0 it
also counts every first replica with fan-out 0, on an enabled or a disabled
port, once in the cycle that E1 takes it. ERR_COUNT counts decrements
by ``k`` of a count below ``k``. One completion can be counted in both ERR_STATUS
and ERR_CMP.

A threshold write is judged on all 32 bits of its data. A value of 0 is stored
as 1, and a value above OQ_DEPTH as OQ_DEPTH, and either is counted. A read of
an unknown address returns 0. A write to a read-only register is ignored.

Interface timing
================

Valid and ready
---------------

On the enqueue, dispatch and release interfaces a transfer takes place at a
rising clk_core edge at which valid and ready are both high. The unit's valid
and ready outputs come from flops, each gated only by a reset synchronizer, and
do not depend on its other inputs in the same cycle. Once the unit raises ``dsp_valid`` or a bit of ``rel_valid``, valid and
data hold until the transfer. The unit does not require the same of its
sources. ``enq_data`` is sampled only at a transfer, and the threads and the
egress scheduler may raise and lower ready as they like. The release lanes are
independent, and a low ``rel_ready[i]`` stalls only lane ``i``.

Enqueue and dispatch
--------------------

The unit takes one enqueue word per cycle. A replica accepted at the end of
cycle ``t`` is decoded at E1 in cycle ``t+1`` and its dispatch word is valid
from cycle ``t+2``, unless E1 holds. E1 holds a replica while its port's
occupancy is at or above the port's threshold, while the dispatch register
cannot take a word, or while the replica needs an initialisation credit for its
handle's bank and none is free. E1 also holds a replica for an enabled port in
the cycle after any configuration write. E1 never holds a configuration write
or a word of kind 3, and holds a read only while the dispatch register cannot
take a word. While E1 holds, the enqueue interface
takes at most one more word (into its skid register) and then lowers
``enq_ready``.

A replica for a disabled port is dropped at E1 without a dispatch, and sends
one count operation to its handle's bank. A first replica sends an
initialisation to fan-out minus one (zero for a fan-out of zero), any other
replica a decrement of one. A dropped replica waits at E1 only for an
initialisation credit of its handle's bank. A configuration write takes effect
at E1, so the replica behind it sees the new value. A configuration read places
its status response on dispatch at E2, in order with the replicas around it.

Fan-out must be 1 to 32 and is read only on a first replica. Every parent must
send its first replica before its others, and all of a parent's replicas must
carry the same handle.

Completion
----------

Completions are never backpressured. Each lane carries at most one completion
per cycle and the four lanes are independent. A completion presented on
``cmp_*`` in cycle 0 for the head of its port, with no other release in its
partition competing, gives ``rel_valid`` for that lane in cycle 5. The tag of a
replica may be returned in the cycle in which the replica is dispatched, or
later. A tag must be returned once.

Release
-------

Each lane presents one release at a time. With ``rel_ready`` high a lane can
release in every cycle, and a port can release in back-to-back cycles. Releases
of one port leave in enqueue order. The order between ports, and between lanes,
is free.

Free-handle return
------------------

A lane sends a handle only while it holds a credit. ``frh_valid[i]`` is high
for one clk_bm cycle per handle, with the handle on its lane of
``frh_handle``, and the lane can send in consecutive cycles. Each clk_bm cycle
in which ``frh_credit[i]`` is high returns one credit to lane ``i``. The
credit counters hold zero after ``rst_bm_n``, and the buffer manager grants
its buffer depth per lane once the first counted edge (see Reset) has passed.
A credit returned and a handle sent in the same cycle both count. The credit
counter is 8 bits wide and does not saturate, so the buffer manager must not
have more than 255 credits outstanding on a lane. Each handle is returned once
per parent.

Partition interfaces
--------------------

The top writes at most one queue entry per cycle on ``qw_*``. It writes the
slots of one port in order and never writes a slot that the partition still
holds. ``pc_*`` carries up to four completions per cycle with no
backpressure. The partition sends one release per cycle at most on
``pr_valid`` and ``pr_data``, only while it holds a credit. It holds
REL_FIFO_DEPTH credits after ``rst_n`` and regains one per ``pr_credit``
pulse. ``ps_error[i]`` pulses for one cycle for each rejected completion on
lane ``i``, two cycles after the cycle in which its ``pc_valid[i]`` was
high. The budgets of these ports are in the specification under Timing
budgets.

Reset
=====

Rules in reset
--------------

Both reset pins are active low and act at once. Each must be held low for at
least 0.2 ns, alone or together with the other, and both clocks must run for
five edges after it rises (three in steppings A0 to B2). The specification
derives these figures.

When a pin falls, the reset synchronizers of both domains clear at once. In the
same instant the domain's valid and ready outputs go low, and they stay low
until the domain leaves reset. No port therefore accepts a transfer while the
logic behind it is in reset, including at the first edge after the pin falls.
In the clk_core domain ``enq_ready``, ``dsp_valid`` and ``rel_valid`` are low,
completions are ignored, and ``dsp_ready`` and ``rel_ready`` are not looked
at. In the clk_bm domain ``frh_valid`` is low and ``frh_credit`` pulses are not
counted.

Edges after reset
-----------------

Number the rising edges of a domain's clock from the first at which its
synchronizer samples the reset pin high (edge 1). A pin that rises close to an
edge may be taken one edge later. The synchronizer's output rises on edge 3,
so the domain's logic is still held in reset at edges 1 to 3, and edge 4 is
the first edge at which it runs.

In the clk_core domain, completions sampled at edge 4 or later are processed.
``enq_ready`` rises after edge 4, so the first enqueue transfer is at edge 5.
``dsp_valid`` and ``rel_valid`` stay low until traffic produces them. Each
reference-count bank then clears its SRAM for 128 cycles, from edge 4, before
it applies a count. Meanwhile E1 can send eight operations to each bank and
holds the ninth, so enqueues of first replicas may wait up to about 128 cycles
after a clk_core reset.

In the clk_bm domain, ``frh_credit`` passes through a flop without reset, and
the credit counters run from edge 4. A pulse sampled at edge 3, the edge on
which the synchronizer's output rises, is therefore the first that counts.
Pulses sampled at edge 2 or before are lost. A buffer manager whose credit
output is a clk_bm flop may launch its first credit at edge 2. It must not
send a credit earlier, because the lane would stay short of that credit until
the next reset. The lanes send no handle before clk_bm edge 6 after either pin
rises, counted from the first clk_bm edge at which that pin's clk_bm
synchronizer samples it high (edge 4 in steppings A0 to B2).

Reset of clk_core alone
-----------------------

All order queues, scoreboards, reference counts, free queues and deferred
frees are lost, and the free-return FIFOs are emptied on both sides. The
handles of every parent that was in the unit are never returned, and the
buffer manager must reclaim them. The free-handle credits are kept, since the
buffer manager does not see this reset.

The clk_bm side of the free return stops sending on the second or third
rising clk_bm edge after ``rst_core_n`` falls, clears on the next, and stays
in reset until the fifth rising clk_bm edge after ``rst_core_n`` rises. Until
it stops, each lane may still transfer a handle at each of the first four
rising clk_bm edges after the fall, the first being one already on
``frh_valid``; these can come after ``rst_core_n`` has risen if the reset is
short. Each is a whole handle that the unit freed before the reset. The buffer
manager counts every handle it receives as returned, and reclaims only the
handles still outstanding after the fourth rising clk_bm edge after
``rst_core_n`` rises, by which all of them have arrived. A handle reclaimed
earlier could be returned twice.

In steppings A0 to B2, and in the 1G top of releases 1.3 and 1.4, the clk_bm
side stops sending at once when ``rst_core_n`` falls and leaves reset on the
third rising clk_bm edge after it rises, only the handle already on
``frh_valid`` is still transferred, and the reclaim point is the third rising
clk_bm edge after ``rst_core_n`` rises. There a pin that falls alone close to
an edge of the other clock can corrupt the free queues or a lane's credits
(erratum, design review R44).

The threads must discard every tag that was dispatched before the reset. A new
replica can reuse the same tag, and a stale completion would release it early.

The enqueue source must discard the remaining replicas of every parent begun
before the reset, and resume with a first replica. A later replica of such a
parent would decrement a count that the reset cleared, or one that a new parent
with the reused handle owns, and free a buffer early.

Reset of clk_bm alone
---------------------

The free-return FIFOs are emptied and the handles in them are lost, up to
FRH_FIFO_DEPTH per lane, counting a handle that is on ``frh_valid`` when
``rst_bm_n`` falls and those that the banks pass to the FIFO until they stop,
on the second or third rising clk_core edge after the fall. The buffer manager
must reclaim them. The credit counters clear. The clk_core side holds further
frees in its free queues and deferred counts until the FIFOs leave reset, on
the fifth rising clk_core edge after ``rst_bm_n`` rises, so no free still in
the clk_core domain is lost. Releases and enqueues go on.

Reset of both
-------------

All state is cleared. The buffer manager reclaims every handle given to the
unit, and grants its credits again after the first counted edge.

Meeting requests
================

The outcome is given for every place where two requests can meet on one
address or resource. Where none is given below, the order is free.

Two lanes complete one slot in one cycle.
   The slot is set once, with the status of the lower lane. The higher lane is
   rejected and counted once in ERR_CMP.

A completion for the head arrives in the cycle the head is checked.
   The bypass makes the head eligible in that cycle, and it can be released
   at once with the completion's status. A completion for head+1 in the same
   cycle is taken by ``next_done`` through its bypass, so the port can release
   again in the next cycle.

A second completion for one slot.
   A completion for a slot whose done flop is already set is rejected. One
   for a slot already released is rejected too, because the slot has left the
   window. Either is counted in ERR_CMP and changes nothing.

A completion outside the window.
   A slot at or above OQ_DEPTH, or with (slot - head) mod OQ_DEPTH not less
   than the entries the partition holds for the port, is rejected and counted
   in ERR_CMP.

Write and read of one SRAM word in one cycle.
   The read returns the old word. The logic never depends on it. An order
   queue reads only slots written in an earlier cycle, and a write to the slot
   at ``rd_ptr`` goes straight into the head buffer while the read is skipped.
   A reference-count bank forwards counts from R4, R5 and R6, and writes only
   the count it changed.

Initialisation and decrements of one handle.
   The initialisation is always applied first. With E1 in cycle ``e`` it is
   in its bank's queue at the end of ``e+2``, the earliest release decrement
   of the handle enters the decrement queue at the end of ``e+7``, and the
   bank gives initialisations strict priority. An assertion checks that no decrement issues while an
   initialisation for its handle is queued. A dropped replica's decrement
   travels in the same queue as the initialisation, behind it.

Decrements of one handle in one cycle.
   Up to four release lanes may decrement one handle in one cycle. They are
   merged into one entry that decrements by 1 to 4.

Decrements of different handles of one bank in one cycle.
   All are queued, and the bank applies one per cycle. The order among them is
   free.

Decrement below zero.
   A decrement by ``k`` of a count ``c < k`` writes 0 and is counted in
   ERR_COUNT. The handle is freed if ``c`` was not zero, and not freed if it
   was. A decrement of a count whose free was deferred (8'hFF) is counted in
   ERR_COUNT and leaves the count unchanged.

Enqueue to a full port.
   A replica whose port's occupancy is at or above its threshold holds E1
   until releases bring the occupancy down. Everything behind it waits
   (head-of-line), configuration packets included.

Enqueue to a disabled port.
   The replica is dropped with one count operation, as described under
   Enqueue and dispatch. No error is counted, except that in steppings B1, B2
   and C0 a first replica with fan-out 0 is counted in ERR_CFG (see Fan-out 0).
   Entries already queued for the port are completed and released as usual.

Configuration writes in mid-traffic.
   A write takes effect for the next enqueue. A threshold lowered below the
   present occupancy holds further replicas for the port until the occupancy
   falls below it. Disabling a port affects only later replicas.

A configuration write and the replica behind it.
   The replica sees the written value. A replica for an enabled port waits
   one cycle at E1 behind any write, as given under Enqueue and dispatch.

A clearing write and an error event in one cycle.
   An event that reaches an error counter in the cycle of a write to that
   counter is dropped, and the counter reads 0 afterwards. The delay from an
   event to its counter is free, so an event shortly before a clearing write
   may be dropped or counted after it.

Frees on both lanes.
   The lanes are independent. Each has its own credits and may send in the
   same cycle as the other.

A handle on ``frh_valid`` when ``rst_core_n`` falls.
   The transfer completes at the next rising clk_bm edge and the handle counts
   as returned, and so do up to three more per lane at the next three edges
   (see Reset of clk_core alone). When ``rst_bm_n`` falls instead,
   ``frh_valid`` drops at once and the handle is lost with the FIFO.

Fan-out 0.
   Fan-out must be 1 to 32. In steppings A0 and B0 a first replica with
   fan-out 0 initialises a zero count, on an enabled or a disabled port, and
   the handle is freed at once. On an enabled port the decrement of its own
   replica then finds a zero count and is counted in ERR_COUNT, and the buffer
   can be freed while its replica is still queued.

   In steppings B1, B2 and C0 a first replica with fan-out 0 on an enabled
   port initialises a count of 1, so the handle is freed after that replica is
   released, and no error is counted in ERR_COUNT. On a disabled port it
   initialises 0 and the handle is freed at once, as in A0 and B0. On either
   port it is counted once in ERR_CFG, in the cycle that E1 takes it, however
   long E1 held it for a full port, an initialisation credit or dispatch
   back-pressure.

Reserved codes.
   An enqueue word of kind 3 is dropped without a dispatch and counted in
   ERR_CFG. A completion with status 2 or 3 is counted in ERR_STATUS and
   handled as a drop, and the release carries status 1. The count value 8'hFF
   is reserved inside the banks for a deferred free, and a fan-out above 32 is
   outside these rules.
