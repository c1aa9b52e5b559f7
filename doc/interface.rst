================================
Reticulum-OFI engine interface
================================

The engine takes four lanes of depth deltas on its west edge and sends four
lanes of records on its east edge, one lane per bank. A register ring on the
south edge loads the weights and decay tables and reads the status counters.
Ports on ``clk`` are sampled at its rising edge, and a transfer on a
valid/ready pair happens at an edge at which both are 1. While ``inN_ready``
is 0 the source may drop ``inN_valid`` or change ``inN_data``, and only the
word of a transfer is taken. The arithmetic behind
the fields, the pipeline and the latency are given in the
*Reticulum-OFI engine specification*.

A budget is the share of the clock period used outside the level: the input
delay for an input and the output delay for an output.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - clock, 0.769 to 0.833 ns, asynchronous to ``ring_clk`` (10 ns) at any phase
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - none (see Resets)
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - none (see Resets)
   * - ``in0_valid`` to ``in3_valid``
     - in
     - 1
     - ``clk``
     - west
     - 375 ps
   * - ``in0_data`` to ``in3_data``
     - in
     - 208
     - ``clk``
     - west
     - 375 ps
   * - ``in0_ready`` to ``in3_ready``
     - out
     - 1
     - ``clk``
     - west
     - 415 ps, from a register
   * - ``out0_valid`` to ``out3_valid``
     - out
     - 1
     - ``clk``
     - east
     - 415 ps, from a register
   * - ``out0_data`` to ``out3_data``
     - out
     - 443
     - ``clk``
     - east
     - 415 ps, from a register
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - south
     - 4 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 4 ns
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - south
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - both in shift
     - south
     - 4 ns in shift, 0 in func
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - constant in each mode
   * - ``scan_in``
     - in
     - 36
     - both in shift
     - south
     - 4 ns in shift
   * - ``scan_out``
     - out
     - 36
     - both in shift
     - south
     - 4 ns in shift

Output lane N carries the records of bank N. The output lanes have no ready,
because the trigger logic takes every record. ``outN_data`` is defined only
while ``outN_valid`` is 1.

On the west edge lane 0 is at the north end, and within a lane the pins run
``valid``, ``ready``, then ``data[0]`` to ``data[207]`` going south, which is
the book builder's order. On the east edge lane 0 is at the north end and lane
3 at the south end, and within a lane the pins run ``valid``, then ``data[0]``
to ``data[442]`` going south.

``scan_in`` and ``scan_out`` bits [7:0] are the top's chains, [19:8] the front
end's and [23+4b:20+4b] bank b's. Each chain is shifted by the clock of its
flops (``clk`` or ``ring_clk``). The chains are stitched in the flow, so in
the RTL ``scan_out`` is tied low. In func mode ``scan_en`` and ``test_mode``
are 0.

Ingress word
============

Prices and sizes are unsigned, and the size delta is signed. Any pair of prices
is accepted. On a crossed book (ask below bid) the microprice is the mid price,
a half tick rounding up, from release 1.3. Release 1.2 weighted it by the
top-of-book sizes as on any other book. The specification's microprice section
gives both rules with examples.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Notes
   * - [207:160]
     - timestamp
     - 48-bit tick count, modulo 2^48
   * - [159:128]
     - bid price
     -
   * - [127:96]
     - ask price
     -
   * - [95:72]
     - bid size
     -
   * - [71:48]
     - ask size
     -
   * - [47:16]
     - size delta
     - signed
   * - [15:12]
     - level
     - 0 to 9 valid, above 9 a level error
   * - [11]
     - side
     - 0 bid, 1 ask
   * - [10:0]
     - instrument
     - bank = [1:0], key = [10:2]

Output record
=============

