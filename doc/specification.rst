=====================================
Reticulum-OFI engine specification
=====================================

The Reticulum-OFI engine turns the book builder's depth deltas into order-flow
imbalance (OFI) and microprice signals for the trigger logic of our
tick-to-trade ASIC. Four ingress lanes carry one delta per cycle each. A
front-end partition computes, per lane, a level-weighted OFI contribution and
the microprice of the top of book. A 4x4 crossbar at the top steers each event
by the two low bits of its instrument number to one of four bank partitions.
Each bank keeps decayed state for its 512 instruments at six horizons and
sends one 443-bit record per update on a separate east-edge lane. The engine
covers 2,048 instruments.

The kit is ASAP7. The core clock ``clk`` runs at 1.3 GHz (0.769 ns) at SS,
0.63 V and 100 C. A register ring on ``ring_clk`` (100 MHz, asynchronous to
``clk``) loads the decay tables and the front-end weights and reads the status
counters. Ports, word layouts, registers and the outcome of requests that
meet one another are given in the *Reticulum-OFI engine interface*.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 14 28

   * - Level
     - Module
     - Instances
     - Cells (first synthesis)
     - Content
   * - top
     - ``ofi_engine``
     - 1
     - 15,262 own
     - crossbar, queues, dispatchers, band stages, ring node, configuration bus, status counters, reset synchronizers
   * - front end
     - ``ofi_frontend``
     - 1 (``u_frontend``)
     - 47,992
     - four lanes of OFI weighting, divider and microprice
   * - bank
     - ``ofi_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 39,837 each
     - state SRAMs, decay table, read-modify-write pipeline

The counts come from the first synthesis (run ``synth-2`` in the run
records). The front end and the top were synthesized at four horizons. The
front end does not depend on the value, and the top's record band stages add
about 140 cells a horizon. The bank's count is that of the trial synthesis at
six horizons. The engine then has about 223,000 synthesized cells
and 28 SRAMs, and the placement trial projects about 264,000 placed cells,
the nearest of the six sizes to the 290,000 that the engine is sized for (see
Sizing parameter).

Data flow and latency
=====================

Front end
---------

Each lane has a two-entry skid buffer at its input, so ``inN_ready`` comes
from a register. Behind the skid the lane is a stall-all pipeline. Its advance
register captures the crossbar's ``evN_advance`` in each cycle, and when it
holds 1 all stages move one place. The data stages are clock-gated by
``(advance & stage valid) | rst``, while valid bits, skid pointers and control
registers stay on the ungated clock.

The lane takes its reset from a register at the partition boundary. The
``inN_ready`` register is cleared by the partition's ``rst`` input instead,
one cycle ahead of the lane reset, and the lane reset masks the advance
register's output, so ``evN_valid`` and ``inN_ready`` are 0 in every cycle of
the lane reset.

The weights of both sides sit in one set of registers that the four lanes
share, and a lane looks up its event's weight in the decode stage. A weight
write over the configuration port changes the register at the edge that
raises ``cfg_ack``. An event captured by the decode stage after that edge uses
the new weight, and one captured at that edge or earlier the old one.

``FRONTEND_CYCLES`` is the number of ``clk`` edges from the edge that
transfers a word on ``inN`` to the edge at which the crossbar ingress register
captures the event, with the advance held at 1. It is 14 in the current
design, and the testbench takes it from this table.

.. list-table::
   :header-rows: 1
   :widths: 20 50

   * - Capture edge
     - Register
   * - T
     - skid buffer (transfer edge)
   * - T+1
     - decode, weight lookup, divisor and quotient bit 16
   * - T+2
     - divider, one quotient bit (bit 15) and three times the divisor (from release 2.0)
   * - T+3 to T+9
     - divider, two quotient bits a stage (bits 14 to 1)
   * - T+10
     - divider, quotient bit 0, or a share of 32,768 on a crossed book (from release 1.3)
   * - T+11
     - spread times the share, with the bid and the rounding constant, to four carry-save words
   * - T+12
     - two carry-save words and the carry of the dropped fraction
   * - T+13
     - final add, lane output register
   * - T+14
     - crossbar ingress register (``FRONTEND_CYCLES`` = 14)

The OFI contribution takes stages T+2 to T+4 (the product to four carry-save
words, then two words and the carry of the dropped fraction, then the final
add with the sign and saturation) and waits in registers alongside the
divider.

Crossbar, queues and dispatcher
-------------------------------

Each lane ends in a crossbar ingress register, a two-entry skid that captures
each event the front end hands over. The crossbar computes ``evN_advance``
from the skid's count, that cycle's ``evN_valid`` and that cycle's pop. It
drives 1 exactly when the skid will hold at most one entry after that cycle's
push and pop, so the event handed over in the cycle after a stall still finds
room, and the lane can hand over an event in every cycle. Each bank has a
queue of ``QUEUE_DEPTH`` = 8 entries with one write per cycle, filled by a
round-robin arbiter over the lanes whose skid head targets that bank
(instrument[1:0]). A lane that is not granted, or whose bank queue is full,
holds its head. Events of one lane keep their order.

A dispatcher per bank starts at most one update in a cycle, under the start
rule of the bank (see Bank schedule), and starts nothing until all four banks
have raised ``sweep_done``. The top registers the AND of the four
``sweep_done`` bits once before the dispatchers use it. This only delays the
first start after a sweep and does not change the latency. An idle bank starts
the head of its queue at once.

Latency
-------

Latency is counted from the edge at which the crossbar ingress register
captures an event to the edge at which the east-edge output register captures
its record. A one-register band stage balances the four banks. For banks 0 and
3 it sits before the bank on the 123-bit event, and for banks 1 and 2 after the
bank on the 443-bit record, where it is the output register. Either way the
long wire (the event across the band to an east bank, or a west bank's record
to the east edge) gets a cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14

   * - Step
     - Banks 0, 3
     - Banks 1, 2
   * - crossbar ingress register
     - edge 0
     - edge 0
   * - queue write
     - 1
     - 1
   * - band stage (event)
     - 2
     -
   * - bank input register (s)
     - 3
     - 2
   * - bank record register (s+7)
     - 10
     - 9
   * - band stage (record)
     -
     - 10
   * - east-edge output register
     - 10
     - 10

The latency is 10 cycles for each bank without contention, against a limit of
15. From the transfer on ``inN`` to the edge that raises ``outN_valid`` an
isolated event takes ``FRONTEND_CYCLES`` + 10 = 24 cycles. An event that
arrives at its bank 1, 3, 5 or 7 cycles after the previous start waits one
cycle under the start rule, and an event behind others in a queue waits for
them. The testbench measures the latency on isolated events to each bank and
prints the largest (``FIGURE latency_cycles``, which must be 10) and the
spread over the banks (``FIGURE latency_spread_cycles``, which must be 0).

Bank
====

Memories
--------

The local key of an instrument is instrument[10:2]. Key bit 0 selects the even
or odd macro of a pair and key[8:1] is the SRAM address. Each SRAM sits behind
a project wrapper with a behavioural model of ours, because the kit's model ORs
a write into the old word. The macros are the only instances of the kit's
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Instances
     - Macro
     - Word
   * - ``u_ofi_even``, ``u_ofi_odd``
     - fakeram7_256x256
     - six 32-bit OFI accumulators, horizon h in bits [32h +: 32]
   * - ``u_ema_even``, ``u_ema_odd``
     - fakeram7_256x256
     - six 32-bit microprice EMAs, horizon h in bits [32h +: 32]
   * - ``u_ts_even``, ``u_ts_odd``
     - fakeram_256x64
     - [47:0] last timestamp, [48] seen, other bits zero
   * - ``u_decay``
     - fakeram_256x128
     - six 16-bit decay complements per elapsed-time index, c[h] in bits [16h +: 16]

The state SRAMs use 192 of their 256 bits and the decay SRAM 96 of its 128.
The unused bits are written as zero.

After the core reset each bank writes zero to all addresses of its state and
timestamp SRAMs in a 256-cycle sweep and then raises ``sweep_done``. While the
reset is held the bank writes address 0 in every cycle, and after the release
it writes addresses 0 to 255 in turn. ``sweep_done`` falls with the bank's
internal reset and rises after the last write of the sweep. Every write
outside the sweep is an update and stores the seen bit as 1. The decay table
keeps its contents through any reset. Its contents are unknown at power-up
until they are loaded over the ring.

Bank schedule
-------------

Cycle s is the edge at which the bank input register captures the event.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - s+1
     - state and timestamp SRAMs capture the read address
   * - s+2
     - read data registered, timestamp forward, elapsed time and decay index
   * - s+3
     - decay SRAM captures the index
   * - s+4
     - decay word registered, loop mux, multiplier stage 1 (radix-4 Booth, 4:2 compressors)
   * - s+5
     - multiplier stage 2 (final add)
   * - s+6
     - results registered
   * - s+7
     - record registered (``out_valid``, ``out_data`` drive the pins), write data registered
   * - s+8
     - write captured by the state and timestamp SRAMs

Read and write are seven cycles apart, an odd distance. The start rule is that
an update may start at cycle t only if none started at t-1, t-3, t-5 or t-7.
All updates in flight therefore share one parity, so a read does not meet a write
on the single-port SRAMs. A saturated bank starts in alternate cycles, an idle
bank starts at once, and a late arrival waits at most one cycle. Records leave
a bank in start order.

As an example, if a bank starts updates at 0 and 2 and the next event reaches
it at 5, the rule bars 5 (2 is t-3 and 0 is t-5) and the update starts at 6.

Forward points
--------------

With starts on one parity, the only updates still in flight when an update
started at s reads its key at s+1 are those started at s-2, s-4 and s-6. The
update started at s-8 has written at s and is read directly. Each of the three
producers is merged into the waiting update at the point where its result
appears, and a later merge overrides an earlier one, so the newest result of
the key wins.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Producer
     - Where its result is
     - Merged into update s
   * - s-6
     - write-data register at s+1, written at s+2 (after the read at s+1)
     - at s+2, in place of the read data
   * - s-4
     - result register at s+2
     - at s+3, into the state register
   * - s-2
     - result register at s+4
     - at s+4, in the loop mux in front of multiplier stage 1

