Bank placement overflow at 769 ps
=================================

The placement estimate of ``base-1-bank`` reads 20 tracks of overflow, that of
``clock-1-bank`` 2. Every overflow lay in a single gcell at an SRAM pin edge:
the OFI column's, the decay SRAM's or, less often, the EMA column's. The
routed layouts had no router violation. This record covers the placement runs
that followed, each judged by the estimate of its own placement (no routing),
and the ones over three seeds (``-random_seed`` 1, 2 and 3; seed 1 is the
flow's default).

Cause
-----

The read data of the two SRAMs of a column meet at one merge gate a bit. The
lower SRAM's read pins lie at the bottom of the column and the upper one's at
the top, so every merge gate stands near the column's middle and its two wires
run 60 to 85 um along the pin edge on M3 and M5. For ``u_ofi_even`` and
``u_ofi_odd`` these are the nets in the overflowing gcells, for example::

    _06174_: u_ofi_odd.g_macro.u_macro/rd_out[121] _51917_/A3 (AO332x1)
    _06821_: u_ofi_even.g_macro.u_macro/rd_out[0] _51755_/B1 (AO332x1)
    comment: capacity:12 usage:13 congestion:1
    bbox = (139.0800, 96.3300) - (139.6500, 96.9000)

The OFI column also carries the 443 record wires across it on M6. Smaller
contributions were the tie cells of the SRAMs' unused inputs (one per input,
287 in all, placed in the first gcells outside the halos), the decay SRAM's
pin edge 0.03 um past a gcell boundary (its pins' access then counts in a
gcell that lies almost wholly over the SRAM), and the column of record
buffers two sites from the row ends.

Trials
------

Each row adds to the one above unless it says otherwise.

=============================================================== ==========
Change                                                          Overflow
=============================================================== ==========
``clock-1-bank``                                                2
Placement density 0.55, 0.58 or 0.62 instead of 0.60            3, 2, 2
A write-data register for each SRAM of both pairs               5
... for each OFI SRAM only                                      1
M6 straps end 3 um over the OFI SRAMs instead of 1 um           0
Input and decay port gates off the clock pin                    1
LVT clock gates                                                 2
Record buffers 46 sites from the row ends                       0
RVT barred for flops                                            5
Soft placement blockage 2 um in front of the pin edges          7 (taken back)
Routability-driven placement, seeds 1 to 3                      2, 0, 1
... with the columns flipped, read pins at the middle           4, 6, 2 (taken back)
... with both SRAMs of a column in one orientation              2, 2, 2 (taken back)
Timing-driven placement again, tied SRAM inputs six to a tie    0, 2, 1
cell, seeds 1 to 3
Tables two strap pitches east (decay pin edge off the boundary) 3
Record buffers in two columns                                   10 (taken back)
A read-data register for each OFI SRAM, in place of the         0, 0, 0
write-data copies, seeds 1 to 3
=============================================================== ==========

Flipping the columns put the read pins of both SRAMs next to each other, but
all merge gates of a column then stood at its middle. A read-data register for
each OFI SRAM (``s2_ofi``) stands beside that SRAM's read pins, and the key
parity picks between the two after the register, on the way to the horizons,
so no read wire runs along the edge. The EMA pair keeps its merge in front of
the register: a register for each of its SRAMs as well would bring the bank
to 6,373 flops, over its four scan chains of at most 1,500.

Fix
---

The bank keeps the read-data register for each OFI SRAM (192 flops, 5,797 in
all), the tie cells six inputs to a cell (286 inputs on 50 cells), the tables
two strap pitches east, the record buffers 46 sites from the row ends, and the
M6 straps ending 3 um over the OFI SRAMs. Over seeds 1 to 3 the estimate reads
0, 0 and 0 tracks, and the tightest gcells are at 103 to 108% of what detailed
routing can fill. The placed setup at SS is +45.8, +40.4 and +25.5 ps.

Not checked
-----------

The wider gap in the M6 straps takes about 2 um of strap at each row pair over
the OFI column's pin edge. The bank's and the top's static drop were not run
with it.
