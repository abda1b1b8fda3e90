Hand-off views and their read-back
==================================

``make handoff`` writes the views of both levels and steppings from their final
databases and reads each set back (see the integration notes, Hand-off views).
The runs below were made on the layouts built from commit aa2ae20.

Partition and top out of step
-----------------------------

Before the first run, the top's routed database had been built on an earlier
layout of the partition than the partition's final database: the partition's
views, written again from that database, differed from the ones the top's
stamps record, and the partition cell in the top's GDS differed from the
partition's own GDS, which is the comparison that the gds check makes. The top
and its B0 ECO were built again on the current partition views, and the
partition cell of both tops then equalled the partition's layout of the same
stepping.

Scan enable held at the port
----------------------------

The first run failed the timing check of both tops in mode shift, on all three
corners::

    FAIL  shift_slow: 295 unconstrained ports: rel_data[0] rel_data[100] ...
    handoff timing kratie_mro: FAIL

The 288 ``rel_data`` outputs and the ends of chains 16 to 19 leave registers
behind clock gates (``g_release[0].u_lane.u_out_gate.u_icg`` for lane 0).
With ``scan_en`` held at 1 at its port, OpenSTA takes the gates' test enable as
a constant and passes no rising edge through them, so those registers launch
nothing. The hand-off SDC of mode shift now holds ``scan_en`` on its other
loads (7,548 scan flop SE pins and the four partitions' ``scan_en`` at the top,
3,719 SE pins in the partition) and leaves the 69 and 24 clock gates' test
enables to the port, which is then timed against its 2.5 ns tester budget.
The partition passed before the change, because none of its ports leaves a
gated register, but its gated registers were untimed inside.

==============================  ===========  ===========
Top, mode shift, slow corner    first run    after
==============================  ===========  ===========
ports constrained               373 of 668   669 of 669
timing check                    FAIL         PASS
==============================  ===========  ===========

The count after includes ``scan_en``, which case analysis no longer holds at
the port.

Views against the flat layout
-----------------------------

Worst difference of a view's port slack from the flat layout's, in ps, at
commit eaaef59:

==============  ======================  ======================
Configuration   view above the layout   view below the layout
==============  ======================  ======================
mro_part        0.80 (typ)              0.78 (slow)
mro_part_b0     0.80 (typ)              0.78 (slow)
kratie_mro      0.40                    15.48 (slow)
kratie_mro_b0   0.40                    19.60 (slow)
==============  ======================  ======================

The large figures below the layout are hold at the enqueue inputs, where the
top's view is pessimistic. Outside the bounds and listed apart, the reset pins
get 80 ps (slow), 56 ps (typical) and 42 ps (fast) more slack from the views
than from the layout, the clock insertion that a view counts and their bound
ignores.

Runs
----

=========================================  =======  =========  ========
Run                                        Commit   Time       Result
=========================================  =======  =========  ========
``make handoff`` from an empty folder      5a18756  21 min     PASS
``make handoff``, constraints written      e55f725  21 min     PASS
again, checks
the same                                   eaaef59  18 min     PASS
``make handoff-check-cases``               5a18756  under 1    PASS, 7
                                                    min        cases
=========================================  =======  =========  ========

Each run used four threads: the router's sessions one at a time on four, then
the constraint and timer sessions on one each, four side by side.

Views on the rebuilt levels
---------------------------

``make handoff`` at commit 34f019b, on the layouts of commit 398cfce (partition of
100.44 um with one drop flop per slot, top with a tie cell per constant output), took
18 minutes. 14 of its 16 checks pass; the views check fails at both tops:

::

   FAIL  view_typ: scan_in[3] hold: the view gives 2.09 ps more slack than the layout
   FAIL  view_slow: rel_ready[2] hold: the view gives 3.77 ps more slack than the layout   (B0)
   FAIL  view_typ: scan_in[3] hold: the view gives 2.10 ps more slack than the layout      (B0)

==============  ======================  ======================
Configuration   view above the layout   view below the layout
==============  ======================  ======================
mro_part        1.84 (fast)             2.07 (slow)
mro_part_b0     1.90 (slow)             2.15 (slow)
kratie_mro      2.09 (typ), fail        16.23 (slow)
kratie_mro_b0   3.77 (slow), fail       16.24 (slow)
==============  ======================  ======================

The misses are single hold arcs with large slack (``rel_ready[2]`` has 56.4 ps in the
layout), so they cost the chip nothing at these figures, but the bound stands and the
check stays failed, listed in ``signoff/pending``. Their cause, the timing model's reading
of these two input arcs, was not found. The first run of this session's check stopped
early in its interface report: the scan tracer took the partition's CKINVDCx20 on chain
4p+1 for a logic cell, and now takes clock inverters as inverters (commit 34f019b).

Hold margin of the top's views
------------------------------

The top's hold optimism was traced on the two ports, on the hand-off files of the
layouts of commit 398cfce, with the timer (OpenSTA) on the netlists, SPEF and SDC, and
with the router's timer on the B0 database:

- ``rel_ready[2]``, B0, slow corner: the layout's worst hold path runs from the port
  through ``input179``, an OR2, an OA211 and a full adder into
  ``g_release[2].u_lane.fill[1]``, at 56.41 ps of slack in the timer and 56.40 ps in the
  router's timer. The view gives 60.32 ps on the rising edge and 60.18 ps on the falling
  one. At the layout's own input and clock transitions (10.7 and 22.5 ps), the view's
  rising hold arc asks for about 3.9 ps less than the layout's path does, so the gap lies in
  the view's table, not in the reading of the layout.
- ``scan_in[3]``: the partition's own view is already 1.61 ps above the partition's
  layout there (typical corner). Its pin is modelled as one capacitance: the port's
  driver takes 13.81 ps into it in the view and 15.96 ps into the extracted net in the
  layout, and the view's hold arc asks for 3.6 ps less than the layout's path. The top's
  view reads that partition view and adds its own 0.5 ps.

A top view characterised from the flat netlist instead (the timer, both netlists and
the parasitics of each partition copy, the hand-off SDC) was tried at the typical
corner of A0 and stood 14 to 23 ps above the layout on most completion inputs, so it
was not taken.

The delivered top views now carry 5 ps more hold time at every input
(``scripts/liberty_hold_margin.py``); the characterised ones stay in
``characterised/``. ``make handoff`` at commit 6a50714, on the layouts of the clean run
of commit c762b91 (the release layouts), took 14 minutes and passed all 16 checks:

==============  ==========================  ==========================
Configuration   view above the layout       view below the layout
==============  ==========================  ==========================
mro_part        1.84 (fast, hold)           2.07 (slow, setup)
mro_part_b0     1.90 (slow, hold)           2.15 (slow, setup)
kratie_mro      0.13 (typ, setup)           21.23 (slow, hold)
kratie_mro_b0   0.13 (slow, setup)          21.24 (slow, hold)
==============  ==========================  ==========================

The characterised top views, read back on the same layouts, gave the same misses as on
the layouts of commit 398cfce (1.99, 2.09 and 1.98 ps at ``scan_in[3]`` in A0; 3.77 ps at
``rel_ready[2]`` and 2.10 ps at ``scan_in[3]`` in B0). ``make handoff-check-cases``
passed with the new case, a view without a hold arc, which the margin script refuses.
The cause of the table error was not found.
