Front end in the release outline, with the lane gates spread
============================================================

This is the layout that the datapath's figures in the specification come
from. It takes the RTL of ``share-1-frontend`` and the margins of
``margin-3-frontend``. ``outline-1-frontend`` restored the release outline,
and ``outline-2-frontend`` and ``outline-3-frontend`` ran the same sources on
the front end's newer ingress constraints and clock tree script, which the
working tree had by then. Sign-off's checks ran on ``outline-1-frontend``
(slack, electrical, clocks) and on ``outline-3-frontend`` (slack).

Overflow
--------

Every placement of this front end, the baseline's too, left one to three
tracks of overflow in the placed congestion estimate. In ``base-1-frontend``
they were vertical, at x = 20.5 um. In ``margin-2-frontend`` the one track
sat at the west side of the 12 um box that holds the 74 clock gates of the
lanes and the weights beside the clock pin, on gated clocks that leave the
box westward::

    violation type: Horizontal congestion
        srcs: net:_012836_ net:_012837_ net:_014133_ net:_014135_ net:_014195_ net:_014200_ ... net:clk
        comment: capacity:17 usage:8 congestion:1
        bbox = (16.5300, 214.3200) - (17.1000, 214.8900) on Layer -

``gates-1-frontend`` made the box 12 x 24 um and moved the overflow by 6 um
(one track at (15.96, 220.59)). ``gates-2-frontend`` and ``outline-1-frontend``
made it 12 x 36 um and left none, but ``outline-2-frontend`` had two tracks
again, at y = 225.2 um, on the gated clocks of lane 1's stages 6 and 7 (245
and 247 pins). Marking those nets as clocks before the estimate, so that they
would take M4 to M6 as their trees will, changed nothing, and was dropped.
``outline-3-frontend`` made the box 12 x 48 um and left none.

Outline
-------

``gates-2-frontend`` was 30.240 um wide, against 29.376 um in release 1.3 and
``base-1-frontend``::

    outline: 29.376 x 409.320 um, cells 8010 um2, utilization 67.7%    (base-1-frontend)
    outline: 30.240 x 409.320 um, cells 8244 um2, utilization 67.7%    (gates-2-frontend)

The floorplan sizes the width from the cell area at 68%, and the triple's
registers add 3% of cell area, which took the width up by two sites and the
die to 12,378 um2, over the goal of 12,200 um2. The floorplan now holds the
width at 29.376 um, and the cells start at 69.8% of the core::

    outline: 29.376 x 409.320 um, cells 8255 um2, utilization 69.8%    (outline-1-frontend)

The constraints of the partition changed in the working tree while
``gates-2-frontend`` ran (new ingress budgets), and again, with the clock tree
script, after ``outline-1-frontend``. ``outline-2-frontend`` and
``outline-3-frontend`` ran with both changes.

Results
-------

All three are 29.376 x 409.320 um.

=============================== =============== ================== ==================
Figure                          base-1-frontend outline-1-frontend outline-3-frontend
=============================== =============== ================== ==================
Placed utilization              69.7%           71.8%              71.5%
Placed overflow (tracks)        3               0                  0
Routed cells                    65,167          66,461             65,527
Routed utilization              79.1%           81.7%              81.1%
SLVT share                      11.0%           11.6%              12.6%
Divider, setup SS (flow)        +1.4 ps         +20.3 ps           +22.1 ps
Microprice, setup SS (flow)     +12.7 ps        +40.3 ps           +33.1 ps
Divider, setup SS (sign-off)    -               +24.6 ps           +26.5 ps
Microprice, setup SS (sign-off) -               +50.8 ps           +40.9 ps
Divider, hold FF (sign-off)     -               +7.8 ps            +7.9 ps
Microprice, hold FF (sign-off)  -               +6.9 ps            +6.4 ps
Router violations               0               0                  0
=============================== =============== ================== ==================

The flow's hold readings at FF of ``outline-3-frontend`` are +7.9 ps for the
divider and +6.5 ps for the microprice, and hold of both classes at SS is over
14 ps in every run. Sign-off's slack check of ``outline-1-frontend`` failed on
the four ``evN_advance`` inputs (-47.4 ps at SS, -11.9 ps at TT). On the newer
ingress scripts those meet (+10.3 ps in ``outline-3-frontend``), and its slack
check fails on four endpoints alone::

    FAIL  slack        29 of 30 items passed, 332 s
        fail setup/func/SS: -0.008325 ns (at least 0), in2_valid to g_lane[2].u_lane.u_skid.g_slice[12].u_head_gate.u_icg/ENA; 4 of 28428 endpoints miss, by 0.02822 ns in all

These are skid gate enables behind ``in2_valid``, in the ingress class (they
met by 1.5 ps in the flow's reading of ``outline-2-frontend``). On
``outline-1-frontend`` the electrical group (13 of 13) and the clock group (10
of 10) pass. On the routed netlists of both runs the four-state reset run and
the scan shift through all 12 chains pass, and equivalence with the RTL holds
(``make eqcheck-ofi_frontend``). On the RTL, sign-off's design, bench,
coverage and mutant checks pass: lines and branches are covered to 100% (141
and 32), and the benches catch 30 of 30 drawn mutants and 20 of 20 in control
logic, with one more set aside by rule and drawn again. The simulator runs of
the testbench pass, 11 of 11, with and without the clock-gate checks.

Open
----

The front end was not timed flat in the engine, and the engine was not
rebuilt with it. Sign-off's electrical and clock checks were not repeated on
``outline-3-frontend``. The SLVT share rose to 12.6% in the narrower outline,
where the repairs had less room, and stays under the specification's 25%.
