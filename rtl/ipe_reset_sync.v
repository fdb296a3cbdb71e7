module ipe_reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage_1;
    reg stage_2;
    wire released;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // two plain flops make the assertion synchronous as well, for a
    // reset that reaches logic of a domain that keeps running
    generate
        if (SYNC_ASSERT != 0) begin : g_sync_assert
            reg stage_3;
            reg stage_4;

            always @(posedge clk) begin
                stage_3 <= stage_2;
                stage_4 <= stage_3;
            end

            assign released = stage_4;
        end else begin : g_async_assert
            assign released = stage_2;
        end
    endgenerate

    assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
