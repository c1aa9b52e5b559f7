Release 1.3 ECO: the crossed-book select on the routed front end
================================================================

The release 1.3 change (a bid share of one half on a crossed book) was made
as an ECO on the routed front end of release 1.2. These runs used a copy of
the ``signoff-8`` build, whose databases ``rebuild-1`` showed to come back
bit for bit from commit ``605332a``. ``make eco`` applied both patches to a
copy of the sources, synthesized the patched front end afresh, ran the ECO
stage (``flow/ofi_frontend/crossed_book_eco.tcl``) on the routed 1.2
database, and wrote the GDS and the views. The stage takes about a minute on
four threads.

Where the select went
---------------------

The timing of the signed-off 1.2 front end left most room at the divider's
last registers. The probe below timed the ``signoff-8`` database with its
sign-off parasitics at SS, without the OCV derate, at the D pins of each
lane's 17 quotient registers and at the multiplier's stage 11 registers
behind them:

============================ ========== ========== ========== ==========
Endpoint (SS)                lane 0     lane 1     lane 2     lane 3
============================ ========== ========== ========== ==========
quotient bit 0               93.8 ps    107.0 ps   174.5 ps   100.4 ps
quotient bits 1 to 16        625.7 ps   631.3 ps   628.8 ps   615.6 ps
multiplier words (stage 11)  66.2 ps    82.8 ps    76.0 ps    74.9 ps
============================ ========== ========== ========== ==========

A select on the share at the multiplier's input would have cost the tighter
stage 11 paths. The RTL patch therefore loads 32,768 into the quotient
registers at stage 10 when the sign bit of the same event's stage 9 spread
register is 1. Only bit 0 comes through logic (the divider's last compare).

The stage added, in each lane, an AND2 at the D pin of every quotient register
but bit 15's, an OR2 at bit 15, a BUFx2 from the sign register's QN to the
AND2s and an INVx1 from QN to the OR2 (76 cells). Each new cell was put at
its register and legalized alone with every base cell locked. 231 fill cells
under the new cells came out, 93,319 went back under their own names, and 13
new fill cells closed the gaps. The 148 nets whose pins changed lost their
wires and were routed again, with 0 router violations.

Lane 0's bit 0 path, before and after (flow's extraction, SS)::

    before  _078722_/Y (OAI21x1)   923.5   hold15617/Y (BUFx2)   963.3   quotient[0]/D   slack 84.4 ps
    after   hold15617/Y (BUFx2)    962.9   crossed_lane0_clear0/Y (AND2x2)   993.2   quotient[0]/D   slack 54.2 ps

============================ ============ ============ ============ ============
Share registers              lane 0       lane 1       lane 2       lane 3
============================ ============ ============ ============ ============
bit 0 setup, SS, before      93.8 ps      107.0 ps     174.5 ps     100.4 ps
bit 0 setup, SS, after       63.7 ps      71.1 ps      141.8 ps     72.3 ps
bits 1 to 16 setup, after    533.7 ps     498.6 ps     497.1 ps     531.7 ps
hold at FF, before (flow)    15.6 ps      17.2 ps      17.0 ps      14.1 ps
hold at FF, after (flow)     29.7 ps      32.5 ps      31.0 ps      27.0 ps
============================ ============ ============ ============ ============

The setup rows come from the same probe on each layout's sign-off
parasitics; the hold rows are the flow's own figures (``eco_share_paths.rpt``).
The new cells only add delay, so hold at the share registers improves.
``doc/images/ofi_frontend-eco_lane0.png`` shows lane 0's 19 new cells over
the routed layout.

Sign-off of the ECO'd front end
-------------------------------

``signoff run signoff/ofi_frontend-eco.toml`` on this build
(``eco-crossed-1-frontend``) passed 28 checks. The record check failed only
because ``runs/signoff.csv`` had no row for the configuration yet, which the
``--record`` run of ``make signoff`` writes. The frozen figures::

    PASS  frozen   6 of 6 items passed (ports, pins, pin_order, outline, placement, clock_tree)
    cells_added 76, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 148

