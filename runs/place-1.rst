First placement of every level
==============================

This run took the ``synth-2`` netlists (HORIZONS = 4) through floorplan, power
grid and placement at every level, with ``make place-ofi_engine``. It fixed the
outlines, and its top-level results showed two floorplan faults that
``place-2`` mends. Timing is at SS with ideal clocks, the SDC's 5% derates, the
SRAMs' 10% and 25 ps of setup uncertainty. Overflow is that of a global route
taken after placement only to judge congestion.

Outlines
--------

Utilization counts standard cells, taps and macros over the core, as sign-off
does.

============ ================= ============= ================ ===========
Level        Outline (um)      Floorplan     Placed           Cells
============ ================= ============= ================ ===========
ofi_bank     142.128 x 130.680 60.8%         62.5%            28,343
ofi_frontend 36.288 x 312.120  67.9%         70.6%            49,433
ofi_engine   345.600 x 312.120                                21,568
============ ================= ============= ================ ===========

The engine's die has an aspect of 1.107, and its channels are 11.664 um wide.

The bank's width is set by its north row rather than by its cells. Four state
SRAMs of 16.72 um, the west column of table SRAMs and three logic columns of
18 um (14 um rows inside 2 um keep-outs) need 142 um, where the cells alone at
63% would fit in 131 um. The plan's 140 x 131 um assumed 50,000 cells; the
bank has 26,535 after synthesis, 3,576 um2 with its scan flops, against 7,725
um2 of SRAMs. The height is 484 rows (130.68 um), a count of 4 more than a
multiple of 8, so that the mirrored banks keep their east pins on the top's M4
tracks. The front end spans two banks and the 50.76 um band.

Timing and congestion
---------------------

============ ============ =========== ============ ==========
Level        Setup (ps)   TNS (ps)    Hold (ps)    Overflow
============ ============ =========== ============ ==========
ofi_bank     +14.9        0           -7.8         4
ofi_frontend -25.3        -157.3      -7.6         2
ofi_engine   -203.2       -538.4      -6.1         134
============ ============ =========== ============ ==========

At the top, three things went wrong:

- ``out0_data[88]`` missed by 66 ps. Bank 0 drives it across the 0.864 um
  edge strip, but the timing-driven placement buffered the net, and the only
  rows are in the band, so ``wire7074`` sat far from both pins::

      250.6  u_bank0/out_data[88] (ofi_bank)     57.9 fF
      133.0  wire7074/Y (BUFx5_ASAP7_75t_R)       26.2 fF
      -66.0  slack (VIOLATED)

- ``out0_valid`` and ``out3_valid`` missed by 203 ps. The records counter in
  the band taps the valid bit, whose pin was at the far end of each bank's east
  edge, 150 um from the band.
- The global route overflowed by 134 tracks, most of them at the mouth of the
  channel between the bank columns (190 to 196 um, 130 to 134 um), where the
  buffered record wires of banks 0 and 3 ran into the band and back out. The
  rest were single south pins on the bottom edge, such as ``ring_out_data[22]``
  (``capacity:0 usage:1``): over bank 3 no horizontal layer is free, so a jog
  beside a pin has nowhere to go.

The front end misses in the lanes' weighting stage, a 16 x 32 bit product in
one cycle (``g_lane[2].u_lane.u_weighting``): the weight register drives 33
loads and the path is 14 cells of full adders, so it is for the RTL. The bank
met timing here, by 14.9 ps on ``out_data[143]``, whose register also feeds the
write data and lies 60 um from the east edge.

Not checked: routing, clock trees and hold repair, which come later.
