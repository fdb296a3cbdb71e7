diff -ru a/rtl/ipe.v b/rtl/ipe.v
--- a/rtl/ipe.v	2026-12-23 16:25:19.160398583 +0000
+++ b/rtl/ipe.v	2026-12-23 16:25:19.162545233 +0000
@@ -170,6 +170,7 @@
     wire [3:0]          result_tag;
     wire [3:0]          issue_count;
     wire                issue_allow;
+    wire                reserve_next;
     wire                frontier_idle;
 
     ipe_frontier #(
@@ -208,6 +209,7 @@
         .result_tag        (result_tag),
         .engine_idle       (frontier_idle),
         .issue_count       (issue_count),
+        .reserve_next      (reserve_next),
         .issue_allow       (issue_allow),
         // verilator lint_off PINCONNECTEMPTY
         .path_slot         (),
@@ -344,6 +346,7 @@
         .ranked_count    (ranked_count),
         .lead_empty      (lead_empty),
         .issue_count     (issue_count),
+        .reserve_next    (reserve_next),
         .issue_allow     (issue_allow),
         .ack_valid       (ack_valid),
         .ack_word        (ack_word),
diff -ru a/rtl/ipe_egress.v b/rtl/ipe_egress.v
--- a/rtl/ipe_egress.v	2026-12-23 16:25:19.160735464 +0000
+++ b/rtl/ipe_egress.v	2026-12-23 16:25:19.162783390 +0000
@@ -16,6 +16,7 @@
     output wire                lead_empty,
 
     input  wire [3:0]          issue_count,
+    input  wire                reserve_next,
     output reg                 issue_allow,
 
     input  wire                ack_valid,
