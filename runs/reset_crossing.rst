Reset-crossing mend of the free return
======================================

The fault (design review R44)
-----------------------------

Either reset pin may fall alone at any time. In A0, B0, B1 and B2, and in the 1G top of
releases 1.3 and 1.4, each side of a free-return FIFO was held in reset by the other
domain's reset synchronizer output (``bm_rst_in_core_n``, ``core_rst_in_bm_n``), whose
flops clear at once when that pin falls, and the same nets gated the banks' pops
(``free_pop``) and the lanes' sends (``send``). A bank's free-queue fill and read pointer
are kept over a clk_bm reset, and a lane's credit counter, ``frh_valid`` and
``frh_handle`` over a clk_core reset, so those registers could take the fall inside their
capture window, bit by bit. RTL simulation has no capture window and the bench keeps reset
edges clear of clock edges, so no bench run showed it.

The mend
--------

``eco/reset_crossing.patch`` applies to the B2 copy after the B1 and B2 patches
(``make rc-source``, ``build/rc/src``). In ``kratie_mro`` each other-domain synchronizer
now reaches its FIFO side only through two flops of the local clock without a clear
(``mro_reset_copy``: ``u_bm_reset_copy_core`` in clk_core, ``u_core_reset_copy_bm`` in
clk_bm), and the copy both holds the side in reset and gates the pops or sends. The clk_bm
side leaves its own reset two edges after the rest of its domain (``u_bm_fifo_reset``, a
``mro_reset_sync`` of five stages), so that after a short ``rst_bm_n`` the clk_core side,
which now sees that reset two or three edges later, has cleared its write pointer before
the clk_bm side samples it. The bounds, derived in the specification (Free-handle
return), are these:

- after ``rst_core_n`` falls, the clk_bm copy falls on the second or third clk_bm edge, no
  later than the cleared write pointer can reach the clk_bm side through its three-flop
  synchronizer, so the side never acts on a pointer from after the reset; the handles it
  still sends are whole and were freed before the reset, the last at the fourth clk_bm edge;
- after ``rst_bm_n`` falls, the banks' last pop is at the second or third clk_core edge;
  the clk_core side clears its write pointer by the fourth clk_core edge (4.44 ns at
  900 MHz, 4.0 ns at 1 GHz), and the clk_bm side first samples it at the sixth clk_bm edge
  after the pin rises, at least 0.2 + 5 x 1.333 = 6.87 ns after the fall;
- both clocks must run five edges after a pin rises (three before), and the buffer
  manager's reclaim point after a clk_core reset moves from the third to after the fourth
  clk_bm edge after ``rst_core_n`` rises.

The bench (in the patch) accepts, after ``rst_core_n`` falls, handles on ``frh_valid`` at
the first four clk_bm edges, and checks that no handle comes before clk_bm edge 6 after
either pin rises. These windows follow the derivation; the RTL simulation, with no
metastability, sends at most two of the three later handles. Only the 1G top is built from
the copy: the copies are new flops, which a metal-only stepping cannot add, so A0 to B2
keep the fault as an erratum (``signoff/pending``, project row
``free-return-reset-crossing``).

The test: own check reset-crossing
----------------------------------

``scripts/check_reset_crossing.py`` (``make reset-crossing``; ``doc/signoff_scripts.rst``)
follows each reset pin forward through logic and through every register that it clears at
once, and fails on a register of the other clock that the pin does not clear and that takes
such a net other than as a synchronizer's first stage. On the synthesized top netlists,
with the commands of ``runs/signoff/reset_crossing_1g.txt``:

============================== ================= ================= ==========================
Netlist                        rst_core_n        rst_bm_n          Verdict
============================== ================= ================= ==========================
A0 top (B0 and B1 keep it)     82 violations     266 violations    FAIL
B2 resynthesis                 82 violations     264 violations    FAIL
1G top, reset-crossing copy    0; first stage    0; first stage    PASS
                               ``u_core_reset_   ``u_bm_reset_
                               copy_bm``         copy_core``
