CI at 769 ps: the bench build behind the source checks
======================================================

Release 1.3's CI (``ci-eco-3``) took 2,076 s, and the front end's and the
top's source checks set that time. Most of each went into the sign-off
command's build of the bench, about ten to thirteen minutes, where the 1.2
bench of the bank built in two. With the release 1.3 bench now the bench of
all three levels, each level's source checks took close to half an hour, so
we looked at the build itself.

Cause
-----

The sign-off command verilates the bench and compiles the C++ with
``make -j N OPT_FAST=-O1`` in its ``bench``, ``coverage/line0`` and
``mutants/bench0`` folders. The Verilator report of the 1.3 bench::

    - Verilator: Built from 3.158 MB sources in 48 modules, into 40.779 MB in 49 C++ files needing 0.174 MB

against 20.7 MB for the 1.2 bench. Half of it is one routine: the crossed-book
sequence (``run_crossed``) of the bench's sequencer class is lines 6,973 to
284,109 of ``Vbench_ofi_engine_tb__03a__03asequencer__Vclpkg__2.cpp``
(21.2 MB). Verilator unrolls its fixed-count loops (the lanes, the 24 books of
the table, the 48 and 40 mixed events) and inlines the event functions into
every copy, so ``next_ts`` and ``fresh_key`` stand in it 640 times each. The
compiler then spends about eleven minutes on that file on a single core, while
the other 48 files take about two minutes together.

A scratch build with Verilator's ``--unroll-count 1`` shows what the
unrolling costs: that file shrinks to 1.2 MB and the whole bench compiles in
41 s (63 s of processor time at ``-O1``, three jobs). The bench is among the
locked files and the command's options are its own, so neither can change in
this grade. A Verilator configuration file cannot stop it either, because
Verilator 5.046 refuses ``no_inline`` on functions (``Unsupported: no_inline
for tasks``) and has no configuration form of its unroll pragmas.

What the project did control is how the three builds of a level line up. The
command charges a build with up to four of the cores that ``-j`` gives it and
starts the next build only when one of them is free. With the Makefile's
``-j 3`` for a partition the three builds ran one behind the other, as the
front end's folders show:

================ ====================== ====================== ======================
Build            ``-j 3`` (check-1)     ``-j 9`` (check-2)     CI, ``-j 9``
================ ====================== ====================== ======================
coverage         21:07:59 to 21:10:52   22:11:05 to 22:13:36   22:28:14 to 22:33:33
bench            21:10:52 to 21:22:38   22:11:10 to 22:21:03   22:28:19 to 22:42:22
mutants          21:22:38 to 21:33:53   22:11:22 to 22:22:17   22:28:52 to 22:42:43
whole check      1,757 s                797 s                  1,018 s
================ ====================== ====================== ======================

The top's check with ``-j 6`` (``check-engine-1``, 1,624 s) already started
its mutants build beside the bench build, because its mutant draw first takes
about five minutes in Yosys. Its path is the draw, one build of 12 minutes and
the mutant runs (21:55:20 to 22:04:46 with six cores).

Fix
---

CI now runs the source checks of each level with ``-j 9``
(``CI_CHECK_JOBS``), so the three builds of a level start together, and runs
the three levels side by side in lanes 2 to 4. The early, equivalence and
layout checks of the partitions follow the partitions' source checks in lanes
3 and 4, and the top's routed and equivalence checks follow its routing in the
layout lane. sim-gates stays in CI. ``.ci/run`` no longer installs ``patch``,
which nothing calls since the ECO's patches retired, and installs coreutils
for ``timeout``.

Runs
----

``check-frontend-1``, ``check-frontend-2`` and ``check-engine-1`` ran
``make check-LEVEL`` from the working tree at ``b6fd94c`` while other changes
of the RTL were in progress, so their verdicts are not a judgement of any one
RTL. ``ci-grade-1`` and ``ci-grade-2`` ran ``.ci/run`` with an empty HOME and
``CI=true`` in a copy of a commit with this change on top and the lock beside
it, under ``nice -n 5``: ``ci-grade-1`` on ``b07b9a4`` (the 1.3 RTL), and
``ci-grade-2`` on ``1fd9c94``, with the bank, front end and ingress at 769 ps
and spare cells at every level. Five other jobs shared the machine. Over
``ci-grade-1`` the one-minute load averaged 19.6 (at most 32.0) on 15 cores,
and over ``ci-grade-2`` 23.1 (at most 40.9).

