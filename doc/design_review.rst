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

The review found these sound: the field widths and the handle split over
banks, words and counts, the three-entry head buffer, the done-bit pipeline
under four completions to one port, the port budgets, the head-check and
reference-count loops at SS, the areas at 52% utilisation, the pin counts per
edge and the 21 scan chains. A reset of 16 clk_bm cycles was also found sound.
The specification now derives a much shorter minimum from the RTL, because the
synchronizers clear asynchronously and the logic behind them is cleared after
the pin rises.
