B2: the deferred-count hold as a metal-only ECO of the top
==========================================================

B2 maps the hold of ``mro_count_bank`` onto the spare gates of the top's routed B1
database, routes the patch nets on M1 to M6 with every other wire held, and finishes the
database with the flow's last steps (``make eco-b2``). The mapping and the nets it uses
are recorded in the search record (B2: the issue term and the room in the B1 netlist).
Both proofs pass: the patched B1 netlist and the routed B2 netlist are each equivalent to
the netlist resynthesised from the B2 copy, and the unpatched B1 netlist is proved
different from it. The frozen check keeps every one of the 138,236 components of B1 and
finds the changed nets on M1 to M6 only.

The patch cannot meet B0's bars with the spares near the banks. Four attempts were
made, each from a cause read off the one before; the figures are the router's own
timing after the patch, from parasitics extracted from the routed wires (setup at SS,
hold at SS and FF), and the transitions of the patch nets at SS.

=============================== ========= ========= ========= =========
Figure                          Attempt 1 Attempt 2 Attempt 3 Attempt 4
=============================== ========= ========= ========= =========
Spare cells used                38        46        49        49
Patch nets routed               96        105       108       107
Worst setup, bank 0 queues (ps) -85.3     -23.0     -10.8     -10.7
Worst setup, bank 1 queues (ps) -71.2     -15.1     -15.8     -15.7
Worst setup, bank 2 queues (ps) 1.6       -10.0     -12.6     -10.6
Worst setup, bank 3 queues (ps) 0.9       7.4       5.9       5.6
Worst setup, credit return (ps) -21.0     4.1       5.4       3.5
Worst hold at the endpoints     37.0      37.1      37.1      37.1
Pins over 80 ps (router)        99        85        87        36
Worst patch net transition (ps) 152.9     140.0     137.2     120.3
=============================== ========= ========= ========= =========

Attempts 3 and 4 were also run through the sign-off command (``kratie_mro_b2``), whose
extraction and timer read less setup loss than the router's:

================================ =================== ===================
Sign-off figure                  Attempt 3           Attempt 4
================================ =================== ===================
Setup at SS (func)               -4.7 ps, 2 endpoints -4.1 ps, 1 endpoint
Hold at FF                       met, not recorded    +8.9 ps
Pins over 80 ps at SS            70, worst 135.8 ps   32, worst 117.9 ps
Pins over 80 ps at TT            6, worst 86.6 ps     none
Frozen against B1                pass                 pass
Planted faults                   not reached          both caught
Verdict                          stopped after the    SIGNOFF FAIL on slack,
                                 layout checks        electrical and drc
================================ =================== ===================

The B1 figures at the same endpoints were 66.5 to 117.1 ps of setup at the queues and
223.1 ps at the credit return.

Attempt 1 (commit 9c4e2b5) formed the lack of room with one OAI21, the count's upper
bits with a NOR4 and a NOR3 into a NAND3, and corrected each issue gate's output with an
AND2 or an OR2, every gate placed by its distance to the nets it joins. The worst path ran
from R4's push through the demand's adder (the carry arrives at about 820 ps of the
1,111 ps period) into the hold, the issue gate and the decrement queue's fill adder,
and the patch added 141 ps to it over three gates and two strong buffers.

Attempt 2 moved the late carry to the last gate but one (the early part, the count and
the fill bits, into a NAND3 near the count's flops; the hold an AOI21 near the issue
gates; the AND-form correction a NOR2 with the inverter on the early side), let each
gate take the island of the cell its hint names, and let an input take the nearest of
the nets that carry its value. The carry's path through the patch fell to 79 ps.

Attempt 3 (commit bbd76fa) gave strong buffers only to nets over 20 um instead of 10 um,
because the buffer on each corrected issue net cost 36 ps for a wire of 10 to 15 um. It
gained 12 ps in bank 0 and lost 3 ps in banks 1 and 2, where the unbuffered nets run
further.

Attempt 4 (commit 1d4d7e6) read the sign-off run of attempt 3, whose 70 pins over 80 ps
were almost all on the count taps of SDFHx1 flops. Most count bits also have a copy
driven by a buffer in the counter's logic, so each NOR input
may take such a copy, and a copy driven by a flop counts at twice its distance. The pins
over 80 ps fell to 32 at SS and none at TT. The rest lie on the bits that only their flop
carries: bank 3's bits 2 to 5 and 8, bank 1's and bank 2's bit 8 and bank 0's bits 5 and
7, and on the next scan flop's input on those nets.

The limit is the layout of the banks against the islands. The spare islands stand on a
30 um grid, the taps from the count's flops of each bank to the nearest one route 11 to 23 um, and
the flops are SDFHx1 cells whose outputs were already estimated at 30 to 59 ps in B1.
Each bank needs seven of them at its NOR gates, and most such taps end over 80 ps (in attempt 3 the fill bits of bank 0 ran 37 um and reached 137 ps). No net of the B1
netlist carries a product of the count's bits (searched over every subset of two to seven
bits), so the taps cannot be shortened, and a metal-only change may not resize the flops.
On the timing side, the hold depends on the room, which the B1 netlist forms only at the
end of the demand's adder, so the issue of every bank now waits for that carry.

B2 is therefore listed open (pending rows of ``kratie_mro_b2``): its sign-off run ends on
slack (one endpoint, -4.1 ps), electrical (32 pins over 80 ps at SS) and the DRC
``tool:`` row of the other tops. The database of attempt 4 stands as the B2 layout; the 1G top takes the same change in its base
and closes at 1.000 ns (Speed grade 1G). Tables of the patch of attempt 4 are in
``runs/eco_b2_top_tables.rst`` and its picture in ``runs/eco_b2_top.png``.
