The top's placement estimate at the mouths
==========================================

The top at 769 ps with its spare cells read 25 tracks of overflow in the
placement estimate (``mouth-0``, the checkout as it stood, default seed). These
runs find the cause at each edge and place the top again from the same
netlist and partition views, over three placement seeds.

Causes
------

A chain port over bank 2. 24 of the 25 tracks lay in one row of routing cells
over bank 2 (capacity 0, usage 1, at y = 21.1 um from x = 99.8 to 112.9 um),
all on one net, the wire to ``scan_out[7]``. The held buffers above the banks
are skipped for the ports of the top's own chains 0 to 7, because those ports
are wired only when the chains are stitched after global placement. Repair
then drove ``scan_out[7]`` from a buffer at the band's west end (41.1,
174.0 um), and the estimate brought its wire down the wrong column and along
the bank to the pin. Seed 3 did the same on ``scan_out[6]`` (24 tracks at
y = 22.8 um).

The east edge of the south mouth. One to four single tracks sat in the column
of routing cells at x = 257.6 um, 5 um east of the blockage, where the
records of bank 2 leave the mouth. The ring node's stage registers stood
packed against the blockage's edge there::

    capacity:13 usage:14   (257.64, 183.54) - (258.21, 184.11)
    srcs: net:_03118_ (u_ring_node.g_stage[3].word[36]) ... net:_07714_ (u_bank2/out_data[185]) ...

The mouths' east corners. In every placement one or two tracks were left at
the routing cell where the channel meets the band beside bank 3 (234.3,
171.6 um, capacity 15) or bank 0 (234.3, 237.1 um, capacity 19 to 27),
horizontal or vertical. These cells straddle the bank's edge and lose tracks
to it, and the 444 records of a bank come up the channel's east columns and
turn there. Records whose output register stood at y = 198 um turned at the
corner as well, so it is not the register's place that draws them. Note that
the records are held, unbuffered nets at placement, and the clock tree stage
puts a buffer on each in rows over the channel beyond the mouth, so the
estimate routes them in a way that the layout never takes.

Changes
-------

* The ports of the top's own chains under banks 2 and 3 get held buffers
  straight over their pins right after the chains are stitched, as the other
  south ports do before global placement (``place.tcl``).
* During global placement, a strip 8 um wide beside the east edge of each
  mouth is held to a density of 50%. The strip is removed before
  legalizing, because it covers fixed taps.

Runs
----

======== ================================================ ====== ========== ========== ========= =========
Run      Change                                           Seed   Overflow   Setup SS   TNS       Hold
                                                                 tracks     placed     placed    placed
======== ================================================ ====== ========== ========== ========= =========
mouth-0  checkout, with spare cells                       1      25         -9.8       -17.3     -15.0
mouth-0                                                   2      4          -17.4      -33.7     -14.5
mouth-0                                                   3      24         -9.9       -11.1     -15.0
mouth-1  as mouth-2, lanes 1 and 2 output registers       1      6          -16.7      -26.6     -14.4
         fenced 4 um inside the band
mouth-2  chain port buffers, density strips (kept)        1      5          -9.9       -17.6     -14.6
mouth-2                                                   2      6          -9.9       -11.2     -14.3
mouth-2                                                   3      1          -11.6      -19.5     -14.4
mouth-3  as mouth-2, no M1 or M2 rails in the mouths      1      8          -9.9       -17.6     -14.6
mouth-4  chain port buffers, mouths of 24 um              1      11         -15.7      -22.2     -14.7
mouth-5  chain port buffers alone                         1      11         -9.9       -19.2     -15.1
mouth-5                                                   2      7          -15.6      -30.9     -14.4
======== ================================================ ====== ========== ========== ========= =========

Slacks are in ps from ``3_place_timing.rpt``, with the clock ideal at the
tree's latency. The worst placed setup is ``u_bank0/scan_in[0]`` in every run
but mouth-1, where the output registers of lanes 1 and 2 moved west and the
paths to their ports fell from +30 to +2.5 ps. Seed 1 is the placer's own
default. Placement is repeatable: mouth-1 run twice gave the same figures.

mouth-1 and mouth-4 moved the overflow rather than removing it. mouth-3 took
the followpin rails out of the mouths, and the corner cells kept a capacity of
15, so the rails are not what the bank's edge costs there.

Routed
------

mouth-0, mouth-2 and mouth-5 were taken through the clock tree and the router
at seed 1. None has a router violation.

======================================== ========= ========= ========= ==========
Reading                                  mouth-0   mouth-2   mouth-5   ingress-6
======================================== ========= ========= ========= ==========
Setup at SS, flow                        -5.2      -14.7     +0.1      +11.1
Hold at SS, flow                         +16.9     +17.4     +12.9     +15.4
Hold at FF, flow                         +8.0      +6.7      +8.8      +7.8
Setup at SS, ``final_timing_SS.rpt``     not run   -11.3     not run
Hold at FF, ``final_timing_FF.rpt``      not run   +8.0      not run
Routing stage's global route, tracks     2         43        39
Router violations                        0         0         0         0
======================================== ========= ========= ========= ==========

mouth-0 and mouth-2 miss on the lanes' valid inputs (``in2_valid`` into
``u_frontend``), where the port buffer's data path is the same in both runs
and only the clock arrivals differ: the register tree's reference reads
717.3 ps at SS in mouth-2 against 710.5 ps in mouth-0, and the front end's
clock 342.6 ps against 345.5 ps. The clock tree stage's front-end window
read ``valid_setup`` 1.0, 4.4 and 16.8 ps in mouth-0, mouth-2 and mouth-5.
The miss comes from the clock tree's balance, which moves with every
placement, and not from the data paths that these changes touch. ingress-6
was placed before the spare cells.

The routing stage's global route, after the clock tree stage has put the
record buffers in, had no overflow at the mouths' east corners in mouth-2,
but it ended on 43 single tracks, and mouth-5 on 39, against 2 in mouth-0.
In mouth-2 they lie along the top edge of the south mouth (y = 189.2 um,
x = 225 to 236 um, where the record buffers stand), in the column at
x = 236 um above it, and among the crossbar queues of bank 2 (x = 141 to
172 um). The density strips are not the cause, since mouth-5 has none. The
cause was not found.

What remains
------------

The estimate is not yet at zero: 1 to 6 tracks remain at the mouths' east
corners and the band's west end over the three seeds, against 4 to 25
before. Timing at placement is no worse (-9.9, -9.9 and -11.6 ps against
-9.8, -17.4 and -9.9 ps). The rise of the routing stage's global route with
the chain port buffers is unexplained and was read at seed 1 only. No
picture of the mouths with the estimated congestion was made: OpenROAD's
global route on the placed DEF did not finish within 5 minutes, and the
edges above come from ``3_place_congestion.rpt``.

Not kept
--------

The mouth-2 changes were not taken into the build of release 2.0. The top of
``signoff-10``, placed from the committed scripts with the default seed, read
1 track at placement and +16.2 ps of setup at SS in the final timing, where
mouth-2 routed at -11.3 ps and its routing stage's global route rose to 43
tracks for a cause not found. The chain-port row over bank 2 is a real fault
of the placement and stays open with the corners (``signoff/pending``).
