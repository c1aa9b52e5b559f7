.. written by scripts/handoff_figures.py

The figures below come from commit ``8b6fa34bd0ec`` (tree modified) and the sign-off runs ``ofi_bank`` (PASS), ``ofi_frontend-eco`` (PASS), ``ofi_engine-eco`` (PASS), whose folders and reports the manifest names.

Outline and regions
~~~~~~~~~~~~~~~~~~~

The die is 417.312 x 409.320 um (170,814 um\ :sup:`2`), an aspect ratio of 1.020. Coordinates are in um from its lower left corner.

==============  ============  ==================  ==================  ===========
Instance        Partition     Lower left          Upper right         Orientation
==============  ============  ==================  ==================  ===========
``u_bank0``     ofi_bank      (235.008, 237.600)  (414.288, 409.320)  R0
``u_bank1``     ofi_bank      (44.064, 237.600)   (223.344, 409.320)  R0
``u_bank2``     ofi_bank      (44.064, 0.000)     (223.344, 171.720)  MX
``u_bank3``     ofi_bank      (235.008, 0.000)    (414.288, 171.720)  MX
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
``u_ema_even``  fakeram7_256x256  (0.216, 0.288)     33.25 x 84.00  MY
``u_ofi_even``  fakeram7_256x256  (144.480, 0.288)   33.25 x 84.00  R0
``u_ema_odd``   fakeram7_256x256  (0.216, 84.408)    33.25 x 84.00  R180
``u_ofi_odd``   fakeram7_256x256  (144.480, 84.408)  33.25 x 84.00  MX
``u_ts_even``   fakeram_256x64    (88.000, 87.312)   16.72 x 42.00  MY
``u_decay``     fakeram_256x128   (71.280, 87.408)   16.72 x 84.00  R0
``u_ts_odd``    fakeram_256x64    (88.000, 129.408)  16.72 x 42.00  MY
==============  ================  =================  =============  ===========

Power
~~~~~

VDD has 57 M9 straps at a pitch of 7.20 um.
VSS has 58 M9 straps at a pitch of 7.20 um.
The drop of the top is judged with 90 VDD bumps on a 43.2 um grid.
The drop of the top is judged with 90 VSS bumps on a 43.2 um grid.

============  ===============  ================  ====================
Level         Static drop (%)  Static drop (mV)  Run
============  ===============  ================  ====================
ofi_bank      0.19             1.4               ``ofi_bank``
ofi_frontend  0.29             2.0               ``ofi_frontend-eco``
ofi_engine    1.26             8.8               ``ofi_engine-eco``
============  ===============  ================  ====================

Clock insertion
~~~~~~~~~~~~~~~

===================================  ===========  =================  ===========  =================
Sinks                                SS pin (ps)  SS registers (ps)  FF pin (ps)  FF registers (ps)
===================================  ===========  =================  ===========  =================
``u_bank0``                          313.6        550.1              176.3        313.6
``u_bank1``                          279.6        516.0              155.0        292.4
``u_bank2``                          278.6        515.0              154.0        291.3
``u_bank3``                          308.2        544.6              172.4        309.7
``u_frontend``                       319.2        584.5              180.5        335.3
ofi_engine registers (``clk``)                    541.5                           299.3
ofi_engine registers (``ring_clk``)               345.7                           191.4
===================================  ===========  =================  ===========  =================

Timing
~~~~~~

============  ====================  ============  ============  ====================
Level         SS setup / hold (ps)  TT            FF            Run
============  ====================  ============  ============  ====================
ofi_bank      36.6 / 37.7           141.6 / 21.8  182.5 / 13.3  ``ofi_bank``
ofi_frontend  3.2 / 13.0            39.0 / 8.3    57.1 / 5.7    ``ofi_frontend-eco``
ofi_engine    21.0 / 20.5           157.0 / 13.9  221.4 / 10.1  ``ofi_engine-eco``
============  ====================  ============  ============  ====================
