=====================================
Reticulum-OFI engine floorplan note
=====================================

The Reticulum-OFI engine (``ofi_engine``) is a hard block of our tick-to-trade
ASIC in ASAP7, clocked at 1.3 GHz. It takes four lanes of depth deltas from
the book builder on its west edge and sends one record per update on each of
four lanes on its east edge. Inside it, a front-end partition
(``ofi_frontend``) does the per-lane arithmetic and four copies of the bank
partition (``ofi_bank``) keep the state of 2,048 instruments in 28 SRAMs. The
top level holds the crossbar, the stages that carry records to the east edge,
the register-ring node and the clock tree. The ports and their timing are
specified in the *Reticulum-OFI engine interface*.

This note is for the integrator who places the engine on the chip. The
hand-off package holds GDS, abstracts, Liberty, netlists, parasitics and
constraints for the engine and for each partition, so that the engine can be
placed as one block and each partition can still be checked on its own. The
tables under Figures are written by ``make handoff`` from the build that it
packs, and name the sign-off runs behind them.

Outline and regions
-------------------

The engine is a rectangle. The front end runs along the west edge at full
height, behind a column of the engine's port buffers 3.024 um wide, so that
the lanes from the book builder run straight to it. A band crosses the middle of the
die from the front end's channel to the east edge and holds the top's logic.
The banks sit in two columns, two north of the band in R0 and two south of it
mirrored about the x axis (MX), so that the south edge of every bank, which
carries its inputs and clock pin, faces the band. Plain channels without rows
separate the front end from the west banks and the west banks from the east
banks. The records of banks 1 and 2 run down the middle channel into the band.
The one exception is the south end of the middle channel: eight rows of
9.5 um there (2.16 um in all) hold a buffer for each of the eight ring inputs
whose pins fall in the channel, ``ring_in_data[56]`` to ``[63]``, beside its
pin, so that the ring's driver sees a short wire. A fence keeps every other
cell out of them, and short M5 and M6 straps join their rails to the
channel's M7 supply pair.

Routing inside the partitions uses M1 to M6 and the top adds M7. M7 runs
north to south, so a top-level wire crosses a partition only in that
direction. M8 and M9 carry power only. The chip may route over the engine on
layers above M9 alone, since the abstract blocks every layer up to M9 over the
whole outline.

Pins
----

Every signal pin lies on the west, east or south edge, and the north edge has
none.

========= ============================================================================
Edge      Ports
========= ============================================================================
west      The four ingress lanes in the book builder's order: lane 0 at the north
          end, and within a lane ``inN_valid``, ``inN_ready``, then ``inN_data[0]``
          to ``inN_data[207]`` going south. Each pin sits level with the front end's
          own pin, so the wire from the book builder is straight. A buffer of the
          engine stands between each pin and the front end, in a column of rows
          3.024 um wide along the west edge.
east      The four record lanes, lane 0 at the north end. Lanes 0 and 3 sit level
          with the east pins of banks 0 and 3, which drive them through buffers in a
          column of rows 3.024 um wide along the east edge. Lanes 1 and 2 leave
          the band between them. Each lane has its valid bit at the end nearest the
          band.
south     Clocks, resets, the register ring, ``scan_en``, ``test_mode`` and the scan
          chains, on M7.
========= ============================================================================

The pin order (``doc/handoff/pin_order.txt``) lists every pin of the engine
and of both partitions with its edge, layer and position. It is written from
the pin files that placed the pins, and ``make handoff`` stops if the routed
layout has a pin off its edge or out of that order.

SRAMs and keep-outs
-------------------

Each bank holds seven SRAMs. The four state SRAMs stand in two columns of two,
the EMA pair on the west edge and the OFI pair on the east side, their pins
facing the logic between them, and the decay table and the two timestamp SRAMs
stand back to back at the middle of the north edge. A strip of 1.55 um east of
the OFI column carries the record down to its M4 pins. Rows keep 2 um away
from every SRAM. The SRAMs are the kit's
``fakeram`` abstracts, which have no layout, so their cells are empty in every
GDS of the package.

Power
-----

