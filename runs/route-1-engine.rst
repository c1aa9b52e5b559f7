Engine routing and the merged GDS
=================================

The top is routed from ``cts-1-engine`` by ``flow/ofi_engine/route.tcl``:
global routing on M2 to M7, repair on the global routes' parasitics with the SS
and FF views, detailed routing, fill and the supply connections. M8 and M9 hold
only the power grid. The timing below is from the router's own extraction with
the kit's rules, with the constraints read again on the extracted wires, so
that the port budgets count from the same register as in sign-off. The GDS is
the top's DEF with the partitions' own GDS merged in by ``flow/merge_gds.py``.

The inputs are those of ``cts-1-engine``: the engine placement of 15:14 and the
partitions' routed views and GDS of 15:01 and 15:02.

Global routing
--------------

With half of M2 kept back, as in the partitions, global routing of an earlier
tree ended with 227 tracks of overflow, 30 gcell edges of them short of tracks,
most in the band below the channel between the bank columns, where the 888
record buffers stand. Every layer now keeps the quarter of its tracks that the
placed estimate was read with, which left 51 tracks on another tree and 2 on
the final one, on M6::

    M6              557502        224692           40.30%             1 /  0 /  2
    [WARNING GRT-9014] 2 gcell edges have more wires than free tracks.

Detailed routing cleared them in 9 s on four threads with no violation, and the
antenna check found nothing.

Twice the spacing for the records' channel wires (see below) did not route:
global routing gave up the rule on all 888 nets and still ended with 7,055
tracks of overflow, and twice the width as well left 36,726 router violations.
Neither is kept.

Front end ingress
-----------------

The worst setup and hold are both on the front end's west lanes, whose port
wires reach the partition pins across the 0.9 um edge strip with no room for a
cell::

                      651.9  651.9   clock network delay (propagated)
                      375.0 1026.9 ^ input external delay
                            1030.2   data arrival time      in0_valid, SS
                      332.1 1165.1   clock network delay (propagated)
                     -124.6 1015.5   library setup time
                             -14.7   slack (VIOLATED)

                      320.0  320.0   clock network delay (propagated)
                            322.5   data arrival time       in1_data[167], FF
                      210.1  210.1   clock network delay (propagated)
                      113.6  331.7   library hold time
                              -9.2   slack (VIOLATED)

Moving the front end's clock trades one against the other, and no place meets
both: the window is 24 ps short. The budgets count from the top's mean arrival,
about 650 ps at SS, which is derated in full against the partition's pin with
no common path credited, so the top reads the lane about 25 ps tighter than the
front end reads its own 400 ps and 0 ps budgets. The cure lies in the front
end: about 20 ps more hold at its ingress inputs and 15 ps more setup on
``inN_valid``.

Slew on the records of banks 1 and 2
------------------------------------

Each record of banks 1 and 2 runs up to 165 um on M7 in the channel, beside
the others, before its first buffer. The bank's output register drives it, and
183 pins are over the 320 ps slew limit at SS::

    record_buffer11940/A                  320.00  452.30 -132.30 (VIOLATED)
    record_buffer11505/A                  320.00  448.68 -128.68 (VIOLATED)

(116 record buffer inputs, 66 bank output pins, 1 other). No row can take a
buffer in the channel, and the bank's constraints load its outputs with 10 fF,
so its output stage was sized for a wire of a few microns. The records need an
output buffer in the bank sized for about 50 fF.

Results
-------

============== ========== ========== ========= ========= ========== ======== =======
Stage          Setup SS   TNS SS     Hold SS   Hold FF   Setup FF   Cells    Util.
============== ========== ========== ========= ========= ========== ======== =======
cts-1-engine   -22.2      -32.8      +8.1      -9.8      +171.3     29,624   82.7%
global route   -29.9      -56.0      +11.3     -7.5      +167.1     34,503   82.9%
route-1-engine -14.7      -14.7      +8.1      -9.2      +175.4     34,503   82.9%
============== ========== ========== ========= ========= ========== ======== =======

Slack is in ps. Every miss is a front end ingress path (6 setup and 758 hold
endpoints). Apart from these, the worst setup is the east records of bank 0 at
the port (+18.6 ps) and the worst hold is +8.4 ps, both with the scan enable
free. The top's port registers lie within 9 ps of their clock's mean arrival at
both corners. Hold repair on the global routes added 3,080 cells. The wire length is
716,600 um (M2 156,300, M3 101,300, M4 195,100, M5 69,800, M6 119,800, M7
74,200 um), and 671,450 fill cells complete the band's rows.

The merged GDS holds 366 cells: the bank's own GDS in four places (990,639
instances), the front end's in one (703,529), their kit cells and vias shared
with the top's, and no cell renamed. The script compares each partition cell
after the merge with its own GDS (bounding box, instances and shapes by layer)
and stops on a difference. Its first version copied the cell trees and lost
every instance of a shared cell, which that comparison caught (1,280 instances
against 979,198).

Not checked here: sign-off's extraction, DRC and LVS of the merged GDS, the
power grid and IR drop, and flat timing through the partitions.
