.. written by scripts/handoff_figures.py

The figures below come from commit ``60e5ccf148ba`` (tree modified) and the sign-off runs ``ofi_bank`` (OPEN), ``ofi_frontend`` (FAIL), ``ofi_engine`` (FAIL), whose folders and reports the manifest names.

Outline and regions
~~~~~~~~~~~~~~~~~~~

The die is 443.232 x 409.320 um (181,424 um\ :sup:`2`), an aspect ratio of 1.083. Coordinates are in um from its lower left corner.

==============  ============  ==================  ==================  ===========
Instance        Partition     Lower left          Upper right         Orientation
==============  ============  ==================  ==================  ===========
``u_bank0``     ofi_bank      (247.968, 237.600)  (440.208, 409.320)  R0
``u_bank1``     ofi_bank      (44.064, 237.600)   (236.304, 409.320)  R0
``u_bank2``     ofi_bank      (44.064, 0.000)     (236.304, 171.720)  MX
``u_bank3``     ofi_bank      (247.968, 0.000)    (440.208, 171.720)  MX
``u_frontend``  ofi_frontend  (3.024, 0.000)      (32.400, 409.320)   R0
==============  ============  ==================  ==================  ===========

The west channel between the front end and the west banks is 11.664 um wide, the middle channel between the bank columns 11.664 um. The band runs from y = 171.720 to 237.600 um (65.880 um high).

Pins per edge
~~~~~~~~~~~~~

============  =====  ====  ======
Level         Edge   Pins  Layers
============  =====  ====  ======
ofi_bank      east   444   M4
ofi_bank      south  405   M5
ofi_frontend  east   573   M4
ofi_frontend  west   840   M4
ofi_engine    east   1776  M4, M6
ofi_engine    south  208   M7
ofi_engine    west   840   M4
============  =====  ====  ======

SRAMs of a bank
~~~~~~~~~~~~~~~

==============  ================  =================  =============  ===========
Instance        Macro             Lower left         Size           Orientation
==============  ================  =================  =============  ===========
``u_decay``     fakeram_256x128   (0.216, 0.288)     16.72 x 84.00  MY
``u_ts_even``   fakeram_256x64    (0.216, 84.384)    16.72 x 42.00  MY
``u_ema_even``  fakeram7_256x256  (28.080, 87.408)   33.25 x 84.00  R0
``u_ofi_even``  fakeram7_256x256  (61.330, 87.408)   33.25 x 84.00  MY
``u_ofi_odd``   fakeram7_256x256  (105.840, 87.408)  33.25 x 84.00  R0
``u_ema_odd``   fakeram7_256x256  (139.090, 87.408)  33.25 x 84.00  MY
``u_ts_odd``    fakeram_256x64    (0.216, 126.480)   16.72 x 42.00  MY
==============  ================  =================  =============  ===========

Power
~~~~~

VDD has 61 M9 straps at a pitch of 7.20 um.
VSS has 61 M9 straps at a pitch of 7.20 um.
The drop of the top is judged with 90 VDD bumps on a 43.2 um grid.
The drop of the top is judged with 90 VSS bumps on a 43.2 um grid.

============  ===============  ================  ================
Level         Static drop (%)  Static drop (mV)  Run
============  ===============  ================  ================
ofi_bank      0.37             2.6               ``ofi_bank``
ofi_frontend  0.22             1.5               ``ofi_frontend``
ofi_engine    2.00             14.0              ``ofi_engine``
============  ===============  ================  ================

Clock insertion
~~~~~~~~~~~~~~~

===================================  ===========  =================  ===========  =================
Sinks                                SS pin (ps)  SS registers (ps)  FF pin (ps)  FF registers (ps)
===================================  ===========  =================  ===========  =================
``u_bank0``                          307.9        556.0              171.8        314.7
``u_bank1``                          278.1        526.2              152.8        295.7
``u_bank2``                          274.0        522.1              149.7        292.6
``u_bank3``                          312.2        560.3              174.7        317.6
``u_frontend``                       318.6        587.8              179.5        335.6
ofi_engine registers (``clk``)                    578.5                           321.4
ofi_engine registers (``ring_clk``)               348.2                           196.9
===================================  ===========  =================  ===========  =================

Timing
~~~~~~

============  ====================  ============  ============  ================
Level         SS setup / hold (ps)  TT            FF            Run
============  ====================  ============  ============  ================
ofi_bank      17.9 / 32.2           134.6 / 20.3  188.5 / 12.5  ``ofi_bank``
ofi_frontend  13.0 / 10.0           47.5 / 8.5    60.5 / 4.6    ``ofi_frontend``
ofi_engine    -39.6 / 28.1          107.7 / 15.2  186.6 / 7.5   ``ofi_engine``
============  ====================  ============  ============  ================
