Top clock tree on the partition views
=====================================

The first tree of ``clk_core`` was built against the partition views written from the
placed partition, whose clock pin carried the whole undriven clock net of the block
(1,432 fF) and no insertion delay. The tree drove each partition pin from one large
buffer, and balanced the rest of the chip to that pin.

================================  =====================  =====================
Figure (clk_core, SS)             Placed-partition view  Routed-partition view
================================  =====================  =====================
Partition clock pin capacitance   1,432 fF               2.3 fF
Partition insertion delay         0 ps                   100 to 153 ps
Latency range of the sinks        721 to 835 ps          258 to 416 ps
Worst clock slew at a register    1,249 ps               62 ps
Tree depth                        27                     10
Hold buffers after the tree       1,560                  597
================================  =====================  =====================

Views that carry the partition's own tree were written with the partition's view script
from its routed database (extracted, no driving cell on the clock) into the top's build
folder. The top's stages name
them with ``PART_SLOW_LIB`` and ``PART_FAST_LIB`` until the views at the partition's own
path are refreshed the same way, after which the tree and everything after it must be
built again on those. The register files are taken off the clock before the tree is built
and put on the nearest ungated register leaf after it.

Not checked here: the spread of the port registers against the mean arrival, which
sign-off reports under clocks.
