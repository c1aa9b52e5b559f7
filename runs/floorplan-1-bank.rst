The bank's outline at the starting utilization
==============================================

The bank held 192.240 x 171.720 um (33,011 um\ :sup:`2`), 58.3% of the core with
the synthesized cells (5,156 um\ :sup:`2`) and the seven SRAMs (13,981
um\ :sup:`2`). Its width was that of the north row of four state SRAMs with the
table column beside it and three gaps, and placement still left 12 to 23 tracks
of overflow, mostly on M6 beside the middle channel. The starting utilization of
63% asks for 30,800 um\ :sup:`2` at most. All runs below place the same netlist
at a placement density of 0.70 and read congestion in a session of its own, as
``make place-ofi_bank`` does. The two runs of the present arrangement keep the
placement blockage at the mouth of its middle channel. Each arrangement was also
judged on pictures of the global routes' usage on M3 to M6.

Arrangements
------------

We tried three arrangements at 177.984 x 171.720 um (30,564 um\ :sup:`2`,
63.0%), the height being unchanged.

The present one, squeezed to that width (``floorplan-1a``), keeps gaps of about
9 um, too narrow for logic columns. Every state SRAM has its 84 um pin edge
upright, and all of its wires go south to the logic on M5 over the lower half
of the row, which is full from edge to edge. The overflow sits at the mouth of
the middle channel.

Mirrored pairs facing one shared logic finger of 22 um (``floorplan-1b``) put
each pair's read multiplexer in its finger, and the tables go to the south-west
and south-east corners. The finger mouths then carry both pairs' traffic, and
the EMA finger's mouth overflows on M3 and M6.

Columns of two state SRAMs on the west and east edges, pins facing the logic
between them, turn every pin edge to the logic, and the tables stand back to
back at the middle of the north edge. With the even SRAMs west and the odd ones
east (``floorplan-1c``), both multiplexers need data from both columns, and the
wires crowd M6 along the decay table's pin edge and the east column. Pairs by
kind in one column (``floorplan-1d``) keep the read data of a pair on its own
side. The record then leaves over the east column on M6, and where the east
column held the EMA pair, the OFI half of the record, whose write-data pins lie
in the west column, converged at the east column's edge (4 to 6 tracks, mostly
on M6, over three placement seeds). With the OFI pair east
(``floorplan-1e``), the OFI fields, which lie in the middle of the record's pin
order, are level with their own write-data pins and cross straight. The EMA
half comes from the west at its own height through the logic.

============= ====================================== ========= ================================ ======= ===========
Run           Arrangement                            Area      Overflow (tracks)                Placed  CTS setup
============= ====================================== ========= ================================ ======= ===========
floorplan-1r  present, 192.240 um wide               33,011    12 (M6 9, M4 2, M3 1)            +31.6   +5.9
floorplan-1a  present, gaps of 9 um                  30,564    27 (M6 14, M5 9, M3 3, M4 1)     +19.5   not run
floorplan-1b  shared fingers, tables in the corners  30,564    23 (M6 10, M3 8, M5 4, M4 1)     +19.4   +9.2
floorplan-1c  columns by parity                      30,564    20 (M6 12, M3 5, M5 2, M4 1)     +20.8   -19.8
floorplan-1d  columns by kind, OFI west              30,564    6 (M6 4, M4 2)                   +30.0   +6.9
floorplan-1e  columns by kind, OFI east              30,564    0                                +34.2   +2.8
============= ====================================== ========= ================================ ======= ===========

Areas are the die in um\ :sup:`2` and slacks the worst setup at SS in ps. The
placed TNS is 0.0 in every run. The CTS setup of ``floorplan-1c`` is the
record's output ports (TNS -52.3 ps). Over two more placement seeds,
``floorplan-1r`` read 13 and 23 tracks and ``floorplan-1e`` read 0 and 0, with
CTS setup +2.2 and +1.2 ps.

The best arrangement
--------------------

``floorplan-1e`` met the goal at the bank but not at the top (see At the top
below), so ``flow/ofi_bank/floorplan.tcl`` keeps the present arrangement. Its
script is kept as a patch outside the repository's flow. The odd SRAM of each
column is mirrored about X, so that the address, control and clock pins of both
SRAMs meet at the column's middle. The clock tree stage then needs about 2,700
hold cells, against about 3,150 in the present floorplan. A mirrored SRAM's pins
fall half a track off the M4 grid, so the odd SRAMs stand 0.024 um higher. Both
column edges and the tables miss the M5 straps. The south pins lie between the
columns (pitch 0.240 um on M5, the clock pin at x = 104.6 um). The record pins
are on M6 over the OFI column, on tracks clear of the M6 straps, since M1 to M4
are blocked there. The middle channel's placement blockage in
``flow/ofi_bank/place.tcl`` is gone.

