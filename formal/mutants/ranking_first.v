// The ranking with every input free but the first flags, which follow the
// frontier's rule, and reset high at the first clock edge. With RANKING_OWN
// the rule is only that of the lane's own slot.
module ranking_first (
    input  wire         reset,
    input  wire         peer_reset,
    input  wire         scan_en,
    input  wire [5:0]   cand_taken,
    input  wire [5:0]   cand_valid,
    input  wire [41:0]  cand_rank_slot,
    input  wire [5:0]   cand_first,
    input  wire [47:0]  cand_target,
    input  wire [479:0] cand_book,
    input  wire         result_valid,
    input  wire         result_first,
    input  wire         result_last,
    input  wire [3:0]   result_tag,
    input  wire         lead_empty
);

    wire clk;

    formal_clock u_clock (
        .clk   (clk),
        .reset (reset)
    );

    wire [5:0] kept_first;

`ifdef RANKING_OWN
    localparam LOWER = 0;
`else
    localparam LOWER = 1;
`endif

    first_filter #(.LANES(6), .LOWER(LOWER)) u_filter (
        .cand_valid     (cand_valid),
        .cand_rank_slot (cand_rank_slot),
        .cand_first     (cand_first),
        .kept_first     (kept_first)
    );

    always @* begin
        assume ((cand_first & cand_valid & ~kept_first) == 6'd0);
    end

    // every input port by name, the outputs left open
    ipe_ranking u_ranking (
        .*,
        .quote_valid  (),
        .quote_lead   (),
        .quote_data   (),
        .ranked_count (),
        .ranking_idle ()
    );

endmodule