The partitions take their supply on M6 straps. The top carries VDD and VSS on
M8 and M9 straps and reaches the partitions and the band through M7 straps.
The M9 straps are the engine's supply pins, and the chip's bumps or grid land
on them.

We judged the static drop of the top with one source at each power bump, on a
grid of the same pitch for each rail, VDD and VSS staggered by half a pitch in
both directions and each bump landing on an M9 strap of its own rail. The
chip's bump map replaces this grid. The limit of 3% per rail is shared out as
2% at the top and 1% in each partition, because the drops of the levels add.
For the drop and the power at 769 ps each fakeram_256x128 counts 6.5 mW, each
fakeram_256x64 4.34 mW and each fakeram7_256x256 13.0 mW, 13/12 of the
specification's figures at 1.2 GHz, on top of the power that its Liberty
gives for the run's activity.

The engine draws 457.8 mW at TT over the throughput window of the bench's
workload run (74,981 to 76,521 ns), all figures from the sign-off runs of the
``signoff-12`` build. Each partition is simulated on its routed netlist inside
the engine's testbench, and the engine's run adds each partition's figure to
the top's own cells.

==================== ================ ================= ================= ==========
Part                 Standard cells   SRAMs, Liberty    SRAMs, fixed      Total
==================== ================ ================= ================= ==========
each bank            11.73            26.48             67.17             105.38
four banks           46.92            105.92            268.67            421.51
front end            26.46            0                 0                 26.46
top's own cells      9.80             0                 0                 9.80
engine               83.18            105.92            268.67            457.77
==================== ================ ================= ================= ==========

Figures are in mW. The SRAMs take 374.6 mW and the standard cells 83.2 mW.
Release 1.3 drew 416.2 mW at 833 ps (``signoff-8``): the SRAMs' fixed figures
rise by 13/12 with the clock, and the cells' switching with it.

Clock
-----

``clk`` enters at the south edge below the middle channel, rises on M7 to the
centre of the band and is balanced from there. The top's tree is built of
SLVT buffers. Every partition's clock pin hangs below one target cell of the
tree, and the top's own registers hang below the same cell behind delay cells
of their own, whose number is chosen so that the lanes' capture in the front
end and the top's registers scale alike between SS and FF. Each partition
places most of its stage clock gates next to its clock pin, which adds
insertion delay inside it. ``ring_clk`` also enters at the south edge and has
a small tree of its own in the band.

The Liberty views carry the insertion delay from the ``clk`` pin to the
registers as clock-tree-path arcs, so a chip tree can be balanced to them.
Every port budget counts from the mean clock arrival at the registers of its
own level, and the Clock insertion table gives that arrival for the engine and
for each partition instance. The partition budgets
(``doc/handoff/budgets.txt``) show each partition's budgets against the
windows that the routed top gives them at SS and FF.

The minimum period on a partition's ``clk`` pin is the timer's figure for its
worst register-to-register or register-to-SRAM path, at the loads that the
partition's constraints put on its ports (40 fF on each record bit). At SS it
was 806.47 ps for the bank and 821.52 ps for the front end in release 1.2
(``signoff-8`` build), and the views of release 2.0 state it for the 769 ps
grade (``doc/handoff``). We replace the Liberty writer's own figure, because the writer times
these paths with every output at the top of its load table and never states
more than the clock period; for the bank of release 1.1 it wrote 832.997 ps,
the 833 ps clock less the step of its search (run ``view-1-bank``). The
engine's own view states the longest of its own figure and its partitions'
(821.52 ps at SS in release 1.2), since its own paths alone gave 786.45 ps. Each record bit's
SRAM write data now hangs on a branch of its own behind the record register,
so the load on a record pin enters no path that ends inside the bank.

Spare cells
-----------

Every level carries spare cells, so that the next logic fix can be made in
the metal layers alone. They stand in clusters spread over the level's logic.
Each cluster has its own tie cell (``TIELOx1``), which holds every input of
the cluster low, and no spare output is connected. The spare flops take their
clock from the level's ``clk`` net, so the clock tree reaches them as it
reaches any register, and their D, scan input and scan enable are tied low.
The spare clock gate has its clock pin tied low as well and is on no tree.

