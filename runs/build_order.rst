Build order and repeatable databases
====================================

Two faults let a database depend on the order in which make targets ran. The top's
stages set their thread count as a target-specific variable (4), which make also hands
to every prerequisite of the goal it was entered by. Entered by ``make eco-top``, the
same stamps read the global count (6), so the top was redone from its clock tree. The
B0 ECO of each level read the A0 sign-off parasitics when a sign-off run of the same DEF
had finished in the build folder, and extracted its own otherwise.

A review of the Makefile and ``mk/`` found three more. The partition's views and
abstract came from the placed or the routed database by what the folder held when make
read the rules. The top's final stamp summed the partition's GDS only if it existed then.
A content stamp left out an input that did not exist yet.

Fixes
-----

- Each level has a plain thread count, written into its stamps and passed to the flow,
  the router and synthesis (fae25d9, 37e888c). The counts are unchanged: the partition's
  synthesis, floorplan and placement at 6, its later stages at 5, the top at 4 and the
  ECOs at 4.
- The partition's views always come from its routed database, and a stamp fails on a
  missing input (37e888c).
- Both ECOs always extract the A0 wires themselves (9441411).
- The top's final stamp sums the partition's final database instead of its GDS (f3e36a9),
  because the GDS files of two builds differ in their date records alone.

Runs
----

Each order was built in an empty folder on a shared machine. ``scripts/build_digests.sh``
printed the digests of the netlists and DEFs. No sign-off run was in any folder.

=========== ============ ========================================== =============================
Run         Commit       Targets, one make call each                Result
=========== ============ ========================================== =============================
before      63bd44f      final-part, final-top, eco-top             eco-top rewrote the top's
                                                                    cts, route and final stamps
                                                                    and redid the three stages
                                                                    at 6 threads
order 1     12f3ce0      final-part, final-top, eco-top, eco-part   eco-top and eco-part redid no
                                                                    A0 stage; the 93 A0 database,
                                                                    GDS, netlist and DEF files
                                                                    kept their digests and dates
order 2     12f3ce0      eco-top, eco-part, then final-top and      eco-top built both levels and
                         final-part in one call                     both ECOs; the later calls
                                                                    made only the pictures, the
                                                                    power sources and a timing
                                                                    report
=========== ============ ========================================== =============================

The eight digests were equal in orders 1 and 2:

============================================================ ==================
File                                                         sha256 (first 16)
============================================================ ==================
``mro_part/results/asap7/mro_part/base/6_final.v``           434c37f10ad71cfc
``mro_part/final.def``                                       c5972da6d5b87f51
``kratie_mro/results/asap7/kratie_mro/base/6_final.v``       822792918bb52f89
``kratie_mro/final.def``                                     d9f7c3046653ebbe
``eco/mro_part/results/asap7/mro_part/base/6_final.v``       85294c4404930c88
``eco/mro_part/final.def``                                   78d054aa58617dd8
``eco/kratie_mro/results/asap7/kratie_mro/base/6_final.v``   ceaf703f178f4885
``eco/kratie_mro/final.def``                                 c3dd16468ddc9849
============================================================ ==================

Of the 121 databases, netlists, DEFs, views and GDS files of the two folders, only the
eight GDS files differed, and with their date records cleared they were equal. The
stamps were equal but for the top's final stamp, which held the partition's GDS. After
f3e36a9 the top's final stage ran once more, for its new stamp, with the same digests,
and a following ``make final-part final-top eco-top eco-part`` did nothing.

At 63bd44f the top's stages redone at 6 threads gave the same databases as at 4, and
the ECO script before 9441411, which extracted twice, gave the same B0 netlists as the
present one. So the first fault cost time here and not a different layout, which
need not hold on another netlist.

At f3e36a9 the flow part of CI (``make ci-flow``, with both equivalence proofs, the scan
chains and the floorplan checks) passed, and so did the early runs of both levels
(SIGNOFF PARTIAL, 5 and 4 passed). The bench, coverage and mutant runs of CI were not run.

Not run: the ECO equivalence proofs, sign-off of any level, ``make signoff`` and
``make all``. How far the A0 sign-off parasitics had moved a B0 result was not measured.

Release 1.1
-----------

The same proof was made for release 1.1. Order 1 is the clean checkout's ``make
signoff`` at commit f679a2d, which calls ``make final-part`` and then ``make
final-top`` and the ECO targets. Order 2 is a second clean checkout in an empty folder:
``make eco-top`` alone, then ``make eco-part``, then ``make final-top final-part``, and
after those ``make eco-top`` once more, which did nothing. The eight digests were equal.

Commit 7b79717 then changed the top's clock-tree script. Both folders were moved to it
and rebuilt, order 1 by ``make final-top eco-part eco-top equiv-eco-part
equiv-eco-top`` and order 2 by ``make eco-top``, then ``make eco-part``, then ``make
final-top final-part``. Each redid the top from its clock tree and the top's ECO, and
neither touched the partition. The eight digests were again equal:

============================================================ ==================
File                                                         sha256 (first 16)
============================================================ ==================
``mro_part/results/asap7/mro_part/base/6_final.v``           860611bd2cc463b2
``mro_part/final.def``                                       add338c1c2933960
``kratie_mro/results/asap7/kratie_mro/base/6_final.v``       e5a679b244fa9c7b
``kratie_mro/final.def``                                     ce47acd7aee6637b
``eco/mro_part/results/asap7/mro_part/base/6_final.v``       8969ea78802ed522
``eco/mro_part/final.def``                                   cc7fba4a8a6a1d58
``eco/kratie_mro/results/asap7/kratie_mro/base/6_final.v``   d05f7d896467152f
``eco/kratie_mro/final.def``                                 a1eb06e180434894
============================================================ ==================

