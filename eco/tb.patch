--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -8,6 +8,7 @@
 
   localparam int INTERVAL_LIMIT = (72 + LANES - 1) / LANES + 4;
   localparam real LATENCY_LIMIT = 15.0;
+  localparam int HOP_ONE_CYCLES = (8 + LANES - 1) / LANES;
   localparam int CLEAR_CYCLES = 256;
   localparam int CLEAR_SLACK = 4;
 
@@ -94,16 +95,26 @@
 
   // update records
   real      accept_time [$];
-  bit       lead_first_cycle [$];
+  bit       lead_hop_one [$];
   bit       lead_timed [$];
+  int       lead_class [$];
   bit       first_seen [$];
   real      worst_latency;
   real      latency_sum;
   int       latency_count;
+  int       later_cycle_count;
   bit       timing_leads;
+  int       timing_class;
   int       late_leads;
   int       late_updates;
 
+  // a test's second latency figure, kept apart from the one-hop figure
+  real      second_worst;
+  real      second_sum;
+  int       second_count;
+  real      second_first;
+  int       second_first_update;
+
   // link statistics
   int       accept_count;
   int       update_count;
@@ -147,6 +158,7 @@
   real      oe_reset_length;
   event     core_reset_go;
   event     oe_reset_go;
+  real      ready_rise_time;
 
   // per test of a chain
   int       test_updates;
@@ -402,6 +414,13 @@
     oe_release_edges = 0;
   end
 
+  // a rise after a reset has begun is not the one that the reset was timed from
+  always @(posedge in_ready) begin
+    if (rst_n === 1'b1 && oe_rst_n === 1'b1) begin
+      ready_rise_time = $realtime;
+    end
+  end
+
   always @(negedge oe_rst_n) begin
     oe_reset_since_edge = 1'b1;
   end