The path from the s-2 result register through the loop mux and both
multiplier stages back to the result register is the recurrence of the bank.
It spans two cycles and sets the clock.

Timestamps take a separate forward. A seven-deep register of (valid, key,
written timestamp) follows the updates in flight, and at s+2 the written
timestamp of the newest in-flight update of the same key replaces the SRAM
word, with the seen bit set. The update started at s-2 computes its written
timestamp at s and registers it at s+1, in time for s+2. The written timestamp
is forwarded, not the event's timestamp, because the two differ for a
reordered event (see Elapsed time).

Decay table access
------------------

The configuration bus reaches the decay SRAM through a one-cycle request that
is registered at the bank boundary. The bank performs the access in the next
cycle, or in the cycle after it when an update's lookup takes the decay SRAM,
and answers with a one-cycle acknowledge. ``dcy_ack`` therefore follows
``dcy_req`` by 3 cycles, or by 4 when a lookup was in the way. Every update
reads the table at s+3, also one whose d is forced to 0 or 1.0, and updates
start at most in alternate cycles, so two lookups never come in a row. An
update whose decay read comes after the write's cycle uses the new word, one
before it the old word, and no update sees part of a word. The pending access
is reset only by the core-clock copy of the ring reset, so an issued access
completes through a core reset.

Arithmetic
==========

All rounding is to nearest with ties toward plus infinity, written below as
``floor(v + 1/2)`` in integer form.

OFI contribution
----------------

The weights w[side][level] are 16-bit unsigned Q1.15 values (0x8000 = 1.0) for
levels 0 to 9. A ring reset sets them to 0x8000. With the size delta as a
signed 32-bit integer::

   prod = size_delta * w                  48-bit signed
   x0   = floor((prod + 2^14) / 2^15)
   x    = sat32(side ? -x0 : x0)          saturated to [-2^31, 2^31 - 1]

A level above 9 gives x = 0 and a level error, which the top counts. The event
still updates the state and carries its microprice.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 20 36

   * - size delta
     - w
     - side
     - x
     - note
   * - 1,000
     - 0x8000
     - bid
     - 1,000
     -
   * - -250
     - 0x6000
     - bid
     - -187
     - -187.5 rounds up
   * - -250
     - 0x6000
     - ask
     - 187
     - rounding happens before the negation
   * - 301
     - 0x4000
     - ask
     - -151
     - 150.5 rounds to 151
   * - -2^31
     - 0x8000
     - ask
     - 2^31 - 1
     - saturated

Microprice
----------

Prices and sizes are unsigned. The bid share q of the top-of-book size is a 17-bit
value from the pipelined restoring divider, which retires one or two quotient
bits a stage. The product is formed in two stages::

   spread = ask - bid                                          33-bit signed
   q      = floor(bid_size * 2^16 / (bid_size + ask_size))     0 to 65,536
   q      = 32,768 when both sizes are zero
   q      = 32,768 when spread < 0 (crossed book), from release 1.3
   mp     = bid + floor((spread * q + 2^15) / 2^16)            32-bit unsigned

The microprice always lies between the bid and the ask. When both sizes are
zero the decode stage feeds the divider 1 / 2 in their place, which gives
q = 32,768 exactly with no case of its own behind the divider. A locked book
(ask equal to bid) gives mp = bid whatever q is.

A crossed book (ask below bid) is a transient of the book builder, and a
share weighted by top-of-book size pushes the microprice toward the side that
is about to trade through. From release 1.3 the front end therefore takes
q = 32,768 on a crossed book, so the microprice is the mid price under the
rounding rule above: a half tick rounds up, toward the bid. The select sits
at the divider's last register (lane stage 10), which loads 32,768 in place
of the quotient when the spread of the same event, held in the lane's stage 9
price register, is negative. Both registers belong to the event that moves
into stage 10, so a stall or a reset cannot pair one event's spread with
another's quotient. The OFI contribution, the event word, the ports and the
latency are unchanged. Release 1.2 computed q from the sizes on a crossed
book too (the 1.2 column below). The change was made after hand-off as an
ECO on the signed-off layout (see the floorplan note).

.. list-table::
   :header-rows: 1
   :widths: 12 12 11 11 12 12 12 18

   * - bid
     - ask
     - bid size
     - ask size
     - q (1.2)
     - mp (1.2)
     - q
     - mp
   * - 10,000
     - 10,010
     - 300
     - 100
     - 49,152
     - 10,008
     - 49,152
     - 10,008
   * - 10,000
     - 10,010
     - 1
     - 2
     - 21,845
     - 10,003
     - 21,845
     - 10,003
   * - 10,000
     - 10,010
     - 0
     - 0
     - 32,768
     - 10,005
     - 32,768
     - 10,005
   * - 10,000
     - 10,010
     - 5
     - 0
     - 65,536
     - 10,010
     - 65,536
     - 10,010
   * - 10,000
     - 10,000
     - 5
     - 0
     - 65,536
     - 10,000
     - 65,536
     - 10,000
   * - 10,000
     - 9,990
     - 300
     - 100
     - 49,152
     - 9,993
     - 32,768
     - 9,995
   * - 10,000
     - 9,991
     - 1
     - 2
     - 21,845
     - 9,997
     - 32,768
     - 9,996 (9,995.5 rounds up)
   * - 10,000
     - 9,990
     - 0
     - 0
     - 32,768
     - 9,995
     - 32,768
     - 9,995
   * - 10,000
     - 9,990
     - 5
     - 0
     - 65,536
     - 9,990
     - 32,768
     - 9,995
   * - 10,000
     - 9,990
     - 0
     - 5
     - 0
     - 10,000
     - 32,768
     - 9,995
   * - 10,000
     - 9,999
     - 7
     - 3
     - 45,875
     - 9,999
     - 32,768
     - 10,000 (9,999.5 rounds up)

A crossed book with no ask size is the one case in which the select clears
quotient bit 16. The last row is the smallest crossing (spread -1), where the
mid price rounds up to the bid. At the largest crossing (bid 2^32 - 1, ask 0) the product is
-(2^32 - 1) * 2^15 and mp = 2^31, the mid price 2,147,483,647.5 rounded up.

Elapsed time
------------

Timestamps are 48-bit tick counts, and all arithmetic on them is modulo 2^48.
For an update with timestamp ts on a key with stored timestamp last::

   back = (last - ts) mod 2^48

   seen = 0                   d = 0, written timestamp = ts
   0 < back < 2^24            elapsed = 0, written timestamp = last
   otherwise                  elapsed = (ts - last) mod 2^48, written timestamp = ts

The middle case is the reorder window (``REORDER_WINDOW`` = 2^24 ticks). It
covers an instrument whose events come in on two lanes and are applied out of
timestamp order. Such an event is not aged and does not move the stored time
backwards. A wrapped or restarted counter falls in the last case, decays by
the modular difference and moves the stored time forward. A restart to a value
within 2^24 ticks below the stored time looks like a reorder, and the key is
then not aged until the counter passes its stored time. The written timestamp
is stored with seen = 1.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 14 18

   * - last
     - ts
     - case
     - elapsed
     - written
   * - 1,000
     - 1,500
     - normal
     - 500
     - 1,500
   * - 1,000
     - 990
     - reordered (back = 10)
     - 0
     - 1,000
   * - 1,000
     - 1,000
     - equal (back = 0)
     - 0
     - 1,000
   * - 2^48 - 100
     - 50
     - wrapped
     - 150
     - 50
   * - 5,000,000,000
     - 7
     - restarted, far
     - 2^48 - 4,999,999,993
     - 7
   * - 1,000,000
     - 10
     - restarted, inside the window
     - 0
     - 1,000,000

Decay factor and index
----------------------

The factor d of horizon h is a 17-bit unsigned value with 65,536 = 1.0::

   seen = 0        d = 0
   elapsed = 0     d = 65,536 (the table is not read)
   otherwise       d = 65,536 - c[h]

where c[h] is bits [16h +: 16] of the decay word at the elapsed time's index.
The table holds the complement of the factor, so c = 0 gives 1.0 with no error and a
table factor lies between 1 and 65,536. Examples are c = 0x0100 (d = 0xFF00,
about 0.9961), c = 0x8000 (0.5) and c = 0xFFFF (1/65,536).

The 8-bit index of an elapsed time e > 0 splits each octave into four::

   e < 4        index = e
   e >= 4       k = floor(log2 e)                         2 to 47
                index = 4 * (k - 1) + ((e >> (k - 2)) & 3)

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - e
     - k
     - index
   * - 1, 3
     -
     - 1, 3
   * - 4, 7
     - 2
     - 4, 7
   * - 8, 10
     - 3
     - 8, 9
   * - 150
     - 7
     - 24
   * - 500
     - 8
     - 31
   * - 1,000
     - 9
     - 35
   * - 1,200,000
     - 20
     - 76
   * - 2^24 - 1
     - 23
     - 91
   * - 2^48 - 1
     - 47
     - 187

The largest index is 187. Entries 0 and 188 to 255 do not affect any result, so
software loads entries 1 to 187 of each bank before traffic.

Recurrences
-----------

The accumulator is signed and the EMA and microprice are unsigned, all 32 bits::

   acc' = sat32(floor((acc * d + 2^15) / 2^16) + x)
   ema' = floor((d * ema + (65,536 - d) * p + 2^15) / 2^16)

The product with the old state is the only one in the loop. The product with p
and the rounding constant join the same carry-save tree, so the rounding costs
the loop nothing. At d = 0 the state becomes x and p, and at d = 65,536 the
accumulator becomes acc + x (saturated) and the EMA keeps its value. The EMA
always lies between its old value and p, so it needs no saturation.

Dead band
---------

Both recurrences can be written as a step toward a target. With
D = (65,536 - d) * (p - ema)::

   ema' = ema + floor((D + 2^15) / 2^16)

