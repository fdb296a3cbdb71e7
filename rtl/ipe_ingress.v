module ipe_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_n_async,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [95:0]  in_data,

    input  wire         config_busy,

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

    // skid register: entry 0 is the head
    reg  [1:0]  count;
    reg  [95:0] entry_0;
    reg  [95:0] entry_1;
    reg         accepting;
    wire        head_valid;
    wire [3:0]  head_kind;
    wire        head_book;
    wire        head_config;
    wire        handoff;
    wire        push;
    wire        pop;
    wire [1:0]  count_next;
    wire        load_0;
    wire        load_1;
    wire        entry_0_clk;
    wire        entry_1_clk;

    assign head_valid = count != 2'd0;
    assign head_kind = entry_0[95:92];
    assign head_book = head_valid & (head_kind == 4'd1);
    assign head_config = head_valid & (head_kind == 4'd2);

    assign update_valid = head_book & ~config_busy;
    assign handoff = update_valid & update_ready;
    assign config_valid = head_config;

    // other kinds leave the head at once
    assign pop = handoff | (head_config & config_ready) | (head_valid & ~head_book & ~head_config);
    assign push = in_valid & accepting;
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    assign load_0 = (push & ((count == 2'd0) | pop)) | (pop & (count == 2'd2));
    assign load_1 = push & (count == 2'd1) & ~pop;

    ipe_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (load_0),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    ipe_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (load_1),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0 <= (count == 2'd2) ? entry_1 : in_data;
    end

    always @(posedge entry_1_clk) begin
        entry_1 <= in_data;
    end

    // power-up clear of every table, one address a cycle
    reg        clearing;
    reg  [7:0] clear_counter;
    wire       clear_done;
    wire       clear_clk;

    assign clear_done = clearing & (clear_counter == 8'd255);

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            clearing <= 1'b1;
            accepting <= 1'b0;
        end else begin
            count <= count_next;
            clearing <= clearing & ~clear_done;
            accepting <= (count_next != 2'd2) & (~clearing | clear_done);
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

    assign update_instrument = entry_0[91:84];
    assign update_book = entry_0[83:4];
    assign update_tag = entry_0[3:0];
    assign config_word = entry_0;

    assign book_write_enable = clearing | handoff;
    assign book_write_address = clearing ? clear_counter : entry_0[91:84];
    assign book_write_data = {entry_0[83:4] & {80{~clearing}}, 48'd0};

    assign clear_active = clearing;
    assign clear_address = clear_counter;

endmodule