A record carries the state of its instrument after the update. With H =
``HORIZONS`` (6) the record is ``REC_W`` = 59 + 64H = 443 bits. The OFI
accumulator of horizon h is at bits [32(2H-1-h) +: 32] and the EMA of horizon h
at [32(H-1-h) +: 32], so the accumulators come first and horizon 0 leads each
group.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Bits (H = 6)
     - Field
     - Notes
   * - [442:432]
     - instrument
     -
   * - [431:384]
     - timestamp
     - the event's own timestamp
   * - [383:352], [351:320], [319:288], [287:256], [255:224], [223:192]
     - OFI accumulator, horizons 0 to 5
     - signed
   * - [191:160], [159:128], [127:96], [95:64], [63:32], [31:0]
     - microprice EMA, horizons 0 to 5
     - unsigned

At another value of ``HORIZONS`` (1 to 6) the same formulas place the fields,
and the record of four horizons, for example, is 315 bits.

Ring
====

Ring word
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Values
   * - [63:62]
     - op
     - 01 read, 10 write, 00 and 11 none
   * - [61:60]
     - status
     - 00 request, 01 done, 10 error, 11 busy
   * - [59:56]
     - reserved
     - passed unchanged
   * - [55:48]
     - node
     - the engine is ``RING_NODE`` = 0x01
   * - [47:32]
     - address
     - see Registers
   * - [31:0]
     - data
     - write data, or read data in a done answer

Ring node
---------

A word sampled on ``ring_in`` at ``ring_clk`` edge R is driven on
``ring_out`` from edge R + 7, so that the next node samples it at edge
R + ``RING_DELAY`` (8), with ``ring_out_valid`` equal to the
``ring_in_valid`` that came with it. The word enters ``ring_in`` at edge R and
leaves ``ring_out`` at edge R + 7, and the rules of Where requests meet count
its arrival and departure from these edges. Words keep their order and their
slots, and outside a ring reset no word is added or dropped.

The engine executes a word that comes with ``ring_in_valid`` 1 and whose op is
read or write, whose status is 00 and whose node is 0x01. All other words pass
unchanged. An executed word leaves in the same slot with the status filled in.
Only a read answered done carries new data, the read data in [31:0]. A done
write, an error and a busy answer keep the data field as it came. Op, node,
address and the reserved bits are not changed.

When the node is idle, an engine word starts an access. The request and its
held address and data cross to ``clk`` by a four-phase handshake. On the core
side, in the cycle in which the request is first seen, the access is either
answered with an error (if the core is in reset) or issued to its target, and
an issued access is answered done when the target acknowledges. The answer is
always in place before the word leaves. The node is busy from the edge at
which it accepts an engine word until that word has left the delay line and
the handshake is complete, so at most one access is in flight at any time. An
engine word that arrives while the node is busy leaves with status 11 (busy)
and is not performed, and the ring master retries it. An engine word sampled
fewer than 8 cycles after the one that started an access is always answered
busy. The node is idle again no later than 16 ``ring_clk`` cycles after it
sampled the word of the access (about 11 in the worst case), so an engine
word sampled 16 or more cycles after it is not answered busy.

Registers
=========

Addresses are 16-bit word addresses with 32-bit data. Any address that the
table does not list is answered done, reads 0 and ignores writes. This
includes the weight addresses of levels 10 to 15 (0x000A to 0x000F and 0x001A
to 0x001F), 0x010D to 0x010F, and part 3 of each decay entry.

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 14 28

   * - Address
     - Register
     - Access
     - Reset value
     - Reset by
   * - 0x0000 + level (0 to 9)
     - bid weight, data [15:0]
     - read, write
     - 0x8000
     - ``ring_rst_n``
   * - 0x0010 + level (0 to 9)
     - ask weight, data [15:0]
     - read, write
     - 0x8000
     - ``ring_rst_n``
   * - 0x0100 + lane
     - events accepted
     - read only
     - 0
     - ``rst_n``
   * - 0x0104 + lane
     - level errors
     - read only
     - 0
     - ``rst_n``
   * - 0x0108 + bank
     - records sent
     - read only
     - 0
     - ``rst_n``
   * - 0x010C
     - ``sweep_done`` of banks 3 to 0, data [3:0]
     - read only
     - 0
     - ``rst_n``
   * - 0x1000 + 0x400 bank + 4 index + part
     - decay word part, part < ``DECAY_PARTS``
     - read, write
     - none
     - not reset

