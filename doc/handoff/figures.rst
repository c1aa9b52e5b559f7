.. written by scripts/handoff_figures.py

The figures below come from commit ``cb07d9784176`` (tree modified) and the sign-off runs ``ofi_bank`` (PASS), ``ofi_frontend`` (PASS), ``ofi_engine`` (PASS), whose folders and reports the manifest names.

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
``u_ts_even``   fakeram_256x64    (92.320, 87.312)   16.72 x 42.00  MY
``u_decay``     fakeram_256x128   (75.600, 87.408)   16.72 x 84.00  R0
``u_ts_odd``    fakeram_256x64    (92.320, 129.408)  16.72 x 42.00  MY
==============  ================  =================  =============  ===========

Power
~~~~~

VDD has 57 M9 straps at a pitch of 7.20 um.
VSS has 58 M9 straps at a pitch of 7.20 um.
The drop of the top is judged with 90 VDD bumps on a 43.2 um grid.
The drop of the top is judged with 90 VSS bumps on a 43.2 um grid.

============  ===============  ================  ================
Level         Static drop (%)  Static drop (mV)  Run
============  ===============  ================  ================
ofi_bank      0.21             1.5               ``ofi_bank``
ofi_frontend  0.24             1.7               ``ofi_frontend``
ofi_engine    1.37             9.6               ``ofi_engine``
============  ===============  ================  ================

Clock insertion
~~~~~~~~~~~~~~~

===================================  ===========  =================  ===========  =================
Sinks                                SS pin (ps)  SS registers (ps)  FF pin (ps)  FF registers (ps)
===================================  ===========  =================  ===========  =================
``u_bank0``                          506.2        741.0              289.1        427.3
``u_bank1``                          454.5        689.3              258.9        397.1
``u_bank2``                          474.2        709.0              269.3        407.6
``u_bank3``                          504.9        739.7              288.3        426.5
``u_frontend``                       383.2        651.1              212.3        368.1
ofi_engine registers (``clk``)                    682.7                           406.3
ofi_engine registers (``ring_clk``)               285.7                           165.8
===================================  ===========  =================  ===========  =================

Timing
~~~~~~

============  ====================  ============  ============  ================
Level         SS setup / hold (ps)  TT            FF            Run
============  ====================  ============  ============  ================
ofi_bank      44.6 / 29.3           117.4 / 17.5  154.8 / 12.0  ``ofi_bank``
ofi_frontend  23.4 / 7.8            53.9 / 10.5   69.3 / 5.5    ``ofi_frontend``
ofi_engine    18.0 / 12.9           107.5 / 11.5  150.9 / 6.3   ``ofi_engine``
============  ====================  ============  ============  ================
