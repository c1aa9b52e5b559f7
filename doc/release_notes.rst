Release notes
=============

2.0
---

Release 2.0 is the 1.3 GHz speed grade of the engine: the same engine as
release 1.3, cycle for cycle, with ``clk`` at 769 ps at SS (0.63 V, 100 C) in
the same outline and pin order, so that it drops into the place of release
1.3. Every port behaves as in release 1.3 to the cycle (``FRONTEND_CYCLES`` 14,
latency 10, every handshake), and the bench of release 1.3 checks it. Release
2.0 is commit ``cb07d97``. Its layouts and figures come from ``make signoff``
on a clean checkout of that commit with an empty build folder
(``signoff-12``, ``runs/signoff-12.rst``), which gave SIGNOFF PASS at every
level; the release bars (``signoff run --release``) passed on that build at
every level, and the hand-off texts in ``doc/handoff`` come from
``make handoff`` on it. The pin order lists every pin of every level where
release 1.3 had it (``doc/handoff/pin_order.txt`` differs only in its
header). The texts say "tree modified" because the sign-off runs write their
figures into ``runs/signoff.csv`` of the checkout, as in release 1.3, and
because the package was made again there with the release's floorplan note;
the manifest lists every file that differed from ``cb07d97``, all of them
documents and that record.

What changed
~~~~~~~~~~~~

The crossed-book rule of release 1.3 is now in the RTL, and the ECO
machinery of release 1.3 is gone. Every level is laid out afresh.

* Bank: each horizon multiplier has its own copy of the Booth digit
  registers, the Booth sign corrections and rounding ride in bits of the rows
  that are always zero, the record register drives its port alone beside a
  write-data register, the OFI pair's read data is registered for each SRAM,
  the timestamp and decay SRAMs are clocked two buffers higher in the tree,
  and the input and decay-port clock gates stand beside their registers.
* Front end: three times the divisor is formed once per event and travels
  with it, so every radix-4 compare has two operands; the share register is
  doubled for the microprice product; the advance register samples
  ``evN_advance`` alone and the lane reset masks it; the skid's clock gates
  are LVT.
* Ingress and top: the top's clock tree is SLVT, every partition pin hangs
  below the tree's target cell, and the register tree's delay is chosen on
  SS and FF together, so the lanes' capture and the budget's reference scale
  alike between the corners and the lanes need at most one hold cell an input
  (5,679 at 769 ps with the 1.3 scheme). The west and east port columns are
  separate fences, and the lanes' ready outputs get their hold delay from the
  port columns' SLVT buffers.
* Partition budgets were derived again from the routed top at 769 ps.
* Spare cells: every level carries clusters of 23 tied cells, about 1% of
  its cells, spread so that every cell has spares within 25 to 50 um (the
  floorplan note).
* The flow's final timing reads each routed level as the sign-off command
  does, one corner a session on the same extraction.
* The eight ring inputs whose pins lie at the south end of the middle
  channel (``ring_in_data[56]`` to ``[63]``) get their first buffer in eight
  rows at the channel's south end, beside the pin, with their own tap and
  straps and a fence that keeps every other cell out. Reached from the band,
  over about 190 um of the channel's lower layers, two of them read 428 and
  342 ps of slew at SS against 320 ps (``signoff-11``); now 15 ps
  (``runs/entry-1-engine.rst``). The pins, the outline and the pin order are
  unchanged.

Results
~~~~~~~

============================== ==================== ====================
Figure                         1.3 at 833 ps        2.0 at 769 ps
                               (signoff-9)          (signoff-12)
============================== ==================== ====================
bank setup SS / hold           +36.6 / +13.3 ps     +44.6 / +12.0 ps
front end setup SS / hold      +3.2 / +5.7 ps       +23.4 / +5.5 ps
top setup SS / hold            +21.0 / +10.1 ps     +18.0 / +6.3 ps
flat setup SS / hold FF        +11.5 / +6.0 ps      +13.2 / +4.1 ps
IR drop, top (VSS)             1.26%                1.37%
engine power at TT             416.5 mW             457.8 mW
cells over the engine          304,654              301,524 (3,128 spare)
SLVT share                     8.8%                 8.5%
idle share                     4.9%                 6.0%
lane hold cells at the top     about 7 an input     6 in all
                               at 769 ps (base-1)
============================== ==================== ====================

