.. written by scripts/handoff_figures.py

The figures below come from commit ``2dc871225037`` (tree modified) and the sign-off runs ``ofi_bank`` (OPEN), ``ofi_frontend`` (PASS), ``ofi_engine`` (OPEN), whose folders and reports the manifest names.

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
ofi_frontend  0.29             2.0               ``ofi_frontend``
ofi_engine    1.77             12.4              ``ofi_engine``
============  ===============  ================  ================

Clock insertion
~~~~~~~~~~~~~~~

===================================  ===========  =================  ===========  =================
Sinks                                SS pin (ps)  SS registers (ps)  FF pin (ps)  FF registers (ps)
===================================  ===========  =================  ===========  =================
``u_bank0``                          314.9        564.0              176.1        320.2
``u_bank1``                          282.2        531.3              154.8        298.8
``u_bank2``                          281.2        530.2              154.2        298.3
``u_bank3``                          290.8        539.9              161.6        305.6
``u_frontend``                       328.0        593.2              185.4        340.2
ofi_engine registers (``clk``)                    547.0                           304.1
ofi_engine registers (``ring_clk``)               342.9                           190.1
===================================  ===========  =================  ===========  =================

Timing
~~~~~~

============  ====================  ============  ============  ================
Level         SS setup / hold (ps)  TT            FF            Run
============  ====================  ============  ============  ================
ofi_bank      28.3 / 37.2           142.3 / 21.4  192.1 / 13.0  ``ofi_bank``
ofi_frontend  3.3 / 13.0            39.8 / 8.3    57.2 / 5.7    ``ofi_frontend``
ofi_engine    6.6 / 17.2            146.7 / 10.4  210.3 / 8.1   ``ofi_engine``
============  ====================  ============  ============  ================