Weights are Q1.15 (0x8000 = 1.0). A weight read returns zeros in [31:16], and a
weight write ignores them. The counters are 32 bits wide and wrap. Events are
counted when the crossbar ingress register captures them, level errors with
them, and records when the east-edge output register captures them. The
increment is registered, so a counter shows each event one cycle late. A
write to a counter or to 0x010C is ignored and answered done. ``sweep_done``
of a bank is 0 during the core reset and the 256-cycle sweep after it, and
0x010C shows the bits as the banks drive them.

Part p of a decay word is bits [32p +: 32], and ``DECAY_PARTS`` is 3 at H = 6.
Part 0 holds c[1] and c[0], part 1 holds c[3] and c[2] and part 2 holds c[5]
and c[4], each c[h] in bits [16h +: 16] of the word. At an odd H, bits
[31:16] of the last part hold no factor and are stored and read back as
written. The bits above the last part (bits [63:32] of the 64-bit word at
H = 1 and 2, bits [127:96] of the 128-bit word at H = 5 and 6) are unused and
written as zero. At any H, a write to a part below ``DECAY_PARTS`` - 1 (part 0
or 1 at H = 6) stores the data in the staging register, one for the whole
engine, and does not touch a bank. A write to part ``DECAY_PARTS`` - 1 writes
{data, staging register} into the bank's decay SRAM as one word, and at H = 1
and 2, where that is part 0, it writes the data alone. A read returns the
addressed part of the word in the SRAM.
Software therefore writes the parts of one entry in order, lowest first. As an
example, bank 2 index 35 is loaded by a write of {c[1], c[0]} to 0x188C, a
write of {c[3], c[2]} to 0x188D and then a write of {c[5], c[4]} to 0x188E.
Staging writes follow the same rule as every other access in a core reset
(see Ring access across resets), so one that reaches the core in reset is
answered with an error and stores nothing. The decay tables are unknown at
power-up and keep their contents through both resets.

Partition ports
===============

Budgets
-------

The partitions meet each other only through the top, and most of their ports
are registered at the pin on both sides. Each budget is the top's part of the
path that crosses the partition's edge, counted from the partition's mean
clock arrival, and it was derived again for the 769 ps clock from the routed
top (section The 1.3 GHz grade of the specification). The top's part is wire,
buffers, muxes and, at the engine's edges, the specification's port delays,
so it does not scale with the clock, and most budgets kept their 1.2 GHz
values while the partitions' own part shrank by 64 ps. A registered port gets
450 ps outside (500 ps for an answer that the top's bus decodes), which leaves
319 ps inside for the clock to output or the setup of the register at the
pin. The bank's records get 470 ps, the specification's 415 ps and 51 ps for
the top's port buffer and wire.

The lane inputs get 525 ps for the data and 480 ps for the valid, and
``inN_ready`` 525 ps: the top port's 375 ps or 415 ps, the port buffer and
wire, and the offset between the top's register tree and the front end's
skid registers, which the top's clock tree chooses on both corners together.
The data's early edge is 30 ps after the mean arrival and the valid's 25 ps,
and the top holds them with at most one delay cell a lane input in its west
port column. ``inN_ready`` may change 15 ps before the mean arrival. The
exception is the lane handshake. ``evN_valid`` is the AND of two registers at
the front end's east edge, and the crossbar computes ``evN_advance`` from its
skid count, that cycle's ``evN_valid`` and that cycle's pop, so the round trip
from the front end's registers through the crossbar and back to the advance
register must fit in one cycle. This is what lets a lane run at full rate.
The crossbar's part of that path starts from its own registers (the arbiter
and the pop), and ``evN_valid`` only enters the last gates of the skid count.
``evN_valid`` therefore gets 500 ps outside the front end, like a registered
port, and ``evN_advance`` arrives 620 ps into the cycle, which leaves 149 ps
for the pin buffer and the setup of the advance register. Its minimum input
delay is 40 ps rather than 0, because it always leaves a crossbar register
and passes the skid count and the channel. The top holds that minimum, so the
front end needs no hold delay on a path that has no room for one, and flat
timing checks hold across the boundary. Scan ports get 4 ns in shift, like
the top's.

