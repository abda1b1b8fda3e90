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

Cause of the top views' hold error
----------------------------------

The two arcs were traced again on the hand-off files of the release layouts
(B0), in the session that writes the top's view (the router's timer, the
routed database, the hand-off SPEF and the view SDC without driving cells, so
that ports and clock pins have no transition), and in the read-back sessions of
the views check. The model reproduced the characterised view byte for byte.

``rel_ready[2]`` (slow corner). The timer's shortest hold path passes the full
adder ``_44671_`` from CI to CON and on to SN, an arc from one output of the
cell to another. The next path takes the adder's direct CI to SN arc, which is
3.91 ps slower, and its constraint is exactly the model's:

::

   31.891    0.807  423.818 ^ _44671_/CI (FAx1_ASAP7_75t_L)
    0.418   22.314   18.272  442.089 v _44671_/CON (FAx1_ASAP7_75t_L)
    0.581   21.355   15.243  457.333 ^ _44671_/SN (FAx1_ASAP7_75t_L)
   ...
                             57.157   slack (MET)      (next path: 61.064)

====================================  ===============  =====================
Hold constraint at the port, in ps    timer's path     view's table at (0, 0)
====================================  ===============  =====================
capture clock at ``fill[1]``, late    388.56           388.56
library hold time                     15.53            15.53
clock reconvergence pessimism         0.00             0.00
data delay from the port, early       137.89           141.80 (CI to SN)
hold constraint                       266.19           262.28
====================================  ===============  =====================

With the CI to SN arc of that one cell disabled, the model fell to 257.48 ps,
the next path (to ``rel_valid``), and never took CON to SN: the timing model
follows no arc from one output to another. Every other factor was turned off
or compared and left the gap in place:

=====================================================  ============  ============  =======
Session setting                                        timer (ps)    table (ps)    gap
=====================================================  ============  ============  =======
as characterised                                       266.19        262.28        3.91
clock reconvergence pessimism removal off              266.19        262.28        3.91
early derate 1.0 on cells, nets and register files     258.94        254.82        4.12
=====================================================  ============  ============  =======

The input delays hang on a reference pin, and the timer gives such a path no
reconvergence credit. The gap grows by the early derate's inverse, as a data
delay does. The input and clock transitions in the views check (10.7 and
22.5 ps) are the same in the harness and the flat layout. Of the 396 hold arcs
at the clk_core inputs, 395 equal the timer's constraint within 0.005 ps at
zero transitions; ``rel_ready[2]`` rising is the only exception, by 3.91 ps at
the slow corner and 1.66 ps at the typical one.

``scan_in[3]``. The top's model equals the timer here. The error is the
partition's view (typical corner, falling edge), which the top reads:

================================  =============  ===============  ===========
Term                              layout         view, harness    view slack
================================  =============  ===============  ===========
port driver (BUFx2) delay         15.96          13.81            -2.15
clock port driver delay           6.85           6.69             +0.16
hold constraint at the port       87.40          83.80            +3.60
slack                             38.54          40.15            +1.61
================================  =============  ===============  ===========

The view's pin is one capacitance (7.68 fF), so the driver is faster into it.
The table is characterised from an ideal ramp at the port: at the layout's own
transitions (16.1 and 33.4 ps) the characterisation session gives 82.54 ps,
because the ramp meets 2.6 ps of port wire and a slower edge at the first
buffer, where the timer with a driving cell counts the wire into the driver's
delay (87.40 ps). At zero transitions all 258 hold arcs of the partition's view
equal its timer within 0.005 ps.

The fix (commit 72e351c): the session that writes each top view also writes
the timer's hold constraint at every input and edge (``characterised/``), the
delivered view raises each hold table that lies under it by the difference, and
the blanket margin falls from 5 to 1 ps, which covers the partition's pin.
The views check on B0, with views written outside make from the committed scripts
and read back against the release run's flat reports:

================  ==================  ==================  ==================  ==================
B0, views check   as characterised    5 ps margin         timer, no margin    timer, 1 ps margin
================  ==================  ==================  ==================  ==================
slow, above       3.77 (FAIL)         0.13 (setup)        1.99 (scan_in[3])   0.99 (scan_in[3])
slow, below       16.24               21.24               16.24               17.24
typical, above    2.10 (FAIL)         0.11 (setup)        2.10 (FAIL)         1.10 (scan_in[3])
typical, below    11.28               16.28               11.28               12.28
================  ==================  ==================  ==================  ==================

