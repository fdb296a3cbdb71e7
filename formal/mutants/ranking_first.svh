// A slot's candidate carries a first flag only from the lane that the
// slot's number names modulo LANES, checked inside a copy of the ranking.
// From the own-slot rule alone this follows for the higher lanes only.

    reg formal_started = 1'b0;

    always @(posedge clk) begin
        formal_started <= 1'b1;
    end

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_formal_slot
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_formal_lane
`ifdef RANKING_OWN
                if (lane > slot % LANES) begin : g_other
`else
                if (slot % LANES != lane) begin : g_other
`endif
                    always @* begin
                        if (formal_started) begin
                            assert (!(g_slot[slot].hit[lane] && stage_first[lane]));
                        end
                    end
                end
            end
        end
    endgenerate