so the EMA rises only when D >= 2^15 and falls only when D < -2^15. The
accumulator's decay is the same step toward 0 with D = -(65,536 - d) * acc.
The half-width of the dead band is therefore 2^15 / (65,536 - d) LSB. At
d = 0xFF00, where 65,536 - d = 256, the EMA ignores a microprice from 128 LSB
below to 127 LSB above it, and an accumulator from -127 to 128 does not decay.
Truncation instead of rounding would have made the band 256 LSB wide and one-sided.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ema
     - p
     - ema' at d = 0xFF00
     - D
   * - 1,000,000
     - 1,000,127
     - 1,000,000
     - 32,512
   * - 1,000,000
     - 1,000,128
     - 1,000,001
     - 32,768
   * - 1,000,000
     - 999,872
     - 1,000,000
     - -32,768
   * - 1,000,000
     - 999,871
     - 999,999
     - -33,024

For the accumulator, acc = 10,000 with x = 500 at d = 0xFF00 gives
floor(9,960.94 + 0.5) + 500 = 10,461.

Throughput
==========

A bank completes one update in two cycles, because its single-port SRAMs
alternate read and write, so the four banks together sustain two updates per
cycle (2,000 per 1,000 cycles). The lanes can offer four a cycle and are held
back by the queues.

The testbench's workload run keeps the four lanes at full rate. In round k,
lane l sends a ten-delta message for random instruments of bank (l + k) mod 4,
so each bank receives one lane's message in each round and does not run dry.
It prints ``FIGURE updates_per_kcycle``, which must be at least 1,995.

The random run uses random instruments and message lengths and prints a second
figure, which is lower because of head-of-line blocking. A lane's skid head
can only enter the queue of its bank. When two or three lanes hold messages for
one bank, that queue fills, and the events queued behind those heads for other
banks wait while those banks run dry. A simple cycle model of the lanes, the
queues and the start rule gives about 1,450 updates per 1,000 cycles for this
traffic. This is an estimate, and the figure of the run is the one recorded.

From release 1.3 about one event in 20 of the workload run and one in 40 of
the random run gets a crossed book (on top of the random run's own prices,
which cross about one time in 20), and each run prints the count as
``FIGURE crossed_books``. The ``+test=crossed`` run sends the microprice
table's books and the extremes of the crossed rule alone and back to back on
every lane, with stalls, bubbles and a core reset in mid-pipeline, in an order
where a share taken from the wrong event changes the microprice.

Resets
======

The engine has two resets, ``rst_n`` for the core and ``ring_rst_n`` for the
register ring. Both are active low, asserted asynchronously and released
through synchronizers at the top. Registers with a reset use a synchronous,
active-high reset, because no ASAP7 scan flop has an asynchronous one. Only
the reset synchronizers are asynchronous.

``rst_n`` passes an ``ofi_reset_sync`` on ``clk`` and then two distribution
registers, one at the top and one inside each partition at its boundary. Their
output ``rst`` resets all core logic, and the top's core logic uses a copy
delayed by the same two registers, so all levels leave reset in the same
cycle. ``ring_rst_n`` passes an ``ofi_reset_sync`` on ``ring_clk`` and one
distribution register for the ring side. A second ``ofi_reset_sync``, on
``clk``, and the same two distribution registers make ``cfg_rst``, the
core-clock copy of the ring reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Logic that it resets
   * - ``rst`` (from ``rst_n``)
     - front-end lanes, crossbar skids, queues, dispatchers, band stages, bank pipelines and sweep, status counters
   * - ring side (from ``ring_rst_n``)
     - ring node delay line and the ring half of the handshake
   * - ``cfg_rst`` (from ``ring_rst_n``)
     - core half of the handshake, configuration bus, front-end weight registers, decay staging register, the banks' pending decay accesses

A core reset alone therefore clears all events in the engine and the state of
all keys, and leaves the weights, the decay tables and the ring node as they
were. Ring accesses that reach the core while it is in reset are answered with
an error and not performed, and one that was issued before completes. A ring
reset alone drops the words in the ring node, sets the weights to 1.0 and
abandons a pending access, while events keep flowing. The port behaviour of
each case is given in the *Reticulum-OFI engine interface*, section Resets.

The reset is ORed into each clock-gate enable, so that a stalled lane, whose
stage gates are closed, still sees the reset edge and drops its valid bits.
The same term keeps the gate enables known at power-up.

Minimum lengths
---------------

A reset must be held for the synchronizer depth plus the distribution pipeline
plus two cycles of its clock, so that it reaches all registers and each
register sees it on at least two edges.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 14 16

   * - Reset
     - Synchronizer
     - Distribution
     - Own
     - Minimum
   * - ``rst_n``
     - 2
     - 2
     - 2
     - 6 ``clk`` cycles
   * - ``ring_rst_n``
     - 2
     - 2
     - 2
     - 6 ``ring_clk`` cycles

The ring side has one distribution register and would need five cycles, so
the sixth is margin. Six ``ring_clk`` cycles (60 ns) also cover the six
``clk`` cycles that ``cfg_rst`` needs. The two resets may be asserted in any
order and may overlap. After a release, ``cfg_rst`` falls within five ``clk``
cycles (about 4 ns) while the ring side needs at least three ``ring_clk``
edges, so the core half of the handshake is always out of reset before the
node accepts its first word.

Clocks
======

``clk`` enters at the south edge below the middle channel, rises on M7 to the
centre of the band and is balanced from there to the five partition clock pins
and to the top's registers. Each bank has its clock pin at the middle of its
south edge, so the four bank pins are about the same distance (130 um) from the
band centre, and the front end's pin sits on its east edge beside the band,
about 210 um away. Each partition places its stage clock gates next to its
clock entry, so the ungated trunk is short and idle power stays low. The
bank's input and decay-port gates are the exception since the 1.3 GHz grade:
they stand beside their registers, so that their enables, which come from
ports, are checked late enough (section Bank at 769 ps). The gates
add insertion delay inside the partitions, about 250 ps at SS.

The top's tree is built in two parts. The top's own registers are balanced
first, without the partition pins, which would otherwise pull the whole tree
to the latency of the banks' SRAMs. Each partition pin is then fed from the
root by its own chain of buffers, one about every 80 um, so that a
partition's registers arrive with the top's. The routed top's registers
arrive at about 540 ps at SS, most of it the port wire up the middle channel
and the root. Each level's port budgets count from its own registers' mean
arrival, and 5% derate on the insertion on either side of a partition edge
takes tens of picoseconds from the front end's ingress window. The lanes' data
inputs get their hold delay from cells in the top's port column. The valid
inputs also reach the skid's clock gates, whose setup leaves no room for those
cells, so the front end holds them itself, on the branches to its registers.
Placement comes before the tree and times the top's registers at 540 ps,
513 ps early and 567 ps late with the 5% derate, and the partitions' registers
with them.

``ring_clk`` enters at the south edge and has a small tree of its own in the band
for the ring node (about 650 flops). The clocks cross only in the ring node's
four-phase handshake, through two-flop synchronizers (``ofi_sync``) for the
request and acknowledge and held data for the rest. Each crossing path is
bounded to one ``clk`` period as a data-path delay.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Settings
   * - func
     - 0.769 to 0.833 ns
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0; ``clk`` and ``ring_clk`` asynchronous at any phase
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

In func mode ``ring_clk`` may be stopped low, between accesses or during one,
and the node goes on when it runs again.

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup and hold
are met at SS with 5% OCV, and hold also at FF. SLVT cells are at most 25% of
the cells. The standard-cell power with clocks running and no events is at
most 15% of the power at full load, measured by the idle and workload runs.

Scan
====

Scan uses the kit's SDFH flops and the test enable of the clock gates
(``test_enable`` = ``scan_en``). A chain holds at most 1,500 flops and does not
mix clocks. Each level stitches its chains, and the top connects them to
its ports. In test mode the reset synchronizers pass the pin directly, and
they are the only flops outside the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 20 22

   * - Level
     - Chains
     - ``scan_in`` bits
     - Flops (first synthesis)
     - Per chain
   * - top
     - 8
     - [7:0]
     - about 6,650 ``clk``, 650 ``ring_clk``
     - 7 x about 950, 1 x 650
   * - front end
     - 12
     - [19:8]
     - 12,657
     - about 1,060
   * - bank b
     - 4
     - [23+4b:20+4b]
     - 4,742
     - about 1,190
   * - total
     - 36
     -
     -
     -

One of the top's eight chains holds the ``ring_clk`` flops alone. The top had
7,045 flops at four horizons, and its record band stages add 256 at six. The
split between the clocks is still the estimate of about 650 ``ring_clk``
flops.

Floorplan
=========

Cell area
---------

The first synthesis and the placement trial give the cell area of each level.
The placed counts include the taps. The figures rest on the typical-only SRAM
models and on a placement without clock tree or repair, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 18 14

   * - Level
     - Cells, synthesis
     - Cells, placed
     - Placed area (um\ :sup:`2`)
     - Per cell
   * - bank (six horizons)
     - 39,837
     - 43,005
     - 5,271
     - 0.123
   * - front end
     - 47,992
     - 49,372
     - 7,797
     - 0.158
   * - top (four horizons)
     - 15,262
     - 21,701
     - 3,809
     - 0.176

The bank is mostly multipliers and has the smallest cells. The front end is
mostly pipeline registers around the divider, and the top mostly queues, skids
and the buffers that placement adds to its long wires, which is why the top
grows by 1.41 placed cells for each synthesized one.

Area per level
--------------

The macro sizes come from the kit's LEF: fakeram7_256x256 is 33.25 x 84.0 um
(2,793.0 um\ :sup:`2`), fakeram_256x128 is 16.72 x 84.0 um
(1,404.5 um\ :sup:`2`) and fakeram_256x64 is 16.72 x 42.0 um
(702.2 um\ :sup:`2`). A bank's seven macros take 13,981 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 16 14

   * - Level
     - Cell area
     - Macros
     - Region
     - Region area
     - Utilization
   * - bank
     - 5,244
     - 13,981
     - 179 x 172
     - 30,786
     - 63%
   * - front end
     - 7,700
     -
     - 29.4 x 409.3
     - 12,024
     - 67%
   * - top
     - about 3,900
     -
     - band and channels
     - 28,656
     - 14%