``make handoff-check-cases`` passed with the new case, a timer file without one
edge of a hold arc. Not run: ``make handoff`` (the fast corner of B0 and all of
A0 with the new views), and setup, clock-to-output and input-to-output arcs
through an output-to-output arc, which the model would miss alike; the views
check held setup within 0.13 ps of the layout on the release run. The
partition's pin error is covered by the margin, not removed. ``make handoff``
checks the fix: ``handoff-views-kratie_mro`` and ``handoff-views-kratie_mro_b0``
must pass at all three corners, and each view log names how many tables were
raised.

Release 1.1 layouts
-------------------

``make handoff`` ran twice on the release 1.1 layouts, built from a clean
checkout (partitions of both steppings at commit f679a2d, tops at commit
7b79717). The first run, at commit 527a993, wrote every file of the four
configurations in 18 minutes and failed the timing check of both partitions on
one input:

::

   FAIL  func_slow: 1 unconstrained ports: qw_slot[6]
   handoff timing mro_part: FAIL

At OQ_DEPTH 64 the partition no longer stores slot bit 6, so ``qw_slot[6]``
feeds only its port buffer (``port_buffer_qw_slot_6_8739``), whose output
drives nothing, and no check reaches the port. Commit 6b14b0c lets the timing
report name an input that drives nothing (``unloaded``) and the check pass it by
name. The second run, at that commit, found every view, netlist, SPEF and SDC
up to date and ran the checks again. All 16 passed:

==================  ======  =====  ====  ====
Configuration       timing  views  lef   gds
==================  ======  =====  ====  ====
``mro_part``        PASS    PASS   PASS  PASS
``mro_part_b0``     PASS    PASS   PASS  PASS
``kratie_mro``      PASS    PASS   PASS  PASS
``kratie_mro_b0``   PASS    PASS   PASS  PASS
==================  ======  =====  ====  ====

The fix does not do what it was meant to. Its rule takes every input of every
configuration for one that drives nothing, including inputs whose nets reach
logic through a buffer (``qw_valid`` at ``rebuffer715``, ``enq_valid`` at
``rebuffer1857``), and ``qw_slot[6]`` itself, whose net reaches the buffer's
input pin, should not have matched it. The second run's timing check therefore
timed only outputs, and its views check, which reads the same reports, compared
only those:

::

   PASS  func_slow: every driver annotated, every constraint matched, 78 ports constrained,
         129 inputs drive nothing: pr_credit qw_valid rst_n pc_data[43] pc_data[42] ...

====================================  =======================  =======================
Mode func, slow corner                first run (527a993)      second run (6b14b0c)
====================================  =======================  =======================
partition ports timed                 207, ``qw_slot[6]``      78 outputs, 129 inputs
                                      unconstrained            passed as unloaded
top ports timed                       654                      451 outputs, 203 inputs
                                                               passed as unloaded
ports in the partition's views check  207                      78
ports in the top's views check        652                      451
summary                               FAIL, 2 of 16            PASS, 16 of 16
====================================  =======================  =======================

The second run changed no delivered file, so the inputs stand timed and
compared once, by the first run, on the same files, where ``qw_slot[6]`` was
the only failure. Why the report's query finds no load on any input was not
traced, and no bad case in ``tests/cases/`` holds a loaded input, so
``make handoff-check-cases`` could not have caught it, and no run of the cases
at commit 6b14b0c is recorded. The check must name only an input whose net
reaches no timing check, with a bad case for a loaded input, and ``make
handoff`` must run again before its pass covers the inputs.

The hold margin step raised no table in either top, at any corner, and added
the 1 ps margin alone:

::

   build/handoff/kratie_mro_b0/kratie_mro_slow.lib: 201 hold groups, 1 ps added
   build/handoff/kratie_mro_b0/kratie_mro_slow.lib: 0 hold tables raised to the timer's constraint

Worst difference of a view's port slack from the flat layout's, in ps, from
``checks/views.txt`` of the second run (outputs only):

