Front-end placement with shorter multiplier stages
==================================================

``place-3`` left the front end 95.4 ps short at SS (TNS -2,778 ps). These runs
change the lane's two multipliers and add setup repair to the front end's
placement script. Timing is at SS with ideal clocks, scan flops, clock gates,
the SDC's 5% derates and 25 ps of setup uncertainty, as before. The latency is
unchanged (``FRONTEND_CYCLES`` = 14).

Cause
-----

The place-3 netlist, placed again by the committed flow, reads -73.8 ps (TNS
-794 ps). Its worst endpoints were the microprice carry-save register of
stage 11 (-73.8 ps), the weighting register of stage 2 (-45.6 ps) and the
divider's first steps (-26.3 ps). Both multipliers reduced 17 or 18 rows to
two words in one stage, through six layers of ``FAx1``, and then added the 15
or 16 fraction bits for their carry. Each layer costs about 115 ps at SS, so
the trees alone used 690 ps of the 833 ps::

    34   17.5   52.4   41.9  104.9 v rebuffer885/Y (BUFx3_ASAP7_75t_SL)
     1    2.0   81.2   53.7  158.6 ^ _071537_/Y (NOR2xp33_ASAP7_75t_L)
     1    1.6   81.6  111.1  269.7 v _071539_/SN (FAx1_ASAP7_75t_R)
     ...
     1    0.5   60.2   69.2  801.1 ^ _088914_/SN (FAx1_ASAP7_75t_R)
                             845.8   data arrival time
                             -73.8   slack (VIOLATED)

The stages after each tree held a single add (stages 12 and 13 of the
microprice, stage 3 of the weighting). The shared weight registers were not a
cause: in the new placement the weight lookup into ``weight_1`` meets with
156 ps or more in every lane.

Fix
---

``ofi_frontend_multiplier`` now stops at four carry-save words, four layers of
full adders, and registers them itself. The microprice adds the bid price as
one more row of its tree. Stage 12 then takes the four words to two and keeps
the carry out of the fraction, and stage 13 adds the two words. In the
weighting, stage 3 does the same, and stage 4 adds the two words with the sign
applied. For the ask side both words are inverted and 2 minus the fraction
carry goes in as the carry, which gives the same 33-bit negation as before.
Word bits that the tree fixes get no register (87 a lane, most of them low
zeros), so synthesis gives 48,826 cells and 13,329 registers against 48,755
and 12,657 for place-3.

The placement script now runs ``repair_timing -setup`` after ``repair_design``,
with ``set_opt_config -area_per_period 20``, and then detailed placement. The
repair stopped at the default trade with divider steps still 10 ps short,
reporting 43% of free room. The congestion estimate now goes through the shared
``estimate_congestion``, so the placed-timing check can read it.

Results
-------

================= ============ ========== ========= ======== ======== ============
Run               Setup (ps)   TNS (ps)   Hold (ps) Overflow Cells    Utilization
================= ============ ========== ========= ======== ======== ============
place-3           -95.4        -2,778.2   -7.1      2        50,193   69.4%
place-4-frontend  -33.9        -97.6      -7.6      1        51,075   69.8%
place-5-frontend  +0.5         0.0        -6.9      1        51,080   69.5%
place-6-frontend  -10.3        -58.5      -7.5      1        50,398   69.1%
place-7-frontend  +3.9         0.0        -7.5      0        50,401   69.1%
================= ============ ========== ========= ======== ======== ============

``place-4-frontend`` had the trees cut at four words and the adds left in
stages 12 and 3, which then failed (microprice stage 12 at -33.9 ps, weighting
stage 3 at -17.4 ps). ``place-5-frontend`` moved the final adds one stage on.
Without setup repair the same netlist read -21.1 ps (TNS -164 ps), all in the
divider. ``place-6-frontend`` dropped the fixed word bits and read -10.3 ps,
then -1.4 ps with an area trade of 10. ``place-7-frontend`` is the flow as it
stands, from an empty build folder.

The outline is now 29.376 x 409.320 um (28.512 um before), because the
floorplan sizes the width from the cell area at 68%. The repair resized 3,602
cells (2,695 of them to another threshold voltage), added 179 buffers and
removed 36. Every one of the 20 worst endpoints is a divider step, from +3.9 ps
(lane 2, stage 2, ``remainder[15]``) to +13.7 ps. The weighting meets with
59.8 ps and the microprice with 31.4 ps. The placed netlist is equivalent to the
RTL, and the floorplan check passes.

The engine's testbench passed all ten runs in Verilator with this RTL, as did a
unit bench of the weighting and microprice against their formulas (200,000
random and corner operands, with saturation and both sides).

Open
----

The divider steps keep only 4 to 14 ps. We did not change the divider,
because removing the three-divisor subtraction would cost a 27-bit register in
every step. The repair also reads the enables of the skid clock gates against the
clock tree to come, and puts ``g_lane[0].u_lane.u_skid.u_tail_gate`` 52 ps short
(the enable comes from ``in0_valid``, whose budget is 400 ps). Under ideal
clocks that path meets with 194 ps. The worst hold slack is at
``u_weights.write_data``, from ``cfg_wdata`` under ideal clocks. Routing, the
clock tree and hold after it were not checked.
