===================
Design review
===================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below was shown with a failing case.
The plan was changed as the fix column says, and the specification states the
result. A second review of the changed plan found cases S1 to S5, and the
protocol models found case M1 while the bank's free rules were settled. Cases
R13 to R17 were found after the first full pass through sign-off, R13 from a
surviving mutant in the partition, and R14 to R17 from a reading of every
partition input and stored field, and of the top's stored fields, for the same
fault. The change for R13 and R14 was then reviewed apart from its writing:
against the plan, and by a lockstep simulation of the top before and after it
on the same random stimulus (completion codes 0 to 3, duplicate and rejected
completions, random back-pressure and resets mid-run), 8 seeds of 100,000
cycles with no mismatch at any output. That probe is not kept in the
repository. Release 1.1 removed the fields of R15 and R17 and kept R16 with
its reason. That change was judged by the locked testbench, coverage and
mutants at both levels, and no lockstep comparison was run for it.

R18 to R22 are the findings of a review of the release 1.1 plan, which gates the
register files' clocks, made before the change. The change itself was then given
to one further reviewer who had not seen it, hunting faults of the gated
register files across operation, scan, modes, timing, budgets and the flow, by
reading the RTL and flow scripts and by timing sessions on a routed partition
and top. R23 to R27 are its findings. It found sound: the enables of both levels
on registered state (gate enable setup slack at SS at least 397 ps in the
partition and 601 ps at the top), no consumer of read data without an enabled
read in the cycle before, no enable lost when it rises in the same cycle, the
slew at the gated pins (at most 41.3 ps at SS), the register files' setup, the
gated nets left as synthesis wrote them, and scan_en on every gate.

R28 to R32 are the findings of a review of the release 1.2 plan, which adds spare
cells to both levels and makes one functional change at the top as a metal-only
ECO (stepping B1). The B1 change of RTL was then given to one further reviewer
before it was mapped onto spares, working the held and disabled-port cases cycle
by cycle and timing the patch's endpoints on a B0 top without spares. R33 and R34
are its findings. It found sound: one count in ERR_CFG for each first replica with
fan-out 0, in the cycle that E1 takes it, however long the word is held; no
change for later replicas with fan-out 0; the disabled-port path as before; a
count of 1 freed exactly once when the replica leaves; a clearing write and the
event in one cycle; reset. It read 200.6 ps of setup slack through the counter's
event and 408.7 ps at ``op_value[0]`` on that B0 layout.

R35 to R37 are the findings of a review of the release 1.3 plan, which closes a
second version of the block with clk_core at 1.000 ns (the speed grade 1G) in
the outlines, pins and macro positions of release 1.2. It found sound: the
power goals scaled with the clock (9.4 and 60 mW), with a register file left
ungated still failing the partition's goal at about 11.9 mW, the IR drop well
inside each share, the register files' minimum period of 157 ps, the crossing
bound of 1.000 ns, the reset of 16 clk_bm cycles, two lanes with their frees
spread serving the peak free rate of one per cycle, the hold and transition
bars of B0, and the unchanged outline, area goals and Vt limit.

R38 was found in the project while the rate text of R37 was written.

R39 to R43 are the findings of a review of the release 1.4 plan, which fixes
R38 in stepping B2, a metal-only change of the 900 MHz top's B1 layout, and in
the base of the 1G top. The review read the design's RTL as well as the plan.
It found sound: a threshold of 508 on the count's upper seven bits, which
covers the four operations in R0 to R3, initialisations still applied before
any decrement of their handle, forwarding from R4 to R6 that sees a deferred
value just written with no double return, one bank without room costing the
releases of other banks one cycle through the FIFO (6 cycles against the limit
of 7) with no loss of rate, the count cleared by a clk_core reset, a hold that
starts at registers, so that ``rel_ready`` and not the bank stays the worst
input at 1 GHz, and the 14 spare islands of the east strip near the banks.

R44 was found in the project, in the reset crossings of the free return.

