Mutant notes, release 1.1
=========================

The sign-off command draws 30 mutants over all modules of a level and 20 more in its
control logic, runs the bench on each, and asks that 85% and 70% of them be caught. The
bench is locked for release 1.1, so what it does not catch stands as a miss of the bench
and is listed in ``signoff/pending`` (row ``locked-bench-mutants``). The figures below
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
