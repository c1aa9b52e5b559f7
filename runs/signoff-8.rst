Sign-off from a clean checkout with the banks in SRAM columns
=============================================================

``make signoff`` ran once from a clean clone of commit ``605332a`` with an
empty build folder: synthesis, placement and the back end of every level to
GDS, equivalence of each last netlist with the RTL, the sign-off command at
each level with ``--record`` (``signoff-8-frontend``, ``signoff-8-bank``,
``signoff-8-engine``), then the project's own checks, in 65 minutes. The
target ends without a failure. Commits after ``605332a`` change documents,
records and the hand-off texts, not the flow.

Verdicts
--------

::

    SIGNOFF PASS ofi_frontend: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every level is signed off. The die-area goals pass: the bank is 30,786
um\ :sup:`2` (at most 30,800) and the engine 170,814 um\ :sup:`2` (at most
173,000). Both latency goals are judged: ``bench_latency_cycles`` 10 (at most
15) and ``bench_latency_spread_cycles`` 0.

The clean clone stands outside the project's home, so its lock check had no
locked limits to compare with and reads not applicable. The lock check ran at
each level from the working checkout (``lock-2``) and passed, 3 of 3 items
at ``ofi_bank``, ``ofi_frontend`` and ``ofi_engine``.

The engine's slack and drop::

    setup/func/SS          +21.0 ps   in0_data[177] to u_frontend/in0_data[177]
    hold/func/FF           +10.1 ps   u_ring_node.g_stage[1].word[60] to g_stage[4].word[60]/SI
    output_setup/func/SS  +105.7 ps   u_frontend/in0_ready to in0_ready
    min_period/func/SS     +11.5 ps   u_frontend/clk
    drop/VDD  1.1467 % (at most 2), 8.03 mV at u_bank1 (160.53, 322.763)
    drop/VSS  1.2561 % (at most 2), 8.79 mV at u_bank3 (351.474, 87.196)

The minimum period at the top now leaves 11.5 ps at the front end's clock pin,
and 26.5 ps at the banks' (806.47 ps in the bank's SS view, against 832.997 ps
in release 1.1).

Checks by level
---------------

::

    ofi_frontend: PASS
      lock n/a, design pass 14/14, bench pass 13/13, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 5/5, rtl pass 5/5
      structure pass 7/7, crossings pass 2/2, frozen n/a, placement pass 4/4, macros n/a
      grid pass 7/7, routing pass 5/5, antenna n/a, power pass 3/3, ir pass 2/2
      drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 30/30, clocks pass 10/10, electrical pass 13/13, sdc pass 20/20
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels n/a
      goals pass 1/1, faults n/a, record n/a
    ofi_bank: PASS
      lock n/a, design pass 14/14, bench pass 13/13, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 6/6, rtl pass 6/6
      structure pass 7/7, crossings pass 2/2, frozen n/a, placement pass 4/4
      macros pass 15/15, grid pass 7/7, routing pass 5/5, antenna n/a, power pass 3/3
      ir pass 2/2, drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 36/36, clocks pass 10/10, electrical pass 13/13, sdc pass 20/20
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels n/a
      goals pass 1/1, faults n/a, record n/a
    ofi_engine: PASS
      lock n/a, design pass 14/14, bench pass 14/14, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 6/6, rtl pass 6/6
      structure pass 6/6, crossings pass 9/9, frozen n/a, placement pass 4/4
      macros pass 11/11, grid pass 7/7, routing pass 5/5, antenna n/a, power pass 4/4
      ir pass 2/2, drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 42/42, clocks pass 16/16, electrical pass 13/13, sdc pass 21/21
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels pass 2/2
      goals pass 4/4, faults n/a, record n/a

Written by ``scripts/signoff_excerpt.py`` from each level's report.

Own checks
----------

::

    scan-shift ofi_bank (final.v): PASS, 4 of 4 chains shift through, 4963 own scan flops, longest chain 1241
    scan-shift ofi_frontend (final.v): PASS, 12 of 12 chains shift through, 13329 own scan flops, longest chain 1111
    scan-shift ofi_engine (final.v): PASS, 36 of 36 chains shift through, 7391 own scan flops, longest chain 1241
    xprop-netlist: PASS at every level
    flat SS func: setup 11.5 ps (TNS 0.0 ps), hold 14.1 ps (TNS 0.0 ps)
    flat FF func: setup 203.5 ps (TNS 0.0 ps), hold 6.0 ps (TNS 0.0 ps)
    engine    1   304578   26809    8.8%   (SLVT share, limit 25%)
    engine    6   idle 4.21 mW, full 84.84 mW, 5.0%   (idle power, limit 15%)

Before and after
----------------

==================== ================= =================
Figure               signoff-7         signoff-8
==================== ================= =================
bank verdict         OPEN (goals)      PASS
engine verdict       OPEN (goals)      PASS
bank die (um2)       33,011            30,786
engine die (um2)     181,424           170,814
bank setup SS        +28.3 ps          +36.6 ps
engine setup SS      +6.6 ps           +21.0 ps
engine hold FF       +8.1 ps           +10.1 ps
flat setup SS        +1.9 ps           +11.5 ps
engine drop VSS      1.77%             1.26%
placement overflow   bank 39, top 10   bank 0, top 2
cells                300,156           304,578
==================== ================= =================

What was not run or stays open
------------------------------

The top's placement estimate reads 2 tracks at the mouths' corners
(runs/place-9-engine.rst), listed in ``signoff/pending``. The routing
stage's own global route still leaves a few tracks at single cells at every
level (23 at the top, 7 at the bank, 3 at the front end), which detailed routing
clears.

Pictures
--------

``doc/images/ofi_engine_routed.png`` shows the whole routed top. Three windows
of the same GDS, written by ``flow/gds_zoom.py``, show the record at the bank
edges: ``ofi_engine_edge_bank1.png`` (x 217 to 229 um, y 300 to 312 um) has
bank 1's records crossing the OFI column on M6, coming down to M4 in the strip
and turning into the middle channel on M3 and M5; ``ofi_engine_edge_bank0.png``
(x 408.3 to 417.3 um) has bank 0's M4 records running straight to their
buffers in the east port column; ``ofi_engine_mouth_south.png`` (x 214 to
244 um, y 166 to 196 um) has bank 2's records turning from the channel into
the band.
