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
first ECO run. Rows G1 to G12 come from a review of the plan of the 1.3 GHz
grade (the specification's section The 1.3 GHz grade), whose cases were
worked on the released 1.3 layouts timed at 769 ps (run ``probe-1``) with
further timer queries on the same databases at SS and FF, in ps at SS unless
a row says FF. It came after a first trial layout of the unchanged RTL at
769 ps (``base-1``) and before the first layout of the plan. That review also worked the columns' area, power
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
   * - G1
     - The bank's true loop fails in both of its stages: ``result_ofi[4]`` to ``u_ofi_sum_q.q[11]`` reads -17.1 and ``u_ema_carry_q.q[8]`` to ``result_ema[16]`` reads -22.7, so rebalancing the compressor tree between the two stages cannot close them. The forward select is already merged into the Booth row gates (OAI22 and NOR2, 86 ps on the first path), and the recoded operand is d, not the loop value, so moving the select ahead of the recoding gains nothing. Balancing the two ends removes only the nominal skew (11.3 and 15.1 ps). The 5% derate on the separate gate branches (``g_stage[5]`` and ``g_stage[6]``, about 23 ps, 7.7 ps credited) stays, which leaves -5.8 and -7.6 ps.
     - high
     - Each multiplier has its own copy of the digit registers, the Booth sign corrections and the rounding ride in bits of the rows that are always zero, so the OFI's second cycle adds one row, and the result registers' tree starts one buffer later (about 10 ps of useful skew). The bias was not moved a cycle ahead.
     - ``loop-1-bank``, ``clock-1-bank``, ``skew-1-bank`` (first cycle +41.5 ps, second +27.1 ps), ``signoff-11`` and ``signoff-12``
     - passes
   * - G2
     - 108 of the 352 endpoints filed as recurrence are the price product, which lies outside the loop: ``price_one[2]`` to ``u_price_sum_q.q[35]`` (-27.4, the bank's worst) and ``event_price[19]`` to ``u_price_carry_q.q[31]`` (-27.2). Forming rows a stage earlier puts the row logic (163 ps behind ``price_one``, a 30-load buffer, OAI22 and XNOR2) behind the decay SRAM, where ``price_two`` has +136.2 and ``state_one`` +87.7 ps. That gives -27 and -75 ps.
     - medium
     - The price product is a class of its own. The EMA's constant takes a free bit of price row 8, so the price tree has nine rows like the loop's, and the digit registers are copied. No rows moved a stage.
     - ``skew-1-bank`` (price product +52.3 ps), ``signoff-11`` and ``signoff-12``
     - passes
   * - G3
     - The stamp read path has no forward compare left to move. ``ofi_bank_elapsed`` already subtracts the forwarded and the stored timestamp in parallel and selects after the register. ``u_ts_odd`` ``rd_out[0]`` to ``read_stored_ahead[47]`` (-24.0) is the SRAM clocked 108.8 ps after the capture register (327.8 ps late against 219.0 ps early, behind two BUFx8 of its own), 239.8 ps of access with the 10% derate and a 48-bit subtract of 401 ps.
     - medium
     - The timestamp and decay SRAMs' clock branches start two buffers higher in the tree, which clocks them 15 to 35 ps after the mean at SS instead of 60 to 80. The subtract stayed as it was, and the SRAM inputs keep their hold.
     - ``clock-1-bank``, ``skew-1-bank`` (timestamp read +34.8 ps, decay address +48.8 ps), ``signoff-11`` and ``signoff-12``
     - passes
   * - G4
     - Endpoints that fail at 769 ps but fall in no class: the bank's ``u_decay_port.u_request_gate`` enable (-7.8, from ``dcy_req``), the front end's decode registers ``divisor_1`` (-28.6, 6 endpoints) and ``spread_1`` (-19.0, 2), its ``u_microprice.microprice`` (-19.3, 4), and the top's ``u_config_bus.response_data`` (-14.1, 2, from ``wait_bank[1]`` through 171 ps of fan-out buffers).
     - medium
     - Each endpoint got a class. The bank's decay request gate stands beside its registers as an LVT gate (+37.4 ps). The front end's decode and microprice registers meet after synthesis at 769 ps and with the doubled share register (microprice +40.9 ps). The configuration bus's response meets without change in the routed top.
     - ``skew-1-bank``, ``outline-3-frontend``, ``signoff-11`` and ``signoff-12``
     - passes
   * - G5
     - Stage 10 has no margin. ``g_stage[7].remainder[1]`` to ``quotient[0]`` reads +0.3 ps. A 26-bit compare rippled through 17 gates is followed by a hold buffer (38.8 ps) and the crossed-book AND2 (30.2 ps). The divider fix names only the radix-4 stages.
     - medium
     - Stage 10 is unchanged. With three times the divisor formed at stage 2 and the repair margins, the divider's worst path is a radix-4 step (+26.5 ps), and stage 10 meets.
     - ``outline-3-frontend``, ``+test=crossed``, ``signoff-11`` and ``signoff-12``
     - passes
   * - G6
     - The budget rule fails both ways. Keeping ``evN_advance`` at 683 ps leaves the front end 86 ps, but its own part is 146.8 ps: a port buffer (18.7), an AND2 (16.4), a hold buffer (27.5), setup (23.6), uncertainty (25) and the advance register clocked 32.6 ps ahead of the reference. That gives -60.8, while the routed top meets the same boundary with +70.7 ps. ``dcy_req`` at 450 ps leaves the bank 319 ps, but its request gate is clocked 194 ps ahead of the reference and needs 66.7 ps of enable setup (-7.8), while the top has +190 ps there. The records at 470 ps pass with +0.5 ps only.
     - high
     - Every front-end budget was derived again from the routed top (``evN_advance`` 620 ps, lanes 525 and 480 ps, ``inN_ready`` 525 ps). The bank's budgets were kept, since the top's part measured the same, and the bank's gate enables are met by gates placed beside their registers.
     - ``ingress-5``, ``ingress-6``, ``skew-1-bank``, ``outline-3-frontend``, flat timing in ``signoff-11`` and ``signoff-12``
     - passes
   * - G7
     - The ingress redesign still needs hold chains, and it still rests on the tree. With the capture built like the reference, the derate alone spreads that clock by 74.9 ps at SS (504.0 early, 578.9 late) and 39.2 ps at FF (279.7, 318.9), and nothing is credited across the edge (even the pin and root, 21.3 ps at SS, are not). With a minimum input delay of 0 and the port buffer (24.6 ps early at SS, 12.8 at FF), hold reads about -65 ps at SS and -40 at FF without delay cells, and -88 and -54 with the tree one delay cell earlier. Setup has +232 ps at SS before any delay cell. The window closes, but only with about 7 hold cells per input, 5,850 on the lanes.
     - medium
     - The top's tree is SLVT, every partition pin hangs below the tree's target cell, and the register tree's delay is chosen on SS and FF together, so the lanes take at most one SLVT BUFx3 an input (519 in ``ingress-6``). The remaining dependence on the tree is stated in the specification.
     - ``ingress-1``; ``ingress-5`` with the target moved one cell each way (setup +8.1, +7.0, +3.2 ps at SS, hold +9.0, +6.6, +9.9 ps at FF); ``signoff-11`` and ``signoff-12``; ``shift-1`` on the release top (final timing, setup +23.3, +18.0, +16.2 ps at SS, hold +5.5, +6.3, +9.0 ps at FF)
     - passes
   * - G8
     - ``in3_valid`` to ``u_skid.in_ready`` (-55.0) and to ``filled[1]`` (-49.0) fail on hold cells, not on the enables. The path has about 90 ps of logic and 159 ps of hold delay (HB3xp67 88.3, BUFx2 34.8, HB1xp67 36.3), although the ready register is on the ungated clock, 41.6 ps ahead of the reference.
     - medium
     - The valid's early edge is 25 ps after the mean (it was -30 ps), so the front end puts no long hold delay behind it, and the skid's gates are LVT.
     - ``outline-3-frontend``, ``signoff-11`` and ``signoff-12``
     - passes
   * - G9
     - The front end's floorplan sets its width from the synthesized cell area at 68% in steps of 0.432 um. The unchanged 1.3 RTL at 769 ps reads 8,010 um2 at 67.7%, so about 35 um2 more widens it to 29.808 um. That is 12,201 um2 against the goal of 12,200, and it moves the engine's outline and pins. The plan adds 756 flops for the divisor multiples alone (276 um2), plus wider subtractors and spares, to a level placed at 79.4% (``eco-1-frontend``). The bank's floorplan as committed follows the same rule with 14 um2 under its goal.
     - high
     - Both widths are release 1.3's (the bank 177.984 + 1.296 um, the front end 29.376 um). The bank's floorplan stops if its cells would start more than five points above 63%, and the front end's cells start at 69.5%.
     - ``check-floorplan`` and the die-area goals in ``signoff-11`` and ``signoff-12``
     - passes
   * - G10
     - Scan breaks in two cases. The project's chain check stops on every SDFH flop that is on no chain, so SDFH spares fail it, and the specification says the synchronizers are the only flops outside the chains. A clock pin of its own for the ingress makes every front-end chain that holds a skid flop reach two clock ports, which the check rejects. The 1,664 skid data flops then need chains of their own within the fixed 12 chains, and the front end's pin order changes.
     - medium
     - The spare flops stay off the chains, and the project's scan checks count them apart. The ingress got no clock pin of its own.
     - ``make scan-shift`` and ``check-floorplan`` on the ``signoff-11`` and ``signoff-12`` netlists
     - passes
   * - G11
     - Hold at FF in the front end is +5.7 ps on a scan link, and its hold repair keeps only a 6 ps margin. Flat timing reads a block 4 to 6 ps worse, so flat hold can reach -0.3 ps. SLVT on the new paths shortens the minimum paths further.
     - medium
     - Not changed. The front end's routing and ECO stages keep 12 ps of setup when they repair hold, and hold at FF reads +6.2 ps in the front end and +6.2 ps in flat timing in ``signoff-11``; in ``signoff-12``, with the same front end and the new top, sign-off reads +5.5 ps in the front end, and flat timing's worst hold, +4.1 ps at FF, is a scan link of the top's own registers (+6.3 ps in the top's sign-off).
     - flat timing in ``signoff-11`` and ``signoff-12``
     - passes
   * - G12
     - The interface still gives the 833 ps figures: ``clk`` at 0.833 ns, 500 ps leaving 333 ps inside, the bank's records at 455 ps where the constraints use 470, bank inputs at 500 where they use 450, and the front end's event data at 500 where they use 450. The specification's opening and its mode table say 0.833 ns.
     - low
     - The interface gives the 769 ps period and every re-derived budget, equal to the constraints, and the specification's opening and mode table give 0.769 ns.
     - this document set
     - passes

The review of the 1.3 GHz grade found the rest sound. The radix-4 stage can meet 769 ps. Its
worst path (-43.6) is made of the clock-to-output (97.7), an AND2 (40.5), a
carry rippled through eight full adders (342.7), 197.5 ps of sign and select,
and a hold buffer (38.8), against 47.9 ps of skew net of credit. With the
nominal skew balanced, about 600 ps are left for logic at SS. By our estimate
a 27-bit carry-select or prefix subtract with the divisor multiples formed
once fits in about 540 ps, provided the hold buffer leaves the path. Forming
loop-independent rows a cycle earlier keeps the same-key forward exact. The
s-4 result is registered at s+2 and stays in the result register through the
cycle ahead of s+4. The s-6 write data replaces the read data at s+2. The
s-2 result is registered at s+4, where it enters the loop rows. The merge
selects all come from registers of s+2 and s+3. The SRAMs' own inputs have
room. The state SRAM address has +258.8 ps and write data +180.9 ps at SS,
and hold at FF reads +28.9 to +40.6 ps against the 50 ps hold. The decay
address's elapsed branch holds with +47.6 ps at FF, so its delay cells can
move onto the ring-request branch as the plan intends. The records at 470 ps
pass in the bank (+0.5 ps) and at the top (+62.5 ps), and a single record
buffer would replace the four cells that now take 209.6 ps from the register to
the pin. At the partition edges hold at FF reads +54.9 ps on ``evN_advance``, +67.2 ps on the
banks' inputs and +37.8 ps on scan inputs. The SLVT share is 8.8% against
25%. The engine's idle share is 4.9% and the top's own 10.6%, against 15%.
SRAM power at 13/12 raises the drop by about 8%, to about 0.21% in a bank
against 1% and about 1.4% at the top against 2%. The sign-off command
accepts spare cells with tied inputs without an entry. Shift mode has no
setup failure, and the ring crossing's one-cycle bounds keep +31.8 ps.

Not checked: equivalence of a netlist with spare flops, idle power with a
new ingress clock branch, and the register setup and hold values in G7,
where 30 ps setup and 5 to 10 ps hold were assumed for the kit's scan flop.

A row passes when every bench run that covers it ends with BENCH PASS in
the simulator that sign-off uses and in the four-state simulator, and the
models that cover it find no error. The four-state run after reset is the
bench's ``+test=xcheck`` from a random start state.
