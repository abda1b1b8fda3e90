Spare cells in A0 and B0
========================

Spare islands were added to both levels after the first global placement
(``flow/spare_cells.tcl``). Three builds of the branch decided how.

Islands aimed at the first placement
------------------------------------

The first version put an island at the middle of the logic that the first
global placement left in each grid cell. The partition came out well, but the
placed top of commit 8549e10 (35 islands, 1.51% of the logic cells) had cells
up to 108 um from a spare::

   FAIL  kratie_mro A0 nand2: 35 cells, largest distance from a logic cell 108.4 um (limit 28 um)

The far cells were repair buffers along the south edge band (``rebuffer6912`` at
x 168 um, y 2 um) and cells in the lower west strip and the north band. The
first placement leaves these places empty, because the repair buffers do not
exist yet and the placement after it moves much of the top logic. From commit
d0c046e every grid cell that holds free rows gets an island on the rows nearest
its middle. Against the logic of the placed top above, grids of 24 um over the
west strip and 30 um elsewhere gave 53 islands and 21.3 um at most, where 32 um
grids gave 34.6 um.

Mean flop clock arrival
-----------------------

In the first partition build with spares the tree script reported::

   flops: mean clock arrival -inf ps

A spare flop's clock is tied low and has no arrival, and the mean over every
scan flop's clock pin was used to size the register files' clock buffers after
the tree. From commit f0cbde9 the tree scripts of both levels take the mean over
clocked flops only, and the partition reported 211.3 ps.

Result
------

The build of f0cbde9 (``make eco-top``, then the partition's final report)
gave these figures from the flow's own timing, against the release 1.1 build.
The A0 rows are the flow's final report with the A0 constraints, the B0 rows the
B0 ECO's summary with the B0 constraints (hold with 10 ps of uncertainty).

=============  ================  ================  ================  ================
Level          Setup WNS before  Setup WNS after   Hold WNS before   Hold WNS after
=============  ================  ================  ================  ================
mro_part A0    54.4 ps           105.8 ps          13.2 ps           14.7 ps
mro_part B0    56.2 ps           106.0 ps          11.4 ps           11.7 ps
kratie_mro A0  54.7 ps           31.6 ps           11.6 ps           14.0 ps
kratie_mro B0  30.7 ps           31.7 ps           9.5 ps            9.0 ps
=============  ================  ================  ================  ================

Setup is at the slow corner and hold at the fast one. The top's A0 setup fell by
23 ps, to paths from ``rel_ready[2]`` into the release lanes' clock gate enables
and from ``dsp_ready``; B0 already stood at 30.7 ps there before. The B0 ECO added
158 cells to the partition and 70 to the top, moved no cell, and left every
spare in place (``scripts/check_spares.py`` on the four final DEFs, and the
``frozen`` check of both B0 configurations, 5 of 5 items each). The B0 netlists
of both levels were proved equal to A0's (``make equiv-eco-part equiv-eco-top``).

Sign-off was run on single checks only. On the partition's A0 layout
``placement`` passed 4 of 4 items, ``equiv`` passed, and ``slack,electrical``
passed 36 and 13 items with 119.8 ps of setup and 14.2 ps of hold slack
(release 1.1: 70.0 and 13.8 ps)::

   PASS  electrical   13 of 13 items passed, 215 s
   PASS  slack        36 of 36 items passed, 215 s
   figures: period_ns=1.111 setup_slack_ns=0.11975 hold_slack_ns=0.014239

The A0 layouts were built again at commit 75d6704, which reorders the island
script, and both final databases came out byte for byte as before. Whole
sign-off runs were not made.
