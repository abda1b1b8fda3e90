Closure after the revised limits and one drop flop per slot
=============================================================

The revised sign-off limits count each register file at its Liberty power alone, and the
partition lost 533 registers with one drop flop per slot (design review R13). Both levels
were then rebuilt and closed again. Each class of miss is given below with its cause, its
fix and the figures before and after.

Static IR drop
--------------

The locked limits had added 4 mW to the 5 mW of each register file's Liberty power, so the
partition ran at 77.1 mW and the top's drop was over its 2.0% share. With the register
files at their Liberty power, the smaller outline below and one drop flop per slot, the
partition runs at 44.3 mW, and the top counts each copy at that figure. The grid is
unchanged apart from the M6 pairs in the horizontal channel (below).

=================================  =====================  ==========================
Drop (sign-off ir)                 clean run, d1a2dab      clean run, c762b91
=================================  =====================  ==========================
partition, VDD and VSS             0.70%, 0.35%            0.23%, 0.26%
top, VDD and VSS                   2.32%, 2.71%            1.37%, 1.35%
sum of the worst drops (ir-split)  3.41%                   1.63%
partition power at the workload    77.1 mW                 44.3 mW
top power with the partitions      354.7 mW                207.6 mW
=================================  =====================  ==========================

The top's worst VDD point is now beside a top register file's clock buffer, and its worst
VSS point over ``u_part0``. The drop figures rest on the register files' typical-only
Liberty power and are estimates.

Partition outline
-----------------

At the 104.76 um outline of RTL freeze the partition with one drop flop per slot started
at 47.6%, outside the own check's band of 50 to 54% round the 52% starting figure. The
outline was derived again at 52%: 100.44 um square, 364 rows of core, with the M6 bands
at 5.58 um every 16.74 um. The top's outline follows from the abstract, 329.40 x 219.78 um
(72,396 um2, under the goal of 78,300 um2).

==================================  ==================  ==================
Partition                           104.76 um           100.44 um
==================================  ==================  ==================
utilization at floorplan            47.6%               51.8%
utilization routed                                      59.9%
setup WNS at SS, placed             68.6 ps             64.7 ps
setup and hold slack, sign-off                          +60.3 ps, +12.8 ps
==================================  ==================  ==================

Top routing: M5 spacing at the partitions' pin edge
----------------------------------------------------

The first top route on the smaller partitions ended with 16 M5 metal spacing markers, all
at y 104.10 um, just above the south partitions' pin edge (103.95 um), between a VSS M5
strap and a pin wire of a partition input (``qw_port[2]`` among them):

::

   violation type: Metal Spacing
       srcs: net:VSS net:net9772
       bbox = (82.3200, 104.0990) - (82.3440, 104.1630) on Layer M5

The core grid's M6 pairs were set out from the core's south edge at a 5.4 um pitch, and on
the new outline a VSS M6 strap fell at 104.16 um, so the M5 straps came down to it and
ended within end-of-line spacing of the pin wires. The M6 pairs now stand 2.7 um either
side of the horizontal channel's middle, and the route is clean (0 markers, setup WNS
45.2 ps at the final report).

Top: constant release outputs
-----------------------------

The first clean run at commit 45a29e0 failed two checks at the top, both on the twelve
release bits that are now formed at the ports (design review R14):

::

   FAIL  structure    5 of 6 items passed
         fail constant_output: 12 constant outputs not listed under [[allow]] ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rel_data[287] 0.1006 ns (at most 0.1)

Placement's repair had removed the synthesized buffers of these ports and left the eight
constant-0 bits on one net from a single tie cell and a BUFx12f, from lane 0 at the north
end of the east edge to lane 3 at its south end. Before the clock tree, each constant
output now gets a tie cell of its own beside its pin (``flow/kratie_mro/constant_ports.tcl``),
and both sign-off configurations of the top list the twelve bits under ``[[allow]]`` with
the reason. ``--only structure,electrical`` on the rebuilt top passed both, and the top's
setup WNS at the final report was 52.9 ps.

The next clean run (commit 398cfce) then failed ``parasitics`` on the twelve new nets:

::

   fail SS: 12 of 42020 loaded nets have no or partial parasitics (unrouted or open?):
        constant_rel_data[140]_net, constant_rel_data[141]_net, ...

A bracket inside a net name reads as a bus index in the parasitics, so the names no
longer matched. The nets are now named ``constant_rel_data_140_net`` and the like (commit
c762b91), and the clean run of that commit passed parasitics, structure and electrical at
both tops.

Result
------

``make signoff`` on a clean checkout of c762b91 (moved to 34f019b, which changes only the
own checks' scan tracer, before the own checks ran):

===========================  =================  =================
Configuration                Verdict            Open
===========================  =================  =================
mro_part                     SIGNOFF PASS
kratie_mro                   SIGNOFF OPEN       drc (``tool:`` row)
mro_part_b0                  SIGNOFF PASS
kratie_mro_b0                SIGNOFF OPEN       drc (``tool:`` row)
own checks                   all 9 pass
===========================  =================  =================

Not run
-------

The IR map picture was not committed, because the top's drop now meets its share without
a change to the grid.
