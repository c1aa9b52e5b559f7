Bank routing ECO and the stacked SRAMs
======================================

The bank was taken from ``place-6-bank`` through the clock tree
(``cts-3-bank``), routing (``route-3-bank``) and the new ECO stage
(``eco-1-bank``), with the same changes as the front end in ``eco-1-frontend``.
The constraints are read once the tree has parasitics, the port buffers stay as
they are, and the ECO repairs the routed database on its extracted wires,
routes the changes and fills the rows. Its hold margin is the clock tree's
10 ps.

Timing
------

The bank met setup and hold before, and the changes move its figures little:

=================== ======== ======== ======== ======== ===== ======== ========
Run                 Setup SS TNS SS   Hold SS  Hold FF  DRC   Cells    Util.
=================== ======== ======== ======== ======== ===== ======== ========
route-2-bank        +1.0     0.0      +16.7    +9.6     2     45,743   60.7%
signoff-2-bank      +17.5    0.0      +13.2    +3.9     (n/a) 45,743   60.7%
cts-3-bank          +1.4     0.0      +22.6    +10.0    (n/a) 43,818   60.0%
route-3-bank        +3.7     0.0      +15.9    +6.6     2     45,755   60.6%
ECO input           +3.7     0.0      +15.7    +6.4     (n/a) 45,755   60.6%
eco-1-bank          +3.4     0.0      +38.4    +13.6    2     47,096   60.9%
eco-1-bank, s/o     +16.1    0.0      +37.1    +13.5    (n/a) 47,096   60.9%
=================== ======== ======== ======== ======== ===== ======== ========

Slack is in ps. ``signoff-2-bank`` is the whole sign-off of ``route-2-bank``,
and the row marked s/o is sign-off's slack group alone on ``eco-1-bank``. The ECO added 1,341 hold cells and resized 121 to bring the ends under
its 10 ps margin up to it. The worst setup path in the flow's
extraction is the decay SRAM's address from ``u_elapsed``, which sign-off reads
13 ps better, and sign-off's worst hold at FF is a scan link inside
``g_horizon[0]``. Sign-off's electrical group passes with every port buffered.

Router violations
-----------------

Detailed routing leaves the same two violations as ``route-2-bank``, before
and after the ECO::

    violation type: Metal Spacing
        srcs: net:_05155_ inst:u_decay.g_macro.u_macro
        bbox = (16.9120, 84.2880) - (16.9360, 84.3360) on Layer M4

The lowest pin of each timestamp SRAM, ``rd_out[0]``, is a 0.024 um square
0.048 um above the macro's lower edge. The floorplan stacks the decay and both
timestamp SRAMs without a gap, and each macro's obstruction covers its whole
area on M1 to M4. For metal as wide as an obstruction the M4 spacing table asks
0.072 um, so the pin itself already stands too near the SRAM below, and the
wire that reaches it is flagged. The router cannot avoid it, and sign-off's
routing group flags the same two places::

    fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: _05091_ and
      inst:u_ts_even.u_macro at 16.924 126.312 um, _05155_ and
      inst:u_decay.g_macro.u_macro at 16.924 84.312 um

Trials in a separate build changed only the west column of the floorplan, so
that each SRAM stands a little above the one below, and ran the flow again from
the floorplan on:

=========================== ======== ======== ======== ======== ===== ======== ========
Gap between SRAMs           Setup SS TNS SS   Hold SS  Hold FF  DRC   Cells    Util.
=========================== ======== ======== ======== ======== ===== ======== ========
none (eco-1-bank)           +3.4     0.0      +38.4    +13.6    2     47,096   60.9%
0.048 um, route-2 scripts   +6.1     0.0      +19.5    +1.8     2     (n/a)    (n/a)
0.096 um, route-2 scripts   +2.5     0.0      +17.4    +6.8     0     (n/a)    (n/a)
0.096 um, these scripts     +16.4    0.0      +33.1    +11.7    0     48,816   61.2%
=========================== ======== ======== ======== ======== ===== ======== ========

A gap of 0.048 um moves the fault to the two obstructions, which then face each
other at 0.048 um. A gap of 0.096 um, two M4 tracks, keeps both the pin and the
obstructions 0.072 um or more apart, and the bank routes clean. Sign-off reads
the last layout at +24.6 ps of setup and +11.6 ps of hold, and its electrical,
routing and antenna groups pass. The fix belongs in the floorplan, which would
place ``u_ts_even`` at the decay SRAM's height plus the gap and ``u_ts_odd``
one timestamp SRAM and two gaps higher, and count both gaps in the column's
height. The trial kept every other line of the floorplan.

Run times and open items
------------------------

A second run from the same placement gave the same figures. With the front end
running beside it, the clock tree took 13 to 18 s, routing 23 to 29 s and the
ECO 11 to 15 s. Global routing ends with 57 tracks of overflow on 56 gcell
edges, all with free tracks, and 26 with the gap. Antenna checks find nothing.
The equivalence check proves the ECO's netlist equal to the RTL. The GDS and
the routed views were written but not checked, and neither were the other
sign-off groups.
