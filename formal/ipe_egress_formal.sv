`define BINARY_4(gray) {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]}
`define GRAY_4(count) ((count) ^ {1'b0, count[3:1]})
`define BINARY_2(gray) {gray[1], ^gray}
`define GRAY_2(count) ((count) ^ {1'b0, count[1]})

module ipe_egress_formal #(
    parameter WORD_BOUND = 12,
    parameter HOLD_BOUND = 11,
    parameter LEAD_BOUND = 6
) (
    input wire       clk,
    input wire       oe_clk,
    input wire [5:0] quote_valid,
    input wire [5:0] quote_lead,
    input wire       ack_valid,
    input wire       out_ready,
    input wire       pick_word,
    input wire       pick_lead
);

    // payload bits of the proof
    localparam LEAD_BIT = 0;
    localparam WORD_MARK_BIT = 1;
    localparam LEAD_MARK_BIT = 2;

    (* anyconst *) wire check_bound;

    // clocks
    // Either clock is high for one step at a time. Only the order of rising
    // edges matters to the design, so this loses no behaviour, and every
    // latch and edge detector then depends on the last step alone.
    reg clk_before = 1'b0;
    reg oe_clk_before = 1'b0;

    always @($global_clock) begin
        clk_before <= clk;
        oe_clk_before <= oe_clk;
    end

    // both clocks start low, so that no edge is seen in the first step
    reg started = 1'b0;

    always @($global_clock) begin
        started <= 1'b1;
    end

    always @* begin
        assume (!(clk && clk_before));
        assume (!(oe_clk && oe_clk_before));
        assume (started || !(clk || oe_clk));
    end

    // egress and both FIFOs
    wire        fifo_write;
    wire [95:0] egress_word;
    wire [3:0]  fifo_count;
    wire        lead_write;
    wire        lead_full;
    wire        lead_empty;
    wire        ack_done_toggle;
    wire        out_valid;
    wire [95:0] out_data;
    wire        mark_word_now;
    wire        mark_lead_now;

    ipe_egress #(
        .LANES    (6),
        .FIFO_CAP (8)
    ) u_egress (
        .clk             (clk),
        .reset           (1'b0),
        .peer_reset      (1'b0),
        .scan_en         (1'b0),
        .quote_valid     (quote_valid),
        .quote_lead      (quote_lead),
        .quote_data      ({6*96{1'b0}}),
        .ranked_count    (4'd0),
        .lead_empty      (lead_empty),
        .issue_count     (4'd0),
        .reserve_next    (1'b0),
        .issue_allow     (),
        .ack_valid       (ack_valid),
        .ack_word        (96'd0),
        .ack_outstanding (),
        .fifo_write      (fifo_write),
        .fifo_write_data (egress_word),
        .fifo_count      (fifo_count),
        .lead_write      (lead_write),
        .lead_write_data (),
        .lead_full       (lead_full),
        .ack_done_toggle (ack_done_toggle)
    );

    // The payload is replaced at the FIFO inputs by the marks of the proof.
    // The kind bits stay, because the read side decodes acknowledgements.
    wire [95:0] word_data = {egress_word[95:92], 89'd0, 1'b0, mark_word_now, 1'b0};
    wire [91:0] lead_data = {89'd0, mark_lead_now, 1'b0, 1'b1};

    ipe_async_fifo u_fifo (
        .clk             (clk),
        .reset           (1'b0),
        .peer_reset      (1'b0),
        .scan_en         (1'b0),
        .fifo_write      (fifo_write),
        .fifo_write_data (word_data),
        .fifo_count      (fifo_count),
        .ack_done_toggle (ack_done_toggle),
        .lead_write      (lead_write),
        .lead_write_data (lead_data),
        .lead_full       (lead_full),
        .oe_clk          (oe_clk),
        .oe_reset_n      (1'b1),
        .oe_peer_reset   (1'b0),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data)
    );

    // lead quotes from the lanes
    // the frontier marks a lead quote only while the lead register is empty
    wire lead_arrival = |(quote_valid & quote_lead);
    reg  lead_register_empty = 1'b1;

    always @(posedge clk) begin
        lead_register_empty <= lead_empty;
    end

    always @* begin
        assume (!lead_arrival || lead_register_empty);
    end

    // write side of the scoreboard
    // one word and one lead quote, each picked freely, carry a mark
    reg [3:0] words_written = 4'd0;
    reg [1:0] leads_arrived = 2'd0;
    reg [1:0] leads_written = 2'd0;
    reg       word_picked = 1'b0;
    reg [3:0] word_position = 4'd0;
    reg [1:0] word_lead_mark = 2'd0;
    reg       word_behind_lead = 1'b0;
    reg       lead_before_word = 1'b0;
    reg       lead_picked = 1'b0;
    reg       lead_held = 1'b0;
    reg       lead_written = 1'b0;
    reg [1:0] lead_position = 2'd0;

    wire pick_lead_now = lead_arrival & pick_lead & ~lead_picked;

    assign mark_word_now = fifo_write & pick_word & ~word_picked;
    assign mark_lead_now = lead_write & (lead_arrival ? pick_lead_now : lead_held);

    always @(posedge clk) begin
        words_written <= words_written + {3'd0, fifo_write};
        leads_arrived <= leads_arrived + {1'b0, lead_arrival};
        leads_written <= leads_written + {1'b0, lead_write};

        if (mark_word_now) begin
            word_picked <= 1'b1;
            word_position <= words_written;
            word_lead_mark <= leads_written;
            word_behind_lead <= leads_loaded != leads_written;
            lead_before_word <= lead_picked | pick_lead_now;
        end

        // a lead quote that finds the lead FIFO full waits in the lead register
        if (pick_lead_now) begin
            lead_picked <= 1'b1;
            lead_held <= ~lead_write;
        end else if (mark_lead_now) begin
            lead_held <= 1'b0;
        end

        if (mark_lead_now) begin
            lead_written <= 1'b1;
            lead_position <= leads_written;
        end
    end

    // the write pointer shown to the read side, probed in every task by the
    // proof's script; the marked word is shown once it passes the word
    wire [3:0] write_gray;
    wire [3:0] write_shown = `BINARY_4(write_gray);
    reg        word_shown_before = 1'b0;
    wire       word_shown = word_picked & (word_shown_before | (write_shown == word_position + 4'd1));

    always @($global_clock) begin
        word_shown_before <= word_shown;
    end

    // read side of the scoreboard
    wire transfer = out_valid & out_ready;
    wire out_lead = out_data[LEAD_BIT];
    wire out_word_mark = out_data[WORD_MARK_BIT];
    wire out_lead_mark = out_data[LEAD_MARK_BIT];

    reg [3:0] words_left = 4'd0;
    reg [1:0] leads_left = 2'd0;

    // lead quotes loaded into the output register, and whether every lead
    // quote written before the marked word has been loaded, with the count
    // of those loaded since (up to 3)
    wire [1:0] leads_loaded = leads_left + {1'b0, out_valid & out_lead};
    reg  [1:0] leads_loaded_before = 2'd0;
    reg        leads_done_before = 1'b0;
    reg  [1:0] leads_beyond_before = 2'd0;
    wire       leads_done = word_picked & (leads_done_before | (leads_loaded == word_lead_mark));
    wire       lead_loaded_now = leads_loaded != leads_loaded_before;
    wire [1:0] leads_beyond = !leads_done_before ? 2'd0 :
                              leads_beyond_before + {1'b0, lead_loaded_now && leads_beyond_before != 2'd3};

    always @($global_clock) begin
        leads_loaded_before <= leads_loaded;
        leads_done_before <= leads_done;
        leads_beyond_before <= leads_beyond;
    end

    // clk cycles in which the marked word stays hidden after every lead
    // quote before it has been loaded
    reg [3:0] hold_wait = 4'd0;

    always @(posedge clk) begin
        if (leads_done && !word_shown && hold_wait != 4'hf) begin
            hold_wait <= hold_wait + 4'd1;
        end
    end
    reg       word_left = 1'b0;
    reg       lead_left = 1'b0;
    reg [3:0] word_wait = 4'd0;
    reg [3:0] lead_wait = 4'd0;

    wire word_waiting = word_picked & ~word_left;
    wire lead_waiting = lead_written & ~lead_left;

    always @(posedge oe_clk) begin
        if (transfer) begin
            if (out_lead) begin
                leads_left <= leads_left + 2'd1;
            end else begin
                words_left <= words_left + 4'd1;
            end
            if (out_word_mark) begin
                word_left <= 1'b1;
            end
            if (out_lead_mark) begin
                lead_left <= 1'b1;
            end
        end

        // oe_clk cycles after the word is shown, without those in which a
        // lead quote leaves
        if (word_waiting && word_shown && !(transfer && out_lead) && word_wait != 4'hf) begin
            word_wait <= word_wait + 4'd1;
        end
        if (lead_waiting && lead_wait != 4'hf) begin
            lead_wait <= lead_wait + 4'd1;
        end
    end

    // order, loss and repeats
    always @(posedge oe_clk) begin
        if (transfer) begin
            if (out_lead) begin
                assert (leads_left != leads_written);
            end else begin
                assert (words_left != words_written);
            end
            if (out_word_mark) begin
                assert (!out_lead);
                assert (word_waiting);
                assert (words_left == word_position);
                assert (!lead_before_word || lead_left);
            end
            if (out_lead_mark) begin
                assert (out_lead);
                assert (lead_waiting);
                assert (leads_left == lead_position);
            end
        end
    end

    // occupancy: 8 words and the output register, and at most one lead
    // quote that has arrived but is not yet written
    wire [3:0] words_inside = words_written - words_left;
    wire [1:0] leads_inside = leads_written - leads_left;
    wire [1:0] leads_unwritten = leads_arrived - leads_written;

    always @* begin
        assert (words_inside <= 4'd9);
        assert (leads_unwritten <= 2'd1);
    end

    // bounded response with out_ready high
    always @* begin
        if (check_bound) begin
            assume (!(word_waiting || lead_waiting) || out_ready);
            assert (word_wait <= WORD_BOUND);
            assert (lead_wait <= LEAD_BOUND);
        end
        assert (hold_wait <= HOLD_BOUND);
    end

    // reached by the cover task: the three bounds are met exactly, a marked
    // word leaves behind a marked lead quote that came before it, and a marked
    // word written while a lead quote before it was unread leaves
    always @(posedge oe_clk) begin
        cover (check_bound && transfer && out_word_mark && word_wait == WORD_BOUND - 1);
        cover (check_bound && transfer && out_lead_mark && lead_wait == LEAD_BOUND - 1);
        cover (transfer && out_word_mark && lead_before_word);
        cover (transfer && out_word_mark && word_behind_lead);
    end

    always @(posedge clk) begin
        cover (leads_done && !word_shown && hold_wait == HOLD_BOUND - 1);
    end

`ifndef PROPERTIES_ONLY
    // strengthening invariants
    // The probes below are tied to the units' own registers by the proof's
    // script after flattening.
    wire [3:0]   write_pointer;
    wire [3:0]   read_pointer;
    wire [3:0]   read_gray;
    wire [1:0]   lead_write_pointer;
    wire [1:0]   lead_write_gray;
    wire [1:0]   lead_read_pointer;
    wire [1:0]   lead_read_gray;
    wire [751:0] storage;
    wire [183:0] lead_storage;
    wire [7:0]   lead_positions;
    wire         output_full;
    wire [93:0]  output_word;
    wire         egress_lead_held;
    wire [3:0]   write_sync_stage_1;
    wire [3:0]   write_sync_stage_2;
    wire [3:0]   write_sync_window;
    wire [3:0]   read_sync_stage_1;
    wire [3:0]   read_sync_stage_2;
    wire [3:0]   read_sync_window;
    wire [1:0]   lead_write_sync_stage_1;
    wire [1:0]   lead_write_sync_stage_2;
    wire [1:0]   lead_write_sync_window;
    wire [1:0]   lead_read_sync_stage_1;
    wire [1:0]   lead_read_sync_stage_2;
    wire [1:0]   lead_read_sync_window;

    // pointers as seen through each synchronizer, counted from the pointer
    // that the far side moves
    wire [3:0] words_stored = write_pointer - read_pointer;
    wire [3:0] words_shown = write_shown - read_pointer;
    wire [3:0] write_seen_2 = `BINARY_4(write_sync_stage_2) - read_pointer;
    wire [3:0] write_seen_1 = `BINARY_4(write_sync_stage_1) - read_pointer;
    wire [3:0] write_seen_0 = `BINARY_4(write_sync_window) - read_pointer;
    wire [3:0] read_seen_2 = write_pointer - `BINARY_4(read_sync_stage_2);
    wire [3:0] read_seen_1 = write_pointer - `BINARY_4(read_sync_stage_1);
    wire [3:0] read_seen_0 = write_pointer - `BINARY_4(read_sync_window);
    wire [1:0] leads_stored = lead_write_pointer - lead_read_pointer;
    wire [1:0] lead_write_seen_2 = `BINARY_2(lead_write_sync_stage_2) - lead_read_pointer;
    wire [1:0] lead_write_seen_1 = `BINARY_2(lead_write_sync_stage_1) - lead_read_pointer;
    wire [1:0] lead_write_seen_0 = `BINARY_2(lead_write_sync_window) - lead_read_pointer;
    wire [1:0] lead_read_seen_2 = lead_write_pointer - `BINARY_2(lead_read_sync_stage_2);
    wire [1:0] lead_read_seen_1 = lead_write_pointer - `BINARY_2(lead_read_sync_stage_1);
    wire [1:0] lead_read_seen_0 = lead_write_pointer - `BINARY_2(lead_read_sync_window);

    wire output_lead = output_full & output_word[LEAD_BIT];
    wire output_word_entry = output_full & ~output_word[LEAD_BIT];

    // the marked word in the word FIFO, and what stands ahead of it
    wire [3:0] word_ahead = word_position - read_pointer;
    wire       word_in_fifo = word_waiting & (word_ahead < words_stored);
    wire       word_in_output = word_waiting & ~word_in_fifo;
    wire [3:0] word_delay = (word_ahead < write_seen_2) ? 4'd0 :
                            (word_ahead < write_seen_1) ? 4'd1 :
                            (word_ahead < write_seen_0) ? 4'd2 : 4'd3;
    wire [3:0] word_remaining = word_delay + word_ahead + 4'd2 - {3'd0, output_lead};

    wire [1:0] lead_ahead = lead_position - lead_read_pointer;
    wire       lead_in_fifo = lead_waiting & (lead_ahead < leads_stored);
    wire       lead_in_output = lead_waiting & ~lead_in_fifo;
    wire [3:0] lead_delay = (lead_ahead < lead_write_seen_2) ? 4'd0 :
                            (lead_ahead < lead_write_seen_1) ? 4'd1 :
                            (lead_ahead < lead_write_seen_0) ? 4'd2 : 4'd3;
    wire [3:0] lead_remaining = lead_delay + {2'd0, lead_ahead} + 4'd2;

    // Lead quotes that the write side still counts as unread, oldest first,
    // with the word positions kept for them. The shown pointer stands at or
    // before each, and each lies within the stored words.
    wire [1:0] lead_read_sync_pointer = `BINARY_2(lead_read_sync_stage_2);
    wire [3:0] marked_lead_position = lead_positions[4*lead_position[0] +: 4] - read_pointer;

    genvar pending;

    generate
        for (pending = 0; pending < 2; pending = pending + 1) begin : g_pending
            wire [1:0] index = lead_read_sync_pointer + pending;
            wire       live = pending < lead_read_seen_2;
            wire [3:0] position = lead_positions[4*index[0] +: 4] - read_pointer;

            always @* begin
                if (live) begin
                    assert (words_shown <= position);
                    assert (position <= words_stored);
                end
            end
        end
    endgenerate

    always @* begin
        if (g_pending[0].live && g_pending[1].live) begin
            assert (g_pending[0].position <= g_pending[1].position);
        end
    end

    // Hold of the marked word: up to three edges until the write side sees
    // every lead quote before it loaded, then one step of the shown pointer
    // an edge. Until then, the lead quotes that the write side counts as
    // unread are those before the word, at or before its position, followed
    // by those after it.
    wire [1:0] lead_lag_2 = lead_read_pointer - `BINARY_2(lead_read_sync_stage_2);
    wire [1:0] lead_lag_1 = lead_read_pointer - `BINARY_2(lead_read_sync_stage_1);
    wire [1:0] lead_lag_0 = lead_read_pointer - `BINARY_2(lead_read_sync_window);
    wire [1:0] leads_unloaded = word_lead_mark - leads_loaded;
    wire [1:0] leads_before = !leads_done ? leads_unloaded + lead_lag_2 :
                              (lead_lag_2 > leads_beyond) ? lead_lag_2 - leads_beyond : 2'd0;
    wire [3:0] hold_delay = !leads_done ? 4'd3 :
                            (leads_beyond >= lead_lag_2) ? 4'd0 :
                            (leads_beyond >= lead_lag_1) ? 4'd1 :
                            (leads_beyond >= lead_lag_0) ? 4'd2 : 4'd3;
    wire [3:0] hold_remaining = hold_delay + word_ahead + 4'd1 - words_shown;
    wire       word_hidden = word_picked & ~word_shown;

    always @* begin
        assert (leads_loaded == lead_read_pointer);
        if (word_picked && !leads_done) begin
            assert (leads_unloaded != 2'd0);
            assert (leads_unloaded <= leads_stored);
            assert (hold_wait == 4'd0);
        end
        if (word_hidden) begin
            assert (word_in_fifo);
            assert (hold_wait + hold_remaining <= HOLD_BOUND);
        end else if (!word_picked) begin
            assert (hold_wait == 4'd0);
        end
        if (word_hidden && g_pending[0].live) begin
            assert ((g_pending[0].position <= word_ahead) == (leads_before != 2'd0));
        end
        if (word_hidden && g_pending[1].live) begin
            assert ((g_pending[1].position <= word_ahead) == (leads_before == 2'd2));
        end
    end

    // marks in the storage
    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_word_mark
            wire [2:0] index = entry;
            wire [3:0] offset = {1'b0, index - read_pointer[2:0]};
            wire       live = offset < words_stored;
            wire       marked = storage[94*entry + WORD_MARK_BIT];

            always @* begin
                assert (!live || marked == (word_waiting && word_ahead == offset));
            end
        end

        for (entry = 0; entry < 2; entry = entry + 1) begin : g_lead_mark
            wire       index = entry;
            wire [1:0] offset = {1'b0, index ^ lead_read_pointer[0]};
            wire       live = offset < leads_stored;
            wire       lead = lead_storage[92*entry + LEAD_BIT];
            wire       marked = lead_storage[92*entry + LEAD_MARK_BIT];

            always @* begin
                assert (!live || lead);
                assert (!live || marked == (lead_waiting && lead_ahead == offset));
            end
        end
    endgenerate

    always @* begin
        // pointers and their synchronizers
        assert (words_shown <= words_stored);
        assert (read_gray == `GRAY_4(read_pointer));
        assert (lead_write_gray == `GRAY_2(lead_write_pointer));
        assert (lead_read_gray == `GRAY_2(lead_read_pointer));
        assert (words_stored <= 4'd8);
        assert (write_seen_2 <= write_seen_1);
        assert (write_seen_1 <= write_seen_0);
        assert (write_seen_0 <= words_shown);
        assert (read_seen_2 <= 4'd8);
        assert (read_seen_1 <= read_seen_2);
        assert (read_seen_0 <= read_seen_1);
        assert (words_stored <= read_seen_0);
        assert (leads_stored <= 2'd2);
        assert (lead_write_seen_2 <= lead_write_seen_1);
        assert (lead_write_seen_1 <= lead_write_seen_0);
        assert (lead_write_seen_0 <= leads_stored);
        assert (lead_read_seen_2 <= 2'd2);
        assert (lead_read_seen_1 <= lead_read_seen_2);
        assert (lead_read_seen_0 <= lead_read_seen_1);
        assert (leads_stored <= lead_read_seen_0);

        // scoreboard against the pointers
        assert (words_written == write_pointer);
        assert (words_left == read_pointer - {3'd0, output_word_entry});
        assert (leads_written == lead_write_pointer);
        assert (leads_inside == leads_stored + {1'b0, output_lead});
        assert (lead_register_empty == !egress_lead_held);
        assert (leads_unwritten == {1'b0, egress_lead_held});
        assert (lead_held == (lead_picked && !lead_written));
        assert (!lead_held || egress_lead_held);
        assert (lead_picked || !lead_written);
        assert (!lead_left || lead_written);
        assert (word_picked || !word_left);
        assert (word_picked || word_wait == 4'd0);
        assert (lead_written || lead_wait == 4'd0);

        // marks in the output register
        if (output_word_entry) begin
            assert (!output_word[LEAD_MARK_BIT]);
            assert (output_word[WORD_MARK_BIT] == word_in_output);
        end else begin
            assert (!word_in_output);
        end
        if (output_lead) begin
            assert (!output_word[WORD_MARK_BIT]);
            assert (output_word[LEAD_MARK_BIT] == lead_in_output);
        end else begin
            assert (!lead_in_output);
        end
        if (word_waiting) begin
            assert (word_in_fifo || word_ahead == 4'hf);
        end
        if (lead_waiting) begin
            assert (lead_in_fifo || lead_ahead == 2'd3);
        end

        // A marked lead quote ahead of the marked word that has not left is
        // in the output register, or still in the lead FIFO with the word
        // stored behind its position and not shown.
        if (lead_before_word && word_picked) begin
            assert (lead_written);
        end
        if (lead_before_word && word_waiting && !lead_left) begin
            assert (word_in_fifo);
            assert (lead_in_output || (lead_in_fifo && marked_lead_position <= word_ahead && !word_shown));
        end

        // the marked word is shown once the shown pointer passes it
        if (word_in_fifo) begin
            assert (word_shown == (word_ahead < words_shown));
        end
        if (word_in_output) begin
            assert (word_shown);
        end
        if (!word_shown) begin
            assert (word_wait == 4'd0);
        end

        // work left for the bounded response
        if (check_bound && word_in_fifo && word_shown) begin
            assert (word_wait + word_remaining <= WORD_BOUND);
        end
        if (check_bound && word_in_output) begin
            assert (word_wait + 4'd1 <= WORD_BOUND);
        end
        if (check_bound && lead_in_fifo) begin
            assert (lead_wait + lead_remaining <= LEAD_BOUND);
        end
        if (check_bound && lead_in_output) begin
            assert (lead_wait + 4'd1 <= LEAD_BOUND);
        end
    end

`endif

endmodule
