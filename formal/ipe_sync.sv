// two-flop synchronizer for the proof: a change reaches sync_out at the
// second destination edge after it, or at the third where the first stage
// captured it late
module ipe_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    // choices of the solver
    (* anyseq *) wire late;
    (* anyseq *) wire grab;

    // The stages change in the step of the clock edge, as the flops that
    // clk2fflogic makes of the design's own registers do, so that both
    // sides of every crossing move together.
    reg             clock_before = 1'b0;
    reg [WIDTH-1:0] input_before = {WIDTH{1'b0}};
    reg [WIDTH-1:0] stage_1_before = {WIDTH{1'b0}};
    reg [WIDTH-1:0] stage_2_before = {WIDTH{1'b0}};
    reg [WIDTH-1:0] window_before = {WIDTH{1'b0}};

    wire clock_edge = clk & ~clock_before;

    // A late capture takes a value that the input held at some step since
    // the previous edge, the whole word at once. A Gray pointer changes in
    // one bit per source edge, so this covers a metastable bit resolved
    // either way and keeps the pointer a value it really held.
    wire [WIDTH-1:0] stage_1 = clock_edge ? (late ? window_before : input_before) : stage_1_before;
    wire [WIDTH-1:0] stage_2 = clock_edge ? stage_1_before : stage_2_before;
    wire [WIDTH-1:0] window = (clock_edge | grab) ? async_in : window_before;

    always @($global_clock) begin
        clock_before <= clk;
        input_before <= async_in;
        stage_1_before <= stage_1;
        stage_2_before <= stage_2;
        window_before <= window;
    end

    assign sync_out = stage_2;

    // Every crossing pointer moves at most one Gray step per source edge. The
    // source registers change only in the step of their clock's edge, so one
    // step of the global clock holds at most one source edge.
    wire [WIDTH-1:0] step_bits = async_in ^ input_before;

    always @* begin
        assert (step_bits == 0 || (step_bits & (step_bits - 1'b1)) == 0);
    end

endmodule
