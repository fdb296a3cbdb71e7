module ipe_config (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         peer_reset,

    input  wire         config_valid,
    output wire         config_ready,
    input  wire [95:0]  config_word,

    input  wire         engine_idle,
    input  wire         ack_outstanding,

    output wire         config_busy,
    output wire         config_active,
    output wire [1:0]   config_enable,
    output wire         config_write_enable,
    output wire [7:0]   config_address,
    output wire [127:0] config_write_data,
    input  wire [255:0] adjacency_data,

    output reg          ack_valid,
    output wire [95:0]  ack_word
);

    // edge write held from hand-off to acknowledgement
    reg  [62:0] held_word;
    reg         reading;
    reg         writing;
    wire        handoff;
    wire        word_clk;
    wire [7:0]  instrument;
    wire [2:0]  edge_slot;
    wire [31:0] edge_word;

    assign config_ready = ~reading & ~writing & ~ack_valid & engine_idle & ~ack_outstanding & ~peer_reset;
    assign handoff = config_valid & config_ready;

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
            writing <= 1'b0;
            ack_valid <= 1'b0;
        end else begin
            reading <= handoff;
            writing <= reading;
            ack_valid <= writing;
        end
    end

    ipe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (handoff),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        held_word <= config_word[95:33];
    end

    assign instrument = held_word[58:51];
    assign edge_slot = held_word[50:48];
    assign edge_word = held_word[47:16];

    // read the word that holds the slot, then write it back with the edge replaced
    wire [127:0] table_word;

    assign table_word = edge_slot[2] ? adjacency_data[255:128] : adjacency_data[127:0];

    genvar position;

    generate
        for (position = 0; position < 4; position = position + 1) begin : g_edge
            localparam [1:0] POSITION = position;

            assign config_write_data[32*position +: 32] = (edge_slot[1:0] == POSITION) ? edge_word : table_word[32*position +: 32];
        end
    endgenerate

    assign config_busy = reading | writing;
    assign config_active = reading | writing;
    assign config_enable = {2{reading | writing}} & {edge_slot[2], ~edge_slot[2]};
    assign config_write_enable = writing;
    assign config_address = instrument;

    assign ack_word = {held_word, 33'd0};

endmodule
