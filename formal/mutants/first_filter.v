// A lane's first flag is passed on only where the frontier can raise it:
// on a rank slot equal to the lane modulo LANES, and with LOWER set only
// where no lower valid lane holds the same slot.
module first_filter #(
    parameter LANES = 6,
    parameter LOWER = 1
) (
    input  wire [LANES-1:0]   cand_valid,
    input  wire [7*LANES-1:0] cand_rank_slot,
    input  wire [LANES-1:0]   cand_first,
    output reg  [LANES-1:0]   kept_first
);

    integer lane;
    integer lower;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            kept_first[lane] = cand_first[lane] & (cand_rank_slot[7*lane +: 7] % LANES == lane);
            for (lower = 0; lower < lane; lower = lower + 1) begin
                if (LOWER && cand_valid[lower] && cand_rank_slot[7*lower +: 7] == cand_rank_slot[7*lane +: 7]) begin
                    kept_first[lane] = 1'b0;
                end
            end
        end
    end

endmodule