Runs are the testbench's, selected with ``+test=NAME``. The fill run is also
made in a second bench build at another depth. Sign-off checks are named as
the sign-off command names them. The table names what covers each case, not a
result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Without a wrap bit, a port filled to exactly OQ_DEPTH entries has head
       equal to tail, every completion is judged out of range, and E1 holds
       for ever.
     - high
     - Head, tail and read pointers carry a wrap bit. The window test is
       (slot - head) mod OQ_DEPTH below the port's count.
     - fill, and fill in the second bench build at another depth
   * - R2
     - One queue shared by all banks let a bank-2 initialisation wait behind a
       stalled bank-0 one while its handle's decrement reached bank 2 first,
       and a dropped first replica pushed two operations in one cycle.
     - high
     - Initialisation queues per bank with credits held at E1, strict priority
       in the bank, one initialisation to fan-out minus one for a dropped
       first replica.
     - assertion in every run, refcount (credits withheld), config (dropped
       first replicas)
   * - R3
     - With a done flop alone, a drop completion that arrives before an older
       forward completion loses its status and is released as forward.
     - high
     - Two status flops per slot, set with done, and the release carries the
       head's status. R13 later reduced the storage to one drop flop per slot.
     - fill, random
   * - R4
     - Per-lane decrement queues served at their heads saturate near 0.655 per
       lane, about 2.6 releases per cycle.
     - high
     - Per-bank decrement queues behind a lane-to-bank crossbar taking four
       entries per cycle, with same-handle merging.
     - workload (rel_per_cycle), refcount (one bank)
   * - R5
     - A two-entry release stage with a registered room flag gives a
       four-cycle loop and half a release per cycle per lane.
     - high
     - Credit-based release path with a top FIFO as deep as the credit loop.
     - relstall
   * - R6
     - The horizontal channel had no straps, about 7% drop at 1 mW, and the
       top SRAMs' straps were unconnected.
     - high
     - M5 and M6 straps in the channel tied to the top mesh, a macro grid on
       the top SRAMs, the channel counted in the top's 2%.
     - sign-off grid and ir at the top, floorplan check in CI for unconnected
       supplies
   * - R7
     - Forwarding from the pipeline alone misses an operation issued two or
       three cycles after another to the same handle. Decrements H, G, H in one
       bank leave H one too high.
     - medium
     - History registers R5 and R6, forwarding from R4 to R6, youngest first.
     - refcount, bank model (``make model``)
   * - R8
     - An empty queue needs write, SRAM write, read and buffer load, 7 to 9
       cycles from completion to release with a zero-delay thread.
     - medium
     - Write-through into the head buffer when the written slot is at
       ``rd_ptr``.
     - latency (cmp_to_rel_cycles, limit 7)
   * - R9
     - After a clk_core reset a thread returns a pre-reset tag, and the new
       replica holding that tag is released before its own completion.
     - medium
     - Threads discard every pre-reset tag, and completions are ignored in
       reset.
     - reset_core
   * - R10
     - Credits returned in the first clk_bm cycles after ``rst_bm_n`` rises
       are lost in the synchronizer's reset, and the lane stays short.
     - medium
     - The interface specification states the first counted edge, and the
       buffer manager waits for it.
     - reset_bm
   * - R11
     - A threshold of 0 holds E1 for ever with the fixing write queued behind,
       and one above OQ_DEPTH lets a queue overwrite live entries.
     - medium
     - Thresholds clamped to 1 to OQ_DEPTH and counted in ERR_CFG, reset value
       OQ_DEPTH.
     - config
   * - R12
     - East-west buses were planned on M7, which is vertical in this kit.
     - low
     - East-west buses on the reserved M6 bands and on M4 and M6 in the
       channel, M7 north-south only.
     - sign-off routing at the top, with the M6 bands in force
   * - S1
     - A parent's buffer is freed while its last replica waits in the release
       output register with ``rel_ready`` low for 100 cycles.
     - high
     - The decrement entry is reserved when the output register loads and
       written only at the release transfer.
     - relstall, message model (``make model``)
   * - S2
     - The R0 issue rule counted room for the operations in R1 to R4 but not
       the one being issued, so a bank could overflow its free queue.
     - high
     - The issued operation is counted too. With deferred frees in place the
       rule holds back only scan operations, because a count operation that
       finds no room defers its free (S3, M1).
     - refcount, bank model (``make model``)
   * - S3
     - With fan-out 1 every release frees a handle, the free return carries
       1.67 per cycle, and the queues fill in about 48 cycles, after which
       releases drop to 1.67 per cycle.
     - medium
     - Fixed by the deferred free. A count that cannot free is written as
       8'hFF, and a scan frees such counts in idle bank cycles, so decrements
       never wait for the free return.
     - refcount
   * - S4
     - Four initialisation credits cannot sustain one enqueue per cycle to one
       bank, because the credit loop is 6 to 7 cycles.
     - medium
     - Initialisation queues and credits of 8 entries.
     - config (dropped replicas to one bank), refcount (first replicas to one
       bank)
   * - S5
     - Replicas enqueued after a clk_core reset, for a parent begun before
       it, decrement a cleared or reused count and free a buffer early.
     - high
     - The enqueue source discards the remaining replicas of every parent
       begun before the reset and resumes with a first replica.
     - reset_core
   * - M1
     - With both the R0 room rule and deferred frees, R3 always finds room in
       the free queue, so no free is ever deferred, and decrements still stall
       behind a withheld free return.
     - medium
     - The two are alternatives. Initialisations and decrements issue whatever
       the free queue holds, and only scans wait for room.
     - bank model (``make model``), refcount (free credits withheld)
   * - R13
     - The top passes the reserved completion codes on as drop, so bit 1 of
       every slot's stored status in the partition is always zero. At
       OQ_DEPTH 64 that is 512 flops per partition, with their write logic and
       select trees, and the hardened boundary keeps synthesis from removing
       them. The partition's mutant on that bit survived for this reason.
     - medium
     - One drop flop per slot. The completion lane carries a 1-bit drop flag
       and the release word a 1-bit drop flag (``pc_data`` 44 bits,
       ``pr_data`` 69 bits), and the top forms the 2-bit release status from
       it. The top's ports and formats are unchanged. This replaces the two
       status flops of R3.
     - fill, random (mixed forward, drop and reserved codes against the
       reference model), config (a reserved code counted and released as
       drop), the cell and register counts before and after in the synthesis
       record. The mutant survivor on status bit 1 is gone with the bit.
   * - R14
     - The top's release output register stored the partition index of its
       lane, 2 bits per lane that never change, and bit 1 of the status, which
       was always zero in the release FIFOs and the output register alike: 12
       output-register flops that hold constants.
     - low
     - The output register holds the partition's 69-bit release word, and
       the status and the partition index are formed after it.
     - every run (the reference model checks the status and that each
       release's port belongs to its lane)
   * - R15
     - At OQ_DEPTH 64 bit 6 of every slot field is always zero: ``qw_slot[6]``
       and the slot bits of the partition's tail, read and head pointers (41
       flops per partition), and at the top the tails and the order-queue
       write register (33 flops).
     - low
     - Release 1.1: the slot fields follow the depth (SLOT_W is
       $clog2(OQ_DEPTH), 6 bits at 64) in the top's tails and order-queue
       write register and in the partition's write register and pointers.
       The tag, the completion lanes' slot, the ``qw_slot`` pins and the SRAM
       addresses keep 7 bits and are zero-extended from them, and the
       partition ignores ``qw_slot[6]`` at 64. The window test and the
       head-check bypass still compare all 7 bits of a completion's slot.
     - fill (a slot above OQ_DEPTH rejected), fill in the second bench build
       at OQ_DEPTH 128, where the bit is live, and the cell and register
       counts before and after in the synthesis record
   * - R16
     - ``qw_slot`` repeats the partition's own tail for the written port
       (the assertion ``write_order`` checks it), so 7 pins, 7 partition flops
       and 7 top flops carry no information of their own.
     - low
     - Kept in release 1.1, narrowed to SLOT_W bits by R15. The top's tail
       gives the slot in the dispatch tag, which the threads return, and the
       partition's tail gives the window in which that slot is accepted.
       ``write_order`` compares the two on every write, and addressing the
       write from the partition's tail would remove that check for 6 flops
       per partition and 6 at the top, while the pins stay.
     - assertion ``write_order`` in every run
   * - R17
     - At the top, further stored fields hold constants at OQ_DEPTH 64: bit 7
       of each port's threshold (clamped to 1 to OQ_DEPTH, 32 flops) and of
       each port's occupancy (never above the threshold, 32 flops), and in the
       dispatch skid buffer's two words the tag's slot bit 6 and the kind's
       upper bit, which is zero at every depth because only kinds 0 and 1 are
       dispatched (4 flops).
     - low
     - Release 1.1: thresholds and occupancies are stored in
       $clog2(OQ_DEPTH + 1) bits, 7 at 64, and read as 8-bit fields. The
       dispatch register and its skid hold the word without the kind's upper
       bit and with the slot at SLOT_W bits, and both are driven as 0 after
       it, as R14 does for the release word. The sign-off configurations list
       ``dsp_data[116]`` and ``dsp_data[123]`` as constant outputs.
     - config (threshold writes outside 1 to OQ_DEPTH, threshold and
       occupancy reads), fill in the second bench build at OQ_DEPTH 128, and
       the counts in the synthesis record
   * - R18
     - Release 1.1 plan: the wrapper's gate was the kit's x1 ICG. Into a 25 fF
       register-file clock pin, with no tree buffer below it, it gives a 357 ps
       transition and 184 ps of delay at SS, against the 80 ps clock-path
       limit, and it eats the early clock that the register files' hold
       relies on. The frozen tree leaves B0 no way to repair it.
     - high
     - Each pin is driven by an ICGx8DC (or, with CLOCK_BUFFER, an x1 gate
       and a BUFx12f) placed beside the macro. The two gates of a macro share
       a clock buffer whose feed and size are chosen after the tree to bring
       the pins near their aim.
     - sign-off electrical and clocks, own check clock-slew, and the register
       files' pin record (``make register-file-timing``) at SS and FF in A0
       and B0
   * - R19
     - Release 1.1 plan: both levels' clock-tree steps disconnected every
       register-file ``rclk`` and ``wclk`` and joined them to the ungated tree
       afterwards. Behind the new gates this reconnects the macros to the
       free-running clock, the gates drive nothing, and the final netlist no
       longer matches synthesis.
     - high
     - The clock-tree steps hold back the gates' clock pins, not the macro
       pins, and reconnect nothing on the gated side. They stop with an error
       where a macro clock pin is not driven by a gate of its own.
     - sign-off equiv and rtl at both levels, the power goals, the planted
       fault ``register_file_clock_on``
   * - R20
     - Release 1.1 plan: power goals resting on four releases per cycle sat
       1.8 times above the estimates, so one register file left ungated
       (4.7 mW) still passed.
     - medium
     - Rates by conservation, estimates 6.7 mW per partition and 43 mW for
       the block, goals 8.5 and 54 mW.
     - the planted fault ``register_file_clock_on`` in the partition's
       sign-off configuration
   * - R21
     - Release 1.1 plan: 4 mW added to each register file's Liberty power
       counts the busy count banks at about 5.4 mW, above the 4 mW that the IR
       target assumes.
     - low
     - None. Every macro counts at or above the assumption.
     - sign-off ir at both levels, own check ir-split
   * - R22
     - Release 1.1 plan: the wrapper had no ``scan_en`` port, so the new gates
       could not take ``scan_en`` as their test enable.
     - low
     - The wrapper gains a ``scan_en`` port, tied to ``scan_en`` at both
       levels.
     - own checks scan-shift (every chain) and four-state
   * - R23
     - Release 1.1 change: the register files' clock missed its aim of 10 ps
       before the flops at both levels. In the partition one feed and size
       left macros from 36 ps early to 22 ps late once routed, and at the top,
       where the buffer was fed from the nearest leaf's feed with no aim, the
       count banks were clocked 15 to 20 ps after their banks' flops.
     - medium
     - Both levels choose each buffer's feed (the nearest leaf's net up to two
       levels above it) and size (BUFx2 to BUFx16f) for the arrival nearest
       10 ps before the mean clock of the registers that launch into that
       macro, in two passes, since each buffer loads the feeds of the others.
     - the register files' pin record (clock arrival beside the flops' mean,
       hold at the inputs at FF in A0 and B0), sign-off slack
   * - R24
     - Release 1.1 change: a planted fault that forces only the read gate on
       adds 2.4 mW, which fails the 8.5 mW goal by 0.02 mW, less than the
       difference between two layouts.
     - medium
     - The fault ties both enables of one macro, which adds 4.8 mW.
     - sign-off faults
   * - R25
     - Release 1.1 change: with CLOCK_BUFFER set, a buffer stands between the
       gate and the pin, and the clock-tree steps, which looked for a gate on
       the pin, stopped.
     - low
     - The clock-tree steps walk back through the gate's own buffer, and place
       the buffer beside the gate.
     - none: the release builds the strong gate only, and the buffered form
       is neither built nor simulated by the project's own four-state list
   * - R26
     - Release 1.1 change: in shift mode ``scan_en`` is held at 1, and the
       timer passes no rising edge through an ICG whose test enable is held
       at 1, so the own flat-timing check's shift sessions leave every gated
       register and the register files untimed. This holds for the design's
       other gates too.
     - low
     - None in the design. Sign-off times them (its clocks check counts the
       same clock pins in shift as in func).
     - sign-off slack and clocks in shift mode; the own check is not mended
   * - R27
     - The register file's hold check is not derated: the typical-only view's
       50 ps is timed as it stands at SS and FF, while the derate of 10% for a
       typical-only view is applied to cell delays only.
     - low
     - None in this release. The register files' pin record gives the hold
       slack at their inputs, which is judged against the extra 5 ps.
     - the register files' pin record at FF in A0 and B0
   * - R28
     - Release 1.2 plan: the B1 change went into the RTL and the testbench
       behind a define. A frozen design's RTL and scripts stay as they are
       when a change is asked for as an ECO, and the synthesis and
       equivalence scripts read no define, so the ECO's own proof would have
       read the release 1.1 function.
     - high
     - The B1 change of RTL, reference model and testbench is one patch,
       ``eco/b1.patch``, that make applies to a copy (``make b1-source``).
       The B1 design description, the resynthesis and the ECO's proofs read
       the copy. No define is used.
     - sign-off equiv, rtl and bench of ``kratie_mro_b1`` on the patched
       copy; the planted fault that applies the patch without its RTL part
       fails the bench
   * - R29
     - Release 1.2 plan: the ERR_CFG event was drawn from the registered
       enqueue word alone, so a replica held at E1 for N cycles by a full
       port, a missing credit or dispatch back-pressure counts N+1 times.
       Forcing bit 0 of the count to 1 on a disabled port gives a count
       that is never decremented, and the handle leaks.
     - high
     - The event is ``send_op && first && fanout == 0``, and bit 0 changes
       on an enabled port only.
     - B1 run ``zero_fanout``: held behind a full port, a withheld credit and
       dispatch back-pressure, on an enabled and a disabled port
   * - R30
     - Release 1.2 plan: a spare two-input gate of x1 or smaller on a 40 um
       patch net at SS has a rise transition of 87 to 132 ps, over the 80 ps
       of B0, and tapping the fan-out bits loads nets that feed the dispatch
       word.
     - high
     - Islands carry gates of x1 or stronger and a BUFx4. Every new or tapped
       patch net is budgeted for slew at SS against 80 ps, and a net past the
       budget gets a strong buffer or a repeater from an island.
     - sign-off electrical of ``kratie_mro_b1``; the ECO record of each patch
       net's length, driver and slew
   * - R31
     - Release 1.2 plan: the setup case cited the worst B0 path, not the
       slack at the patched endpoints, and a zero detect of two-input gates
       is three levels.
     - medium
     - Three- and four-input NAND and NOR in each island. The ECO reads the
       B0 slack at ``op_value[0]`` and the ERR_CFG counter before it chooses
       spares. The patch reuses the B0 netlist's own zero detect, so every
       path crosses two patch gates.
     - sign-off slack of ``kratie_mro_b1``; the ECO record's slack at both
       endpoints before and after
   * - R32
     - Release 1.2 plan: spare flops without scan fail the chain check of the
       placement stage, and a used one could not join a chain by metal alone.
     - medium
     - Spare flops are the kit's scan flop with clock, scan input and scan
       enable tied, named ``spare_*``, which the chain and floorplan checks
       count and exempt.
     - the chain and floorplan checks with their bad inputs of a chained and
       a clocked spare flop; scan shift simulation through every chain
   * - R33
     - B1 change: the plan's gate list (zero detect, one AND with ``send_op``
       and ``first``, one OR into bit 0) has no port enable. The B0 netlist
       forms ``op_value[0]``'s next state in one AO32 over ``send_op``,
       fan-out bit 0 against the enable, the zero detect and the register's
       own output, so no existing net carries the enabled branch alone. An OR
       of that list there sets bit 0 on a disabled port too: a first replica
       with fan-out 0 is dropped with a count of 1, no decrement ever comes,
       and its handle leaks.
     - medium
     - The term at ``op_value[0]`` includes the port enable. The patch is
       computed from the resynthesised netlist and not from the list: it
       reads the inverted port enable and the existing zero detect, and is
       proved equal to the resynthesised netlist.
     - the ECO's own proof (``make b1-patch``) and sign-off equiv of
       ``kratie_mro_b1``; B1 run ``zero_fanout`` on a disabled port
   * - R34
     - B1 change: the interface described only the A0 behaviour (no fan-out 0
       source of ERR_CFG, no error for an enqueue to a disabled port, and a
       count of 0 freed at once for fan-out 0), so a testbench written from
       it would check B1 against the wrong outcome.
     - low
     - The interface and the specification give both steppings' behaviour
       where they differ.
     - B1 run ``zero_fanout``, written from the changed text
   * - R35
     - Release 1.3 plan: an RTL change that the 1G grade needs went into the
       RTL of every configuration. The top's A0 would then be rebuilt from
       changed RTL, B0 rerun on it and the metal-only B1 laid on a base that
       no shipped mask set has, against the rule that a frozen design's RTL
       stays as it is for its ECOs, and the 900 MHz figures would leave the
       record (2% of the period is 22 ps). Two paths make such a change
       likely: ``rel_ready[2]`` into the release clock gate enables (+30.5 ps
       at 1.111 ns, about -80 ps at 1.000 ns), where a port register's skew
       is held within the 30 ps window, and the partition's head-check loop,
       whose slack moved between +54 and +120 ps over the 900 MHz layouts.
     - high
     - The RTL stays as it is. Any RTL change of the grade is a patch of its
       own that make applies to a copy, after the B1 patch at the top, read
       only by ``mro_part_1g`` and ``kratie_mro_1g`` and judged there by the
       locked testbench.
     - sign-off record of the five 900 MHz configurations in the release
       run; the build-order digests of the 900 MHz databases against release
       1.2's inputs; sign-off bench, equiv and rtl of both 1G configurations
       on their copy
   * - R36
     - Release 1.3 plan: the 1G top's limits scaled the port budgets with the
       period (396, 549, 549 and 450 ps). The budgets are time spent in the
       chip's wires and the neighbours' clock-to-output, which the same slot
       does not change. Enqueue data still arrives 440 ps after the edge, so an
       input path closed to a 396 ps budget (574 ps inside) needs 1,044 ps and
       fails by 44 ps in silicon. Dispatch and completion lose 61 ps, release
       50 ps.
     - high
     - The 1G limits keep the specification's port budgets: 440, 610, 610 and
       500 ps, and 530 ps of the clk_bm period. The inside of each port path
       loses the whole 111 ps, and the top's paths from ``rel_ready`` and
       ``dsp_ready`` start at about -80 ps.
     - sign-off timing of ``kratie_mro_1g``; own check flat-timing at
       1.000 ns
   * - R37
     - Release 1.3 plan: each free-return lane takes the frees of its two
       banks only and returns 0.75 handles per clk_core cycle at 1 GHz (0.83
       at 900 MHz). Fan-out-1 parents at one enqueue per cycle whose handles
       all fall into banks 0 and 1 fill lane 0's free queues and FIFO in about
       96 cycles and, under the plan's R0 room rule, its banks' decrement
       queues in about 128 more. The releases then stall and the enqueue
       falls to 0.75 per cycle with every credit granted. The plan claimed
       that this coupling occurs only when the buffer manager withholds
       credits.
     - medium
     - The claim is corrected. The specification (Throughput) and the
       integration notes give each lane's rate and the spread of handles that
       one enqueue per cycle needs: the share of freed handles in one lane's
       banks (by handle[1]) stays at or below the lane rate times the mean
       fan-out, 0.75 at 1 GHz and 0.83 at 900 MHz for fan-out 1. In the unit
       the decrements do not wait for the free queue (S3, M1), so the releases
       go on and the frees beyond the lane's rate are deferred, but the enqueue
       still falls to 0.75 per cycle once the buffer manager has no free handle
       left. A lane that takes from any bank's free queue would need an RTL
       change and is left to a later release.
     - the rate table of the specification; run ``one_lane`` on the B2 and
       1G testbenches
   * - R38
     - Count bank: the count of deferred frees (``deferred`` in
       ``mro_count_bank``) is 9 bits wide and holds at most 511, while a bank
       covers 1,024 handles. Once more than 511 frees of one bank wait at
       once, the counter wraps, the scan stops at zero with 8'hFF counts
       left, and those handles are not returned until a clk_core reset. The
       R37 stream reaches it when the buffer manager holds more than about
       1,050 handles in banks 0 and 1, and so do credits withheld for about
       2,000 cycles at the full enqueue rate. Found in the project by reading
       the RTL while writing the rate text of R37, not by simulation.
     - medium
     - Fixed in stepping B2 by a hold: while the count is 508 or more, an
       initialisation or a decrement issues only under the scans' room rule
       (R39 to R41). B2 is a metal-only change of the top's B1 layout and is
       open on B0's bars. C0 and the 1G top take the same change in their
       base. A0, B0 and B1 keep the fault as an erratum.
     - run ``deferred_hold``; the assertion ``deferred_count_wrap`` in every
       bench run
   * - R39
     - Release 1.4 plan: the hold was to lift as soon as a bank's free queue
       had room, but R3 judges room three cycles after the issue. With the
       queue full, the count at 508 and fan-out-1 parents in one bank, one
       credit frees one entry. R0 sees room and issues four decrements in four
       cycles. The first pushes, the next three find no room at R3 and defer,
       and the count reaches 511. The next credit takes it to 512, which wraps
       to 0, within tens of cycles of credits at the lane's rate. A hold on
       the count alone instead keeps ``dec_fill`` above zero, so the scan
       never issues and the bank stops for good.
     - high
     - The hold rests on the scans' room rule: while the count is 508 or
       more, an initialisation or a decrement issues only when the free queue
       has room for it and for every operation in R1 to R4. The hold lifts
       when credits return.
     - the assertion ``deferred_count_wrap`` in every bench run; run
       ``deferred_hold``, whose credits return slowly while traffic goes on
   * - R40
     - Release 1.4 plan: only decrements were held, but an initialisation to
       zero (a fan-out-1 first replica to a disabled port) also defers at R3.
       With decrements held at 508, four such replicas to one bank take the
       count to 512.
     - high
     - The hold covers the initialisation queue as well as the decrement
       queue.
     - run ``deferred_hold``, with first replicas to a disabled port while
       the hold is on; the assertion ``deferred_count_wrap``
   * - R41
     - Release 1.4 plan: the bank's acceptance from E1 (``op_taken``) and its
       room towards the release lanes (``dec_room``) were to be gated apart
       from the issue. With ``op_taken`` low while an initialisation issues,
       E1's credit for the bank never returns. After eight such cycles the
       credit stays at zero, and E1 holds its next first replica for the bank,
       and all behind it, until a reset. Gating ``op_valid`` instead would
       drop an operation that E1 has paid for.
     - high
     - ``op_taken`` stays equal to the initialisation issue and ``dec_room``
       stays as it is. Both follow the hold through the queues.
     - run ``deferred_hold``, which checks that every handle returns exactly
       once and that the enqueue resumes after the credits return
   * - R42
     - Release 1.4 plan: the bench run asked for (credits withheld until more
       than 511 frees wait, then all granted at once) reaches a deferred count
       of only about 493 to 499, because up to 8 frees sit in the free queue
       and 4 to 8 in the lane's FIFO. B1's function passes it, so the planted
       fault would not fail and the hold would never be exercised, and
       granting every credit at once misses R39. Once B2 holds, the bench's
       no-progress watchdog of 5,000 cycles can stop the run.
     - medium
     - Run ``deferred_hold`` withholds credits until about 560 frees of the
       bank are owed or no release has come for 500 cycles, returns them one
       per 20 clk_bm cycles while traffic goes on and then at the full rate,
       drains, and checks every handle exactly once. The watchdog allows for
       the hold. Run ``one_lane`` (R37) lasts at least 7,000 cycles at
       900 MHz and 4,500 at 1 GHz.
     - runs ``deferred_hold`` and ``one_lane`` on the B2 and 1G testbenches;
       the planted fault of ``kratie_mro_b2`` (the patch without its RTL),
       which must fail ``deferred_hold``
   * - R43
     - Release 1.4 plan: the B1 mapping takes a new value only as an old net
       ANDed or ORed with a product of existing nets, and drops a
       rectification point whose compare points overlap one already chosen.
       The fix changes ``issue_init`` and ``issue_dec``, which share the R1
       stage's selects, so mapping B2 as B1 was mapped works only if one
       frozen net carries the shared ``!sweep`` term to the issue logic
       alone.
     - medium
     - Under the room rule the scan cannot issue while the hold is on, so one
       AND of the ``!sweep`` term with the inverse of the hold is exact. The
       B1 netlist was searched for that term and for a room net in each bank
       before B2 was committed to metal only. It holds neither, so the mapping
       follows the bank's structure: the lack of room from the fill's adder
       nets by one OAI21, and each bank's two or three issue gates corrected
       at their outputs.
     - the search record of the B2 ECO; the structural mapping; the netlist
       proof of the patched B1 netlist against the resynthesised B2 netlist
       and the proof of the routed B2 database
   * - R44
     - Free return: each side of a free-return FIFO was held in reset by the
       other domain's reset synchronizer directly, whose flops clear at once
       when that pin falls, and the same net gated the banks' pops
       (``free_pop``) and the lanes' sends (``send``). Either pin may fall
       alone at any time, so a bank's free-queue fill and read pointer, kept
       over a clk_bm reset, or a lane's credit counter, ``frh_valid`` and
       ``frh_handle``, kept over a clk_core reset, could take a change inside
       their capture window, bit by bit: a fill that steps without its
       pointer, or of 0 or 15, returns handles twice or strands them; a
       credit count of any value, or a handle mixed from two. RTL simulation
       has no capture window, so no bench run showed it. A0, B0, B1 and B2,
       and the 1G top of releases 1.3 and 1.4, carry it.
     - high
     - Each side is held by its own reset and by a copy of the other pin's
       synchronizer taken through two flops of its own clock without a clear
       (``mro_reset_copy``), which also gates the pops and sends. The copy
       in clk_bm falls no later than the cleared write pointer can reach it,
       and the clk_bm side leaves its own reset two edges later than the rest
       of its domain (a five-flop synchronizer), after the clk_core side has
       cleared its write pointer. The interface's reset rules give the new
       windows and the later reclaim point. Built from the reset-crossing
       copy (``eco/reset_crossing.patch``) into stepping C0, the 900 MHz top
       with new base layers, and into the 1G top; A0, B0, B1 and B2 keep the
       fault as an erratum, since the copies are new flops and B1 and B2 are
       metal-only changes.
     - own check ``reset-crossing`` on the synthesized netlist (fails on the
       A0 and B2 netlists, passes on the C0 and 1G tops'); runs ``reset_core``,
       ``reset_bm`` and ``reset_both`` with the bench's free-return windows
       of the new rules; the four-state test

The review found these sound: the field widths and the handle split over
banks, words and counts, the three-entry head buffer, the done-bit pipeline
under four completions to one port, the port budgets, the head-check and
reference-count loops at SS, the areas at 52% utilisation, the pin counts per
edge and the 21 scan chains. A reset of 16 clk_bm cycles was also found sound.
The specification now derives a much shorter minimum from the RTL, because the
synchronizers clear asynchronously and the logic behind them is cleared after
the pin rises.
