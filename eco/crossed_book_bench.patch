diff -ruN a/designs/ofi_bank.json b/designs/ofi_bank.json
--- a/designs/ofi_bank.json
+++ b/designs/ofi_bank.json
@@ -72,6 +72,7 @@
       "+test=random +seed=1",
       "+test=same_key",
       "+test=arith",
+      "+test=crossed",
       "+test=reorder",
       "+test=core_reset",
       "+test=ring_reset",
diff -ruN a/designs/ofi_engine.json b/designs/ofi_engine.json
--- a/designs/ofi_engine.json
+++ b/designs/ofi_engine.json
@@ -77,6 +77,7 @@
       "+test=random +seed=1",
       "+test=same_key",
       "+test=arith",
+      "+test=crossed",
       "+test=reorder",
       "+test=core_reset",
       "+test=ring_reset",
diff -ruN a/designs/ofi_frontend.json b/designs/ofi_frontend.json
--- a/designs/ofi_frontend.json
+++ b/designs/ofi_frontend.json
@@ -72,6 +72,7 @@
       "+test=random +seed=1",
       "+test=same_key",
       "+test=arith",
+      "+test=crossed",
       "+test=reorder",
       "+test=core_reset",
       "+test=ring_reset",
diff -ruN a/tb/gates/ofi_gate_checks.sv b/tb/gates/ofi_gate_checks.sv
--- a/tb/gates/ofi_gate_checks.sv
+++ b/tb/gates/ofi_gate_checks.sv
@@ -1,4 +1,4 @@
-// Clock-gate checks, bound into every module with gated registers
+// Clock-gate checks, bound into every module with gated registers, and the lane's share select
 
 // Each check compares the enable that a gate sampled at one edge with what that edge did. A gate
 // must be open exactly at the edges that bring a new word into its registers, and at edges in
@@ -218,6 +218,26 @@
 
 endmodule
 