========================== ============ ============ ============
Step                       ci-eco-3     ci-grade-1   ci-grade-2
========================== ============ ============ ============
synth                      16 s         40 s         44 s
place-ofi_bank             63 s         128 s        126 s
finish-ofi_bank            174 s        315 s        240 s
place-ofi_frontend         39 s         38 s         49 s
finish-ofi_frontend        195 s        214 s        217 s
eco-ofi_frontend           94 s         retired      retired
place-ofi_engine           35 s         53 s         64 s
route-ofi_engine           192 s        263 s        193 s
early-ofi_bank             107 s        154 s        194 s
early-ofi_frontend         147 s        248 s        334 s
early-ofi_engine           77 s         174 s        144 s
eqcheck-ofi_bank           18 s         43 s         43 s
eqcheck-ofi_frontend       24 s         36 s         46 s
eqcheck-ofi_engine         79 s         151 s        93 s
check-routed-ofi_bank      2 s          4 s          327 s
check-routed-ofi_frontend  3 s          4 s          231 s
check-routed-ofi_engine    4 s          8 s          418 s
sim-gates                  42 s         103 s        79 s
check-ofi_bank             394 s (1.2)  1,093 s      1,295 s
check-ofi_frontend(-eco)   1,640 s      1,018 s      1,255 s
check-ofi_engine(-eco)     1,518 s      1,668 s      2,030 s
whole run                  2,076 s      1,668 s      2,031 s
========================== ============ ============ ============

The ECO configurations' early, equivalence and routed checks of
``ci-eco-3`` are left out of the table. At ``1fd9c94`` the routed checks
extract and time each level at SS and FF themselves, which the earlier
commits did not. The lanes of ``ci-grade-2`` ended at 1,445 s (layout, then
the top's routed and equivalence checks), 2,030 s (the top's source checks),
1,983 s and 1,989 s (a partition's source checks, then its early,
equivalence and layout checks). In ``ci-grade-2`` the top's mutant build ran
from 23:44:58 to 00:01:54, five minutes longer than in ``check-engine-1``.

Without the change, the tree at ``b6fd94c`` queued the bank's and the front
end's checks in one lane with ``-j 3``. At about 1,750 s each (``check-frontend-1``)
that lane alone would take about an hour. That was not run.

``ci-grade-1`` failed six steps, all on the layout at 769 ps, which commit
``b07b9a4`` had not closed and ``signoff/pending`` does not list::

    FAIL  place.ofi_bank.overflow: global route overflow 20 tracks on 20 edges
    FAIL  place.ofi_engine.setup: worst setup slack -7.2 ps, TNS -20.9 ps (hold -14.5 ps)
    FAIL  place.ofi_frontend.setup: worst setup slack -6.3 ps, TNS -12.3 ps (hold -7.3 ps)
    FAIL  route.ofi_bank.setup: SS setup -6.9 ps (TNS -6.9), hold 37.8 ps, FF setup 123.2 ps (TNS 0.0), hold 13.7 ps
    FAIL  route.ofi_engine.setup: SS setup -1.1 ps (TNS -2.0), hold 25.6 ps, FF setup 150.6 ps (TNS 0.0), hold 8.9 ps
    FAIL  route.ofi_frontend.setup: SS setup -40.2 ps (TNS -181.8), hold 13.1 ps, FF setup 2.2 ps (TNS 0.0), hold 6.1 ps

``ci-grade-2`` routed every level with positive slack and failed five other
steps, none of them in this change::

    FAIL  ofi_bank: 1112 supply pins on no net
    FAIL ofi_bank utilization setting: flow/ofi_bank/floorplan.tcl sets no utilization
    FAIL ofi_bank scan chains: ... ["44 scan flops in no chain ['spare_00_sdfhx1_0', ...]"]
    fail input_delay/func: in0_data[0], ... [0.03, 0.525] ns as written at SS (min at most 0.025, max at least 0.48)

The placed checks of the front end (1,334 pins) and the top (966) failed as
the bank's did, and the floorplan check found the spare flops off the chains
at every level. These come from the spare cells, which are placed after the
supply connection. The last line is the front end's early check, whose
re-derived lane budgets no longer meet its sign-off configuration.

The source checks passed at every level in both runs, with the same mutant
scores. Runs ``mutants-3`` gives those of ``ci-grade-2``.

What stays open
---------------

CI is not back at 21 minutes. It took 27.8 minutes in ``ci-grade-1`` and
33.9 in ``ci-grade-2``, on a machine that other jobs kept at a load of 20 to
40, so CI's own machine should give less. The top's source checks set the
time in both. Their path is the mutant draw (about five minutes of Yosys),
one bench build of 12 minutes at a load of 10 and 17 at a load of 35, and the
mutant runs. About eleven minutes of every build go into the unrolled
crossed-book sequence, and only a bench that keeps that sequence from being
unrolled, or a sign-off command that compiles such a routine without
optimization, would take them back. The partitions' lanes ended less than a
minute before it, so moving steps between lanes gains nothing while the top's
source checks take longest.
