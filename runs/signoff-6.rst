Sign-off from a clean checkout
==============================

``make signoff`` ran once from a clean clone of commit ``7dcf5ee`` with an
empty build folder: synthesis, placement and the back end of every level to
GDS, equivalence of each last netlist with the RTL, the sign-off command at
each level with ``--record`` (``signoff-6-frontend``, ``signoff-6-bank``,
``signoff-6-engine``), then the project's own checks, in about 70 minutes. The
target ends with a failure, because the front end's and the engine's runs and
the flat timing fail.

Verdicts
--------

::

    SIGNOFF FAIL ofi_frontend (not signed off): 24 passed; failed: sdc; open: electrical
    SIGNOFF OPEN ofi_bank (not signed off): 26 passed; open: goals
    SIGNOFF FAIL ofi_engine (not signed off): 24 passed; failed: levels; open: ir, slack, goals

The front end's sdc check failed on the sign-off configuration, not on the
constraints: its two shift-mode lane entries were named ``in?_valid`` and
``in?_data*``, which match no port, so every lane fell to the general shift
entry, whose early edge is 0::

    fail input_delay/shift: in0_data[0], in0_data[100], in0_data[101] and 833 more: [0.04, 4.4] ns
         against the mean clock arrival at SS (min at most 0, max at least 4.4)
    fail unmatched: 2 tighter limits bind nothing: [[timing.port]] in?_valid matches no port, ...

Commit ``60e5ccf`` renames them ``in*_valid`` and ``in*_data*``. The front
end's sign-off ran again on the same build with that configuration
(``signoff-6-frontend-2``)::

    SIGNOFF OPEN ofi_frontend (not signed off): 25 passed; open: electrical

The engine's levels check reads the front end's report of ``signoff-6``, which
says FAIL, and the bank's, which is open; it was not run again.

Open items
----------

::

    ofi_frontend  electrical  fail port_buffers: 16 ports meet logic with no buffer or pad between:
                              in1_data[132], in3_data[32], in3_data[33], in3_data[34], in3_data[35] and 11 more
    ofi_bank      goals       fail die_area_um2: 33011 (at most 30800)
    ofi_engine    slack       fail setup/func/SS: -0.039596 ns, in2_valid to u_frontend/in2_valid;
                              4 of 16795 endpoints miss, by 0.09188 ns in all
    ofi_engine    ir          fail drop/VSS: 2.0049 % (at most 2), 14 mV at u_bank2 (140.184, 86.13)
    ofi_engine    goals       fail die_area_um2: 1.8142e+05 (at most 1.73e+05)

Everything else passes at every level, DRC and LVS of the merged top included.
The engine's hold is met at every corner (+7.5 ps at FF), its electrical check
passes with a buffer at each of the 1,726 ports that meet partition pins, and
VDD's drop is under 2%.

Own checks
----------

::

    scan-shift ofi_engine (final.v): PASS, 36 of 36 chains shift through
    xprop-netlist ofi_engine (final.v): PASS, 10 control outputs watched ... no control output unknown
    flat SS func: setup -11.4 ps (TNS -82.6 ps), hold 18.1 ps (TNS 0.0 ps)
    flat FF func: setup 185.2 ps (TNS 0.0 ps), hold 5.3 ps (TNS 0.0 ps)
    engine                 1   297506   22315    7.5%        (SLVT share, limit 25%)
    ofi_engine             1      0.94      9.31   10.1%     (idle against full load, limit 15%)
    engine                 6      4.30     84.44    5.1%

Scan shift and the four-state runs pass at every level, as do the SLVT share
and the idle power (the top's own cells 10.1%, 16.0% before the configuration
bus was gated). Flat timing misses setup at SS by 11.4 ps on the lanes' valid
inputs, less than the 39.6 ps that the front end's views give at the top.

Figures
-------

================================ ================= ================= =================
Figure                           ofi_bank          ofi_frontend      ofi_engine
================================ ================= ================= =================
Setup slack, SS                  +17.9 ps          +13.0 ps          -39.6 ps
Hold slack, worst corner         +12.5 ps          +4.6 ps           +7.5 ps
Power, throughput window         95.8 mW           23.1 mW           415.3 mW
Static drop                      0.37%             0.22%             2.005% (VSS)
Die area                         33,011 um2        12,024 um2        181,424 um2
Placed cells                     48,718            64,597            38,037
================================ ================= ================= =================

The engine's power includes its partitions and the SRAMs' 406 mW. Its figures
rest on the partitions' views, and every figure that passes through an SRAM
rests on typical-only SRAM views and is an estimate.

Release bars
------------

``signoff run --release`` ran at each level on the same build
(``release-1-bank``, ``release-1-frontend``, ``release-1-engine``); an open
item fails it::

    SIGNOFF FAIL ofi_bank (not signed off): 27 passed; failed: goals
    SIGNOFF FAIL ofi_frontend (not signed off): 26 passed; failed: electrical
    SIGNOFF FAIL ofi_engine (not signed off): 25 passed; failed: ir, slack, levels, goals

The front end's release run read the configuration of ``60e5ccf``.