+// Bid share select of a front-end lane. When the stage 10 share register loads an event, it takes
+// 32,768 if that event's spread is negative (a crossed book) and the divider's quotient otherwise.
+// The sign is read from the stage 10 price register, which loads the same event at the same edge,
+// so the check does not lean on the stage 9 register that the select itself reads.
+module ofi_frontend_share_check (
+  input logic clk,
+  input logic lane_rst,
+  input logic enable,
+  input logic crossed,
+  input logic [16:0] quotient,
+  input logic [16:0] share
+);
+
+  a_crossed_share: assert property (@(posedge clk)
+    $past(enable) && !$past(lane_rst) |-> share == (crossed ? 17'h08000 : $past(quotient)))
+    else $error("stage 10 share %0d on a spread of sign %b, divider quotient %0d", $sampled(share),
+                $sampled(crossed), $past(quotient));
+
+endmodule
+
 bind ofi_band_stage ofi_band_stage_gate_check u_gate_check (
   .clk(clk),
   .rst(rst),
@@ -336,3 +356,12 @@
   .dcy_ack(dcy_ack),
   .request_write(request_write)
 );
+
+bind ofi_frontend_lane ofi_frontend_share_check u_share_check (
+  .clk(clk),
+  .lane_rst(lane_rst),
+  .enable(g_gate[SHARE_STAGE].u_gate.enable),
+  .crossed(g_price[SHARE_STAGE].spread[PRICE_W]),
+  .quotient({u_divider.g_stage[7].partial, u_divider.last[25]}),
+  .share(share_10)
+);
diff -ruN a/tb/ofi_engine_tb.sv b/tb/ofi_engine_tb.sv
--- a/tb/ofi_engine_tb.sv
+++ b/tb/ofi_engine_tb.sv
@@ -25,7 +25,8 @@
 
   // run options
   string test_name;
-  string cases_dir = "tests/cases";
+  // The patched copy of the test inputs, where make eco puts it
+  string cases_dir = "build/eco/src/tests/cases";
   int seed;
   real period_ns;
   realtime clk_period;
@@ -114,6 +115,17 @@
     return random64() >> 32;
   endfunction
 
+  // The crossed books of the workload and random runs draw from a generator of their own, so that
+  // the rest of those runs' traffic, and their throughput, stay as they were.
+  longint unsigned crossing_state;
+
+  function automatic int crossing_below(int limit);
+    crossing_state ^= crossing_state >> 12;
+    crossing_state ^= crossing_state << 25;
+    crossing_state ^= crossing_state >> 27;
+    return int'((crossing_state * 64'h2545_F491_4F6C_DD1D) % longint'(limit));
+  endfunction
+
   // inverse of an odd number modulo 2^16, by Newton's iteration
   function automatic logic [15:0] odd_inverse(logic [15:0] a);
     logic [15:0] x;
@@ -220,6 +232,10 @@
   logic [31:0] level_errors [LANES];
   logic [31:0] records_sent [BANKS];
 
+  // crossed books among the accepted events, kept through resets
+  longint crossed_accepted = 0;
+  longint events_total = 0;
+
   // the other set of weights, for events near a change that can see either set
   logic [WEIGHT_W-1:0] weight_other [2][LEVELS];
   longint weight_change_from = -1;
@@ -272,6 +288,9 @@
     pending[lane][d.instrument].push_back(e);
     outstanding++;
     events_accepted[lane]++;
+    events_total++;
+    if (d.ask < d.bid)
+      crossed_accepted++;
     if (d.level > TOP_LEVEL)
       level_errors[lane]++;
   endfunction
@@ -825,6 +844,15 @@
     return d;
   endfunction
 
+  // The book crossed by one tick in a third of the cases, the smallest crossing, else by 2 to 64 ticks
+  function automatic void cross_book(ref delta_t d);
+    logic [31:0] crossing;
+    crossing = crossing_below(3) == 0 ? 32'd1 : 32'(2 + crossing_below(63));
+    if (d.bid < 32'd64)
+      d.bid += 32'd64;
+    d.ask = d.bid - crossing;
+  endfunction
+
   function automatic void push_event(int lane, delta_t d, longint not_before, bit probe);
     lane_item_t item;
     item.word = pack_delta(d);
@@ -849,6 +877,14 @@
   } book_t;
 
   book_t corner_books [12];
+
+  typedef struct packed {
+    book_t book;
+    logic [PRICE_W-1:0] microprice;
+  } book_case_t;
+
+  localparam int CROSSED_CASES = 24;
+  book_case_t crossed_cases [CROSSED_CASES];
   logic [15:0] unused_addresses [8];
   logic signed [31:0] rounding_deltas [8];
   int check_indices [3] = '{1, 100, LAST_INDEX};
@@ -878,6 +914,7 @@
     int value;
 
     $readmemh({cases_dir, "/microprice_books.hex"}, corner_books);
+    $readmemh({cases_dir, "/crossed_books.hex"}, crossed_cases);
     $readmemh({cases_dir, "/unused_addresses.hex"}, unused_addresses);
     $readmemh({cases_dir, "/rounding_deltas.hex"}, rounding_deltas);
     $readmemh({cases_dir, "/weights.hex"}, weights);
@@ -887,9 +924,13 @@
       ask_weights[l] = weights[LEVELS + l];
     end
 
-    if ($isunknown(corner_books[11]) || $isunknown(unused_addresses[7]) || $isunknown(rounding_deltas[7])
-        || $isunknown(weights[2*LEVELS-1]))
+    if ($isunknown(corner_books[11]) || $isunknown(crossed_cases[CROSSED_CASES-1]) || $isunknown(unused_addresses[7])
+        || $isunknown(rounding_deltas[7]) || $isunknown(weights[2*LEVELS-1]))
       fail($sformatf("a table in %s is missing or short", cases_dir));
+    foreach (crossed_cases[c])
+      if (microprice(crossed_cases[c].book.bid, crossed_cases[c].book.ask, crossed_cases[c].book.bid_size,
+                     crossed_cases[c].book.ask_size) !== crossed_cases[c].microprice)
+        fail($sformatf("the model's microprice differs from line %0d of crossed_books.hex", c + 2));
     for (int b = 0; b < BANKS; b++)
       for (int i = 1; i <= LAST_INDEX; i++)
         if ($isunknown(table_word(b, i)) || table_word(b, i) >> (FACTOR_W * HORIZONS) != 0)
@@ -934,6 +975,59 @@
     return d;
   endfunction
 
+  // Keys that no update has reached since the last core reset. The first update of a key writes
+  // the event's microprice into every average, so the record shows it exactly.
+  int fresh_keys [BANKS] = '{default: 0};
+
+  function automatic logic [INST_W-1:0] fresh_key(int bank);
+    if (fresh_keys[bank] >= 500)
+      fail($sformatf("bank %0d has no fresh key left", bank));
+    fresh_keys[bank]++;
+    return {9'(fresh_keys[bank] - 1), 2'(bank)};
+  endfunction
+
+  function automatic delta_t book_event(int lane, int bank, book_t book);
+    delta_t d;
+    d = plain_event(fresh_key(bank), next_ts(lane, 1), 32'(random_below(2001) - 1000), 1'(random_below(2)),
+                    4'(random_below(LEVELS)), 32'd0);
+    d.bid = book.bid;
+    d.ask = book.ask;
+    d.bid_size = book.bid_size;
+    d.ask_size = book.ask_size;
+    return d;
+  endfunction
+
+  // A crossed or a normal book whose microprice changes if it takes the other kind's share. The
+  // spread is 8 to 1,000 ticks either way, or a crossing of one tick with the larger size on the bid,
+  // and the size share is at most a quarter or at least three quarters.
+  function automatic delta_t mixed_event(int lane, int bank, bit crossed);
+    book_t book;
+    logic [31:0] gap;
+    logic [SIZE_W-1:0] smaller;
+    logic [SIZE_W-1:0] larger;
+    bit bid_larger;
+    book.bid = 32'd1_000_000 + (random32() >> 2);
+    gap = 32'(8 + random_below(993));
+    smaller = SIZE_W'(1 + random_below(5000));
+    larger = 3 * smaller + SIZE_W'(random_below(5000));
+    bid_larger = random_below(2);
+    if (crossed && random_below(4) == 0) begin
+      gap = 32'd1;
+      bid_larger = 1'b1;
+    end
+    book.ask = crossed ? book.bid - gap : book.bid + gap;
+    book.bid_size = bid_larger ? larger : smaller;
+    book.ask_size = bid_larger ? smaller : larger;
+    return book_event(lane, bank, book);
+  endfunction
+
+  // Every run of four books, crossed (1) or normal (0), appears once in this cycle of 16 bits.
+  localparam logic [15:0] BOOK_ORDER = 16'b0000_1001_1010_1111;
+
+  function automatic bit crossed_at(int position);
+    return BOOK_ORDER[position % 16];
+  endfunction
+
   // Assertion control is not allowed inside a class in every simulator
   function automatic void assertions_on();
     $asserton;
@@ -1271,8 +1365,14 @@
           logic [TS_W-1:0] ts;
           instrument = pool_instrument((l + k) % BANKS, traffic_setting("workload.instruments"));
           ts = next_ts(l, 1 + random_below(traffic_setting("workload.ts_steps")));
-          for (int j = 0; j < traffic_setting("workload.message"); j++)
-            push_event(l, random_event(instrument, ts, 1'b0), 0, 1'b0);
+          for (int j = 0; j < traffic_setting("workload.message"); j++) begin
+            delta_t d;
+            d = random_event(instrument, ts, 1'b0);
+            // about one event in 20 has a crossed book
+            if (crossing_below(20) == 0)
+              cross_book(d);
+            push_event(l, d, 0, 1'b0);
+          end
         end
       wait_cycles(traffic_setting("workload.warmup_cycles"));
       window_start = cycle;
@@ -1313,7 +1413,13 @@
             default: ts = next_ts(l, random_below(64));
           endcase
           for (int j = 0; j < length; j++) begin
-            push_event(l, random_event(instrument, ts, 1'b1), 0, 1'b0);
+            delta_t d;
+            d = random_event(instrument, ts, 1'b1);
+            // One event in 40 is crossed here, and the random prices of another one in 20 cross by
+            // chance, so about 7% of the books are crossed.
+            if (crossing_below(40) == 0)
+              cross_book(d);
+            push_event(l, d, 0, 1'b0);
             if (random_below(4) == 0)
               ts += TS_W'(random_below(16));
           end
@@ -1606,10 +1712,12 @@
       write_weights();
     endtask
 
-    // a book whose spread has the given low 16 bits and random upper bits, with bid and ask in range
+    // A book whose spread has the given low 16 bits and random upper bits, with bid and ask in range.
+    // The spread stays at or above zero, because a crossed book takes a share of one half and the
+    // product would then miss the boundary that the caller aims at.
     function automatic void place_spread(ref delta_t d, input logic [15:0] low);
       longint spread;
-      spread = longint'(low) + (longint'(random_below(65536)) - 32768) * 65536;
+      spread = longint'(low) + longint'(random_below(32768)) * 65536;
       if (spread >= 0)
         d.bid = 32'(random64() % ((longint'(1) << 32) - spread));
       else
@@ -1646,6 +1754,71 @@
       drain();
     endtask
 
+    // Crossed books beside normal ones in every stage of a lane: alone, back to back, through stalls
+    // and bubbles, and across a core reset. A share selected with another event's spread sign fails
+    // here.
+    task automatic run_crossed();
+      longint start;
+
+      // every book of the table alone on every lane
+      for (int l = 0; l < LANES; l++) begin
+        start = cycle + 2;
+        foreach (crossed_cases[c])
+          push_event(l, book_event(l, (l + c) % BANKS, crossed_cases[c].book), start + 24 * c, 1'b0);
+      end
+      drain();
+
+      // The table back to back on each lane in turn. One lane's events spread over the four banks
+      // never fill a queue, so nothing stalls.
+      for (int l = 0; l < LANES; l++) begin
+        start = cycle + 2;
+        foreach (crossed_cases[c])
+          push_event(l, book_event(l, c % BANKS, crossed_cases[c].book), start, 1'b0);
+        for (int j = 0; j < 48; j++)
+          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 3 * l)), start, 1'b0);
+        drain();
+      end
+
+      // Every lane into one bank, which takes an update every two cycles, so the lanes stall and
+      // restart with both kinds of book in every stage. Gaps of up to three cycles add bubbles.
+      for (int bank = 0; bank < BANKS; bank++) begin
+        start = cycle + 2;
+        for (int l = 0; l < LANES; l++) begin
+          longint at;
+          at = start;
+          for (int j = 0; j < 24; j++) begin
+            push_event(l, mixed_event(l, bank, crossed_at(j + 5 * l + bank)), at, 1'b0);
+            if (j >= 12)
+              at += random_below(4);
+          end
+        end
+        drain();
+      end
+
+      // every lane over the four banks at once, twice what they take, so the stalls come and go
+      start = cycle + 2;
+      for (int l = 0; l < LANES; l++)
+        for (int j = 0; j < 40; j++)
+          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 7 * l)), start, 1'b0);
+      drain();
+
+      // a core reset while the lanes hold both kinds of book, and the mix again right after it
+      for (int l = 0; l < LANES; l++)
+        for (int j = 0; j < 40; j++)
+          push_event(l, mixed_event(l, 0, crossed_at(j + l)), 0, 1'b0);
+      wait_all_stalled();
+      wait_cycles(2);
+      ts_clock += 48'h1_0000_0000;
+      core_reset(CORE_RESET_CYCLES, 0.3);
+      fresh_keys = '{default: 0};
+      wait_sweep();
+      start = cycle + 2;
+      for (int l = 0; l < LANES; l++)
+        for (int j = 0; j < 24; j++)
+          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 11 * l)), start, 1'b0);
+      drain();
+    endtask
+
     task automatic run_reorder();
       logic [INST_W-1:0] key;
       logic [TS_W-1:0] ts;
@@ -2273,6 +2446,7 @@
     load_cases();
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
     void'(random64());
+    crossing_state = rng_state ^ 64'hD1B5_4A32_D192_ED03;
     model = new();
     if (known_answers() != 0)
       fail($sformatf("the reference model misses %0d worked examples of the specification", known_answers()));
@@ -2292,6 +2466,7 @@
       "random": tests.run_random();
       "same_key": tests.run_same_key();
       "arith": tests.run_arith();
+      "crossed": tests.run_crossed();
       "reorder": tests.run_reorder();
       "core_reset": tests.run_core_reset();
       "ring_reset": tests.run_ring_reset();
@@ -2312,6 +2487,9 @@
       fail("ring words were never sent");
 
     $display("%0d records and %0d engine ring accesses checked", records_checked, ring_done_count);
+    $display("FIGURE crossed_books %0d", crossed_accepted);
+    $display("crossed books: %0d of %0d events, %0d per mille", crossed_accepted, events_total,
+             events_total > 0 ? crossed_accepted * 1000 / events_total : 0);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN a/tb/ofi_model_pkg.sv b/tb/ofi_model_pkg.sv
--- a/tb/ofi_model_pkg.sv
+++ b/tb/ofi_model_pkg.sv
@@ -98,13 +98,21 @@
     return 17'((longint'(bid_size) << 16) / total);
   endfunction
 
