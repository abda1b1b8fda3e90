Bench of stepping B2: the deferred-count runs
=============================================

Stepping B2 holds a count bank's initialisations and decrements while 508 or more frees
are deferred and the free queue lacks room (design review R38 to R42). Two bench runs
were added for it to ``tb/``, which every stepping shares. Only the B2 bench and the 1G
bench, which is built from the B2 copy, name them in their run lists (``eco/b2.patch``).
The bench reads nothing inside the design, so the deferred count itself was read by a
probe bound into ``mro_count_bank`` for these records only. The probe is not part of the
project.

The runs
--------

``+test=deferred_hold`` sends fan-out-1 parents whose handles all fall in bank 0 at half a
parent a cycle. The bank issues its initialisations ahead of its decrements, so a full
stream would leave every decrement waiting and no free would be owed. Lane 0's credits
are withheld until 560 frees of the bank are owed or no release has come for 500 cycles.
From 480 owed frees on, a quarter of the first replicas go to a disabled port, and each
of them is an initialisation to zero (R40). Credits then return one per 20 clk_bm cycles
for 64 credits while the stream goes on (R39), then at the full rate for 712 cycles, over
the last 512 of which the enqueue rate is measured. The stream then stops, and the bank
drains with one credit per 8 clk_bm cycles until it owes nothing or no handle has come
back for 500 cycles, and then at the full rate. The run checks that every handle returns
exactly once and that the enqueue resumes at 0.4 parents a cycle or more.

The drain at one credit per 8 clk_bm cycles keeps the lane's FIFO and the free queue
full, so the scan returns one deferred handle per credit and the count ends exactly. At
the full rate, several scans are in flight at once, and on B1's function they took a
wrapped count below zero again, so that every handle came back and the run passed.

``+test=one_lane`` sends fan-out-1 parents at the full enqueue rate whose handles
alternate between banks 0 and 1, both on free-return lane 0 (R37). The buffer manager
returns each credit within two clk_bm cycles, so that its eight credits keep the lane
busy. Every port's threshold is 8, so that the ports' backlog stays within the two banks'
handles and the unit, not the bench's handle supply, holds the stream. A 256-cycle window
below 0.95 enqueues a cycle marks the hold. The stream lasts at least 7,000 cycles and at
least 256 cycles past the hold, and the enqueue and free rates are then measured over
1,024 cycles. The enqueue rate must lie within 0.05 below and 0.02 above the lane's rate
(the clk_core period over the clk_bm period). The run fails if the stream ever waited for
handles.

The bench's no-progress watchdog (5,000 cycles) stays on. In deferred_hold the releases
stop for 500 cycles at most, and every credit after that returns a handle, which counts
as progress. In one_lane the frees never stop.

The bench allows twelve runs. B1 has twelve, so the B2 list pairs two short runs with the
new ``+then`` plusarg, which runs a second test after the first without a reset
(``+test=relstall +then=latency`` and ``+test=zero_fanout +then=config``). The A0, B0 and
B1 lists are unchanged.

Results
-------

The figures come from the sign-off bench runs of the B2 and 1G configurations at commit
212fd16, and from the same runs repeated outside the sign-off command with the probe on the B2 copy and on the copy
without the RTL hunk. The deferred-count figures are the probe's.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - Figures
   * - deferred_hold, B2 copy
     - PASS
     - credits withheld 1,718 cycles, ended by 500 cycles without a release at 541 owed frees; 12 first replicas dropped while withheld, 67 during the slow credits; resumed enqueue 0.523 a cycle; deferred count 508 at about cycle 1,250, peak 511, no wrap; every handle back; 11,721 cycles
   * - deferred_hold, B2 copy without its RTL hunk (B1's function)
     - FAIL, as it must
     - credits withheld 1,265 cycles, ended at 561 owed frees; deferred count wrapped 511 to 0 at about cycle 1,255; 512 frees of bank 0 still owed after the slow drain; 512 handles never returned; 10,844 cycles
   * - one_lane, B2 copy, 900 MHz
     - PASS
     - hold (deferred count 508) at about cycle 6,340; enqueue below 0.95 at 6,912 cycles into the stream; 8,192 cycles of stream; enqueue 0.827 and frees 0.833 a cycle against the lane's 0.833; deferred peaks 508 and 510, no wrap; every handle back
   * - one_lane, 1G sources, 1 GHz
     - PASS
     - hold (deferred count 508) at about cycle 4,290; enqueue below 0.95 at 4,608 cycles into the stream; 7,168 cycles of stream; enqueue 0.748 and frees 0.750 a cycle against the lane's 0.750; deferred peaks 508 and 510, no wrap; every handle back

The B1 function's run, with the RTL hunk dropped from a scratch copy of the patch by
``tests/cases/fault_b1_rtl_dropped/drop_rtl.py``:

.. code-block:: text

   bench deferred_hold: credits withheld for 1265 cycles, 561 frees of bank 0 owed, last release 1 cycles ago, 16 first replicas dropped
   bench deferred_hold: drained at one credit per 8 clk_bm cycles for 5302 cycles, 512 frees of bank 0 still owed
   BENCH FAIL cycle 10843: unit did not drain
   state: source 0, expected dispatches 0, threads 0, plan 0, frees owed 512 (lane 0 512, lane 1 0), credits 8/8
   BENCH FAIL cycle 10843: handle 03c never returned
   BENCH FAIL cycle 10843: handle 040 never returned
   probe kratie_mro_tb.dut.g_bank[0].u_bank.u_probe: deferred count wrapped 511 to 0 at 13948600
   probe kratie_mro_tb.dut.g_bank[0].u_bank.u_probe: deferred count peak 511, wraps 1

The probe's times are in units of 100 fs. The run stops at 20 failures and prints 19
of the 512 handles.

Mutant 8 of the partition
-------------------------

Mutant 8 of ``signoff/mro_part.toml`` inverts bit 0 of port 3's head pointer in one
compare of the scoreboard's clear logic (``head[p][SLOT_W-1:0] == SLOT_W'(s)``, port 3,
slot 4). Slot 4's done bit is then cleared at the release of slot 5 instead of slot 4.
Between those two releases the bit stays set, and it matters only if slot 4 already
holds its next entry, that is with the queue full (OQ_DEPTH entries) and the head at
slot 5, and that entry completes first. Its completion is then rejected, and the entry
is never released. The head prefetch reads a slot's done bit only when the slot becomes
head plus 1, long after the late clear, so no other case shows it.

