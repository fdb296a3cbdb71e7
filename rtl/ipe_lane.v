module ipe_lane (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         book_write_enable,
    input  wire [7:0]   book_write_address,
    input  wire [127:0] book_write_data,

    input  wire         leg_read,
    input  wire [7:0]   leg_address,

    input  wire         path_live,
    input  wire [3:0]   path_group,
    input  wire [21:0]  path_edge,
    input  wire [6:0]   path_rank_slot,
    input  wire         path_first,
    input  wire [79:0]  issue_book,
    input  wire [639:0] hop_one_store,
    input  wire         kill,

    output reg          cand_taken,
    output reg          cand_valid,
    output wire [6:0]   cand_rank_slot,
    output wire         cand_first,
    output reg  [7:0]   cand_target,
    output reg  [79:0]  cand_book
);

    // floor(value / 3), from the remainders of the base-4 digits above each digit
    function [1:0] add_modulo_three;
        input [1:0] left;
        input [1:0] right;
        reg   [2:0] sum;
        begin
            sum = {1'b0, left} + {1'b0, right};
            add_modulo_three = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    function [15:0] divide_by_three;
        input [15:0] value;
        reg   [15:0] residue;
        reg   [15:0] span_2;
        reg   [15:0] span_4;
        reg   [15:0] span_8;
        reg   [1:0]  remainder;
        reg   [1:0]  digit;
        integer      place;
        begin
            for (place = 0; place < 8; place = place + 1) begin
                digit = value[2*place +: 2];
                residue[2*place +: 2] = (digit == 2'd3) ? 2'd0 : digit;
            end
            for (place = 0; place < 8; place = place + 1) begin
                span_2[2*place +: 2] = (place < 7) ? add_modulo_three(residue[2*place +: 2], residue[2*place + 2 +: 2]) : residue[2*place +: 2];
            end
            for (place = 0; place < 8; place = place + 1) begin
                span_4[2*place +: 2] = (place < 6) ? add_modulo_three(span_2[2*place +: 2], span_2[2*place + 4 +: 2]) : span_2[2*place +: 2];
            end
            for (place = 0; place < 8; place = place + 1) begin
                span_8[2*place +: 2] = (place < 4) ? add_modulo_three(span_4[2*place +: 2], span_4[2*place + 8 +: 2]) : span_4[2*place +: 2];
            end
            for (place = 0; place < 8; place = place + 1) begin
                remainder = (place < 7) ? span_8[2*place + 2 +: 2] : 2'd0;
                digit = value[2*place +: 2];
                case (remainder)
                    2'd0: divide_by_three[2*place +: 2] = {1'b0, digit == 2'd3};
                    2'd1: divide_by_three[2*place +: 2] = {digit[1], ~digit[1]};
                    default: divide_by_three[2*place +: 2] = {1'b1, digit != 2'd0};
                endcase
            end
        end
    endfunction

    function [15:0] divide_by_ratio;
        input [15:0] quantity;
        input [1:0]  ratio_minus_one;
        begin
            case (ratio_minus_one)
                2'd0: divide_by_ratio = quantity;
                2'd1: divide_by_ratio = {1'b0, quantity[15:1]};
                2'd2: divide_by_ratio = divide_by_three(quantity);
                default: divide_by_ratio = {2'b00, quantity[15:2]};
            endcase
        end
    endfunction

    // price table
    wire [127:0] price_word;
    wire [79:0]  leg_book;

    ipe_sram_256x128 u_price (
        .clk          (clk),
        .enable       (book_write_enable | leg_read),
        .write_enable (book_write_enable),
        .address      (book_write_enable ? book_write_address : leg_address),
        .write_data   (book_write_data),
        .read_data    (price_word)
    );

    assign leg_book = price_word[127:48];

    // running value: the update for hop one, the neighbour's hop-one result for hop two
    wire [2:0]  neighbour;
    wire [79:0] running_book;

    assign neighbour = path_group[2:0] - 3'd1;
    assign running_book = (path_group == 4'd0) ? issue_book : hop_one_store[80*neighbour +: 80];

    // edge fields
    wire       running_sign;
    wire       leg_sign;
    wire [1:0] running_ratio_minus_one;
    wire [1:0] leg_ratio_minus_one;
    wire [3:0] sign_correction;

    assign running_sign = path_edge[5];
    assign leg_sign = path_edge[4];
    assign running_ratio_minus_one = path_edge[3:2];
    assign leg_ratio_minus_one = path_edge[1:0];

    // a negated term is ratio x (~price) + ratio
    assign sign_correction = (running_sign ? {2'b00, running_ratio_minus_one} + 4'd1 : 4'd0) + (leg_sign ? {2'b00, leg_ratio_minus_one} + 4'd1 : 4'd0);

    // side 0 is the bid, side 1 the ask
    wire [79:0] implied_book;

    genvar side;

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            localparam SIDE_ASK = side;

            wire        running_ask;
            wire        leg_ask;
            wire [23:0] running_price;
            wire [15:0] running_quantity;
            wire [23:0] leg_price;
            wire [15:0] leg_quantity;
            wire [26:0] running_value;
            wire [26:0] leg_value;
            wire [26:0] running_single;
            wire [26:0] running_multiple;
            wire [26:0] leg_single;
            wire [26:0] leg_multiple;
            wire [26:0] sum;
            wire        in_range;
            wire [15:0] running_share;
            wire [15:0] leg_share;
            wire [15:0] smaller;
            wire        empty;

            assign running_ask = running_sign ^ (SIDE_ASK != 0);
            assign leg_ask = leg_sign ^ (SIDE_ASK != 0);
            assign running_price = running_ask ? running_book[39:16] : running_book[79:56];
            assign running_quantity = running_ask ? running_book[15:0] : running_book[55:40];
            assign leg_price = leg_ask ? leg_book[39:16] : leg_book[79:56];
            assign leg_quantity = leg_ask ? leg_book[15:0] : leg_book[55:40];

            assign running_value = {{3{running_price[23]}}, running_price} ^ {27{running_sign}};
            assign leg_value = {{3{leg_price[23]}}, leg_price} ^ {27{leg_sign}};

            // ratio x value as one or two shifted copies: 1, 2, 1 + 2, 4
            assign running_single = running_ratio_minus_one[0] ? 27'd0 : running_value;
            assign running_multiple = (running_ratio_minus_one == 2'd0) ? 27'd0 : (running_ratio_minus_one == 2'd3) ? {running_value[24:0], 2'b00} : {running_value[25:0], 1'b0};
            assign leg_single = leg_ratio_minus_one[0] ? 27'd0 : leg_value;
            assign leg_multiple = (leg_ratio_minus_one == 2'd0) ? 27'd0 : (leg_ratio_minus_one == 2'd3) ? {leg_value[24:0], 2'b00} : {leg_value[25:0], 1'b0};

            assign sum = running_single + running_multiple + leg_single + leg_multiple + {23'd0, sign_correction};
            assign in_range = (sum[26:23] == 4'b0000) | (sum[26:23] == 4'b1111);

            assign running_share = divide_by_ratio(running_quantity, running_ratio_minus_one);
            assign leg_share = divide_by_ratio(leg_quantity, leg_ratio_minus_one);
            assign smaller = (running_share < leg_share) ? running_share : leg_share;
            assign empty = (running_share == 16'd0) | (leg_share == 16'd0) | ~in_range;

            assign implied_book[79 - 40*side -: 24] = sum[23:0];
            assign implied_book[55 - 40*side -: 16] = empty ? 16'd0 : smaller;
        end
    endgenerate

    // lane result
    wire result_clk;

    ipe_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (path_live),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        cand_target <= path_edge[21:14];
        cand_book <= implied_book;
    end

    always @(posedge clk) begin
        if (reset) begin
            cand_taken <= 1'b0;
            cand_valid <= 1'b0;
        end else begin
            cand_taken <= path_live;
            cand_valid <= path_live & ~kill;
        end
    end

    // the frontier registers the ranking slot a cycle after the path
    assign cand_rank_slot = path_rank_slot;
    assign cand_first = path_first;

endmodule