Hold is each level's worst over SS and FF. The sign-off command gave
SIGNOFF PASS to the bank (27 checks), the front end (26) and the top (28),
and with the release bars to the bank (28, ``release-6-ofi_bank``), the
front end (28, the planted fault of the crossed-book select caught,
``release-6-ofi_frontend``) and the top (29,
``release-6-ofi_engine``). The power rises with the clock: the SRAMs' fixed
figures by 13/12, the cells' switching with it. The top's tree, moved one
target cell each way on the release top, still closes every path at both
corners (``runs/shift-1-engine.rst``).

Spare cells
~~~~~~~~~~~

Every level carries clusters of 23 tied cells (gates, buffers, two clocked
scan flops and a clock gate), off the scan chains: 506 in each bank, 667 in
the front end and 437 at the top, 3,128 over the engine, about 1% of the
cells (floorplan note, Spare cells).

Known limits
~~~~~~~~~~~~

* The top's placement estimate reads 1 track of overflow and -26.7 ps of
  setup on the east ports of banks 1 and 2; the routed top closes with no
  router violation (``runs/entry-1-engine.rst``).
* The static drop rests on an assumed bump grid of 43.2 um per rail, and the
  SRAMs have typical-only timing views and estimated power.
* CI took 26.2 minutes from a clean clone beside a release run (``ci-12``)
  and up to 51 minutes on a machine loaded by more runs, set by the compile
  time of the locked bench.

1.3
---

Release 1.3 is the fourth hand-off of the Reticulum-OFI engine to the chip
integrator. It carries one functional change, made as an ECO on the
signed-off layout of release 1.2: on a crossed book (ask below bid) the front
end takes a bid share of one half, so the microprice is the mid price, a half
tick rounding up (specification, Microprice section, with examples). A locked
book, the empty-book rule, the OFI contribution, the event word, the ports and
the latency are unchanged. The layouts and figures come from ``make signoff``
on a clean checkout of commit ``3d47195`` (``runs/signoff-9.rst``), and the
hand-off texts in ``doc/handoff`` from ``make handoff`` on that build.

The ECO
~~~~~~~

The RTL patch (``eco/crossed_book_rtl.patch``) loads 32,768 into the divider's
share registers at lane stage 10 when the same event's stage 9 spread is
negative. The ECO stage added the select to the routed 1.2 front end in free
sites beside its loads, with every base cell fixed, and routed only the nets
whose pins changed (``runs/eco-crossed-1.rst``). No spare cells were left in
the base layout, so the ECO keeps every base cell where it was but is not a
metal-only change: its 76 new cells, and the 231 fill cells taken out under
them (13 new fill cells went back), change the base layers as well as the
metal of the 148 rerouted nets. An earlier version of these notes said that
only the metal of the touched nets changed, which was wrong.

============================== ========================================
Frozen figure (front end)      ``signoff-9``
============================== ========================================
cells added                    76 (16 AND2, 1 OR2, 1 buffer and 1
                               inverter a lane)
cells removed                  0
cells resized                  0
cells moved                    0
nets rerouted                  148 (37 a lane)
============================== ========================================

The engine keeps the top's own netlist, placement and wiring of release 1.2;
only the front end's GDS and views inside it changed.

==================================== ================ ================
Slack                                1.2 (signoff-8)  1.3 (signoff-9)
==================================== ================ ================
front end setup, SS                  +3.3 ps          +3.2 ps
front end hold, FF                   +5.7 ps          +5.7 ps
front end share register bit 0, SS   +93.8 ps         +63.7 ps
(lane 0, before OCV)
bank setup, SS / hold, FF            +36.6 / +13.3 ps +36.6 / +13.3 ps
engine setup, SS / hold, FF          +21.0 / +10.1 ps +21.0 / +10.1 ps
flat setup, SS / hold, FF            +11.5 / +6.0 ps  +11.5 / +6.0 ps
==================================== ================ ================

Release bars
~~~~~~~~~~~~

``signoff run --release`` for each configuration, on the ``signoff-9`` build:

================== ============ ==================================================
Configuration      Verdict      Passed
================== ============ ==================================================
ofi_bank           SIGNOFF PASS 28 checks
ofi_frontend-eco   SIGNOFF PASS 29 checks, the planted fault of the select caught
ofi_engine-eco     SIGNOFF PASS 30 checks
================== ============ ==================================================

