// Status crossing from the core clock to the ring clock

module cdc_status (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] status,

    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic [3:0] ring_status
);

    localparam logic [5:0] GUARD_CYCLES = 6'd40;

    logic       core_request_q;
    logic [3:0] core_held_q;
    logic [5:0] core_guard_q;
    logic       core_acknowledge;
    logic       core_guard_done;
    logic       core_start;

    logic       ring_core_running;
    logic       ring_request_sync;
    logic       ring_acknowledge_q;
    logic [3:0] ring_status_q;
    logic       ring_capture;

    // Send the status from the core
    sync_2ff u_sync_acknowledge (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_acknowledge_q),
        .q     (core_acknowledge)
    );

    // Wait after a core reset until the ring side has seen the request fall, because a request
    // cut short by the reset may still be seen there and the held status must not change under it
    assign core_guard_done = (core_guard_q == GUARD_CYCLES);
    assign core_start      = ~core_request_q & ~core_acknowledge & core_guard_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_request_q <= 1'b0;
            core_guard_q   <= 6'd0;
        end else begin
            core_request_q <= core_start | (core_request_q & ~core_acknowledge);
            if (!core_guard_done) begin
                core_guard_q <= core_guard_q + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_start) begin
            core_held_q <= status;
        end
    end

    // Take the status on the ring side
    sync_2ff u_sync_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_request_q),
        .q     (ring_request_sync)
    );

    assign ring_capture = ring_request_sync & ~ring_acknowledge_q;

    // Follow the core reset on the ring side
    sync_2ff u_sync_core_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (rst_n),
        .q     (ring_core_running)
    );

    // Show 0 while the core is in reset. The core sends nothing then, so
    // without the clear the last status before the reset would stay.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_acknowledge_q <= 1'b0;
            ring_status_q      <= 4'd0;
        end else begin
            ring_acknowledge_q <= ring_capture | (ring_acknowledge_q & ring_request_sync);
            if (!ring_core_running) begin
                ring_status_q <= 4'd0;
            end else if (ring_capture) begin
                ring_status_q <= core_held_q;
            end
        end
    end

    assign ring_status = ring_status_q;

endmodule
