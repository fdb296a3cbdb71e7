`timescale 1ns / 1ps

module scan_shift_tb;

    parameter int CHAINS = 26;
    parameter int LIMIT = 480;

    // every chain is compared over at least MARGIN bits after its length
    localparam int MARGIN = 200;
    localparam int CYCLES = LIMIT + MARGIN;

    // the two clocks run at unrelated periods, so that a chain that mixes them
    // loses bits in the simulation as well
    localparam real CLK_PERIOD = 10.0;
    localparam real OE_CLK_PERIOD = 13.0;

    // the clocks start high, so that the first bit is driven ahead of the first rising
    // edge, and the inputs start unknown, so that an early edge shifts in nothing known
    logic clk = 1'b1;
    logic oe_clk = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;
    wire [CHAINS-1:0] scan_out;
    wire in_ready;
    wire out_valid;
    wire [95:0] out_data;

    ipe dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   (96'b0),
        .oe_clk    (oe_clk),
        .oe_rst_n  (1'b1),
        .out_valid (out_valid),
        .out_ready (1'b0),
        .out_data  (out_data),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(OE_CLK_PERIOD / 2) oe_clk = ~oe_clk;

    // chain table
    int expected_length [CHAINS];
    bit expected_inverted [CHAINS];
    bit on_oe_clk [CHAINS];

    // pattern: alternating bits, then a walking one, then a 16-bit LFSR
    bit pattern [CHAINS][CYCLES];
    int cycle [CHAINS];
    int learned_length [CHAINS];
    bit learned_inverted [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    bit running = 1'b0;

    initial begin
        string table_path;
        int file;
        int index;
        int length;
        int inverted;
        int clock;
        bit [15:0] lfsr;

        if (!$value$plusargs("table=%s", table_path)) begin
            $fatal(1, "no chain table given (+table=FILE)");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected_length[chain] = -1;
        end
        file = $fopen(table_path, "r");
        if (file == 0) begin
            $fatal(1, "cannot read %s", table_path);
        end
        while ($fscanf(file, "%d %d %d %d", index, length, inverted, clock) == 4) begin
            if (index < 0 || index >= CHAINS) begin
                $fatal(1, "chain %0d in the table, the netlist has %0d", index, CHAINS);
            end
            expected_length[index] = length;
            expected_inverted[index] = inverted[0];
            on_oe_clk[index] = clock[0];
        end
        $fclose(file);

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hace1 ^ 16'(chain * 16'h9e37);
            if (lfsr == 0) begin
                lfsr = 16'h1;
            end
            for (int n = 0; n < CYCLES; n++) begin
                if (n < 32) begin
                    pattern[chain][n] = n[0] ^ chain[0];
                end else if (n < 96) begin
                    pattern[chain][n] = ((n - 32) % 16) == (chain % 16);
                end else begin
                    pattern[chain][n] = lfsr[0];
                    lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hb400 : lfsr >> 1;
                end
            end
            cycle[chain] = 0;
            learned_length[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        running = 1'b1;
    end

    // sample each output before its clock's rising edge, then drive the next bit;
    // the flops start unknown, so the first known bit at an output marks the length
    task automatic shift(input bit order_entry);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int n;
            logic bit_out;
            if (on_oe_clk[chain] != order_entry || cycle[chain] >= CYCLES) begin
                continue;
            end
            n = cycle[chain];
            bit_out = scan_out[chain];
            if (learned_length[chain] < 0) begin
                if (!$isunknown(bit_out)) begin
                    learned_length[chain] = n;
                    learned_inverted[chain] = bit_out ^ pattern[chain][0];
                end
            end else if (bit_out !== (pattern[chain][n - learned_length[chain]] ^ learned_inverted[chain])) begin
                if (mismatches[chain] == 0) begin
                    first_mismatch[chain] = n;
                end
                mismatches[chain]++;
            end
            scan_in[chain] = pattern[chain][n];
            cycle[chain] = n + 1;
        end
    endtask

    always @(negedge clk) begin
        if (running) begin
            shift(1'b0);
        end
    end

    always @(negedge oe_clk) begin
        if (running) begin
            shift(1'b1);
        end
    end

    // verdict
    initial begin
        int failed;
        string fault;

        wait (running);
        #(CYCLES * OE_CLK_PERIOD + 4 * OE_CLK_PERIOD);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            fault = "";
            if (expected_length[chain] < 0) begin
                fault = {fault, "; not in the chain table"};
            end
            if (learned_length[chain] < 0) begin
                fault = {fault, $sformatf("; no known bit at scan_out within %0d cycles", CYCLES)};
            end else begin
                if (learned_length[chain] > LIMIT) begin
                    fault = {fault, $sformatf("; longer than %0d", LIMIT)};
                end
                if (mismatches[chain] != 0) begin
                    fault = {fault, $sformatf("; %0d bits wrong, the first in cycle %0d", mismatches[chain],
                                              first_mismatch[chain])};
                end
                if (learned_length[chain] != expected_length[chain]) begin
                    fault = {fault, $sformatf("; netlist gives %0d flops", expected_length[chain])};
                end
                if (learned_inverted[chain] != expected_inverted[chain]) begin
                    fault = {fault, "; polarity differs from the netlist"};
                end
            end
            $display("%s  chain %0d on %s: %0d cycles, %s, %0d bits compared%s",
                     fault == "" ? "pass" : "FAIL", chain, on_oe_clk[chain] ? "oe_clk" : "clk",
                     learned_length[chain], learned_inverted[chain] ? "inverted" : "true",
                     learned_length[chain] < 0 ? 0 : CYCLES - learned_length[chain] - 1, fault);
            failed += fault != "";
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan shift: all %0d chains passed", CHAINS);
        end
        $finish;
    end

endmodule