ofi_frontend
------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - east
     - clock
   * - ``rst``, ``cfg_rst``
     - in
     - 1
     - ``clk``
     - east
     - 450 ps, registered at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift
     - east
     - 4 ns in shift, 0 in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - shift
     - east
     - 4 ns in shift
   * - ``inN_valid``, ``inN_data`` (N = 0 to 3)
     - in
     - 1, 208
     - ``clk``
     - west
     - data 525 ps, early edge 30 ps; valid 480 ps, early edge 25 ps
   * - ``inN_ready``
     - out
     - 1
     - ``clk``
     - west
     - 525 ps, early edge -15 ps, from a register
   * - ``evN_valid``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps, AND of two registers
   * - ``evN_data``
     - out
     - 123
     - ``clk``
     - east
     - 450 ps, from a register
   * - ``evN_level_error``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps, from a register
   * - ``evN_advance``
     - in
     - 1
     - ``clk``
     - east
     - 620 ps (minimum 40 ps), registered at the pin
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - ``clk``
     - east
     - 450 ps
   * - ``cfg_addr``
     - in
     - 5
     - ``clk``
     - east
     - 450 ps
   * - ``cfg_wdata``
     - in
     - 16
     - ``clk``
     - east
     - 450 ps
   * - ``cfg_ack``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps, from a register
   * - ``cfg_rdata``
     - out
     - 16
     - ``clk``
     - east
     - 500 ps, from a register

ofi_bank
--------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - clock, at the middle of the edge
   * - ``rst``, ``cfg_rst``
     - in
     - 1
     - ``clk``
     - south
     - 450 ps, registered at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift
     - south
     - 4 ns in shift, 0 in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - shift
     - south
     - 4 ns in shift
   * - ``in_valid``, ``in_data``
     - in
     - 1, 123
     - ``clk``
     - south
     - 450 ps, bank input register
   * - ``out_valid``, ``out_data``
     - out
     - 1, ``REC_W`` (443)
     - ``clk``
     - east
     - 470 ps, record register
   * - ``sweep_done``
     - out
     - 1
     - ``clk``
     - south
     - 450 ps, from a register
   * - ``dcy_req``, ``dcy_write``
     - in
     - 1
     - ``clk``
     - south
     - 450 ps, registered at the pin
   * - ``dcy_index``
     - in
     - 8
     - ``clk``
     - south
     - 450 ps, registered at the pin
   * - ``dcy_wdata``
     - in
     - ``DECAY_W`` (128)
     - ``clk``
     - south
     - 450 ps, registered at the pin
   * - ``dcy_ack``
     - out
     - 1
     - ``clk``
     - south
     - 500 ps, from a register
   * - ``dcy_rdata``
     - out
     - ``DECAY_W`` (128)
     - ``clk``
     - south
     - 500 ps, from a register

Front-end event
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Bits
     - Field
     - Notes
   * - [122:112]
     - instrument
     -
   * - [111:64]
     - timestamp
     -
   * - [63:32]
     - OFI contribution x
     - signed, 0 on a level error
   * - [31:0]
     - microprice
     - unsigned

Handshakes between the levels
-----------------------------

A front-end lane hands an event over by raising ``evN_valid`` for one cycle,
with ``evN_data`` and ``evN_level_error`` valid with it. ``evN_valid`` is the
last stage's valid bit ANDed with the lane's advance register, and the
crossbar ingress skid captures the event in each cycle in which it is 1. The
advance register captures ``evN_advance`` at each edge. The crossbar computes
``evN_advance`` from its skid count, that cycle's ``evN_valid`` and that
cycle's pop, and drives 1 exactly when the skid will hold at most one entry
after that cycle's push and pop (and during the core reset). The front end
clears each lane's ``inN_ready`` register from its ``rst`` input, one cycle
ahead of the lane reset, and masks the advance register's output with the
lane reset, so ``evN_valid`` and ``inN_ready`` are 0 in every cycle of the
lane reset.

