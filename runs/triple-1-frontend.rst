Divider with the triple carried per event
=========================================

``base-1-frontend`` synthesized the current RTL at 769 ps and routed it. Its
divider met by +1.4 ps in the flow's routed reading, and placement with ideal
clocks read -6.3 ps to +9.5 ps on the remainder registers of stages 2 to 8.
This run changes the divider alone and takes the front end through the whole
flow in a build folder of its own, against the routed bank views of the
baseline.

Cause
-----

Synthesis's own estimate of the layout already missed the divider step, by
2.6 ps from ``divisor_1[1]`` to ``g_stage[0].remainder[22]`` in lane 1, so
synthesis found no form of the step that met the clock.

Each radix-4 step compared four times the remainder with one, two and three
divisors. The third compare is a sum of three operands, so a row of full
adders stands ahead of its 27-bit carry network on the path that picks the
new remainder. In the placed path of ``base-1-frontend`` that row is the
``NOR2`` and ``FAx1`` after the divisor register::

     6    4.3   57.2   77.9   77.9 v g_lane[1]...divisor_1[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3    3.1   45.8   30.6  108.5 ^ _065213_/Y (INVx1_ASAP7_75t_SL)
     2    2.6   68.9   43.9  152.4 v _065351_/Y (NOR2xp33_ASAP7_75t_SL)
     2    2.1   69.0   71.6  224.0 v _065352_/SN (FAx1_ASAP7_75t_SL)
    ...
                             -6.3   slack (VIOLATED)

Fix
---

Three times the divisor is formed once per event and carried. Stage 2 now
retires one quotient bit, which leaves it time to add the divisor to twice
itself into a 27-bit register, and stages 3 to 9 retire two bits each with
three compares of two operands. Stage 10 is unchanged. The quotient bits
move by one stage (bit 15 in stage 2, bits 14 to 1 in stages 3 to 9), the
lane still takes 14 cycles.

A unit bench compared the divider with floor(R x 2^16 / D) on 200,000 random
and edge operands (divisors of 1 to 300, near 2^25, powers of two, R = D - 1)
before and after the change, with no mismatch. The engine's testbench passes
its 11 runs.

Results
-------

===================== ====== ========= ======= ========== ======== ==========
Run                   Cells  Registers Area    Placed WNS Divider  Microprice
===================== ====== ========= ======= ========== ======== ==========
``base-1-frontend``   49,633 13,329    7,038.0 -6.3 ps    +1.4 ps  +12.7 ps
``triple-1-frontend`` 49,337 14,057    7,195.0 +10.5 ps   +12.2 ps +24.7 ps
===================== ====== ========= ======= ========== ======== ==========

Cells, registers and area are synthesis's (um2). The last two columns are the
flow's routed reading at SS after the ECO. Placed with ideal clocks, the
remainder registers of stages 3 to 9 now meet by 11.2 ps to 18.3 ps, and stage
2 by 48.3 ps. The 728 new registers cost area, but synthesis built the rest
smaller, and the placed utilization fell from 69.7% to 69.4%. Synthesis still
sizes the new step to the edge of its estimate (-4.9 ps on
``g_stage[0].divisor[11]`` to ``g_stage[1].remainder[24]``), so the gain in the
layout comes from the shorter form that the step can take, not from spare
time in the netlist.

Open
----

The floorplan sizes the width from the cell area, so this run and those that
followed it up to ``gates-2-frontend`` were 30.240 um wide instead of the
release's 29.376 um. ``outline-1-frontend`` holds the width again.

The routed divider still sits on 12 ps, and the step paths run between the
trees of two lane gates. ``margin-3-frontend`` takes that up. The
``evN_advance`` ports missed by 50.7 ps in this run.
