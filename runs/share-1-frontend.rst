Doubled share register for the microprice product
=================================================

``margin-1-frontend`` left the microprice at +14.0 ps in the flow's routed
reading at SS, on the stage 11 product. This run doubles the stage 10 share
register and takes the front end through the whole flow again.

Cause
-----

Each bit of the 17-bit share selects one row of the 33-bit spread in the
product, so one register drives 33 gates of its row and the scan link. The
repair hung them all on one buffer, and its slew of 124 ps slowed the first
row of full adders behind it::

     2    1.9   37.2   72.9  364.9 ^ g_lane[2].u_lane.u_divider.quotient[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    34   18.7  124.0   68.1  432.9 ^ rebuffer978/Y (BUFx2_ASAP7_75t_L)
     1    1.9   79.7   73.9  506.8 v _085760_/Y (NOR2xp33_ASAP7_75t_L)
     1    1.9   96.5  120.3  627.1 v _085762_/SN (FAx1_ASAP7_75t_R)
    ...
                              14.0   slack (MET)

The spread register, the other factor, drives 17 rows, one gate in each.

Fix
---

The divider's stage 10 register has a copy (``quotient_copy``) that takes the
same value, the share of one half on a crossed book included. The share
selects the lower 16 bits of each row and the copy the upper 17. The
weighting, which shares the multiplier, passes its weight to both inputs. The
68 new flops cost 17 um2 of synthesis area. Synthesis keeps both registers,
because the flow keeps equal registers.

Results
-------

===================== ====== ========= ======= ========== ======== ==========
Run                   Cells  Registers Area    Placed WNS Divider  Microprice
===================== ====== ========= ======= ========== ======== ==========
``margin-1-frontend`` 49,421 14,057    7,197.5 +8.2 ps    +12.0 ps +14.0 ps
``share-1-frontend``  49,441 14,125    7,214.7 +9.9 ps    +8.2 ps  +17.4 ps
===================== ====== ========= ======= ========== ======== ==========

The worst microprice endpoint moved to the stage 13 final add
(``carry_12[0]`` to ``microprice[31]``), and no stage 11 register is among the
worst. The divider read 4 ps less than in ``margin-1-frontend`` with no
change of its own, which shows how far two clock trees of the same netlist
differ. The unit bench of the divider checks both registers, and the engine's
testbench passes its 11 runs and the clock-gate checks, whose share check
reads the first register.

Open
----

The divider's step paths keep only 8 to 12 ps after routing. ``margin-3-frontend``
takes that up.