No check fails or stays open. The runs are ``release-4-bank``,
``release-4-frontend`` and ``release-4-engine``.

Tests
~~~~~

The bench and model change is a patch too (``eco/crossed_book_bench.patch``):
the model's rule, a ``+test=crossed`` run with the specification's books and
the extremes on every lane, crossed books in the workload and random runs, and
an assertion on the select among the clock-gate checks. The 1.3 bench fails on
the 1.2 netlists, the 1.2 bench fails on the ECO'd front end, and a mutant of
the select (the sign of the wrong stage's spread) is caught, also as a fault
that the release bars plant.

Known limits
~~~~~~~~~~~~

* The top's layout is frozen, so the top's placement estimate still reads 2
  tracks of global-route overflow at the mouths of the middle channel, though
  it routes with no violation, and the lanes' ingress window still rests on
  the top's tree balance (``runs/place-9-engine.rst``).
* The sign-off command's frozen check takes no start equal to the final
  layout, so the top's placement and wiring are held to release 1.2's by the
  project's own ``make check-eco-engine`` (byte-equal DEF and front-end
  abstract).
* The flow's own reading of the ECO'd front end is -0.1 ps on one input port
  path, where sign-off reads +3.2 ps.
* The static drop rests on an assumed bump grid of 43.2 um per rail, and the
  SRAMs have typical-only timing views and estimated power.

1.2
---

Release 1.2 is the third hand-off of the Reticulum-OFI engine to the chip
integrator, and the first with every level signed off. The layouts and figures
come from ``make signoff`` on a clean checkout of commit ``605332a``
(``runs/signoff-8.rst``), and the hand-off texts in ``doc/handoff`` from
``make handoff`` on that build. The notes were recorded at commit ``4104517``,
which still builds release 1.2 from its commit.

Release bars
~~~~~~~~~~~~

``signoff run --release`` at each level, on the ``signoff-8`` build:

============== ============ ==================================================
Level          Verdict      Passed
============== ============ ==================================================
ofi_frontend   SIGNOFF PASS 27 checks
ofi_bank       SIGNOFF PASS 28 checks
ofi_engine     SIGNOFF PASS 29 checks
============== ============ ==================================================

No check fails or stays open at any level. The runs are ``release-3-frontend``,
``release-3-bank`` and ``release-3-engine``.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* The bank holds its state SRAMs in two columns, the EMA pair on the west edge
  and the OFI pair on the east side, with the decay and timestamp SRAMs back to
  back on the north edge. It is 179.280 x 171.720 um (30,786 um2, 33,011 in
  1.1), and the engine 417.312 x 409.320 um (170,814 um2, 181,424 in 1.1). The
  banks' and the engine's pins keep their edges, layers and order; their
  positions moved with the outlines (``doc/handoff/pin_order.txt``).
* The bank's record pins are on M4 in a strip east of the OFI column, off the
  tracks that the top's port-column vias block, and the bank's record budget is
  470 ps.
* The record's hold delay sits on the SRAM write-data branches, so the record
  ports carry none, and every output port of the bank that a register drives
  has a buffer.
* Each view states its real minimum period: the bank 806.47 ps at SS (832.997
  ps in 1.1, the clock less a search step), the engine the longest of its own
  and its partitions' (821.52 ps).
* The top's static drop is 1.15% on VDD and 1.26% on VSS (1.57% and 1.77%).

Known limits
~~~~~~~~~~~~

* The top's placement estimate reads 2 tracks of global-route overflow at the
  mouths of the middle channel, though it routes with no violation.
* The lanes' ingress window rests on the top's tree balance
  (``runs/place-9-engine.rst``).
* The static drop rests on an assumed bump grid of 43.2 um per rail, which the
  integrator's bump map replaces.
* The SRAMs have typical-only timing views and estimated power, so every figure
  through them is an estimate.

1.1
---

Release 1.1 is the second hand-off of the Reticulum-OFI engine to the chip
integrator. The front end is signed off; the bank and the engine are open on
their die-area goals alone. The layouts and figures come from ``make signoff``
on a clean checkout of commit ``2dc8712`` (``runs/signoff-7.rst``), and the
hand-off texts in ``doc/handoff`` from ``make handoff`` on that build. The
notes were recorded at commit ``f24d797``.

Release bars
~~~~~~~~~~~~

``signoff run --release`` at each level, on the ``signoff-7`` build:

