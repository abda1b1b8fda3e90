Setup changes of release 1.2 traced
===================================

Release 1.2 added spare islands to both levels and nothing else to their A0 layouts.
Sign-off setup slack at SS moved from 48.8 to 30.5 ps at the top, where the worst paths
moved from the count banks to ``rel_ready[2]`` into the release lanes' clock gate enables
and to ``dsp_ready``, and from 70.0 to 119.7 ps in the partition. Both levels were built
again with the islands left out and with islands on a denser grid, and the paths were
compared stage by stage.

Builds
------

=========================  ===================  ==================  =========  =========  ==========
Build                      Partition islands    Top islands         Partition  Top setup  Top hold
                                                                    setup
=========================  ===================  ==================  =========  =========  ==========
A, no islands              none                 none                70.0 ps    48.8 ps    15.5 ps
B, no islands at the top   25 (release 1.2)     none                119.7 ps   46.0 ps    9.8 ps
Release 1.2                25                   53                  119.7 ps   30.5 ps    13.9 ps
C, denser partition grid   36 (16.3 um grid)                        92.7 ps
D, denser top grid         25 (release 1.2)     78 (27, 22 um)                 53.7 ps    15.5 ps
=========================  ===================  ==================  =========  =========  ==========

Build A reproduces release 1.1 exactly: 70.0 and 13.8 ps in the partition, 48.8 and 15.5 ps
at the top, with release 1.1's worst endpoints (``g_bank[3].u_bank.deferred[5]`` at 48.8 ps,
``u_dispatch.skid_data[65]`` at 68.0 ps). The islands are therefore the only change between
the A0 layouts of the two releases. Build B differs from A only in the partition views that
the top is placed and repaired against.

Top: gate enables from ``rel_ready[2]``
---------------------------------------

The entry gates of the release lanes are clocked about 121 ps ahead of the mean clock
arrival that the port budgets count from (272.5 against 393.5 ps in A, 288.0 against
410.7 ps in release 1.2), and a gate's setup is 49 to 53 ps against 14 to 30 ps for a flop.
A path from ``rel_ready[l]`` into a gate enable thus has about 145 ps less than one into a
flop. This holds in every build and is not seen at placement, where clocks are ideal. Lane
2's 552 entry flops lie in the channel between the partition rows at x 86 to 164 um in every
build, 165 to 245 um west of the ``rel_ready[2]`` pin (x 329 um). The path crosses 215 to
226 um and its wires take 22 to 31 ps.

What changed is the logic that the repairs left on the path. At placement both layouts
have the synthesized cone (OR2, AND4, INV, AND2, buffers, AND3, AND2) with 138.0 and
145.1 ps of ideal-clock slack. In A the repair after the tree merged the port's OR2 and the
AND4 and INV into one OAI21, and the repair at global route merged the AND3 and AND2 into
one AND2x6: 6 cells and 170.1 ps. In release 1.2 the OR2 stayed, AND4, INV and AND2 became
three new cells, and three slew buffers were put on the last 57 um to the gate: 12 cells and
322.8 ps. The outcome is fixed by the end of the global route stage (slack at
``g_entry[3]``: A 122.1, B 66.3, release 1.2 -1.1 ps, router's timer).

Top: ``dsp_ready``
------------------

All 247 endpoints of ``dsp_ready`` share the port's net. The flow's hold repair padded it
with one delay cell in A (31.1 ps at SS), two buffers in B (68.7 ps) and three in release
1.2 (107.1 ps, two at the tree stage and one at global route). The logic after the padding
takes 237.0 ps in both A and release 1.2. At sign-off the port's worst hold slack at FF is
59.6 ps in release 1.2 (25.9 ps in A), so the extra padding serves no hold need. The port
reference (the mean clock arrival) of release 1.2's tree is 17.3 ps later, which every input
path pays, and the dispatch flops' later capture clock gives 28.9 ps back.

Worst paths at the top, sign-off SS, in ps (A / release 1.2):

=====================  ========================  ========================
Stage                  ``rel_ready[2]`` to the   ``dsp_ready`` to
                       ``g_entry[3]`` gate       ``out_data[93]``
=====================  ========================  ========================
Arrival at the pin     930.0 / 944.5             1037.4 / 1054.2
Hold padding           none                      31.1 / 107.1 (1 / 3)
Other cells            170.1 / 322.8 (6 / 12)    237.0 / 237.0 (9 / 10)
Wires                  31.3 / 21.8               7.8 / 5.8
Capture clock          272.5 / 288.0             352.4 / 381.3
Gate or flop setup     52.9 / 49.5               27.4 / 24.6
Slack                  169.2 / 30.5              92.6 / 33.6
=====================  ========================  ========================

On the gate path the cells cost 152.7 ps and the later port reference 14.5 ps, and the
shorter wires, the gate's later clock and its smaller setup give back 28.4 ps. On the
``dsp_ready`` path the padding costs 76.0 ps and the port reference 16.8 ps, and the capture
clock, wires and setup give back 33.8 ps.

The count banks went the other way: ``deferred[5]`` from 48.8 to 102.9 ps, the worst bank
path 72.1 ps. Over the 1,026 register-launched endpoints within 200 ps in either layout,
release 1.2 is 22.6 ps better at the median, while the 247 ``dsp_ready`` endpoints lost
50.5 ps and the 133 ``rel_ready`` endpoints 15.7 ps (from 90 ps lost to 49 ps gained
between the 10th and 90th percentile).

The islands did not slow these paths by standing in them. Eleven islands sit on the
channel's middle row every 30 um and lie 0.3 to 13 um from the path's cells, but lane 2's
span, the gate's place (x 116 against 108 um) and the wire delay are unchanged or shorter.
The loss is a different outcome of the repairs, restructuring and hold padding, which any
small change of the placement draws afresh. Build B, with no islands at the top, lost 2.8 ps
with the same kind of reshuffle (``dsp_ready`` worst at 46.0 ps with two padding buffers,
banks at 60.6 ps), and build D, with 78 islands, gave 53.7 ps with the worst paths back in
the banks.

Partition
---------

The worst paths of both releases write the completion scoreboard (``u_scoreboard.done``
and ``drop``, 1,024 flops) from the completion lanes (``lane_data_q``), the refill tails and
the heads: 20 to 25 cells, 800 to 960 ps of cell delay, 8 to 20 ps of wire, 60 to 130 um.
The placements are the same in the large (group centroids within 1 um), and placement
rated the release 1.2 layout worse (11.8 against 55.2 ps with ideal clocks, median endpoint
4.8 ps worse). The gain appeared at the tree stage. Over the 1,138 register endpoints
within 250 ps, release 1.2 is 30.9 ps better at the median after the repair that follows
the tree, 30.2 ps at global route and 33.6 ps at sign-off, of which 20.7 ps is data path
delay and 12.9 ps a later capture clock. The scoreboard flops are clocked 5 ps before the
heads and refill tails that launch into them in release 1.2 and 12 ps before in A.

That repair decided it. It started from 13.1 ps in release 1.2 and from -9.0 ps in A (7
endpoints under its 5 ps margin), and sizing took both to 44.9 and 37.8 ps. In release 1.2
a restructuring round, a buffering round and a second restructuring round followed (51.7,
72.1 and 111.7 ps). In A the buffering round came first and lost 11.5 ps, restructuring
reached 51.2 ps, and the second buffering and restructuring rounds gained nothing. A last
sizing pass ended them at 117.5 and 67.0 ps.

Each layout's worst endpoint is an outlier that the other layouts meet with room (sign-off
SS, in ps, A / release 1.2 / C):

