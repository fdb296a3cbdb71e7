module ipe_dedup #(
    parameter LANES = 6
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,

    input  wire [LANES-1:0]      path_live,
    input  wire [4*LANES-1:0]    path_group,
    input  wire [22*LANES-1:0]   path_edge,
    input  wire                  issue_valid,
    input  wire                  issue_first,

    output wire [LANES-1:0]      kill
);

    genvar lane;
    genvar other;

    // paths of the previous issue cycle
    reg  [LANES-1:0]    previous_live;
    reg  [4*LANES-1:0]  previous_group;
    reg  [22*LANES-1:0] previous_edge;
    wire                previous_live_clk;
    wire                previous_path_clk;

    ipe_clock_gate u_previous_live_gate (
        .clk         (clk),
        .enable      (issue_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (previous_live_clk)
    );

    ipe_clock_gate u_previous_path_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (previous_path_clk)
    );

    always @(posedge previous_live_clk) begin
        if (reset) begin
            previous_live <= {LANES{1'b0}};
        end else begin
            previous_live <= path_live;
        end
    end

    always @(posedge previous_path_clk) begin
        previous_group <= path_group;
        previous_edge <= path_edge;
    end

    // a path dies when a lower slot of its group carries the same edge
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [25:0]      key;
            wire [LANES-1:0] same_cycle;
            wire [LANES-1:0] same_previous;

            assign key = {path_group[4*lane +: 4], path_edge[22*lane +: 22]};

            for (other = 0; other < LANES; other = other + 1) begin : g_other
                if (other < lane) begin : g_lower
                    assign same_cycle[other] = path_live[other] & (key == {path_group[4*other +: 4], path_edge[22*other +: 22]});
                end else begin : g_higher
                    assign same_cycle[other] = 1'b0;
                end

                assign same_previous[other] = previous_live[other] & (key == {previous_group[4*other +: 4], previous_edge[22*other +: 22]});
            end

            assign kill[lane] = path_live[lane] & (|same_cycle | (~issue_first & |same_previous));
        end
    endgenerate

endmodule