@@ -35,17 +36,27 @@
     localparam [7:0] BANKS_WIDE = LANES[7:0];
     localparam [7:0] CREDITS = {BANKS_WIDE[4:0], 3'd0};
     localparam [7:0] ISSUE_LIMIT = CREDITS - BANKS_WIDE;
+
+    // the last issue cycle and the hop-one cycles of the next update issue
+    // into rows of their own, so that they never wait for credits
+    localparam integer RESERVE_ROWS = (8 + LANES - 1) / LANES + 1;
+    localparam integer ROWS = 8 + RESERVE_ROWS;
+    localparam integer RESERVE_CREDITS_VALUE = RESERVE_ROWS * LANES;
+    localparam integer LAST_ROW_VALUE = ROWS - 1;
+    localparam [7:0] RESERVE_LIMIT = ISSUE_LIMIT + RESERVE_CREDITS_VALUE[7:0];
+    localparam [3:0] LAST_ROW = LAST_ROW_VALUE[3:0];
     localparam [3:0] BANKS = BANKS_WIDE[3:0];
     localparam [2:0] BANK_STEP = BANKS_WIDE[2:0];
     localparam [2:0] LAST_BANK = BANK_STEP - 3'd1;
     localparam [3:0] CAP = FIFO_CAP[3:0];
-    localparam COUNT_BITS = (LANES > 7) ? 7 : 6;
+    localparam COUNT_BITS = (ROWS * LANES > 63) ? 7 : 6;
 
     genvar bank;
     genvar row;
 
     integer lane;
     integer index;
+    integer slot;
 
     // incoming quotes
     wire [LANES-1:0] quote_store = quote_valid & ~quote_lead & {LANES{~peer_reset}};
@@ -63,7 +74,7 @@
     // the quotes to store are packed in lane order and the k-th of them goes
     // to bank (write_bank + k) mod LANES, so every bank takes at most one
     reg  [2:0]             write_bank;
-    reg  [2:0]             write_row;
+    reg  [3:0]             write_row;
     reg  [3:0]             store_count;
     reg  [3:0]             lane_bank;
     reg  [LANES*LANES-1:0] bank_select;
@@ -86,12 +97,13 @@
     wire [3:0] write_sum = {1'b0, write_bank} + store_count;
     wire       write_wrap = write_sum >= BANKS;
     wire [2:0] write_bank_next = write_sum[2:0] - (write_wrap ? BANK_STEP : 3'd0);
-    wire [2:0] write_row_next = write_row + {2'd0, write_wrap};
+    wire [3:0] write_row_after = (write_row == LAST_ROW) ? 4'd0 : write_row + 4'd1;
+    wire [3:0] write_row_next = write_wrap ? write_row_after : write_row;
 
     always @(posedge clk) begin
         if (reset | peer_reset) begin
             write_bank <= 3'd0;
-            write_row <= 3'd0;
+            write_row <= 4'd0;
         end else begin
             write_bank <= write_bank_next;
             write_row <= write_row_next;
@@ -109,13 +121,13 @@
     end
 
     reg  [2:0]             read_bank;
-    reg  [2:0]             read_row;
-    wire [92*8*LANES-1:0]  queue_entries;
+    reg  [3:0]             read_row;
+    wire [92*ROWS*LANES-1:0] queue_entries;
 
     generate
         for (bank = 0; bank < LANES; bank = bank + 1) begin : g_bank
             wire [LANES-1:0] select = bank_select[LANES*bank +: LANES];
-            wire [2:0]       bank_row = write_row + {2'd0, bank_wrapped[bank]};
+            wire [3:0]       bank_row = bank_wrapped[bank] ? write_row_after : write_row;
             reg  [91:0]      bank_data;
             integer          source;
 
@@ -126,8 +138,8 @@
                 end
             end
 
-            for (row = 0; row < 8; row = row + 1) begin : g_row
-                localparam [2:0] ROW = row;
+            for (row = 0; row < ROWS; row = row + 1) begin : g_row
+                localparam [3:0] ROW = row;
 
                 reg  [91:0] entry;
                 wire        entry_clk;
@@ -143,7 +155,7 @@
                     entry <= bank_data;
                 end
 
-                assign queue_entries[92*(8*bank+row) +: 92] = entry;
+                assign queue_entries[92*(ROWS*bank+row) +: 92] = entry;
             end
         end
     endgenerate
@@ -153,9 +165,11 @@
 
     always @* begin
         queue_head = 92'd0;
-        for (index = 0; index < 8 * LANES; index = index + 1) begin
-            if ({read_bank, read_row} == {index[5:3], index[2:0]}) begin
-                queue_head = queue_head | queue_entries[92*index +: 92];
+        for (index = 0; index < LANES; index = index + 1) begin
+            for (slot = 0; slot < ROWS; slot = slot + 1) begin
+                if ((read_bank == index[2:0]) && (read_row == slot[3:0])) begin
+                    queue_head = queue_head | queue_entries[92*(ROWS*index+slot) +: 92];
+                end
             end
         end
     end
@@ -182,7 +196,7 @@
     reg         ack_pending;
     reg         ack_queued;
     reg  [2:0]  ack_bank;
-    reg  [2:0]  ack_row;
+    reg  [3:0]  ack_row;
     reg  [58:0] ack_payload;
     reg         toggle_seen;
     wire        ack_clk;
@@ -248,10 +262,10 @@
     always @(posedge read_clk) begin
         if (reset | peer_reset) begin
             read_bank <= 3'd0;
-            read_row <= 3'd0;
+            read_row <= 4'd0;
         end else if (read_last) begin
             read_bank <= 3'd0;
-            read_row <= read_row + 3'd1;
+            read_row <= (read_row == LAST_ROW) ? 4'd0 : read_row + 4'd1;
         end else begin
             read_bank <= read_bank + 3'd1;
         end
@@ -269,9 +283,13 @@
     wire [7:0]            stored_bound = {{(8-COUNT_BITS){1'b0}}, queue_count} + {4'd0, store_count}
                                        + {7'd0, lead_held} + {7'd0, lead_arrival};
     wire [7:0]            used_next = {{(8-COUNT_BITS){1'b0}}, in_flight_next} + stored_bound;
+    wire [7:0]            allow_limit = reserve_next ? RESERVE_LIMIT : ISSUE_LIMIT;
 
     // the acknowledgement waits in its own register, not in a queue entry, so
-    // it is queued without a credit and nothing issued after it can pass it
+    // it is queued without a credit and nothing issued after it can pass it.
+    // Its position is queued only with the engine idle, with at most
+    // (9 x LANES) entries used, so the write pointer never equals the read
+    // pointer of a full queue there.
     assign ack_enqueue = ack_pending & ~peer_reset;
     assign lead_empty = ~lead_held_next | peer_reset;
 
@@ -285,12 +303,12 @@
             in_flight <= in_flight_next;
             queue_count <= {COUNT_BITS{1'b0}};
             lead_held <= 1'b0;
-            issue_allow <= {{(8-COUNT_BITS){1'b0}}, in_flight_next} <= ISSUE_LIMIT;
+            issue_allow <= {{(8-COUNT_BITS){1'b0}}, in_flight_next} <= allow_limit;
         end else begin
             in_flight <= in_flight_next;
             queue_count <= queue_count_next;
             lead_held <= lead_held_next;
-            issue_allow <= used_next <= ISSUE_LIMIT;
+            issue_allow <= used_next <= allow_limit;
         end
     end
 
diff -ru a/rtl/ipe_frontier.v b/rtl/ipe_frontier.v
--- a/rtl/ipe_frontier.v	2026-12-23 16:25:19.160766402 +0000
+++ b/rtl/ipe_frontier.v	2026-12-23 16:25:19.162822202 +0000
@@ -44,6 +44,7 @@
     output wire                  engine_idle,
 
     output wire [3:0]            issue_count,
+    output wire                  reserve_next,
     input  wire                  issue_allow
 );
 
@@ -54,6 +55,8 @@
     localparam [4:0] LAST_CYCLE = LAST_CYCLE_VALUE[4:0];
     localparam [9:0] LANES_WIDE = LANES_VALUE[9:0];
     localparam [6:0] TWO_ROWS = TWO_ROWS_VALUE[6:0];
+    localparam integer HOP_ONE_CYCLES_VALUE = (8 + LANES - 1) / LANES;
+    localparam [4:0] HOP_ONE_CYCLES = HOP_ONE_CYCLES_VALUE[4:0];
 
     // place of a lane in an issue cycle: {hop one, hop two, path slot}
     function [8:0] slot_position;
@@ -104,6 +107,12 @@
     assign issuing = active & issue_allow;
     assign final_issue = issuing & (cycle == LAST_CYCLE);
 
+    // the egress registers the allow of the next cycle, so it is told
+    // whether that cycle is the last issue cycle or a hop-one cycle
+    assign reserve_next = handoff
+                        | (issuing ? ((cycle == LAST_CYCLE - 5'd1) | (cycle < HOP_ONE_CYCLES - 5'd1))
+                                   : ((cycle == LAST_CYCLE) | (cycle < HOP_ONE_CYCLES)));
+
     // the ingress takes a word only when its hand-off can follow at once,
     // so that an update never waits behind another one in the ingress
     assign update_ready_soon = (~active & ~handoff) | (issuing & (cycle == LAST_CYCLE - 5'd1));
