module ipe_ranking #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                peer_reset,
    input  wire                scan_en,

    input  wire [LANES-1:0]    cand_taken,
    input  wire [LANES-1:0]    cand_valid,
    input  wire [7*LANES-1:0]  cand_rank_slot,
    input  wire [LANES-1:0]    cand_first,
    input  wire [8*LANES-1:0]  cand_target,
    input  wire [80*LANES-1:0] cand_book,
    input  wire                result_valid,
    input  wire                result_first,
    input  wire                result_last,
    input  wire [3:0]          result_tag,

    input  wire                lead_empty,

    output reg  [LANES-1:0]    quote_valid,
    output reg  [LANES-1:0]    quote_lead,
    output wire [96*LANES-1:0] quote_data,
    output wire [3:0]          ranked_count,
    output wire                ranking_idle
);

    localparam SLOTS = 72;
    localparam COUNT_BITS = (LANES > 7) ? 4 : 3;

    genvar lane;
    genvar other;
    genvar slot;

    integer index;
    integer part;

    // candidate sides
    // prices are compared as unsigned keys with the sign bit inverted
    wire [LANES-1:0]       bid_live;
    wire [LANES-1:0]       ask_live;
    wire [24*LANES-1:0]    bid_key;
    wire [24*LANES-1:0]    ask_key;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_side
            assign bid_live[lane] = cand_valid[lane] & (cand_book[80*lane+40 +: 16] != 16'd0);
            assign ask_live[lane] = cand_valid[lane] & (cand_book[80*lane +: 16] != 16'd0);
            assign bid_key[24*lane +: 24] = {~cand_book[80*lane+79], cand_book[80*lane+56 +: 23]};
            assign ask_key[24*lane +: 24] = {~cand_book[80*lane+39], cand_book[80*lane+16 +: 23]};
        end
    endgenerate

    // pairwise slot match and price order
    // entry [row*LANES+column] compares lane row with lane column, and on an
    // equal price the lower lane beats the higher one
    wire [LANES*LANES-1:0] same_slot;
    wire [LANES*LANES-1:0] bid_beats;
    wire [LANES*LANES-1:0] ask_beats;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_row
            assign same_slot[lane*LANES+lane] = cand_valid[lane];
            assign bid_beats[lane*LANES+lane] = 1'b1;
            assign ask_beats[lane*LANES+lane] = 1'b1;

            for (other = lane + 1; other < LANES; other = other + 1) begin : g_column
                wire match = cand_valid[lane] & cand_valid[other]
                    & (cand_rank_slot[7*lane +: 7] == cand_rank_slot[7*other +: 7]);
                wire bid_order = bid_key[24*lane +: 24] >= bid_key[24*other +: 24];
                wire ask_order = ask_key[24*lane +: 24] <= ask_key[24*other +: 24];

                assign same_slot[lane*LANES+other] = match;
                assign same_slot[other*LANES+lane] = match;
                assign bid_beats[lane*LANES+other] = bid_order;
                assign bid_beats[other*LANES+lane] = ~bid_order;
                assign ask_beats[lane*LANES+other] = ask_order;
                assign ask_beats[other*LANES+lane] = ~ask_order;
            end
        end
    endgenerate

    // best side of each group
    reg [LANES-1:0] bid_wins;
    reg [LANES-1:0] ask_wins;

    always @* begin
        for (index = 0; index < LANES; index = index + 1) begin
            bid_wins[index] = bid_live[index];
            ask_wins[index] = ask_live[index];
            for (part = 0; part < LANES; part = part + 1) begin
                if (same_slot[index*LANES+part] & bid_live[part] & ~bid_beats[index*LANES+part]) begin
                    bid_wins[index] = 1'b0;
                end
                if (same_slot[index*LANES+part] & ask_live[part] & ~ask_beats[index*LANES+part]) begin
                    ask_wins[index] = 1'b0;
                end
            end
        end
    end

    // merge into the lowest lane of each group
    reg [LANES-1:0]    merged_valid;
    reg [LANES-1:0]    merged_first;
    reg [LANES-1:0]    merged_bid_live;
    reg [LANES-1:0]    merged_ask_live;
    reg [40*LANES-1:0] merged_bid;
    reg [40*LANES-1:0] merged_ask;
    reg [COUNT_BITS-1:0] taken_count;

    always @* begin
        taken_count = {COUNT_BITS{1'b0}};
        for (index = 0; index < LANES; index = index + 1) begin
            merged_valid[index] = cand_valid[index];
            merged_first[index] = 1'b0;
            merged_bid_live[index] = 1'b0;
            merged_ask_live[index] = 1'b0;
            merged_bid[40*index +: 40] = 40'd0;
            merged_ask[40*index +: 40] = 40'd0;
            for (part = 0; part < LANES; part = part + 1) begin
                if (part < index) begin
                    if (same_slot[part*LANES+index]) begin
                        merged_valid[index] = 1'b0;
                    end
                end else if (same_slot[index*LANES+part]) begin
                    merged_first[index] = merged_first[index] | cand_first[part];
                    if (bid_wins[part]) begin
                        merged_bid_live[index] = 1'b1;
                        merged_bid[40*index +: 40] = merged_bid[40*index +: 40] | cand_book[80*part+40 +: 40];
                    end
                    if (ask_wins[part]) begin
                        merged_ask_live[index] = 1'b1;
                        merged_ask[40*index +: 40] = merged_ask[40*index +: 40] | cand_book[80*part +: 40];
                    end
                end
            end
            taken_count = taken_count + {{(COUNT_BITS-1){1'b0}}, cand_taken[index]};
        end
    end

    // merge stage registers
    wire [LANES-1:0]    stage_first;
    wire [LANES-1:0]    stage_bid_live;
    wire [LANES-1:0]    stage_ask_live;
    wire [9*LANES-1:0]  stage_slot_group;
    wire [8*LANES-1:0]  stage_slot_member;
    wire [8*LANES-1:0]  stage_target;
    wire [40*LANES-1:0] stage_bid;
    wire [40*LANES-1:0] stage_ask;
    reg  [LANES-1:0]    stage_valid;
    reg                 stage_result_valid;
    reg                 stage_result_first;
    reg                 stage_result_last;
    reg  [3:0]          stage_tag;
    reg  [COUNT_BITS-1:0] stage_count;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= {LANES{1'b0}};
            stage_result_valid <= 1'b0;
            stage_result_first <= 1'b0;
            stage_result_last <= 1'b0;
            stage_count <= {COUNT_BITS{1'b0}};
        end else begin
            stage_valid <= merged_valid;
            stage_result_valid <= result_valid;
            stage_result_first <= result_valid & result_first;
            stage_result_last <= result_valid & result_last;
            stage_count <= taken_count;
        end
    end

    always @(posedge clk) begin
        stage_tag <= result_tag;
    end

    // the rank slot is kept as two one-hot fields (slot / 8 and slot % 8), so
    // that a slot match in the compare cycle is a single three-input gate
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_stage
            reg  [107:0] word;
            wire [8:0]   slot_group;
            wire [7:0]   slot_member;
            wire         stage_clk;

            for (other = 0; other < 9; other = other + 1) begin : g_group
                assign slot_group[other] = cand_rank_slot[7*lane+3 +: 4] == other;
            end

            for (other = 0; other < 8; other = other + 1) begin : g_member
                assign slot_member[other] = cand_rank_slot[7*lane +: 3] == other;
            end

            ipe_clock_gate u_gate (
                .clk         (clk),
                .enable      (cand_valid[lane]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                word <= {
                    merged_first[lane],
                    merged_bid_live[lane],
                    merged_ask_live[lane],
                    slot_group,
                    slot_member,
                    cand_target[8*lane +: 8],
                    merged_bid[40*lane +: 40],
                    merged_ask[40*lane +: 40]
                };
            end

            assign stage_first[lane] = word[107];
            assign stage_bid_live[lane] = word[106];
            assign stage_ask_live[lane] = word[105];
            assign stage_slot_group[9*lane +: 9] = word[96 +: 9];
            assign stage_slot_member[8*lane +: 8] = word[88 +: 8];
            assign stage_target[8*lane +: 8] = word[80 +: 8];
            assign stage_bid[40*lane +: 40] = word[40 +: 40];
            assign stage_ask[40*lane +: 40] = word[0 +: 40];
        end
    endgenerate

    // slot compare and update
    // each slot picks the merged candidate that names it and compares in
    // place, so compare and update of one slot share a cycle and back-to-back
    // issue cycles need no forwarding
    wire [SLOTS*LANES-1:0] slot_hit;
    wire [SLOTS-1:0]       slot_bid_improved;
    wire [SLOTS-1:0]       slot_ask_improved;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            localparam GROUP = slot / 8;
            localparam MEMBER = slot % 8;

            reg  [LANES-1:0] hit;
            reg              candidate_first;
            reg              candidate_bid_live;
            reg              candidate_ask_live;
            reg  [23:0]      candidate_bid;
            reg  [23:0]      candidate_ask;
            reg  [23:0]      kept_bid;
            reg  [23:0]      kept_ask;
            reg              kept_bid_empty;
            reg              kept_ask_empty;
            integer          select;

            always @* begin
                candidate_first = 1'b0;
                candidate_bid_live = 1'b0;
                candidate_ask_live = 1'b0;
                candidate_bid = 24'd0;
                candidate_ask = 24'd0;
                for (select = 0; select < LANES; select = select + 1) begin
                    hit[select] = stage_valid[select] & stage_slot_group[9*select+GROUP] & stage_slot_member[8*select+MEMBER];
                    candidate_first = candidate_first | (hit[select] & stage_first[select]);
                    candidate_bid_live = candidate_bid_live | (hit[select] & stage_bid_live[select]);
                    candidate_ask_live = candidate_ask_live | (hit[select] & stage_ask_live[select]);
                    candidate_bid = candidate_bid | ({24{hit[select]}} & stage_bid[40*select+16 +: 24]);
                    candidate_ask = candidate_ask | ({24{hit[select]}} & stage_ask[40*select+16 +: 24]);
                end
            end

            wire bid_better = {~candidate_bid[23], candidate_bid[22:0]} > {~kept_bid[23], kept_bid[22:0]};
            wire ask_better = {~candidate_ask[23], candidate_ask[22:0]} < {~kept_ask[23], kept_ask[22:0]};
            wire bid_improved = candidate_bid_live & (candidate_first | kept_bid_empty | bid_better);
            wire ask_improved = candidate_ask_live & (candidate_first | kept_ask_empty | ask_better);
            wire bid_clk;
            wire ask_clk;

            // the first candidate of a slot in an update overwrites both sides,
            // so the kept state needs no reset and no bulk clear
            ipe_clock_gate u_bid_gate (
                .clk         (clk),
                .enable      (bid_improved | candidate_first),
                .test_enable (scan_en),
                .gated_clk   (bid_clk)
            );

            ipe_clock_gate u_ask_gate (
                .clk         (clk),
                .enable      (ask_improved | candidate_first),
                .test_enable (scan_en),
                .gated_clk   (ask_clk)
            );

            always @(posedge bid_clk) begin
                kept_bid <= candidate_bid;
                kept_bid_empty <= ~bid_improved;
            end

            always @(posedge ask_clk) begin
                kept_ask <= candidate_ask;
                kept_ask_empty <= ~ask_improved;
            end

            assign slot_hit[LANES*slot +: LANES] = hit;
            assign slot_bid_improved[slot] = bid_improved;
            assign slot_ask_improved[slot] = ask_improved;
        end
    endgenerate

    // improvements back to lanes
    reg [LANES-1:0] lane_bid_improved;
    reg [LANES-1:0] lane_ask_improved;
    reg [LANES-1:0] lane_quote;
    wire            any_quote = |(slot_bid_improved | slot_ask_improved);

    always @* begin
        for (index = 0; index < LANES; index = index + 1) begin
            lane_bid_improved[index] = 1'b0;
            lane_ask_improved[index] = 1'b0;
            for (part = 0; part < SLOTS; part = part + 1) begin
                lane_bid_improved[index] = lane_bid_improved[index] | (slot_hit[LANES*part+index] & slot_bid_improved[part]);
                lane_ask_improved[index] = lane_ask_improved[index] | (slot_hit[LANES*part+index] & slot_ask_improved[part]);
            end
        end
        lane_quote = lane_bid_improved | lane_ask_improved;
    end

    // lead window
    // opened by the first issue cycle of an update and closed by its first
    // quote, whether or not that quote could be marked
    reg  lead_window;
    wire window_open = lead_window | stage_result_first;

    always @(posedge clk) begin
        if (reset) begin
            lead_window <= 1'b0;
        end else begin
            lead_window <= window_open & ~any_quote & ~stage_result_last;
        end
    end

    // quote registers
    // the lead mark is registered once for the cycle and given to the lowest
    // quoting lane after the register, which keeps the lane priority out of
    // the compare cycle
    reg                  lead_mark;
    reg                  lower_quote;
    reg [COUNT_BITS-1:0] ranked_total;
    reg [LANES-1:0] quote_bid_shown;
    reg [LANES-1:0] quote_ask_shown;
    reg [3:0]       quote_tag;

    always @(posedge clk) begin
        if (reset) begin
            quote_valid <= {LANES{1'b0}};
            lead_mark <= 1'b0;
            ranked_total <= {COUNT_BITS{1'b0}};
        end else begin
            quote_valid <= lane_quote & {LANES{~peer_reset}};
            lead_mark <= window_open & lead_empty & ~peer_reset;
            ranked_total <= stage_count;
        end
    end

    always @* begin
        lower_quote = 1'b0;
        for (index = 0; index < LANES; index = index + 1) begin
            quote_lead[index] = quote_valid[index] & lead_mark & ~lower_quote;
            lower_quote = lower_quote | quote_valid[index];
        end
    end

    always @(posedge clk) begin
        quote_bid_shown <= lane_bid_improved;
        quote_ask_shown <= lane_ask_improved;
        quote_tag <= stage_tag;
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_quote
            reg  [87:0] word;
            wire        quote_clk;

            ipe_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[lane]),
                .test_enable (scan_en),
                .gated_clk   (quote_clk)
            );

            always @(posedge quote_clk) begin
                word <= {
                    stage_target[8*lane +: 8],
                    stage_bid[40*lane +: 40],
                    stage_ask[40*lane +: 40]
                };
            end

            // a side that did not improve leaves with price and quantity zero
            assign quote_data[96*lane +: 96] = {
                4'h1,
                word[80 +: 8],
                word[40 +: 40] & {40{quote_bid_shown[lane]}},
                word[0 +: 40] & {40{quote_ask_shown[lane]}},
                quote_tag
            };
        end
    endgenerate

    generate
        if (COUNT_BITS == 4) begin : g_count_wide
            assign ranked_count = ranked_total;
        end else begin : g_count_narrow
            assign ranked_count = {1'b0, ranked_total};
        end
    endgenerate

    assign ranking_idle = ~result_valid & ~stage_result_valid;

endmodule
