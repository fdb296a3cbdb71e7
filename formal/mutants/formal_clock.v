// one clock edge every two proof steps, with reset high at the first edge
module formal_clock (
    output reg  clk,
    input  wire reset
);

    reg clocked = 1'b0;

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    always @(posedge clk) begin
        clocked <= 1'b1;
    end

    always @* begin
        if (!clocked) begin
            assume (reset);
        end
    end

endmodule
