`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_PERIOD = 1.2412;
    localparam real OE_CLK_PERIOD = 1.5515;

    // longer than the table clear of 256 cycles after release
    localparam int SETTLE_CYCLES = 300;
    localparam int RESET_CYCLES = 10;

    logic clk = 1'b0;
    logic oe_clk = 1'b0;
    logic rst_n = 1'b0;
    logic oe_rst_n = 1'b0;
    wire in_ready;
    wire out_valid;
    wire [95:0] out_data;

    // the data input stays unknown and order entry takes nothing, so that no input
    // can hide a register that keeps an unknown value
    // the RTL takes its lane count from its own include file
    ipe dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   ({96{1'bx}}),
        .oe_clk    (oe_clk),
        .oe_rst_n  (oe_rst_n),
        .out_valid (out_valid),
        .out_ready (1'b0),
        .out_data  (out_data),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  ()
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(OE_CLK_PERIOD / 2) oe_clk = ~oe_clk;

    int cycle = 0;
    int unknown_in_ready = 0;
    int unknown_out_valid = 0;
    bit checking = 1'b0;
    string phase = "power-up";

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // both outputs are sampled at every edge of either clock once a reset has been applied
    always @(clk or oe_clk) begin
        if (checking) begin
            if ($isunknown(in_ready)) begin
                if (unknown_in_ready == 0) begin
                    $display("in_ready unknown in clk cycle %0d (%s)", cycle, phase);
                end
                unknown_in_ready++;
            end
            if ($isunknown(out_valid)) begin
                if (unknown_out_valid == 0) begin
                    $display("out_valid unknown in clk cycle %0d (%s)", cycle, phase);
                end
                unknown_out_valid++;
            end
        end
    end

    task automatic wait_for_ready(input string name);
        int cycles;
        cycles = 0;
        while (in_ready !== 1'b1 && cycles < SETTLE_CYCLES) begin
            @(posedge clk);
            cycles++;
        end
        if (in_ready === 1'b1) begin
            $display("%s: in_ready high %0d cycles after release", name, cycles);
        end else begin
            $error("%s: in_ready not high %0d cycles after release", name, SETTLE_CYCLES);
        end
    endtask

    initial begin
        // power-up: both resets from an unknown state, then released apart
        repeat (2) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge oe_clk);
        #0.3 rst_n = 1'b1;
        #0.5 oe_rst_n = 1'b1;
        wait_for_ready(phase);

        // order-entry reset alone
        phase = "oe_rst_n alone";
        @(negedge oe_clk) oe_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge oe_clk);
        #0.2 oe_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        if (in_ready !== 1'b1) begin
            $error("%s: in_ready is %b", phase, in_ready);
        end

        // core reset alone
        phase = "rst_n alone";
        @(negedge clk) rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
        wait_for_ready(phase);
        repeat (10) @(posedge clk);

        if (unknown_in_ready != 0 || unknown_out_valid != 0) begin
            $error("reset: in_ready unknown at %0d samples, out_valid at %0d", unknown_in_ready, unknown_out_valid);
        end else if (out_valid !== 1'b0) begin
            $error("reset: out_valid is %b with nothing sent", out_valid);
        end else begin
            $display("reset: in_ready and out_valid known at every sample after reset");
        end
        $finish;
    end

endmodule