================  ==============================  ==============================
Stage             ``tail[0]`` of port 1 to        ``lane_data_q[30]`` to
                  ``drop[266]``                   ``drop[469]``
================  ==============================  ==============================
Launch clock      224.2 / 225.3 / 207.2           204.8 / 218.7 / 204.9
Cells             937.2 / 799.9 / 800.0           875.5 / 905.8 / 892.8
Wires             20.3 / 14.7 / 15.9              8.2 / 15.3 / 17.4
Capture clock     174.2 / 179.5 / 169.3           165.7 / 178.8 / 160.2
Slack             70.0 / 203.1 / 210.2            159.6 / 119.7 / 123.5
================  ==============================  ==============================

No mechanism ties the gain to the islands: it is a different but equivalent placement
outcome, on which the tree and its repair landed about 30 ps better at the median. Build C,
with 36 islands, gave 92.7 ps. Across these builds the partition's setup spans 70.0 to
119.7 ps and the top's 30.5 to 53.7 ps for changes that leave the design and its floorplan
alone, so a single build's slack carries that much chance.

Runs
----

Everything ran at commit 7612c07, whose 900 MHz build inputs equal those of release 1.2
(6cbdc4a). Release 1.2 was read from its clean build. Its partition views, written again
here from its databases, came out byte for byte. Builds A to D are copies of 7612c07 in which the scan stitch scripts no longer
source ``flow/spare_cells.tcl`` (A both levels, B the top) or ``SPARE_PITCH`` and
``SPARE_WEST_PITCH`` were changed (C, D). The copies were not committed. Each was taken to
its final DEF by ``make``, at the stamped thread counts (the partition's 6 and 5 threads
held to 4 cores), and timed by ``signoff run ... --only slack -j 4``. Paths were compared
in OpenROAD's timer on sign-off's own databases and SS and FF parasitics, which gives
sign-off's worst slack to 0.01 ps, and in the router's timer on each stage's database
(placement with ideal clocks, the tree and global route with estimated parasitics).

Not checked: any sign-off item other than slack, and the B0 and B1 ECOs, on builds A to
D. Only one draw of each setting was made, since the flow has no seed. Hold was traced on
``dsp_ready`` only, and the scan mode and typical corner not at all. Which step of the
repair chose each restructuring, and whether a hold repair that pads no end meeting its
margin (as the B0 ECO uses) would keep ``dsp_ready`` at A's figure, were not tried. The
router's timer reads the head-to-scoreboard paths up to 12 ps worse than OpenROAD's, so its
stage figures are compared between builds only.
