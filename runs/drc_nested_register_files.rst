DRC on the register files inside the partitions
================================================

At the top, sign-off's DRC reports rule M4.W.3 (an M4 vertical width that is an even
multiple of the minimum width) on the supply via pads of the register files. The partition's
own run reports none.

Cause
-----

A register file has a LEF and no layout, so the partition's GDS holds it as an empty cell.
In the partition's own run the sign-off command draws each register file's LEF pins into the
deck's windows, and the 0.096 um M4 straps then merge with the via pads of the register-file
grid. At the top the command notes ``black boxes with no layout, taken as their LEF pins:
fakeregfile_128x64``, but it does this only for the top's own four register files. Inside a
partition's GDS the register files stay empty, so each via pad stands alone on M4 and reads
as a wire of twice the minimum width.

What was run
------------

The top's DRC of ``make signoff`` on a clean checkout of commit c762b91 was read window by
window with KLayout, as was a ``--only drc`` run earlier in the same work on the layouts
with a 104.76 um partition:

========================================================  ===============  ==========
Item                                                      104.76 um        c762b91
========================================================  ===============  ==========
deck windows run                                          161 of 805       146 of 726
M4.W.3 markers                                            564              1,068
of these, on M4 supply pins of a register file in a       564              1,068
partition (own check nested-pads)
windows that cover one of the top's own register files    9                11
with more than 100 M4 shapes inside the macro
M4.W.3 markers on the top's own register files            0                0
========================================================  ===============  ==========

The top's own register files carry the same macro grid of M5 pairs with vias down to their
M4 straps, so the zero there shows that the command takes a top-level black box as its LEF
pins and a nested one not. The row ``kratie_mro:drc:rule/M4.W.3`` (and the B0 row) stays in
``signoff/pending`` with a reason that starts with ``tool:``. The own check nested-pads
stands in: it places every marker of the rule on a register file's M4 supply pin inside a
partition, and fails on any other (its bad case is ``tests/cases/own_nested_pads``).

Not done
--------

The deck samples windows (146 of 726 in the clean run), so markers elsewhere are not
excluded. The top's DRC is not signed off by the command for this reason.

Another draw of windows
-----------------------

After the release runs, ``signoff run signoff/kratie_mro.toml --only drc --seed 2`` drew
another 146 of the 726 windows on the same build (the clean run of commit c762b91), from
a clean checkout of the release commit. By the positions of their active shapes, 54 of
those windows were not in the first draw, so the two draws cover about 200 windows. It
reported 868 markers of M4.W.3 and none of any other judged rule, and the own check
nested-pads, run outside make signoff on that report with the clean run's layouts, placed all 868 on
the M4 supply pins of the register files inside the partitions::

   PASS  M4.W.3: 868 of 868 markers lie on the M4 supply pins of fakeregfile_128x64 inside mro_part
   nested pads: PASS

The other 526 windows or so remain unread by the deck.

Tried again on C0
-----------------

The sign-off command as installed on the present machine (still 1.6d) ran the DRC check
alone on the C0 top of the working build (the layout of release 1.6, 6_final.v digest
2bd3a8406166070d), with ``signoff run signoff/kratie_mro_c0.toml --only drc`` and its own
output folder, at commit db25dea::

   fail rule/M4.W.3: 954 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (156.02, 214.23) in kratie_mro, (155.70, 214.23) in kratie_mro,
        (155.30, 214.61) in kratie_mro and 951 more; stock blocks have none
   note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   note: the deck ran on 146 of the die's 726 windows; --seed draws others
   SIGNOFF PARTIAL kratie_mro_c0 (not signed off): 0 passed; open: drc

The same rule alone and the same 954 markers as C0's first run and release 1.6, so the
``tool:`` row of ``kratie_mro_c0`` stays. The other tops were not run again.
