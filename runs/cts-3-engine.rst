Engine clock tree fed from the root
===================================

This run rebuilds the top's clock tree so that the partitions are fed straight
from the root and the top's registers no longer wait for the banks' view
latency. It starts from the engine placement and the partitions' routed views
of the RTL freeze build, which gave ``cts-2-engine`` and ``route-2-engine``.
Both of those missed only on the front end's ingress (``in0_valid`` setup at
SS, ``inN_data`` hold at FF).

Where the insertion came from
-----------------------------

The ingress ports are wired straight to the front end's pins, so their paths
run from the input delay's reference register to the front end's clock pin.
The reference is the top register whose clock arrives nearest the mean of all
the top's rising-edge registers on ``clk``, partitions and clock gates left
out, at every corner (``at_mean_arrival`` in the constraints). The input
delay counts from that register's arrival, late for setup and early for hold.
The launch is an input delay, so no common path is credited, and 5% derate on
both clock paths costs about a tenth of every picosecond that they share and
a twentieth of every picosecond of their own.

In ``route-2-engine`` the reference register sat 681 ps from the clock port at
SS::

     71.0   71.0 ^ clk (in)
     95.6  166.6 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     26.4  193.0 ^ clkbuf_1_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
     38.4  231.4 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     55.8  287.2 ^ clkbuf_3_0__f_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     31.9  566.2 ^ u_crossbar.g_bank[0].u_queue.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     33.0  599.1 ^ clkbuf_0__09374_/Y (BUFx12_ASAP7_75t_L)
     39.7  638.8 ^ clkbuf_2_0__f__09374_/Y (BUFx12_ASAP7_75t_L)
     39.8  678.6 ^ clkbuf_leaf_6__09374_/Y (BUFx6f_ASAP7_75t_L)

The parts are these:

- The port's wire runs about 190 um up the middle channel, which has no rows,
  to the root at the edge of the mouth's blockage. The port's BUFx2 drives its
  27 fF, and the root sees 220 ps of slew, so the root is reached after about
  170 ps at SS.
- ``clkbuf_1_0_0_clk`` stands 2 um from the root and drives one buffer, which
  adds 26 ps to every sink.
- The tree builder balances a partition pin against the latency in its view,
  which for a bank is that of its SRAMs (323 ps at SS). It hung the banks on its
  fourth level (327 ps), so it delayed the top's registers to about 650 ps and
  took their branches on detours through the band (``clkbuf_3_0__f`` at
  x = 157 um, ``clkbuf_5_0__f`` at 131 um, back to 237 um), 16 levels deep.
- The 64 clock gates sit at the band's centre, and each gate and its three
  levels take about 150 ps. This lies inside the register tree's own 450 ps and
  did not set the figure.
- Clock wires are estimated with M5's values. The routed tree came out about
  35 ps earlier than the estimate (mean 673.7 ps at CTS, 637.2 ps routed).

The front end's pin was fed from the tree's third level and reached at
368 ps, so the two paths shared the first 287 ps, and the reference had about
390 ps of its own.

Fix
---

``flow/ofi_engine/cts.tcl`` now takes the five partition clock pins off the
net before the tree is built, so the tree builder balances the top's registers
alone (447 to 461 ps at SS, 10 levels). Below the root every buffer that drives
a single buffer is taken out (two in all). Each partition pin then gets
its own chain of BUFx12 from the root, one cell per 80 um, and the register
tree is delayed behind the root by BUFx4 delay cells, added while the front
end's ingress slack grows (five were kept). The existing balance then gives
each partition pin the delay cells that suit its own port paths. The front end
took none, bank 0 took two and bank 3 three. Banks 1 and 2 have no port-wired
pins and stay on their chains.

Their registers now come about 30 ps later against the top's. That costs
their outputs into the band about 25 ps of setup, of which they had over
250 ps, and their inputs from the crossbar about 27 ps of hold at FF, of which
they had 135 ps. After repair their input setup, the tighter side, changed
little::

    u_bank1 out setup 253.6 -> 225.5 ps (SS), in setup 33.9 -> 31.3 ps (SS)
    u_bank2 out setup 259.5 -> 235.3 ps (SS), in setup 24.2 -> 38.4 ps (SS)

A first trial took out the single-load trunk buffer alone. It moved every
arrival by about 26 ps at SS and gained 3 ps of ingress setup at SS and 2 ps of
hold at FF.

Results
-------

===================== ========== ========== ========== ========== ========== ======== ========
Run                   Mean SS    FE pin SS  Bank 1 SS  Setup SS   Hold FF    Hold SS  Cells
===================== ========== ========== ========== ========== ========== ======== ========
``cts-2-engine``      673.6      443.5      354.6      -16.6      -13.3      -2.1     29,311
trunk buffer only     647.5      415.8      327.0      -13.4      -11.7      +1.0     29,279
``cts-3-engine``      573.9      338.1      286.1      -8.7       -13.9      +8.7     29,087
===================== ========== ========== ========== ========== ========== ======== ========

Arrivals are late ones at SS and slacks the worst of all endpoints, in ps, on
placement parasitics with the scan enable free. Every miss is still on the
front end's ingress. The clock tree of ``clk`` has 554 buffers (607 before) and
that of ``ring_clk`` 84 (145). The top's 906 port registers on ``clk`` lie
within 11 ps of the mean at both corners.

The gain at CTS is smaller than the shorter insertion promised. The reference
and the front end's pin now leave the root through other cells, and the
distance between them grew by 4 ps at SS and shrank by 5 ps at FF. That took
back most of the 7.6 ps at SS and 4.7 ps at FF that the shorter insertion saved
on derate. Routing then gave hold at FF 5 ps back (``route-3-engine``).
