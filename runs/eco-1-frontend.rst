Front-end routing ECO and the port reference
============================================

The front end was taken from ``place-7-frontend`` through the clock tree
(``cts-3-frontend``), routing (``route-3-frontend``) and a new ECO stage
(``eco-1-frontend``). The ECO reads the routed database, extracts it with the
kit's rules, repairs slew, setup and hold on the extracted wires, routes the
changed nets again, then fills the rows and writes ``final.odb``. The whole
chain takes about two minutes on four threads.

Port reference
--------------

The first finding came from timing the routed ``route-2-frontend`` layout both
ways. The flow's own report and sign-off (``signoff-1-frontend``) disagreed on
every port path::

    route SS: setup -22.8 ps, TNS -76.2 ps, hold 2.8 ps        (flow)
    route FF: setup 44.4 ps, TNS 0.0 ps, hold -1.9 ps
    fail setup/func/SS: -0.004411 ns, ev3_advance to g_lane[3].u_lane.advance$_SDFF_PP0_/D
    fail hold/func/SS: -0.017118 ns, ev3_advance to g_lane[3].u_lane.advance$_SDFF_PP0_/D
    fail hold/func/FF: -0.011971 ns, ev3_advance to g_lane[3].u_lane.advance$_SDFF_PP0_/D

Port budgets count from the register nearest the mean clock arrival, which the
SDC picks when it is read. The stage scripts read it again right after opening
the database, before any parasitics were set, so the pick was made on a tree
without wires. It took a register whose late arrival at SS is 293.8 ps, while
sign-off, reading the SDC on extracted parasitics, took one at 274.4 ps. Every
port path moved by those 20 ps. Read again after extraction, the same layout
gives -2.6 ps of setup and -16.0 ps (SS) and -12.3 ps (FF) of hold, within
2 ps of sign-off.

Every stage now sets the parasitics first, then reads the constraints, then
sets the parasitics once more so that the SDC's output loads count. The repairs
at the clock tree and at global routing therefore aim at the slacks that
sign-off will read.

Port buffers
------------

The electrical group found six ports that meet logic without a buffer
(``ev0_advance``, ``ev1_advance``, ``ev2_advance``, ``in0_valid``,
``in1_valid`` and ``scan_out[6]``). Setup repair had rebuilt the logic at five
inputs and removed their buffers with it, and ``scan_out[6]`` comes from a
register whose output also feeds logic, which the buffering rule did not count.
The port buffers are now marked so that no repair removes or resizes them, an
output port gets a buffer whenever a gate is on its net, and the front end uses
the LVT BUFx3, which is 11 ps faster at SS than the RVT BUFx2 on the tightest
inputs.

The evN_advance window
----------------------

With both fixes every path meets setup and hold except the four ``evN_advance``
inputs into the lanes' advance registers. The budget gives them 683 ps of the
833 ps cycle and no minimum delay, counted from the reference register. At SS
the sign-off paths read::

    reference register   early 229.3 ps   late 274.4 ps
    advance register     early 231.9 ps   late 277.8 ps

The 5% derates and the slews of a 270 ps tree part early from late by about
45 ps on each of the two clock paths. Setup counts from the reference's late
edge to the capture's early one, and hold from the reference's early edge to
the capture's late one, so both spreads come off the 150 ps that the budget
leaves. With 25 + 8 ps of uncertainty and 17 + 5 ps of setup and hold time
there remain 150 - 90 - 33 - 22 = 5 ps at SS, and the data path's own derate
takes that up. Moving the advance register on the tree shifts both edges
together and gains nothing, so no skew or cell choice meets both checks. The
repair keeps hold and leaves setup short.

As a trial the same three stages were run with a copy of the SDC that sets
``set_input_delay -min 40`` on ``ev?_advance``. The hold cells on these paths
are then not needed and the front end closes:

========================== ======== ======== ======== ======== ===== ======== ========
Run                        Setup SS TNS SS   Hold SS  Hold FF  DRC   Cells    Util.
========================== ======== ======== ======== ======== ===== ======== ========
route-2-frontend, flow     -22.8    -76.2    +2.8     -1.9     0     64,823   78.5%
signoff-1-frontend         -4.4     -7.3     -17.1    -12.0    (n/a) 64,823   78.5%
eco-1-frontend, flow       -17.2    -41.8    +5.0     +0.4     0     66,191   79.4%
eco-1-frontend, sign-off   -20.6    -54.5    +2.3     +0.6     (n/a) 66,191   79.4%
trial, min delay 40 ps     +3.8     0.0      +12.0    +6.0     0     65,617   79.0%
========================== ======== ======== ======== ======== ===== ======== ========

Slack is in ps. The flow's figures come from its own extraction, and the
sign-off row of ``eco-1-frontend`` from the slack group alone, whose worst
hold at TT is +2.0 ps. Sign-off's four setup misses are ``ev2_advance``
(-20.6 ps), ``ev3_advance`` (-14.3), ``ev1_advance`` (-12.9) and
``ev0_advance`` (-6.7). Closing them needs a change of the ``evN_advance``
budget. Either the SDC states a minimum delay that the crossbar's advance path
is known to exceed at FF (the trial's 40 ps), with the lower bound of the
sign-off port entry raised to match, or the maximum moves earlier in the cycle.
That is a constraint change and was not made here.

Results and run times
---------------------

================= ======== ======== ======== ======== ===== ======== ========
Stage             Setup SS TNS SS   Hold SS  Hold FF  DRC   Cells    Util.
================= ======== ======== ======== ======== ===== ======== ========
cts-3-frontend    -36.9    -185.6   +12.6    +4.1     (n/a) 64,561   78.4%
global route      -30.4    -143.6   +14.7    +4.1     (n/a) 65,415   78.9%
route-3-frontend  -14.6    -45.0    +5.9     -3.3     0     65,415   78.9%
ECO input         -19.2    -63.2    +12.4    +0.2     (n/a) 65,415   78.9%
eco-1-frontend    -17.2    -41.8    +5.0     +0.4     0     66,191   79.4%
================= ======== ======== ======== ======== ===== ======== ========

The clock tree and global routing figures use placement and global-route
estimates, and their reference register was picked on placement parasitics.
The detailed-route figures use extraction with that same pick, and the ECO
input repeats them with the register picked on the extracted tree. Global
routing ends without overflow, and detailed routing leaves no violation before
or after the ECO. Antenna checks find nothing, and sign-off's electrical,
routing and antenna groups pass. A second run from the same placement gave the
same figures. With the bank running beside it on four threads each, the clock
tree took 33 to 47 s, routing 26 to 42 s and the ECO 9 to 16 s.

The equivalence check proves the ECO's netlist equal to the RTL. The GDS and
the routed views were written but not checked, and neither were the other
sign-off groups or the flat timing with the top.
