Placement at six horizons
=========================

HORIZONS went to 6, so the bank holds four fakeram7_256x256 state SRAMs
(33.25 x 84 um), a fakeram_256x128 decay table and the two fakeram_256x64
timestamp SRAMs, and each record is 443 bits. The netlists are those
synthesized after the change (bank 37,411 cells, front end 48,755, top 16,766
of its own). The pin order files were written again from the package.

Outlines
--------

============ ================= ============ ========= =========================
Level        Outline (um)      Floorplan    Placed    Note
============ ================= ============ ========= =========================
ofi_bank     192.240 x 171.720 57.8%        58.8%     636 rows, gaps 11.1, 11.3
                                                      and 19.9 um
ofi_frontend 28.512 x 409.320  67.2%        69.4%
ofi_engine   438.048 x 409.320 aspect 1.070           band 65.88 um
============ ================= ============ ========= =========================

The bank's west column of table SRAMs is now 168 um tall, which sets its
height. Its north row of four 33.25 um SRAMs leaves no room for 18 um logic
columns at the target utilization, so the first two gaps are 11 um routing
channels without rows and the east gap keeps rows beside the record pins. The
bank stays below 63% for the same reason as at four horizons: the SRAM row,
not the cells, sets its width.

The first floorplan of the top stopped: the 888 east pins of lanes 1 and 2 need
57 um at 0.064 um a pin, and the 50.76 um band offered 42.8. The band height is
now worked out from those pins (65.88 um, 244 rows), and the front end follows
it.

Timing and congestion
---------------------

=============================================== ============ =========== ==========
Top-level run                                   Setup (ps)   TNS (ps)    Overflow
=============================================== ============ =========== ==========
first at six horizons                           -552.1       -2,088.7    1,020
output stage held 30 um from the east edge      -550.2       -4,179.3    814
M5/M6 out of the channels, cells off the mouths -530.6       -2,228.6    1,152
scan inputs buffered again                      -30.0        -119.3      915
``place-3``, a clean build (see below)          -57.0        -432.3      779
=============================================== ============ =========== ==========

The worst path of the first run was of our own making. The rule that keeps
port wires plain had caught ``scan_in[20]``, whose net runs 400 um from the
south edge to bank 0 with no cell on it::

       1  110.3  351.4  135.8  235.8 v scan_in[20] (in)
              2683.6  881.2 1117.0 v u_bank0/scan_in[0] (ofi_bank)

The rule now holds only ports within 5 um of their partition pin (1,726 nets).

The overflow sits at both ends of the channel between the bank columns, where
the 443-bit records of banks 1 and 2 turn into the band. We took the channels'
M5 and M6 straps out (the channels have no rows), kept cells 12 um clear of
each mouth with soft blockages, and ended the banks' band-facing pins 12 um
short of the corner. The router's estimate of a first detailed routing reads,
for the last two runs::

    The design will route. A first detailed routing leaves 2512 violations among
    30651 nets ... The tightest area, (236.0, 174.4) (238.3, 176.7) um, asks for 119%

    The design will route, but it is crowded: one in ten such dies stayed open. A first
    detailed routing leaves 2767 violations among 30561 nets ... The tightest area,
    (233.7, 188.1) (236.0, 190.4) um, asks for 119%

``place-3`` is the flow as it stands, run from an empty build folder on the
same netlists. It differs from the run before it only in the front end's width,
which is now worked out over the core rather than the die (28.512 um against
28.080), and through it in the top's outline and placement.

Holding the output stage of lanes 1 and 2 at the east end of the band was tried
and dropped. Held within 30 um of the edge, it cost the record paths from banks
1 and 2 up to 78 ps and eased the overflow only to 814 tracks; held within 50 um
together with the mouth blockages, it moved the congestion to the east end,
which then carried the records in and the outputs out (2,887 tracks).

============ ============ =========== ========== ===============================
Level        Setup (ps)   TNS (ps)    Overflow   Worst paths
============ ============ =========== ========== ===============================
ofi_bank     -58.2        -324.2      49         bank input registers to
                                                 ``u_price_sum_q`` of horizons 4, 5
ofi_frontend -95.4        -2,778.2    2          lane 1 decode registers to
                                                 divider stage 0; weighting;
                                                 divider to ``u_microprice``
ofi_engine   -57.0        -432.3      779        banks 1 and 2 to ``u_band_out2``,
                                                 ``u_band_out1``
============ ============ =========== ========== ===============================

Paths that start at a partition's output are read pessimistically at this
stage. The placed partitions' timing views count the clock gate in the
clock-to-output arc: at four horizons, bank 3's ``dcy_rdata[0]`` left at 362 ps
in its view against 268.7 ps in the bank's own report. Those figures are estimates until
the views come from the routed partitions.

Not checked: routing, the clock trees and hold.
