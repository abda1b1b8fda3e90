Metal-only ECOs of steppings B1 and B2
======================================

The top's steppings B1 and B2 were metal-only functional ECOs: B1 on the routed B0
database of the top, B2 on the routed B1 database, each wiring spare cells that A0 had
placed. The stepping C0 is built from RTL with B2's function and the reset-crossing mend
(``make c0-final-top``), so the current layouts need neither ECO, and their make fragments
stand here, outside the build and outside CI:

- ``eco_b1_patch.mk``: resynthesis of the B1 copy and the B1 patch, mapped onto spare
  functions and proved on the netlist (``make synth-b1 b1-patch``);
- ``eco_b1.mk``: the B1 ECO on the top's routed B0 database, its proof, its record and the
  frozen check's bad inputs (``make eco-b1 equiv-eco-b1 b1-record check-b1-frozen-cases``);
- ``eco_b2.mk``: the B2 patch on the routed B1 netlist, the B2 ECO and its proof and record
  (``make b2-patch eco-b2 equiv-eco-b2 b2-record``).

The scripts that these fragments run stay where they were: ``eco/b1_*``, ``eco/b2_*``,
``eco/netlist.py``, ``scripts/b1_patch_list.py``, ``scripts/b2_patch_list.py``,
``scripts/b1_record.py`` and ``scripts/check_b1_frozen.py``, with the sign-off
configurations ``signoff/kratie_mro_b1.toml`` and ``signoff/kratie_mro_b2.toml``, their
constraints and their cases in ``tests/cases/b1_frozen_*`` and ``tests/cases/fault_b1_*``.

They run as part of the build at commit 572c43e, which records release 1.5: there the same
fragments stand in ``mk/`` as ``eco_b1.mk``, ``eco_b1_patch.mk`` and ``eco_b2.mk``, and
``make`` and ``make release`` build and sign off B1 and B2 with the other steppings. The
B1 and B2 source copies, which the reset-crossing copy is made from, are still built
(``make b1-source b2-source``, ``mk/b1.mk`` and ``mk/b2.mk``), and so is B2's resynthesis,
which the own check reset-crossing holds as a bad input (``make synth-b2``).
