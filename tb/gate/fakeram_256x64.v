// Window SRAM macro model

`timescale 1ns/10ps

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];
    integer    word;

    // Write the word, unlike the kit's model, which ORs it into the old one.
    // An unknown enable or address corrupts every word it could reach.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= 64'bx;
        end else if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            for (word = 0; word < 256; word = word + 1) begin
                memory[word] <= 64'bx;
            end
            rd_out <= 64'bx;
        end
    end

endmodule