The partition's four files are those of f679a2d. Order 2 took 9 minutes to both ECOs at
f679a2d, on a machine shared with the sign-off runs of order 1.

Release 1.2
-----------

Release 1.2 adds the B1 stepping, whose resynthesised netlist, routed netlist and DEF the
digests now cover too (``scripts/build_digests.sh``). Order 1 is the clean checkout's
``make signoff`` at commit 6cbdc4a, which builds the partition, then the top, both B0
ECOs, the B1 patch, the B1 ECO and their proofs. Order 2 is a second clean checkout of
the same commit in an empty folder: ``make eco-b1`` alone, which builds everything B1
needs in its own order, then ``make eco-part`` for the partition's B0 DEF, which B1 does
not read. The eleven digests were equal:

================================================================ ==================
File                                                             sha256 (first 16)
================================================================ ==================
``mro_part/results/asap7/mro_part/base/6_final.v``               7619055f3794ba06
``mro_part/final.def``                                           cfa35ce95ada8c88
``kratie_mro/results/asap7/kratie_mro/base/6_final.v``           652ce2464a0042c1
``kratie_mro/final.def``                                         fbdf64b3c4f23202
``eco/mro_part/results/asap7/mro_part/base/6_final.v``           66204dedbead8310
``eco/mro_part/final.def``                                       cffac3d73afb8b19
``eco/kratie_mro/results/asap7/kratie_mro/base/6_final.v``       c530d0bda3a86750
``eco/kratie_mro/final.def``                                     8ad38a7ac0adf662
``b1/synth/1_2_yosys.v``                                         28f8c2b41664bd54
``eco_b1/kratie_mro/results/asap7/kratie_mro/base/6_final.v``    92e4a8e041510985
``eco_b1/kratie_mro/final.def``                                  9d3b557825b16b29
================================================================ ==================

Order 2 took 8 minutes to the B1 database, beside the sign-off runs of order 1.

Release 1.3
-----------

Release 1.3 adds the speed grade 1G in a build folder of its own and leaves every input
of the 900 MHz stages as release 1.2 has it. Before the release run, each of the 900 MHz
stamps (synthesis, floorplan, placement, tree, routes, final, the B1 source, resynthesis
and patch, and the three ECOs) was recomputed with the release 1.3 Makefile against the
release 1.2 build's own stamps, and all 18 were equal. The clean checkout's
``make signoff`` at commit 4d90544 then built the 900 MHz configurations beside the grade,
and the eleven digests of its A0, B0 and B1 netlists and DEFs equal release 1.2's in the
table above, byte for byte (``scripts/build_digests.sh`` on both build folders, compared
with diff).

Release 1.4 landing
-------------------

B2 adds three digests to ``scripts/build_digests.sh``: the resynthesised B2 netlist, and
the B2 ECO's netlist and DEF. With the B2 patch and ECO folders moved aside, ``make
b2-patch eco-b2`` built them again in the landing's working build and gave the same patch
description, netlist and DEF, byte for byte (patch ``0f1483e9d00a1941``, netlist
``d091bf25eff0bd47``, DEF ``4530a0de5960e9e8``). The eleven A0, B0 and B1 digests of that
build equal release 1.3's in the table above.

Release 1.4
-----------

The clean checkout's ``make release`` at commit 5305d76 built every level from RTL in an
empty build folder. ``scripts/build_digests.sh`` on that folder and on the landing's
working build gave the same fourteen digests, compared with diff: the eleven A0, B0 and B1
files equal release 1.3's, and B2's three files equal the working build's above. The 1G
partition's and top's netlists and DEFs of the two folders are equal too (sha256 of the
four files in each folder; ``scripts/build_digests.sh`` does not list the grade's
folder).

Reset-crossing mend
-------------------

The project moved to a rebuilt machine with an empty build folder. Its working build of
the 900 MHz A0 levels gave the digests of release 1.2 to 1.4 above (partition netlist
``7619055f3794ba06``, DEF ``cfa35ce95ada8c88``; top netlist ``652ce2464a0042c1``, DEF
``fbdf64b3c4f23202``). The 1G top, now built from the reset-crossing copy, gave netlist
``3655b4eac3729625`` and DEF ``fe893e72368ab004`` in the working build and in a clean
checkout of commit 89bacf9 built from an empty folder (``make grade-1g-final-top``); the
1G partition gave netlist ``df916eb6cd8ea1c9`` and DEF ``89bca79fe5f96e6b`` in both.

The clean checkout's ``make release`` at commit e231d68, in an empty build folder, gave
the eleven A0, B0 and B1 digests of the release 1.2 table above and B2's netlist
``d091bf25eff0bd47`` and DEF ``4530a0de5960e9e8`` of the release 1.4 landing; B2's
resynthesised netlist gave ``84223afc09533176``, as in the working build. Its four 1G
files equal the working build's above.

Stepping C0
-----------

``scripts/build_digests.sh`` now lists the A0 and B0 netlists and DEFs of both levels and
the C0 top's netlist and DEF (ten files); B1 and B2 are no longer built at this commit
(``eco/metal/README.rst``). The clean checkout's ``make release`` at commit 7150643, in an
empty build folder, gave the eight A0 and B0 digests of releases 1.2 to 1.5 above, and the
C0 netlist ``2bd3a8406166070d`` and DEF ``0d1e7a2617dabec0`` of the working build, where C0
was built at commit 821aecc's layout inputs. Its four 1G files equal release 1.5's (1G top
netlist ``3655b4eac3729625``, DEF ``fe893e72368ab004``; partition DEF
``89bca79fe5f96e6b``).
