`include "ipe_lanes.vh"

module ipe #(
    parameter LANES = `IPE_LANES,
    parameter SCAN_CHAINS = 26
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   in_valid,
    output wire                   in_ready,
    input  wire [95:0]            in_data,

    input  wire                   oe_clk,
    input  wire                   oe_rst_n,
    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [95:0]            out_data,

    input  wire                   test_mode,
    input  wire                   scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [SCAN_CHAINS-1:0] scan_out
);

    genvar lane;

    // resets
    wire core_reset_n;
    wire core_peer_reset_n;
    wire oe_reset_n;
    wire oe_peer_reset_n;

    ipe_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    ipe_reset_sync #(
        .SYNC_ASSERT (1)
    ) u_core_peer_reset (
        .clk         (clk),
        .reset_n_in  (oe_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_peer_reset_n)
    );

    ipe_reset_sync u_oe_reset (
        .clk         (oe_clk),
        .reset_n_in  (oe_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (oe_reset_n)
    );

    ipe_reset_sync #(
        .SYNC_ASSERT (1)
    ) u_oe_peer_reset (
        .clk         (oe_clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (oe_peer_reset_n)
    );

    wire reset = ~core_reset_n;
    wire peer_reset = ~core_peer_reset_n;
    wire oe_peer_reset = ~oe_peer_reset_n;

    // ingress
    wire         config_busy;
    wire         update_valid;
    wire         update_ready;
    wire         update_ready_soon;
    wire [7:0]   update_instrument;
    wire [79:0]  update_book;
    wire [3:0]   update_tag;
    wire         book_write_enable;
    wire [7:0]   book_write_address;
    wire [127:0] book_write_data;
    wire         clear_active;
    wire [7:0]   clear_address;
    wire         config_valid;
    wire         config_ready;
    wire [95:0]  config_word;

    ipe_ingress u_ingress (
        .clk                (clk),
        .reset              (reset),
        .reset_n_async      (core_reset_n),
        .scan_en            (scan_en),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_data            (in_data),
        .config_busy        (config_busy),
        .update_valid       (update_valid),
        .update_ready       (update_ready),
        .update_ready_soon  (update_ready_soon),
        .update_instrument  (update_instrument),
        .update_book        (update_book),
        .update_tag         (update_tag),
        .book_write_enable  (book_write_enable),
        .book_write_address (book_write_address),
        .book_write_data    (book_write_data),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .config_valid       (config_valid),
        .config_ready       (config_ready),
        .config_word        (config_word)
    );

    // configuration
    wire         engine_idle;
    wire         ack_outstanding;
    wire         config_active;
    wire [1:0]   config_enable;
    wire         config_write_enable;
    wire [7:0]   config_address;
    wire [127:0] config_write_data;
    wire [255:0] adjacency_data;
    wire         ack_valid;
    wire [95:0]  ack_word;

    ipe_config u_config (
        .clk                 (clk),
        .reset               (reset),
        .peer_reset          (peer_reset),
        .scan_en             (scan_en),
        .config_valid        (config_valid),
        .config_ready        (config_ready),
        .config_word         (config_word),
        .engine_idle         (engine_idle),
        .ack_outstanding     (ack_outstanding),
        .config_busy         (config_busy),
        .config_active       (config_active),
        .config_enable       (config_enable),
        .config_write_enable (config_write_enable),
        .config_address      (config_address),
        .config_write_data   (config_write_data),
        .adjacency_data      (adjacency_data),
        .ack_valid           (ack_valid),
        .ack_word            (ack_word)
    );

    // frontier
    wire                adjacency_read;
    wire [7:0]          adjacency_address;
    wire [LANES-1:0]    leg_read;
    wire [8*LANES-1:0]  leg_address;
    wire [LANES-1:0]    path_live;
    wire [4*LANES-1:0]  path_group;
    wire [22*LANES-1:0] path_edge;
    wire [7*LANES-1:0]  path_rank_slot;
    wire [LANES-1:0]    path_first;
    wire                issue_valid;
    wire                issue_first;
    wire [79:0]         issue_book;
    wire [639:0]        hop_one_store;
    wire [LANES-1:0]    kill;
    wire [LANES-1:0]    cand_taken;
    wire [LANES-1:0]    cand_valid;
    wire [7*LANES-1:0]  cand_rank_slot;
    wire [LANES-1:0]    cand_first;
    wire [8*LANES-1:0]  cand_target;
    wire [80*LANES-1:0] cand_book;
    wire                result_valid;
    wire                result_first;
    wire                result_last;
    wire [3:0]          result_tag;
    wire [3:0]          issue_count;
    wire                issue_allow;
    wire                frontier_idle;

    ipe_frontier #(
        .LANES (LANES)
    ) u_frontier (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .config_busy       (config_busy),
        .update_valid      (update_valid),
        .update_ready      (update_ready),
        .update_ready_soon (update_ready_soon),
        .update_instrument (update_instrument),
        .update_book       (update_book),
        .update_tag        (update_tag),
        .adjacency_read    (adjacency_read),
        .adjacency_address (adjacency_address),
        .adjacency_data    (adjacency_data),
        .leg_read          (leg_read),
        .leg_address       (leg_address),
        .path_live         (path_live),
        .path_group        (path_group),
        .path_edge         (path_edge),
        .path_rank_slot    (path_rank_slot),
        .path_first        (path_first),
        .issue_valid       (issue_valid),
        .issue_first       (issue_first),
        .issue_book        (issue_book),
        .hop_one_store     (hop_one_store),
        .kill              (kill),
        .cand_valid        (cand_valid),
        .cand_book         (cand_book),
        .result_valid      (result_valid),
        .result_first      (result_first),
        .result_last       (result_last),
        .result_tag        (result_tag),
        .engine_idle       (frontier_idle),
        .issue_count       (issue_count),
        .issue_allow       (issue_allow),
        // verilator lint_off PINCONNECTEMPTY
        .path_slot         (),
        .issue_last        (),
        .issue_tag         ()
        // verilator lint_on PINCONNECTEMPTY
    );

    // duplicate check
    ipe_dedup #(
        .LANES (LANES)
    ) u_dedup (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .path_live   (path_live),
        .path_group  (path_group),
        .path_edge   (path_edge),
        .issue_valid (issue_valid),
        .issue_first (issue_first),
        .kill        (kill)
    );

    // lanes
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            ipe_lane u_lane (
                .clk                (clk),
                .reset              (reset),
                .scan_en            (scan_en),
                .book_write_enable  (book_write_enable),
                .book_write_address (book_write_address),
                .book_write_data    (book_write_data),
                .leg_read           (leg_read[lane]),
                .leg_address        (leg_address[8*lane +: 8]),
                .path_live          (path_live[lane]),
                .path_group         (path_group[4*lane +: 4]),
                .path_edge          (path_edge[22*lane +: 22]),
                .path_rank_slot     (path_rank_slot[7*lane +: 7]),
                .path_first         (path_first[lane]),
                .issue_book         (issue_book),
                .hop_one_store      (hop_one_store),
                .kill               (kill[lane]),
                .cand_taken         (cand_taken[lane]),
                .cand_valid         (cand_valid[lane]),
                .cand_rank_slot     (cand_rank_slot[7*lane +: 7]),
                .cand_first         (cand_first[lane]),
                .cand_target        (cand_target[8*lane +: 8]),
                .cand_book          (cand_book[80*lane +: 80])
            );
        end
    endgenerate

    // adjacency tables
    // the power-up clear owns both tables first, then an edge write, then
    // the frontier's reads
    wire [7:0]   table_address = clear_active ? clear_address
                               : config_active ? config_address
                               : adjacency_address;
    wire         table_write = clear_active | (config_active & config_write_enable);
    wire [127:0] table_write_data = clear_active ? 128'd0 : config_write_data;
    wire         table_0_enable = clear_active | (config_active ? config_enable[0] : adjacency_read);
    wire         table_1_enable = clear_active | (config_active ? config_enable[1] : adjacency_read);

    ipe_sram_256x128 u_adjacency_0 (
        .clk          (clk),
        .enable       (table_0_enable),
        .write_enable (table_write),
        .address      (table_address),
        .write_data   (table_write_data),
        .read_data    (adjacency_data[127:0])
    );

    ipe_sram_256x128 u_adjacency_1 (
        .clk          (clk),
        .enable       (table_1_enable),
        .write_enable (table_write),
        .address      (table_address),
        .write_data   (table_write_data),
        .read_data    (adjacency_data[255:128])
    );

    // ranking
    wire                ranking_idle;
    wire                lead_empty;
    wire [LANES-1:0]    quote_valid;
    wire [LANES-1:0]    quote_lead;
    wire [96*LANES-1:0] quote_data;
    wire [3:0]          ranked_count;

    ipe_ranking #(
        .LANES (LANES)
    ) u_ranking (
        .clk            (clk),
        .reset          (reset),
        .peer_reset     (peer_reset),
        .scan_en        (scan_en),
        .cand_taken     (cand_taken),
        .cand_valid     (cand_valid),
        .cand_rank_slot (cand_rank_slot),
        .cand_first     (cand_first),
        .cand_target    (cand_target),
        .cand_book      (cand_book),
        .result_valid   (result_valid),
        .result_first   (result_first),
        .result_last    (result_last),
        .result_tag     (result_tag),
        .lead_empty     (lead_empty),
        .quote_valid    (quote_valid),
        .quote_lead     (quote_lead),
        .quote_data     (quote_data),
        .ranked_count   (ranked_count),
        .ranking_idle   (ranking_idle)
    );

    assign engine_idle = frontier_idle & ranking_idle;

    // egress
    wire        fifo_write;
    wire [95:0] fifo_write_data;
    wire [3:0]  fifo_count;
    wire        ack_done_toggle;

    ipe_egress #(
        .LANES (LANES)
    ) u_egress (
        .clk             (clk),
        .reset           (reset),
        .peer_reset      (peer_reset),
        .scan_en         (scan_en),
        .quote_valid     (quote_valid),
        .quote_lead      (quote_lead),
        .quote_data      (quote_data),
        .ranked_count    (ranked_count),
        .lead_empty      (lead_empty),
        .issue_count     (issue_count),
        .issue_allow     (issue_allow),
        .ack_valid       (ack_valid),
        .ack_word        (ack_word),
        .ack_outstanding (ack_outstanding),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data),
        .fifo_count      (fifo_count),
        .ack_done_toggle (ack_done_toggle)
    );

    ipe_async_fifo u_fifo (
        .clk             (clk),
        .reset           (reset),
        .peer_reset      (peer_reset),
        .scan_en         (scan_en),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data),
        .fifo_count      (fifo_count),
        .ack_done_toggle (ack_done_toggle),
        .oe_clk          (oe_clk),
        .oe_reset_n      (oe_reset_n),
        .oe_peer_reset   (oe_peer_reset),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data)
    );

    // scan chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
