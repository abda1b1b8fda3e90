Power grids, clock leaves and the register-file columns
=======================================================

The whole sign-off runs of the first pass left three misses on the two A0 levels: the
partition's IR drop (1.58% VDD, 1.65% VSS against its 1.0% share), the partition's
clock-pin slew at the typical corner (62.7 ps against 60 ps), and the top's IR drop
(6.91% VDD, 8.82% VSS against 2.0%). B0 inherited the first two, and the top's B0 broke
the 80 ps limit at its register-file clock buffers. The fixes were judged on the routed
layouts with partial sign-off runs (``--only``) before the whole flow was run again.

Partition IR drop
-----------------

The sign-off drop analysis draws each register file's 4 mW from the middle of its 45 M4
supply straps (0.096 um). The only path to M6 was one core M5 strap of 0.12 um crossing
each macro, which dropped up to 4 mV on each 0.77 um segment::

   4.00 mV  M5 x 98.772 y 90.258-91.200  1.10 mA
   3.63 mV  M5 x 98.772 y 66.048-66.816  1.23 mA

The register files' macro grid now lays three M5 pairs of 0.312 um over each macro, with
vias onto the M4 straps and onto the M6 straps. The pairs keep 1.3 um from both edges:
placed 0.2 um from the pin edge, the first trial left one net open at a register-file
pin after the route check's re-route.

Top IR drop
-----------

The same analysis draws a partition's current from the middle of each of its M6 supply
straps (0.288 um wide, 104.76 um long). The top's M7 straps stood 2 um (VDD) and 5.2 um
(VSS) from those middles, and that one piece of partition strap dropped 25 to 30 mV of
the 48 mV::

   29.52 mV  M6 x 112.860-121.664 y 87.852  2.54 mA
   24.23 mV  M6 x 110.864-112.860 y 87.852  9.20 mA

M7 now comes in VDD and VSS pairs at 9.72 um, each straddling a line through the middle
column of a partition, twelve pitches apart. M8 and M9 carry only supply, so their
1.6 um straps went from a 10.8 um to a 5.4 um pitch. The bumps keep their 43.2 um pitch
on each rail; each pad now has pins on the three straps of its rail under it, and the
sign-off sources give five points on each pin in place of three on one strap. The top's
register files are clocked through an LVT BUFx16f: the RVT BUFx12f gave 80.6 ps at the
slow corner on their 50 fF.

Clock leaves and scan enable nets across the register files
-----------------------------------------------------------

The slow leaf had its flops on both sides of ``u_oq[2]`` and was routed 70 um round the
column. Two fixes were tried and dropped:

- moving the far flops to a buffer of their own fed from the same net: the detour moved
  to the clock gate's output, and sign-off found 125 ps at the leaf buffers' inputs;
- a BUFx24 on each leaf that straddles a register file: the clock-pin slew passed, but
  the gate's output net still ran 170 um for a span of 44 um (136 ps at the leaf
  buffers), and scan enable nets reached 143 ps.

The cause was the column itself: two abutted register files block M2 to M4 for 67 um,
and M6 over them is narrow beside the reserved bands. The two macros of each column now
stand 6.48 um apart. The BUFx24 on straddling leaves is kept, and the router's repair
after routing now gets one limits-only round on the scan enable tree, which is held
from the clock tree step on.

Results
-------

Partition figures are from ``signoff run signoff/mro_part.toml --only
clocks,power,ir,grid,routing,electrical,slack`` on the layout of commit d8bd450. Top
figures are from ``signoff run signoff/kratie_mro.toml --only
grid,power,ir,electrical,clocks,slack`` on a top built with the scripts of commit
f7d6668 around the leaf-split trial of the partition, whose abstract has the same pins
and supply straps. That run found no whole run of the partition on its GDS and counted
the partitions at no power, so its drop is the top's own 46.5 mW alone. It sat at the
four reference-count register files (11.3 mV on VSS), which led to the same M5 straps
over them as in the partition (commit d1a2dab).

===============================  ============  ============  ============  ============
Figure                           part before   part after    top before    top after
===============================  ============  ============  ============  ============
IR drop VDD                      1.58%         0.70%         6.91%         1.28% (own)
IR drop VSS                      1.65%         0.35%         8.82%         1.61% (own)
Clock-pin slew at TT (ps)        62.7          met           met           met
Pins over a slew limit           0             0             0             0
Setup slack, SS (ps)             +84.6         +86.4         +32.9         +42.4
Hold slack (ps)                  +16.5         +10.7         +14.1         +10.7
===============================  ============  ============  ============  ============

Not judged here: the top's drop with the partitions' current, drc, lvs, gatesim,
mutants, the B0 levels and flat timing, which the whole runs of ``make signoff`` cover.

Whole runs
----------

``make signoff`` from a clean checkout of commit d1a2dab, with the partitions counted at
the 77.1 mW of their own run:

============================  ===============  ===============
Figure                        partition        top
============================  ===============  ===============
Verdict                       SIGNOFF PASS     FAIL: ir, drc
IR drop VDD                   0.70%            2.32%
IR drop VSS                   0.35%            2.71%
Clock-pin slew at TT (ps)     42.0             41.1
Setup slack, SS (ps)          +86.4            +46.5
Hold slack (ps)               +10.7            +14.8
============================  ===============  ===============

The top's drop still sits at the middle of the partitions' M6 straps::

   5.39 mV  M6 x 112.860-113.260 y 122.724  10.2 mA   (VSS, u_part0)
   7.31 mV  M6 x 229.100-229.500 y 87.852   13.8 mA   (VDD, u_part1)

and the M7 strap of the middle column stands 9 to 14 mV from the bumps, against 4 to 6 mV
for the straps one pitch away. Each register file counts at 9 mW there, its Liberty power
and the 4 mW of the locked limits, where the requirements assume 4 mW. Not tried: wider
partition M6 straps, a second M7 pair at each middle column, and bump columns through the
partitions' middles.
