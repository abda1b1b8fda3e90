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

Sign-off timing on the routed top then found 191 register clock pins over the clock slew
limit (99.8 ps at TT against 60, and 145 ps at SS against the 100 ps pin limit), all on the
four leaves that also carried the register files' clock pins. Those pins load a leaf by
25 fF each and sit up to 11 um from its buffer. Each register file now gets a buffer of
the leaf's size beside it, fed from the net that feeds the nearest leaf buffer, and the
router's count of pins at or over a limit after routing fell from 203 to 3.

=======================================  ==================  ================
Figure                                   Pins on the leaf    Own leaf buffer
=======================================  ==================  ================
Register clock pins over the slew limit  191 (TT), 199 (SS)  see sign-off run
Pins at or over a limit after routing    203                 3
Setup slack after routing (extracted)    +54.8 ps            +43.4 ps
Hold slack after routing (extracted)     +17.4 ps            +17.3 ps
=======================================  ==================  ================

The second column was also built on views from a later route of the partition, so the
slack figures of the two columns differ by more than the register file clocks.