==================  ======  ===================================  ===================================
Configuration       Corner  view above the layout                view below the layout
==================  ======  ===================================  ===================================
``mro_part``        slow    0.21 (``pr_data[68]``, hold)         0.63 (``scan_out[3]``, setup)
``mro_part``        typ     0.14 (``pr_data[66]``, hold)         0.53 (``pr_data[17]``, setup)
``mro_part``        fast    0.15 (``pr_data[66]``, hold)         0.41 (``scan_out[0]``, setup)
``mro_part_b0``     slow    0.21 (``pr_data[68]``, hold)         0.63 (``scan_out[3]``, setup)
``mro_part_b0``     typ     0.14 (``pr_data[66]``, hold)         0.52 (``pr_data[17]``, setup)
``mro_part_b0``     fast    0.15 (``pr_data[66]``, hold)         0.41 (``scan_out[0]``, setup)
``kratie_mro``      slow    0.23 (``frh_handle[17]``, hold)      1.53 (``scan_out[11]``, setup)
``kratie_mro``      typ     0.14 (``frh_handle[19]``, hold)      1.38 (``scan_out[10]``, setup)
``kratie_mro``      fast    0.13 (``frh_handle[17]``, hold)      0.91 (``scan_out[8]``, setup)
``kratie_mro_b0``   slow    0.23 (``frh_handle[17]``, hold)      1.54 (``scan_out[11]``, setup)
``kratie_mro_b0``   typ     0.14 (``frh_handle[19]``, hold)      1.39 (``scan_out[10]``, setup)
``kratie_mro_b0``   fast    0.13 (``frh_handle[17]``, hold)      0.91 (``scan_out[8]``, setup)
==================  ======  ===================================  ===================================

The same from the first run, over every port:

==================  ======  ===================================  ===================================
Configuration       Corner  view above the layout                view below the layout
==================  ======  ===================================  ===================================
``mro_part``        slow    0.42 (``qw_data[6]``, hold)          0.63 (``scan_out[3]``, setup)
``mro_part``        typ     0.49 (``qw_data[6]``, hold)          0.53 (``pr_data[17]``, setup)
``mro_part``        fast    0.50 (``qw_data[6]``, hold)          0.49 (``qw_data[6]``, setup)
``mro_part_b0``     slow    0.42 (``qw_data[6]``, hold)          0.63 (``scan_out[3]``, setup)
``mro_part_b0``     typ     0.49 (``qw_data[6]``, hold)          0.52 (``pr_data[17]``, setup)
``mro_part_b0``     fast    0.48 (``qw_data[6]``, hold)          0.50 (``qw_data[6]``, setup)
``kratie_mro``      slow    0.23 (``frh_handle[17]``, hold)      26.23 (``enq_data[111]``, hold)
``kratie_mro``      typ     0.14 (``frh_handle[19]``, hold)      18.99 (``enq_data[111]``, hold)
``kratie_mro``      fast    0.13 (``frh_handle[17]``, hold)      14.96 (``enq_data[111]``, hold)
``kratie_mro_b0``   slow    0.23 (``frh_handle[17]``, hold)      26.23 (``enq_data[111]``, hold)
``kratie_mro_b0``   typ     0.14 (``frh_handle[19]``, hold)      18.98 (``enq_data[111]``, hold)
``kratie_mro_b0``   fast    0.13 (``frh_handle[17]``, hold)      14.96 (``enq_data[111]``, hold)
==================  ======  ===================================  ===================================

The top's views now stand at most 0.23 ps above the layout, against 0.99 and
1.10 ps at ``scan_in[3]`` when the timer's constraints and the 1 ps margin were
checked once, outside the hand-off checks, on the release 1.0 layouts of B0. Below the layout the enqueue
inputs' hold grew to 26.23 ps at the slow corner, from 17.24 ps in that check,
which leaves 3.8 ps under the 30 ps bound. The cause of that growth was not
traced. Outside the bounds the views gave the reset pins up to 151.1 ps
(``rst_bm_n``) more slack than the layout at the slow corner, where the flat
layout has 579.3 ps on ``rst_core_n`` and 1,000.5 ps on ``rst_bm_n``.

===================================  =======  ==========  =====================================
Run                                  Commit   Time        Result
===================================  =======  ==========  =====================================
``make handoff``, every file         527a993  18 min      FAIL, timing of both partitions on
written                                                   ``qw_slot[6]``
``make handoff``, checks again       6b14b0c  not timed   PASS, 16 of 16, inputs not timed
===================================  =======  ==========  =====================================

