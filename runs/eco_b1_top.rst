B1 metal-only ECO of the top
============================

Stepping B1 is made on the top's routed B0 database with metal and vias alone. ``make
eco-b1`` reads the patch of ``make b1-patch`` (``build/b1/patch.json``), places each patch
gate on a free spare of its function, routes only the nets whose pins changed and finishes
the database with the stock flow's last steps in ``build/eco_b1/kratie_mro``, as the B0
ECO does. No cell is added, removed, moved or resized.

Stage
-----

``eco/b1_patch.tcl`` runs in the router's shell on the B0 database. It extracts the B0
wires, reads the B1 constraints, which hold the bars of B0 (``constraints/kratie_mro_b1_func.sdc``), with the slow and
fast Liberty and the partition's B0 views, and logs the slack at the patch's endpoints
before any spare is chosen. Each gate then takes the free spare that is nearest, in sum, to
the nets it joins: an existing net counts from its nearest pin, a new net from each pin it
will reach. The placement runs twice, so that gates between two patch gates settle between
them.

Each patch net is budgeted for slew at the slow corner against 80 ps. A net whose half
perimeter passes 10 um gets the strong buffer (BUFx4) of an island within one hop of its
driver, or of the pin where it leaves its old wires, longest net first. After the edits the
timer estimates the new wires. A net above 60 ps then gets a repeater within one hop: a
free strong buffer, or an island's two inverters in series. The used spares leave their
tie nets, the rewired pins leave their nets, and every net that gained or lost a pin loses
its wires. The script stops if such a net had wires on M7 or above.

``eco/b1_route.tcl`` routes in a scratch session read from the patched DEF, since turning
nets into special nets is known to crash in a session opened from the database. Every net
outside the patch is made a special net whose special wires are its own segments and vias,
exactly as routed, so the router treats them as fixed and neither reroutes nor moves them.
Wire type FIXED and dont_touch on ordinary nets do not stop it. Only the patch nets are
then routed, on signal layers M2 to M6 with pin access on M1, and the router's fault
report must be empty. Their wires are written op by op
and ``eco/b1_finish.tcl`` replays them into the patched database, which keeps every other
wire as B0 has it. It extracts the result and times it as before, and writes the
database as ``6_1_fill.odb`` for the flow's last steps.

``scripts/check_b1_frozen.py`` compares the B1 DEF with the B0 DEF: outline, rows, pins,
components, blockages and supply wiring must be identical, and no net may change wiring
on M7, M8, M9 or the vias between them. Its cases in ``tests/cases/b1_frozen_*`` (a moved
spare, a new M7 wire) fail it (``make check-b1-frozen-cases``). ``make b1-record`` writes
the tables below and the picture from the last run.

Result
------

The release 1.2 build (``make signoff`` at commit 6cbdc4a) gave the same patch on the
same spares, with the endpoint slacks, lengths and slews of the run described here; its
comparison kept 138,236 components, because its B0 holds fewer cells since the B0 ECO pads
no end that meets the hold margin. The included tables are from that build, and the
summary table below from the run at commit cdb283f, on the B0 top with the spare islands
of that commit (53 islands at the top, about 24 um apart in the west strip), with the patch that ``make b1-patch`` computed on
the same build: five gates in two levels (or2, two inverters, two oai21) and two rewired
pins. The stage took under two minutes at four threads with the B1 source, resynthesis and
patch, of which the scratch session (about 41,000 held nets) took seconds.

========================================= ============ ============
Figure                                    B0           B1
========================================= ============ ============
Setup slack at ``op_value[0]`` (slow)     412.8 ps     347.4 ps
Hold slack at ``op_value[0]``             59.8 ps      55.5 ps
Setup slack at the ERR_CFG count (slow)   239.2 ps     220.4 ps
Hold slack at the ERR_CFG count           43.3 ps      43.3 ps
Setup WNS, flow's final report            31.6 ps      33.9 ps
Hold WNS, flow's final report             9.0 ps       9.0 ps
Transition violations (ECO's timer)       0            0
Worst patch net slew (slow)               --           62.8 ps
Longest patch net                         --           36.6 um
Nets routed (rerouted and new)            --           15 (8 and 7)
Layers of the patch nets                  --           M1 to M6
Components changed                        --           0
========================================= ============ ============

.. include:: eco_b1_top_tables.rst

.. image:: eco_b1_top.png

The picture shows the patched region (10.5 to 48.7 um by 104.0 to 119.8 um) with only the
patch nets drawn. The two used islands are i008 (left, next to the fan-out and first-bit
registers) and i009 (right, next to ``op_value[0]``); the whole tie net of each is lit.

At cdb283f the comparison with B0 passed: 138,304 components kept, 8 nets rerouted and 7 new, every
other net identical, and no wiring changed on M7 and above. OpenROAD's DRC checker over 0
to 100 um by 85 to 135 um of both DEFs found the same 82 markers in each, none on a patch
net. The router's antenna check found no violation in B1, as in B0. ``make equiv-eco-b1``
proved the routed B1 netlist, strong buffers and unused spares included, equal to the
resynthesised B1 netlist register by register, with ``scan_en`` held at 0 and the scan
outputs taken off both.

Findings
--------

Four nets over 10 um stay without a strong buffer, because an island holds one and the
two islands of the patch spent theirs on ``b1_n1`` (29.4 um) and on the tapped first-bit
net ``_02989_``, whose estimated slew passed the 60 ps target. Their routed slews are 42.2
to 59.3 ps. The worst patch slew is 62.8 ps, on the tapped net ``_24373_``.

An earlier build with 35 islands at the top put the same patch on three islands, with
three strong buffers, and reached 72.5 ps on a tapped net. A trial there with a stand-in
patch of seven gates, whose zero detect tapped the eight QN nets of the enqueue fan-out
registers directly, broke the 80 ps limit on several of those nets (up to 126 ps at SS):
the registers are x1 scan flops with loaded outputs (B0 slews 23 to 49 ps), and the second
four-input gate sat 17 um away. Routing added up to 17 ps to the estimated slews there,
which sets the 60 ps target.

Not run: sign-off of B1 (the branch has no B1 configuration yet), and DRC or LVS of the
whole GDS.
