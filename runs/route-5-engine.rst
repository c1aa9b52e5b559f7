Front end ingress and the top's port buffers
============================================

The top's sign-off (``signoff-2-engine``) missed setup by 6.6 ps at SS on
``in0_valid`` and hold by 12.9 ps at FF on 423 ``inN_data`` pins, all into the
front end, and 1,726 ports met partition pins with no buffer of the top. These
runs fix the two ingress misses at their causes and give every switching port
its own buffer in the top.

The two misses
--------------

They end at different registers inside the front end. The setup miss at SS
(``signoff-2-engine``, func mode)::

    0.6020 ^ u_crossbar.g_lane[3].u_skid.g_entry[0].word[40]$_DFF_P_/CLK   reference, top mean
    0.9770 ^ input external delay                                          375 ps budget
    0.9803 ^ u_frontend/in0_valid
    1.1231 ^ u_frontend/clk                                                capture, 290 ps after the edge
   -0.1245   library setup time
   -0.0066   slack (VIOLATED)

Inside the front end the path ends at the enable of the skid's entry gate
(``u_skid.u_head_gate``). The tree reached that gate 65 ps after the
partition's clock pin, while the partition's registers average 272 ps, because
one gate drove all 208 bits of an entry through three levels of buffers, and
the gate stood in the box of clock gates at the east clock pin. The enable
follows ``in0_valid`` in the same cycle, so the gate's early clock took about
200 ps from the window.

The hold miss at FF::

    0.2941 ^ u_crossbar.g_bank[2].u_queue.g_entry[1].word[88]$_DFF_P_/CLK   reference, top mean
    0.2965 v u_frontend/in1_data[167]                                        min budget 0
    0.1877 ^ u_frontend/clk
    0.1137   library hold time
   -0.0129   slack (VIOLATED)

That path ends at ``u_skid.tail_data[167]``, clocked 274 ps after the pin at SS
behind the same gate's subtree, where the front end had put 70 ps of hold cells
of its own. Both derates act on the insertion on each side of the partition
edge, and no common path is credited back across the front end's view.

Fixes
-----

* RTL (``cef2eda``): each 16-bit slice of a skid entry has its own gate, and the
  gates stand beside their registers at the west edge instead of in the clock
  gate box (``21bbff6``). The tree then reaches them near their registers' own
  arrival.
* The front end's ingress budget is what the top delivers at SS: 375 ps at the
  engine's pins, about 25 ps of port buffer and wire, and about 50 ps of derate
  on the top's insertion, so 450 ps after the front end's mean arrival.
* Port columns: a column of rows, 3.024 um wide, on the west and east edges
  holds a buffer of the top at each of the 840 west ports and the 886 east
  ports of banks 0 and 3, level with its pin. The columns are a fence for these
  buffers and the cells on their nets, because the placer otherwise spread some
  800 cells of the band into the west column, whose wires then crossed the
  front end on M6 (41 shorts in ``route-6-engine``). The general hold repair
  inserts nothing where the fence leaves no room, so the port nets get their
  delay cells from a repair of their own (``repair_port_hold``).

Runs
----

=============== ================================================ ========= ========= ========== =========
Run             Change                                           Setup SS  Hold FF   Router     Overflow
=============== ================================================ ========= ========= ========== =========
route-4-engine  before: one gate an entry, no port buffers       -10.3     -8.4      0          6 to 49
route-5-engine  slice gates, port columns, bank floorplan-1e     -47.5               2,060      4
route-6-engine  present banks, fence taken down after placement  -36.2     +8.5      41         2
route-7-engine  fence kept, port hold repair, min budget 40 ps   -74.5     +9.1      0          2
route-8-engine  front end's balance judged on setup alone        -29.4     +7.7      0          2
route-9-engine  front end's early edge at its mean arrival       -73.2     -31.1     0          2
trial           as route-9, balance judged on hold as well       -108.8    +8.8      0          2
trial           as route-8, unbuffered ingress pins buffered     -122.5    +8.8      0          2
                in the front end, hold judged at twice its cost
trial           as route-8, M7 pairs and wider M8/M9 (ir-1)      -97.9     -14.7     0          6
route-10-engine as the trial above, BUFx2 delay cells            -17.0     -20.0     0          6
route-11-engine as route-10, LVT BUFx4 at the east records,      -37.8     +8.5      0          6
                two more rounds of lane hold after global route
=============== ================================================ ========= ========= ========== =========

Slack in ps from the router's extraction after detailed routing. Overflow is
the placement estimate in tracks.

``route-7-engine`` balanced the front end's pin against hold as well as setup,
and delayed the top's register tree by seven cells, which the paths from the
crossbar's queues into banks 1 and 2 then lacked (-74.5 ps into ``u_bank2``).
In ``route-8-engine`` the balance is judged on setup alone and the register
tree has five cells, but ``in3_valid`` missed setup by 29.4 ps: the front end's
budget then held the lanes 40 ps after its mean arrival, and five delay cells
that give about 50 ps at FF cost about 105 ps at SS. The records of bank 0 missed
by 19.7 ps behind an RVT BUFx2 port buffer that takes 59 ps at SS.

The later runs trade the same window back and forth. Every lane needs about
50 ps of hold delay at FF, in the top or in the front end, and the cells cost
about twice that at SS on the same path. With the front end's early edge at
its mean arrival (``route-9-engine``), the front end put the delay on
``inN_valid`` itself and the top missed its setup by 73 ps. Buffering the 16
ingress pins that drive an inverter and a register straight from the port
(the front end's electrical check) and judging each pin's setup less twice its
hold shortfall made no window either. The weak HB1 delay cells, legalized up to
60 um from their pins in the west column, drove slews of 170 to 300 ps into the
front end and cost 96 to 158 ps each; BUFx2 cells ended that. The M7 pairs
of ``ir-1-engine`` cost the records of bank 0 a few picoseconds.

``route-11-engine`` is the build that ``make signoff`` reproduces from commit
``7dcf5ee``: no router violation, hold met at FF, and setup 37.8 ps short on
``in3_valid``, 27.0 ps on ``in1_valid`` and 16.1 ps on bank 0's record bit 376,
from the router's extraction. A run differs from the last by up to 20 ps on
these paths, because the clock balance moves the register tree by a cell.

What is left
------------

The lanes' window at the top is short because hold and setup are both mended
with cells on one path at corners that scale differently. A front end that
clocks its ingress registers a little later than its mean arrival, within the
41.7 ps that sign-off allows for port registers, would give hold at FF without
delay cells; that needs useful skew on the skid's slice gates, which a trial
of this session could not place without breaking the port-register bound.
