B1 bench on the patched copy
============================

The B1 change of RTL, reference model and bench is the patch ``eco/b1.patch``, which
``make b1-source`` applies to a copy of the sources in ``build/b1/src``. These runs show
that the copy passes its bench, that release 1.1's sources still pass theirs, and that
the patch without its RTL part fails the B1 bench. The runs were made at commit c18b378
and again at d85709a, where only a comment of the patch had changed, with the same
results. No layout of B1 exists yet.

The zero_fanout run holds a first replica with fan-out 0 for a credit of its bank (after
a reset, while the banks clear their words), at or behind a port at threshold 1, and
under or behind dispatch back-pressure, on an enabled and then on a disabled port. Its
log gives each case:

.. code-block:: text

   bench zero_fanout: fan-out 0 held for a credit, ERR_CFG 0 to 1, read behind it answered 116 cycles after the replica
   bench zero_fanout: fan-out 0 at a full port, ERR_CFG 1 to 2, read behind it answered 55 cycles after the replica
   bench zero_fanout: fan-out 0 under dispatch back-pressure, ERR_CFG 2 to 3, read behind it answered 62 cycles after the replica
   bench zero_fanout: fan-out 0 held for a credit, ERR_CFG 0 to 1, read behind it answered 118 cycles after the replica
   bench zero_fanout: fan-out 0 behind a full port, ERR_CFG 1 to 2, read behind it answered 54 cycles after the replica
   bench zero_fanout: fan-out 0 behind dispatch back-pressure, ERR_CFG 2 to 3, read behind it answered 62 cycles after the replica

On the enabled port the handle is still out 150 cycles after the replica's dispatch and
comes back after its release. On the disabled port it comes back without a release.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Result
     - Notes
   * - ``signoff run signoff/kratie_mro_b1.toml --only lock,design,bench --out build/so_b1_bench -j 4``
     - PASS
     - 16 of 16 bench items, 12 runs and the depth-128 fill; the 12 runs take 18.6 s together
   * - ``signoff run signoff/kratie_mro.toml --only lock,design,bench --out build/so_a0_bench -j 4``
     - PASS
     - 15 of 15 bench items on release 1.1's sources
   * - fault ``b1_patch_without_rtl`` outside make, in a copy of the project:
       ``drop_rtl.py eco/b1.patch``, ``make b1-source``, then ``--only design,bench``
     - FAIL, as it must
     - refcount, random seeds 1 and 2 and zero_fanout fail, 12 of 16 items pass

The lines of the fault's runs:

.. code-block:: text

   fail run/test=refcount: BENCH FAIL cycle 2433: status response 4000003000000000000000000000000, expected 4000003000000010000000000000000
   fail run/test=random,seed=1: BENCH FAIL cycle 889: handle e40 returned early or twice (count 1, replicas left 1, returned 0, lost 0)
   fail run/test=random,seed=2: BENCH FAIL cycle 637: handle 5ec returned early or twice (count 1, replicas left 1, returned 0, lost 0)
   fail run/test=zero_fanout: BENCH FAIL cycle 156: status response 4000003000000000000000000000000, expected 4000003000000010000000000000000

Two wrong versions of the RTL change, from the design review of the release 1.2 plan
(R29), were also simulated outside make in the copy with the zero_fanout run and were not
kept. An ERR_CFG event taken from the E1 word while it waits, rather than from
``send_op``, counted 113, 51 and 59 for one replica held for a credit, at a full port and
under dispatch back-pressure. Bit 0 of the count forced on a disabled port as well left
each dropped replica's handle unfreed. Both failed.

Not run: coverage and mutants of the B1 copy, gate-level simulation, and the fault
``b1_cell_moved``, which needs the B1 layout.