Areas are in um\ :sup:`2` and are estimates from the first synthesis and the
placement trial. The bank's height is that of a column of two state SRAMs (two
84 um macros, a gap of 0.096 um and 0.024 um for the mirrored one) with room
for a few rows above it. Its width is what the cells and macros need at 63%
over that height, rounded up to 0.432 um, plus a strip of 1.296 um for the
record's pins (see Regions). That gives 179.280 um. The floorplan
stops with an error if the outline exceeds the bank's goal of 30,800
um\ :sup:`2`, so that a larger netlist cannot widen it unnoticed. The front end spans the die's height of
409.32 um, where its cells need 29.4 um at 68%. The top's cells fill about 14% of its area,
and the rest is left for the buffers of the 832-bit ingress fan-out and the
1,772-bit return and for routing.

Regions
-------

The front end takes the west edge at full height. A band crosses the middle of
the die from the front end's channel to the east edge and holds the top's
logic. The banks sit in two columns, two north of the band in R0 and two south
of it in MX, so the south edge of each bank faces the band. Plain channels of
11.664 um (27 placement sites, under the 12 um limit) separate the front end
from the west banks and the west banks from the east banks. Coordinates are in
um from the die's lower left corner, as the floorplan script places them.

.. list-table::
   :header-rows: 1
   :widths: 22 28 12 38

   * - Region
     - Lower left to upper right
     - Orientation
     - Content
   * - west port column
     - (0, 0) to (3.024, 409.320)
     -
     - a buffer of the top at each lane port, with its hold cells
   * - ``u_frontend``
     - (3.024, 0) to (32.400, 409.320)
     - R0
     - lanes 0 to 3 from north to south
   * - west channel
     - (32.400, 0) to (44.064, 409.320)
     -
     - front-end outputs beside the band
   * - ``u_bank2`` (SW)
     - (44.064, 0) to (223.344, 171.720)
     - MX
     -
   * - ``u_bank3`` (SE)
     - (235.008, 0) to (414.288, 171.720)
     - MX
     -
   * - band
     - (44.064, 171.720) to (417.312, 237.600)
     -
     - crossbar, queues, dispatchers, band stages, ring node, counters
   * - ``u_bank1`` (NW)
     - (44.064, 237.600) to (223.344, 409.320)
     - R0
     -
   * - ``u_bank0`` (NE)
     - (235.008, 237.600) to (414.288, 409.320)
     - R0
     -
   * - middle channel
     - (223.344, 0) to (235.008, 409.320), outside the band
     -
     - records of banks 1 and 2 to the band
   * - east port column
     - (414.288, 0) to (417.312, 409.320), beside banks 0 and 3
     -
     - a buffer of the top at each record port of banks 0 and 3

Inside a bank the four state SRAMs stand in two columns of two, the EMA pair
on the west edge with its pins facing east and the OFI pair on the east side
with its pins facing west, so the logic lies between them. The upper SRAM of
each column is mirrored about X, so that the address, control and clock pins
of both meet at the column's middle. The decay and timestamp SRAMs stand back
to back at the middle of the north edge, the decay SRAM facing west and the
timestamp pair east. The inputs, clock, configuration and scan pins are on the
south edge between the columns, 405 pins on M5 at 0.240 um.

The record leaves on the east edge. The SRAMs block M1 to M4, so the record
crosses the OFI column on M6 and comes down to M4 in a strip of 1.55 um between
the column and the die edge, where the 444 record pins sit on M4. A pin on M6
there would have to be reached by the top from M7 at the bank's edge, where
the vias of neighbouring pins meet on one M7 track, and the east banks' pins
would meet the top's M6 straps in the port column. On M4 the top reaches the
pins from M3 and M5 in the middle channel, and along M4 in the east port
column. That column ties its M5 supply pair to every rail with a via stack,
whose M4 pad blocks each track within 0.048 um of a row boundary, so the pins
keep off those tracks. Rows meet rows at both orientations of the bank, since
237.600 and 171.720 um are whole numbers of rows, so one set of pins serves
every bank. The record's 444 wires are spread over the edge on the remaining
free tracks, at least two tracks apart.

A buffer of the bank at each record port stands at the east end of the row
level with its pin, just west of the OFI column. Every record wire then
crosses the column straight at its pin's height. The OFI pair's read and
write data run up and down the column's pin edge, and where they climb over
the SRAMs on M5 each needs an M6 step at that edge, so the bank's M6 straps
leave a gap of 3 um there.

Outlines
--------

