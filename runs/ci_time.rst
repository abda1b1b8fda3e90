Bench build time and CI time
============================

CI (``make ci``) took 40 to 45 minutes against its aim of 20. The partition's synthesis,
placement, equivalence proofs and floorplan checks end within about 3 minutes. The rest
went to the three sign-off runs of the bench, coverage and mutants, which ran one after
the other, and in each of them mostly to Verilator's front end. In the bench check at
commit aa2ae20 it took 688 s of the check's 858 s::

   - Verilator: Built from 3.035 MB sources in 48 modules, into 57.577 MB in 183 C++ files needing 0.536 MB
   - Verilator: Walltime 687.729 s (elab=0.534, cvt=679.274, bld=0.000); cpu 686.836 s on 1 threads

The same bench built at OQ_DEPTH 128, as for the depth-128 fill run, took 7 s.

Cause
-----

Verilator's statistics (``--stats``) of the depth-64 build put 593 s of 654 s in one
stage, the dataflow optimization after flattening (``058_dfg-optimize``), which takes
0.6 s at depth 128. The block behind it is the scoreboard's set logic, an always_comb
that loops over 8 ports, OQ_DEPTH slots and 4 lanes and ORs the status of every accepted
lane into one packed vector (``status_in``). Verilator unrolls a loop of at most 64 turns
(its default ``--unroll-count``), so at depth 64 each partition gets 2,048 conditional
updates of that vector. The pass turns them into a graph with 8,344 branch joins and
19,279 cycle-breaking changes, against 152 and 847 at depth 128, where the slot loop
stays a loop and the pass leaves the block alone. Built alone, the scoreboard takes 109 s.
With line coverage the same block costs the statement reorder instead (``064_reorder``,
287 s of 311 s), in the coverage check's build of the bench and in its build of the RTL
alone.

Fix
---

The sign-off command takes no Verilator options from the configuration, so the bench has
a Verilator configuration file, ``tb/kratie_mro_tb.vlt``, at the head of its file list.
It makes ``status_in`` public, which keeps the block out of the dataflow pass, and it
isolates the assignments to ``status_in`` and ``set``, which splits the block for the
reorder. The RTL is unchanged, and nothing reads or writes the variable from outside.
With one drop flop per slot the variable is ``drop_in``, and the file names it so; the
top's bench and coverage checks then took 139 s and a further 273 s on a loaded machine.
The trials below were made on the scoreboard alone, before that change:

===================================================  ============  ====================
Configuration                                        Build         With line coverage
===================================================  ============  ====================
none                                                 109 s         27 s
split_var on set, status_in, clear (not split)       140 s         not run
isolate_assignments on status_in and set             128 s         106 s
forceable on status_in and set                       107 s         not run
public_flat_rd on status_in                          123 s         not run
public on status_in                                  8.8 s         44 s
public on status_in, isolated status_in and set      6.8 s         8.9 s
===================================================  ============  ====================

The depth-128 bench is built without the file. Its loops are not unrolled, and the
isolated assignments stop its coverage build with ``Internal Error: ../V3Cfg.cpp:105:
Inconsistent block count``.

The three sign-off runs of CI share no folder, so ``make ci`` now starts them side by
side, and the early runs follow the partition's flow instead of waiting for the bench
checks.

Results
-------

The bench check was run as ``signoff run signoff/kratie_mro.toml --only design,bench -j 4``
before the fix, and with ``--only bench,mutants -j 4`` after it. Both pass with the same
figures. The C++ compile is the sign-off command's own (four jobs, ``-O1``).

=====================================  ======================  ======================
Figure                                 aa2ae20                 8d369f6
=====================================  ======================  ======================
Verilator front end                    688 s                   35 s
Generated C++                          57.6 MB, 183 files      29.7 MB, 142 files
C++ compile                            128 s                   55 s
Bench check                            858 s                   111 s
Eleven runs together                   58 s                    22 s
=====================================  ======================  ======================

``make ci`` was run whole from an empty build folder at each commit, confined to four
cores of this machine (``taskset``), while other work loaded it:

=====================================  ==============  ==============  ==============
Figure                                 aa2ae20         c1252cc         e991eca
=====================================  ==============  ==============  ==============
Bench run (lock, design, bench)        785 s           129 s           240 s
Coverage run                           610 s           652 s           757 s
Coverage build of the bench            351 s           306 s           65 s
Coverage build of the RTL alone        192 s           276 s           467 s
Mutants run                            684 s           665 s           1,033 s
Flow and early runs                    8 min           8 min           11.6 min
Whole CI                               40.0 min        29.6 min        17.3 min
Load average of the machine            8 to 15         8 to 13         19 to 22
=====================================  ==============  ==============  ==============

At the first two commits the early runs waited for the bench checks, and that row adds the
two parts. At e991eca the three runs share the four cores, so each takes longer, and CI
ends with the mutants run. Its survivor is the one of the earlier runs, the error
counter's upper carry (mutant 14), and the bench and coverage figures are unchanged (lines
99.7%, branches 98.9%).

