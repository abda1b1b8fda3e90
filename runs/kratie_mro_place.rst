Top placement with scan
=======================

The top was placed on the real partition abstract (104.76 um square) for the first time.
The outline script derived a die of 342.36 x 228.42 um, with both channels 11.88 um wide.
The 7,548 flops of the top were swapped to scan flops after the floorplan, and five chains
were stitched after the first global placement.

The first run stopped in the placed report on two faults. The supply check found no
terminal on VDD or VSS, because a top fed from bumps has no block pins. The floorplan now
places a bump pin on the M9 mesh at every bump site, and the sign-off power sources are
written from those pins. The timing check found 21 unconstrained endpoints (the first scan
input of each top chain and the 16 partition scan inputs), all behind the false path from
``scan_in``. That path was removed from the functional constraints, and the scan ports
keep their zero delay against their chain's clock.

==================================  ==================  ==================
Item                                First run           After the fixes
==================================  ==================  ==================
Supply check                        no terminals        75 bump pins
Unconstrained endpoints             21                  0
Scan chains 16..19 (clk_core)       1,866 flops each    1,866 flops each
Scan chain 20 (clk_bm)              84 flops            84 flops
WNS at SS, ideal clocks             +33.8 ps            +0.1 ps
TNS at SS                           0                   0
Hold WNS at FF, ideal clocks        +4.7 ps             +3.7 ps
Utilisation (partitions counted)    65.8%               65.8%
==================================  ==================  ==================

The timing change comes from the scan entry paths, which are now timed. The worst placed
path runs from ``u_core_port_reset.stage[2]`` to ``rel_valid[0]`` (+0.1 ps), because one
port reset copy gates the handshakes on the west edge and the release valids on the east
edge. Repair after the clock tree takes it to positive slack, but a copy for each edge
would remove the long wire.
