Setup lost by the top's B0 ECO
==============================

On the clean build of c762b91 the top signed off with 58.2 ps of setup slack at A0 and
30.4 ps at B0, although the B0 ECO only adds buffers to locked A0 cells. The ECO's own
summary shows the same step (54.7 ps before, 30.7 ps after, from its own extraction), so
the loss arises inside the ECO and not in sign-off::

   A0: setup wns 54.7 ps (slow), 252.9 ps (fast); hold wns 20.3 ps (slow), 6.6 ps (fast); max transition violations 0
   B0: setup wns 30.7 ps (slow), 252.9 ps (fast); hold wns 29.5 ps (slow), 9.5 ps (fast); max transition violations 0

Cause
-----

The worst B0 path starts at ``rel_ready[1]``, which was the second worst at A0::

   setup/func/SS 0.030447 ns (at least 0), rel_ready[1] to g_release[1].u_lane.fill[3]$_SDFF_PP0_/D

Point by point the two paths are the same cells with the same delays, except for one new
buffer between the port and the A0 input buffer (slow corner, ps)::

   A0      1    0.4517   10.1    1.6   912.2 v rel_ready[1] (in)
           1    1.2367   25.9   36.4   948.5 v input178/Y (HB1xp67_ASAP7_75t_R)
   B0      1    0.6754   11.1    2.3   913.8 v rel_ready[1] (in)
           1    0.3640    9.7   27.6   941.4 v port_buffer_115859/Y (BUFx2_ASAP7_75t_R)
           1    1.2367   25.9   36.2   977.6 v input178/Y (HB1xp67_ASAP7_75t_R)

The buffer comes from the port buffer step of ``eco/b0.tcl``, which gives a buffer to every
input whose loads are not all buffers. It knew a buffer by a name that starts with ``BUF``.
The repairs of A0 had turned three input buffers into delay cells (HB1xp67), so the step
took those ports for ports that meet logic and put a BUFx2 in front of each::

   port buffer at cmp_data[35]
   port buffer at rel_ready[1]
   port buffer at scan_in[20]

Sign-off's electrical check already counted HB1xp67 as a buffer at A0 (``0 ports meet
logic with no buffer or pad between``), so the three buffers served no limit. The one on
``rel_ready[1]`` delays every path from that port by 28.2 ps, 27.6 ps of it in the cell.
The other 0.9 ps of the loss is a shift of the port budgets, described below.

Nothing else in the ECO moved setup. The top was timed again in OpenSTA with sign-off's
libraries, layouts, SS parasitics and constraints for each run. Among the 316 endpoints
within 120 ps of the worst at A0, every one that lost more than 1 ps starts at
``rel_ready[1]`` (16 endpoints, 20.8 to 29.1 ps). The 153 hold buffers and the five slew
buffers changed no other endpoint by more than 1 ps. The B0 constraints and the B0 views
of the partition were not a factor either: the A0 layout timed with the B0 constraints
and views, and the B0 layout with the A0 ones, gave the same setup slack as their own
constraints at every endpoint within 0.1 ps. The B0 constraints change only the hold
uncertainty and the transition limit.

The remaining 0.9 ps on the ``dsp_ready`` paths is a change of reference register for the
port budgets. The mean clock arrival moved by 0.004 ps, and the register nearest to it in
B0 (``g_bank[3].u_bank.r6[6]``) is clocked 0.9 ps later than the one in A0, so input
budgets lose 0.9 ps and output budgets gain it.

Fix
---

