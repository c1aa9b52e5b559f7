The bank's overflow at placement with the wider supply straps
=============================================================

With the M6 supply straps at 0.544 um (commit ``c0b5a1c``), the bank's
congestion estimate at placement reads 39 tracks on 38 gcell edges, against 12
to 27 with 0.288 um straps. The estimate keeps a quarter of every layer for pin
access and vias; the router notes that every one of those edges still has free
tracks, and the routed bank has no violation. The figures below come from the
placement of ``signoff-7`` (commit ``2dc8712``) and two runs that change only
the placement blockage at the mouth of the middle channel.

Where and why
-------------

30 of the 39 tracks are on M6, in the gcell column at x = 105.5 to 106.0 um
from y = 86 to 121 um, which is the west pin edge of ``u_ofi_odd``, and just
south of that SRAM at x = 110 to 111 um. Over the SRAMs M6 is the only
horizontal layer, and the straps now take about 28% of its tracks (16% at
0.288 um). The nets that cross that edge are the read data of both OFI SRAMs,
for example ``u_ofi_even`` ``rd_out[0]`` and ``u_ofi_odd`` ``rd_out[0]`` into
one AOI322 cell at (123.7, 84.8) um. The placer puts the even/odd read
multiplexer south of ``u_ofi_odd``, east of the mouth's blockage (x = 90.6 to
109.8 um, 10 um below the row to 12 um into the gap), so the even SRAM's read
data leaves the middle channel eastward over the odd SRAM on M6.

Two changes at the mouth
------------------------

============= ============================================== ==================================== ======
Run           Mouth of the middle channel                    Overflow (tracks)                    Placed
============= ============================================== ==================================== ======
signoff-7     blockage 10 um below the row to 12 um into it  39 (M6 30, M3 4, M2 3, M4 1, M5 1)   +31.6
place-7a-bank blockage from 3 um below the row               57 (M6 44, M3 9, M4 2, M5 2)         +28.3
place-7b-bank the same area at a density of at most 40%      66 (M6 39, M4 11, M2 8, M3 5, M5 3)  +24.6
============= ============================================== ==================================== ======

Placed is the worst setup at SS in ps; TNS is 0.0 in every run. Letting cells
into the mouth, in full or at a capped density, made it worse: the multiplexer
still sat east of the gap, and the cells in the mouth took the tracks that the
read data uses to turn south. The blockage stays as it is, and the overflow
stays open in ``signoff/pending``. A fix needs horizontal capacity over the
odd SRAM's pin edge (narrower M6 straps over the SRAM row only, which the
top's static drop would have to allow) or one of the column arrangements of
``runs/floorplan-1-bank.rst``, which were not taken for the reasons given
there.