Each cluster holds 23 cells. The bank and the front end lean to their
datapaths, whose fixes would rebuild an adder bit, and the top to selects:

============== ===================================== ============== ========
Cell           Use in a change                       Bank, front    Top
                                                     end
============== ===================================== ============== ========
``INVx2``      inversion, the select of a mux        3              3
``BUFx4``      a buffer or a repeater                2              3
``NAND2x1``    two-input logic                       3              3
``NOR2x1``     two-input logic                       3              3
``AOI22x1``    and-or logic, a mux with an inverter  2              2
``OAI22x1``    or-and logic                          2              2
``AO22x1``     a two-input select with an inverter   1              2
``XOR2x1``     a sum bit                             1              1
``XNOR2x1``    a sum bit                             1              0
``MAJx2``      a carry bit                           1              0
``SDFHx1``     a register, clocked by ``clk``        2              2
``ICGx1``      a clock gate                          1              1
``TIELOx1``    the cluster's tie                     1              1
============== ===================================== ============== ========

The gates and the clock gate are RVT, and the flops are the LVT scan flops
that the levels use everywhere.

Placement
~~~~~~~~~

The clusters go in after the first global placement, once the scan chains
are stitched. The flow finds the cluster centres by k-means on the positions
of the placed logic cells, so that each cluster serves about the same amount
of logic, and puts each cluster at the logic cell nearest its centre. Where a
logic cell is then still further than the level's reach from every cluster,
measured along x plus along y, the farthest such cell gets a cluster of its
own, until none is left. Legalizing spreads each cluster over about 5 um.

========== =========== ============= ============================ ======== ==========
Level      Clusters    Spare cells   Share of the routed level    Reach    Farthest
========== =========== ============= ============================ ======== ==========
bank       20 + 2      506           1.02% of cells, 69 um2       40 um    39.0 um
front end  26 + 3      667           1.01% of cells, 91 um2       25 um    24.3 um
top        14 + 5      437           1.20% of cells, 58 um2       50 um    49.2 um
========== =========== ============= ============================ ======== ==========

The first figure under Clusters is the number that k-means places, the
second the clusters that the reach added. Farthest is the distance from the
farthest logic cell to its nearest cluster when the spares go in. The figures
come from the release build (``signoff-12``): its placement logs and layout
figures. ``runs/spares-1.rst`` has the runs that chose the mix and the
reach. Every cluster of the top stands
in the band, and the logic in the channels lies within its reach.

Spare instances are named ``spare_NN_KIND_I`` (``spare_07_nand2x1_2`` is the
third NAND2 of cluster 7), and each cluster's tie net is ``spare_NN_low``.

How the flow counts them
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are ordinary standard cells to every step after placement.

* Cell counts, cell area and utilization include them, and the stage reports
  give the spares apart (``detailed_route: cells 48355 (506 spare)`` in the
  bank of ``signoff-12``). The SLVT share counts them among the cells, in a
  column of their own. None of them is SLVT. The
  layout figures give their count and area apart, and count the spare flops
  among the registers of the clock figures.
* They keep out of the scan chains, because a spare flop has no function
  until a change gives it one. The scan-shift check traces the chains as
  before and counts the spare flops apart (``44 spare flops off the chains``
  in the bank of ``signoff-12``). The chains' lengths do not include them.
* The equivalence check proves each level equal to its RTL with the spares in
  the netlist. The spare flops and clock gates are registers that the RTL
  lacks (in the bank of ``spares-1``, 4,972 in the RTL and 5,041 in the
  netlist, 46 flops and 23 clock gates more), and no compare point depends on
  them.
* The spare flops are sinks of the clock tree and count in the mean clock
  arrival that the port budgets refer to. Their D pins are constant, so they
  start and end no timed path.
* The repairs keep off the spare gates, the tie cells and the tie nets
  (``set_dont_touch``). The spare flops are left free, because the tree
  builder must connect their clock pins.
* Their clock pins add to the idle clock power, two flops in each cluster.

How a metal-only change uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change takes the spares nearest the logic that it touches and rewires
them. No cell is added, moved or resized and the fill stays, so only the
wiring from M1 up changes. The steps on the routed database are these:
reconnect the spare's inputs from its tie net to the signal nets, move the
load pin from its old net to the spare's output, remove the wires of every
net whose pins changed, and route those nets again incrementally.