Open
----

The coverage check's build of the RTL alone takes no bench file, so it keeps the reorder
cost (251 s in the profiled build, 192 s to 467 s in the CI runs, growing with the load).
Only a different form of the scoreboard's set block in the RTL would remove it. The
gatesim builds of the netlists (about 14 minutes each in the last whole run) lie outside
CI and were neither changed nor measured. The configuration names the scoreboard's
variables, and a renamed variable matches nothing there without a warning, so the long
build would come back unnoticed. The figures come from a shared machine and vary with
its load, and the README's CI time is the e991eca run.

Later run
---------

At commit c20a210, ``bash .ci/run`` from a clean clone with an empty HOME and no core
limit, on an otherwise idle machine, ended ``ci: 8 passed, 0 failed`` in 6 min 7 s of wall
time (54 min of CPU).

At commit f679a2d (release 1.1's partition), ``bash .ci/run`` from a clean clone with an
empty HOME, at a lower priority beside a build and a sign-off run, ended ``ci: 8 passed,
0 failed`` in about 12 minutes of wall time.

At commit 1e37334, the last change of code for release 1.1, ``bash .ci/run`` from a clean
clone with an empty HOME, at a lower priority beside two whole sign-off runs, ended
``ci: 8 passed, 0 failed`` in 28 minutes of wall time.

At commit 566c661, whose code is that of release 1.2 (it adds the B1 bench on the patched
copy as a fourth job beside the others), ``bash .ci/run`` from a clean clone with an empty
HOME, at a lower priority beside a whole sign-off run of the top, ended ``ci: 9 passed,
0 failed`` in 580 s of wall time.

At commit 7fd78d1, after the scan shift check's fix, the same run beside three sign-off
runs (the B1 top's and two release runs) ended ``ci: 9 passed, 0 failed`` in 2,000 s.

At commit 4d90544, whose code is that of release 1.3 (it adds the early constraint runs of
both 1G levels after the 900 MHz ones), ``bash .ci/run`` from a clean clone with an empty
HOME, beside the release run's builds and partition sign-off runs, ended ``ci: 11
passed, 0 failed`` in 973 s of wall time. An earlier run at 44a3566 had failed the 1G
top's early run on the 1.111 ns bounds that its shift constraints took from the 900 MHz
file, which eaf10e0 mended.

At commit 4c3dbca, with the own-check rules mended after the release run, the same run
beside the 1G top's release run ended ``ci: 11 passed, 0 failed`` in 908 s.

Release 1.4 landing
-------------------

The CI run gained the B2 bench (12 checks, the function checks at five side by side). A
dry run of ``bash .ci/run`` from a clean clone of commit 796b993, with an empty HOME and
an empty build folder, passed all 12 checks in 667 s (11 min 7 s), beside the hand-off
build and the own checks of the B2 top in the working build.

A second dry run from a clean clone of commit 45d9a0f, with nothing else running but the
clone's own build, passed all 12 checks in 565 s.

A third dry run from a clean clone of commit 632ff3c, with an empty HOME, beside the
release run's top sign-off runs (14 threads), passed all 12 checks in 749 s.

Release 1.4
-----------

A dry run from a clean clone of commit 4e2b813, which holds the release 1.4 records, with
an empty HOME and nothing else running, passed all 12 checks in 668 s.

Reset-crossing mend
-------------------

CI gained the 1G bench on the reset-crossing copy, the own check reset-crossing on the 1G
top's synthesized netlist and that check's three bad inputs, after the 1G top's early run
(15 checks). A dry run from a clean clone of commit 89bacf9, on a rebuilt machine with an
empty HOME and an empty build folder, beside the 1G partition's sign-off run (8 threads),
passed all 15 checks in 642 s.

Release 1.5
-----------

A dry run from a clean clone of commit 5029cf9, which holds the release 1.5 records, with
an empty HOME and nothing else running, passed all 15 checks in 532 s.

Stepping C0
-----------

CI benches the C0 configuration on the reset-crossing copy in place of the B1 and B2 copies,
and runs the own check reset-crossing on the C0 top's synthesized netlist as well as the 1G
top's (15 checks). A dry run from a clean clone of commit 9538b3c, with an empty HOME, beside
the C0 top's sign-off run (14 threads), stopped in the C0 bench, which read a design
description that nothing had written yet; the other 14 checks passed. Commit 080093c writes
it first (make c0-designs), and a dry run from a clean clone of that commit, beside the same
sign-off run, passed all 15 checks in 691 s.

Release 1.6
-----------

A dry run from a clean clone of commit d865692, which holds the release 1.6 records and
README, with an empty HOME and nothing else running, passed all 15 checks in 507 s.

Interface documents
-------------------

A dry run from a clean clone of commit db25dea (documents only after release 1.6), with
an empty HOME, beside a DRC run of the sign-off command on the C0 top (8 threads), passed
all 15 checks in about 400 s (clone at 14:48:53, log's last line at 14:55:34).
