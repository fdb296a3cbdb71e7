module ipe_async_fifo (
    input  wire        clk,
    input  wire        reset,
    input  wire        peer_reset,
    input  wire        scan_en,
    input  wire        fifo_write,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [95:0] fifo_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  fifo_count,
    output wire        ack_done_toggle,

    input  wire        oe_clk,
    input  wire        oe_reset_n,
    input  wire        oe_peer_reset,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [95:0] out_data
);

    genvar entry;

    // kinds are 1 and 2, so the top two bits of a word are never stored

    // write side reset
    // the core reset reaches the write pointer only once it has been asserted
    // for four cycles, after the read side has stopped on its own copy of
    // rst_n, so that the read side never samples the pointer while it jumps
    // back to zero
    reg [3:0] reset_delay;

    always @(posedge clk) begin
        reset_delay <= {reset_delay[2:0], reset};
    end

    wire write_reset = peer_reset | (reset & reset_delay[3]);
    wire write_enable = fifo_write & ~write_reset;

    // write pointer
    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    wire [3:0] write_pointer_next = write_pointer + 4'd1;
    wire       write_pointer_clk;

    ipe_clock_gate u_write_pointer_gate (
        .clk         (clk),
        .enable      (write_enable | write_reset),
        .test_enable (scan_en),
        .gated_clk   (write_pointer_clk)
    );

    always @(posedge write_pointer_clk) begin
        if (write_reset) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // storage
    wire [8*94-1:0] storage;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            localparam [2:0] INDEX = entry;
            reg  [93:0] word;
            wire        word_clk;

            ipe_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable & (write_pointer[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= fifo_write_data[93:0];
            end

            assign storage[94*entry +: 94] = word;
        end
    endgenerate

    // read pointer seen on the write side
    reg  [3:0] read_gray;
    wire [3:0] read_gray_sync;
    wire [3:0] read_pointer_sync;

    ipe_sync #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (clk),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    assign read_pointer_sync[3] = read_gray_sync[3];
    assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_gray_sync[2];
    assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_gray_sync[1];
    assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_gray_sync[0];

    // occupancy
    assign fifo_count = write_pointer - read_pointer_sync;

    // read side control
    wire oe_reset = ~oe_reset_n;
    wire read_stop = oe_reset | oe_peer_reset;

    wire [3:0] write_gray_sync;

    ipe_sync #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (oe_clk),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    reg        output_full;
    wire       fifo_empty = read_gray == write_gray_sync;
    wire       load = ~fifo_empty & ~read_stop & (~output_full | out_ready);
    wire       transfer = output_full & out_ready;

    // read pointer
    reg  [3:0] read_pointer;
    wire [3:0] read_pointer_next = read_pointer + 4'd1;
    wire       read_pointer_clk;

    ipe_clock_gate u_read_pointer_gate (
        .clk         (oe_clk),
        .enable      (load | read_stop),
        .test_enable (scan_en),
        .gated_clk   (read_pointer_clk)
    );

    always @(posedge read_pointer_clk) begin
        if (read_stop) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    // output register
    // a reset of the core alone stops loading but leaves a word that is
    // already offered in place until it is taken
    reg  [93:0] read_word;
    reg  [93:0] output_word;
    wire        output_clk;
    reg         output_ack;
    reg         ack_toggle;

    always @* begin
        case (read_pointer[2:0])
            3'd0: read_word = storage[0 +: 94];
            3'd1: read_word = storage[94 +: 94];
            3'd2: read_word = storage[188 +: 94];
            3'd3: read_word = storage[282 +: 94];
            3'd4: read_word = storage[376 +: 94];
            3'd5: read_word = storage[470 +: 94];
            3'd6: read_word = storage[564 +: 94];
            default: read_word = storage[658 +: 94];
        endcase
    end

    ipe_clock_gate u_output_gate (
        .clk         (oe_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_word <= read_word;
    end

    always @(posedge oe_clk) begin
        if (oe_reset) begin
            output_full <= 1'b0;
        end else if (load) begin
            output_full <= 1'b1;
        end else if (out_ready) begin
            output_full <= 1'b0;
        end
    end

    // an acknowledgement loaded before a core reset reports nothing when it
    // leaves, because the core that waits for it has been reset
    always @(posedge oe_clk) begin
        if (read_stop) begin
            output_ack <= 1'b0;
        end else if (load) begin
            output_ack <= read_word[93:92] == 2'b10;
        end
    end

    always @(posedge oe_clk) begin
        if (oe_reset) begin
            ack_toggle <= 1'b0;
        end else if (transfer & output_ack) begin
            ack_toggle <= ~ack_toggle;
        end
    end

    assign out_valid = output_full & oe_reset_n;
    assign out_data = {2'b00, output_word};

    // transfer report
    ipe_sync #(
        .WIDTH (1)
    ) u_ack_done_sync (
        .clk      (clk),
        .async_in (ack_toggle),
        .sync_out (ack_done_toggle)
    );

endmodule
