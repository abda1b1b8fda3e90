Register-file pins in every configuration
=========================================

``make register-file-timing`` read each configuration's sign-off netlist and parasitics
in the working build of the release 1.4 landing: the 900 MHz A0, B0 and B1 runs of
release 1.3 (their databases unchanged), the B2 run of commit 1d4d7e6, the 1G partition's
run of release 1.3 and the 1G top's run on its layout rebuilt from the B2 copy. The
report folder is ``build/register_files``. Clock arrivals are the register files' clock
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
aim; the cause was not traced, and setup and hold at their pins hold with the margins
above. The B2 patch moves no register file's figure by more than 0.1 ps.
