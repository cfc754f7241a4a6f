// Scan chain shift checker

`timescale 1ns/1ps

module scan_checker #(
    parameter int CHAINS = 2
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int unsigned length [CHAINS];
    bit          invert [CHAINS];
    int unsigned margin;
    int unsigned cycles;
    int unsigned compared [CHAINS];
    int unsigned mismatches [CHAINS];
    int          first_mismatch [CHAINS];
    logic [31:0] source_state [CHAINS];
    logic [31:0] expect_state [CHAINS];
    bit          failed;
    int unsigned given;

    function automatic logic [31:0] step(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    initial begin
        // Read each chain's traced length and polarity
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 64;
        end
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            given = 0;
            if (!$value$plusargs($sformatf("length_%0d=%%d", c), given) || given == 0) begin
                $display("SCAN SHIFT FAIL: no length given for chain %0d", c);
                $finish;
            end
            length[c] = given;
            invert[c] = 1'b0;
            if ($test$plusargs($sformatf("invert_%0d", c))) begin
                invert[c] = 1'b1;
            end
            source_state[c] = 32'h9e37_79b9 + 32'h7f4a_7c15 * (c + 1);
            expect_state[c] = source_state[c];
            compared[c] = 0;
            mismatches[c] = 0;
            first_mismatch[c] = -1;
            if (length[c] - 1 + length[c] + margin > cycles) begin
                cycles = length[c] - 1 + length[c] + margin;
            end
        end
        $display("scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = source_state[c][0];
        end

        // Compare each chain's output with its input delayed by the chain length
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle + 1 >= length[c] && compared[c] < length[c] + margin) begin
                    if (scan_out[c] !== (expect_state[c][0] ^ invert[c])) begin
                        if (mismatches[c] == 0) begin
                            first_mismatch[c] = cycle;
                        end
                        mismatches[c]++;
                    end
                    compared[c]++;
                    expect_state[c] = step(expect_state[c]);
                end
                source_state[c] = step(source_state[c]);
                scan_in[c] = source_state[c][0];
            end
            if ((cycle + 1) % 1000 == 0) begin
                $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
            end
        end

        // Report every chain
        failed = 1'b0;
        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] != 0 || compared[c] != length[c] + margin) begin
                failed = 1'b1;
                $display("chain %0d: FAIL length %0d, %0d of %0d bits wrong, first at shift cycle %0d",
                         c, length[c], mismatches[c], compared[c], first_mismatch[c]);
            end else begin
                $display("chain %0d: PASS length %0d, %0d bits shifted through", c, length[c], compared[c]);
            end
        end
        $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
        $finish;
    end

endmodule