============== ============ ==================================================
Level          Verdict      Fails on
============== ============ ==================================================
ofi_frontend   SIGNOFF PASS nothing (27 passed)
ofi_bank       SIGNOFF FAIL the die-area goal (33,011 against 30,800 um2)
ofi_engine     SIGNOFF FAIL the die-area goal (181,424 against 173,000 um2), and
                            levels, which reads the bank's OPEN
============== ============ ==================================================

Every other check passes at the bank and the engine (27 passed at each). The
runs are ``release-2-frontend``, ``release-2-bank`` and ``release-2-engine``.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* The lanes' valid inputs get their hold delay on the front end's branches to
  its registers, and none at the top; their data inputs keep the top's delay
  cells, now SLVT. The top meets setup at SS (+6.6 ps, -39.6 ps in 1.0) and
  flat timing meets it too (+1.9 ps, -11.4 ps in 1.0).
* Every front-end input that reaches a register has a buffer, and
  ``out0_valid`` and ``out3_valid`` have port buffers of their own (1,728 in
  the port columns).
* The bank's M6 supply straps are 0.544 um wide: the top's static drop is
  1.57% on VDD and 1.77% on VSS (2.005% in 1.0).
* The scan outputs of the top's and the front end's chains lie at the west end
  of the south edge, beside the scan inputs.
* The outlines and every pin keep the names and positions of 1.0 except the
  engine's south edge, where the scan outputs moved west and the 206 pins
  there took new places (``doc/handoff/pin_order.txt``).

Known limits
~~~~~~~~~~~~

* The bank's outline, and with it the engine's, exceeds the die-area goals
  (33,011 against 30,800 um2; 181,424 against 173,000 um2).
* Global-route overflow at placement (bank 39 tracks, top 10), though both
  route with no violation.
* The static drop rests on an assumed bump grid of 43.2 um per rail, which the
  integrator's bump map replaces.
* The SRAMs have typical-only timing views and estimated power, so every figure
  through them is an estimate.

1.0
---

Release 1.0 is the first hand-off of the Reticulum-OFI engine to the chip
integrator. It is not signed off. The layouts and figures come from
``make signoff`` on a clean checkout of commit ``7dcf5ee`` (``runs/signoff-6.rst``),
and the hand-off texts in ``doc/handoff`` from ``make handoff`` on that build.
The notes were recorded at commit ``382cc78``.

Release bars
~~~~~~~~~~~~

``signoff run --release`` at each level, on the ``signoff-6`` build:

============== ============ ==================================================
Level          Verdict      Fails on
============== ============ ==================================================
ofi_bank       SIGNOFF FAIL the die-area goal (33,011 against 30,800 um2)
ofi_frontend   SIGNOFF FAIL the port-buffer item of electrical (16 ingress ports)
ofi_engine     SIGNOFF FAIL slack, ir, goals, and levels (the front end's first report)
============== ============ ==================================================

No level passes, because every level has a listed miss (``signoff/pending``).

What it holds
~~~~~~~~~~~~~

* The engine at full size: four ingress lanes, the front end, a 4x4 crossbar
  and four banks of 512 instruments at six horizons, 28 SRAMs, 297,506 routed
  cells, 443.2 x 409.3 um.
* Throughput 2,000 updates per 1,000 cycles on the rotating workload, latency
  10 cycles from every bank with no spread, idle power 5.1% of full load.
* Setup and hold met inside both partitions; hold met at the top at every
  corner; DRC and LVS of the merged top clean.
* The hand-off package (``make handoff``): GDS, abstracts, Liberty at SS, TT
  and FF, netlists, SPEF and SDC of every level, the partition budgets, the
  pin order, the floorplan note and a manifest.

Known limits
~~~~~~~~~~~~

* Setup at SS on the lanes' valid inputs into the front end: -39.6 ps at the
  top (4 endpoints), -11.4 ps in flat timing.
* Static drop on VSS at the top, 2.005% against 2%, on an assumed bump grid of
  43.2 um per rail, which the integrator's bump map replaces.
* The bank's outline, and with it the engine's, exceeds the die-area goals
  (33,011 against 30,800 um2; 181,424 against 173,000 um2).
* 16 of the front end's ingress ports drive logic with no buffer between.
* The SRAMs have typical-only timing views and estimated power, so every figure
  through them is an estimate.
