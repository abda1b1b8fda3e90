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
