Register-file clock gating
==========================

Release 1.0 clocked all 36 register files in every cycle. Their Liberty charges
1.345 pJ on every edge of each clock pin, so each macro took 4.84 mW whatever it did,
and the macros were 39.8 of a partition's 44.3 mW and most of the block's 207.6 mW.
Release 1.1 gates each macro's read and write clock by a strong gate (ICGx8DC) of its
own, enabled by the read or the write enable, placed beside the pin, and aimed about
10 ps ahead of the registers that launch into the macro (specification, sections
Memories and Register-file clocks).

The figures below come from the sign-off runs of release 1.0 (clean run of commit
c762b91) and of release 1.1 (one clean build: partitions at commit f679a2d, tops at
commit 7b79717, whose partition inputs equal those of f679a2d). They rest on the
register files' Liberty power and typical-only timing view, and are estimates.

Power
-----

Sign-off power at the bench's workload, typical corner, in mW
(``scripts/signoff_figures.py`` on each run's report). The limits of release 1.1 add
4 mW to every register file for the IR drop analysis (``power.macro_mw``), so the
comparable figure is the workload power, which takes that back out. Release 1.0
counted the macros at their Liberty power alone.

===========================  ==========  ==========  ==========  ==========  ==========
Group                        1.0 part.   1.1 part.   1.0 top     1.1 top     1.1 top B0
===========================  ==========  ==========  ==========  ==========  ==========
sign-off power               44.34       37.97       207.56      183.44      183.46
less 4 mW a register file    44.34       5.97        207.56      39.44       39.46
clock                        1.15        0.96        2.61        2.71        2.71
sequential                   1.99        1.95        5.48        5.42        5.42
combinational                1.42        1.38        2.21        2.19        2.19
macro (with 4 mW each)       39.78       33.67       197.26      173.12      173.14
leakage (in the above)       1.04        1.04        0.53        0.53        0.53
===========================  ==========  ==========  ==========  ==========  ==========

The top's macro group holds the four partitions. A partition's eight register files
now take 1.67 mW of Liberty power, against 39.78 mW, and the block's workload power is
39.4 mW against the goal of 54 mW (partition 5.97 against 8.5). The partition B0 run
gives the same figures within 0.01 mW. The planted fault that ties both enables of
``u_oq[0]`` high took the partition's workload power to 10.75 mW, and the goal caught
it (sign-off faults).

Static IR drop
--------------

===================  ==========  ==========  ==========  ==========
Level                1.0         1.1         1.1 B0      share
===================  ==========  ==========  ==========  ==========
partition            0.26%       0.23%       0.23%       1.0%
top                  1.37%       1.15%       1.16%       2.0%
both (own ir-split)  1.63%       1.38%                   3.0%
===================  ==========  ==========  ==========  ==========

Every register file counts at 4 mW over its Liberty power in 1.1, so each order-queue
macro stands at about 4.2 mW and each count bank at about 5.3 mW, against about 5 mW
each in 1.0.

Register-file pins
------------------

``make register-file-timing`` times each configuration's sign-off netlist with its
sign-off parasitics and constraints at SS and FF, and gives the worst slack at the
register files' inputs and outputs, the worst transition at their clock pins and the
mean clock arrival at those pins beside the mean at the flops. Figures in ps; release
1.0 from the same script on the clean run of c762b91. B0 uses its own constraints
(hold uncertainty 10 ps).

=================  ======  ============  ============  ============  ===========  =================
Configuration      Corner  input setup   input hold    output setup  clock slew   arrival, macros
                                                                                  and flops
=================  ======  ============  ============  ============  ===========  =================
mro_part 1.0       SS      250.3         80.8          703.0         51.7         204.3, 202.7
mro_part 1.1       SS      192.7         67.5          697.6         43.0         197.3, 211.3
mro_part 1.0       FF      656.7         13.0          745.8         30.8         122.3, 120.5
mro_part 1.1       FF      622.7         13.9          760.7         20.7         110.9, 124.6
mro_part_b0 1.1    SS      192.6         76.7          697.7         42.9         197.3, 211.3
mro_part_b0 1.1    FF      622.7         12.7          760.7         20.7         110.8, 124.6
kratie_mro 1.0     SS      555.2         114.5         796.5         53.2         399.3, 407.7
kratie_mro 1.1     SS      535.3         95.5          788.5         41.5         410.7, 421.1
kratie_mro 1.0     FF      806.8         20.7          811.5         39.1         238.9, 236.5
kratie_mro 1.1     FF      789.2         20.0          810.8         19.5         237.2, 241.1
kratie_mro_b0 1.1  SS      535.3         90.5          788.5         41.5         410.7, 421.1
kratie_mro_b0 1.1  FF      789.2         15.0          810.8         19.5         237.2, 241.1
=================  ======  ============  ============  ============  ===========  =================

The macros are now clocked 14 ps ahead of the partition's flops on the mean and 4 to
10 ps ahead at the top, where release 1.0 clocked them 2 ps after the flops. Hold at
their inputs is met at FF in both steppings, by 12.7 ps at worst (partition B0), which
still holds if the register file's 50 ps hold time were derated by the 10% that the
specification applies to its delays (review finding R27). The transition at the gated
pins is at most 43.0 ps at SS. The own clock-slew check reads every clock pin of the
flat block: its worst is 74.4 ps at SS, on a trunk buffer of the top, and 73.1 ps in
the partition at the clock pin of ``u_oq[3]``'s read gate, which a BUFx2 feeds; both are
under the 80 ps limit.

The clock-tree step's log gives each macro's choice. In the partition six of the eight
buffers are BUFx2 on the trunk net ``clknet_1_0_0_clk_core`` and land within 11 ps of
their aim by the placement estimate, and ``u_oq[0]`` and ``u_oq[1]`` are 15 and 6 ps
late. At the top ``u_rc_0`` and ``u_rc_1`` land within 4 ps, ``u_rc_2`` 15 ps late and
``u_rc_3`` 36 ps early, the nearest that one step of the tree and six sizes allow.

Layout
------

The routed partition (``runs/mro_part.png``) and top (``runs/kratie_mro.png``) of
release 1.1 show the gates as cells beside each macro's pin edge; at the pictures'
scale they are not told apart from the logic around them.

Not checked
-----------

The variant with an x1 gate and a clock buffer (``CLOCK_BUFFER``) was neither built
nor simulated. The own flat timing in mode shift leaves the gated registers and the
register files untimed (review finding R26); sign-off times them. The per-macro clock
aim is judged by its log and by the means above, not by a limit.