================== ============ ============
Figure             1.2          ECO
================== ============ ============
setup, SS          +3.3 ps      +3.2 ps
hold, FF           +5.7 ps      +5.7 ps
static drop        0.29%        0.29%
power (workload)   23.45 mW     23.68 mW
placed cells       64,982       65,058
================== ============ ============

The 1.3 workload run sends a crossed book in about one event in 20, so its
activity differs from the 1.2 run's. On the 1.2 bench the ECO'd front end drew
23.47 mW (``try2-fe-eco``).

The equivalence check proved the ECO'd netlist equal to the patched RTL
synthesized afresh (``make eqcheck-ofi_frontend-eco`` and sign-off's equiv,
5 of 5). Mutants on the patched copy: 30 of 30 caught, control 20 of 20, and
coverage 100% of lines and branches.

The flow's own reading of the ECO'd layout is -0.1 ps at SS on ``ev3_advance``
into lane 3's advance register, against +0.7 ps before. That input's budget
counts from the register nearest the mean clock arrival. The new wires beside
the clock tree raised the mean by 0.04 ps (266.27 to 266.31 ps at SS), so
another register, 0.8 ps later, became the reference, and every input budget
moved by 0.8 ps. No clock net was rerouted. Sign-off, which picks its own
reference on the same layout, reads +3.2 ps. The flow's figure is listed in
``signoff/pending`` (``route.ofi_frontend-eco.setup``), because the routed
check of CI holds the flow's own reading.

The tests see the change
------------------------

=============================================== ======================================= ===========================
Run                                             Result                                  Where
=============================================== ======================================= ===========================
1.2 bench on the patched RTL and the ECO'd      FAIL: bench 7 of 13, gatesim 8 of 20;   ``try2-fe-eco``
front end                                       arith, random, same_key, core_reset,
                                                ring_reset and ring_stream fail on the
                                                crossed corner books
1.3 bench on the 1.2 RTL and netlists           FAIL: gatesim 6 of 22; workload,        ``crosscheck-1``
                                                random, same_key, arith, crossed,
                                                core_reset, ring_reset and ring_stream
                                                fail on the synthesized and routed
                                                netlists
1.3 bench on the patched RTL and ECO'd netlist  PASS: bench 14 of 14, gatesim 22 of 22  ``eco-crossed-1-frontend``
Select on the stage 10 spread (mutant)          caught by ``+test=crossed`` (441        simulator runs of the bench
                                                errors) and seven other runs            patch
Select on the stage 8 spread (mutant)           caught, 415 errors                      as above
Constant 0x10000 for 0x08000 (mutant)           caught, 553 errors                      as above
Share assertion on the 1.2 RTL                  539 failures, the first at lane 0:      simulator run with the
                                                share 49,152 on a crossed book          bound checks
=============================================== ======================================= ===========================

The first mutant is also a fault of the ECO's sign-off configuration
(``eco/faults/select_wrong_stage.patch``), planted by the release bars in the
RTL patch.

``crosscheck-1`` used a scratch configuration equal to
``signoff/ofi_frontend.toml`` whose design description names the repository's
RTL and the patched bench files and test inputs. ``try2-fe-eco`` was the ECO
configuration before the bench patch existed. Neither configuration is kept.

The engine
----------

The engine's ECO takes the top's DEF of release 1.2 as it is and merges the
ECO'd front end's GDS into it. The frozen check stops with "frozen.start is
the final layout itself" when its start is that DEF, so the configuration
freezes the top's ports, netlist and clock tree against its 1.2 routed
netlist, and ``make check-eco-engine`` holds the top's DEF and the front end's
abstract byte-equal to release 1.2's. That check was seen to fail on an
abstract with one rectangle moved and on a missing DEF. The item stays in
``signoff/pending`` as a fault of the tool. On this build the engine's
physical checks (placement, grid, parasitics, electrical, slack 42 of 42,
corners, routing, LVS, clocks and DRC) passed with the ECO'd front end's views
and GDS.
