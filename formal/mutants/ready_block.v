// The block in functional operation: test_mode and scan_en low, rst_n low
// at the first clock edge, oe_clk and every other input free.
module ready_block (
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [95:0] in_data,
    input  wire        oe_clk,
    input  wire        oe_rst_n,
    input  wire        out_ready
);

    wire clk;

    formal_clock u_clock (
        .clk   (clk),
        .reset (!rst_n)
    );

    ipe u_ipe (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (),
        .in_data   (in_data),
        .oe_clk    (oe_clk),
        .oe_rst_n  (oe_rst_n),
        .out_valid (),
        .out_ready (out_ready),
        .out_data  (),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (33'd0),
        .scan_out  ()
    );

    // checks
    reg formal_started = 1'b0;
    reg formal_reserve;

    always @(posedge clk) begin
        formal_started <= 1'b1;
        formal_reserve <= u_ipe.reserve_next;
    end

    wire [7:0] used = {1'b0, u_ipe.u_egress.in_flight} + {1'b0, u_ipe.u_egress.queue_count}
                    + {7'd0, u_ipe.u_egress.lead_held};
    wire [7:0] in_pipeline = $countones(u_ipe.path_live) + $countones(u_ipe.cand_taken)
                           + {5'd0, u_ipe.u_ranking.stage_count} + {5'd0, u_ipe.u_ranking.ranked_total};

    always @* begin
        if (formal_started) begin
            assert ({1'b0, u_ipe.u_egress.in_flight} == in_pipeline);
            assert (!(u_ipe.u_egress.issue_allow && !formal_reserve) || used <= 8'd42);
            assert (!(u_ipe.u_frontier.active && u_ipe.u_frontier.cycle == 5'd12) || !formal_reserve);
            assert (!(u_ipe.u_ingress.accepting && u_ipe.u_frontier.active)
                    || (u_ipe.u_frontier.cycle == 5'd13 && u_ipe.u_egress.issue_allow));
            assert (!(u_ipe.u_ingress.head_valid && u_ipe.u_frontier.active));
        end
    end

    // the frontier's update_ready differs from ~config_busy only while it is active
    always @* begin
        if (formal_started) begin
            assert (!(u_ipe.update_valid && !u_ipe.config_busy && u_ipe.u_frontier.active));
        end
    end

endmodule
