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
