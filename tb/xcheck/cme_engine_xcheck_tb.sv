// Engine reset check with unknown states

`timescale 1ns/1ps

module cme_engine_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    wire         cost_valid;
    wire  [19:0] cost_data;
    wire  [4:0]  cost_tag;
    wire         eng_ready;
    wire         eng_idle;
    wire  [1:0]  scan_out;

    int unsigned cycles;
    int unsigned checked;
    int unsigned unknown;
    int          known_from;

    // Run the core clock at 1.1 GHz
    always begin
        #0.454 clk = 1'b1;
        #0.455 clk = 1'b0;
    end

    // Hold every input other than the clock and reset at 0
    cme_engine dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fill_valid  (1'b0),
        .fill_kind   (2'd0),
        .fill_addr   (8'd0),
        .fill_data   (128'd0),
        .pair_valid  (1'b0),
        .pair_data   (64'd0),
        .pair_tag    (5'd0),
        .cost_valid  (cost_valid),
        .cost_data   (cost_data),
        .cost_tag    (cost_tag),
        .eng_ready   (eng_ready),
        .eng_idle    (eng_idle),
        .ctx_diffwtd (1'b0),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'd0),
        .scan_out    (scan_out)
    );

    task automatic check_outputs(input bit report);
        if ((^{eng_ready, eng_idle, cost_valid}) === 1'bx) begin
            if (report) begin
                if (unknown < 10) begin
                    $display("xcheck: %0.3f ns: eng_ready %b eng_idle %b cost_valid %b", $realtime, eng_ready, eng_idle,
                             cost_valid);
                end
                unknown++;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 300;
        end

        // Drive the reset unknown instead of low to show that the check fails
        if ($test$plusargs("unknown_reset")) begin
            rst_n = 1'bx;
            $display("xcheck: driving rst_n unknown during reset");
        end

        // Hold rst_n low for the specified 8 clk cycles
        known_from = -1;
        for (int cycle = 0; cycle < 8; cycle++) begin
            @(negedge clk);
            if (known_from < 0 && (^{eng_ready, eng_idle, cost_valid}) !== 1'bx) begin
                known_from = cycle;
            end
        end
        if (known_from >= 0) begin
            $display("xcheck: control outputs known from reset cycle %0d", known_from + 1);
        end
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);

        // Check the control outputs in every cycle after the release
        checked = 0;
        unknown = 0;
        check_outputs(1'b1);
        checked++;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            check_outputs(1'b1);
            checked++;
            if ((cycle + 1) % 100 == 0) begin
                $display("xcheck: cycle %0d of %0d after reset, eng_ready %b eng_idle %b cost_valid %b", cycle + 1,
                         cycles, eng_ready, eng_idle, cost_valid);
            end
        end
        $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, unknown);
        $display("XCHECK %s", unknown == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
