The top's placed timing with the planned clock insertion
========================================================

The placement of ``signoff-7`` (commit ``2dc8712``) missed setup by 10.6 ps at
SS from ``scan_in[23]`` to ``u_bank0/scan_in[3]`` in func mode, and the routed
top met the same path by 141.2 ps. This run finds where the difference came
from, gives placement the clock that the tree is built to, and closes the
scan inputs of banks 0 and 3 at placement. It starts from the power grid of
the ``signoff-7`` build, so the netlist, floorplan and partition views are the
same, and takes the top through the clock tree and routing once.

The scan budget
---------------

In func mode each scan input of a ``clk`` chain has an input delay of 100 ps
(``-min`` 0) and each scan output an output delay of 100 ps, counted from
``at_mean_arrival clk``. Before the tree that is the clock edge itself, and
behind it the register nearest the mean arrival. Sign-off holds the ``scan_*``
ports to at least 0.1 ns in func mode. In shift mode the tester's 4 ns
applies. The budget was left as it is.

Not an artefact of the ideal clock
----------------------------------

An ideal clock reaches a partition's clock pin at its latency less the
insertion in the partition's timing view (220.4 ps for a capture and 321.5 ps
for a launch in the bank's SS view), so the partitions' registers and the
top's see one edge. A single latency of 540 ps on ``clk`` therefore changes
nothing, because the input delays take the ideal latency too, and the placed
database still read -10.6 ps with it. On one netlist with one set of
parasitics (the tree stage of ``signoff-7``), the ideal clock read the scan
paths into bank 0 64 ps better than the built tree, and those into bank 3
about 90 ps better. Behind the tree the port's reference register is late and
the partition pin early, by the 5% derate and by the way the tree balances
them, and no common path gives that back.

So the miss was in the data path. Placement estimated 533 ps where the tree
stage, after its own repair, had 414 ps and routing 324 ps. The port sits
under bank 2, and its wire climbs 172 um over the bank on M7 before a cell
can stand on it. Placement prices that wire with the kit's average wire
values, put the first buffer 22 um along the band, and left the run across
the band in BUFx2 cells::

    placed, signoff-7
      100.0  100.0 ^ input external delay
       87.0  187.0 ^ scan_in[23] (in)
      167.7  354.6 ^ rebuffer2483/Y (BUFx10_ASAP7_75t_L)
       41.1  395.7 ^ rebuffer2484/Y (BUFx2_ASAP7_75t_SL)
       65.9  461.7 ^ rebuffer11411/Y (BUFx2_ASAP7_75t_SL)
       79.9  541.6 ^ rebuffer11415/Y (BUFx2_ASAP7_75t_SL)
       68.8  610.4 ^ rebuffer11407/Y (BUFx3_ASAP7_75t_SL)
       23.0  633.4 ^ u_bank0/scan_in[3] (ofi_bank)
     -220.4  612.6   clock network delay (ideal)
              -10.6   slack (VIOLATED)

The first setup repair of placement also stopped early. It judged the reset
net's long paths out of reach and left the scan inputs as they were placed.

Changes
-------

Placement now times the top's registers at the insertion that the tree is
built to at SS, 540 ps, as 513 ps early and 567 ps late, since an ideal
latency gets no derate (``74c5626``). Each partition scan input gets a buffer
in the first row above bank 2, straight over its port, and its port wire is
held (``98a61c6``). A second setup repair runs on the legal places
(``8308d58``). The same path after the changes::

    placed, place-8-engine
      567.0  567.0   clock network delay (ideal)
      100.0  667.0 v input external delay
       57.7  724.7 v scan_in[23] (in)
      140.0  864.7 v scan_entry1742/Y (BUFx6f_ASAP7_75t_SL)
       41.9  906.6 v rebuffer6170/Y (BUFx6f_ASAP7_75t_SL)
        ...
        8.8 1070.7 v u_bank0/scan_in[3] (ofi_bank)
      292.6 1125.6   clock network delay (ideal)
               68.5   slack (MET)

The tree stage reads the same path at +61.8 ps. Its reference register is
at 583.9 ps and bank 0's pin at 298.9 ps, against 567.0 and 292.6 ps here.

Each change was tried on the same power grid, also with five other placement
seeds:

