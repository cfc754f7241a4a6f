// Top reset check with unknown states

`timescale 1ns/1ps

module cme_top_xcheck_tb;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    wire         fill_ready;
    wire         cand_ready;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         res_last;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire  [17:0] scan_out;

    int unsigned cycles;
    int unsigned core_checked;
    int unsigned ring_checked;
    int unsigned core_unknown;
    int unsigned ring_unknown;
    bit          core_released;
    bit          ring_released;
    bit          done;

    // Run the core clock at 1.1 GHz and the ring clock at 100 MHz, out of phase
    always begin
        #0.454 clk = 1'b1;
        #0.455 clk = 1'b0;
    end

    initial begin
        #3.3;
        forever begin
            #5 ring_clk = 1'b1;
            #5 ring_clk = 1'b0;
        end
    end

    // Hold every input other than the clocks and resets at 0
    cme_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .fill_valid     (1'b0),
        .fill_data      (128'd0),
        .fill_last      (1'b0),
        .fill_ready     (fill_ready),
        .cand_valid     (1'b0),
        .cand_data      (64'd0),
        .cand_last      (1'b0),
        .cand_ready     (cand_ready),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_last       (res_last),
        .res_ready      (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (18'd0),
        .scan_out       (scan_out)
    );

    // Check the core outputs at every clk edge after rst_n is released
    always @(negedge clk) begin
        if (core_released && !done) begin
            core_checked++;
            if ((^{fill_ready, cand_ready, res_valid}) === 1'bx) begin
                if (core_unknown < 10) begin
                    $display("xcheck: %0.3f ns: fill_ready %b cand_ready %b res_valid %b", $realtime, fill_ready,
                             cand_ready, res_valid);
                end
                core_unknown++;
            end
        end
    end

    // Check the ring outputs at every ring_clk edge after ring_rst_n is released
    always @(negedge ring_clk) begin
        if (ring_released && !done) begin
            ring_checked++;
            if ((^{ring_out_valid, ring_out_data}) === 1'bx) begin
                if (ring_unknown < 10) begin
                    $display("xcheck: %0.3f ns: ring_out_valid %b ring_out_data %b", $realtime, ring_out_valid,
                             ring_out_data);
                end
                ring_unknown++;
            end
        end
    end

    // Hold rst_n low for the specified 8 clk cycles
    initial begin
        if ($test$plusargs("unknown_reset")) begin
            rst_n = 1'bx;
            ring_rst_n = 1'bx;
            $display("xcheck: driving both resets unknown during reset");
        end
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);
    end

    // Hold ring_rst_n low for the specified 4 ring_clk cycles
    initial begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
        $display("xcheck: ring_rst_n released at %0.3f ns", $realtime);
    end

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 300;
        end
        wait (core_released && ring_released);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if ((cycle + 1) % 100 == 0) begin
                $display("xcheck: cycle %0d of %0d after both resets, fill_ready %b cand_ready %b res_valid %b ring_out_valid %b",
                         cycle + 1, cycles, fill_ready, cand_ready, res_valid, ring_out_valid);
            end
        end
        done = 1'b1;
        $display("xcheck: %0d clk cycles checked, %0d with an unknown core output", core_checked, core_unknown);
        $display("xcheck: %0d ring_clk cycles checked, %0d with an unknown ring output", ring_checked, ring_unknown);
        $display("XCHECK %s", core_unknown == 0 && ring_unknown == 0 && core_checked > 0 && ring_checked > 0
                 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
