CI in four lanes, with the top routed against the routed partitions
===================================================================

The serial CI ran its 21 steps one after the other, in 44 and 45 minutes of
step time in its last two clean runs (commit ``61ae31b``). The top's source
checks alone took 15 minutes, most of it in mutants. These runs split the
layout into a step per level and stage, run the steps in four lanes side by
side, and make the top that CI routes the same one that every later check
reads.

What the serial run built
-------------------------

The ``route`` step routed the bank and the front end, wrote their GDS and
routed views, and then routed the top from the placement that ``place`` had
made against the partitions' placed views. The routed views then put the top's
synthesis and floorplan out of date, and each later step that reached them
redid them:

=========================== =======================================================
Step                        What it read or rebuilt
=========================== =======================================================
``early-ofi_engine``        resynthesized the top, then judged the old placement
``eqcheck-ofi_engine``      proved the first routed netlist of the top
``check-floorplan``         placed the front end again (same result) and the top
``check-placed-ofi_engine`` judged the second placement
``check-routed-ofi_engine`` built the tree and routed the top again (173 s),
                            and judged that second routed top
=========================== =======================================================

So the top was detail-routed in CI, twice, but the equivalence check and the
routing check saw different netlists, and the early check saw a placement that
was never routed. Run side by side, the same rebuilds would have raced: the
stamps were written through one shared ``.new`` file, and eight make calls
recomputing the same stamp failed four times (the stamp was then deleted).

Changes
-------

* Each stamp is written through its own temporary file, so make calls side by
  side can recompute one.
* The layout steps follow the order of ``make signoff``: the bank is placed
  and finished (clock tree, routing, ECO, GDS and routed views), then the front
  end is placed against the bank's routed views and finished, then the top is
  synthesized and placed against both partitions' routed views and routed.
  Every stage then runs exactly once in a run.
* The steps run in four lanes (``make -j 4``): the layout; the top's source
  checks; the partitions' source checks and the testbench with the gate
  checks; the checks of each level, each waiting for the step that builds its
  input. A step whose input step did not pass is not run and fails, since its
  make call would otherwise redo that stage while other lanes read it.
* The early runs are held to four cores; the sign-off command took every core
  for them before.

Runs
----

Both runs started from a clean clone with an empty build folder and an empty
HOME, under ``nice -n 5``. Other layout and sign-off runs shared the machine;
the load is the one-minute load average and the count of runnable threads
outside the trial, both sampled once a minute.

============== ========= ============== ========== =========== ================ ============================
Run            Commit    Source checks  Wall time  Steps       Other threads    Longest lane
                         (top, part.)                          (load)
============== ========= ============== ========== =========== ================ ============================
serial         61ae31b   4, 4 cores     44 min     21 passed   not recorded     one lane (step time)
``ci-lanes-1`` 3e66515   5, 4 cores     802 s      25 passed   3.8 (13.9)       top's source checks, 801 s
``ci-lanes-2`` 681b16b   6, 3 cores     729 s      25 passed   2.9 (15.0)       top's source checks, 728 s
============== ========= ============== ========== =========== ================ ============================

In ``ci-lanes-1`` the layout lane with the top's last checks ended at about
715 s and the partitions' lane at 535 s, so ``ci-lanes-2`` moved a core from
the partitions' runs to the top's. Its lanes then ended within 20 s of each
other:

=========================================== ===========
Lane                                        ci-lanes-2
=========================================== ===========
layout, then the top's routing checks       710 s
top's source checks                         728 s
partitions' source checks, testbench        622 s
=========================================== ===========

The layout steps of ``ci-lanes-2``::

    pass  synth (14 s)
    pass  place-ofi_bank (32 s)
    pass  finish-ofi_bank (161 s)
    pass  place-ofi_frontend (35 s)
    pass  finish-ofi_frontend (166 s)
    pass  place-ofi_engine (40 s)
    pass  route-ofi_engine (184 s)
    pass  check-routed-ofi_engine (3 s)
    pass  eqcheck-ofi_engine (75 s)

and the routed top that both checks read::

    pass  route.ofi_engine.setup: SS setup 3.6 ps (TNS 0.0), hold 17.1 ps, FF setup 182.8 ps (TNS 0.0), hold 8.3 ps
    pass  route.ofi_engine.drc: 0 router violations
    pass  route.ofi_engine.unrouted: 0 unrouted nets

In both runs every level's placed DEF, routed DEF and routed netlist are
identical to those of the ``signoff-7`` build, so the layout does not depend on
what runs beside it. Each log shows every layout stage run once.

The order of the layout lane was tried on a copy of the Makefile whose steps
only slept, with one failing step and one listed in ``signoff/pending``, and
with a run stopped by its time limit: the steps that needed the failed one were
reported as not run, the listed one as open, and every unfinished step as
failed. The merged GDS of the top is left to ``make signoff``, as before.

The release commit
------------------