A third run, at commit a8656aa, replaced the rule: an input drives nothing only
where every end of its fanout is a cell output that nothing loads, and the case
``handoff_timing_input_unconstrained`` (an input without a delay) shows the check
failing where the earlier rule passed. It reused the delivered files and ran the
checks again in 13 minutes. All 16 passed, with every input timed:

::

   PASS  func_slow: every driver annotated, every constraint matched, 206 ports constrained,
         1 inputs drive nothing: qw_slot[6]
   PASS  func_slow: every driver annotated, every constraint matched, 654 ports constrained
   PASS  view_slow: 652 ports, the view at most 0.23 ps above (frh_handle[17] hold) and
         26.23 ps below (enq_data[111] hold) the layout

The views' figures over every port equal those of the first run in the table above.

===================================  =======  ==========  =====================================
Run                                  Commit   Time        Result
===================================  =======  ==========  =====================================
``make handoff``, checks again       a8656aa  13 min      PASS, 16 of 16, every input timed
                                                          but ``qw_slot[6]``, which drives
                                                          nothing
===================================  =======  ==========  =====================================

Release 1.2
-----------

``make handoff`` ran at commit 6cbdc4a on the release 1.2 build, which ``make
signoff`` made from a clean checkout of the same commit. It wrote every file of
the five configurations, ``kratie_mro_b1`` among them, read each set back and
passed all 20 checks. It took 44 minutes (03:57 to 04:41 UTC), beside the
sign-off runs of the same build. From ``summary.txt``, and from the views check
of ``kratie_mro``:

::

   PASS  timing kratie_mro_b1
   PASS  views kratie_mro_b1
   PASS  lef kratie_mro_b1
   PASS  gds kratie_mro_b1
   PASS  view_slow: 652 ports, the view at most 0.11 ps above (frh_handle[23] hold) and
         29.94 ps below (enq_data[92] hold) the layout

The hold margin step again raised no table in any of the three tops, at any
corner, and added the 1 ps margin alone. The three tops give the same figures
to within 0.01 ps, and so do the two partitions.

=====================================  ============================  ===========================
Figure                                 release 1.1 (a8656aa)         release 1.2 (6cbdc4a)
=====================================  ============================  ===========================
configurations, checks passed          4, 16 of 16                   5, 20 of 20
time, every file written               18 min (527a993)              44 min
partition view above the layout        0.50 ps (``qw_data[6]``)      0.83 ps (``qw_data[55]``)
partition view below the layout        0.63 ps (``scan_out[3]``)     5.26 ps (``rst_n``, setup)
top view above the layout              0.23 ps (``frh_handle[17]``)  0.21 ps (``scan_in[13]``)
top view below the layout, slow        26.23 ps (``enq_data[111]``)  29.94 ps (``enq_data[92]``)
reset pins, view's extra slack, slow   151.1 ps                      136.4 ps
flat slack of ``rst_core_n``, slow     579.3 ps                      491.5 ps
``clk_core`` arrival, func, slow (A0)  416.4 (355.6) ps              434.4 (372.7) ps
partition's arrival, func, slow        212.7 (175.7) ps              219.1 (187.1) ps
=====================================  ============================  ===========================

The enqueue inputs' hold now stands 0.06 ps inside the 30 ps bound below the
layout. Its growth was not traced, and a top rebuilt with a slightly different
layout can fail the views check on it. ``make handoff-check-cases`` ran at commit
dfc3da6, whose hand-off scripts are those of 6cbdc4a, and each of its ten bad inputs
failed as expected (``handoff check cases: PASS``). The GDS digests of all five configurations equal those of their
sign-off runs.

Hold of the top's views at ``enq_data[92]``
-------------------------------------------

