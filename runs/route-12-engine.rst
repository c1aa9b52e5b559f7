Lane window, port buffers and the front end's scan outputs
==========================================================

``signoff-6-engine`` left the top 39.6 ps short of setup at SS on ``in2_valid``
(four valid inputs in all), and the front end with 16 ingress inputs that drove
an inverter and a skid register with no buffer between. These runs close both,
and two faults that the new layouts showed on the way.

Where the valid window went
---------------------------

We read each lane pin of ``signoff-6-engine`` at SS (setup) and FF (hold), and
the front end alone on its own parasitics. The data pins had a window of 50 to
70 ps (setup slack plus twice the hold slack, since a delay cell costs about
twice at SS what it gives at FF). The valid pins had 3 to 33 ps. Inside the
front end ``in2_valid`` reaches the 26 slice gates of its skid (setup 53.6 ps
at SS against its 450 ps budget, the gates' setup being 80 ps) and three
registers, ``filled[0]``, ``filled[1]`` and ``in_ready``, which set its hold
(+38.5 ps at FF against the 40 ps early edge, +43 ps at SS)::

    in2_valid  port_buffer2138 (BUFx3)  remap2109 (NAND2)  _054506_ (OAI21)  rebuffer1367 (13 gates)
               g_slice[10].u_head_gate.u_icg/ENA   setup  53.6 ps  hold 196.6 ps
               remap2109 (NAND2)  _062260_ (AOI21)  filled[0]/D
                                                   setup 208.7 ps  hold  43.3 ps

The top's delay cells on the port net served the three registers and cost the
slice gates their setup: on ``in2_valid`` three cells gave 43.9 ps at FF and took
111.5 ps at SS, and without them the front end's view would have left the pin
17.6 ps short of hold at FF.

Changes
-------

* The front end holds its valid inputs itself. Hold repair runs with the nets
  between ``in?_valid`` and the clock-gate enables set dont_touch (37 nets), so
  the delay goes on the branches to the three registers. The valid inputs' early
  edge is 30 ps before the mean arrival, and the top adds no delay cells there.
* The port buffer pass counts a register on an input's net as logic. Every
  ingress input now has an LVT BUFx3 of the front end, and the electrical check
  passes.
* The top's general hold repair is kept off the lane nets, and
  ``repair_port_hold`` gives them SLVT BUFx3 delay cells (11 ps at FF for 18 ps
  at SS) instead of the RVT BUFx2 (17 ps for 32 ps).
* The south edge carries the scan outputs of the top's and the front end's
  chains at its west end, beside the scan inputs.
* Port buffers at ``out0_valid`` and ``out3_valid``, whose nets also feed the
  status counters (design review P2), drive the port alone.

Runs
----

=============== ===================================================== ========== ========= ==========
Run             Change                                                Setup SS   Hold FF   Electrical
=============== ===================================================== ========== ========= ==========
route-11-engine before (the build of ``signoff-6``)                   -39.6      +7.5      pass
route-12-engine valid hold in the front end, front-end port buffers   -163.8                         
route-13-engine scan outputs of the west chains at the west end       -3.0                           
route-14-engine lane nets held from the general hold repair           +3.5       +8.8      pass
route-15-engine port buffers at ``out0_valid`` and ``out3_valid``     +1.7       +10.0     fail
route-16-engine shared drivers stay out of the column, SLVT BUFx3     +15.0      +9.4      pass
=============== ===================================================== ========== ========= ==========

Figures of route-14 to route-16 come from ``signoff run --only slack,electrical``
on each build. Those of route-12 and route-13 are the router's extraction, with
the worst path named below. In every run the router's extraction also read the
record ``out0_data[188]`` of bank 0 up to 6.1 ps short at SS, where sign-off
reads +44.3 ps (route-14-engine) on the same build. The front end of all these
runs is one layout: sign-off reads setup +3.3 ps at SS (``ev3_advance``, which
these changes do not touch), hold +5.7 ps at FF and a passing electrical check.

``route-12-engine`` missed by 163.8 ps from ``u_frontend/scan_out[11]`` to
``scan_out[19]``: the front end's scan pins are on its east edge beside the
band, the port was at the east end of the south edge, and the 600 um between
them took 28 repair buffers, against a 100 ps budget in func mode. The same
path was -187 ps at placement in ``signoff-6``'s build, and met only after
routing. With the outputs at the west end the placed top's worst setup is
-23.6 ps (``scan_in[34]`` into bank 3).

``route-13-engine`` missed by 2.2 ps on ``in1_data[132]``, behind an HB4 delay
cell of the general hold repair that took 101.6 ps at SS. ``route-15-engine``
had one slew of 0.331 ns at the new buffer of ``out0_valid``: the port column
had taken in the repair buffer that drove both that buffer and the counters'
wire.

At sign-off on ``route-16-engine`` the worst lanes are data pins (setup +15.0 ps
on ``in1_data[75]``, whose hold has 32.9 ps), and the worst hold is a scan link in
the band. The valid pins have 24 to 60 ps of setup at SS and 12 to 23 ps of hold
at FF. The register tree stands behind four delay cells instead of six, because
the valid pins no longer bound the front end's balance.

Not checked here
----------------

The partial sign-off runs check only slack and electrical. Power, drop, DRC,
LVS, levels and the rest of each level are judged in the next full run.