Its global route after placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              398348         63280           15.89%             0 /  0 /  0
    M3              539785        187885           34.81%             0 /  0 /  0
    M4              403273        121677           30.17%             0 /  0 /  0
    M5              632499        154310           24.40%             0 /  0 /  0
    M6              454993        120043           26.38%             0 /  0 /  0
    GRT-9011 Tightest area (41.0, 61.6) (43.3, 63.8) um: 104% of what detailed
             routing can fill; 0.1% of the die is above 100%.

The tightest places are M5 beside the columns, where the odd SRAM's data run
down to the even SRAM's. The wire length fell from 468,100 to 458,700 um.

============== ========== ======== ========= ========== ========= ====== ======
Stage          Setup SS   TNS SS   Hold SS   Setup FF   Hold FF   DRC    Util.
============== ========== ======== ========= ========== ========= ====== ======
placed         +34.2      0.0      -3.5                                  64.0%
cts            +2.8       0.0      +17.9     +147.0     +10.0            65.3%
global route   +15.7      0.0      +30.5     +173.6     +10.1            65.8%
routed         -1.4       -1.4     +28.1     +172.2     +6.6      0      65.8%
after ECO      +7.3       0.0      +37.8     +167.4     +13.4     0      66.0%
============== ========== ======== ========= ========== ========= ====== ======

The routed row uses the router's extraction with the kit's rules. The global
route in the routing stage ended with 4 tracks on 4 edges, all with free
tracks. GDS and the views of all three corners were written.

What limits it
--------------

The outline meets the goal, and two things stand closest to their limits. The
tightest areas, on M5 beside the west column, read 103 to 108% of what detailed
routing can fill over three placement seeds, although no gcell edge overflows.
The worst paths at every stage from the clock tree on are the record's output
ports. The record register is also the SRAM write data, and its QN output feeds
one inverter that drives both the port buffer and the write-data pins. The state
SRAMs are clocked 55 to 80 ps after the record register, and their write-data
pins need about 50 ps of hold besides, so hold repair puts 100 ps of buffers
between QN and that inverter, in front of the port too::

         3    2.3   40.1   75.4  331.1 v out_data[244]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6   11.4   39.4  370.5 v hold9170/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.0   28.7  399.3 v hold9171/Y (BUFx2_ASAP7_75t_R)
         1    1.3   13.9   30.6  429.9 v hold9172/Y (BUFx2_ASAP7_75t_R)
         3   13.4   75.2   32.2  462.1 ^ _43862_/Y (INVx2_ASAP7_75t_SL)
         1   44.5  170.3   86.7  548.8 ^ load_slew8689/Y (BUFx3_ASAP7_75t_SL)
                   179.0   21.8  570.5 ^ out_data[244] (out)

The present floorplan has the same structure and reached +0.6 to +5.9 ps at the
clock tree stage over three seeds. A setup repair after the last hold repair of
the clock tree stage gave +15.2 ps there in a trial, but the back end's scripts
were not changed.

At the top
----------

The engine was built once with ``floorplan-1e`` banks (414.720 x 409.320 um,
169,752 um\ :sup:`2`, under the engine's goal of 173,000) and routed with the
port columns of ``route-5-engine``. Detailed routing left 2,060 violations, and
1,844 of them are shorts on M6 and V6 along the east edges of the banks. The
west banks' record pins on M6, 0.256 to 0.32 um apart, are reached from M7 in
the channel, and the router put vias of neighbouring pins on one M7 track at
the bank's edge (V6 shorts at x = 222.0 um). The east banks' pins meet the top's
M6 supply straps in the east port column. Setup at SS was -47.5 ps from the
crossbar's queues into ``u_bank1``. The bank keeps its present outline, and the
goal stays open with ``floorplan-1e``'s figures. A record that leaves on M6
needs pins spread to one per M7 pitch pair and a column without M6 straps at the
east banks, which were not tried.

Not checked
-----------

The floorplan check reads the core from the rows, and the columns now leave no
row at the west or east core edge, so it reads 106% utilization. The core is the
die less 0.216 um at the sides and 0.27 um at the top and bottom, which gives
64.0% for the placed cells, taps and macros. The placed check fails too, because
``signoff/pending`` still lists the bank's placement overflow. Sign-off was not
run on this layout, at the bank or at the top. The engine on these banks
(414.720 x 409.320 um, aspect 1.013) was placed, given its clock tree and routed
once, globally and in detail, which left the 2,060 violations above; it had no
ECO, GDS or sign-off.
