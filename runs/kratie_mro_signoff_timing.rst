Top sign-off timing on the routed layout
========================================

Sign-off timing was run on the routed top, with the partition timed by views written from
its routed database. Functional timing is met at every corner, and the clock checks pass.
The electrical check passes once each register file has a clock buffer of its own (see the
clock tree record). Two groups still fail, and both come from the constraints.

===========================  ===========  ===========  ===========
Figure                       SS           TT           FF
===========================  ===========  ===========  ===========
Setup slack, func            +40.2 ps     +176.5 ps    +248.2 ps
Hold slack, func             +41.5 ps     +25.8 ps     +16.9 ps
Recovery slack, shift        -2,518 ps    -2,178 ps    -1,982 ps
Removal slack, shift         -31 ps       -26 ps       -22 ps
===========================  ===========  ===========  ===========

Clock skew is 37.8 ps, the port registers lie within 15.1 ps of the mean arrival (30 ps
allowed), the mean latency is 388 ps and the worst clock slew at TT is 42 ps. The hold
slack of 16.9 ps at FF leaves 11.9 ps once the B0 stepping raises the hold uncertainty
from 5 to 10 ps.

The shift constraints give the reset pins a data budget of 2,500 ps against the mean
arrival. ``rst_core_n`` then reaches the clk_bm synchronizer ``u_core_reset_bm`` under the
1,111 ps bound between the clocks and fails recovery, and ``rst_bm_n`` fails removal at
``u_bm_port_reset``. The functional constraints treat both pins as asynchronous, and the
shift constraints need the same. The sdc check also refuses the scan ports' zero delay in
functional operation, which no positive budget backs. The configuration now asks for
300 ps each way, which the constraints must give.

Not run: the whole sign-off (power, IR drop, DRC, LVS, crossings, equivalence), because
the partition's own views were not yet refreshed from its routed database and its whole
run had not passed.