========================================== ============ ===============================
Placement                                  Worst setup  Six seeds
========================================== ============ ===============================
``signoff-7``                              -10.6 ps
planned insertion                          -61.8 ps
planned insertion, entry buffers           +21.6 ps     four met, -59.5 and -1.9 ps
planned insertion, entry buffers, repeat   +38.2 ps     all met, +25.5 to +40.8 ps
========================================== ============ ===============================

Results
-------

===================================== ================ ==================
Figure                                ``signoff-7``    ``place-8-engine``
===================================== ================ ==================
Placed setup at SS (TNS)              -10.6 (-10.6)    +38.2 (0.0)
Placed hold at SS                     +39.5            -15.1
Placed cells                          27,070           27,264
Placed overflow (tracks)              10               9
Tree stage setup at SS                +8.2             +3.5
Tree stage hold at SS, FF             +15.6, +6.2      +14.6, +7.9
Routed setup at SS                    +3.6             +4.5
Routed hold at SS, FF                 +17.1, +8.3      +12.7, +7.6
Routed cells, area                    41,818, 5,495.6  42,834, 5,575.8
Router violations                     0                0
Sign-off setup at SS                  +6.6             +9.1
Sign-off hold at SS, FF               +17.2, +8.1      +15.1, +9.2
Sign-off port skew                    8.3              15.8
Scan into bank 0: placed, tree, route -10.6, +47.4,    +68.5, +59.3,
                                      +141.2           +137.3
Scan into bank 3: placed, tree, route +25.8, +73.0,    +76.5, +44.1,
                                      +161.8           +131.0
===================================== ================ ==================

Slacks and skew are in ps, area in um2, at SS unless FF is named. The
figures come from the flow's reports (``3_place_timing.rpt``,
``4_cts_timing.rpt``, ``final_timing.rpt``), and the scan rows from the worst
of the four scan inputs of each bank, timed at SS with the flow's estimates
at placement and the tree stage and with extracted wires after routing.
The sign-off rows come from ``signoff run --only slack,electrical,sdc,clocks``
on the new routed top, where all four passed (SIGNOFF PARTIAL), and from the
full run for ``signoff-7``. ``make check-placed-ofi_engine`` passes with
``place.ofi_engine.setup`` taken out of ``signoff/pending``, and fails while it
stays. ``make check-routed-ofi_engine`` and ``make check-floorplan`` pass.

What is left
------------

Placement now reads the scan paths into bank 0 within 7 to 9 ps of the tree
stage, and those into bank 3 31 to 33 ps better. Bank 3's pin is fed by a
chain of two buffers where bank 0's has three, so it arrives about 25 ps
before the time that the latency gives every partition pin. Routing reads
these paths 50 to 110 ps better than placement, most of it in the first stage
(121 against 198 ps on ``scan_in[23]``), because the wire over bank 2 runs on
M7 and the estimates price it at the kit's average wire values.

Paths launched from a partition still read about 75 ps better at placement
than behind the tree. An ideal clock launches from a partition's pin at its
latency less the view's longest insertion (the SRAMs'), while the tree puts
bank 0's pin at 335 ps, late. The tree stage's worst path is such a record
(``out0_data[177]`` from bank 0, +3.5 ps), which placement reads at
+80.2 ps. A latency on each partition's clock pin could close this, but the
timer then gives the pin an early arrival no earlier than its late one, so
the pins were left to the views. The front end's ingress also reads about
115 ps better at placement, because its hold cells come with the tree.

Placed hold reads -15.1 ps, since the ideal window has no common path to give
back. Hold is neither judged nor repaired at placement, but behind the tree.

The routing stage added 1,644 buffers for slew and 3,443 for hold, against
1,005 and 2,956 in ``signoff-7``, which accounts for most of the 1,016 more
cells. Whether that comes from these changes or from the new placement alone
was not looked into. The other sign-off checks, the merged GDS, flat timing
and the early sign-off of the placed top were not run, and the partitions were
not rebuilt.

The scan inputs of banks 0 and 3 enter at the west end of the south edge,
under bank 2, about 275 um west of the banks' scan pins. A pin order that put
them under bank 3 would shorten these paths by that much. The pin order was
not changed here.
