module ipe_frontier #(
    parameter LANES = 6
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  config_busy,

    input  wire                  update_valid,
    output wire                  update_ready,
    output wire                  update_ready_soon,
    input  wire [7:0]            update_instrument,
    input  wire [79:0]           update_book,
    input  wire [3:0]            update_tag,

    output wire                  adjacency_read,
    output wire [7:0]            adjacency_address,
    input  wire [255:0]          adjacency_data,

    output wire [LANES-1:0]      leg_read,
    output wire [8*LANES-1:0]    leg_address,

    output reg  [LANES-1:0]      path_live,
    output wire [4*LANES-1:0]    path_group,
    output wire [7*LANES-1:0]    path_slot,
    output reg  [22*LANES-1:0]   path_edge,
    output reg  [7*LANES-1:0]    path_rank_slot,
    output reg  [LANES-1:0]      path_first,
    output reg                   issue_valid,
    output reg                   issue_first,
    output reg                   issue_last,
    output wire [3:0]            issue_tag,
    output wire [79:0]           issue_book,
    output wire [639:0]          hop_one_store,

    input  wire [LANES-1:0]      kill,
    input  wire [LANES-1:0]      cand_valid,
    input  wire [80*LANES-1:0]   cand_book,

    output reg                   result_valid,
    output reg                   result_first,
    output reg                   result_last,
    output reg  [3:0]            result_tag,
    output wire                  engine_idle,

    output wire [3:0]            issue_count,
    input  wire                  issue_allow
);

    localparam integer ISSUE_CYCLES = 71 / LANES + 3;
    localparam integer LAST_CYCLE_VALUE = ISSUE_CYCLES - 1;
    localparam integer LANES_VALUE = LANES;
    localparam integer TWO_ROWS_VALUE = 2 * LANES;
    localparam [4:0] LAST_CYCLE = LAST_CYCLE_VALUE[4:0];
    localparam [9:0] LANES_WIDE = LANES_VALUE[9:0];
    localparam [6:0] TWO_ROWS = TWO_ROWS_VALUE[6:0];

    // place of a lane in an issue cycle: {hop one, hop two, path slot}
    function [8:0] slot_position;
        input [4:0] cycle_index;
        input [9:0] lane;
        reg   [9:0] hop_one_slot;
        reg   [9:0] hop_two_slot;
        reg         hop_one;
        reg         hop_two;
        begin
            hop_one_slot = {5'd0, cycle_index} * LANES_WIDE + lane;
            hop_two_slot = hop_one_slot - 10'd2 * LANES_WIDE;
            hop_one = hop_one_slot < 10'd8;
            hop_two = (cycle_index >= 5'd2) && (hop_two_slot >= 10'd8) && (hop_two_slot < 10'd72);
            slot_position = {hop_one, hop_two, hop_one ? hop_one_slot[6:0] : hop_two_slot[6:0]};
        end
    endfunction

    function [6:0] slot_number;
        input [4:0] cycle_index;
        input [9:0] lane;
        reg   [9:0] hop_one_slot;
        reg   [6:0] hop_two_slot;
        begin
            hop_one_slot = {5'd0, cycle_index} * LANES_WIDE + lane;
            hop_two_slot = hop_one_slot[6:0] - TWO_ROWS;
            slot_number = (hop_one_slot < 10'd8) ? hop_one_slot[6:0] : hop_two_slot;
        end
    endfunction

    genvar lane;
    genvar neighbour;
    genvar entry;
    genvar row;
    genvar other;
    integer index;

    // admission and issue schedule
    reg        active;
    reg  [4:0] cycle;
    wire       handoff;
    wire       issuing;
    wire       final_issue;
    wire       cycle_clk;

    assign update_ready = ~active & ~config_busy;
    assign handoff = update_valid & update_ready;
    assign issuing = active & issue_allow;
    assign final_issue = issuing & (cycle == LAST_CYCLE);

    // the ingress takes a word only when its hand-off can follow at once,
    // so that an update never waits behind another one in the ingress
    assign update_ready_soon = (~active & ~handoff) | (issuing & (cycle == LAST_CYCLE - 5'd1));

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (handoff) begin
            active <= 1'b1;
        end else if (final_issue) begin
            active <= 1'b0;
        end
    end

    ipe_clock_gate u_cycle_gate (
        .clk         (clk),
        .enable      (handoff | issuing | reset),
        .test_enable (scan_en),
        .gated_clk   (cycle_clk)
    );

    always @(posedge cycle_clk) begin
        if (reset | handoff) begin
            cycle <= 5'd0;
        end else begin
            cycle <= cycle + 5'd1;
        end
    end

    // the update
    reg  [7:0]  source_instrument;
    reg  [79:0] source_book;
    reg  [3:0]  source_tag;
    wire        source_clk;

    ipe_clock_gate u_source_gate (
        .clk         (clk),
        .enable      (handoff),
        .test_enable (scan_en),
        .gated_clk   (source_clk)
    );

    always @(posedge source_clk) begin
        source_instrument <= update_instrument;
        source_book <= update_book;
        source_tag <= update_tag;
    end

    assign issue_book = source_book;
    assign issue_tag = source_tag;

    // adjacency reads: U at hand-off, neighbour k one issue cycle before its group
    wire [7:0]   read_match;
    wire [7:0]   alive;
    reg  [63:0]  via_target;
    reg  [7:0]   neighbour_address;
    wire         neighbour_read;
    reg          fresh;
    reg          fresh_odd;
    reg          fresh_source;

    generate
        for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_read
            localparam integer READ_CYCLE_VALUE = (8 + 8 * neighbour) / LANES + 1;
            localparam [4:0] READ_CYCLE = READ_CYCLE_VALUE[4:0];

            assign read_match[neighbour] = cycle == READ_CYCLE;
        end
    endgenerate

    assign neighbour_read = |(read_match & alive);

    always @* begin
        neighbour_address = 8'd0;
        for (index = 0; index < 8; index = index + 1) begin
            neighbour_address = neighbour_address | ({8{read_match[index]}} & via_target[8*index +: 8]);
        end
    end

    assign adjacency_read = handoff | (issuing & neighbour_read);
    assign adjacency_address = handoff ? update_instrument : neighbour_address;

    always @(posedge clk) begin
        if (reset) begin
            fresh <= 1'b0;
            fresh_odd <= 1'b0;
            fresh_source <= 1'b0;
        end else begin
            fresh <= adjacency_read;
            fresh_odd <= ~handoff & |(read_match & 8'h55);
            fresh_source <= handoff;
        end
    end

    // word holding: U and even neighbours' groups in word_even, the others in word_odd
    wire [183:0] fresh_word;
    reg  [183:0] word_even;
    reg  [183:0] word_odd;
    wire         word_even_clk;
    wire         word_odd_clk;
    wire         via_clk;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_fresh_edge
            assign fresh_word[23*entry +: 23] = adjacency_data[32*entry + 9 +: 23];
        end
    endgenerate

    ipe_clock_gate u_word_even_gate (
        .clk         (clk),
        .enable      (fresh & ~fresh_odd),
        .test_enable (scan_en),
        .gated_clk   (word_even_clk)
    );

    ipe_clock_gate u_word_odd_gate (
        .clk         (clk),
        .enable      (fresh & fresh_odd),
        .test_enable (scan_en),
        .gated_clk   (word_odd_clk)
    );

    ipe_clock_gate u_via_gate (
        .clk         (clk),
        .enable      (fresh_source),
        .test_enable (scan_en),
        .gated_clk   (via_clk)
    );

    always @(posedge word_even_clk) begin
        word_even <= fresh_word;
    end

    always @(posedge word_odd_clk) begin
        word_odd <= fresh_word;
    end

    always @(posedge via_clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            via_target[8*index +: 8] <= adjacency_data[32*index + 23 +: 8];
        end
    end

    // paths of the issue cycle
    wire [LANES-1:0]    lane_live;
    wire [22*LANES-1:0] lane_edge;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_issue
            localparam [9:0] LANE = lane;

            wire [8:0]  position;
            wire        hop_one;
            wire        hop_two;
            wire [6:0]  slot;
            wire [3:0]  group;
            wire [2:0]  edge_index;
            wire [2:0]  via;
            wire [9:0]  row_start;
            wire        group_start;
            wire [22:0] fresh_edge;
            wire [22:0] held_edge;
            wire [22:0] path;
            wire [7:0]  target;
            wire [7:0]  leg;
            wire        loops;
            wire        returns;

            assign position = slot_position(cycle, LANE);
            assign hop_one = position[8];
            assign hop_two = position[7];
            assign slot = position[6:0];
            assign group = slot[6:3];
            assign edge_index = slot[2:0];
            assign via = group[2:0] - 3'd1;
            assign row_start = {3'd0, slot} - LANE;

            // the word read last cycle feeds the first issue cycle of its group directly
            assign group_start = hop_one ? (cycle == 5'd0) : (row_start <= {3'd0, group, 3'd0});
            assign fresh_edge = fresh_word[23*edge_index +: 23];
            assign held_edge = group[0] ? word_odd[23*edge_index +: 23] : word_even[23*edge_index +: 23];
            assign path = (fresh & group_start) ? fresh_edge : held_edge;

            assign target = path[21:14];
            assign leg = path[13:6];
            assign loops = (target == source_instrument) | (leg == source_instrument);
            assign returns = target == via_target[8*via +: 8];

            assign lane_live[lane] = path[22] & ~loops & (hop_one | (hop_two & ~returns & alive[via]));
            assign lane_edge[22*lane +: 22] = path[21:0];
            assign leg_read[lane] = issuing & (hop_one | hop_two);
            assign leg_address[8*lane +: 8] = leg;
        end
    endgenerate

    reg [3:0] live_count;

    always @* begin
        live_count = 4'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            live_count = live_count + {3'd0, lane_live[index]};
        end
    end

    assign issue_count = issuing ? live_count : 4'd0;

    // issued paths
    reg  [4:0] issue_cycle;
    wire       issue_clk;

    ipe_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issuing),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_cycle <= cycle;
        path_edge <= lane_edge;
    end

    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            path_live <= {LANES{1'b0}};
        end else begin
            issue_valid <= issuing;
            issue_first <= issuing & (cycle == 5'd0);
            issue_last <= final_issue;
            path_live <= issuing ? lane_live : {LANES{1'b0}};
        end
    end

    // hop-one paths that lead on to a neighbour group
    generate
        for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_alive
            localparam integer HOP_ONE_CYCLE_VALUE = neighbour / LANES;
            localparam [4:0] HOP_ONE_CYCLE = HOP_ONE_CYCLE_VALUE[4:0];
            localparam HOP_ONE_LANE = neighbour % LANES;

            reg expands;

            always @(posedge clk) begin
                if (reset) begin
                    expands <= 1'b0;
                end else if (issuing & (cycle == HOP_ONE_CYCLE)) begin
                    expands <= lane_live[HOP_ONE_LANE];
                end else if (issue_valid & (issue_cycle == HOP_ONE_CYCLE) & kill[HOP_ONE_LANE]) begin
                    expands <= 1'b0;
                end
            end

            assign alive[neighbour] = expands;
        end
    endgenerate

    // ranking slots: a target takes the path slot of its first live path
    wire [575:0]     known_target;
    reg  [71:0]      known_valid;
    wire [71:0]      known_write;
    wire [71:0]      known_first;
    wire [LANES-1:0] lane_first;
    wire [7*LANES-1:0] lane_rank_slot;
    wire             known_clk;
    wire             rank_clk;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_rank
            localparam [9:0] LANE = lane;

            wire [6:0]  slot;
            wire [7:0]  target;
            wire [71:0] hit;
            wire        hit_any;
            reg  [6:0]  hit_slot;
            wire [LANES-1:0] same_below;
            wire [LANES-1:0] lowest_below;
            wire        match_found;
            reg  [6:0]  match_slot;
            integer     known;
            integer     lower;

            assign slot = slot_number(issue_cycle, LANE);
            assign target = path_edge[22*lane + 14 +: 8];
            assign path_slot[7*lane +: 7] = slot;
            assign path_group[4*lane +: 4] = slot[6:3];

            for (entry = 0; entry < 72; entry = entry + 1) begin : g_hit
                assign hit[entry] = known_valid[entry] & (known_target[8*entry +: 8] == target);
            end

            assign hit_any = ~issue_first & |hit;

            always @* begin
                hit_slot = 7'd0;
                for (known = 0; known < 72; known = known + 1) begin
                    if (hit[known]) begin
                        hit_slot = hit_slot | known[6:0];
                    end
                end
            end

            // the lowest lower lane of this issue cycle with the same target
            for (other = 0; other < LANES; other = other + 1) begin : g_below
                if (other < lane) begin : g_lower
                    assign same_below[other] = path_live[other] & (path_edge[22*other + 14 +: 8] == target);
                end else begin : g_upper
                    assign same_below[other] = 1'b0;
                end
            end

            assign lowest_below = same_below & (~same_below + {{(LANES-1){1'b0}}, 1'b1});
            assign match_found = |same_below;

            always @* begin
                match_slot = 7'd0;
                for (lower = 0; lower < LANES; lower = lower + 1) begin
                    match_slot = match_slot | ({7{lowest_below[lower]}} & path_slot[7*lower +: 7]);
                end
            end

            assign lane_first[lane] = path_live[lane] & ~hit_any & ~match_found;
            assign lane_rank_slot[7*lane +: 7] = hit_any ? hit_slot : (match_found ? match_slot : slot);
        end
    endgenerate

    generate
        for (row = 0; row < ISSUE_CYCLES; row = row + 1) begin : g_known_row
            localparam HOP_ONE_ROW = row * LANES < 8;
            localparam HOP_TWO_ROW = (row >= 2) && ((row - 1) * LANES > 8);
            localparam integer ROW_VALUE = row;
            localparam [4:0] ROW = ROW_VALUE[4:0];

            if (HOP_ONE_ROW || HOP_TWO_ROW) begin : g_used
                wire row_clk;

                ipe_clock_gate u_known_gate (
                    .clk         (clk),
                    .enable      (issue_valid & (issue_cycle == ROW)),
                    .test_enable (scan_en),
                    .gated_clk   (row_clk)
                );

                for (lane = 0; lane < LANES; lane = lane + 1) begin : g_entry
                    localparam SLOT = HOP_ONE_ROW ? row * LANES + lane : (row - 2) * LANES + lane;

                    if (HOP_ONE_ROW ? (SLOT < 8) : ((SLOT >= 8) && (SLOT < 72))) begin : g_used
                        reg [7:0] target;

                        always @(posedge row_clk) begin
                            target <= path_edge[22*lane + 14 +: 8];
                        end

                        assign known_target[8*SLOT +: 8] = target;
                        assign known_write[SLOT] = issue_valid & (issue_cycle == ROW);
                        assign known_first[SLOT] = lane_first[lane];
                    end
                end
            end
        end
    endgenerate

    ipe_clock_gate u_known_gate (
        .clk         (clk),
        .enable      (issue_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (known_clk)
    );

    // the first issue cycle forgets the previous update's targets
    always @(posedge known_clk) begin
        if (reset) begin
            known_valid <= 72'd0;
        end else begin
            known_valid <= (known_write & known_first) | (~known_write & known_valid & {72{~issue_first}});
        end
    end

    ipe_clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always @(posedge rank_clk) begin
        path_rank_slot <= lane_rank_slot;
    end

    always @(posedge clk) begin
        if (reset) begin
            path_first <= {LANES{1'b0}};
        end else begin
            path_first <= lane_first;
        end
    end

    // lane results
    reg  [4:0] result_cycle;
    reg        compare_valid;
    wire       result_clk;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_first <= 1'b0;
            result_last <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            result_valid <= issue_valid;
            result_first <= issue_first;
            result_last <= issue_last;
            compare_valid <= result_valid;
        end
    end

    always @(posedge clk) begin
        result_tag <= source_tag;
    end

    ipe_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_cycle <= issue_cycle;
    end

    // ranking compares a result in the cycle after it
    assign engine_idle = ~active & ~issue_valid & ~result_valid & ~compare_valid;

    // hop-one store
    generate
        for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_store
            localparam integer HOP_ONE_CYCLE_VALUE = neighbour / LANES;
            localparam [4:0] HOP_ONE_CYCLE = HOP_ONE_CYCLE_VALUE[4:0];
            localparam HOP_ONE_LANE = neighbour % LANES;

            reg  [79:0] book;
            wire        store_clk;

            ipe_clock_gate u_store_gate (
                .clk         (clk),
                .enable      (result_valid & (result_cycle == HOP_ONE_CYCLE) & cand_valid[HOP_ONE_LANE]),
                .test_enable (scan_en),
                .gated_clk   (store_clk)
            );

            always @(posedge store_clk) begin
                book <= cand_book[80*HOP_ONE_LANE +: 80];
            end

            assign hop_one_store[80*neighbour +: 80] = book;
        end
    endgenerate

endmodule
