The lanes' ready outputs at the top
===================================

Flat timing of the ``signoff-10`` build missed setup at SS by 0.1 ps, from
lane 1's ready register in the front end to the engine's ``in1_ready`` pin.
The top's own final timing read +16.2 ps on the same layout, because the top
sees the front end through its view. The path carried five hold buffers, one
in the front end and four from the top's general hold repair::

    657.0  u_frontend/...u_skid.in_ready/CLK
    804.4  u_frontend/port_buffer2173/Y
    831.9  hold16752/Y   (BUFx2)
    870.8  hold9522/Y    (BUFx4)
    911.4  hold9523/Y    (BUFx4)
    941.1  hold9524/Y    (BUFx2)
    978.0  in1_ready, required 977.9 (reference 625.8 ps, 415 ps outside)

The four top buffers cost 137 ps at SS. The ready register sits 31 ps after
the reference at SS and ahead of it at FF, so some hold delay is needed at
FF, but the general repair took whatever buffer it found. The top now keeps
the ready nets, from the front end's pin to the port, out of the general hold
repair at the clock and routing stages, as it keeps the lane inputs, and
mends them with the SLVT BUFx3 of the port columns (11 ps at FF for 18 ps at
SS).

The trial ``ready-1`` ran the top's clock tree and routing stages again on
the ``signoff-10`` placement and partitions. No ready port needed a port
hold cell, and the ready paths carry only the front end's own delay cell.

=========================== ============== ==============
Figure                      ``signoff-10`` ``ready-1``
=========================== ============== ==============
flat setup, SS              -0.1 ps        +4.8 ps
flat hold, SS / FF          +13.0 / +6.2   +13.0 / +6.2
top routing stage, SS       +1.6 ps        +6.6 ps
top routing stage, FF hold  +8.4 ps        +9.9 ps
=========================== ============== ==============

Not run on ``ready-1``: the sign-off command, GDS and views. The release
build makes these from the committed scripts.
