Engine placement with setup repair and hard mouths
==================================================

The top was placed on the partition views that existed at the time: the bank's
from its placement with per-horizon price registers (views and
``netlist.sha256`` of 11:36) and the front end's from ``place-3`` (11:07). The
top's netlist is that of ``synth-3``. No RTL changed, so the latency and the
bench are as before.

Setup
-----

On these views the flow of ``place-3`` reproduced a worst slack of -30.0 ps,
all of it on the records of banks 1 and 2 into ``u_band_out1`` and
``u_band_out2``. The band stages were placed near the east edge (mean x of
411 um), and the record reached them through a chain of eight buffers::

       31.2  519.8  301.4  301.4 ^ u_bank2/out_data[396] (ofi_bank)
        4.0   50.2  196.1  497.5 ^ load_slew9550/Y (BUFx2_ASAP7_75t_R)
       ...
      133.0   30.3  792.1 ^ u_band_out2.out_data[396]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    -30.0   slack (VIOLATED)

The first wire, from the bank pin up the middle channel to the band, can't be
buffered, since the channel has no rows. The rest was left to
``repair_design``, which fixes slew and capacitance only. With
``repair_timing -setup`` after it, under the SDC's derates, every record path
closed with margin and no RTL change was needed. The configuration bus
responses from the front end stay 136 ps positive, so they are not
registered at the top boundary.

Congestion
----------

The overflow sat at both mouths of the middle channel, and the congestion
report named the nets::

    u_bank2/out_data[25]  -> rebuffer7162/A  at (231.6, 188.5)
    u_bank2/out_data[203] -> load_slew9049/A at (230.4, 186.6)

The soft blockages kept global placement out of the mouths, but the records'
repair buffers are placed after it. Legalized at the nearest row to their
driver, all 886 of them crowded the two corners where the channel meets the
band. The blockages are now hard, with the taps under them removed, so the
buffers line the edge of the blockage instead. At 12 um they still crowded the
west half of the south mouth on the later bank views (122 tracks), at 18 um
the mouths are clear. The clock gates in the middle of the band keep their
14 um box between the two blockages.

The router's estimate also depended on the session. Run after the repairs in
the placement session it left 34 tracks, and the same database in a new
session left 8, so the estimate now runs in a session of its own for every
level (``flow/common/congestion.tcl``), and writes its overflow into the
placed timing report.

======================================= ====== ======== ======== ====== ========
Run                                     Cells  WNS (ps) TNS (ps) Hold   Overflow
======================================= ====== ======== ======== ====== ========
``place-3`` flow, 11:07 views           27,027 -30.0    -119.3   -6.1   503
setup repair (``place-4-engine``)       26,986 +51.7    0        -6.1   525
hard mouths, 12 um (``place-5-engine``) 25,540 +51.7    0        -6.1   22
11:36 bank views, 12 um                 26,303 +72.3    0        -6.1   122
18 um (``place-6-engine``)              25,770 +77.8    0        -6.1   8
======================================= ====== ======== ======== ====== ========

All but the last overflow were read in the placement session. The worst paths
now are the east banks' records straight to the port (+77.8 ps, their view's
clock-to-output into the 415 ps budget), and banks 1 and 2 into their band
stages (+80.1 and +85.1 ps). The remaining 8 tracks are single-track jogs:
four south ring ports (``ring_in_data[16]``, ``ring_in_data[41]``,
``ring_out_data[0]``, ``ring_out_data[33]``) at the die's bottom edge over
banks 2 and 3, where no horizontal layer is free, and four at the edge of the
south mouth's blockage (capacity 15 to 22, one over).

The same flow on the committed partitions (the bank with its price registers,
the front end of ``place-3``), synthesized and placed from an empty build
folder, gave +64.7 ps and 49 tracks. The mouths held 3 of them. The rest were
south ports again: the router takes the wire up M7 from the pin, jogs on M6
over bank 2 or 3, where M6 has no capacity, and goes on up an empty M7 column
to the band, although the jog would be free in the band::

    ring_out_data[40] 320910 0 321480 28500 M7
    ring_out_data[40] 311220 27930 321480 28500 M6
    ring_out_data[40] 311220 27930 311790 173850 M7

Taking the M8 straps out of the estimate or closing M8 and M9 to it changed
nothing, so the cause is still open.

The hold figure is the input ``in0_data[200]`` straight into the front end,
whose plain port wire meets the view's hold time plus 8 ps of uncertainty
with ideal clocks. It is left for the clock tree.

Not checked: routing, the clock trees, hold after the tree, and the top on the
front end's newer views, which were not written into the build when this ran.