For example, to clear a bank register's D input on a new condition, the
change takes a ``NAND2x1`` and an ``INVx2`` of the nearest cluster. The D
net and the condition go to the NAND2, its output goes through the inverter,
and the inverter's output goes to the register's D pin in place of the old
net. Other common cases:

* a two-input select is an ``AO22x1`` with an ``INVx2`` on the select,
* a sum bit is an ``XOR2x1`` or ``XNOR2x1``, and its carry a ``MAJx2``,
* a new register is an ``SDFHx1``, whose clock is already on the tree. Only
  its D and QN are wired. QN is inverted, so an ``INVx2`` follows where the
  true value is needed. Its scan input and enable stay tied, so the register
  is off the chains and scan does not test it, unless the change also wires
  it into a chain,
* a register of the ring node at the top takes an ``SDFHx1`` whose clock pin
  is moved from ``clk`` to a leaf net of ``ring_clk``,
* a new gated clock takes the ``ICGx1`` and connects its clock pin to a leaf
  net of the tree. This changes the load on that branch, so the change must
  time the tree again.

Release 1.3 made its crossed-book change as an ECO on the routed front end of
release 1.2, with no spare cells to take. It added 76 cells in free sites and
changed fill under them, so it changed base layers as well as metal. Release
2.0 carries that change in its RTL and lays every level out afresh.

What the integrator provides
----------------------------

* The layout of the three SRAM macros, and their timing at SS and FF.
* The bump map, or the chip grid that lands on the M9 straps.
* ``clk`` at 1.3 GHz (769 ps) and ``ring_clk`` at 100 MHz, asynchronous to each other,
  and the resets ``rst_n`` and ``ring_rst_n``.
* The book builder abutted at the west edge in the pin order, and the trigger
  logic across a channel on the east edge, within the budgets of the
  interface.
* ``scan_en``, ``test_mode`` and the 36 scan chains from the tester.
* DRC and LVS of the chip with the SRAM layouts in place.

Package
-------

Each level has its own folder in the package, with these files.

==================================== ================================================================
File                                 Content
==================================== ================================================================
``LEVEL.gds``                        routed layout; the engine's holds the partitions' own GDS
``LEVEL.lef``                        abstract of the routed level
``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing view, one corner a session, functional mode
``LEVEL.v``                          routed netlist without fill and tap cells
``LEVEL_SS.spef``, ``_TT``, ``_FF``  parasitics that sign-off extracted
``sdc/LEVEL_MODE_CORNER.sdc``        constraints of each mode as sign-off read them, in ns and fF
``sdc/source/LEVEL.sdc``             committed constraints, in ps and fF
==================================== ================================================================

The partitions' views are the ones that the top was built and signed off
with. The engine's are written from its routed layout in the same way, from
constraints without the driving cells, because the chip's own cells drive its
pins. ASAP7 has one set of extraction rules, so the three corners' parasitics
are the same. The committed constraints select their mode through the
``SIGNOFF_MODE`` variable and take the mean clock arrival from a Tcl file of the
sign-off command, so the constraints under ``sdc/`` are the ones to use
outside this project.

The manifest (``doc/handoff/manifest.txt``) names the commit and the sign-off
runs that the package came from, and gives every file's size and SHA-256.
``make handoff`` then reads the package in fresh sessions as an integrator
would: the abstracts with each corner's Liberty, each netlist with its
parasitics and constraints, and the GDS against the abstracts.

Known limits
------------

* The SRAMs have typical Liberty only. They are derated by 10% at every
  corner, and every figure whose paths pass through them is an estimate.
* The SRAM power for the drop is an estimate, as given under Power.
* The engine's Liberty views leave out the path exceptions that the
  synchronizers of the ring crossing take inside the engine, so they can be
  tighter than the layout. No port path passes through them.
* A level whose sign-off verdict under Figures is not PASS is not signed off,
  and ``signoff/pending`` lists its misses with their figures.

Figures
-------

.. include:: handoff/figures.rst
