Top-level fixes after the first placement
=========================================

Same netlists as ``place-1`` (``synth-2``, HORIZONS = 4). Four changes answer
the faults that ``place-1`` showed at the top, and a fifth the one path that
the bank lost between two otherwise equal runs.

Changes
-------

1. Ports that meet a partition pin across the edge strip keep a plain wire
   (``set_dont_touch`` on the net), so that no repair buffer lands in the band,
   the only place with rows. ``out0_data[88]`` went from -66.0 to +49 ps.
2. The south pins take free M7 tracks clear of the M7 supply straps, so that
   none needs a jog over bank 2 or 3.
3. Every clock gate is kept in a small box beside the clock entry: 9 gates in
   12 x 8 um at the bank's south clock pin, 82 in 12 x 12 um inside the front
   end's east clock pin, 64 in 20 x 14 um at the middle of the band over the
   channel where the clock rises. The ungated clock ends there.
4. Each lane's valid bit is at the end of its east pins nearest the band, in
   the bank and at the top. The records counter in the band taps
   ``out0_valid`` and ``out3_valid``, which were 150 um away at the far end.

============ ========================= ======================== ========================
Level        ``place-1``               changes 1 to 3           ``place-2`` (1 to 4)
============ ========================= ======================== ========================
ofi_bank     +14.9 ps, overflow 4      -7.4 ps, overflow 2      +6.6 ps, overflow 1
ofi_frontend -25.3 ps, overflow 2      -22.8 ps, overflow 1     -22.8 ps, overflow 1
ofi_engine   -203.2 ps, overflow 134   -199.4 ps, overflow 4    +0.4 ps, overflow 4
============ ========================= ======================== ========================

The top's worst path at ``place-2`` is ``scan_in[20]`` into bank 0, which is
timed in the functional mode too.

Scan order
----------

5. One rerun of the bank with nothing but its south pins moved by 0.2 um lost
   53 ps, on ``g_horizon[0].u_horizon.ema_sum_q[6]`` to ``result_ema[8]``::

       2   16.7  214.9  141.4  141.4 ^ g_horizon[0].u_horizon.ema_sum_q[6]$_DFF_P_/QN
                                              -46.7   slack (VIOLATED)

   A flop with two loads drove 16.7 fF. The chains had been stitched after a
   rough first spread, and the timing-driven placement that followed moved the
   flops apart again, so a scan input could end far from the flop before it.
   The chains are now stitched by location after the timing-driven global
   placement, before repair and legalization. The bank then met timing at
   +9.5 ps, and the chains' scan wires in the placed bank are 2.2 um on average
   (median 1.35 um, largest 53 um). The wire lengths before the change were not
   measured.

The front end's slack moves with each placement of its logic-bound paths: the
same flow gave -66.6, -27.0 and -19.4 ps with three seeds of global placement.
Its worst paths stay in the lanes' weighting and microprice stages.
