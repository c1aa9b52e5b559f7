The bank in SRAM columns
========================

The bank now holds its four state SRAMs in two columns of two, the EMA pair on
the west edge and the OFI pair on the east side, pins facing the logic between
them, with the decay and timestamp SRAMs back to back at the middle of the
north edge (``floorplan-1e`` of runs/floorplan-1-bank.rst, now the flow's own
floorplan). It is 179.280 x 171.720 um (30,786 um\ :sup:`2`, goal 30,800).
The record leaves on M4 pins in a strip of 1.55 um east of the OFI column, and a
buffer of the bank at each record port stands at the end of its pin's row,
beside the column. All runs below place the same netlist unless a row says
otherwise, and read congestion in a session of its own, as ``make
place-ofi_bank`` does.

Placement estimate
------------------

The estimate stayed within a few tracks of zero over every arrangement, and
its misses moved from place to place with small changes. Most of them sat on
M6 in the routing cells along the OFI column's pin edge. The OFI pair's read
data and write data run up and down that edge (each record bit writes both
SRAMs, 34 to 89 um apart, and each read bit meets its twin at the read
multiplexer), and where those wires climb over the SRAMs on M5 each needs an M6
step at the edge, where the record also crosses the column on M6. Under an M6
supply pair that cell had one or two tracks.

============= ============================================================= ========== ==========
Run           Change                                                        Overflow   Placed
============= ============================================================= ========== ==========
floorplan-2a  columns, tables back to back, M4 record pins, no buffers      1          +26.1
floorplan-2b  2a, decay SRAM mirrored about X                               3          +34.0
floorplan-2c  2a, tables swapped                                            1          +11.2
floorplan-2d  2a at a placement density of 0.65                             3          +39.1
floorplan-2e  2a, upper SRAMs not mirrored                                  4          +36.3
floorplan-2f  2a with record buffers at the row ends (97f40c4)              0          +25.8
floorplan-2g  2f, pins off the port column's pad tracks, out_valid buffer   3          +21.7
floorplan-2h  2g, lower SRAMs mirrored instead of the upper                 8, 7       +5.9
floorplan-2i  2g, M6 straps cut 3 um at the OFI pin edge (017e7e4)          0          +22.5
floorplan-2j  2i, record budget 470 ps (new netlist)                        1          +34.8
floorplan-2k  2j at a placement density of 0.60                             0          +33.0
============= ============================================================= ========== ==========

Overflow is in tracks, slacks are the worst setup at SS in ps. Over other
placement seeds ``floorplan-2i`` read 1, 2 and 0 tracks and ``floorplan-2k``
read 0 and 0, so the flow keeps ``floorplan-2k``. Of the other tries, record
pins kept off the write-data heights read 6, pins gathered between them 6,
record buffers 10, 12, 14 and 24 um west of the column 5, 0, 1 and 5, keep-outs
of 4 um at the pin edges 6, a global-routing cut on M5 over the OFI SRAMs 4 and
5, and a 6 um wide M6 cut 1. The M6 record pins of ``floorplan-1e`` at the die
edge read 0, 1 and 0 over three seeds, but the top could not reach them.
Routability-driven placement left the placement unchanged.

With the gap in the M6 straps the OFI column's side of each strap draws from
the top's M7 pairs over it. At a density of 0.60 the horizon datapath no longer
packs to 70% next to the SRAMs' pin edges.

The routed bank
---------------

``floorplan-2k`` with the record's hold delay on the SRAM branches
(runs/hold-1-bank.rst):

============== ========== ========= ========== ========= ====== ======
Stage          Setup SS   Hold SS   Setup FF   Hold FF   DRC    Util.
============== ========== ========= ========== ========= ====== ======
placed         +33.0      -4.4                                  63.7%
cts            +4.8       +22.2
after ECO      +20.5      +37.4     +166.8     +13.5     0
============== ========== ========= ========== ========= ====== ======

What was not checked
--------------------

The seeds show how close the estimate stays to the limit: a change of netlist
or of a placement setting can bring back a track or two at single cells next
to the SRAMs. The estimate does not decide routability here, since every
routed bank above had no router violation, but the flow holds it to zero.

The floorplan check
-------------------

The floorplan check took the core from the rows, and with an SRAM column at
each side no row reaches the core's west or east edge, so it read 106%. It now
takes the core as the floorplans make it, the die less 0.216 um at the sides and
0.27 um at the top and bottom, and reads 63.7% on the placed bank. Fed the same
bank with its die drawn twice as wide, it fails (31.8% against 63% +-5).