============================== ================= ================= ==========================

The violations on A0 and B2 name every bank's ``free_fill`` and ``free_read_ptr``, every
lane's ``credit``, ``frh_valid`` and ``frh_handle``, and the FIFOs' pointers, pointer
synchronizers, storage and ``wr_ready``. ``make reset-crossing-cases`` keeps the A0 and B2
netlists and a small netlist written for the check (a synchronizer output gating a register
of the other clock, beside a proper two-flop copy, which passes) as its bad inputs; all
three fail with their expected line. The check judges the structure only: metastability,
clock skew inside the crossings and the edge counts above rest on the derivation and are not
simulated. No gate-level simulation with timing of a pin falling near an edge was run.

Layout and sign-off
-------------------

The 1G top was built again from the copy (``make grade-1g-final-top``): 26,538 synthesized
cells and 7,426 registers (26,496 and 7,417 from the B2 copy in release 1.4; the nine new
registers are the two copies and the five-stage synchronizer), 46,832 placed cells. The
1G partition, unchanged, was built again on this machine and gave release 1.4's figures.
A clean checkout of commit 89bacf9, built from an empty folder, gave the same 1G netlists
and DEFs, byte for byte (``6_final.v`` 3655b4eac3729625, ``final.def`` fe893e72368ab004).
The working build's A0 partition and top netlists and DEFs, built on this machine, equal
release 1.2's to 1.4's (``runs/build_order.rst``).

``make grade-1g-signoff-grade`` on the working build of 89bacf9
(``runs/signoff/reset_crossing_1g.txt``):

- ``mro_part_1g`` SIGNOFF PASS (29 checks, the planted fault caught), with release 1.4's
  figures.
- ``kratie_mro_1g`` SIGNOFF OPEN: 28 checks pass; DRC is open on its ``tool:`` row alone
  (M4.W.3, 984 markers on the register files nested in the partitions, on the 146 of 726
  windows that the deck drew this time; 828 in release 1.4's run). Setup +5.2 ps at SS
  (``cmp_data[16]`` into the completion register C1, through four hold buffers of 165 ps
  at SS, with C1 clocked 62 ps before the port budgets' reference pin; release 1.4's 1G
  top: +29.6 ps from ``rel_ready[1]``), hold +14.0 ps at FF, no transition over 80 ps, mutants 96.7% with the
  same survivor (the error counter's upper carry) and 100% in control, coverage 100% of
  lines and 99.3% of branches, workload power 44.57 mW (e).
- Own checks of the grade: all pass, reset-crossing among them. Flat timing func/slow
  setup +24.2 ps and func/fast hold +9.5 ps; clock pins at most 63.0 ps at the top; hold
  buffers 3.45% (4.48% in release 1.4); SLVT 3.9% at the top; IR 1.18% at the top and
  1.56% together. The floorplan check failed inside the run: the constraint comment of
  commit 89bacf9 changed the top's synthesis stamp, so the check's prerequisite started the
  top's flow again under the own checks' parallel make, where the stock flow stops. After
  ``make grade-1g-final-top`` built the same database again, ``make grade-1g-floorplan``
  passed.
- ``make same-slot``: the 1G grade still drops into the A0 slot (pins, die, macro places).
- ``make handoff`` for ``mro_part``, ``kratie_mro``, ``mro_part_1g`` and
  ``kratie_mro_1g``: 16 of 16 checks pass; the 1G top's views stand at most 0.17 ps above
  and 1.70 ps below the flat layout.
- Register-file pins of the 1G top: input setup 332.9 ps (SS), input hold 20.5 ps (FF),
  output setup 679.0 ps (SS), clock slew 41.4 ps, clock pins 4.8 ps ahead of the flops'
  mean (release 1.4: 3.8 ps ahead).

The 900 MHz configurations were not run again: their sources, databases and figures are
release 1.4's.
