The mouth of the bank's middle channel
======================================

After ``place-4-bank`` the bank met setup by 33.3 ps, but its global-route
overflow had grown from 49 to 78 tracks. These two runs, ``place-5-bank`` and
``place-6-bank``, change only the bank's placement script and place the same
netlist.

Cause
-----

The two ofi SRAMs face each other across the 11.26 um middle channel, and the
read data of both (y = 87.4 to 124 um) and the write data (y = 127 to 164 um)
turn down into the logic at its south end. The overflow sat there::

    GRT-9010 74 gcell edges exceed the adjusted capacity by 78 tracks; all have free tracks.
    GRT-9011 Tightest area (101.5, 86.6) (103.7, 88.9) um: 108% of what detailed routing
             can fill; 0.2% of the die is above 100%.

The box x = 94 to 110 um, y = 80 to 100 um held 560 cells: 179 repair buffers,
the read multiplexer and 56 registers of ``s2_ofi``, 48 record bits and the
state registers of the nearest horizons. Their own pins took the tracks that
the SRAM wires need to leave the channel.

Fix
---

A placement blockage now covers the mouth during placement, from 4 um inside
the inner edge of each ofi SRAM and from 10 um below their south edge to 12 um
above it. It is removed after detailed placement, because the placement check
counts the fixed taps under it as misplaced. Of the 192 ``s2_ofi`` registers,
121 now stand beside the box, 40 below it and 31 up in the channel's rows.

The first try capped the box at 40% density (``create_blockage -max_density
40``). The placer still left the box empty, and overflow fell only to 70, with
the tightest area moved to the west edge of ``u_ofi_odd``. The full blockage
gave a different placement. Its overflow is 27, with no area above 100%, and it
is the one kept. Routability-driven placement (``-routability_driven``) gave
the same DEF as ``place-4-bank``, since the placer already looks at routes
without it.

Results
-------

============= ========== ========= ========= ======== ====== =========================
Run           Setup (ps) TNS (ps)  Hold (ps) Overflow Cells  Tightest area
============= ========== ========= ========= ======== ====== =========================
place-4-bank  +33.3      0.0       -7.0      78       40,459 108%, 0.2% of the die
                                                              over 100%
place-5-bank  +30.2      0.0       -7.0      70       40,468 110%, 0.1%
(40% cap)
place-6-bank  +11.4      0.0       -6.6      27       40,512 103% at (115.1, 82.1),
(blockage)                                                    none over 100%
============= ========== ========= ========= ======== ====== =========================

Utilization is 59.2% placed in all three runs, and the outline is still
192.240 x 171.720 um. Of the 27 tracks left, 21 are on M6 over the west edge of
``u_ofi_odd`` and the east edge of ``u_ema_odd``. Over the SRAMs, M1 to M4 are
blocked, so M6 is the only horizontal layer there.

The blockage costs setup slack. The worst paths of ``place-6-bank``, all of
which meet, are:

========== ====================================================== =============================
Slack (ps) Path                                                   Cause
========== ====================================================== =============================
+11.4      horizon 0, ``u_ema_carry_q`` to ``result_ema``         logic depth of loop stage 2
+17.8      horizon 0, loop stage 1 to ``u_price_sum_q``           price tree
+21.0      horizon 5, loop stage 1 to ``u_price_carry_q``         price tree
+30.5      record register to ``out_data``                       port budget
========== ====================================================== =============================

The placed netlist is equivalent to the RTL, and the floorplan check passes.
Routing, the clock tree and hold after it were not checked. The 11 ps left at
placement is less than the 33 ps of ``place-4-bank``, and the router and the
clock tree will take some of it.
