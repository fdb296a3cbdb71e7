module ipe_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_n_async,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [95:0]  in_data,

    input  wire         config_busy,
    input  wire         update_ready_soon,

    output wire         update_valid,
    input  wire         update_ready,
    output wire [7:0]   update_instrument,
    output wire [79:0]  update_book,
    output wire [3:0]   update_tag,

    output wire         config_valid,
    input  wire         config_ready,
    output wire [95:0]  config_word,

    output wire         book_write_enable,
    output wire [7:0]   book_write_address,
    output wire [127:0] book_write_data,

    output wire         clear_active,
    output wire [7:0]   clear_address
);

    // ingress register
    reg         head_valid;
    reg  [95:0] head_word;
    reg         accepting;
    wire [3:0]  head_kind;
    wire        head_book;
    wire        head_config;
    wire        handoff;
    wire        push;
    wire        pop;
    wire        head_valid_next;
    wire        head_clk;

    assign head_kind = head_word[95:92];
    assign head_book = head_valid & (head_kind == 4'd1);
    assign head_config = head_valid & (head_kind == 4'd2);

    assign update_valid = head_book & ~config_busy;
    assign handoff = update_valid & update_ready;
    assign config_valid = head_config;

    // other kinds leave the head at once
    assign pop = handoff | (head_config & config_ready) | (head_valid & ~head_book & ~head_config);
    assign push = in_valid & accepting;
    assign head_valid_next = push | (head_valid & ~pop);

    ipe_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= in_data;
    end

    // power-up clear of every table, one address a cycle
    reg        clearing;
    reg  [7:0] clear_counter;
    wire       clear_done;
    wire       clear_clk;

    assign clear_done = clearing & (clear_counter == 8'd255);

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            clearing <= 1'b1;
            accepting <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            clearing <= clearing & ~clear_done;
            accepting <= ~head_valid_next & update_ready_soon & (~clearing | clear_done);
        end
    end

    ipe_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (clearing | reset),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always @(posedge clear_clk) begin
        if (reset) begin
            clear_counter <= 8'd0;
        end else begin
            clear_counter <= clear_counter + 8'd1;
        end
    end

    // in_ready falls with the asynchronous assertion of the reset
    assign in_ready = accepting & reset_n_async;

    assign update_instrument = head_word[91:84];
    assign update_book = head_word[83:4];
    assign update_tag = head_word[3:0];
    assign config_word = head_word;

    assign book_write_enable = clearing | handoff;
    assign book_write_address = clearing ? clear_counter : head_word[91:84];
    assign book_write_data = {head_word[83:4] & {80{~clearing}}, 48'd0};

    assign clear_active = clearing;
    assign clear_address = clear_counter;

endmodule
