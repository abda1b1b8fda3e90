Register-file pins in every configuration
=========================================

``make register-file-timing`` read each configuration's sign-off netlist and parasitics
in the working build of the release 1.4 landing: the 900 MHz A0, B0 and B1 runs of
release 1.3 (their databases unchanged), the B2 run of commit 1d4d7e6, the 1G partition's
run of release 1.3 and the 1G top's run on its layout rebuilt from the B2 copy. The
report folder is ``build/register_files``. Run again on the clean build of the release 1.4
run (``make release`` at commit 5305d76), it wrote the same sixteen reports and summary,
byte for byte. Clock arrivals are the register files' clock
pins against the mean of the flops', at SS; the gated clocks are aimed about 10 ps ahead
(design review R23).

============= ============= ============ ============ ============ ================
Configuration Input setup   Input hold   Output setup Clock slew   Clock pins vs
              SS (ps)       FF (ps)      SS (ps)      SS (ps)      flops, SS (ps)
============= ============= ============ ============ ============ ================
mro_part      214.8         14.2         697.8        42.2         17.9 ahead
mro_part_b0   213.3         9.2          697.8        42.2         17.9 ahead
kratie_mro    543.6         18.1         781.5        41.5         7.0 ahead
kratie_mro_b0 543.6         13.1         781.5        41.5         7.0 ahead
kratie_mro_b1 543.6         13.1         781.5        41.5         7.0 ahead
kratie_mro_b2 543.6         13.1         781.7        41.5         7.0 ahead
mro_part_1g   207.2         16.9         542.1        41.9         3.5 behind
kratie_mro_1g 374.1         20.0         675.8        42.3         3.8 ahead
============= ============= ============ ============ ============ ================

Every clock pin stays well under the 80 ps limit and every pin meets setup and hold.
The 1G partition's register files are clocked 3.5 ps after its flops' mean, short of the
aim; setup and hold at their pins hold with the margins above. The B2 patch moves no
register file's figure by more than 0.1 ps.

The cause lies in the choice of feeds at the tree step (the hook that hangs each register
file's clock buffer on the register tree, whose lines stand in the 1G partition's tree log
of release 1.3's database). Each buffer may take its nearest leaf's net or one of the two
nets above it, and six sizes; each step up the tree moves the arrival by a whole stage.
In the 1G tree the flops' mean came to 192.0 ps at that step, and the aims to 195.7 to
197.7 ps (the mean of each register file's launching flops, less 10 ps). The choice of
the second pass:

================ ======================== ============ ========= ==============
Register file    Feed                     Arrival (ps) Aim (ps)  Feed slew (ps)
================ ======================== ============ ========= ==============
``u_oq[0]``      first trunk level        205.3        196.2     64.0
``u_oq[1]``      root net                 168.6        196.8     52.8
``u_oq[2]``      leaf                     240.5        197.0     76.0
``u_oq[3]``      root net                 167.1        196.8     52.8
``u_oq[4]``      leaf                     244.4        197.7     73.1
``u_oq[5]``      leaf                     235.8        195.8     76.0
``u_oq[6]``      leaf                     238.6        197.6     73.1
``u_oq[7]``      first trunk level        200.1        195.7     64.0
================ ======================== ============ ========= ==============

Four register files keep their leaf's feed and arrive 39 to 47 ps after their aim; two
take the root net and arrive 28 to 30 ps before it. The feeds above those four leaves
were not taken, either because their slew would pass the hook's 64 ps bound for a feed
above the leaf or because they came out further from the aim (the log names only the
choice). The mean over the eight, 212.6 ps, is 20.6 ps after the flops' mean at the tree
step, and 3.5 ps after it once routed and extracted. The 900 MHz partition's choice
spreads less (192.0 to 222.4 ps against aims of 214.5 to 216.5 ps), and its mean ends
ahead. A finer choice (a delay cell, or a feed from the middle of a trunk net) would be a
change of the hook and of the 1G partition's database, which release 1.4 keeps; it is
left open.