The configuration port of the front end takes a one-cycle ``cfg_req`` with
``cfg_write``, ``cfg_addr`` ({ask, level[3:0]}) and ``cfg_wdata`` valid with
it. It answers with a one-cycle ``cfg_ack``, with ``cfg_rdata`` valid with it,
exactly 2 cycles after ``cfg_req``. The addresses of levels 10 to 15 hold no
weight. A write to them is ignored, a read returns 0, and both are
acknowledged like any other. A weight write changes the weight register at
the edge that raises ``cfg_ack``. An event captured by the decode stage after
that edge uses the new weight, and one captured at that edge or earlier the
old one.

The decay port of a bank takes a one-cycle ``dcy_req`` with ``dcy_write``,
``dcy_index`` and ``dcy_wdata`` valid with it. It answers with a one-cycle
``dcy_ack``, with ``dcy_rdata`` valid with it for a read, 3 cycles after
``dcy_req``, or 4 when an update's decay lookup takes the cycle in which the
access would be made. Every update looks up the table, also one whose factor
is forced. ``dcy_rdata`` is unknown after ``cfg_rst`` until the first read and
is meaningful only with ``dcy_ack``. Both ports see at most one request
outstanding, because the configuration bus carries one ring access at a time.

``sweep_done`` falls when the bank's internal reset takes effect, stays 0
until the 256-cycle sweep after the release has finished, and then rises.
While ``rst`` is held the bank writes address 0 of its state and timestamp
SRAMs in every cycle, and the sweep then writes addresses 0 to 255.

Resets
======

Reset timing
------------

Edges below are rising edges of the named clock, counted from the change of
the reset pin. The synchronizers assert at once and release after two edges.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Internal reset
     - High from
     - Low from
   * - ``rst`` (core, all levels)
     - edge 2 after ``rst_n`` falls, so registers clear at edge 3
     - edge 4 after ``rst_n`` rises, so edge 5 is the first normal one
   * - ring side
     - edge 1 after ``ring_rst_n`` falls, so registers clear at edge 2
     - edge 3 after ``ring_rst_n`` rises, so edge 4 is the first normal one
   * - ``cfg_rst``
     - ``clk`` edge 2 after ``ring_rst_n`` falls
     - ``clk`` edge 4 after ``ring_rst_n`` rises

``rst_n`` must be low for at least 6 ``clk`` cycles and ``ring_rst_n`` for at
least 6 ``ring_clk`` cycles. The two may be asserted in any order and may
overlap, and together they do what each does alone.

Core reset
----------

A core reset discards all events in the engine and clears the state of all
keys. The weights, the decay tables and the ring node keep working and keep
their contents. After the release each bank sweeps its state for 256 cycles,
and the events accepted meanwhile wait in the lanes and queues. The first
update of each key after the reset starts its state at x and p.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - During ``rst_n``
     - After ``rst_n`` rises
   * - ``inN_ready``
     - 0 from ``clk`` edge 2 after the fall, one edge before the lane registers clear
     - 1 from edge 4 after the rise while the skid has room, so the first transfer is at edge 5
   * - ``inN_valid``, ``inN_data``
     - a word transferred up to edge 2 after the fall is lost
     - normal, the testbench waits for ``inN_ready``
   * - ``outN_valid``, ``outN_data``
     - records presented after edges 1 and 2 are valid, 0 from edge 3
     - 0 until the first record of an event accepted after the reset, which comes after the sweep
   * - ring ports
     - unaffected, see Ring access across resets
     - unaffected
   * - status counters
     - 0
     - count from edge 5
   * - ``sweep_done`` (register 0x010C)
     - 0
     - 0xF no later than 262 ``clk`` cycles after the rise

Ring reset
----------

