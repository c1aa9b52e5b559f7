The top on the new banks
========================

With the banks in SRAM columns the engine is 417.312 x 409.320 um (170,814
um\ :sup:`2` against its goal of 173,000, aspect 1.020), with channels of
11.664 um. The bank's record pins moved from M6 at the column to M4 in a strip
east of it (runs/floorplan-2-bank.rst), which the top reaches as before: from
M3 and M5 in the middle channel, and along M4 in the east port column. The
first route on these banks (``route-17-engine``) had no router violation.

The placement estimate
----------------------

The first placements read 1 to 88 tracks of overflow, nearly all at single
routing cells of two kinds.

South ports under the banks. A route of a south port came down the routing
cell beside its pin and turned into the pin's cell at the bottom of the bank,
where no horizontal layer is free (capacity 0). Rip-up never moved the turn,
because the band's edge above the bank's pin field takes every horizontal
track for the bank's inputs. The route came down beside the pin for three
reasons: the pin stood within a track of a cell boundary, or under one of the
band's M7 pairs, which stand over the banks' columns too, or its first buffer
stood one or two sites away after legalizing or resizing. Every south port
under banks 2 and 3 now gets a buffer in the first free row above its bank
whose pin on the port's net stands straight over the port. It is held in
place and size, and the port wire is held. Pins keep 0.7 um from every M7
pair, the band's included, and 0.05 um plus a track from every cell boundary.

The records of banks 1 and 2 at the mouths. Placement's repair built chains of
buffers on them at the mouths, which the clock tree stage took out again, and
the chains crowded the mouth (``3_place_congestion.rpt``: capacity 15, usage
16 at the corner of bank 2 and the channel). Placement now holds these nets,
and the clock tree stage puts one buffer on each in rows over the channel
beyond the mouth's blockage, the longest wire nearest the blockage. Spread
east along the blockage's edge instead, 444 wires turned within 3 um of height
and overflowed there (5 to 62 tracks).

=============== ========================================================= ========== ======== ======== =========== ======
Run             Change                                                    Overflow   Placed   CTS      Routed SS   DRC
=============== ========================================================= ========== ======== ======== =========== ======
route-17-engine first route on the new banks (9e804bc)                    1          -0.2     +8.1     +4.8        0
route-18-engine with the record hold branches and placed latency          4          +27.0    +15.1    +39.0       0
route-19-engine bank's M6 gap at the OFI pin edge (017e7e4)               2          +42.7    +16.3    +13.0       0
route-20-engine south port buffers, mouth buffers at the tree (9e5968b)   0          +39.3    +15.8    +21.7       0
=============== ========================================================= ========== ======== ======== =========== ======

Slacks are the worst setup at SS in ps, at the router's extraction for the
routed column. Hold at FF after routing was +9.5, +8.7, not read and +9.7 ps.

The mouths' straps
------------------

``make signoff`` synthesizes the top against the partitions' placed views and
does not synthesize it again once they are routed, so its top netlist differs
from the one of the runs above. On it the placement estimate read 3 tracks at
the east corners of the mouths (capacity 15, usage 16, at 234.3, 171.6 um and
234.3, 236.0 um), where the held records turn east into the band and the
band's M6 straps cross the turn. The mouths hold no cells, so they now get no
M5 or M6 straps, as the channels get none, and the estimate reads 0 on that
netlist. Over two other placement seeds it read 24 tracks (a port of the top's
own scan chains, which gets no held buffer because its chain is stitched after
placement) and 5 tracks (the mouths' corners and the band's edge over bank 2's
pins), and on the netlist of the runs above 3. The margin is a track or two,
and a change of netlist can bring the mouths back.

The global route of the routing stage, after the clock tree and its repairs
and with M2 kept at half its tracks, still left a few tracks at single cells
(8 at the top, 6 at the bank and 3 at the front end, in ``route.log``), which
detailed routing cleared in every run.

From the crossbar's queues into bank 1
---------------------------------------

The engine built on ``floorplan-1e`` banks missed setup by 47.5 ps at SS from
the crossbar's queues into ``u_bank1``. Its scripts were kept outside the
repository and are lost, so that path cannot be read again. On the present
banks the same path, from the queue's read pointer through the head
multiplexer to ``u_bank1/in_data[28]``, meets setup by 81.3 ps at SS on the
routed top (``route-20-engine``, router's extraction)::

    567.8  ^ u_crossbar.g_bank[1].u_queue.read_pointer[1]$_DFFE_PP_/CLK
    656.2  v ...read_pointer[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    760.0  ^ rebuffer4292/Y (BUFx4_ASAP7_75t_SL)       fanout 26
    868.4  ^ rebuffer8341/Y (BUFx5_ASAP7_75t_SL)       fanout 29
    995.0  v _19368_/Y (OR4x1_ASAP7_75t_R)
    995.9  v u_bank1/in_data[28] (ofi_bank)           required 1077.2, slack 81.3

The queue register is clocked at 567.8 ps and the bank's clock pin at 244.1 ps
into the next cycle, ahead of the bank's own insertion, which its view
carries. The bank's inputs now lie between its columns, 405 pins at 0.240 um
from 40.5 to 137.4 um of its edge (84.5 to 181.5 um on the die), and placement
puts bank 1's queue at 124 to 218 um, its mean at 154 um.

A lane's hold cells across the die
----------------------------------

One clean build (commit ``f352d6c``, stopped) placed the same top but for the
bank's scan-output buffers, and its clock tree stage read -1,072 ps at SS on
``in1_data[90]``. The tree balance had put the top's registers one delay cell
earlier than in the other builds, so the lanes needed up to ten hold cells
each, and where the west port column was full the legalizer put the last of
them in the east port column, which the same fence holds (``port_hold21252`` at
x = 415.4 um, 415 um of wire to the front end). A trial with a column of its
own for each side and a west column of 3.888 um kept the cells beside their
ports, but its tree balance then left the lanes 62.6 ps short of setup at SS,
so it was not kept. The released build (``signoff-8``) balanced the tree as
before (four delay cells, front end port-wired slack +44.5 ps) and meets setup
at the tree stage by +45.2 ps. The ingress window rests on that balance, and
the fence that joins both columns can still carry a cell across the die
without an error.
