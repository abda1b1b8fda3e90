Mutant notes
============

The sign-off command draws 30 mutants over all modules of a level and 20 more in its
control logic, runs the bench on each, and asks that 85% and 70% of them be caught. What
the bench does not catch is listed in ``signoff/pending`` (row ``bench-mutants``).

Release 1.1
-----------

The bench was locked for release 1.1, so its survivors stood as misses. The figures below
come from the release 1.1 sign-off runs: the partition's at commit f679a2d and the top's
at commit 7b79717, on one clean build (``runs/signoff/release_1_1.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - All
     - Control
     - Not caught
   * - ``mro_part``
     - 30 of 30
     - 20 of 20
     - none; one mutant proved equivalent, one set aside by the command's rule
   * - ``kratie_mro``
     - 27 of 30
     - 20 of 20
     - three survivors, below; one mutant proved equivalent

Survivors at the top:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Change
     - Why the bench misses it
   * - 15
     - ``mro_error_counter.sv``: the upper carry of ``ERR_COUNT`` stuck at 1
     - A configuration write clears an error counter whatever its data, so no write
       preloads it below the carry, and counting there takes about 10^9 cycles. The
       command's bench rules bar reaching inside the design. Survived in release 1.0
       too.
   * - 25
     - ``mro_part_head.sv`` line 53: in ``u_part1``, lane 3's slot bit 4 stuck at 1 in
       the compare with head+2 (``match_ahead``)
     - Only a completion for head+2 on that lane, in the cycle of that port's grant,
       with that slot bit at 0, shows it. The line changed in release 1.1 (a cast for
       the slot width that follows the depth), so the draw now lands on it; the compare
       itself is as in release 1.0. Not confirmed by a run of release 1.0's RTL with the
       same mutant.
   * - 27
     - The same compare in ``u_part3``, lane 0's slot bit 5 stuck at 0
     - As for 25.

Head+2 compare
--------------

Survivors 25 and 27 lie in the partition's head+2 compare, which feeds ``next_done``
only in the cycle of the port's grant. Before that cycle a completion for head+2 sets its
done flop, and the grant reads that flop through the 64-to-1 select. A completion for
head+2 in the very cycle of the grant is taken by the bypass alone, and a missed bypass
loses it: head+2 is never released and its port stalls. No run completed head+2 in that
cycle with a valid tag. The one walk that came close (``ahead_walk``) presents a slot at
the tail, outside the queue, which must be rejected.

The fill run now has a walk (``ahead_hits``) in which every port holds three entries per
step, and its head and head+2 are completed on two lanes in one cycle, head+1 two cycles
later. Each step releases three entries and moves the lane of head+2, so that over 32
steps every lane meets every slot bit of head+2 at 0 and at 1, from any start slot and at
both depths. Two ports of different partitions go together, pairs three cycles apart. The
walk adds about 3,500 cycles to the fill run (19,730 to 23,251 at depth 64), and the
run's cycle watchdog rises from 40,000 to 48,000 so that the fill run at depth 128 (40,208
cycles) still fits. Before the sign-off run, both mutants were planted, one run at a time, in each of
the eight head instances of their partition, and the new walk stopped each of the sixteen
with ``replicas not released in time``.

``signoff run signoff/kratie_mro.toml --only mutants --out build/so_mut -j 4`` at commit
dc24832 (579 s) drew the same 50 mutants, since the RTL is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - All
     - Control
     - Not caught
   * - release 1.1, commit 7b79717
     - 27 of 30
     - 20 of 20
     - 15, 25, 27
   * - commit dc24832
     - 29 of 30
     - 20 of 20
     - 15

Mutants 25 (``u_part1.g_port[1]``, lane 3, slot bit 4 stuck at 1) and 27
(``u_part3.g_port[1]``, lane 0, slot bit 5 stuck at 0) are now caught by the fill run.
Mutant 21 was again proved equivalent. Survivor 15, the upper carry of ``ERR_COUNT``,
stays for the reason given above.

Mutants that only waste power
-----------------------------

A mutant that holds a register file's clock enable on, or that opens a clock gate in
any other way, changes no output that the bench sees: the register file's read data
holds while its read clock is stopped, and a consumer takes it only in the cycle after
an enabled read. Such a mutant wastes about 2.4 mW per clock pin and can survive every
run. The drawn sets of release 1.1 hold none. Mutant 6 of the partition (``scan_en``
stuck at 0 at one register file's write gate) was set aside by the command's rule for
scan-mode changes and redrawn, and the partition's mutant 4 (a write clock stuck at 0)
was caught by the relstall run.

The class is caught by the workload power goal instead: the planted fault
``register_file_clock_on`` of the partition's sign-off configuration ties both clock
enables of ``u_oq[0]`` high in the routed layout, and the partition's workload power
then rises from 6.0 to 10.8 mW against the goal of 8.5 mW (sign-off faults).

Release 1.2
-----------

The release build (``make signoff`` at commit 6cbdc4a) drew 29 of 30 caught at both
levels and 20 of 20 in control logic, on the design's own bench; the B1 configuration's
run on the patched copy gave the same. The top's survivor is the error counter's upper
carry, as before (mutant 15). The partition's run left one survivor that release 1.1's
run had not reported::

   note: survivor 8 (all): rtl/part/mro_part_scoreboard.sv:90: g_port[3].u_head.head[0]
   inverted in 'head[p][SLOT_W-1:0] == SLOT_W'(s)', in the logic of u_scoreboard.clear

Bit 0 of port 3's head slot is inverted in the compare that picks the slot whose done bit
the scoreboard clears, and no run tells it apart. Why the bench misses it was not
analysed. This release changes the bench only by the head+2 test, so the survivor stays
listed under the project's row ``bench-mutants`` for the next one.