+  // share that the microprice takes: one half on a crossed book (ask below bid), from release 1.3
+  function automatic logic [16:0] book_share(logic [PRICE_W-1:0] bid, logic [PRICE_W-1:0] ask,
+                                             logic [SIZE_W-1:0] bid_size, logic [SIZE_W-1:0] ask_size);
+    if (ask < bid)
+      return 17'd32768;
+    return bid_share(bid_size, ask_size);
+  endfunction
+
   function automatic logic [PRICE_W-1:0] microprice(logic [PRICE_W-1:0] bid, logic [PRICE_W-1:0] ask,
                                                     logic [SIZE_W-1:0] bid_size,
                                                     logic [SIZE_W-1:0] ask_size);
     longint spread;
     longint share;
     longint offset;
-    share = longint'(bid_share(bid_size, ask_size));
+    share = longint'(book_share(bid, ask, bid_size, ask_size));
     spread = longint'(ask) - longint'(bid);
     offset = (spread * share + 32768) >>> 16;
     return PRICE_W'(longint'(bid) + offset);
@@ -248,10 +256,24 @@
       misses++;
     if (microprice(32'd10000, 32'd10010, 24'd5, 24'd0) != 32'd10010)
       misses++;
-    if (microprice(32'd10000, 32'd9990, 24'd300, 24'd100) != 32'd9993)
-      misses++;
     if (bid_share(24'd1, 24'd2) != 17'd21845 || bid_share(24'd300, 24'd100) != 17'd49152)
       misses++;
+
+    // locked and crossed books; the size share is the one that release 1.2 took
+    if (microprice(32'd10000, 32'd10000, 24'd5, 24'd0) != 32'd10000)
+      misses++;
+    if (microprice(32'd10000, 32'd9990, 24'd300, 24'd100) != 32'd9995
+        || book_share(32'd10000, 32'd9990, 24'd300, 24'd100) != 17'd32768)
+      misses++;
+    if (microprice(32'd10000, 32'd9991, 24'd1, 24'd2) != 32'd9996)
+      misses++;
+    if (microprice(32'd10000, 32'd9990, 24'd0, 24'd0) != 32'd9995)
+      misses++;
+    if (microprice(32'd10000, 32'd9999, 24'd7, 24'd3) != 32'd10000 || bid_share(24'd7, 24'd3) != 17'd45875)
+      misses++;
+    if (microprice(32'hFFFF_FFFF, 32'd0, 24'd1, 24'd0) != 32'h8000_0000
+        || microprice(32'hFFFF_FFFF, 32'd0, 24'hFF_FFFF, 24'hFF_FFFF) != 32'h8000_0000)
+      misses++;
     a = age(48'd1000, 1'b1, 48'd1500);
     if (a.elapsed != 48'd500 || a.written != 48'd1500)
       misses++;
diff -ruN a/tests/cases/crossed_books.hex b/tests/cases/crossed_books.hex
--- a/tests/cases/crossed_books.hex
+++ b/tests/cases/crossed_books.hex
@@ -0,0 +1,25 @@
+// Books of the crossed-book run, one a line: bid, ask, bid size, ask size, microprice
+00002710_0000271a_00012c_000064_00002718  // normal book
+00002710_0000271a_000001_000002_00002713
+00002710_0000271a_000000_000000_00002715  // both sizes zero
+00002710_0000271a_000005_000000_0000271a  // no ask size
+00002710_00002710_000005_000000_00002710  // locked book
+00002710_00002706_00012c_000064_0000270b  // crossed by 10
+00002710_00002707_000001_000002_0000270c  // crossed by 9, the half tick rounds up
+00002710_00002706_000000_000000_0000270b  // crossed, both sizes zero
+00002710_0000270f_000007_000003_00002710  // crossed by 1, the mid price rounds up to the bid
+ffffffff_00000000_ffffff_ffffff_80000000  // largest crossing, largest sizes
+ffffffff_00000000_000001_000000_80000000  // largest crossing, no ask size
+ffffffff_00000000_000000_000000_80000000  // largest crossing, both sizes zero
+ffffffff_00000001_000000_000005_80000000  // near the largest crossing, no bid size
+ffffffff_00000002_000001_000002_80000001
+fffffffe_00000000_000007_000003_7fffffff
+ffffffff_fffffffe_000007_000003_ffffffff  // crossed by 1 at the top
+ffffffff_ffffffff_ffffff_000000_ffffffff  // locked at the top
+00000000_00000000_000000_000000_00000000  // locked at zero, both sizes zero
+00000001_00000000_000003_000000_00000001  // crossed by 1 at the bottom
+00000002_00000000_000001_000003_00000001
+00000064_00000000_000000_000000_00000032  // crossed, both sizes zero
+80000000_7fffffff_000007_000003_80000000  // crossed by 1 across bit 31
+7fffffff_80000000_000007_000003_80000000  // one tick across bit 31
+00000000_ffffffff_000001_000001_80000000  // widest spread
