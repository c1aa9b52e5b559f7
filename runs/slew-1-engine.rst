Slew at the ring inputs of the top
==================================

The top of ``signoff-11`` failed the sign-off command's electrical check on
two pins, the port buffers of ``ring_in_data[56]`` and ``ring_in_data[59]``::

    fail slew/func/SS: 2 pins over; worst port_buffer7122/A 0.4282 ns (at most 0.32),
                                     port_buffer7125/A 0.3418 ns (at most 0.32)

Every other item of the top's sign-off that had finished passed, slack among
them. These ring inputs have their pins at the south end of the middle
channel (x = 223.6 um), where no row can take a cell, so their port buffers
stand in the band, about 175 um north. The mouth's blockage keeps them off
the column above the pin, and ``port_buffer7122`` stood at (203.4, 175.2) um,
195 um of wire from its pin, driven by the BUFx2 that the specification puts
at every input. In release 1.3 the same net reached a buffer at (220.9,
189.8) um and passed.

Two trials ran the top's routing stage again on the ``signoff-11`` clock-tree
database, with a non-default rule on the 105 input nets whose load stands
more than 150 um from the pin (``slew-1``), and timed the result as sign-off
does:

========================== ============ ============ ============
Pin (slew at SS, ps)       signoff-11   twice the    three times
                                        width and    the spacing
                                        spacing
========================== ============ ============ ============
``port_buffer7122/A``      428          420          405
``port_buffer7125/A``      342          323          354
``port_buffer7123/A``      under 320    410          337
========================== ============ ============ ============

Neither helps: the slew is set by the wire's capacitance on the weak driver,
which a wider wire raises and a wider spacing lowers too little. The cause
is the length, so the fix is to bring the buffer close to the pin, for
example a buffer held in the first row at the mouth's corner straight above
the channel, or the ring pins moved within their order to the south edge
under a bank, where the top places a held buffer above the pin. Neither was
built in this session. The non-default rule was not kept.
