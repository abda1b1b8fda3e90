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

On the top's A0 layout ``slack,electrical`` passed 42 and 13 items with 30.5 ps
of setup and 13.9 ps of hold slack (release 1.1: 48.8 and 15.5 ps)::

   PASS  electrical   13 of 13 items passed, 287 s
   PASS  slack        42 of 42 items passed, 288 s
   figures: period_ns=1.111 setup_slack_ns=0.030464 hold_slack_ns=0.013905

The A0 layouts were built again at commit 75d6704, which reorders the island
script, and both final databases came out byte for byte as before. Whole
sign-off runs were not made.

Release 1.2 build
-----------------

The release build (``make signoff`` at commit 6cbdc4a) placed the same islands at the same
places as f0cbde9 (``make spare-table`` wrote the same table). Its own check ``spares``
passed on the four final DEFs::

   INFO  mro_part A0: 25 islands, 400 spare cells, 1.63% of 24598 logic cells
   INFO  mro_part B0: 25 islands, 400 spare cells, 1.62% of 24619 logic cells
   INFO  kratie_mro A0: 53 islands, 848 spare cells, 2.14% of 39718 logic cells
   INFO  kratie_mro B0: 53 islands, 848 spare cells, 2.13% of 39727 logic cells
   spares: PASS

The largest distance from a logic cell to the nearest spare of a function was 16.4 um in
the partition (limit 20 um) and 21.9 um at the top (limit 24 um), in both steppings. The
B0 ECO, which now pads no end that meets the hold margin, added 21 cells to the partition
and 9 to the top and moved, resized or removed no spare. Sign-off gave the partition
119.7 ps of setup and 14.2 ps of hold slack and the top 30.5 and 13.9 ps.

The top's share stays above the plan's 1.5%, because a reach of about 20 um over the
top's narrow strips and channels needs a grid cell of about 24 to 30 um, and every grid
cell with free rows gets a whole island. Smaller islands away from the west strip would
bring the share down; they were not tried.

The scan shift simulation, an own check, failed in the release run, because it did not
yet exempt the spare flops that the chain check already exempted::

   FAIL  stitching: 25 of 3170 scan flops on no traced chain, first spare_i000_flop

From commit 461c6f6 it counts the spare flops apart and fails on a spare flop on a
chain. Run again on the release build at that commit, it passed at both levels (25 spare
flops in the partition, 153 at the top, all 3,145 and 19,979 other scan flops on their
chains), and its bad inputs failed as expected at commit 374bdf8.