The outlines follow from the cells and macros that each level holds. The bank
is 179.280 x 171.720 um (30,786 um\ :sup:`2`, against its goal of 30,800). Its
height is that of a state column plus the rows above it, and its width is
what its cells and macros need at 63% plus the record strip. The front end is
29.376 x 409.320 um: it spans the die's height, and its width is what its
placed cells need at 68%. The die is 417.312 x 409.320 um (170,814
um\ :sup:`2`, against the engine's goal of 173,000), a port column, the front
end, two channels, two bank columns and a port column across, and two banks
and a band of 65.880 um high. The band is higher than the 50 um first planned
because the records of banks 1 and 2 leave on the east edge beside it, 888
pins at the 0.064 um pitch of M6 plus 8 um, which six horizons set. The aspect
ratio is 1.020 against a limit of 1.25. The port columns are 3.024 um wide.
Their rows end 1.08 um short of the partitions, the halo of the power grid,
and each holds a tap at the die edge, since rows this short get none from the
tap pass. Every port that meets a partition pin there gets a buffer of the top
level with its pin, as the sign-off command asks of every switching port, and
the lanes' hold cells stand beside it.

The crossbar's ingress skids sit at the west end of the band next to the front
end's outputs, the band stages at its east end. Banks 0 and 3 drive the east
edge directly. Banks 1 and 2 send their records down the middle channel into
the band, where their output stage sits, and their pins fill the middle of the
east edge.

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so a top
signal can cross a partition only from north to south, and all east-to-west
top signals run in the band or a channel. The south-edge ports reach the band
on M7 over the south banks. Each keeps 0.7 um clear of every M7 supply pair,
those over the partitions and those of the band, which stand over the banks'
columns too, and each port under bank 2 or 3 has a buffer of the top in the
first free row above its bank, straight over its pin. The eight ring inputs
whose pins fall in the middle channel (``ring_in_data[56]`` to ``[63]``) get
theirs in eight rows of 9.5 um at the channel's south end, between the banks'
halos, a micron or two from the pin: each row has a tap, and short M5 and M6
straps join the rails to the channel's M7 supply pair. A fence keeps every
other cell out of these rows, and above them the channel carries wires alone.
Reached from the band instead, over about 190 um of the channel's lower
layers, the ring's driver gave 428 ps of slew at SS against the 320 ps limit
(``runs/slew-1-engine.rst``, ``runs/entry-1-engine.rst``). The mouths of the
middle channel, 18 um into the band at each end, hold no cells and no M5 or M6
straps. The records of banks 1 and 2 run unbuffered up the channel and get one
buffer each in rows over the channel beyond the mouth, the longest wire
nearest it.

Pins per edge
-------------

Pins on the west and east edges use M4 and M6 (pitch 0.048 and 0.064 um), and
pins on the south edge M5 (0.048 um) in the partitions and M5 or M7 at the top.
The bank's record pins are on M4 alone.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 50

   * - Level
     - Edge
     - Pins
     - Length (um)
     - Content
   * - top
     - west
     - 840
     - 394
     - four lanes of valid, ready and 208 data bits, lane 0 at the north end
   * - top
     - east
     - 1,776
     - 394
     - four lanes of 444, lane 0 on bank 0's edge, lanes 1 and 2 in the band's 65.880 um, lane 3 on bank 3's edge
   * - top
     - south
     - 208
     - 444
     - clocks and resets 4, ring 130, ``scan_en`` and ``test_mode`` 2, scan 72 (the outputs of the top's and the front end's chains at the west end with the inputs)
   * - front end
     - west
     - 840
     - 394
     - the top's west ports
   * - front end
     - east
     - 573
     - 50
     - events 4 x 126, configuration 40, clock and resets 3, scan and test 26
   * - bank
     - south
     - 405
     - 107
     - event 124, clock and resets 3, scan and test 10, ``sweep_done`` 1, decay access 267
   * - bank
     - east
     - 444
     - 172
     - record

The densest edge is the east edge of the band, with 888 pins in 65.880 um. The
band's height offers 1,372 M4 and 1,029 M6 tracks, so the pins take about 37%
of them. The front end's 573 east pins take about a third of the same tracks.
Each half of the middle channel carries one bank's 444 record wires on 726
free vertical tracks (323 on M3, 242 on M5 and 161 on M7, one M7 supply pair
taken out), 61% of them. The bank's 405 south pins lie between its columns, on
107 um of its edge.

Power
=====

Partition supply pins are M6 straps. The top carries power on M8 and M9 and
reaches the partitions with M7 straps. The static IR-drop limit of 3% per rail
is shared out as 2% at the top and 1% inside each partition, because the drops
of the levels add. At the typical corner's 0.70 V these are 14 mV and 7 mV.

The chip's power bumps feed the engine from above. We take them on a grid of
43.2 um for each rail, VDD and VSS staggered by half a pitch in both
directions, each bump landing on an M9 strap of its own rail. The integrator's
bump map replaces this grid when it exists. The top's drop is judged with one
source at each bump and the partitions' drop with their M6 pins fed, so the
two figures add.

For the drop each fakeram_256x128 counts 6 mW, each fakeram_256x64 4 mW and
each fakeram7_256x256 12 mW, as the bank's limits give. The sign-off command
adds these figures to the power that the SRAM's Liberty gives for the run's
activity (about 3.5 mW a macro, nearly all of it clock-pin energy), so a
bank's SRAMs draw about 86 mW in the drop and the engine's about 345 mW. The
SRAM Liberty is typical only, so the SRAM instances get a 10% timing derate,
and all figures that rest on the SRAM models are estimates.

Sizing parameter
================

``HORIZONS`` is a package constant with a range of 1 to 6, and it is set to 6.
No partition has it overridden by a module parameter. It was planned at 4 and
set from the first synthesis, to bring the placed total nearest 290,000 cells.
The bank was synthesized at every value, and the front end does not depend on
it. The placed totals below apply the growth from synthesis to placement that
the trial measured (1.069 in the bank, 1.029 in the front end and 1.41 at the
top) and add the taps.

.. list-table::
   :header-rows: 1
   :widths: 16 24 28 28

   * - HORIZONS
     - Bank cells, synthesis
     - Engine cells, synthesis
     - Engine cells, placed with taps
   * - 1
     - 8,879
     - 98,350
     - 121,000
   * - 2
     - 14,704
     - 121,790
     - 146,700
   * - 3
     - 20,985
     - 147,050
     - 174,500
   * - 4
     - 26,535
     - 169,390
     - 199,100
   * - 5
     - 32,865
     - 194,850
     - 233,000
   * - 6
     - 39,837
     - 222,880
     - 263,700

A horizon is worth about 6,200 synthesized cells a bank and about 26,700
placed cells across the engine. At 6 the engine comes to about 264,000 placed
cells, or about 277,000 after the clock tree and hold repair, while at 4 it
would stay about 30% under 290,000. These are estimates, and the placed counts
of later runs replace them.

The memories and widths change with the value as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - HORIZONS
     - 1 to 4
     - 5
     - 6
   * - state macros (4)
     - fakeram_256x128
     - fakeram7_256x256
     - fakeram7_256x256
   * - timestamp macros (2)
     - fakeram_256x64
     - fakeram_256x64
     - fakeram_256x64
   * - decay macro (1)
     - fakeram_256x64
     - fakeram_256x128
     - fakeram_256x128
   * - state bits used
     - 32H of 128
     - 160 of 256
     - 192 of 256
   * - decay bits used
     - 16H of 64
     - 80 of 128
     - 96 of 128
   * - ``DECAY_PARTS``
     - 1 (H = 1, 2), 2 (H = 3, 4)
     - 3
     - 3
   * - record (``REC_W``)
     - 59 + 64H (315 at 4)
     - 379
     - 443
   * - macro area per bank (um\ :sup:`2`)
     - 7,725
     - 13,981
     - 13,981

A bank keeps seven SRAMs at each value. Going from 4 to 6 nearly doubles the
macro area of a bank, widens the record from 315 to 443 bits and the east edge
from 1,264 to 1,776 pins, and splits the decay word into three ring parts
instead of two. At 1 to 4 the bank of the first placement (142 x 131 um) and a
die of about 346 x 312 um apply, so a change across 4 and 5 needs a new
floorplan.

The 1.3 GHz grade
=================

Release 2.0 is the engine of release 1.3 with ``clk`` at 769 ps at SS, 0.63 V
and 100 C, in the same outline and pin order. Every port behaves as in
release 1.3 to the cycle: ``FRONTEND_CYCLES`` stays 14, the latency 10 and
every handshake the same, so no stage is added on a path between ports. The
ring clock, scan shift, uncertainty, OCV, the SRAMs' derate and the port
budgets in absolute time stand as they were. The specification's SRAM powers
are figures at 1.2 GHz, and the bank's limits take 13/12 of each at this
grade (6.5 mW a fakeram_256x128, 4.34 mW a fakeram_256x64, 13.0 mW a
fakeram7_256x256).

The released 1.3 layouts with only the period cut read -27.4 ps in the bank,
-60.8 ps in the front end and -43.0 ps at the top at SS, with hold met at
every corner (run ``probe-1``). The misses fall into the classes below. Each
is fixed at its cause, and the sections on the bank, the front end's datapath
and the ingress give the worst path of each class before and after. A later
miss of the top, the slew at two ring inputs in the middle channel
(``runs/slew-1-engine.rst``), was fixed by rows at the channel's south end
that hold their buffers beside the pins (``runs/entry-1-engine.rst``), and
``signoff-12`` signed off every level at 769 ps (``runs/signoff-12.rst``).

Plan by class
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Class
     - Cause
     - Fix
   * - bank recurrence (352 endpoints, -27.4 ps)
     - The loop from a result register through the forward mux, the Booth
       rows and the carry-save tree of FAx1 cells into the sum and carry
       registers fills the stage, with about 40 ps of clock skew against it.
     - Restructure inside the two loop stages: partial products that do not
       depend on the loop value are formed a stage earlier, the compressor
       tree is rebalanced between the stages, and the forward select moves
       ahead of the Booth recoding. The registers at both ends of the loop are
       balanced in the tree.
   * - bank elapsed time and decay address (9 endpoints)
     - The stamp SRAM's read data, with its 10% derate on a typical-only view,
       feeds the subtract and the log index in one stage, and hold cells for
       the SRAM's address pins sit on the same path.
     - Move the forward compare ahead of the read data and keep the SRAM's
       hold delay on a branch of its own, off the setup path.
   * - bank record ports (313 endpoints in the flow's reading)
     - The output budget was derived at 833 ps.
     - The top's part of the path is absolute time (the specification's
       415 ps, the port buffer and the wire), so the bank's own part shrinks by
       64 ps. The budget is derived again, and the record registers drive the
       pins through one buffer.
   * - front-end divider (264 endpoints, -43.6 ps)
     - Each radix-4 stage compares four times the remainder with one, two and
       three divisors, and the three-divisor compare has a carry-save row
       ahead of its carry network.
     - Three times the divisor is formed once per event at stage 2, which
       retires one bit, and travels with the event, so every compare has two
       operands. Repair aims past the skew between the stage gates' trees
       (section Front-end datapath at 769 ps).
   * - front-end lane control (advance, ready, skid clock gates; -60.8 ps)
     - ``evN_advance`` arrives 683 ps into the cycle, a budget derived at
       833 ps, and ``inN_valid`` reaches the skid's gate enables late.
     - The crossbar computes its part of the advance from registers earlier
       in the cycle, the budget is derived again, and the skid's enables
       are formed from registered state where the cycle allows.
   * - ingress into the front end (743 endpoints at the top, -43.0 ps)
     - The budget's reference (the top's registers) and the front end's
       capture registers sit on trees of different composition: cells with
       short wires against long wires. At SS the capture is early, at FF it is
       late, and the ten hold buffers a lane input that FF needs cost the
       setup window at SS.
     - Redesign: the two clock paths are made to scale alike between the
       corners (the top's tree in SLVT, every partition pin below the tree's
       target cell, the register tree's delay chosen on SS and FF together),
       so the lanes need no long hold chains and the window no longer rests
       on the top's tree balance. Shown by rebuilding the top with its tree
       moved by one cell each way (section The ingress and the top at
       769 ps).

Bank at 769 ps
--------------

The bank keeps the schedule, forward points and start rule of release 1.3, so
every port behaves as before to the cycle. What changed for the 1.3 GHz grade
is how the work inside each stage is built, how the SRAMs are clocked and where
some cells stand. The routed bank meets setup at SS by +27.1 ps in the flow's
reading and +33.3 ps in sign-off's, and hold by +12.0 ps at FF, with no router
violation and no placement overflow, in the outline of release 1.3
(179.280 x 171.720 um). This section goes through each class of failing path,
its cause and the fix at the cause.

Starting point
~~~~~~~~~~~~~~

The routed bank of release 1.3, timed at 769 ps with only the period changed
(``probe-1``), misses setup at SS by -27.4 ps in sign-off's reading. Our
reading of the same layout with the probe's parasitics and sign-off's own
reading give, class by class:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 27 27

   * - Class
     - Our reading (ps)
     - Sign-off (ps)
     - Worst start
     - Worst end
   * - Recurrence, first cycle
     - -26.3
     - -26.4
     - ``g_horizon[3]`` ``result_two[0]``
     - ``g_horizon[3]`` ``u_ofi_sum_q.q[11]``
   * - Recurrence, second cycle
     - -22.9
     - -22.7
     - ``g_horizon[3]`` ``u_ema_carry_q.q[8]``
     - ``g_horizon[3]`` ``result_ema[16]``
   * - Price product
     - -27.3
     - -27.4
     - ``g_horizon[4]`` ``price_one[2]``
     - ``g_horizon[4]`` ``u_price_sum_q.q[35]``
   * - Record ports
     - -31.5
     - +0.5
     - ``out_data[319]`` register
     - ``out_data[319]``
   * - Timestamp read
     - -24.2
     - -24.0
     - ``u_ts_odd`` ``rd_out[0]``
     - ``u_elapsed.read_stored_ahead[47]``
   * - Decay SRAM address
     - -7.0
     - -6.2
     - ``u_elapsed.read_forward_ahead[45]``
     - ``u_decay`` ``addr_in[1]``
   * - Port to clock gate enable
     - -7.6
     - -7.8
     - ``dcy_req``
     - ``u_decay_port.u_request_gate``

The two readings differ only on the record ports, by the choice of the
register that stands for the mean clock arrival. In the tables below the
``probe-1`` column is our reading with the probe's parasitics, and the other
columns are timing sessions at SS on the flow's own extraction. Rebuilt from the unchanged
sources at 769 ps (``base-1-bank``), the repairs bring the bank to -6.9 ps, with
the decay request gate as the only failing endpoint, but the placement estimate
then reads 20 tracks of overflow.

Horizon recurrence
~~~~~~~~~~~~~~~~~~

The loop runs from the result register through the Booth row selects and a
nine-row carry-save tree into the sum and carry registers (first cycle), and
from there through the final rows, the carry-propagate add and the saturation
back into the result register (second cycle). Three things made it slow.

* In the first cycle, each Booth digit register drove the row selects of both
  the OFI and the EMA multiplier, 68 gates. Synthesis put a buffer level behind
  each of them, and the register's own output took 110 to 130 ps.
* In the second cycle, the OFI sum took the contribution and the sign
  correction of the Booth rows as two extra rows, so its tree was two full-adder
  levels deep before the final add. In the first cycle, the price product took
  the EMA's constant as a tenth row, one level more than the loop's own tree.
* The stage clock gates sit at the clock pin and each starts its own tree, so
  the registers of one loop stage share almost nothing of their clock path with
  those of the next. The 5% derate then acts on about 260 ps of insertion, and
  the first-cycle paths read 40 to 48 ps of skew and derate against them.

The fixes go at each of these:

* Each multiplier has its own copy of the digit registers (``result_one``,
  ``result_two``, ``state_one``, ``state_two``, ``loop_negative``), 252 flops
  in all, and the repairs may size the scan flops up (LVT and SLVT only).
* The sign corrections and the rounding constant ride in bits of the Booth rows
  that are always zero. For the OFI rows the bias goes above row 0, where its
  bit 33 meets the row's inverted sign bit, so bits 33 to 35 of row 0 become
  sign, sign and inverted sign. The EMA's bias lies wholly above row 0 of the
  price rows, and the rounding constant takes the free bit 15 of price row 8.
  The price tree is then nine rows like the loop's, and the OFI's second cycle
  takes only the contribution (with the rounding bit 15) beside its sum and
  carry, one full-adder level.
* The result registers have a gate of their own (stage 6), and its tree is
  started one buffer (BUFx6f) after the gate. That moves them about 10 ps later
  at SS, which the second cycle needed more than the first (useful skew). The
  tree builder's own useful skew had no room under the 40 ps skew bound that
  keeps the port registers near the mean.

The arithmetic is unchanged bit for bit. Row 0 plus the bias, for the row's
inverted sign ``r``, is::

   row0 + 2^33 + 0x5555 * 2^34 = low + (r + 1) * 2^33 + 0x5555 * 2^34

which is ``0x5556 * 2^34`` above the low bits for ``r = 1`` and
``2^33 + 0x5555 * 2^34`` for ``r = 0``. Both have bits 36 to 48 equal to
``0x1555``, and bits 35 to 33 equal to ``r``, ``~r``, ``~r``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst path (ps)
     - probe-1
     - base-1-bank
     - loop-1-bank
     - skew-1-bank
   * - First cycle
     - -26.3
     - +6.9
     - +1.5
     - +41.5
   * - Second cycle
     - -22.9
     - +3.5
     - +8.8
     - +27.1
   * - Price product
     - -27.3
     - +9.4
     - +17.9
     - +52.3

The worst second-cycle path of ``skew-1-bank`` runs from
``g_horizon[4].u_horizon.u_ema_carry_q.q[19]`` to
``g_horizon[4].u_horizon.result_ema[30]``, and it is the worst path of the
bank, +27.1 ps in the flow's reading and +33.3 ps in sign-off's. The EMA's
second cycle still has two full-adder levels (the price product's sum and
carry beside the loop's), where the OFI's has one and reads +39.7 ps in
sign-off's reading.

Record ports
~~~~~~~~~~~~

In release 1.3 the record register drove its port, the write data of the
state SRAMs and the s-6 merge. At 769 ps its output reached the port through
four cells. The SRAM branches also drew hold delay towards the shared nets,
which the flow kept off the port path only with branch buffers. The register
now drives its port alone, and a write-data register beside it (``write_ofi``,
``write_ema``) is loaded from the same results, is cleared by the reset for
the sweep, and feeds the SRAMs and the s-6 merge. The port path is the
register, an inverter and the record buffer at the OFI column.

The record ports read +40.5 ps in ``skew-1-bank`` (``out_data[186]``),
against -31.5 ps (flow) and +0.5 ps (sign-off) in ``probe-1``. The port
registers lie within 14.7 ps of the mean at SS and 7.3 ps at FF.

Timestamp read and decay SRAM address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both classes come from the SRAMs' clocks. The flow hangs each SRAM clock pin
on the tree net one level above the registers, with a buffer beside that net's
driver and another beside the pin, because the tree builder would otherwise put
the SRAMs on a macro tree of their own. Behind 70 to 140 um of wire the
timestamp and decay SRAMs were clocked 60 to 80 ps after the registers' mean at
SS and 30 to 50 ps after it at FF (``base-1-bank``). The timestamp read then
lost that time before the 48-bit elapsed-time subtract, and the decay SRAM's
address needed up to 175 ps of hold delay. Hold repair put it after the last
gate of the elapsed-time index, on the setup path.

The branch buffers of the two timestamp SRAMs and the decay SRAM now start two
buffers further up the tree, and these SRAMs are clocked 15 to 35 ps after the
mean at SS and 8 to 22 ps after it at FF. The decay SRAM's address keeps one
hold buffer at most. The state SRAMs, whose inputs come straight from
registers and whose read paths have over 150 ps to spare, stay where they were.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst path (ps)
     - probe-1
     - base-1-bank
     - clock-1-bank
     - skew-1-bank
   * - Timestamp read
     - -24.2
     - +17.5
     - +49.7
     - +34.8
   * - Decay SRAM address
     - -7.0
     - +7.9
     - +37.9
     - +48.8

Port to clock gate enable
~~~~~~~~~~~~~~~~~~~~~~~~~

``dcy_req`` and ``in_valid`` enable the clock gates of the decay request and
the input register. Their budgets count from the registers' mean arrival, but
a gate at the clock pin checks its enable a whole tree earlier, and the RVT gate
needs 57 to 68 ps of setup at SS. The gates of the input register and of the
decay port are now placed by placement, beside their registers, and every
gate of the bank is the LVT gate (41 to 46 ps of setup), as the tree's buffers
are. The request gate's enable goes from -7.6 ps to +37.4 ps, the input gate's
from +8.1 ps (sign-off) to +40.2 ps.

Placement overflow
~~~~~~~~~~~~~~~~~~

The estimate's overflow lay in single gcells at the SRAMs' pin edges. At the
OFI column the read data of the lower and upper SRAM, whose read pins are at
the column's two ends, met at one merge gate a bit near the column's middle,
and their wires ran along the pin edge on M3 and M5. The OFI pair now has a
read-data register for each SRAM (``s2_ofi``, 192 more flops), and the key
parity picks between them after the register, on the way to the horizons. The
EMA pair keeps its merge in front of the register, because the scan chains (4
of at most 1,500 flops) hold 5,797 flops now. Smaller fixes removed the other
hot spots:

* 286 tied SRAM inputs had a tie cell each in the first gcells outside the
  halos. They now share 50 tie cells, six inputs (30 fF) to a cell.
* The decay SRAM's pin edge stood 0.03 um past a gcell boundary, so its pins'
  access fell in a gcell almost wholly over the SRAM. The tables move two strap
  pitches east, where both table pin edges keep over 0.35 um of their gcells
  outside the SRAMs.
* The record buffers stand 2.48 um back from the row ends, out of the gcells
  that the OFI SRAMs' pins use, and the M6 straps leave 5 um at the OFI pin
  edge instead of 3.

Over three placement seeds the estimate reads 0, 0 and 0 tracks
(``overflow-1-bank``), where the release 1.3 sources read 20.

Port budgets at 769 ps
~~~~~~~~~~~~~~~~~~~~~~

Each budget is the top's part of a path that crosses the bank's edge, counted
from the registers' mean clock arrival. That part is wire, buffers, muxes, the
top's register setup and, for banks 0 and 3, the specification's output delay
of 415 ps plus 51 ps of port buffer and wire. None of it scales with the clock,
so the budgets stand and the bank's own part shrinks by 64 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget (ps)
     - Bank's part at 833 ps
     - Bank's part at 769 ps
   * - ``in_valid``, ``in_data``
     - 450
     - 383
     - 319
   * - ``out_valid``, ``out_data``
     - 470
     - 363
     - 299
   * - ``sweep_done``
     - 450
     - 383
     - 319
   * - ``dcy_req``, ``dcy_write``, ``dcy_index``, ``dcy_wdata``
     - 450
     - 383
     - 319
   * - ``dcy_ack``, ``dcy_rdata``
     - 500
     - 333
     - 269
   * - ``rst``, ``cfg_rst``, ``scan_in``, ``scan_out``
     - 450
     - 383
     - 319

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - probe-1
     - base-1-bank
     - skew-1-bank
   * - Setup at SS, flow's report (ps)
     - -31.5 (probe's parasitics)
     - -6.9
     - +27.1
   * - Setup at SS, sign-off (ps)
     - -27.4
     -
     - +33.3
   * - Hold at SS / FF, flow's report (ps)
     -
     - +37.8 / +13.7
     - +30.2 / +12.4
   * - Hold at FF, sign-off (ps)
     - +13.3
     -
     - +12.0
   * - Placement overflow (tracks)
     - 0 (at 833 ps)
     - 20
     - 0
   * - Cell area, routed (um2)
     - 6,037 (at 833 ps)
     - 6,124
     - 6,418
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, routed
     - 49,321 (at 833 ps)
     - 49,332
     - 49,760
   * - Flops
     - 4,963
     - 4,963
     - 5,797

The sign-off figures of ``skew-1-bank`` come from the slack, electrical and
clocks groups on its final DEF, and those of ``probe-1`` from the probe. The rest of sign-off (routing, antennas, power,
IR drop, DRC and LVS), the bank's views in the top and flat timing across the
engine were not run with this layout.

Front-end datapath at 769 ps
----------------------------

The divider now forms three times the divisor once for each event. Lane
stage 2 retires one quotient bit (bit 15) and, beside it, adds the divisor to
twice itself into a 27-bit register. That triple travels with the event next
to the divisor through stages 3 to 8. Stages 3 to 9 retire two bits each, so
every one of their three compares (four times the remainder against the
divisor, twice the divisor and the triple) has two operands and no carry-save
row ahead of its carry network. Stage 10 retires bit 0 and keeps the
crossed-book select of release 1.3. The lane still takes 14 cycles, and the
share is the same, bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - Capture edge
     - Divider register
   * - T+1
     - divisor, remainder and quotient bit 16 (decode)
   * - T+2
     - quotient bit 15, three times the divisor
   * - T+3 to T+9
     - two quotient bits a stage (bits 14 to 1)
   * - T+10
     - quotient bit 0, or a share of 32,768 on a crossed book

The triple costs a 27-bit register in stages 2 to 8, 756 flops over the four
lanes. Synthesis builds smaller carry networks around them: the netlist of run
``triple-1-frontend`` has 49,337 cells and 7,195 um2 against 49,633 cells and
7,038 um2 before, so the area grows by 2% while the cell count falls.

The stage 10 share register is doubled. Each bit of the share selects one
row of the 33-bit spread in the microprice product, so one register drove 34
loads through a buffer. Each copy now drives half of every row.

The lane's advance register now samples ``evN_advance`` alone, and the lane
reset masks its output. The lane reset register holds the partition's ``rst``
of the cycle before, so the lane's advance is the same in every cycle as with
the reset on the register, and ``evN_valid`` and ``inN_ready`` are still 0 in
every cycle of the lane reset. The port input now reaches its register with
no gate in between.

The layout scripts keep the datapath's margin through the clock tree and
hold repair, and keep the outline:

* Setup repair at placement aims 30 ps past zero. The clocks are ideal there,
  and each divider step is launched and captured by the trees of two different
  lane gates, which end 25 to 50 ps apart once the tree is built.
* Setup repair after global routing and in the ECO aims at 12 ps, and the hold
  repair of both stages keeps that margin: it takes setup slack from a path
  only down to 12 ps.
* The 74 clock gates of the lanes and the weights stand in a box 12 um wide
  and 48 um tall beside the clock pin. In a square box, and in boxes up to
  three times as tall, the gated clocks that leave it westward overflowed M2
  in the placed congestion estimate.
* The floorplan holds the width at release 1.3's 29.376 um. Under the rule of
  68% the triple's registers would have widened the partition by two sites,
  so its cells now start at 69.5% of the core.

Divider
~~~~~~~

Cause. In the 1.3 layout at 769 ps, 265 divider endpoints miss by up to
43.6 ps (``probe-1``). The three-divisor compare is a sum of three operands,
so a carry-save row sits ahead of its 27-bit carry network on the path that
selects the new remainder. Synthesized at 769 ps, the same stage still misses
by 2.6 ps in synthesis's own estimate, and the layout then loses two more
amounts. The trees of two lane gates end up to 35 ps apart on one step
(launch at 283.2 ps, capture at 247.7 ps in ``base-1-frontend``), which
placement, with ideal clocks, did not see. Hold repair after routing puts
delay cells on remainder inputs, because digit 0 passes four times the old
remainder to the new one through the select alone, and each such cell takes
the setup slack of the long path through the same pin down to zero. In
``margin-2-frontend`` a 42 ps buffer on ``remainder[24]`` left +3.5 ps.

Fix. The triple is formed once per event, so each compare has two operands,
and stage 2, which retires one bit, has time to form it. Placement repair
aims past the skew between gate trees, and hold repair after routing keeps
12 ps of setup.

Microprice multiplier
~~~~~~~~~~~~~~~~~~~~~

Cause. The 1.3 layout at 769 ps misses on four endpoints of the stage 13
final add, by up to 19.3 ps (``probe-1``). That netlist was synthesized at
833 ps. Synthesized at 769 ps the final add meets (+12.7 ps in
``base-1-frontend``). In the runs that followed, the stage 11 product was the
tightest part: each share bit drove its 34 loads through one buffer, 68 ps
with a slew of 124 ps into the first row of full adders (+14.0 ps,
``margin-1-frontend``).

Fix. Each copy of the share register drives half a row without a buffer. The
layout settings above keep the margin through the clock tree.

Results
~~~~~~~

Slacks are at SS in the sign-off command's reading of each layout, except the
row of ``base-1-frontend``, which is the flow's own reading of its routed
database. Each run names the path of its worst endpoint.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Class
     - Run
     - Setup (ps)
     - Worst path
   * - divider
     - ``probe-1``
     - -43.6
     - ``g_lane[1].u_lane.u_divider.g_stage[1].divisor[0]`` to
       ``g_stage[2].remainder[24]`` (stage 3 to 4)
   * - divider
     - ``base-1-frontend``
     - +1.4
     - ``g_lane[3].u_lane.u_divider.g_stage[2].divisor[0]`` to
       ``g_stage[3].remainder[22]`` (stage 4 to 5)
   * - divider
     - ``outline-3-frontend``
     - +26.5
     - ``g_lane[1].u_lane.u_divider.g_stage[2].divisor[1]`` to
       ``g_stage[3].remainder[10]`` (stage 4 to 5)
   * - microprice
     - ``probe-1``
     - -19.3
     - ``g_lane[0].u_lane.u_microprice.sum_12[0]`` to ``microprice[31]``
       (stage 12 to 13)
   * - microprice
     - ``base-1-frontend``
     - +12.7
     - ``g_lane[3].u_lane.u_microprice.sum_12[0]`` to ``microprice[29]``
       (stage 12 to 13)
   * - microprice
     - ``outline-3-frontend``
     - +40.9
     - ``g_lane[1].u_lane.u_microprice.sum_12[0]`` to ``microprice[30]``
       (stage 12 to 13)

Hold on these paths in ``outline-3-frontend`` is at least 23.9 ps (divider)
and 24.7 ps (microprice) at SS, and 7.9 ps and 6.4 ps at FF, where the worst
paths are scan links. The flow's routed reading of the same database puts the
divider at +22.1 ps and the microprice at +33.1 ps. SLVT cells are 12.6% of
the 65,527 cells (11.0% in ``base-1-frontend``), the placed congestion estimate shows no overflow
(3 tracks before), and the router leaves no violations.

The outline is release 1.3's, 29.376 x 409.320 um, at 71.5% utilization
after placement and 81.1% after routing.

In ``outline-3-frontend`` sign-off's slack check fails on four endpoints
alone, the enables of the skid's slice gates behind ``in2_valid`` (-8.3 ps at
SS). They belong to the ingress, a class of its own. The ``evN_advance``
inputs meet by 10.3 ps at SS.

The ingress and the top at 769 ps
---------------------------------

The lanes' inputs leave the book builder 375 ps after the top's mean clock
arrival and pass one port buffer in the west port column straight into the
front end's skids. The skid registers and their slice clock gates are
clocked by the front end's own tree, so the lane window lies between two
clocks: the budget's reference, which is the top's register tree, and the
front end's capture, which is the front end's clock pin plus about 270 ps
of its own tree at SS and 155 ps at FF. Setup at SS is set by the valid
inputs, which also reach the slice gates' enables, and hold at FF by the
data inputs, whose path is a port buffer and a wire.

Cause
~~~~~

From the root, the release's register tree is LVT cells on short wires,
while the front end's capture runs through three BUFx12 on long wires and
then through its own tree, which also has a large share of wire. Wire delay
changes less between the corners than cell delay. In ``base-1`` the
register tree is 1.77 times slower at SS than at FF and the capture only
1.68 times, so a capture that leads the reference at SS falls behind it at
FF, and the two corners ask for opposite moves of the tree.

We measured the window on ``base-1``'s clock tree with its lane hold cells
taken out, moving the register tree one LVT delay cell at a time
(``ingress-1``). Each cell costs the lane data 25.5 ps of setup at SS and
gives 13.4 ps of hold at FF, and setup at SS plus 1.92 times hold at FF
stays at +3 ps at every count. The window is closed before any margin,
wherever the register tree goes, and the valid inputs want the front end
about two cells later than the data do. ``base-1`` put five delay cells
ahead of the register tree and 5,679 hold buffers into the port column,
about seven a lane input, and still missed setup at SS by 6.6 ps.

.. list-table:: Clock arrivals at the lanes, routed, flow's extraction (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Reference, SS
     - Capture, SS
     - Reference, FF
     - Capture, FF
   * - ``base-1``
     - 550.9
     - 534 to 608
     - 298.1
     - 302 to 343
   * - ``ingress-6``
     - 646.4
     - 594 to 678
     - 380.1
     - 334 to 379

The reference is the mean clock arrival of the top's registers. The
capture is the front end's pin, early to late, plus the front end's own
arrival at its skid registers. In ``base-1`` the capture trails the
reference by about 20 ps at SS and 24 ps at FF, and in ``ingress-6`` it
leads by about 10 ps at SS and 24 ps at FF. From the root, the register
tree is now 1.65 times slower at SS than at FF and the capture 1.75 times.

Redesign
~~~~~~~~

Two arrangements were judged on these numbers before either was built.

A clock pin of its own for the skids and the ready register, fed like a
register leaf of the top, would make the capture scale like the reference.
The skids' head registers then hand every event to the lanes' decode stage,
which stays on the other pin. In ``base-1``'s front end the head registers
reach 1,728 endpoints (the decode stage's registers and their scan links),
1,550 of them with under 40 ps of hold at FF while both are on one clock,
and the decode stage has 10.6 ps of setup at SS, so the two pins would have
to stay within a few picoseconds of each other at both corners. That is the
same window moved inside the front end, with some 1,600 hold cells there
instead of in the port column. The valid inputs also
reach the slice gates, which clock the data registers, so one pin cannot be
early for the data and late for the valid. This arrangement was not built.

Matching how the two paths scale was built. The top's clock tree, with its
target cell and its delay cells, is made of SLVT buffers, whose delay
changes less between the corners than that of LVT ones, so the reference
now scales less than the capture. On one placement this alone opened the
data window from 1 ps to 37 ps, and RVT cells in the front end's chain
another 6 ps (``ingress-1``). Every partition pin is fed from the net below
the tree's target cell, and the register tree hangs below the same net
behind delay cells of its own, so a change of the target moves the capture
and the reference together. The number of those delay cells is chosen on
both corners at once, from a table of every count from 0 to 14 that the
clock-tree log keeps: setup at SS less 10 ps and hold at FF less 6 ps, of
the lane data and the valid inputs.

Three changes follow from the window. The valid inputs get the LVT BUFx4
in the port column, as the bank records do, because they set how late the
front end may be clocked, and the data inputs keep the RVT BUFx2 because
they set how early. The front end's lane budgets are derived again from
this tree (table below), so that the front end no longer puts about 86 ps
of hold delay at SS behind each valid input. The banks follow the register
tree: each bank pin gets the delay cells that give the paths across its
edge the most slack, setup at SS against hold at FF less 10 ps.

.. list-table:: Lane window at the clock stage of ``ingress-6``, by register-tree cells (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Cells
     - Data setup, SS
     - Data hold, FF
     - Valid setup, SS
     - Valid hold, FF
   * - 9
     - 117.0
     - -24.2
     - 56.6
     - -5.1
   * - 10
     - 95.3
     - -11.7
     - 34.9
     - 7.5
   * - 11 (chosen)
     - 73.6
     - 0.8
     - 13.1
     - 20.0
   * - 12
     - 51.8
     - 13.3
     - -8.6
     - 32.5

The table is read on placement parasitics before repair. At 11 cells a
lane data bit needs a hold cell only where it falls a few picoseconds
short: the port column takes 519 SLVT BUFx3 on the 840 lane inputs,
against 5,679 in ``base-1``. Each cell of the register tree moves
the window by about 22 ps at SS and 13 ps at FF, so one cell more would
leave the valid inputs short at SS and one cell less would cost most data
inputs one hold cell.

Tree shift
~~~~~~~~~~

The top of ``ingress-5``, whose front end had the lane budgets but not yet
the others, was routed three times on one placement with the register tree
behind 11 cells and the bank pins behind 6, 3, 4 and 5. Only the number of
target cells changed.

.. list-table:: Routed top with the tree's target moved, flow's reading (ps)
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Run
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Lane hold cells
     - Router violations
   * - ``ingress-5``, target 0 cells
     - +8.1
     - +14.7
     - +9.0
     - 87
     - 0
   * - ``ingress-5``, target 1 cell
     - +7.0
     - +16.4
     - +6.6
     - 545
     - 0
   * - ``ingress-5``, target 2 cells
     - +3.2
     - +11.6
     - +9.9
     - 672
     - 0

The worst setup is a valid input at 0 and 1 target cells and ``in3_ready``
at 2. With the banks still fed from the root (``ingress-4``), one target
cell less cost the records of banks 0 and 3 35 ps (-34.7 ps at SS), which
is why every partition now hangs below the target.

The same was done on the release layout (``runs/shift-1-engine.rst``): the
top of ``signoff-12`` routed again from its placement with 0 and 2 target
cells, the register tree's delay and the banks' delay cells chosen afresh,
and read by the final timing as sign-off reads it.

.. list-table:: Release top with the tree's target moved, final timing (ps)
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Run
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Lane hold cells
     - Router violations
   * - ``shift-1``, target 0 cells
     - +23.3
     - +17.8
     - +5.5
     - 13
     - 0
   * - ``entry-1``, target 1 cell (the release top)
     - +18.0
     - +12.9
     - +6.3
     - 6
     - 0
   * - ``shift-1``, target 2 cells
     - +16.2
     - +8.1
     - +9.0
     - 104
     - 0

Partition budgets
~~~~~~~~~~~~~~~~~

A partition budget is the top's part of a path, counted from the
partition's mean clock arrival. We read it as the partition's budget plus
the partition's own slack on a pin class, less the top's slack on the same
class through the partition's views, both in the flows' routed readings, at
SS for the late edges and at FF for the early ones. For the front end:

.. list-table:: Front end's budgets against the top's part (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pins
     - Old budget
     - Top's part, ``ingress-5``
     - Top's part, ``ingress-6``
     - New budget
   * - ``inN_data``, late
     - 450
     - 488
     - 523
     - 525
   * - ``inN_valid``, late
     - 450
     - 475
     - 471
     - 480
   * - ``evN_advance``, late
     - 683
     - 582
     - 584
     - 620
   * - ``inN_ready``, late
     - 440
     - 497
     - 521
     - 525
   * - ``inN_data``, early
     - 40
     - 39
     - 33
     - 30
   * - ``inN_valid``, early
     - -30
     - 33
     - 26
     - 25
   * - ``inN_ready``, early
     - 0
     - -15
     - -8
     - -15

The ``evN_advance`` budget was derived at 833 ps and overstated the top's
part by about 100 ps. On the new budgets the front end's own routed reading
went from -43.8 ps at SS, on ``ev2_advance``, to +1.6 ps. The bank's budgets
were not read again in this way.

Other classes at the top
~~~~~~~~~~~~~~~~~~~~~~~~

In ``ingress-6`` the paths across the banks' edges keep at least 17.0 ps of
setup at SS (the records of bank 3 at the east ports) and 33.6 ps of hold
at FF. The paths from the crossbar's queues into banks 1 and 2 keep 61 and
33 ps at SS, the crossbar's advance into the lanes 37.5 ps and the events
into the crossbar's entries 132 ps, with 13.5 ps of hold at FF. The ring
crossings keep their bound of one core cycle (769 ps) and meet it by at
least 81.8 ps. The flow reads +11.1 ps of setup at SS and +15.4 ps and +7.8 ps of
hold at SS and FF over the whole top, with no router violation, and the
sign-off command reads +13.1 ps of setup at SS (``in2_valid``) and +10.0 ps
and +8.4 ps of hold at SS and FF, and passes its slack, electrical and
clocks groups.

Fences and overflow
~~~~~~~~~~~~~~~~~~~

The west and east port columns are two fences, each its own region and
group, so a cell that repair puts on a lane net can only be legalized in
the west column, and a record's cell only in the east one. The placement
estimate of ``ingress-6`` reads 13 tracks of overflow on 12 edges (5 in
``ingress-5``, 26 in ``base-1``), at the mouths where the records of banks 1
and 2 turn into the band. Its global routing ends with no
edge over capacity. The top does not yet place without overflow.

Partition budgets
-----------------

Each partition budget is the part of a top-level path that lies outside the
partition. The top's part is absolute time, so at 769 ps the bank kept its
budgets and its own part shrank by 64 ps (section Bank at 769 ps). The front
end's budgets were read again from the routed top, because the ``evN_advance``
budget of the 1.2 GHz grade overstated the top's part by about 100 ps and the
lanes' offset changed with the top's tree (section The ingress and the top at
769 ps). The interface gives every budget.

Layout
------

The west and east port columns of the top are fences of their own, so that no
port cell can be legalized across the die. The bank and the front end place
with no global-route overflow. The top's estimate still reads a track or a few
at the mouths' corners, depending on the seed (``runs/mouth-2-engine.rst``),
and routes with no violation, so that item stays open. The flow's final timing
reads each routed level as the sign-off command does, one corner a session on
the same extraction, and CI's routed check holds that reading
(``runs/final-timing-1.rst``).

Spare cells
-----------

Every level carries clusters of 23 spare cells, about 1% of its cells, spread
over the logic so that every cell has a cluster within 25 um (front end),
40 um (bank) or 50 um (top), with inputs tied and outputs open, so that a
later fix can be made in metal alone. The floorplan note gives the mix and the
spacing. The spare flops are clocked but stay out of the scan chains, and
equivalence, scan and the cell figures count the spares apart.

Design decisions from model checking
====================================

Two Murphi models (``make model``) check the bank's read-modify-write
pipeline at two keys and the crossbar at two lanes, two banks and two
instruments of one bank. Neither found a fault in the design as specified.
Mutated copies of each show that they would: a start rule that bars only
t-1 and t-7 (finding R1), a pipeline without the s-4 and s-6 merges
(finding R2) and a timestamp forward that carries the event's own
timestamp instead of the written one all give a record that differs from
the reference, an advance rule that ignores the cycle's own push overflows
the ingress skid, and a fixed arbiter priority breaks fairness. The
Protocol models document in model/ gives their sizes, run times and what
they leave out.

The models settled these points, which the RTL follows:

* Every valid update reads the decay SRAM, whatever its elapsed time, so the
  read enable stays off the elapsed-time path. An update sees the decay word
  present at its own lookup edge, and a ring access never shares that edge.
* A ring access to the decay table takes the first edge without a lookup.
  Under the start rule that is at most one edge late, so ``dcy_ack`` comes
  within 4 cycles of ``dcy_req``.
* Among in-flight updates of one key the latest merge wins (s-2 over s-4
  over s-6), because a newer update already holds the older ones. Only
  updates started at s-2 to s-6 can forward a timestamp; older ones have
  written.
* The crossbar's ``evN_advance`` counts the same cycle's push and pop, the
  queue takes a write only below its depth before that cycle's dispatch, and
  the round-robin pointer moves to the lane after the granted one.
* Order is checked per lane and instrument only. With lane 1 sending X to a
  busy bank 1 and then Y to an idle bank 0, Y leaves first (finding R7).

Each counterexample is a bench case: the same key three cycles after an
event (held to four by the dispatcher), the same key at start distances 4
and 6 (``+test=same_key``), and two reordered events of one key back to
back after a newer one (``+test=same_key``: stored time 200, then 100 and
150, where the second must see 200 forwarded and keep it).

RTL freeze
==========

The RTL is frozen at commit ``163ec68``. Every level has since been routed,
streamed and taken through the sign-off command from that RTL, and the bench
covers all of its lines and branches. The last two changes before the freeze
came from the project's own netlist checks: the ring node's delay line now
clears in reset, and the partitions' scan chains reach the top's scan
outputs. A later change to rtl/ needs a reason from a report, a review finding
or a failing test, and is listed in this section with that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - ``cef2eda``
     - each 16-bit slice of a front-end skid entry has its own clock gate
     - the top's sign-off (``signoff-2-engine``) missed setup by 6.6 ps at SS from
       ``in0_valid`` to the gate of a whole entry, clocked 200 ps ahead of its
       registers
   * - ``f4bfbfa``
     - the configuration bus's request and response registers run on gated
       clocks
     - the idle-power check read the top's own cells at 16.0% of full load,
       45% of it in those registers

Release 1.3 changes the RTL after hand-off, so the change is an ECO and the
frozen RTL stays as it is. The patch ``eco/crossed_book_rtl.patch`` adds the
crossed-book select of the Microprice section to ``ofi_frontend_divider`` and
``ofi_frontend_lane``. Its reason is a change of the rule, not a report. The
bench and model change is ``eco/crossed_book_bench.patch``, and ``make eco``
applies both to a copy of the sources under the build folder.

The outlines in the Regions and Outlines sections above are the frozen
floorplan: a die of 417.312 x 409.320 um, banks of 179.280 x 171.720 um and a
front end of 29.376 x 409.320 um. The banks had 192.240 um until the state
SRAMs moved into columns (runs/floorplan-2-bank.rst); the RTL did not change
for it.