No run filled port 3 of partition 0 with its head at slot 5. The scoreboard sweep of the
fill run fills every port and completes from the tail back, but at seed 1 port 3's head
stands at slots 37, 39, 41 and 43 at the start of its four laps. The tail and ahead
walks never fill a queue, and take local port 3 in partition 3 only.

The fill run now ends with a full-queue walk. The eight ports of partition 0, whose logic
the partition's sign-off mutates, are filled to OQ_DEPTH, and for OQ_DEPTH steps the
newest entry, in the slot just behind the head, is completed before the head, the head
is released and one entry is queued again. Every head slot is visited with the queue
full. The fill run takes 26,103 cycles at OQ_DEPTH 64, against 23,251 in release 1.3's B1
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Result
     - Notes
   * - ``signoff run signoff/mro_part.toml --only mutants --out build/so/part_mutants -j 3``
       at 44eb856
     - PASS
     - 30 of 30 caught (1 proved equivalent, 1 set aside and redrawn), control 20 of
       20; mutant 8 caught by ``test=fill``
   * - fill with mutant 8 written into a scratch copy of the RTL
     - FAIL, as it must
     - ``replicas not released in time`` at cycle 27,562, in the walk's last releases

Reference model: fan-out 0 at a disabled port
---------------------------------------------

A first replica with fan-out 0 sent to a disabled port initialises a count of 0 and sends
no decrement in A0, B0 and B1, so no count error is counted. The model had counted one
in A0 and B0, and only B1's copy of the model had the case right. The model in ``tb/``
now drops such a replica without a decrement, and the config run sends one to port 17
while it is disabled, so that its ERR_COUNT read checks it. ``eco/b1.patch`` was written
again for the new bench, with its design.json and RTL hunks byte for byte as before.

Sign-off bench runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Run
     - Result
     - Notes
   * - ``signoff run signoff/kratie_mro.toml --only design,bench --out build/so/a0_bench -j 4``
     - PASS
     - 15 of 15 bench items, 11 runs, at aa33a59
   * - ``signoff run signoff/kratie_mro_b1.toml --only design,bench --out build/so/b1_bench -j 4``
     - PASS
     - 16 of 16 bench items, 12 runs, at aa33a59
   * - ``signoff run signoff/kratie_mro_b2.toml --only design,bench --out build/so/b2_bench -j 4``
     - PASS
     - 16 of 16 bench items, 12 runs; at 212fd16; they take 35.7 s together (deferred_hold 5.0 s, one_lane 4.2 s, fill 11.2 s)
   * - ``signoff run signoff/kratie_mro_1g.toml --only design,bench --out build/so/1g_bench -j 4``
     - PASS
     - 16 of 16 bench items, 12 runs at 1.000 ns, at 212fd16, on the description that
       ``make BUILD=build/grade_1g GRADE=_1g build/grade_1g/b2/src/design_1g.json`` wrote

The fill run of the depth-128 extra bench, built outside make with ``MRO_OQ_DEPTH=128``,
passes in 45,939 cycles, within 4% of the bench's cycle budget of 48,000.

Not run: coverage and mutants of the tops, the fault ``b2_patch_without_rtl`` through
the sign-off command (its effect was simulated outside it as above), the config run with the
old model (which would count one decrement error too many for the dropped replica), and
gate-level simulation of the new runs. B0's bench is A0's and was not run apart.
