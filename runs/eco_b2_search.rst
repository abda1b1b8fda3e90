B2: the issue term and the room in the B1 netlist
=================================================

Before the hold was mapped, the routed B1 netlist of the top was searched for the nets that
a metal-only fix of the deferred count can use (design review R43). The search is part of
the mapping script (``eco/b2_patch.py``), which finds each net by its values on 65,536
samples of the register states, the same samples on which the resynthesised B2 netlist is
evaluated. Its record is ``build/b2/patch.txt``; the figures below are from the run at the
commit that added this file, on the B1 database of release 1.3.

Shared issue term
-----------------

No single net carries the ``!sweep`` term to the issue logic alone. Each bank's ``sweep``
register drives four or five nets (its own output and buffered copies, true and complement,
23 to 29 loads in all), and the term enters the issue logic through two or three gates
whose other loads are the registers that the hold changes. The fix therefore leaves the
sweep nets as they are (bank 0's ``net3806`` runs on M7, which the patch may not touch) and corrects those gates at their
outputs: an AND with the open term where the gate takes the complement, an OR with the
hold where it takes the true net.

==== ============================ ========================== =====================================
Bank Sweep nets (loads)           Issue gates                Correction
==== ============================ ========================== =====================================
0    5 nets (27)                  ``_37734_`` AND2,          ``_18307_`` AND open, ``_18351_``
                                  ``_37778_`` OR2            OR hold
1    5 nets (26)                  ``_38015_`` AND2,          ``_18590_`` AND open, ``_18650_``
                                  ``_38075_`` OR2            OR hold
2    5 nets (32)                  ``_38305_`` AND3,          ``_18881_`` AND open, ``_18946_``
                                  ``_38370_`` OR2,           and ``_19169_`` OR hold
                                  ``_38592_`` OR5
3    4 nets (32)                  ``_38918_`` AND5,          ``_19498_`` AND open, ``_19196_``
                                  ``_38619_`` OR3,           and ``_19224_`` OR hold
                                  ``_38647_`` OR2
==== ============================ ========================== =====================================

Room of the free queue
----------------------

The B1 netlist has no net of the room either. Synthesis forms the scans' room rule
(``free_demand <= 8``) inside the adder of the demand, and the nets that read only the
queue's fill and the stages' valid bits are the fill bits, their buffered copies and the
carry of the low sum. Among their functions, one OAI21 of three nets gives the lack of
room exactly, checked on all 256 values of the eight registers: fill bit 3, fill bit 2 and
the carry of fill[1:0] plus the four valid bits.

==== ==========================================
Bank No room
==== ==========================================
0    OAI21(``_07262_``, ``_18587_``, ``_07263_``)
1    OAI21(``_07286_``, ``_18876_``, ``_07287_``)
2    OAI21(``_07258_``, ``_19171_``, ``_07259_``)
3    OAI21(``_07282_``, ``_19499_``, ``_07283_``)
==== ==========================================

The count's upper seven bits are the outputs of their own flops, which hold the
complement, so a NOR4 and a NOR3 give their AND. The first mapping took a NAND3 of these
with the lack of room as the open term, seven or eight gates a bank and 30 in all. The
mapping that stands (runs record: B2 metal-only ECO) moves the late carry of the room to
the last gate but one and takes 34 gates, all of functions that every spare island holds.

B1 sign-off slack at the endpoints
----------------------------------

Worst slack of the registers behind the corrected gates, from the sign-off run of
``kratie_mro_b1`` in release 1.3 (setup at SS, hold at FF, functional mode), read by
``scripts/endpoint_slack.py``:

============= ========== ========= ==================================================
Endpoints     Setup (ps) Hold (ps) Worst setup pin
============= ========== ========= ==================================================
bank 0 queues 75.7       51.0      ``g_bank[0].u_bank.dec_fill[4]``
bank 0 issue  326.2      42.7      ``g_bank[0].u_bank.r1[4]``
bank 1 queues 103.3      53.6      ``g_bank[1].u_bank.dec_fill[3]``
bank 1 issue  313.0      43.7      ``g_bank[1].u_bank.r1[3]``
bank 2 queues 126.2      57.9      ``g_bank[2].u_bank.dec_fill[4]``
bank 2 issue  426.9      37.3      ``g_bank[2].u_bank.r1[3]``
bank 3 queues 110.2      55.2      ``g_bank[3].u_bank.dec_fill[4]``
bank 3 issue  385.3      44.2      ``g_bank[3].u_bank.r1[15]``
credit return 240.7      40.9      ``u_credit_return.stage[2]``
============= ========== ========= ==================================================

The queues of a bank (``init_fill``, ``init_read_ptr``, ``dec_fill``, ``dec_read_ptr``,
``dec_free``) have the least setup slack, 75.7 ps in bank 0, which the added gate level
and the wire to a spare island must leave positive.
