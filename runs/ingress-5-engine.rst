The lanes on an SLVT register tree
==================================

``ingress-1`` showed that the lane window is closed at 769 ps wherever the
register tree goes, because the register tree scales more between the
corners than the front end's capture, and that SLVT buffers in the register
tree open it. These runs build the top on that tree, with the front end
rebuilt on lane budgets derived from the top, move the tree's target by one
cell each way, and end with the layout that sign-off read (``ingress-6``).

Changes
-------

* The top's clock tree, its target cell and its delay cells are SLVT. The
  front end's chain from the tree is of RVT BUFx12.
* Every partition pin and the register tree hang below the target cell, the
  register tree behind delay cells of its own, so the target moves the
  reference and every partition together.
* The register tree's delay count is chosen on both corners from a table of
  every count from 0 to 14 in the clock-tree log: setup at SS less 10 ps and
  hold at FF less 6 ps of the lane data and valid. The banks follow with
  delay cells on their own pins, chosen on the paths across their edges.
* The west and east port columns are two fences.
* The lanes' valid inputs get an LVT BUFx4 in the port column.
* The front end's budgets were derived again from the top (below), and the
  front end was rebuilt twice: on the lane budgets alone for
  ``ingress-3`` to ``ingress-5``, and on all of them for ``ingress-6``.
  Its own routed reading went from -43.8 ps at SS on ``ev2_advance`` to
  +1.6 ps, with +10.4 ps and +6.0 ps of hold at SS and FF. The bank was
  built from the same sources as ``base-1``.

Runs
----

=================== ======================================== ======= ========= ========= ========== ====== =====
Run                 Change                                   Tree    Setup SS  Hold SS   Hold FF    Lane   DRC
                                                             cells                                  holds
=================== ======================================== ======= ========= ========= ========== ====== =====
``base-1``          baseline, LVT tree                       5 LVT   -6.6      +20.8     +10.1      5,679  0
``ingress-3``       SLVT tree, new lane budgets              11      +2.4      +20.8     +9.5       193    0
``ingress-4``       LVT BUFx4 at the valid inputs            10      +6.8      +15.4     +7.9       772    0
``ingress-4``, -1   target 0 cells, banks fed from the root  10      -34.7     +12.5     +6.4       1,191  0
``ingress-4``, +1   target 2 cells, banks fed from the root  10      +14.0     +15.5     +9.4       922    0
``ingress-5``       every partition below the target         11      +7.0      +16.4     +6.6       545    0
``ingress-5``, -1   target 0 cells                           11      +8.1      +14.7     +9.0       87     0
``ingress-5``, +1   target 2 cells                           11      +3.2      +11.6     +9.9       672    0
``ingress-6``       front end on all its new budgets         11      +11.1     +15.4     +7.8       519    0
=================== ======================================== ======= ========= ========= ========== ====== =====

Slacks are the flow's routed reading in ps, with its own extraction, and
lane holds the SLVT BUFx3 that the clock stage put on the lane inputs. The
shift runs keep the placement and every other count of their nominal run.
``ingress-4`` at -1 missed on the records of banks 0 and 3 at the east
ports (``out0_data[434]``, -34.7 ps), whose banks stayed on the root while
the reference moved, which is why ``ingress-5`` hangs every partition below
the target. The worst setup at SS is a valid input in ``ingress-5`` and at
its -1 run, and ``in3_ready`` at its +1 run.

``ingress-6`` by class, in the flow's routed reading:

==================================== ========== ========== ==========
Class                                Setup SS   Hold SS    Hold FF
==================================== ========== ========== ==========
lane data                            +19.7      +15.4      +14.2
lane valid                           +11.1      +17.7      +24.6
lane ready                           +23.0      +98.9      +22.4
events into the crossbar             +132.0     +76.9      +13.5
crossbar's advance into the lanes    +37.5      +170.0     +104.0
front end's configuration            +74.6      +127.3     +35.0
bank 0, across its edge              +27.8      +101.8     +33.6
bank 1                               +61.4      +162.7     +62.4
bank 2                               +33.4      +144.3     +75.5
bank 3                               +17.0      +101.8     +33.6
records at the east ports            +17.0      +80.7      +33.6
==================================== ========== ========== ==========

Front-end budgets
-----------------

Each budget is read as the budget plus the front end's own slack on a pin
class, less the top's slack on the same class through the front end's
views, both routed at SS (setup) or FF (hold):

==================== ========= =============== =============== ===========
Pins                 Old       Top's part,     Top's part,     New
                                ``ingress-5``   ``ingress-6``
==================== ========= =============== =============== ===========
``inN_data``, max    450       488             523             525
``inN_valid``, max   450       475             471             480
``evN_advance``, max 683       582             584             620
``inN_ready``, max   440       497             521             525
``inN_data``, min    40        39              33              30
``inN_valid``, min   -30       33              26              25
``inN_ready``, min   0         -15             -8              -15
==================== ========= =============== =============== ===========

``ingress-6``'s front end was built on budgets taken from the ``ingress-5``
column (500, 480, 620 and 500 ps late, 35, 30 and -15 ps early). The new
column covers both layouts. Timed with it on its own layout, that front end
keeps +18.0 ps of setup at SS and +11.5 ps of hold at FF on the lane data,
+1.6 ps and +23.7 ps on the valid inputs, +1.6 ps of setup on
``evN_advance`` and +19.0 ps on ``inN_ready``.

Sign-off
--------

``signoff run signoff/ofi_engine.toml --only slack,electrical,clocks`` on
``ingress-6`` passed slack (42 of 42),
electrical (13 of 13) and clocks (16 of 16), with 23.3 ps of clock skew,
11.5 ps of port skew and 29.1 ps of clock slew::

    0.0131   in2_valid -> u_frontend                 setup, func, SS
    0.0100   in1_data[78] -> u_frontend              hold, func, SS
    0.0084   u_config_bus.staging[9] -> u_config_bus.dcy_wdata[42]
                                                     hold, func, FF

On ``ingress-5`` slack and electrical had passed with +9.7 ps of setup at
SS on ``in1_valid`` and +10.9 ps and +8.0 ps of hold at SS and FF. Its
clocks group, whose audit of the port registers takes about 22 minutes on
one thread, was stopped after 15 so that ``ingress-6`` could be built.

What was not run
----------------

The levels check and flat timing across both levels were not run on these
layouts, nor the tree shift on ``ingress-6``. The placement estimate of
``ingress-6`` reads 13 tracks of overflow on 12 edges (5 in ``ingress-5``,
26 in ``base-1``), at the mouths where the records of banks 1 and 2 turn
into the band, so the aim of no overflow at placement is not met. Its global
routing ends with no edge over capacity.
