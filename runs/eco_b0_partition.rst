B0 stepping ECO on the partition
================================

The B0 stepping raises the hold uncertainty from 5 to 10 ps and holds data transitions
to 80 ps. ``eco/b0.tcl`` applies it to the routed A0 partition with the B0 constraints
(``constraints/mro_part_b0_func.sdc``). Every A0 cell is locked and the clock nets, the
tree drivers, the registers and the register files are also marked dont_touch, so the
repair can only add buffers. The first round repairs slew and hold on the extracted A0
wires, legalizes the new cells, and routes only the nets whose pins changed. The router's
repair on routed wires then finishes the nets whose new wires go round the register
files.

Three attempts decided the present form of the script:

- A first round alone, repeated until no slew was left, piled buffers onto one net that
  runs round ``u_oq[3]``: 130 um of wire for 31 um between its pins, so each estimate was
  short and each round added more. Setup fell from 48.7 to -114.6 ps after three rounds.
  The router's repair places a repeater where such a wire turns, and closed it in one round.
- With the drivers of the failing nets free to resize, 41 cells were resized and six of
  them moved, by up to 1.35 um. That is within the stepping's 2 um, but sign-off's
  ``frozen`` placement check counts any move. Locking every A0 cell gave the same timing
  with buffers alone, so the ECO now resizes and moves nothing.
- Sign-off reads the slew on the ``scan_en`` tree, which case analysis hides from the
  repair (1,280 pins over at A0). The repair now runs with ``scan_en`` free and a false
  path from it, which also brings the shift-mode hold of the scan inputs into the repair.
  A later A0 marks that tree dont_touch; the ECO clears the marks of A0 and sets its own.

Detailed routing can end in spacing faults at the east pins of ``u_oq[3]`` (x 35.70 um,
16 nm from the register file's M4 supply strap). The script routes again every net
within 1 um of a fault, up to four times.

Result on the A0 database of 03:32
----------------------------------

Figures at 10 ps hold uncertainty and the 80 ps transition limit, from the ECO's own
extraction before and after; the B0 sign-off (``--only timing,layout,logic``) read
84.6 ps of setup and 11.9 ps of hold slack.

============================== ============ ============
Figure                         A0           B0
============================== ============ ============
Setup WNS, slow                83.2 ps      75.4 ps
Hold WNS, fast                 11.6 ps      12.1 ps
Transition violations          46           0
Cells added / resized / moved  --           246 / 0 / 0
Share of cells changed         --           0.83%
Hold buffer area               --           0.45%
============================== ============ ============

The project's ECO limit check passed on the A0 and B0 DEFs, and the equivalence checker
proved the B0 netlist equal to the A0 netlist register by register, with ``scan_en``
free::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, assuming boxes, compared at their pins alone: 8

Sign-off passed frozen, routing, electrical, slack, power, equiv, rtl and sdc, and failed:

- ``clocks``: clock pin slew at the typical corner 61.9 ps against 60 ps, six of 3,719 pins
  (``g_port[2].u_refill.g_entry[2].entry[0]``). The tree is frozen, so this is A0's tree.
- ``ir``: static drop 1.58% on VDD and 1.65% on VSS at ``u_oq[5]``, against the
  partition's share of 1.0%. The grid is A0's and the ECO adds 18 um2 of buffers.

The same ECO on the A0 of 02:50 gave 206 buffers (0.70%) and the same two failures. DRC,
LVS and the whole run were not run: another whole sign-off was running.

A0 database of 03:24
--------------------

On the next A0 the ECO stopped. That A0 already holds a spacing fault on ``_03904_`` at
``u_oq[7]``. The router moved that wire, and four routes left three faults at the east
pins of ``u_oq[3]``, each time on another net::

   violation type: Short
       srcs: net:_03896_ net:VSS
       bbox = (35.7160, 43.3920) - (35.7520, 43.4160) on Layer M4

The cure lies in the placement of the register file column, as at the top, where moving
the column so that the M5 track lies 6 nm east of the pin centres closed the route.