@@ -484,10 +503,11 @@
       update = accept_time.size();
       accept_time.push_back($realtime);
       first_seen.push_back(1'b0);
-      // the one-hop bound covers lead quotes of issue cycle 0
-      lead_first_cycle.push_back(model.items.size() > 0 && model.items[0].issue_cycle == 0);
+      // the one-hop bound covers lead quotes of every hop-one issue cycle
+      lead_hop_one.push_back(model.items.size() > 0 && model.items[0].issue_cycle < HOP_ONE_CYCLES);
       lead_timed.push_back(model.items.size() > 0 && timing_leads && !oe_window);
-      if (timing_leads && model.items.size() > 0 && model.items[0].issue_cycle != 0) begin
+      lead_class.push_back(timing_class);
+      if (timing_leads && model.items.size() > 0 && model.items[0].issue_cycle >= HOP_ONE_CYCLES) begin
         late_leads++;
       end
       update_count++;
@@ -674,13 +694,32 @@
         repeat_ack_allowed = 1'b0;
       end
     end else if (entry.update >= 0 && !first_seen[entry.update]) begin
+      bit timed;
+      real latency;
       first_seen[entry.update] = 1'b1;
-      if (entry.lead && lead_first_cycle[entry.update] && lead_timed[entry.update] && !entry.droppable &&
-          entry.epoch == epoch) begin
-        real latency;
-        latency = ($realtime - accept_time[entry.update]) / clk_period;
+      timed = entry.lead && lead_hop_one[entry.update] && lead_timed[entry.update] && !entry.droppable &&
+              entry.epoch == epoch;
+      latency = ($realtime - accept_time[entry.update]) / clk_period;
+      if (timed && lead_class[entry.update] != 0) begin
+        if (second_count == 0 || entry.update < second_first_update) begin
+          second_first = latency;
+          second_first_update = entry.update;
+        end
+        second_count++;
+        second_sum += latency;
+        if (verbose) begin
+          $display("%0.3f ns: update %0d lead quote of issue cycle %0d after %0.2f cycles, %0d quotes expected before it",
+                   $realtime, entry.update, entry.issue_cycle, latency, found);
+        end
+        if (latency > second_worst) begin
+          second_worst = latency;
+        end
+      end else if (timed) begin
         latency_count++;
         latency_sum += latency;
+        if (entry.issue_cycle > 0) begin
+          later_cycle_count++;
+        end
         if (verbose) begin
           $display("%0.3f ns: update %0d lead quote after %0.2f cycles, %0d quotes expected before it",
                    $realtime, entry.update, latency, found);
@@ -703,8 +742,18 @@
     worst_latency = 0.0;
     latency_sum = 0.0;
     latency_count = 0;
+    later_cycle_count = 0;
     late_leads = 0;
     late_updates = 0;
+    clear_second_timing();
+  endfunction
+
+  function automatic void clear_second_timing();
+    second_worst = 0.0;
+    second_sum = 0.0;
+    second_count = 0;
+    second_first = 0.0;
+    second_first_update = 0;
   endfunction
 
   function automatic int required_count();
@@ -1074,6 +1123,81 @@
     drain(4000);
     report_interval(1'b1);
     report_latency();
+    dense_quotes();
+  endtask
+
+  // A second ring, also with 72 live paths an update, whose updates make
+  // about 11 quotes, close to what the egress moves at the shortest
+  // interval. Three hop-one targets take two or three paths each, hop-two
+  // bids leave the range and asks differ by a tick or two, so quotes come
+  // from every part of the issue schedule.
+  localparam int RING_BASE = 130;
+  localparam int RING_SIZE = 17;
+  localparam int RING_TARGETS = 3;
+  localparam int RING_ASK_PERCENT = 60;
+
+  function automatic book_t ring_book();
+    book_t book;
+    book.bid_price = 2900000 + random_range(-20, 20);
+    book.bid_qty = random_range(1, 400);
+    book.ask_price = chance(RING_ASK_PERCENT) ? 2 : 1;
+    book.ask_price = 2000000 + random_range(0, book.ask_price);
+    book.ask_qty = random_range(1, 400);
+    return book;
+  endfunction
+
+  task automatic dense_quotes();
+    int quotes_before;
+    int updates_before;
+    real interval;
+
+    for (int index = 0; index < RING_SIZE; index++) begin
+      for (int slot = 0; slot < 8; slot++) begin
+        send_edge_fields(RING_BASE + index, slot, RING_BASE + (index + 1 + slot % RING_TARGETS) % RING_SIZE,
+                         RING_BASE + (index + RING_TARGETS + 1 + slot) % RING_SIZE, 1'b0, 1'b0, 1, 1);
+      end
+    end
+    for (int index = 0; index < RING_SIZE; index++) begin
+      send_book(RING_BASE + index, ring_book());
+    end
+    drain(4000);
+    settle();
+
+    clear_second_timing();
+    timing_leads = 1'b1;
+    timing_class = 1;
+    measure_updates = 0;
+    for (int i = 0; i < 160; i++) begin
+      int index;
+      if (i == 20) begin
+        measure_on = 1'b1;
+        quotes_before = quote_sum;
+        updates_before = update_count;
+      end
+      index = random_range(0, RING_SIZE - 1);
+      send_book(RING_BASE + index, ring_book());
+      if (model.live_count != 72) begin
+        fail($sformatf("dense update with %0d live paths", model.live_count));
+      end
+    end
+    measure_on = 1'b0;
+    timing_leads = 1'b0;
+    timing_class = 0;
+    drain(4000);
+
+    if (measure_updates < 2) begin
+      fail("too few dense updates measured");
+      return;
+    end
+    interval = real'(measure_last - measure_first) / (measure_updates - 1);
+    $display("FIGURE dense_update_interval_cycles %0.2f", interval);
+    $display("%0.2f quotes an update, %0.3f a cycle at that interval; lead quote after at most %0.2f cycles over %0d updates",
+             real'(quote_sum - quotes_before) / (update_count - updates_before),
+             real'(quote_sum - quotes_before) / (update_count - updates_before) / interval, second_worst,
+             second_count);
+    if (interval > INTERVAL_LIMIT) begin
+      fail($sformatf("update interval %0.2f cycles with 72 live paths, limit %0d", interval, INTERVAL_LIMIT));
+    end
   endtask
 
   task automatic test_config();
@@ -1621,15 +1745,16 @@
   // the source reaches 72 targets of its own, so every path of every update
   // improves its target and makes a quote, far more than the egress moves.
   // The model queues all quotes of an update at acceptance, so the backlog
-  // then holds that update, the words behind the credits (8 x LANES), the
-  // last issue cycle of the update before, the FIFO and the output register.
+  // then holds that update, the words behind the credits (8 x LANES and the
+  // reserve of the last issue cycle and the hop-one cycles), the last issue
+  // cycle of the update before, the FIFO and the output register.
   localparam int LOAD_SOURCE = 1;
   localparam int LOAD_LEG = 10;
   localparam int LOAD_TARGET = 16;
   localparam int LOAD_QUOTES = 72;
   localparam int LOAD_UPDATES = 60;
   localparam int LOAD_WARMUP = 10;
-  localparam int LOAD_BACKLOG = LOAD_QUOTES + 9 * LANES + 9;
+  localparam int LOAD_BACKLOG = LOAD_QUOTES + (9 + HOP_ONE_CYCLES + 1) * LANES + 9;
 
   task automatic test_egress_load();
     int quotes_before;
@@ -1640,15 +1765,7 @@
     int window_quotes;
     real interval;
 
-    for (int slot = 0; slot < 8; slot++) begin
-      send_edge_fields(LOAD_SOURCE, slot, LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
-      for (int next = 0; next < 8; next++) begin
-        send_edge_fields(LOAD_SOURCE + 1 + slot, next, LOAD_TARGET + 8 * slot + next, LOAD_LEG + 1, next[0],
-                         next[1], 1 + next % 2, 1);
-      end
-    end
-    send_book(LOAD_LEG, random_book(300, 5, 100, 300, 0));
-    send_book(LOAD_LEG + 1, random_book(200, 5, 100, 300, 0));
+    configure_load();
     drain(4000);
     settle();
 
@@ -1656,6 +1773,7 @@
     ready_mode = READY_HIGH;
     clear_lead_timing();
     timing_leads = 1'b1;
+    timing_class = 0;
     longest_stall = 0;
     measure_updates = 0;
     worst_backlog = 0;
@@ -1714,6 +1832,526 @@
     if (overtakes - overtakes_before < LOAD_UPDATES / 2) begin
       fail($sformatf("only %0d lead quotes overtook the quotes of earlier updates", overtakes - overtakes_before));
     end
+
+    // lead quotes of issue cycle 1 under the same load, kept out of the figures above
+    if (HOP_ONE_CYCLES > 1) begin
+      egress_load_cycle_1();
+    end
+  endtask
+
+  task automatic configure_load();
+    for (int slot = 0; slot < 8; slot++) begin
+      send_edge_fields(LOAD_SOURCE, slot, LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+      for (int next = 0; next < 8; next++) begin
+        send_edge_fields(LOAD_SOURCE + 1 + slot, next, LOAD_TARGET + 8 * slot + next, LOAD_LEG + 1, next[0],
+                         next[1], 1 + next % 2, 1);
+      end
+    end
+    send_book(LOAD_LEG, random_book(300, 5, 100, 300, 0));
+    send_book(LOAD_LEG + 1, random_book(200, 5, 100, 300, 0));
+  endtask
+
+  // Two more sources share the load source's edges in slots LANES to 7, so
+  // their lead quote comes from issue cycle 1. In the slots of issue cycle 0
+  // CYCLE_1_LIVE has live paths through an empty leg, which take credits with
+  // their groups and make no quote. CYCLE_1_DEAD has an invalid edge, a
+  // target and a leg equal to the source, and a leg whose quantity a leg
+  // ratio of 4 rounds to zero.
+  localparam int CYCLE_1_LIVE = 84;
+  localparam int CYCLE_1_DEAD = 85;
+  localparam int EMPTY_LEG = 12;
+  localparam int THIN_LEG = 13;
+  localparam int CYCLE_1_QUOTES = LANES < 8 ? (8 - LANES) * 9 : 0;
+  localparam int CYCLE_1_WARMUP = 8;
+  localparam int CYCLE_1_ROUNDS = 4;
+
+  localparam int KIND_LOAD = 0;
+  localparam int KIND_LIVE = 1;
+  localparam int KIND_DEAD = 2;
+
+  task automatic configure_cycle_1();
+    for (int slot = 0; slot < 8; slot++) begin
+      logic [31:0] bits;
+      if (slot >= LANES) begin
+        send_edge_fields(CYCLE_1_LIVE, slot, LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+        send_edge_fields(CYCLE_1_DEAD, slot, LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+        continue;
+      end
+      send_edge_fields(CYCLE_1_LIVE, slot, LOAD_SOURCE + 1 + slot, EMPTY_LEG, 1'b0, 1'b0, 1, 1);
+      case (slot % 4)
+        0: bits = edge_bits(LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1) & 32'h7fffffff;
+        1: bits = edge_bits(CYCLE_1_DEAD, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+        2: bits = edge_bits(LOAD_SOURCE + 1 + slot, CYCLE_1_DEAD, 1'b0, 1'b0, 1, 1);
+        default: bits = edge_bits(LOAD_SOURCE + 1 + slot, THIN_LEG, 1'b0, 1'b0, 1, 4);
+      endcase
+      send_edge(CYCLE_1_DEAD, slot, bits);
+    end
+    send_book(THIN_LEG, random_book(300, 5, 1, 3, 0));
+  endtask
+
+  // one loaded update of a kind, checked against its quote count unless a
+  // core reset may have cleared the tables first
+  task automatic send_loaded(int kind, bit check);
+    int source;
+    int quotes;
+    source = kind == KIND_LOAD ? LOAD_SOURCE : kind == KIND_LIVE ? CYCLE_1_LIVE : CYCLE_1_DEAD;
+    quotes = kind == KIND_LOAD ? LOAD_QUOTES : CYCLE_1_QUOTES;
+    send_book(source, random_book(1000, 10, 2, 300, 0));
+    if (check && model.quote_count != quotes) begin
+      fail($sformatf("loaded update of source %0d makes %0d quotes, not %0d", source, model.quote_count, quotes));
+    end
+    if (check && kind != KIND_LOAD && (model.items.size() == 0 || model.items[0].issue_cycle != 1)) begin
+      fail($sformatf("update of source %0d has no lead quote in issue cycle 1", source));
+    end
+  endtask
+
+  // in each round, a cycle-1 update follows a load update and another cycle-1 update
+  function automatic int loaded_kind(int index);
+    int pattern [6] = '{KIND_LOAD, KIND_LIVE, KIND_LOAD, KIND_DEAD, KIND_LIVE, KIND_DEAD};
+    return pattern[index % 6];
+  endfunction
+
+  task automatic egress_load_cycle_1();
+    int quotes_before;
+    int transfers_before;
+    int updates_before;
+    longint first_cycle;
+
+    configure_cycle_1();
+    drain(4000);
+    settle();
+
+    ready_mode = READY_HIGH;
+    clear_second_timing();
+    timing_class = 1;
+    timing_leads = 1'b0;
+    longest_stall = 0;
+    quotes_before = quote_sum;
+    transfers_before = transfer_count;
+    for (int i = 0; i < CYCLE_1_WARMUP; i++) begin
+      send_loaded(KIND_LOAD, 1'b1);
+    end
+    updates_before = update_count;
+    first_cycle = clk_cycles;
+    for (int i = 0; i < 6 * CYCLE_1_ROUNDS; i++) begin
+      timing_leads = loaded_kind(i) != KIND_LOAD;
+      send_loaded(loaded_kind(i), 1'b1);
+    end
+    timing_leads = 1'b0;
+    timing_class = 0;
+    drain(20000);
+    cycles(100);
+
+    $display("FIGURE egress_load_cycle_1_lead_latency_cycles%s %0.2f", figure_suffix, second_worst);
+    $display("lead quote of issue cycle 1 after %0.2f cycles on average and at most %0.2f, over %0d updates; %0d updates in %0d cycles, longest in_ready low %0d cycles",
+             second_count > 0 ? second_sum / second_count : 0.0, second_worst, second_count,
+             update_count - updates_before, last_accept_cycle - first_cycle, longest_stall);
+    if (second_count != 4 * CYCLE_1_ROUNDS) begin
+      fail($sformatf("%0d lead quotes of issue cycle 1 timed, not %0d", second_count, 4 * CYCLE_1_ROUNDS));
+    end
+    if (longest_stall <= INTERVAL_LIMIT) begin
+      fail($sformatf("longest in_ready low %0d cycles with cycle-1 updates, so the egress was never the limit",
+                     longest_stall));
+    end
+    if (transfer_count - transfers_before != quote_sum - quotes_before) begin
+      fail($sformatf("%0d words transferred for %0d made", transfer_count - transfers_before,
+                     quote_sum - quotes_before));
+    end
+  endtask
+
+  // the sources of the egress load, the cycle-1 sources and a source of
+  // three hop-one quotes
+  localparam int SMALL_SOURCE = 86;
+
+  task automatic configure_reserve();
+    configure_load();
+    configure_cycle_1();
+    for (int slot = 0; slot < 3; slot++) begin
+      send_edge_fields(SMALL_SOURCE, slot, LOAD_TARGET + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+    end
+  endtask
+
+  // Small updates against a stopped egress fill the output register, the
+  // FIFO and the lead register with their lead quotes and the queue with the
+  // rest, and a load update then pauses the issue until the link stalls.
+  // Updates accepted after out_ready rises are timed.
+  localparam int READY_SMALL_UPDATES = 12;
+  localparam int READY_LOADED_UPDATES = 18;
+  localparam int READY_STALL = 300;
+
+  task automatic test_reserve_ready();
+    int quotes_before;
+    int transfers_before;
+    int updates_before;
+    int updates_low;
+    int held;
+    int waited;
+    bit sender_done;
+
+    configure_reserve();
+    drain(4000);
+    settle();
+
+    clear_second_timing();
+    timing_leads = 1'b0;
+    timing_class = 1;
+    quotes_before = quote_sum;
+    transfers_before = transfer_count;
+    updates_before = update_count;
+    release_time = 1.0e12;
+    ready_mode = READY_LOW;
+    cycles(4);
+    sender_done = 1'b0;
+    fork
+      begin
+        for (int i = 0; i < READY_SMALL_UPDATES; i++) begin
+          send_book(SMALL_SOURCE, random_book(1000, 10, 2, 300, 0));
+        end
+        for (int i = 0; i < READY_LOADED_UPDATES; i++) begin
+          send_loaded(loaded_kind(i), 1'b1);
+        end
+        sender_done = 1'b1;
+      end
+    join_none
+
+    // the link stalls once the queue is full
+    waited = 0;
+    while (stall_cycles < READY_STALL) begin
+      cycles(1);
+      waited++;
+      if (waited > 20000) begin
+        fail("link never stalled with out_ready low");
+        stop_failed();
+      end
+    end
+    updates_low = update_count - updates_before;
+    held = required_count();
+    if (transfer_count != transfers_before) begin
+      fail($sformatf("%0d words transferred with out_ready low", transfer_count - transfers_before));
+    end
+    if (updates_low < READY_SMALL_UPDATES + 1) begin
+      fail($sformatf("only %0d updates taken with out_ready low", updates_low));
+    end
+    if (held < 8 * LANES + 10) begin
+      fail($sformatf("only %0d quotes made with out_ready low, too few to fill the queue and the FIFO", held));
+    end
+
+    // updates taken from now on are timed
+    ready_mode = READY_HIGH;
+    wait (out_ready === 1'b1);
+    timing_leads = 1'b1;
+    while (!sender_done) begin
+      cycles(1);
+    end
+    timing_leads = 1'b0;
+    timing_class = 0;
+    drain(20000);
+    cycles(100);
+
+    $display("FIGURE reserve_ready_lead_latency_cycles %0.2f", second_worst);
+    $display("out_ready low with %0d updates taken and %0d quotes held; after it rose, lead quote after %0.2f cycles for the first update, %0.2f on average and at most %0.2f over %0d updates",
+             updates_low, held, second_first, second_count > 0 ? second_sum / second_count : 0.0, second_worst,
+             second_count);
+    if (second_count < READY_LOADED_UPDATES / 2) begin
+      fail($sformatf("only %0d updates timed after out_ready rose", second_count));
+    end
+    if (transfer_count - transfers_before != quote_sum - quotes_before) begin
+      fail($sformatf("%0d words transferred for %0d made", transfer_count - transfers_before,
+                     quote_sum - quotes_before));
+    end
+  endtask
+
+  // Edge writes between loaded updates, so that each waits for the last
+  // path of the update before, its acknowledgement is queued behind a
+  // nearly full queue, and the next update starts on the reserve. Every
+  // fourth round writes two edges back to back.
+  localparam int EDGE_ROUNDS = 12;
+
+  int least_ahead;
+  int ahead_counted;
+
+  task automatic count_ahead(int transfers, int acks);
+    wait (ack_count >= acks);
+    if (verbose) begin
+      $display("%0.3f ns: %0d words left ahead of an acknowledgement", $realtime, transfer_count - transfers - 1);
+    end
+    if (transfer_count - transfers - 1 < least_ahead) begin
+      least_ahead = transfer_count - transfers - 1;
+    end
+    ahead_counted++;
+  endtask
+
+  task automatic test_reserve_edge();
+    int quotes_before;
+    int transfers_before;
+    int acks_before;
+    int writes;
+    int marked_transfers;
+    int marked_acks;
+
+    configure_reserve();
+    drain(4000);
+    settle();
+
+    ready_mode = READY_HIGH;
+    timing_leads = 1'b0;
+    quotes_before = quote_sum;
+    transfers_before = transfer_count;
+    acks_before = ack_count;
+    writes = 0;
+    least_ahead = 1000000;
+    ahead_counted = 0;
+    for (int i = 0; i < 6; i++) begin
+      send_loaded(KIND_LOAD, 1'b1);
+    end
+    for (int round = 0; round < EDGE_ROUNDS; round++) begin
+      int count;
+      int neighbour;
+      int next;
+      send_loaded(loaded_kind(round), 1'b1);
+      if (round % 2 == 1) begin
+        send_loaded(KIND_LOAD, 1'b1);
+      end
+      count = round % 4 == 3 ? 2 : 1;
+      for (int k = 0; k < count; k++) begin
+        // the signs of one hop-two edge of the load, flipped in the first
+        // eight rounds and put back when the same edge comes round again
+        neighbour = (round + 3 * k) % 8;
+        next = (5 * round + k) % 8;
+        send_edge_fields(LOAD_SOURCE + 1 + neighbour, next, LOAD_TARGET + 8 * neighbour + next, LOAD_LEG + 1,
+                         next[0] ^ !round[3], next[1] ^ !round[3], 1 + next % 2, 1);
+        writes++;
+
+        // The words that leave between the edge write and its acknowledgement
+        // were queued ahead of it. An edge write can be taken while the
+        // acknowledgement before it is still outstanding, so the count waits
+        // for its own. A second write follows an empty queue.
+        if (k == 0) begin
+          marked_transfers = transfer_count;
+          marked_acks = acks_before + writes;
+          fork
+            count_ahead(marked_transfers, marked_acks);
+          join_none
+        end
+      end
+    end
+    for (int i = 0; i < 4; i++) begin
+      send_loaded(loaded_kind(i), 1'b1);
+    end
+    drain(20000);
+    cycles(100);
+
+    $display("%0d edge writes under load; at least %0d words left ahead of the acknowledgement of each first write",
+             writes, least_ahead);
+    if (ack_count - acks_before != writes) begin
+      fail($sformatf("%0d acknowledgements for %0d edge writes", ack_count - acks_before, writes));
+    end
+    if (ahead_counted != EDGE_ROUNDS || least_ahead < 6 * LANES) begin
+      fail($sformatf("only %0d words ahead of an acknowledgement in %0d rounds, so the queue was not nearly full",
+                     least_ahead, ahead_counted));
+    end
+    if (transfer_count - transfers_before != quote_sum - quotes_before + writes) begin
+      fail($sformatf("%0d words transferred for %0d quotes and %0d acknowledgements", transfer_count - transfers_before,
+                     quote_sum - quotes_before, writes));
+    end
+
+    // the load's own edges back for later tests
+    configure_load();
+    drain(4000);
+  endtask
+
+  // Each round loads the egress with back-to-back updates and resets in
+  // mid-update. The rise of in_ready for the next update is predicted from
+  // the interval of the last two, and the reset falls from 0.8 cycles before
+  // it to 4.2 cycles after it. in_ready rises in the cycle in which the last
+  // issue cycle of the update in hand is pending, the next update is taken
+  // at the next edge and handed off one cycle later, and its issue cycles 0
+  // and 1 follow, so the sweep meets each of these cycles. oe_rst_n reaches
+  // the core up to two edges late, so its sweep starts 1.7 cycles earlier.
+  // In every third round of oe_rst_n an edge write sits between the two
+  // updates instead, and the reset follows its acceptance while the
+  // acknowledgement waits behind the load.
+  localparam int RESET_ROUNDS = 12;
+  localparam int RESET_WARMUP = 6;
+  localparam int RESET_CORE = 0;
+  localparam int RESET_OE = 1;
+  localparam int RESET_BOTH = 2;
+
+  task automatic reserve_reset(int which);
+    int core_before;
+    int oe_before;
+    int early_rounds;
+    real earliest;
+    real latest;
+
+    ready_mode = READY_HIGH;
+    timing_leads = 1'b0;
+    core_before = core_resets;
+    oe_before = oe_resets;
+    earliest = 1.0e9;
+    latest = -1.0e9;
+    early_rounds = 0;
+
+    // the last round only checks the updates after the last reset
+    for (int round = 0; round <= RESET_ROUNDS; round++) begin
+      real interval;
+      real start;
+      real delay;
+      real lead;
+      real accepted;
+      real reset_time;
+      int core_count;
+      int oe_count;
+      bit edge_round;
+
+      // a core reset clears the tables
+      if (round == 0 || which != RESET_OE) begin
+        wait_in_ready(400);
+        configure_reserve();
+        drain(4000);
+      end
+
+      // Back to back until the egress sets the interval. Updates taken
+      // after the reset of the round before are delivered in full.
+      for (int i = 0; i < RESET_WARMUP; i++) begin
+        start = last_accept_time;
+        send_loaded(i == 0 ? KIND_LIVE : i == 1 ? KIND_DEAD : KIND_LOAD, 1'b1);
+      end
+      interval = (last_accept_time - start) / clk_period;
+      if (round == RESET_ROUNDS) begin
+        break;
+      end
+
+      // an acknowledgement queued behind the load, in some rounds of oe_rst_n
+      edge_round = which == RESET_OE && round % 3 == 0;
+      if (edge_round) begin
+        send_edge_fields(LOAD_SOURCE + 1 + round % 8, 0, LOAD_TARGET + 8 * (round % 8), LOAD_LEG + 1, 1'b0, 1'b0,
+                         1, 1);
+        delay = (0.3 + round * 1.37) * clk_period;
+      end else begin
+        delay = ((which == RESET_OE ? -2.47 : -0.77) + round * 0.45) * clk_period;
+        delay += (interval - 1.0) * clk_period;
+      end
+      delay -= $realtime - last_accept_time;
+      if (delay < 0.05) begin
+        delay = 0.05;
+      end
+      core_count = core_resets;
+      oe_count = oe_resets;
+      lead = random_range(0, 600) / 100.0;
+      if (which != RESET_OE) begin
+        start_core_reset(which == RESET_BOTH && round % 3 == 2 ? delay + lead : delay,
+                         CORE_RESET_CYCLES * clk_period);
+      end
+      if (which != RESET_CORE) begin
+        start_oe_reset(which == RESET_BOTH && round % 3 == 1 ? delay + lead : delay, OE_RESET_CYCLES * oe_period);
+      end
+
+      // the next update, taken before or after the reset
+      accepted = last_accept_time;
+      send_loaded(loaded_kind(round + 1), 1'b0);
+      if (which != RESET_OE) begin
+        wait_core_reset(core_count + 1);
+      end
+      if (which != RESET_CORE) begin
+        wait_oe_reset(oe_count + 1);
+      end
+      reset_time = which == RESET_OE ? oe_reset_time : core_reset_time;
+      if (which == RESET_BOTH && oe_reset_time < core_reset_time) begin
+        reset_time = oe_reset_time;
+      end
+      if (!edge_round && !(ready_rise_time > accepted && ready_rise_time <= reset_time)) begin
+        early_rounds++;
+      end else if (!edge_round) begin
+        real offset;
+        offset = (reset_time - ready_rise_time) / clk_period;
+        if (offset < earliest) begin
+          earliest = offset;
+        end
+        if (offset > latest) begin
+          latest = offset;
+        end
+        if (verbose) begin
+          $display("%0.3f ns: round %0d: reset %0.2f cycles after in_ready rose for the next update", $realtime,
+                   round, offset);
+        end
+      end
+      drain(20000);
+    end
+    drain(20000);
+    $display("%0d rounds, %0d core and %0d oe resets; %0d before in_ready rose for the next update, the others %0.2f to %0.2f cycles after it",
+             RESET_ROUNDS, core_resets - core_before, oe_resets - oe_before, early_rounds, earliest, latest);
+    if (which != RESET_OE && core_resets - core_before != RESET_ROUNDS) begin
+      fail($sformatf("%0d core resets in %0d rounds", core_resets - core_before, RESET_ROUNDS));
+    end
+    if (which != RESET_CORE && oe_resets - oe_before != RESET_ROUNDS) begin
+      fail($sformatf("%0d oe resets in %0d rounds", oe_resets - oe_before, RESET_ROUNDS));
+    end
+  endtask
+
+  // An acknowledgement queued behind a queue that holds exactly 8 x LANES
+  // quotes, where the write pointer meets the read pointer of a full queue
+  // of that size. The source's eight hop-one paths and its hop-two paths
+  // from slot ACK_FIRST_SLOT on each make a quote. With out_ready low, the
+  // lead quote and three queued words go to the FIFO and the rest stay in
+  // the queue, and the edge write of each round removes the lowest hop-two
+  // path, so the rounds leave from 34 down to 30 quotes queued.
+  localparam int ACK_SOURCE = 87;
+  localparam int ACK_FIRST_SLOT = 42;
+  localparam int ACK_ROUNDS = 5;
+
+  task automatic test_ack_full();
+    int acks_before;
+    bit edge_sent;
+
+    for (int k = 0; k < 8; k++) begin
+      send_edge_fields(ACK_SOURCE, k, ACK_SOURCE + 1 + k, LOAD_LEG, 1'b0, 1'b0, 1, 1);
+      for (int j = 0; j < 8; j++) begin
+        logic [31:0] bits;
+        bits = edge_bits(LOAD_TARGET + 8 * k + j, LOAD_LEG + 1, 1'b0, 1'b0, 1, 1);
+        if (8 + 8 * k + j < ACK_FIRST_SLOT) begin
+          bits[31] = 1'b0;
+        end
+        send_edge(ACK_SOURCE + 1 + k, j, bits);
+      end
+    end
+    send_book(LOAD_LEG, random_book(300, 5, 100, 300, 0));
+    send_book(LOAD_LEG + 1, random_book(200, 5, 100, 300, 0));
+    drain(4000);
+
+    acks_before = ack_count;
+    for (int round = 0; round < ACK_ROUNDS; round++) begin
+      int slot;
+      release_time = 1.0e12;
+      ready_mode = READY_LOW;
+      cycles(4);
+      send_book(ACK_SOURCE, random_book(1000, 10, 2, 300, 0));
+      if (model.quote_count != 80 - ACK_FIRST_SLOT - round) begin
+        fail($sformatf("acknowledgement round %0d: update makes %0d quotes, not %0d", round, model.quote_count,
+                       80 - ACK_FIRST_SLOT - round));
+      end
+
+      // Every path has been ranked, or the issue has paused for credits and
+      // the edge write waits on the link until out_ready rises.
+      cycles(8 * INTERVAL_LIMIT);
+      slot = ACK_FIRST_SLOT + round;
+      edge_sent = 1'b0;
+      fork
+        begin
+          send_edge(ACK_SOURCE + 1 + (slot - 8) / 8, (slot - 8) % 8, 32'h0);
+          edge_sent = 1'b1;
+        end
+      join_none
+      cycles(4 * INTERVAL_LIMIT);
+      ready_mode = READY_HIGH;
+      while (!edge_sent) begin
+        cycles(1);
+      end
+      drain(4000);
+    end
+    if (ack_count - acks_before != ACK_ROUNDS) begin
+      fail($sformatf("%0d acknowledgements in %0d rounds", ack_count - acks_before, ACK_ROUNDS));
+    end
   endtask
 
   // a few edges and legs that make quotes at hop one and hop two
@@ -2087,7 +2725,8 @@
       return;
     end
     $display("FIGURE one_hop_latency_cycles %0.2f", worst_latency);
-    $display("%0d updates timed, %0d with a lead quote after issue cycle 0", latency_count, late_leads);
+    $display("%0d updates timed, %0d of them with the lead quote in hop-one issue cycles after 0, %0d with a lead quote after the hop-one issue cycles",
+             latency_count, later_cycle_count, late_leads);
     if (worst_latency > LATENCY_LIMIT) begin
       fail($sformatf("one-hop latency %0.2f cycles in %0d of %0d updates, limit %0.0f", worst_latency,
                      late_updates, latency_count, LATENCY_LIMIT));
@@ -2210,6 +2849,12 @@
       "egress": test_egress();
       "heavy": test_heavy();
       "egress_load": test_egress_load();
+      "reserve_ready": test_reserve_ready();
+      "reserve_edge": test_reserve_edge();
+      "ack_full": test_ack_full();
+      "reserve_reset_core", "reserve_reset_oe", "reserve_reset_both": begin
+        reserve_reset(name == "reserve_reset_core" ? RESET_CORE : name == "reserve_reset_oe" ? RESET_OE : RESET_BOTH);
+      end
       "reset_core": test_reset_core();
       "reset_oe": test_reset_oe();
       "reset_both": test_reset_both();
@@ -2239,6 +2884,7 @@
     expected.delete();
     clear_lead_timing();
     timing_leads = 1'b0;
+    timing_class = 0;
     accept_count = 0;
     update_count = 0;
     quote_sum = 0;
@@ -2274,6 +2920,7 @@
     oe_release_edges = 0;
     first_cycle_reads = 0;
     oe_reset_time = 0.0;
+    ready_rise_time = 0.0;
     ack_first_edge = 0.0;
     ack_edge_pending = 1'b0;
     oe_switch = 1'b0;
