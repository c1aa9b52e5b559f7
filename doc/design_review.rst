==================================
Reticulum-OFI engine design review
==================================

Before design work the plan was reviewed by working concrete cases through it:
area and pin counts, timing budgets, clocks, power and the design's own
hazards. Each row gives a fault that a case showed, its severity, the fix that
the design now carries and the testbench run, model or run record that covers
it. Rows R1 to R8 come from the review of the plan, rows S1 to S4 from a
second review of the timestamp rule, the ring node and the reset scheme, and
rows P1 and P2 from a review of the port columns, the front end's lane budget
and the skid's slice gates, rows F1 to F9 from a review of the bank's
SRAM columns and its record pin plan, held before the engine was first routed
on the new banks, and rows E1 to E3 from a review of the release 1.3 change
(a bid share of one half on a crossed book) and its ECO plan, held before the
first ECO run. That review also worked the columns' area, power
and hold in ``route-11-engine`` and found no fault there. The west column's
rows are 56% full and the east column's 15%, every lane's cells stand within
20 um of its pin, each column's rails reach an M5 strap and an M7 pair of
their own rail, and hold is met at FF. The Murphi models are run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 27 21 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The first start rule allowed starts 3 or 5 cycles apart. A bank that started key B at 0 and then a burst of key A from 3 settled at three updates in eight cycles, and the update at 8 read stale state because its producers at s-3 and s-5 were outside the forward set.
     - high
     - An update starts at t only if none started at t-1, t-3, t-5 or t-7, so all updates in flight share one parity.
     - +test=same_key (one event, then a burst 1, 3 and 5 cycles later), model bank_pipeline (a start allowed in any legal cycle), the figures of +test=workload and +test=random
     - passes
   * - R2
     - One instrument started at 0 and 6. The update at 6 read at 7, before the write at 8, and at its loop mux (12) the result of update 0 was in no register, so it was missed and then overwritten at 14.
     - high
     - Each producer in flight is merged where its result appears: s-6 from the write-data register at s+2, s-4 from the result register at s+3 and s-2 in the loop mux at s+4. Timestamps come from a seven-deep forward register.
     - +test=same_key (start distances 2, 4 and 6), model bank_pipeline
     - passes
   * - R3
     - With truncation an accumulator of -1 stayed at -1 for any d while +1 decayed to 0, and an EMA at d = 0xFF00 ignored rises under 256 LSB but followed falls. Q0.16 could not hold 1.0, and 2^16 - d needed 17 bits at d = 0.
     - high
     - Both recurrences round to nearest, with the constant in the carry-save tree. The table stores the complement so that d = 1.0 is exact, and the specification states the dead band of the 32-bit EMA. More fraction bits in more SRAMs were not taken, because the 32-bit values and the SRAM count are fixed.
     - +test=arith (d = 0, d = 1.0 and d just below 1.0, rising and falling steps of both signs)
     - passes
   * - R4
     - Every lane was stalled when ``rst_n`` fell. The closed stage gates gave the front end no edge during the reset, its valid bits stayed 1, and the old events were released onto the swept state. At power-up the gate enables were unknown.
     - high
     - The reset is ORed into each clock-gate enable, and valid bits, skid pointers and control registers are on the ungated clock.
     - +test=core_reset (reset in mid-traffic with every lane stalled), the four-state run after reset, +test=idle (no record and no toggling output while every stage gate is closed)
     - passes
   * - R5
     - Instrument 5 came on lanes 0 and 1 in one cycle with timestamps 1,000 and 990, lane 0 first. The elapsed time of 2^48 - 10 wiped the key and moved its time back. After the sweep a key's first event was aged by its whole timestamp.
     - medium
     - A reordered event is not aged (d = 1.0) and keeps the stored time. A seen bit, cleared by the sweep, forces d = 0 on a key's first update. The reorder test became the window of S2.
     - +test=reorder, +test=core_reset (first event after the sweep)
     - passes
   * - R6
     - A ring write raised its request, the core wrote and acknowledged, and ``rst_n`` fell before the ring side sampled the acknowledge, so the ring reported an error for a write that was done. With a short ``rst_n`` the ring side missed the reset and the core performed the access twice.
     - medium
     - The core half of the handshake is reset only by the core-clock copy of ``ring_rst_n`` and alone decides. An access not issued when the core is in reset is answered with an error and not performed.
     - +test=reset_in_access (core reset in each cycle of an access, and both resets together), +test=ring_reset (ring reset alone in mid-access)
     - passes
   * - R7
     - Lane 0 sent A to a bank with a full queue and then B to an idle bank. B's record left about 11 cycles before A's, so a testbench that checked lane order on all records failed a correct design.
     - medium
     - Order is guaranteed per lane and instrument only, and the testbench checks only that.
     - the scoreboard's order check in all runs, model crossbar (order and deadlock freedom at two instruments of one bank)
     - passes
   * - R8
     - Each horizon is worth about 32,000 cells, so a first synthesis 4% under the estimate would set ``HORIZONS`` to 5. The state word (160 bits), the decay word (80 bits) and the record (379 bits) then no longer fit the macros or the pins.
     - medium
     - ``HORIZONS`` is set from the first synthesis and placement before the floorplan is frozen. The specification gives the memories for 5 and 6 (fakeram7_256x256 for state, fakeram_256x128 for decay, seven SRAMs a bank). ``HORIZONS`` was set to 6 from the first synthesis.
     - the run record *First synthesis of every level*, section Size and HORIZONS
     - done, 6 horizons
   * - S1
     - A key stored at 1,000 received events at 990 and 995 back to back. The forward passed the first event's timestamp, so the second saw an elapsed time of 5, decayed the key and wrote 995 over 1,000.
     - high
     - The forward carries the written timestamp of the newest update of the key in flight, with the seen bit set.
     - +test=same_key (stored time 200, then events at 100 and 150 back to back), model bank_pipeline
     - passes
   * - S2
     - After the 48-bit timestamp wrapped or the counter restarted, every event looked older than the stored time and was not aged, so the state of every instrument froze at d = 1.0.
     - high
     - Time is compared modulo 2^48. Only an event up to 2^24 ticks older than the stored time counts as reordered, and any other one decays by (ts - last) mod 2^48 and writes its own timestamp.
     - +test=reorder (wrap and restart of the counter)
     - passes
   * - S3
     - The ring node had no rule for an engine word that arrived during an access, nor for an answer that met a passing word.
     - medium
     - Every word is delayed by 8 ring cycles and an answer takes its request's slot. An engine word that arrives during an access is answered busy and not performed.
     - +test=ring_stream
     - passes
   * - S4
     - A core reset could clear a bank's pending decay write after the access was issued, so the ring reported success for a lost write, or it could clear the bus in mid-handshake, which then never completed.
     - high
     - The configuration bus, its return path and the banks' pending decay access are reset only by the core-clock copy of the ring reset, so an issued access completes during ``rst_n``.
     - +test=reset_in_access, +test=core_reset
     - passes
   * - P1
     - The front end's lane budget of 450 ps is the top port's 375 ps, 25 ps of port buffer and wire and 50 ps of derate, so it leaves nothing for the delay cells that its 40 ps early edge makes the top put on the same path. With the top's minimum input delay of 0, every lane needs about 50 ps of cells at FF, and they cost about twice that at SS. In ``route-11-engine`` ``in3_valid`` passed its port buffer (28.0 ps) and six delay cells (125.1 ps) and missed setup at SS by 37.8 ps. In ``signoff-6-engine`` ``in2_valid`` missed by 39.6 ps, and by 11.4 ps in flat timing.
     - high
     - The valid inputs, which reach the slice gates, get no delay cells at the top. Their early budget at the front end is 30 ps before its mean arrival, and the front end's hold repair puts their delay on the branches to the three registers that they feed, with the nets into the gate enables held from it. The data inputs keep the top's delay cells, now SLVT BUFx3 (11 ps at FF for 18 ps at SS).
     - ``signoff-7-engine`` (setup +6.6 ps at SS, hold +8.1 ps at FF), flat timing of ``signoff-7`` (setup +1.9 ps at SS), and ``route-12-engine`` to ``route-16-engine``
     - passes
   * - P2
     - ``out0_valid`` and ``out3_valid`` also feed the top's status counters, so their nets hold a second load, and the port buffer pass, which takes only nets with a single partition pin, skips them. In ``route-11-engine`` ``out0_valid`` is driven straight from ``u_bank0/out_valid`` over 43 um of wire that also runs into the band, and ``out3_valid`` leaves through a general hold cell in the band's rows, 17 um from its pin. The specification gives a buffer of the top at every record port of banks 0 and 3, which are 888 ports, and the columns hold 886.
     - low
     - The output port buffer stands on the port's side of any net that a partition pin drives, with the counters' branch left on the bank's side, and the port column takes in no driver that also feeds other logic. The columns hold 1,728 buffers.
     - ``route-16-engine`` and ``signoff-7`` (the placement log counts 1,728 buffers). No check covers it, since the electrical check passed without them.
     - passes
   * - F1
     - The east port column ties its M5 supply pair (x = 415.800 and 415.992 um) to every rail with a via stack, whose M4 pad blocks each M4 track within 0.048 um of a row boundary, 15 of every 45 tracks. The records of banks 0 and 3 cross the pair on M4 to their port buffers, and 156 of each bank's 444 record pins sat on a blocked track.
     - medium
     - The bank's record pins take only M4 tracks at least 0.048 um from a row boundary. Rows meet rows at both orientations, so one set of pins serves R0 and MX.
     - ``route-17-engine`` (the first route on the new banks, 0 router violations), the pins' list in the bank's floorplan log (444 pins on 2,252 free tracks)
     - passes
   * - F2
     - The bank was 30,786 um\ :sup:`2` against its goal of 30,800, and its width follows from the synthesized area. About 11 um\ :sup:`2` more cells would have widened it by 0.432 um to 30,860 um\ :sup:`2` without a warning.
     - medium
     - The floorplan stops with an error when the outline exceeds 30,800 um\ :sup:`2`.
     - the bank's floorplan log (``outline:`` line) and the die-area goal of ``signoff-8-bank``
     - passes
   * - F3
     - The clock tree stage put all 444 record buffers of a west bank at one point of its mouth (the channel's west edge), where placement had already left repair chains and the placement estimate overflowed (capacity 21, usage 22 at 221.2, 190.1 um).
     - medium
     - Placement holds the records of banks 1 and 2, so that it builds no chains at the mouths, and the clock tree stage puts one buffer on each in rows over the channel beyond the mouth's blockage, the longest wire nearest it, instead of at one point. The mouths get no M5 or M6 straps.
     - ``route-20-engine`` and ``signoff-8-engine`` (0 router violations, records' setup at SS); the top's placement estimate still reads 2 tracks at single cells in ``signoff-8`` (README, Open items)
     - passes, with the estimate open
   * - F4
     - The bank's record budget was 450 ps, but the top spends 466 ps on the records of banks 0 and 3 (415 ps outside, a 50.7 ps port buffer and wire). A bank that met its own budget could miss at the top by 16 ps.
     - medium
     - The bank's record output budget is 470 ps in its constraints and sign-off configuration.
     - ``signoff-8-bank`` (slack at the new budget) and ``signoff-8-engine``
     - passes
   * - F5
     - 323 of the middle channel's 726 free vertical tracks are M3, which has about twice M5's resistance. A record of bank 1 held on M3 for its 178.9 um run would see about 90 ps of wire delay against about 53 ps on M5.
     - medium
     - No change. The routed top is judged on the records' real layers.
     - ``signoff-8-engine`` (setup and slew on the records of banks 1 and 2)
     - passes
   * - F6
     - ``scan_out[35]`` stood 0.48 um from the east port column's M7 pair, which the pin keep-outs did not list, against the intended 0.7 um.
     - low
     - The south pins end 2 um short of the east port column.
     - the top's floorplan of ``route-20-engine``
     - passes
   * - F7
     - ``out_valid`` had no record buffer beside the OFI column (443 buffers for 444 record pins).
     - low
     - ``out_valid`` gets its buffer with the data bits.
     - the bank's placement log (444 record buffers)
     - passes
   * - F8
     - The specification's floorplan sections still gave the 192.240 um bank, the 443.232 um die, the old regions, M6 record pins and 770 channel tracks.
     - low
     - The Regions, Outlines and Pins per edge sections describe the columns, the strip and the record pin plan, with the channel's 726 free tracks.
     - this document set
     - passes
   * - F9
     - The strip was described as 1.296 um, but the OFI column's edge snaps down to 177.730 um, so the strip is 1.550 um to the die edge. The record pins were described as spanning 2 to 169.7 um, where they run from 11.4 to 160.3 um.
     - low
     - The specification gives the strip as 1.55 um. The record pins now spread over the free tracks from 2 to 169.7 um.
     - this document set
     - passes
   * - E1
     - The ECO plan named a bench and model patch that did not exist yet. The 1.2 model weights a crossed book by size, so for bid 10,000, ask 9,990 and sizes 300 and 100 it expects 9,993 where the patched RTL gives 9,995. Its rounding-boundary generators also aim at fractions that a crossed book can no longer reach, because the product is then a multiple of 2^15.
     - medium
     - The bench and model patch in ``eco/`` takes q = 32,768 on a crossed book, checks the specification's table in the model's self-test and on every lane, and keeps the rounding-boundary events uncrossed.
     - ``+test=crossed`` and the model's self-test rows; the 1.3 bench fails on the 1.2 netlists and the 1.2 bench on the ECO'd one (``runs/eco-crossed-1.rst``)
     - passes
   * - E2
     - The plan had no check that the ECO'd netlist equals the patched RTL. Buffer and inverter swapped in one lane would clear the share of every uncrossed book, and that netlist would pass placement, routing, extraction and the top's timing.
     - medium
     - The ECO has sign-off configurations of its own for the front end and the engine, with the locked limits, a frozen table and goals on the frozen figures. The equivalence check proves the ECO'd netlist equal to the patched RTL synthesized afresh, the bench runs on that netlist, and flat timing reads the ECO'd front end's netlist and parasitics.
     - ``ofi_frontend-eco`` and ``ofi_engine-eco`` in ``signoff-9``, ``make eqcheck-ofi_frontend-eco``, flat timing with ``ECO=1``; the top's DEF by ``make check-eco-engine`` (``runs/eco-crossed-1.rst``)
     - passes
   * - E3
     - No case cleared quotient bit 16. Bid 10,000, ask 9,990, bid size 5 and ask size 0 gives q = 65,536 and mp = 9,990 in release 1.2 and q = 32,768 and mp = 9,995 in 1.3. The corner books had no crossed book with a zero size, and the random run reached one about once in 10^5 events.
     - low
     - The specification's table has that book and its mirror (bid size 0, ask size 5). The bench's crossed run sends crossed books with no ask size and with no bid size on every lane.
     - ``+test=crossed``: books crossed with no ask size at the largest crossing and by one tick at the bottom, and with no bid size near the largest crossing, on every lane
     - passes

A row passes when every bench run that covers it ends with BENCH PASS in
the simulator that sign-off uses and in the four-state simulator, and the
models that cover it find no error. The four-state run after reset is the
bench's ``+test=xcheck`` from a random start state.
