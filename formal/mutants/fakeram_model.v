// price and adjacency tables for the proofs: every read returns any data
module fakeram_256x128 (
    output wire [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    assign rd_out = $anyseq;

endmodule