The port buffer step now knows a buffer by its Liberty function (``is_buffer`` of the
load's library cell), so delay cells count as buffers, as they do at sign-off. It can now
only buffer a subset of the ports that the old test chose. The partition's ECO added no
port buffer before and will add none now.

The script with this change was run on the A0 top database of the clean build of c762b91,
with the B0 views of the partition of the same build, outside the full flow. It added no
port buffer and 158 cells in all (161 before). Sign-off on a DEF written from that
database passed slack, electrical, frozen and routing (``--only`` runs, with the partition
views of that build)::

   setup/func/SS 0.057317 ns (at least 0), dsp_ready to u_dispatch.out_data[112]$_DFFE_PP_/D
   hold/func/FF 0.009407 ns (at least 0), u_enqueue.out_data[105]$_DFFE_PP_/QN to u_enqueue.out_data[32]$_DFFE_PP_/SI
   port_buffers 0 ports meet logic with no buffer or pad between

Worst setup endpoints at the slow corner, in ps. A0 and B0 are the sign-off layouts of the
clean build of c762b91, and the last column is the corrected ECO on the same A0 database.

================================================  ==================  =====  =====  =========
Endpoint                                          Start               A0     B0     B0 fixed
================================================  ==================  =====  =====  =========
``g_release[1].u_lane.fill[3]``                   ``rel_ready[1]``    59.5   30.4   58.7
``g_release[1].u_lane.fill[2]``                   ``rel_ready[1]``    83.3   54.3   82.5
``u_dispatch.out_data[112]``                      ``dsp_ready``       58.2   57.3   57.3
``u_dispatch.out_data[82]``                       ``dsp_ready``       60.0   59.1   59.1
``u_dispatch.skid_data[108]``                     ``dsp_ready``       61.5   60.7   60.7
``u_dispatch.skid_data[106]``                     ``dsp_ready``       62.2   61.3   61.3
``u_dispatch.skid_data[118]``                     ``dsp_ready``       62.4   61.6   61.6
``u_dispatch.skid_data[120]``                     ``dsp_ready``       62.4   61.6   61.6
``u_steer.occupancy[86]``                         register            63.1   63.1   63.1
``g_bank[0].u_bank.dec_loads_seen[1]``            ``rel_ready[1]``    92.8   63.7   91.9
``u_steer.occupancy[102]``                        register            64.5   64.5   64.5
``g_bank[1].u_bank.deferred[3]``                  register            66.2   66.2   66.2
================================================  ==================  =====  =====  =========

==========================  ===========  ===========  ===========
Figure                      A0           B0           B0 fixed
==========================  ===========  ===========  ===========
Setup WNS, SS (ps)          58.2         30.4         57.3
Hold WNS, FF (ps)           10.1         9.4          9.4
Cells added                 --           161          158
==========================  ===========  ===========  ===========

The A0 hold figure is at the A0 uncertainty of 5 ps, and the B0 figures at 10 ps.

Not checked
-----------

The corrected script was not run in the full build, so its B0 database has no GDS,
equivalence proof, own ECO limit check or whole sign-off yet, and its DEF was written
from the ECO's database without the flow's last report step. The next full build runs
them. The three ports lose their ECO buffer, so their hold now rests on the A0 delay cells
alone. The ECO's hold figures and sign-off's worst hold slack did not change, but hold at
those three ports was not looked at separately. The partition's ECO was not run again.

Release 1.1
-----------

On the clean build of a8656aa the top signs off with 48.8 ps of setup slack at A0 and
39.4 ps at B0, at the slow corner. The ECO added 81 cells (70 hold buffers and 11 slew
buffers) and no port buffer. Its own summary gave 40.0 ps before and 40.2 ps after, so it
saw no loss.

The loss comes from one hold buffer of the ECO on the ``dsp_ready`` port net. The worst
A0 endpoint (``g_bank[3].u_bank.deferred[5]``) keeps its 48.8 ps at B0. The endpoints
that now lead are those from ``dsp_ready``, and each of its 247 setup endpoints lost 26 to
28.6 ps. The ECO put ``hold15623`` (HB1xp67) between the port and ``hold14668``, the A0
delay cell that serves as the port's buffer. Point by point the two paths are the same
cells with the same delays after that cell (slow corner, ns)::

   A0   1   0.4939   0.0103   0.0017   1.0374 v dsp_ready (in)
        1   0.6320   0.0167   0.0311   1.0686 v hold14668/Y (HB1xp67_ASAP7_75t_R)
        2   1.8956   0.0117   0.0243   1.0929 v input61/Y (BUFx3_ASAP7_75t_L)
                                       1.3379   data arrival time
                                       0.0680   slack (MET)
   B0   1   0.4673   0.0102   0.0016   1.0373 v dsp_ready (in)
        1   0.3262   0.0123   0.0280   1.0653 v hold15623/Y (HB1xp67_ASAP7_75t_R)
        1   0.6320   0.0167   0.0318   1.0972 v hold14668/Y (HB1xp67_ASAP7_75t_R)
        2   1.8956   0.0117   0.0243   1.1215 v input61/Y (BUFx3_ASAP7_75t_L)
                                       1.3665   data arrival time
                                       0.0394   slack (MET)

The new cell takes 28.0 ps, and ``hold14668`` is 0.7 ps slower behind it. The capture
clock is the same to 0.1 ps, and the port budget's reference register changed
(``sweep_word[4]`` at A0, ``free_queue[6][3]`` at B0) with a clock arrival that differs by
0.006 ps, so the reference plays no part this time.

The buffer was not needed for any limit. The ECO's hold repair found no hold violation and
then padded endpoints that met hold by a narrow margin, and all 70 of its hold buffers
come from that padding. At sign-off the worst ``dsp_ready`` hold endpoint
(``u_dispatch.in_ready``, fast corner) has 25.9 ps at A0 with 5 ps of uncertainty, so
about 20.9 ps at the B0 uncertainty of 10 ps, and 32.1 ps with the buffer. The padding
spends setup slack as the ECO's extraction sees it. Timed with the ECO's own SPEF of the
B0 layout, the ``dsp_ready`` paths keep 40.0 ps, close to the ECO's own worst slack,
while sign-off's SPEF gives 39.4 ps there. The bank paths come out 5.7 ps more pessimistic
in the ECO's extraction (``deferred[5]`` 43.1 against 48.8 ps), so the padding left the
ECO's worst slack in place and still lowered sign-off's by 9.4 ps.

Among the endpoints within 120 ps of the worst at either stepping, 194 moved by more than
1 ps: 190 from ``dsp_ready``, two ``u_enqueue.skid_data`` endpoints (30 ps, hold buffers
at their D pins, over 100 ps of slack left) and two ``u_steer.credit`` endpoints (1.1 ps
gained). No slew buffer, rerouted net or parasitic change moved any other of them by more
than 1 ps, and the partition view is not on these paths.

Worst setup endpoints at the slow corner, in ps, from the sign-off timing of a8656aa.
OpenSTA, loading each design as sign-off does with its SS parasitics, gave the same
figures for ``skid_data[65]``, ``out_data[83]`` and ``deferred[5]``.

==================================  =================  =====  =====  ======
Endpoint                            Start              A0     B0     Change
==================================  =================  =====  =====  ======
``u_dispatch.skid_data[65]``        ``dsp_ready``      68.0   39.4   -28.6
``u_dispatch.skid_data[67]``        ``dsp_ready``      69.7   41.1   -28.6
``u_dispatch.skid_data[66]``        ``dsp_ready``      70.3   41.6   -28.6
``u_dispatch.skid_data[68]``        ``dsp_ready``      70.3   41.7   -28.6
``u_dispatch.skid_data[69]``        ``dsp_ready``      70.6   42.0   -28.6
``g_bank[3].u_bank.deferred[5]``    register           48.8   48.8   0.0
``g_bank[0].u_bank.dec_fill[4]``    register           49.2   49.3   0.0
``u_dispatch.out_data[83]``         ``dsp_ready``      79.6   51.0   -28.6
``g_bank[1].u_bank.deferred[8]``    register           51.3   51.3   0.0
``g_bank[3].u_bank.deferred[6]``    register           53.1   53.1   0.0
==================================  =================  =====  =====  ======

B0 still meets setup, so no change was made. Holding the hold repair's padding to the setup
slack that sign-off sees, or keeping it off port nets whose hold already meets the B0
uncertainty, would give the 28.6 ps back. Neither was tried.

Not checked: the ECO was not run again, so the fix above is untested and the A0 endpoint
behind the ECO's own 40.0 ps (its A0 extraction is not kept) was not found. The repair's
rule for choosing which endpoints to pad was not examined. Only the functional mode at
the slow corner was compared path by path, and the fast and typical corners, the scan
mode and the partition's ECO were not.

Release 1.2: no padding
-----------------------

The router's hold repair pads ends that meet the margin narrowly, on top of mending the
ones that miss it. Its log said so at the top's B0 of release 1.1 (``No hold violations
found``, then 115 ends padded and 70 hold buffers). The ECO's hold repair now comes from
a hook of the tools' make include that mends only the ends under the 5 ps margin, in the
first repair and in the repair on routed wires (``tools/eco_hold_repair.tcl``,
``tools/eco_routed_repair.tcl``).

The changed ECO was run on the A0 databases of the release 1.1 build (a8656aa, without
spare cells), and sign-off's slack, electrical and frozen checks were run on the result
(``--only`` runs at 45fed60):

=========================================  ====================  ====================
Figure                                     B0 of release 1.1     B0, no padding
=========================================  ====================  ====================
Top: cells added                           81 (70 hold, 11 slew)  11 (slew)
Top: setup at SS (A0 48.8 ps)              39.4 ps               48.8 ps
Top: hold at 10 ps uncertainty             10.5 ps               10.5 ps
Partition: cells added                     209                   29
Partition: setup at SS (A0 70.0 ps)        72.3 ps               72.3 ps
Partition: hold at 10 ps uncertainty       12.0 ps               12.0 ps
=========================================  ====================  ====================

The top's B0 now keeps its A0 setup slack, and neither level's hold slack at sign-off
moved, so the padding had bought no hold margin that sign-off sees. The figures of
release 1.2, with spare cells in both levels, are in the README.
