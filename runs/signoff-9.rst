Sign-off of release 1.3 from a clean checkout
=============================================

``make signoff`` ran once from a clean clone of commit ``3d47195`` with an
empty build folder. It rebuilt every level of release 1.2 from the sources to
GDS, applied the release 1.3 ECO (``make eco eco-pictures``), proved each last
netlist equal to its RTL and the ECO'd front end equal to the patched RTL,
ran the sign-off command on ``ofi_bank``, ``ofi_frontend-eco`` and
``ofi_engine-eco`` with ``--record``, then the project's own checks on the
ECO'd engine (``ECO=1``) and ``check-eco-engine``. It took 103 minutes, with
the CI trial ``ci-eco-1`` and other work beside it, and ended without a
failure. Later commits change documents, records, the hand-off scripts, the
package list of ``.ci/run`` and a fault of the ECO configuration that only the
release bars plant.

Verdicts
--------

::

    SIGNOFF PASS ofi_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_frontend-eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_engine-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clean clone stands outside the project's home, so its lock check reads
not applicable. From the working checkout, the lock check passed for all
five configurations (``lock-3``).

The ECO's frozen checks and goals::

    ofi_frontend-eco  frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    ofi_frontend-eco  goals   cells_added 76 (at most 76), cells_removed 0, cells_resized 0,
                              cells_moved 0, nets_rerouted 148 (at most 148)
    ofi_engine-eco    frozen  ports, netlist, clock_tree: 0 changes against the 1.2 routed netlist
    ofi_engine-eco    levels  ofi_frontend: build/signoff/ofi_frontend-eco/report.json says PASS
    check-eco-engine: build/ofi_engine-eco/final.def equals build/ofi_engine/final.def
    check-eco-engine: build/ofi_frontend-eco/views/ofi_frontend.lef equals build/ofi_frontend/views/ofi_frontend.lef

Slack and drop
--------------

::

    ofi_frontend-eco  setup/func/SS   +3.2 ps   ev3_advance to g_lane[3].u_lane.advance/D
    ofi_frontend-eco  hold/func/FF    +5.7 ps   u_weighting.carry_3[8] to contribution[11]/SI (lane 2)
    ofi_engine-eco    setup/func/SS  +21.0 ps   in0_data[177] to u_frontend/in0_data[177]
    ofi_engine-eco    hold/func/FF   +10.1 ps   u_ring_node.g_stage[1].word[60] to g_stage[4].word[60]/SI
    ofi_engine-eco    min_period/SS  +11.5 ps   u_frontend/clk
    ofi_engine-eco    drop/VDD  1.1469 %, drop/VSS  1.2561 % (at most 2)
    flat SS func: setup 11.5 ps (TNS 0.0 ps), hold 14.1 ps (TNS 0.0 ps)
    flat FF func: setup 203.0 ps (TNS 0.0 ps), hold 6.0 ps (TNS 0.0 ps)

=========================== ============== ==============
Figure                      ``signoff-8``  ``signoff-9``
=========================== ============== ==============
front end setup, SS         +3.3 ps        +3.2 ps
front end hold, FF          +5.7 ps        +5.7 ps
bank setup, SS / hold, FF   +36.6 / +13.3  +36.6 / +13.3
top setup, SS               +21.0 ps       +21.0 ps
top hold, FF                +10.1 ps       +10.1 ps
flat setup, SS              +11.5 ps       +11.5 ps
flat hold, SS / FF          +14.1 / +6.0   +14.1 / +6.0
front end drop              0.29%          0.29%
top drop, VSS               1.26%          1.26%
engine power (TT)           416.2 mW       416.5 mW
front end power             23.45 mW       23.68 mW
cells, routed               304,578        304,654
SLVT share                  8.8%           8.8%
idle share, engine / top    5.0% / 10.6%   4.9% / 10.6%
=========================== ============== ==============

The front end's worst setup path is the port path that ``runs/eco-crossed-1.rst``
describes, 0.1 ps tighter than in release 1.2. The 76 new cells left the top's
slack unchanged: its worst paths run into the front end's pins, whose Liberty
arcs the ECO did not touch. The workload of release 1.3 sends crossed books,
so the power figures come from a run with other activity (23.47 mW on the 1.2
bench, ``try2-fe-eco``).

Own checks
----------

::

    scan-shift ofi_frontend (final.v): PASS, 12 of 12 chains shift through, 13329 own scan flops, longest chain 1111
    scan-shift ofi_engine (final.v): PASS, 36 of 36 chains shift through, 7391 own scan flops, longest chain 1241
    xprop-netlist ofi_frontend (final.v): PASS, 9 control outputs watched ..., no control output unknown
    engine     1   304654   26809    8.8%   (SLVT share, limit 25%)
    engine     6     4.21 mW idle   85.42 mW full   4.9%   (idle power, limit 15%)

The scan-shift and four-state runs read the ECO'd front end's netlist
(``build/ofi_frontend-eco/final.v``) inside the engine, and the flat timing
its netlist and parasitics.

Mutants and coverage
--------------------

Both ran on the patched copy of the sources. The front end: 30 of 30 caught
(control 20 of 20), 100% of lines and branches. The engine: 96.7% (control
80%), 100% of lines and branches. Its three survivors are those of release
1.2's draw (top 24, 99 and 100), which the clock-gate checks and the long run
kill (``runs/mutants-2.rst``). The bank ran on the 1.2 sources, whose bank RTL
the ECO leaves as it is, with the survivors 99 and 103 of that record.
