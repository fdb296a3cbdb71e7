// Invariants of the ranking slots, checked inside a copy of the frontier.
// They are proved together by induction, and the last group is what the
// ranking proofs take as given on the ranking's inputs.

    function integer formal_row;
        input integer slot_index;
        begin
            formal_row = (slot_index < 8) ? slot_index / LANES : (slot_index + 2 * LANES) / LANES;
        end
    endfunction

    reg             formal_started = 1'b0;
    reg [4:0]       formal_last_row;
    reg [LANES-1:0] formal_taken;
    wire            formal_checked = formal_started & ~reset;

    // checks start with the first clock edge that samples reset
    always @(posedge clk) begin
        formal_started <= formal_started | reset;
        formal_taken <= path_live;
        if (issue_valid) begin
            formal_last_row <= issue_cycle;
        end
    end

    // issue order
    always @* begin
        if (formal_checked && active && cycle != 5'd0) begin
            assert (cycle == issue_cycle + 5'd1);
        end
        if (formal_checked && active && cycle != 5'd0 && !issue_valid) begin
            assert (formal_last_row == issue_cycle);
        end
        if (formal_checked && issue_valid) begin
            assert (issue_first == (issue_cycle == 5'd0));
        end
        if (formal_checked && issue_valid && !issue_first) begin
            assert (issue_cycle == formal_last_row + 5'd1);
        end
        if (formal_checked && path_live != {LANES{1'b0}}) begin
            assert (issue_valid);
        end
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_formal_lane
            always @* begin
                if (formal_checked && path_live[lane]) begin
                    assert (slot_position(issue_cycle, lane) & 9'h180);
                    assert (path_slot[7*lane +: 7] == slot_position(issue_cycle, lane) % 128);
                end
            end
        end
    endgenerate

    // known targets: from earlier issue cycles of this update, one entry a
    // target. Each pair is an invariant of its own, so the pairs are proved
    // in parts (entries PAIRS_FIRST to PAIRS_LAST against every later one)
    // and taken as given where the ranking's inputs are checked.
    generate
        for (entry = 0; entry < 72; entry = entry + 1) begin : g_formal_entry
            always @* begin
                if (formal_checked && known_valid[entry]) begin
                    assert (formal_row(entry) <= formal_last_row);
                end
            end

            for (other = entry + 1; other < 72; other = other + 1) begin : g_other
                always @* begin
                    if (formal_checked && known_valid[entry] && known_valid[other]) begin
`ifdef FORMAL_GIVEN
                        assume (known_target[8*entry +: 8] != known_target[8*other +: 8]);
`elsif PAIRS_FIRST
                        if (entry >= `PAIRS_FIRST && entry <= `PAIRS_LAST) begin
                            assert (known_target[8*entry +: 8] != known_target[8*other +: 8]);
                        end
`endif
                    end
                end
            end
        end
    endgenerate

`ifdef FORMAL_GIVEN
    // two steps towards the ranking's inputs, proved with FORMAL_HITS and
    // taken as given otherwise: a lane hits at most one known entry, and a
    // known entry never has the number of a live path of the cycle
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_formal_hits
            for (entry = 0; entry < 72; entry = entry + 1) begin : g_entry
                for (other = entry + 1; other < 72; other = other + 1) begin : g_other
                    always @* begin
                        if (formal_checked && g_rank[lane].hit[entry]) begin
`ifdef FORMAL_HITS
                            assert (!g_rank[lane].hit[other]);
`else
                            assume (!g_rank[lane].hit[other]);
`endif
                        end
                    end
                end

                always @* begin
                    if (formal_checked && issue_valid && !issue_first && known_valid[entry] && path_live[lane]) begin
`ifdef FORMAL_HITS
                        assert (g_rank[lane].slot != entry);
`else
                        assume (g_rank[lane].slot != entry);
`endif
                    end
                end
            end
        end
    endgenerate
`endif

`ifdef FORMAL_OWN
    // what the ranking is given: a first flag only on the lane's own slot
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_formal_own
            always @* begin
                if (formal_started && path_first[lane]) begin
                    assert (path_rank_slot[7*lane +: 7] % LANES == lane);
                end
            end
        end
    endgenerate
`endif

`ifdef FORMAL_LOWER
    // and no lower lane of the cycle on that slot
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_formal_lower
            for (other = 0; other < lane; other = other + 1) begin : g_other
                always @* begin
                    if (formal_started && path_first[lane] && formal_taken[other]) begin
                        assert (path_rank_slot[7*other +: 7] != path_rank_slot[7*lane +: 7]);
                    end
                end
            end
        end
    endgenerate
`endif