On the release 1.2 layouts the three tops' views gave ``enq_data[92]`` 29.94 ps
less hold slack than the flat layout at the slow corner (18.74 ps typical,
12.74 ps fast), on the falling edge. Its neighbours ``enq_data[90]``,
``[91]`` and ``[93]`` stood within 1.1 ps of the layout. The flat layout's shortest hold path from the port runs through
five hold buffers and an AO32 into ``u_enqueue.skid_data[92]``, with 146.11 ps
of slack. The session that writes the view took a second path, into
``u_enqueue.out_data[92]`` through the AO32 cells ``_31420_`` and ``_31422_``,
whose A2 and A3 pins each share one net (``net165`` and ``_11775_``). The
router's timer takes two inputs on one net as switching together and shortens
the early delay of such a gate, which sign-off's timer and the timer that reads
the view do not do. The timer in the flat session gives these arcs 43.59 and
36.50 ps, and the view session gave them 28.64 and 21.79 ps:

::

   flat layout (sign-off's timer)
     469.529 v _31420_/A2 (AO32x1_ASAP7_75t_R)   43.589  513.117 v _31420_/Y
     513.419 v _31422_/A2 (AO32x1_ASAP7_75t_R)   36.496  549.914 v _31422_/Y
     600.663   data arrival time at out_data[92]/D       147.563   slack (MET)
   view session, release 1.2
     451.958 v _31420_/A2 (AO32x1_ASAP7_75t_R)   28.639  480.597 v _31420_/Y
     480.898 v _31422_/A2 (AO32x1_ASAP7_75t_R)   21.785  502.683 v _31422_/Y
     552.805   data arrival time at out_data[92]/D       121.826   slack (MET)

The two gates lost 15.74 and 14.97 ps each before the 5% early derate, and the
path arrived 30.30 ps earlier than with the inputs timed one by one. That path
then set the view's falling hold arc, 28.8 ps above the constraint that the
same session finds with the inputs timed one by one (the path into
``skid_data[92]``, as in the flat layout), and the harness that reads the view
took it as library hold time:

===========================================  ===========  ===========
``enq_data[92]``, falling, slow corner       release 1.2  fixed
===========================================  ===========  ===========
timer's hold constraint in the view session  238.43 ps    209.58 ps
view's hold table, first entry               239.42 ps    210.58 ps
library hold time in the views check         244.65 ps    215.81 ps
slack in the views check (flat: 146.11 ps)   116.18 ps    145.02 ps
view below the layout                        29.94 ps     1.10 ps
===========================================  ===========  ===========

The hold tables of ``enq_data[90]``, ``[91]`` and ``[93]`` did not change
(220.50 ps falling at ``enq_data[91]``). The 1.10 ps that remain are the 1 ps
hold margin of the delivered views and the reading of the table. This is a
fault of how the views were written, not a property of timing models, so the
top's view sessions now start from a router session script in the tools
folder that times each input alone (commit b00684e), and ``mk/handoff.mk``
runs every top view through it (commit 3645869). The bounds of the views check
are unchanged. The router's own lines are kept with the tools.

The top views and the views check of all five configurations ran again at
commit 0cae3f9 in a scratch build folder, which held a copy of the release 1.2
build's hand-off folder and links to its final databases. The partitions' views
were held as they stand (``make -o``), so that only the nine top view sessions,
their hold margin step and the read-back sessions of the views ran. Each top
took 36 to 38 s. The slow session rewrote each top's LEF, which equals the
release file byte for byte, and ``interface.txt`` of ``kratie_mro``, written
again from the new views, is unchanged.

===============  ======  ===============================  ===============================
Configuration    Corner  view below the layout, release   view below the layout, fixed
===============  ======  ===============================  ===============================
``kratie_mro``   slow    29.94 (``enq_data[92]``, hold)   1.61 (``scan_out[10]``, setup)
``kratie_mro``   typ     18.74 (``enq_data[92]``, hold)   1.26 (``scan_in[12]``, hold)
``kratie_mro``   fast    12.74 (``enq_data[92]``, hold)   1.15 (``cmp_data[29]``, hold)
===============  ======  ===============================  ===============================

B0 and B1 give the same figures within 0.01 ps. Before the fix 30 inputs of
each top lay more than 5 ps below the layout at the slow corner (22 typical, 13
fast), ``enq_data[108]`` (16.8 ps) and ``enq_data[111]`` (10.9 ps) among them,
and none do now.
The view above the layout is unchanged (0.11, 0.20 and 0.14 ps at the slow,
typical and fast corners, 0.21 ps typical in B1). The setup arcs of about 100
inputs moved by under 1 ps, and ``dsp_ready`` setup came from 2.31 to 0.06 ps
(typical) and from 2.77 to 0.05 ps (fast) below the layout. The partitions' views
check gave the figures of the release run (0.83 ps above, 5.26 ps below).

::

   PASS  view_slow: 652 ports, the view at most 0.11 ps above (frh_handle[23] hold) and
         1.61 ps below (scan_out[10] setup) the layout
   handoff views kratie_mro: PASS

===================================================  =======  ===========  ==================
Run                                                  Commit   Time         Result
===================================================  =======  ===========  ==================
``make handoff-views-CONFIG``, five configurations,  0cae3f9  2 min        PASS, 5 of 5
top views written again
``make handoff-check-cases``                         3645869  under 1 min  PASS, 10 cases
===================================================  =======  ===========  ==================

Not run: the whole of ``make handoff``, and the timing, LEF and GDS checks, whose
inputs did not change. The partitions' views are still written with the router's
default for tied inputs, because the top's layout is built on them. Their views
check stands within 0.83 ps above and 5.26 ps below the layout. The layout
stages run the router's timer with the same default, which was left as it is
because the 900 MHz layouts must not change. The integration notes and the
README still give the release 1.2 views' figures.

Release 1.3
-----------

``make handoff`` on the clean build of the release run (commit 4d90544) wrote and read
back the views of all seven configurations, the two of the 1G grade among them: 28 of 28
checks passed, in 57 minutes beside the sign-off runs. The top's views are characterised
with each input of a gate timed on its own (above), and stand at most 1.75 ps below the
flat layout in every top configuration, against 29.94 ps in release 1.2.

==============  ======================  ======================
Configuration   view above the layout   view below the layout
==============  ======================  ======================
mro_part        0.83 (typ)              5.26 (slow, ``rst_n``)
mro_part_b0     0.83 (typ)              5.26 (slow, ``rst_n``)
kratie_mro      0.20 (typ)              1.61 (slow)
kratie_mro_b0   0.20 (typ)              1.61 (slow)
kratie_mro_b1   0.21 (typ)              1.61 (slow)
mro_part_1g     0.43 (slow)             7.42 (slow, ``rst_n``)
kratie_mro_1g   0.21 (typ)              1.75 (slow)
==============  ======================  ======================

Release 1.4 landing
-------------------

``make handoff`` on the landing's working build (commit ead03c1; the B2 layout of 1d4d7e6
and the 1G top rebuilt from the B2 copy, every other database release 1.3's) built the
views of the eight configurations and passed all 32 checks in 37 minutes. The largest
differences of the two new tops' views from their flat layouts:

==============  ======================  ======================
Configuration   View above layout (ps)  View below layout (ps)
==============  ======================  ======================
kratie_mro_b2   0.20 (typ)              1.61 (slow)
kratie_mro_1g   0.25 (typ and fast)     1.79 (slow)
==============  ======================  ======================

B2's largest differences lie within 0.01 ps of B1's.

Release 1.4
-----------

``make handoff`` on the clean build of the release run (``make release`` at commit
5305d76; run at 2dd5346, whose changes no hand-off stage reads) built the views of the
eight configurations and passed all 32 checks in 37 minutes. Each configuration's largest
differences from its flat layout equal those of the working build above, and for the six
configurations that release 1.4 left unchanged, release 1.3's: at most 0.83 ps above
(``mro_part``, typical, hold at ``qw_data[55]``) and 7.42 ps below (``mro_part_1g``, slow,
hold at ``rst_n``).

==============  =====================================  =====================================
Configuration   view above the layout                  view below the layout
==============  =====================================  =====================================
mro_part        0.83 (typ, hold, ``qw_data[55]``)      5.26 (slow, setup, ``rst_n``)
mro_part_b0     0.83 (typ, hold, ``qw_data[55]``)      5.26 (slow, setup, ``rst_n``)
kratie_mro      0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b0   0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b1   0.21 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
kratie_mro_b2   0.20 (typ, setup, ``scan_in[13]``)     1.61 (slow, setup, ``scan_out[10]``)
mro_part_1g     0.43 (slow, hold, ``qw_data[58]``)     7.42 (slow, hold, ``rst_n``)
kratie_mro_1g   0.25 (typ, hold, ``rel_data[247]``)    1.79 (slow, setup, ``scan_out[3]``)
==============  =====================================  =====================================
