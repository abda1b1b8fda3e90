B1 functional patch of the top
==============================

Stepping B1 counts a first replica with fan-out 0 (``send_op && first && fanout == 0``)
in ERR_CFG and, on an enabled port, sets bit 0 of its count value. The change is made as a
metal-only ECO of the top's routed B0 database. Its logical half is computed from two
netlists: the top's B0 netlist and the netlist resynthesised from the patched copy of the
RTL (``make synth-b1``, the top's own synthesis script and settings on ``build/b1/src``).
``make b1-patch`` runs ``eco/b1_patch.py``, which finds the changed registers and the
patch and writes ``build/b1/patch.json``, then ``eco/b1_apply.py``, which writes the
patched B0 netlist ``build/b1/patched_b0.v``, and then the equivalence checker on it.
The figures below are from the run at commit eb8c45e, on a B0 top without spare cells.
The release 1.2 build (``make signoff`` at commit 6cbdc4a, with spare cells) found the
same 33 changed registers, the same two rectification points and the same five gates on
the same nets; its patched netlist was proved equal to the resynthesised one and the
unpatched netlist was found not equal.

Method
------

Both netlists are simulated over the Liberty functions of their cells, 2,048 samples at a
time, from the same free inputs: the input ports, the state of every register (register
names match between the two netlists) and the outputs of the macros. ``scan_en`` is held
at 0. A compare point is the next state of a register through its clock gates, an output
port or a macro input; the scan outputs are left out, because only the B0 netlist has the
top's chains. Rare values are made common by giving a byte or a whole bus a density of
1/256 or 255/256 on a quarter of the samples each.

A rectification point is a B0 net within 8 levels of the changed registers. Each one is
forced to 0 and to 1 over its fan-out cone, and it is kept when one of the two values
makes every compare point of the cone equal to the new netlist in every sample. The new
value must be the old one ORed with a term. The term is fitted as an AND of the nets at
the border of the new logic of the resynthesised netlist, found again in B0 by their
values, and then mapped onto the spare functions with the existing nets of any sub-term.

Changed registers
-----------------

=================================== ====== ==========================================
Register                            Bits   How it was seen to differ
=================================== ====== ==========================================
``u_steer.op_value[0]``             1      random samples (8 with the term set)
``u_config.u_err_cfg.count[16:0]``  17     random samples (46 with the term set)
``u_config.u_err_cfg.count[31:17]`` 15     samples joined from one where the event
                                           changes and one where the bit depends on it
=================================== ====== ==========================================

No other compare point of the 8,969 differs. The upper count bits change only when every
lower bit is 1 in the same sample as the term, which the random samples never held
together. Each of them has a witness: the inputs that the event net reads are taken from
a sample where the event changes, and all others from a sample where the bit depends on
the event.

Rectification
-------------

============ ======================== ============================================ ================================
Net          Driver                   Role in B0                                   New value
============ ======================== ============================================ ================================
``_14115_``  ``_33566_`` AND5x1       the ERR_CFG counter's event; its one load,   old OR ``zero_fanout``
                                      ``_33567_/A``, is the only path into the
                                      32 count bits
``_24377_``  ``_43739_`` AO32x1       D of ``u_steer.op_value[0]``                 old OR (``zero_fanout`` AND
                                                                                   port enabled)
============ ======================== ============================================ ================================

Other nets passed as well: the rest of the event's chain (``_14114_`` before it, and
``_14116_``, ``_14110_``, ``_14111_`` and ``_14117_`` after it, whose new values are the
old ones ANDed with a term) and the D inputs of single count bits. Of the nets that cover
all 32 bits with an OR, the event net is the nearest to the counter.

Existing nets that the patch reads:

============ ====================================== ============================================= =============
Net          Driver                                 Function                                      Loads in B0
============ ====================================== ============================================= =============
``_12259_``  ``_31904_`` INVx3                      fan-out is not 0 (inverted output of the      8
                                                    existing zero detect of ``out_data[103:96]``)
``_24373_``  ``_43735_`` OA21x2                     hold select of the count value's load          3
                                                    multiplexer, 0 on a load
``_02989_``  QN of ``u_enqueue.out_data[104]``      ``first``, inverted                           2
``_08411_``  ``_28056_`` OA21x2                     enable of the replica's port, inverted        8
``_14115_``  ``_33566_`` AND5x1                     old event                                     1
``_24377_``  ``_43739_`` AO32x1                     old D of ``op_value[0]``                      1
============ ====================================== ============================================= =============

The functions of ``_12259_``, ``_02989_`` and ``_08411_`` were checked against the
register states in a separate simulation. None of the fan-out bits is tapped.

Patch
-----

========= ========= ========================================================= =========== =======
Gate      Function  Inputs                                                    Output      Level
========= ========= ========================================================= =========== =======
``b1_g1`` or2       A ``_12259_``, B ``_24373_``                              ``b1_n1``   1
``b1_g2`` inv       A ``_14115_``                                             ``b1_n2``   1
``b1_g3`` oai21     A1 ``b1_n1``, A2 ``_02989_``, B ``b1_n2``                 ``b1_n3``   2
``b1_g4`` inv       A ``_24377_``                                             ``b1_n4``   1
``b1_g5`` oai21     A1 ``b1_n1``, A2 ``_08411_``, B ``b1_n4``                 ``b1_n5``   2
========= ========= ========================================================= =========== =======

``b1_n3`` replaces ``_14115_`` at ``_33567_/A`` and ``b1_n5`` replaces ``_24377_`` at
``u_steer.op_value[0]$_DFFE_PP_/D``. Every path from an existing net to a changed point
crosses two patch gates. The plan's estimate of three or four levels assumed a new zero
detect; the existing one and the load select of the count value stand in for it, and each
OAI21 does the AND with ``first`` (or the port enable) and the OR into its point at once.
The patch uses one OR2, two OAI21 and two inverters, so it takes spares from two islands,
one near each point.

Proof
-----

The patched netlist was proved equal to the resynthesised netlist in the checker's
strict mode, register by register, with ``scan_en`` held at 0, the clock rule off and the
8 macros compared at their pins. The checker's lines are kept with the tools.

The unpatched B0 netlist, proved the same way, is found not equal, so the proof is seen
to fail on a bad input. The checker names 8 of the 33 registers (``count[6:0]`` and
``op_value[0]``), with the driver of ``_24377_`` and the AND3 behind the event
(``_33568_``) among its suspects.

The simulation of the patched netlist also matched the new one at every compare point in
all 65,536 samples. The two proofs take about 5 s each and the patch about 45 s.

Not done
--------

- Timing and slew of the patch, the choice of spares and the routing belong to the
  physical half. The B0 slack at the two endpoints was not read here.
- The B0 netlist used has no spare cells yet. ``make b1-patch`` must be run again on the
  B0 database with spares, since buffer names of B0 can change with it; the synthesised
  names used above come from the unchanged synthesis.
- The patch cells are written as RVT cells in ``patched_b0.v``. The proof does not depend
  on the threshold voltage.
- The patched copy of the sources was made outside make from the B1 RTL patch, until the rule
  that makes it from ``eco/`` exists. The bench was not run on it.
- With ``scan_en`` held at 0 and the clock rule off, shift mode and glitches on clocks and
  resets are not compared. The patch touches no scan, clock or reset pin.
