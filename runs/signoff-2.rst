First whole sign-off of both routed partitions
==============================================

Runs ``signoff-2-bank`` and ``signoff-1-frontend`` took each partition as
routed by ``route-2-bank`` and ``route-2-frontend`` (commit ``0b6be72``)
through every check of the sign-off command, one level at a time, each about
20 minutes. Both modes (func and shift) are timed in the same run.

Bank
----

Every check passes except routing, which is open on two M4 spacing
violations that the router had already reported::

    fail rules/Metal_Spacing/M4: 2 ... _05091_ and inst:u_ts_even.u_macro at
      16.924 126.312 um, _05155_ and inst:u_decay.g_macro.u_macro at 16.924 84.312 um

Both sit at the pin edge of the west SRAM column, where a signal wire passes
one track from a macro pin.

Front end
---------

Every check passes except slack and electrical, both at the evN_advance
inputs::

    fail setup/func/SS: -0.004411 ns, ev3_advance to g_lane[3].u_lane.advance$_SDFF_PP0_/D
    fail hold/func/SS: -0.017118 ns, ev3_advance to g_lane[3].u_lane.advance$_SDFF_PP0_/D
    fail port_buffers: 6 ports meet logic with no buffer or pad between: ev0_advance,
      ev1_advance, ev2_advance, in0_valid, in1_valid and 1 more

The registers behind evN_advance are clocked about 60 ps before the mean
arrival that the port budget counts from, so the 683 ps input budget leaves
no setup margin and the early clock leaves no hold margin at a 0 ps minimum
input delay. The hold repair put a buffer after a logic gate at the port, not
between port and gate, which the port-buffer item counts.

Figures
-------

================================ =============== ===============
Figure                           Bank            Front end
================================ =============== ===============
Setup slack, worst               +17.5 ps (SS)   -4.4 ps (SS)
Hold slack, worst                +3.9 ps (FF)    -17.1 ps (SS)
Placed cells                     45,743          64,823
Cell area                        5,838 um2       9,179 um2
Utilization (sign-off's count)   60.7%           78.5%
Wire length                      388,013 um      214,930 um
Power, workload (TT)             38.3 mW         1.4 mW
of which SRAMs                   37.5 mW         0
Static IR drop                   0.22%           0.15%
Clock skew at the registers      50.6 ps         37.8 ps
DRC (kit deck)                   0               0
================================ =============== ===============

Sign-off times the partitions with the SRAMs' typical-only views under a 10%
derate, so the bank's setup and SRAM power figures are estimates. The front
end's 1.4 mW from the sign-off command and the 29 mW at full load that the
project's idle-power check reads from the same bench's workload run differ by
a factor of twenty. The cause is not known yet, so neither figure is taken as
the front end's power until it is.

What followed
-------------

The pending list was cut from one row per check for every level to the real
misses above. The bank's two spacing violations and the front end's input
registers go to an ECO stage on the routed databases.
