// Result record output

module result_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,

    input  logic        record_write,
    input  logic [63:0] record_first,
    input  logic [63:0] record_second,
    output logic        record_free,

    output logic        res_valid,
    output logic [63:0] res_data,
    output logic        res_last,
    input  logic        res_ready
);

    logic        control_clk;
    logic        data_clk;
    logic        second_clk;

    logic        valid_q;
    logic        last_q;
    logic [63:0] data_q;
    logic [63:0] second_q;
    logic        advance;

    assign advance = valid_q & res_ready;

    // Gate the unit and the beat registers
    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (record_write | valid_q),
        .test_enable (gate_test),
        .gated_clk   (control_clk)
    );

    // Keep res_ready out of the gate's enable and hold the beat by a select instead. Through
    // the enable, the port missed the gate's setup by 22.3 ps (top sign-off, second pass), and
    // delaying the gate's clock for it moves the result port registers off the mean arrival.
    clock_gate u_gate_data (
        .clk         (clk),
        .enable      (record_write | (valid_q & ~last_q)),
        .test_enable (gate_test),
        .gated_clk   (data_clk)
    );

    clock_gate u_gate_second (
        .clk         (clk),
        .enable      (record_write),
        .test_enable (gate_test),
        .gated_clk   (second_clk)
    );

    // Step through the two beats
    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            last_q  <= 1'b0;
        end else if (record_write) begin
            valid_q <= 1'b1;
            last_q  <= 1'b0;
        end else if (advance) begin
            valid_q <= ~last_q;
            last_q  <= 1'b1;
        end
    end

    // Present a beat and keep the second
    always_ff @(posedge data_clk) begin
        if (record_write) begin
            data_q <= record_first;
        end else if (res_ready) begin
            data_q <= second_q;
        end
    end

    always_ff @(posedge second_clk) begin
        second_q <= record_second;
    end

    assign record_free = ~valid_q;
    assign res_valid   = valid_q;
    assign res_data    = data_q;
    assign res_last    = last_q;

endmodule
