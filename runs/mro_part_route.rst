Partition clock tree and routing
================================

The partition is taken from its placed database through the clock tree, global and
detailed routing, fill cells and GDS, in about 3.5 minutes on five threads. The tree is
built on M5 wire values with LVT buffers and a 30 ps skew bound. The register files are
held off the clock net while it is built, and each then gets a BUFx12f beside its clock
pins, fed from the tree level nearest 10 ps before the flops' mean arrival. The first
full route met setup and routed clean, and sign-off found four faults in it.

Register file clocks
--------------------

In the first build each register file was hung from the nearest leaf feed through a
BUFx8. The two 25 fF clock pins made that buffer slow, the register files were clocked up
to 30 ps after the flops that write them, and the buffer's output slew passed the 80 ps
clock-path limit. Feeding a stronger buffer from a higher level of the tree fixed the
arrival, but two trunk nets then carried a long branch and reached 94 ps. A move up the
tree is now taken back when the new feed's slew passes 64 ps::

   clock_buffer_u_oq_0__u_macro9501: fed from clknet_3_3__f_clk_core, clock arrival 211.9 ps, feed slew 60.9 ps
   clock_buffer_u_oq_7__u_macro9508: fed from clknet_leaf_0_clk_core, clock arrival 193.7 ps, feed slew 42.9 ps

Scan enable tree
----------------

Sign-off measured 362 ps of slew at 1,280 scan enable pins in both modes. The functional
SDC holds ``scan_en`` low, so no repair in the flow saw a slew on its tree, and setup
repair then took most of its buffers out as untimed. The tree is now repaired after the
clock tree with the case analysis lifted, and held as it stands. Aimed at 80 ps, it still
left 619 pins over the limit at sign-off and 37 in the flow's own check after routing
(166 ps at worst), so it is aimed at 60 ps. A port without its own buffer
(``pc_valid[2]``, already so in the placed netlist) gets one at the same step.

Router markers
--------------

Two routes ended with three M4 spacing markers at ``u_oq[3]`` pin ``rdata_out[42]``,
which lies 24 nm from the macro's ground strap, and neither the routing session nor the
post-route repair cleared them. The flow now checks the routed database and routes the
marked nets again alone in a session without timing, from guides without capacity
derating, which cleared them.

Results
-------

Figures are from the flow's own reports with extracted wires (slow setup, fast hold),
its own slew check of the scan enable tree with the case analysis lifted (slow corner),
and the router's checker. Sign-off figures of the same layouts are noted where taken.

===============================  ===========  ===========  ===========
Run                              markers      clock fix    final
===============================  ===========  ===========  ===========
Setup WNS, slow (ps)             +52.6        +25.7        +75.1
Hold WNS, fast (ps)              +16.9        +16.7        +17.1
Clock-path slew over 80 ps       3 pins       0            0
Scan enable pins over 100 ps     619 (SO)     37           0
Ports without a buffer (SO)      1            0            0
Router violations                3, then 0    0            0
Cell area with macros (um2)      6,371        6,404        6,372
===============================  ===========  ===========  ===========

SO: sign-off's electrical check. Sign-off's slack check passed on the earlier layouts.
The setup dip in the middle run was on the completion lanes into the release register
(``lane_data_q[39]`` to ``pr_data[12]``); the final run has 75 ps there, and its cause
was not looked into.

Sign-off on the final layout (``--only timing,layout,decks,logic``, 14 minutes, 5 GB)
passed 18 checks, among them slack (setup 84.6 ps, hold 16.5 ps), electrical, routing,
drc and lvs. Two items stay open::

   FAIL  clocks  slew/func/TT: 62.749 ps (at most 60), g_port[2].u_refill.g_entry[2].entry[0]$_DFF_P_/CLK; 6 of 3719 pins over
   ERROR power, ir: the design's bench needs "top" and "files"

The six pins are the flops behind one clock gate, on a leaf net of 21 loads. A sink slew
limit of 65 ps on the tree builder (leaves aimed at 52 ps) should clear them, but in that
layout five scan enable pins came out at 111 ps after routing, and a scan enable aim of
50 ps then left ten pins over and one router marker. Neither was kept, so both faults
need a fix that holds over routing, not a tighter aim.

Global routing leaves no edge over its real track count, but about 380 gcell edges over
the derated capacity, mostly on M6 over the inner register file columns: the register
files close M1 to M4, so wires across them have only M6, a third of which is kept for the
top's bands.

Not checked here: power and IR drop, which need the bench of the partition, and the
bench, coverage, mutants and gate-level simulation for the same reason.
