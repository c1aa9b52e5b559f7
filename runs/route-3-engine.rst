Engine routing on the root-fed tree
===================================

The top is routed from ``cts-3-engine`` by ``flow/ofi_engine/route.tcl``. The
only change to that script since ``route-2-engine`` frees ``test_mode`` while
slew and load are repaired on the global routes (see below). Global routing
ends with 3 tracks of overflow (the tightest cell at 96% of what detailed
routing can fill), and detailed routing leaves no violation. Timing is from
the router's own extraction with the kit's rules unless a line says sign-off.

Results
-------

================= ========== ======== ======== ======== ========= ======== =======
Stage             Setup SS   TNS SS   Hold SS  Hold FF  Setup FF  Cells    Util.
================= ========== ======== ======== ======== ========= ======== =======
route-2, GR       -22.7      -34.4    -2.9     -13.9    +166.9    34,846   83.0%
route-2, routed   -6.8       -6.8     -6.6     -15.2    +177.3    34,846   83.0%
route-3, GR       -6.7       -6.7     +7.7     -16.5    +181.7    32,624   82.9%
route-3, routed   -9.6       -9.6     +16.2    -8.4     +183.1    32,624   82.9%
================= ========== ======== ======== ======== ========= ======== =======

Slack is in ps. Every miss is still on the front end's ingress. Repair on the
global routes added 3,537 cells where it added 5,535 before, and the ingress
endpoints that miss hold at FF fell from 544 to 163. The mean clock arrival of
the top's registers is 545 ps at SS and 301 ps at FF (637 and 361 before), and
the front end's pin is reached at 270 and 151 ps (368 and 207), early arrivals
in each case.

Front end ingress
-----------------

Each ingress pin has a wide window of its own, but the pins need the front
end's clock in different places. ``in0_valid`` needs it later, while the data
pins and ``in2_valid`` need it earlier at FF:

============== ========== ========== ==========
Pins           Setup SS   Hold SS    Hold FF
============== ========== ========== ==========
``in0_valid``  -9.6       +48.2      +23.7
``in1_valid``  +5.2       +51.1      +16.0
``in2_valid``  +43.3      +30.1      -0.6
``in3_valid``  +9.3       +66.7      +23.2
``in0_data``   +57.3      +16.2      -3.7 (14)
``in1_data``   +88.3      +17.7      -8.4 (75)
``in2_data``   +59.6      +16.3      -6.2 (59)
``in3_data``   +41.0      +36.3      -3.5 (14)
============== ========== ========== ==========

The data rows give the worst pin of each lane, and the count of pins that miss
hold at FF in brackets. Moving the front end's clock by one BUFx4 moves setup
at SS by about 25 ps and hold at FF by about 15 ps, so no place of that clock
meets both ``in0_valid`` and ``in1_data``. Between them they are about 24 ps
short, counted as setup at SS. The top cannot close this with a still shorter
tree. Derate takes about 5% of the reference's arrival and of the front end
pin's, and the pin is now fed straight from the root, with about 170 ps of its
270 ps in the port's channel wire and the root. The two arrivals would have to
fall by about 250 ps more at SS together.

The cure lies in the front end, which can move its pins' windows apart. The
data pins and ``in2_valid`` have at least 41 ps of setup at SS and need 13 ps
more hold at FF by sign-off's reading (below), and ``in0_valid`` has 23 ps of
hold at FF and needs 7 ps more setup at SS. With some margin, the front end's
view should give ``inN_data`` and ``in2_valid`` 20 ps more hold at FF and
``in0_valid`` 12 ps more setup at SS, and the top then needs no other change.
A front end that gives hold alone must give about 35 ps at FF, which costs
those pins about 60 ps of setup at SS, and the top would then feed the front
end's clock one delay cell (about 25 ps at SS) later.

Flat timing through the partitions' netlists and parasitics (the project's
flat-timing check) reads the same ingress better. Setup at SS is met with 3.9 ps,
hold at SS misses by 0.1 ps at one endpoint and hold at FF by 10.1 ps, where
``route-2-engine`` missed by 6.7, 22.8 and 21.7 ps.

The project's idle-power check reads the top's own cells at 16.0% of their
full-load power (1.51 of 9.39 mW), where ``route-2-engine`` read 17.7%. The
shorter tree saved about 0.2 mW of idle power, and the limit of 15% is still
missed.

Slew
----

The records of banks 1 and 2 no longer miss slew. The worst input of a record
buffer is at 287 ps against the 320 ps limit at SS, where ``route-1-engine``
had 183 pins over it.

``test_mode`` is held at 0 in functional mode and at 1 in shift, so no repair
saw the nets that it drives switch. One of its inverters (``_26468_``,
INVxp33) drove 46 um and reached 499 ps of slew at SS in ``route-2-engine``.
The route script now frees ``test_mode`` while slew and load are repaired, and
that net is at 80 ps.

``ring_in_data[61]`` to ``[63]`` enter in the middle channel and reach their
first cell beyond the mouth's blockage, 190 um up, so the port's driver alone
drives their wire. They stand at 312 to 317 ps here, and had 287 to 344 ps in
the other routes of this work, depending on how the router climbed the
channel. A trial with twice the width and spacing on these nets and on ``clk``
gave 340 ps and a slower clock wire and was not kept. The floorplan can keep
signal pins out of the channel.

Sign-off
--------

``signoff run --only slack,clocks,electrical`` on this database gives:

============================== ==================================== ===========
Item                           Worst                                Endpoints
============================== ==================================== ===========
setup, func, SS                -7.4 ps, ``in0_valid``               1
hold, func and shift, FF       -12.5 ps, ``in1_data[167]``          405
hold, func and shift, TT       -1.0 ps, ``in1_data[167]``           3
slew, capacitance              met in both modes
port buffers                   1,726 ports wired to partition pins
clocks                         met in both modes
============================== ==================================== ===========

Sign-off's extraction reads the ingress hold at FF 4 ps worse and the setup
2 ps better than the router's. Its mean clock arrival at the top's registers is
563 ps at SS and 317 ps at FF, the port registers on ``clk`` lie within 17 ps
of it (limit 41.7 ps) and the worst clock pin slew at TT is 31 ps (limit 60).
The clocks group fails only on the pending list's row for the top's clock tree,
under which nothing fails now.

The ingress lanes and the records of banks 0 and 3 are wired straight from the ports to partition pins, as the floorplan places
them, so those ports have no buffer of the top's own.

Not checked
-----------

DRC and LVS of the merged GDS, the power grid and IR drop, and the rest of
sign-off were not run on this database.
