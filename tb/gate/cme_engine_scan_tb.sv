// Engine scan shift harness

`timescale 1ns/1ps

module cme_engine_scan_tb;

    logic       clk = 1'b0;
    logic [1:0] scan_in;
    wire  [1:0] scan_out;

    // Shift at 100 MHz
    always #5 clk = ~clk;

    // Hold the shift mode with the reset released and every other input at 0
    cme_engine dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .fill_valid  (1'b0),
        .fill_kind   (2'd0),
        .fill_addr   (8'd0),
        .fill_data   (128'd0),
        .pair_valid  (1'b0),
        .pair_data   (64'd0),
        .pair_tag    (5'd0),
        .cost_valid  (),
        .cost_data   (),
        .cost_tag    (),
        .eng_ready   (),
        .eng_idle    (),
        .ctx_diffwtd (1'b0),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_checker #(.CHAINS(2)) chains (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
