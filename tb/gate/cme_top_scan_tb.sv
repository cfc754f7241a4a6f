// Top scan shift harness

`timescale 1ns/1ps

module cme_top_scan_tb;

    logic        clk = 1'b0;
    logic [17:0] scan_in;
    wire  [17:0] scan_out;

    // Shift both clocks at 100 MHz in phase
    always #5 clk = ~clk;

    // Hold the shift mode with both resets released and every other input at 0
    cme_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (clk),
        .ring_rst_n     (1'b1),
        .fill_valid     (1'b0),
        .fill_data      (128'd0),
        .fill_last      (1'b0),
        .fill_ready     (),
        .cand_valid     (1'b0),
        .cand_data      (64'd0),
        .cand_last      (1'b0),
        .cand_ready     (),
        .res_valid      (),
        .res_data       (),
        .res_last       (),
        .res_ready      (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_checker #(.CHAINS(18)) chains (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
