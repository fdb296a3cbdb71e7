// The frontier at six lanes (its default) in functional operation: scan_en
// low, reset high at the first clock edge, every other input free. With
// FORMAL_KILL the duplicate check drives the kill as in the top, and a
// first path is checked never to be killed.
module frontier_slots (
    input  wire         reset,
    input  wire         config_busy,
    input  wire         update_valid,
    input  wire [7:0]   update_instrument,
    input  wire [79:0]  update_book,
    input  wire [3:0]   update_tag,
    input  wire [255:0] adjacency_data,
    input  wire [5:0]   free_kill,
    input  wire [5:0]   cand_valid,
    input  wire [479:0] cand_book,
    input  wire         issue_allow
);

    wire         clk;
    wire [5:0]   kill;
    wire [5:0]   path_live;
    wire [23:0]  path_group;
    wire [131:0] path_edge;
    wire [5:0]   path_first;
    wire         issue_valid;
    wire         issue_first;

    formal_clock u_clock (
        .clk   (clk),
        .reset (reset)
    );

    ipe_frontier u_frontier (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .config_busy       (config_busy),
        .update_valid      (update_valid),
        .update_ready      (),
        .update_ready_soon (),
        .update_instrument (update_instrument),
        .update_book       (update_book),
        .update_tag        (update_tag),
        .adjacency_read    (),
        .adjacency_address (),
        .adjacency_data    (adjacency_data),
        .leg_read          (),
        .leg_address       (),
        .path_live         (path_live),
        .path_group        (path_group),
        .path_slot         (),
        .path_edge         (path_edge),
        .path_rank_slot    (),
        .path_first        (path_first),
        .issue_valid       (issue_valid),
        .issue_first       (issue_first),
        .issue_last        (),
        .issue_tag         (),
        .running_low       (),
        .running_high      (),
        .path_high         (),
        .kill              (kill),
        .cand_valid        (cand_valid),
        .cand_book         (cand_book),
        .result_valid      (),
        .result_first      (),
        .result_last       (),
        .result_tag        (),
        .engine_idle       (),
        .issue_count       (),
        .reserve_next      (),
        .issue_allow       (issue_allow)
    );

`ifdef FORMAL_KILL
    ipe_dedup u_dedup (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .path_live   (path_live),
        .path_group  (path_group),
        .path_edge   (path_edge),
        .issue_valid (issue_valid),
        .issue_first (issue_first),
        .kill        (kill)
    );

    // a path of the last issue cycle has its target in a known entry
    reg [5:0] killed;

    always @(posedge clk) begin
        killed <= kill;
    end

    genvar lane;
    genvar entry;

    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_check
            wire [71:0] holds;

            for (entry = 0; entry < 72; entry = entry + 1) begin : g_entry
                assign holds[entry] = u_frontier.known_valid[entry]
                                    & (u_frontier.known_target[8*entry +: 8] == u_dedup.previous_edge[22*lane + 14 +: 8]);
            end

            always @* begin
                if (u_frontier.formal_checked && u_dedup.previous_live[lane]) begin
                    assert (|holds);
                end
                if (u_frontier.formal_started && path_first[lane]) begin
                    assert (!killed[lane]);
                end
            end
        end
    endgenerate
`else
    assign kill = free_kill;
`endif

endmodule