``ci-lanes-3`` ran ``.ci/run`` from a clean clone of commit ``b100572`` with an
empty HOME, beside the three release runs of the sign-off command, at a load
average of 20 to 28 on 15 cores. It took 1,283 s and passed all 25 steps::

    pass  tools (0 s)
    pass  synth (31 s)
    pass  place-ofi_bank (106 s)
    pass  early-ofi_bank (325 s)
    pass  check-placed-ofi_bank (2 s)
    pass  finish-ofi_bank (364 s)
    pass  eqcheck-ofi_bank (15 s)
    pass  check-routed-ofi_bank (2 s)
    pass  place-ofi_frontend (28 s)
    pass  early-ofi_frontend (103 s)
    pass  check-placed-ofi_frontend (1 s)
    pass  check-ofi_bank (638 s)
    pass  finish-ofi_frontend (148 s)
    pass  eqcheck-ofi_frontend (61 s)
    pass  check-routed-ofi_frontend (7 s)
    pass  place-ofi_engine (101 s)
    pass  early-ofi_engine (193 s)
    pass  check-placed-ofi_engine (3 s)
    pass  check-floorplan (8 s)
    pass  route-ofi_engine (339 s)
    pass  check-routed-ofi_engine (3 s)
    pass  check-ofi_frontend (511 s)
    pass  sim-gates (34 s)
    pass  eqcheck-ofi_engine (87 s)
    pass  check-ofi_engine (1282 s)

The top's placement estimate read 2 tracks, as in ``signoff-8``, and its step
passed with that item open, as ``signoff/pending`` lists it. The routed
levels::

    pass  route.ofi_bank.setup: SS setup 26.5 ps (TNS 0.0), hold 38.1 ps, FF setup 166.2 ps (TNS 0.0), hold 13.3 ps
    pass  route.ofi_bank.hold: SS setup 26.5 ps (TNS 0.0), hold 38.1 ps, FF setup 166.2 ps (TNS 0.0), hold 13.3 ps
    pass  route.ofi_bank.drc: 0 router violations
    pass  route.ofi_bank.unrouted: 0 unrouted nets
    pass  route.ofi_engine.setup: SS setup 18.9 ps (TNS 0.0), hold 19.2 ps, FF setup 194.2 ps (TNS 0.0), hold 10.0 ps
    pass  route.ofi_engine.hold: SS setup 18.9 ps (TNS 0.0), hold 19.2 ps, FF setup 194.2 ps (TNS 0.0), hold 10.0 ps
    pass  route.ofi_engine.drc: 0 router violations
    pass  route.ofi_engine.unrouted: 0 unrouted nets
    pass  route.ofi_frontend.setup: SS setup 0.7 ps (TNS 0.0), hold 14.0 ps, FF setup 56.5 ps (TNS 0.0), hold 6.0 ps
    pass  route.ofi_frontend.hold: SS setup 0.7 ps (TNS 0.0), hold 14.0 ps, FF setup 56.5 ps (TNS 0.0), hold 6.0 ps
    pass  route.ofi_frontend.drc: 0 router violations
    pass  route.ofi_frontend.unrouted: 0 unrouted nets

Release 1.3: the ECO in CI
--------------------------

CI now builds the patched copy of the sources (``eco-sources``), applies the
ECO to the front end that it routes (``eco-ofi_frontend``), proves the result
equal to the patched RTL, holds it to the routed and early checks, and runs
the source checks of the ECO configurations in place of the 1.2 ones of the
front end and the top. ``ci-eco-3`` ran ``.ci/run`` from a clean clone of
commit ``9ab5d7a`` with an empty HOME, beside the engine's release run, and
passed all 30 steps in 2,076 s::

    pass  eco-ofi_frontend (94 s)
    pass  eqcheck-ofi_frontend-eco (24 s)
    pass  check-routed-ofi_frontend-eco (3 s)
    pass  early-ofi_frontend-eco (125 s)
    pass  check-ofi_bank (394 s)
    pass  check-ofi_engine-eco (1518 s)
    pass  check-ofi_frontend-eco (1640 s)

The routed check of the ECO'd front end passes with the flow's own -0.1 ps
reading open, as ``signoff/pending`` lists it. The front end's source checks
set the time. Their bench check took 1,493 s, of which the simulator build
took from 18:17 to 18:31 and the random run's log closed at 18:42, while the
same run takes 1.5 s when started alone from that build. The bank's bench
check, on the 1.2 sources, took 193 s in the same CI run. The cause was not
found. ``ci-eco-1`` (beside the whole ``make signoff``) took 2,992 s and
``ci-eco-2`` (beside the three release runs) 2,404 s, both with 30 steps
passed.

========== ========= ========== ============ ===============================
Run        Commit    Wall time  Steps        Beside it
========== ========= ========== ============ ===============================
ci-eco-1   8b6fa34   2,992 s    30 passed    ``make signoff`` (signoff-9)
ci-eco-2   9ab5d7a   2,404 s    30 passed    three release runs
ci-eco-3   9ab5d7a   2,076 s    30 passed    the engine's release run
========== ========= ========== ============ ===============================
