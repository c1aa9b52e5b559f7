Bank horizon loop and record register at 769 ps
===============================================

``base-1-bank`` rebuilt the bank from commit ``b6fd94c`` at 769 ps,
through the ECO stage. It ends at -6.9 ps at SS, on the decay request gate
alone, but the horizon loop and the record ports pass by only 0.7 to 9 ps,
and the same layout timed at 769 ps without a rebuild (the probe of release
1.3) misses by 22 to 31 ps in these classes. ``loop-1-bank`` takes the RTL
changes below through the same flow.

Cause
-----

The first cycle of the loop starts at the Booth digit and result registers.
Each digit register drove the row selects of both multipliers, 68 gates, and
in the probe's layout a digit's own output and its buffer took 163 ps before
the first select::

    24   12.9   82.9  111.1  366.2 v g_horizon[3].u_horizon.result_two[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    43   24.2   54.9   51.7  417.9 v rebuffer1927/Y (BUFx4f_ASAP7_75t_SL)
     1    0.5   54.7   36.6  454.5 ^ _70851_/Y (OAI22xp33_ASAP7_75t_R)
    ...
                              -26.3   slack (VIOLATED)

In the second cycle, the OFI sum took the contribution and the Booth sign
correction as two rows beside the sum and carry, two full-adder levels before
the final add, and the price product took the EMA's constant as a tenth row,
one level more than the loop's tree. The record register drove its port, the
state SRAMs' write data and the s-6 merge, so its port path had four cells.

Fix
---

* A copy of the digit registers for each multiplier (252 flops).
* The sign corrections and the rounding constant in bits of the Booth rows
  that are always zero. OFI's second cycle adds one row (the contribution) to
  the sum and carry, and the price tree has nine rows.
* A write-data register for the SRAMs and the s-6 merge beside the record
  register, which now drives its port alone (384 flops).
* The outline is release 1.3's, fixed in the floorplan. The flow had derived
  the width from the cells, and the new cells would have taken it past the
  die-area goal.

Results
-------

Setup and hold are the ECO stage's own report. The classes come from a
timing session of the same database at SS alone, with the flow's extraction,
as sign-off times one corner at a time. Slack in ps:

=============================== ============== ==============
Figure                          base-1-bank    loop-1-bank
=============================== ============== ==============
Worst setup                     -6.9           +1.6
Loop, first cycle               +6.9           +1.5
Loop, second cycle              +3.5           +8.8
Price product                   +9.4           +17.9
Record ports                    +0.7           +15.8
Decay request gate enable       -6.1           +2.6
Decay SRAM address              +7.9           +3.8
Hold SS / FF                    +37.8 / +13.7  +36.5 / +13.5
Placement overflow (tracks)     20             6
Flops                           4,963          5,605
=============================== ============== ==============

The loop gained in synthesis's layout estimate (its worst loop path went from
-8.6 ps to +0.7 ps) and at placement (+8.0 to +25.7 ps),
but after the clock tree the first cycle still read 40 to 48 ps of skew and
derate between the gated trees of stages 4 and 5, and the decay address kept
two HB delay cells (131 ps) on its setup path::

     1    0.5   15.1   38.7  701.3 v hold6019/Y (HB1xp67_ASAP7_75t_R)
     ...
     1    0.5   25.9   92.9  864.3 v hold5938/Y (HB3xp67_ASAP7_75t_R)
                              3.8   slack (MET)

Those went to ``clock-1-bank``. The testbench passed all 11 runs on the RTL.
``base-1-bank`` was built from an export of commit ``b6fd94c``.
