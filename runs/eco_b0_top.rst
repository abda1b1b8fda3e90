B0 stepping ECO on the top
==========================

The top's B0 ECO is the partition's script (``eco/b0.tcl``) on the routed A0 top, routed
up to M7, with the B0 constraints of the top and the partitions timed by their B0 views.
The four partitions, the register files and the clock tree are frozen, and every A0 cell
is locked, so the repair only adds buffers.

The A0 top met hold at the fast corner with 11.9 ps to spare at 10 ps uncertainty, so the
ECO adds padding only where the router's repair finds the margin thin. The 26 transition
violations of A0 (with ``scan_en`` free) were on data nets and went in the first round.

Result on the A0 top database of 02:22
--------------------------------------

Figures from the ECO's own extraction, at 10 ps hold uncertainty and the 80 ps transition
limit:

============================== ============ ============
Figure                         A0           B0
============================== ============ ============
Setup WNS, slow                15.4 ps      16.2 ps
Hold WNS, fast                 11.9 ps      12.3 ps
Transition violations          26           3
Cells added / resized / moved  --           195 / 0 / 0
Share of cells changed         --           0.47%
Hold buffer area               --           0.20%
============================== ============ ============

The project's ECO limit check passed on the A0 and B0 DEFs (537 tree cells unchanged, the
eight macros in place), and the equivalence checker proved the B0 netlist equal to the A0
netlist register by register, with the partitions and register files compared at their
pins.

Sign-off with ``--only timing,layout,logic`` read 23.0 ps of setup and 12.2 ps of hold
slack. It passed frozen, equiv, rtl, slack (42 items), clocks, power, macros and corners,
and failed:

- ``electrical``: 3 pins over 80 ps at the slow corner, the outputs of the register file
  clock buffers (``clock_buffer_u_rc_0_u_macro11877/Y`` 81.15 ps). They are part of the
  frozen tree, so the cure belongs to A0.
- ``routing``: 35 M5 spacing faults between top wires and the partition outlines
  (``_07638_`` and ``u_part0`` at 148.860 120.117 um). Whether A0 has them too was not
  checked; the top was routed against an older partition abstract than the B0 one.
- ``crossings``: 226 crossings have no ``[[crossing]]`` entry, as in the A0 configuration.
- ``ir``: static drop 2.89% on VSS at ``u_rc_2``, against the top's share of 2.0%, on the
  grid of A0.
- ``sdc``: the scan ports had no ``[[timing.port]]`` budget in the configuration of that
  run. The A0 configuration has since added one, and the B0 configuration follows it.

DRC and LVS were not run. The partition's B0 layout changed after this run, so the top's
ECO runs again on the next build.
