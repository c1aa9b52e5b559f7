Sign-off from a clean checkout after the lane and port-column fixes
===================================================================

``make signoff`` ran once from a clean clone of commit ``2dc8712`` with an
empty build folder: synthesis, placement and the back end of every level to
GDS, equivalence of each last netlist with the RTL, the sign-off command at
each level with ``--record`` (``signoff-7-frontend``, ``signoff-7-bank``,
``signoff-7-engine``), then the project's own checks, in about 80 minutes
(layout of all three levels took about 11 of them). The target ends without a
failure. Commits after ``2dc8712`` change documents, records, the pending list's
wording and the name of one column of the layout figures, not the flow.

Verdicts
--------

::

    SIGNOFF PASS ofi_frontend: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ofi_bank (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ofi_engine (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The front end is signed off. The bank and the engine are open on the die-area
goal alone; the engine's levels check is open only because it reads the bank's
report, which says OPEN::

    ofi_bank    goals   fail die_area_um2: 33011 (at most 30800)
    ofi_engine  goals   fail die_area_um2: 1.8142e+05 (at most 1.73e+05)
    ofi_engine  levels  fail ofi_bank: .../signoff/ofi_bank/report.json says OPEN (listed at the block's level)

Both latency goals are judged at every level: ``bench_latency_cycles`` 10 (at
most 15) and ``bench_latency_spread_cycles`` 0 (at most 0).

The clean clone stands outside the project's home, so its lock check had no
locked limits to compare with and reads not applicable. The lock check ran at
each level from the working checkout on the same commit's configuration
(``lock-1``), and passed: ``PASS lock 2 of 2 items passed`` at ``ofi_bank``,
``ofi_frontend`` and ``ofi_engine``.

The engine's slack check::

    setup/func/SS       +6.6 ps   in3_data[179] to u_frontend/in3_data[179]
    hold/func/FF        +8.1 ps   u_ring_node.g_stage[5].word[0] to u_ring_node.g_stage[4].word[22]/SI
    output_setup/func/SS +61.3 ps u_bank0/out_data[177] to out0_data[177]
    min_period/func/SS  +0.003 ps u_bank0/clk

The minimum period at ``u_bank0/clk`` comes from the bank's SS timing view,
which gives the clock pin a minimum period of 832.997 ps, although the bank's
own worst setup path at SS leaves 28.3 ps; at TT and FF the top's check leaves
191 and 267 ps. The routed bank alone, read at SS as its views are written
(same libraries, constraints and extraction), gives ``clk period_min = 813.01``
from the timer's minimum-period report, and 813.34 with port paths. Why the
view's arc reads 832.997 ps is not yet found, and the pass shows no margin.

The engine's static drop::

    drop/VDD  1.5656 % (at most 2), 11 mV at u_bank0 (344.088, 323.83)
    drop/VSS  1.7721 % (at most 2), 12.4 mV at u_bank2 (140.184, 86.13)

Own checks
----------

::

    scan-shift ofi_engine (final.v): PASS, 36 of 36 chains shift through, 7391 own scan flops, longest chain 1241
    xprop-netlist ofi_engine (final.v): PASS, 10 control outputs watched for at least 360 cycles after the resets ...
    flat SS func: setup 1.9 ps (TNS 0.0 ps), hold 14.1 ps (TNS 0.0 ps)
    flat FF func: setup 203.2 ps (TNS 0.0 ps), hold 6.0 ps (TNS 0.0 ps)
    engine                 1   300156   24608    8.2%        (SLVT share, limit 25%)
    ofi_engine             1      0.96      9.76    9.8%     (idle against full load, limit 15%)
    engine                 6      4.29     84.68    5.1%

Scan shift and the four-state runs pass at every level (bank 4 chains, front
end 12, engine 36). Flat timing with extracted parasitics across both levels
meets setup at SS and hold at SS and FF.

Before and after
----------------

============================== ==================================== ========================
Figure                         signoff-6 (7dcf5ee)                  signoff-7 (2dc8712)
============================== ==================================== ========================
Front end verdict              FAIL (sdc); electrical open          PASS
Bank verdict                   OPEN (goals)                         OPEN (goals)
Engine verdict                 FAIL (levels); ir, slack, goals open OPEN (levels, goals)
Bank setup / hold              +17.9 / +12.5 ps                     +28.3 / +13.0 ps
Front end setup / hold         +13.0 / +4.6 ps                      +3.3 / +5.7 ps
Engine setup / hold            -39.6 / +7.5 ps                      +6.6 / +8.1 ps
Flat setup SS / hold FF        -11.4 / +5.3 ps                      +1.9 / +6.0 ps
Engine static drop VDD / VSS   1.76 / 2.005%                        1.57 / 1.77%
Front end ports with no buffer 16                                   0
Top port buffers               1,726                                1,728
Power, throughput window       415.3 mW                             415.4 mW
Cells: bank / front end / top  48,718 / 64,597 / 38,037             48,339 / 64,982 / 41,818
All cells                      297,506                              300,156
SLVT share                     7.5%                                 8.2%
Idle power, engine / top's own 5.1% / 10.1%                         5.1% / 9.8%
Placement overflow bank / top  12 / 4 tracks                        39 / 10 tracks
============================== ==================================== ========================

Setup and hold are the sign-off command's worst slack at SS and at the worst
corner. What changed between the runs: the lanes' valid inputs get their hold
delay on the front end's register branches and none at the top, the data
inputs get SLVT port-column delay cells, every front-end input that reaches a
register has a buffer, ``out0_valid`` and ``out3_valid`` have port buffers,
the scan outputs lie at the west end of the south edge, and the bank's M6
supply straps are 0.544 um wide (``runs/route-12-engine.rst``,
``runs/ir-1-engine.rst``). The wider straps raised the bank's overflow at
placement (``runs/place-7-bank.rst``).

Figures
-------

================================ ================= ================= =================
Figure                           ofi_bank          ofi_frontend      ofi_engine
================================ ================= ================= =================
Setup slack, SS                  +28.3 ps          +3.3 ps           +6.6 ps
Hold slack, worst corner (FF)    +13.0 ps          +5.7 ps           +8.1 ps
Power, throughput window         95.7 mW           23.5 mW           415.4 mW
Static drop                      0.37%             0.29%             1.77% (VSS)
Die area                         33,011 um2        12,024 um2        181,424 um2
Placed cells                     48,339            64,982            41,818
Mutants caught (all, control)    100%, 85%         100%, 100%        96.7%, 80%
================================ ================= ================= =================

The engine's power includes its partitions and the SRAMs' 406 mW. Every
figure that passes through an SRAM rests on typical-only SRAM views and is an
estimate.

Sign-off report excerpts
------------------------

Each check of each level, with its items passed::

    ofi_frontend: PASS
      lock n/a, design pass 14/14, bench pass 13/13, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 5/5, rtl pass 5/5
      structure pass 7/7, crossings pass 2/2, frozen n/a, placement pass 4/4, macros n/a
      grid pass 7/7, routing pass 5/5, antenna n/a, power pass 3/3, ir pass 2/2
      drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 30/30, clocks pass 10/10, electrical pass 13/13, sdc pass 20/20
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels n/a
      goals pass 1/1, faults n/a, record n/a
    ofi_bank: OPEN
      lock n/a, design pass 14/14, bench pass 13/13, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 6/6, rtl pass 6/6
      structure pass 7/7, crossings pass 2/2, frozen n/a, placement pass 4/4
      macros pass 15/15, grid pass 7/7, routing pass 5/5, antenna n/a, power pass 3/3
      ir pass 2/2, drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 36/36, clocks pass 10/10, electrical pass 13/13, sdc pass 20/20
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels n/a
      goals open 0/1, faults n/a, record n/a
    ofi_engine: OPEN
      lock n/a, design pass 14/14, bench pass 14/14, coverage pass 3/3, mutants pass 2/2
      gatesim pass 20/20, size pass 2/2, equiv pass 6/6, rtl pass 6/6
      structure pass 6/6, crossings pass 9/9, frozen n/a, placement pass 4/4
      macros pass 11/11, grid pass 7/7, routing pass 5/5, antenna n/a, power pass 4/4
      ir pass 2/2, drc pass 3/3, lvs pass 7/7, corners pass 11/11, parasitics pass 3/3
      slack pass 42/42, clocks pass 16/16, electrical pass 13/13, sdc pass 21/21
      constrained pass 19/19, exceptions pass 3/3, rebuilt n/a, levels open 1/2
      goals open 3/4, faults n/a, record n/a

The table is written by ``scripts/signoff_excerpt.py`` from each run's report
file (``scripts/signoff_excerpt.py build/signoff ofi_frontend ofi_bank
ofi_engine``); the verdict lines above are those that the runs printed.

Release bars
------------

``signoff run --release`` ran at each level on the same build, three at a time
with three jobs each (``release-2-frontend``, ``release-2-bank``,
``release-2-engine``)::

    SIGNOFF PASS ofi_frontend: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ofi_bank (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ofi_engine (not signed off): 27 passed; failed: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

An open item fails the release bars, so the bank and the engine fail on the
die-area goals and the engine's levels check, and on nothing else. The front
end's figures matched those that ``signoff-7`` recorded (its record check
passed).