A ring reset clears the ring node, the configuration bus and the decay staging
register, sets all weights to 0x8000 and abandons a bank's pending decay
access. Events keep flowing. Events whose records leave before ``ring_rst_n``
falls used the old weights, events transferred on ``inN`` more than 3 ``clk``
cycles after the fall use 0x8000, and others may use either. The core half of the
handshake leaves reset within five ``clk`` cycles of the rise, long before the
node accepts its first word.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - During ``ring_rst_n``
     - After ``ring_rst_n`` rises
   * - ``ring_in_valid``, ``ring_in_data``
     - words sampled from ``ring_clk`` edge 1 after the fall are dropped
     - words sampled from edge 4 after the rise are accepted, earlier ones dropped
   * - ``ring_out_valid``, ``ring_out_data``
     - a word leaving after edge 1 is valid, 0 from edge 2, and words in the node are lost
     - 0 until the first accepted word leaves, 8 cycles after it entered
   * - lane and record ports
     - unaffected
     - unaffected

Ring access across resets
-------------------------

The core side alone decides whether an access is performed, and the status of
the answer always says what it did. An access that has not been issued when
the core is in reset is answered with an error and not performed. An issued
access completes, because the configuration bus, its return path and the
banks' pending decay access are reset only by ``cfg_rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - engine word sampled at least 2 ``clk`` cycles after ``rst_n`` fell, with ``rst_n`` low until 2 ``ring_clk`` cycles after the sampling edge
     - status 10, not performed
   * - engine word sampled at least 4 ``clk`` cycles after ``rst_n`` rose, with ``rst_n`` high until 2 ``ring_clk`` cycles after the sampling edge
     - status 01, performed
   * - engine word sampled between those cases
     - either, and the status says which
   * - ``rst_n`` falls after the access was issued
     - status 01, performed, a counter read returns the count before or after the reset
   * - ``ring_rst_n`` falls while a word is in the node
     - the word is dropped, and its access may or may not have been performed (weights end at 0x8000 either way)
   * - first engine word after a ring reset (sampled at edge 4)
     - performed normally, and a last-part decay write uses a staging register of 0 unless a lower part was written since

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - one instrument on two lanes in one cycle
     - both are applied, in the arbiter's order (free). The bank's record order shows which came first. If the second has the older timestamp within 2^24 ticks, it is not aged and the stored time does not move back.
   * - two lanes to one bank queue in one cycle
     - one is written, the round-robin arbiter chooses (free), and the other lane holds
   * - the same key back to back (starts 2, 4, 6 or more cycles apart)
     - each update sees the results of all earlier ones, as if they were applied one at a time in start order
   * - a second event for a bank 1, 3, 5 or 7 cycles after a start
     - it waits one cycle and its record leaves one cycle later
   * - events during the sweep
     - accepted and held, no update starts before all four banks have finished
   * - decay write to a table that updates are reading
     - one whole word or the other, not a mix. Records that leave before the word enters ``ring_in`` used the old word, records that leave more than 5 ``clk`` cycles after the answer leaves ``ring_out`` the new one, and those between either.
   * - weight write during traffic
     - events transferred on ``inN`` after the answer leaves ``ring_out`` use the new weight, events whose records leave before the word enters ``ring_in`` the old one, others either
   * - decay access during the sweep
     - performed normally
   * - decay access that reaches the core during a core reset
     - status 10 and not performed, unless it was issued before the reset, see Ring access across resets
   * - a second engine word during an access
     - status 11 (busy), not performed
   * - ring answers and passing words
     - no meeting, because each word keeps its slot and its fixed delay of 8 cycles
   * - counter read during traffic
     - a value the counter held between the word's arrival and its departure
   * - decay parts of two entries interleaved
     - the last-part write uses whatever the staging register holds, so software writes the parts of one entry in order

Ordering
========

Records of one instrument that came in on one lane leave in that order.
Records of different banks leave in any order, so records of one lane for
different banks can overtake each other. Events of one instrument on different
lanes are applied in arbitration order, which is free. A reference model
applies the updates of each bank in the order in which that bank's records
leave.
