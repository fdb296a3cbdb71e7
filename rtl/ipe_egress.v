module ipe_egress #(
    parameter LANES = 6,
    parameter FIFO_CAP = 3
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                peer_reset,
    input  wire                scan_en,

    input  wire [LANES-1:0]    quote_valid,
    input  wire [LANES-1:0]    quote_lead,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [96*LANES-1:0] quote_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [3:0]          ranked_count,
    output wire                lead_empty,

    input  wire [3:0]          issue_count,
    output reg                 issue_allow,

    input  wire                ack_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [95:0]         ack_word,
    // verilator lint_on UNUSEDSIGNAL
    output reg                 ack_outstanding,

    output wire                fifo_write,
    output wire [95:0]         fifo_write_data,
    input  wire [3:0]          fifo_count,
    input  wire                ack_done_toggle
);

    // the queue keeps quote bits [91:0] and the acknowledgement register keeps
    // bits [91:33], so the kind and zero fields are put back on the way out
    localparam [7:0] BANKS_WIDE = LANES[7:0];
    localparam [7:0] CREDITS = {BANKS_WIDE[4:0], 3'd0};
    localparam [7:0] ISSUE_LIMIT = CREDITS - BANKS_WIDE;
    localparam [3:0] BANKS = BANKS_WIDE[3:0];
    localparam [2:0] BANK_STEP = BANKS_WIDE[2:0];
    localparam [2:0] LAST_BANK = BANK_STEP - 3'd1;
    localparam [3:0] CAP = FIFO_CAP[3:0];
    localparam COUNT_BITS = (LANES > 7) ? 7 : 6;

    genvar bank;
    genvar row;

    integer lane;
    integer index;

    // incoming quotes
    wire [LANES-1:0] quote_store = quote_valid & ~quote_lead & {LANES{~peer_reset}};
    wire             lead_arrival = |(quote_valid & quote_lead) & ~peer_reset;
    reg  [91:0]      lead_payload;

    always @* begin
        lead_payload = 92'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lead_payload = lead_payload | ({92{quote_lead[lane]}} & quote_data[96*lane +: 92]);
        end
    end

    // rotation onto the banks
    // the quotes to store are packed in lane order and the k-th of them goes
    // to bank (write_bank + k) mod LANES, so every bank takes at most one
    reg  [2:0]             write_bank;
    reg  [2:0]             write_row;
    reg  [3:0]             store_count;
    reg  [3:0]             lane_bank;
    reg  [LANES*LANES-1:0] bank_select;

    always @* begin
        store_count = 4'd0;
        bank_select = {LANES*LANES{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_bank = {1'b0, write_bank} + store_count;
            if (lane_bank >= BANKS) begin
                lane_bank = lane_bank - BANKS;
            end
            for (index = 0; index < LANES; index = index + 1) begin
                bank_select[LANES*index+lane] = quote_store[lane] & (lane_bank[2:0] == index[2:0]);
            end
            store_count = store_count + {3'd0, quote_store[lane]};
        end
    end

    wire [3:0] write_sum = {1'b0, write_bank} + store_count;
    wire       write_wrap = write_sum >= BANKS;
    wire [2:0] write_bank_next = write_sum[2:0] - (write_wrap ? BANK_STEP : 3'd0);
    wire [2:0] write_row_next = write_row + {2'd0, write_wrap};

    always @(posedge clk) begin
        if (reset | peer_reset) begin
            write_bank <= 3'd0;
            write_row <= 3'd0;
        end else begin
            write_bank <= write_bank_next;
            write_row <= write_row_next;
        end
    end

    // queue storage
    // banks below write_bank take the row after write_row
    reg [LANES-1:0] bank_wrapped;

    always @* begin
        for (index = 0; index < LANES; index = index + 1) begin
            bank_wrapped[index] = write_bank > index[2:0];
        end
    end

    reg  [2:0]             read_bank;
    reg  [2:0]             read_row;
    wire [92*8*LANES-1:0]  queue_entries;

    generate
        for (bank = 0; bank < LANES; bank = bank + 1) begin : g_bank
            wire [LANES-1:0] select = bank_select[LANES*bank +: LANES];
            wire [2:0]       bank_row = write_row + {2'd0, bank_wrapped[bank]};
            reg  [91:0]      bank_data;
            integer          source;

            always @* begin
                bank_data = 92'd0;
                for (source = 0; source < LANES; source = source + 1) begin
                    bank_data = bank_data | ({92{select[source]}} & quote_data[96*source +: 92]);
                end
            end

            for (row = 0; row < 8; row = row + 1) begin : g_row
                localparam [2:0] ROW = row;

                reg  [91:0] entry;
                wire        entry_clk;

                ipe_clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((|select) & (bank_row == ROW)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= bank_data;
                end

                assign queue_entries[92*(8*bank+row) +: 92] = entry;
            end
        end
    endgenerate

    // queue head
    reg [91:0] queue_head;

    always @* begin
        queue_head = 92'd0;
        for (index = 0; index < 8 * LANES; index = index + 1) begin
            if ({read_bank, read_row} == {index[5:3], index[2:0]}) begin
                queue_head = queue_head | queue_entries[92*index +: 92];
            end
        end
    end

    // lead register
    reg         lead_held;
    reg  [91:0] lead_word;
    wire        lead_clk;
    wire        fifo_full = fifo_count[3];
    wire        lead_hold = lead_arrival & fifo_full & ~lead_held;

    ipe_clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (lead_hold),
        .test_enable (scan_en),
        .gated_clk   (lead_clk)
    );

    always @(posedge lead_clk) begin
        lead_word <= lead_payload;
    end

    // acknowledgement register
    reg         ack_pending;
    reg         ack_queued;
    reg  [2:0]  ack_bank;
    reg  [2:0]  ack_row;
    reg  [58:0] ack_payload;
    reg         toggle_seen;
    wire        ack_clk;
    wire        ack_position_clk;
    wire        ack_enqueue;

    ipe_clock_gate u_ack_gate (
        .clk         (clk),
        .enable      (ack_valid),
        .test_enable (scan_en),
        .gated_clk   (ack_clk)
    );

    always @(posedge ack_clk) begin
        ack_payload <= ack_word[91:33];
    end

    // the acknowledgement takes its place in the queue as a position rather
    // than an entry, and leaves from its own register when the head reaches it
    ipe_clock_gate u_ack_position_gate (
        .clk         (clk),
        .enable      (ack_enqueue),
        .test_enable (scan_en),
        .gated_clk   (ack_position_clk)
    );

    always @(posedge ack_position_clk) begin
        ack_bank <= write_bank_next;
        ack_row <= write_row_next;
    end

    // fifo feed
    // a lead goes straight in unless the fifo is full, while queued words wait
    // for a nearly empty fifo so that a later lead finds room ahead of them
    reg  [COUNT_BITS-1:0] queue_count;

    wire       queue_open = ~lead_held & ~lead_arrival & (fifo_count < CAP) & ~reset & ~peer_reset;
    wire       ack_turn = ack_queued & (read_bank == ack_bank) & (read_row == ack_row);
    wire       send_lead_held = lead_held & ~fifo_full & ~reset & ~peer_reset;
    wire       send_lead_arrival = lead_arrival & ~lead_held & ~fifo_full & ~reset;
    wire       send_ack = queue_open & ack_turn;
    wire       send_queue = queue_open & ~ack_turn & (queue_count != {COUNT_BITS{1'b0}});
    wire       send_quote = send_lead_held | send_lead_arrival | send_queue;

    assign fifo_write = send_quote | send_ack;

    assign fifo_write_data = ({96{send_quote}} & {4'h1, ({92{send_lead_held}} & lead_word)
                                                      | ({92{send_lead_arrival}} & lead_payload)
                                                      | ({92{send_queue}} & queue_head)})
                           | ({96{send_ack}} & {4'h2, ack_payload, 33'd0});

    // read pointer
    wire read_clk;
    wire read_last = read_bank == LAST_BANK;

    ipe_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (send_queue | reset | peer_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (reset | peer_reset) begin
            read_bank <= 3'd0;
            read_row <= 3'd0;
        end else if (read_last) begin
            read_bank <= 3'd0;
            read_row <= read_row + 3'd1;
        end else begin
            read_bank <= read_bank + 3'd1;
        end
    end

    // credits
    // words that leave are counted a cycle late, which keeps the fifo count
    // off the issue_allow path
    reg  [COUNT_BITS-1:0] in_flight;
    wire [COUNT_BITS-1:0] in_flight_next = in_flight + {{(COUNT_BITS-4){1'b0}}, issue_count}
                                         - {{(COUNT_BITS-4){1'b0}}, ranked_count};
    wire [COUNT_BITS-1:0] queue_count_next = queue_count + {{(COUNT_BITS-4){1'b0}}, store_count}
                                           - {{(COUNT_BITS-1){1'b0}}, send_queue};
    wire                  lead_held_next = (lead_held | lead_arrival) & fifo_full;
    wire [7:0]            stored_bound = {{(8-COUNT_BITS){1'b0}}, queue_count} + {4'd0, store_count}
                                       + {7'd0, lead_held} + {7'd0, lead_arrival};
    wire [7:0]            used_next = {{(8-COUNT_BITS){1'b0}}, in_flight_next} + stored_bound;

    // the acknowledgement waits in its own register, not in a queue entry, so
    // it is queued without a credit and nothing issued after it can pass it
    assign ack_enqueue = ack_pending & ~peer_reset;
    assign lead_empty = ~lead_held_next | peer_reset;

    always @(posedge clk) begin
        if (reset) begin
            in_flight <= {COUNT_BITS{1'b0}};
            queue_count <= {COUNT_BITS{1'b0}};
            lead_held <= 1'b0;
            issue_allow <= 1'b1;
        end else if (peer_reset) begin
            in_flight <= in_flight_next;
            queue_count <= {COUNT_BITS{1'b0}};
            lead_held <= 1'b0;
            issue_allow <= {{(8-COUNT_BITS){1'b0}}, in_flight_next} <= ISSUE_LIMIT;
        end else begin
            in_flight <= in_flight_next;
            queue_count <= queue_count_next;
            lead_held <= lead_held_next;
            issue_allow <= used_next <= ISSUE_LIMIT;
        end
    end

    // acknowledgement state
    // an order-entry reset before the transfer is reported puts the
    // acknowledgement back to pending, so it is queued again afterwards
    wire ack_done = (ack_done_toggle != toggle_seen) & ~peer_reset;

    always @(posedge clk) begin
        toggle_seen <= ack_done_toggle;
    end

    always @(posedge clk) begin
        if (reset) begin
            ack_outstanding <= 1'b0;
            ack_pending <= 1'b0;
            ack_queued <= 1'b0;
        end else if (ack_valid) begin
            ack_outstanding <= 1'b1;
            ack_pending <= 1'b1;
            ack_queued <= 1'b0;
        end else if (peer_reset) begin
            ack_pending <= ack_outstanding;
            ack_queued <= 1'b0;
        end else if (ack_done) begin
            ack_outstanding <= 1'b0;
            ack_pending <= 1'b0;
            ack_queued <= 1'b0;
        end else begin
            ack_pending <= ack_pending & ~ack_enqueue;
            ack_queued <= (ack_queued & ~send_ack) | ack_enqueue;
        end
    end

endmodule
