// Compound motion-vector pair evaluator top

module cme_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         fill_valid,
    input  logic [127:0] fill_data,
    input  logic         fill_last,
    output logic         fill_ready,

    input  logic         cand_valid,
    input  logic [63:0]  cand_data,
    input  logic         cand_last,
    output logic         cand_ready,

    output logic         res_valid,
    output logic [63:0]  res_data,
    output logic         res_last,
    input  logic         res_ready,

    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out
);

    logic             core_rst_n;
    logic             ring_reset_n;
    logic             core_gate_test;
    (* keep *) logic  unit_rst_n;    // kept apart from the engines' equal reset registers
    logic             gate_reset_q;
    logic             ring_gate_test;
    logic [7:0]       engine_rst_n_q;

    logic             fill_ready_q;
    logic             cand_ready_q;
    logic             res_valid_q;
    logic             ring_out_valid_q;

    // The engines' chain ends, behind the test mode gates
    logic [17:2]       engine_scan_in;
    logic [17:2]       engine_scan_out;

    // The fill broadcast, one copy for each engine column
    logic [3:0]        bcast_valid;
    logic [3:0][1:0]   bcast_kind;
    logic [3:0][7:0]   bcast_addr;
    logic [3:0][127:0] bcast_data;
    logic             block_active;
    logic             fill_done;
    logic             fill_error;

    logic             block_ready;
    logic [127:0]     context_data;
    logic [7:0]       block_id;
    logic [3:0][31:0] list0_vector;
    logic [3:0][31:0] list1_vector;
    logic [3:0]       list0_valid;
    logic [3:0]       list1_valid;
    logic             cand_error;

    logic [4:0]       pair_count;
    logic             initial_valid;
    logic [2:0]       initial_engine;
    logic [63:0]      initial_data;
    logic [4:0]       initial_tag;
    logic [7:0]       engine_busy;

    logic             context_load;
    logic             context_send;
    logic             pairs_start;
    logic             block_end;
    logic             launch;
    logic [7:0]       launch_mask;
    logic [19:0]      center_cost;
    logic [7:0][31:0] neighbor_vector;
    logic [31:0]      held_vector;
    logic             moving_list;
    logic             final_step;
    logic             record_write;
    logic [63:0]      record_first;
    logic [63:0]      record_second;
    logic             record_free;

    logic             result_valid;
    logic             result_search;
    logic [19:0]      result_cost;
    logic [3:0]       result_index;
    logic             step_fired;
    logic             ranking_fired;

    logic [7:0]       eng_pair_valid;
    logic [7:0][63:0] eng_pair_data;
    logic [7:0][4:0]  eng_pair_tag;
    logic [7:0]       eng_cost_valid;
    logic [7:0][19:0] eng_cost_data;
    logic [7:0][4:0]  eng_cost_tag;
    logic [7:0]       eng_ready;
    logic [7:0]       eng_idle;
    logic [7:0]       cost_valid;
    logic [7:0][19:0] cost_data;
    logic [7:0][4:0]  cost_tag;
    logic             all_idle;
    logic             all_ready;

    logic [1:0]       ring_filter_x;
    logic [1:0]       ring_filter_y;
    logic [15:0]      ring_lambda;
    logic             ring_config_write;
    logic [3:0]       ring_status;
    logic [1:0]       config_filter_x;
    logic [1:0]       config_filter_y;
    logic [15:0]      config_lambda;
    logic             config_valid;

    // Synchronize both resets
    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_reset_n)
    );

    // Register the core reset once more for the units, and again inverted
    // for the clock gates. The gates' test enables then come from a flop of
    // their own with a fanout of a few dozen, because the gates are clocked
    // early in the tree and the units' reset net is large. Both flops change
    // on the same edge, so every gate is open exactly while its unit is reset.
    always_ff @(posedge clk) begin
        unit_rst_n   <= core_rst_n;
        gate_reset_q <= ~core_rst_n;
    end

    // Open every clock gate while a reset is active
    assign core_gate_test = scan_en | gate_reset_q;
    assign ring_gate_test = scan_en | ~ring_reset_n;

    // Register each engine's reset once after the synchronizer, in a register
    // of its own that placement can put beside that engine. A single vector
    // register was reduced to one bit by synthesis and then merged with
    // unit_rst_n, so one register drove all eight engines and the units, and
    // its net crossed the die: setup -57.0 ps at u_engine_7/rst_n in the
    // third pass's top sign-off of slack.
    for (genvar e = 0; e < 8; e++) begin : g_engine_reset
        (* keep *) logic engine_rst_n_e_q;
        always_ff @(posedge clk) begin
            engine_rst_n_e_q <= core_rst_n;
        end
        assign engine_rst_n_q[e] = engine_rst_n_e_q;
    end

    // Close every handshake as soon as the raw reset falls
    assign fill_ready     = fill_ready_q & rst_n;
    assign cand_ready     = cand_ready_q & rst_n;
    assign res_valid      = res_valid_q & rst_n;
    assign ring_out_valid = ring_out_valid_q & ring_rst_n;

    // Tie the top's own chains low until the flow stitches them
    assign scan_out[1:0] = 2'b00;

    // Gate the engines' chains with test mode at both ends, so that their pins are quiet in
    // functional operation and their wires, which run up to 250 um from the south edge to the
    // north row, are timed only in the scan modes. Timed in the functional mode, the chain
    // outputs missed the 300 ps pin budget by up to 111.6 ps (top sign-off, second pass).
    assign engine_scan_in  = scan_in[17:2] & {16{test_mode}};
    assign scan_out[17:2] = engine_scan_out & {16{test_mode}};

    fill_intake u_fill_intake (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .gate_test    (core_gate_test),
        .fill_valid   (fill_valid),
        .fill_data    (fill_data),
        .fill_last    (fill_last),
        .fill_ready   (fill_ready_q),
        .all_idle     (all_idle),
        .block_end    (block_end),
        .context_send (context_send),
        .context_data (context_data),
        .block_active (block_active),
        .fill_done    (fill_done),
        .fill_error   (fill_error),
        .bcast_valid  (bcast_valid),
        .bcast_kind   (bcast_kind),
        .bcast_addr   (bcast_addr),
        .bcast_data   (bcast_data)
    );

    cand_intake u_cand_intake (
        .clk             (clk),
        .rst_n           (unit_rst_n),
        .gate_test       (core_gate_test),
        .cand_valid      (cand_valid),
        .cand_data       (cand_data),
        .cand_last       (cand_last),
        .cand_ready      (cand_ready_q),
        .config_lambda   (config_lambda),
        .config_filter_x (config_filter_x),
        .config_filter_y (config_filter_y),
        .context_load    (context_load),
        .block_end       (block_end),
        .block_ready     (block_ready),
        .context_data    (context_data),
        .block_id        (block_id),
        .list0_vector    (list0_vector),
        .list1_vector    (list1_vector),
        .list0_valid     (list0_valid),
        .list1_valid     (list1_valid),
        .cand_error      (cand_error)
    );

    pair_gen u_pair_gen (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .gate_test    (core_gate_test),
        .start        (pairs_start),
        .list0_vector (list0_vector),
        .list1_vector (list1_vector),
        .list0_valid  (list0_valid),
        .list1_valid  (list1_valid),
        .engine_busy  (engine_busy),
        .pair_count   (pair_count),
        .out_valid    (initial_valid),
        .out_engine   (initial_engine),
        .out_data     (initial_data),
        .out_tag      (initial_tag)
    );

    rank u_rank (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .gate_test     (core_gate_test),
        .cost_valid    (cost_valid),
        .cost_data     (cost_data),
        .cost_tag      (cost_tag),
        .init_start    (pairs_start),
        .pair_count    (pair_count),
        .launch        (launch),
        .launch_mask   (launch_mask),
        .center_cost   (center_cost),
        .result_valid  (result_valid),
        .result_search (result_search),
        .result_cost   (result_cost),
        .result_index  (result_index),
        .step_fired    (step_fired),
        .ranking_fired (ranking_fired)
    );

    search_ctrl u_search_ctrl (
        .clk             (clk),
        .rst_n           (unit_rst_n),
        .gate_test       (core_gate_test),
        .fill_done       (fill_done),
        .block_ready     (block_ready),
        .config_valid    (config_valid),
        .pair_count      (pair_count),
        .block_id        (block_id),
        .list0_vector    (list0_vector),
        .list1_vector    (list1_vector),
        .result_valid    (result_valid),
        .result_search   (result_search),
        .result_cost     (result_cost),
        .result_index    (result_index),
        .record_free     (record_free),
        .all_ready       (all_ready),
        .context_load    (context_load),
        .context_send    (context_send),
        .pairs_start     (pairs_start),
        .block_end       (block_end),
        .launch          (launch),
        .launch_mask     (launch_mask),
        .center_cost     (center_cost),
        .neighbor_vector (neighbor_vector),
        .held_vector     (held_vector),
        .moving_list     (moving_list),
        .final_step      (final_step),
        .record_write    (record_write),
        .record_first    (record_first),
        .record_second   (record_second)
    );

    dispatch u_dispatch (
        .clk             (clk),
        .rst_n           (unit_rst_n),
        .gate_test       (core_gate_test),
        .block_active    (block_active),
        .block_end       (block_end),
        .initial_valid   (initial_valid),
        .initial_engine  (initial_engine),
        .initial_data    (initial_data),
        .initial_tag     (initial_tag),
        .engine_busy     (engine_busy),
        .launch          (launch),
        .launch_mask     (launch_mask),
        .neighbor_vector (neighbor_vector),
        .held_vector     (held_vector),
        .moving_list     (moving_list),
        .final_step      (final_step),
        .eng_pair_valid  (eng_pair_valid),
        .eng_pair_data   (eng_pair_data),
        .eng_pair_tag    (eng_pair_tag),
        .eng_cost_valid  (eng_cost_valid),
        .eng_cost_data   (eng_cost_data),
        .eng_cost_tag    (eng_cost_tag),
        .eng_ready       (eng_ready),
        .eng_idle        (eng_idle),
        .cost_valid      (cost_valid),
        .cost_data       (cost_data),
        .cost_tag        (cost_tag),
        .all_idle        (all_idle),
        .all_ready       (all_ready)
    );

    result_out u_result_out (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .gate_test     (core_gate_test),
        .record_write  (record_write),
        .record_first  (record_first),
        .record_second (record_second),
        .record_free   (record_free),
        .res_valid     (res_valid_q),
        .res_data      (res_data),
        .res_last      (res_last),
        .res_ready     (res_ready)
    );

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .gate_test      (ring_gate_test),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid_q),
        .ring_out_data  (ring_out_data),
        .status         (ring_status),
        .filter_x       (ring_filter_x),
        .filter_y       (ring_filter_y),
        .lambda         (ring_lambda),
        .config_write   (ring_config_write)
    );

    cdc_config u_cdc_config (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_gate_test    (ring_gate_test),
        .ring_filter_x     (ring_filter_x),
        .ring_filter_y     (ring_filter_y),
        .ring_lambda       (ring_lambda),
        .ring_config_write (ring_config_write),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .filter_x          (config_filter_x),
        .filter_y          (config_filter_y),
        .lambda            (config_lambda),
        .config_valid      (config_valid)
    );

    cdc_status u_cdc_status (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .status      ({cand_error, fill_error, config_valid, block_active | ~record_free}),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_reset_n),
        .ring_status (ring_status)
    );

    cme_engine u_engine_0 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[0]),
        .fill_valid  (bcast_valid[0]),
        .fill_kind   (bcast_kind[0]),
        .fill_addr   (bcast_addr[0]),
        .fill_data   (bcast_data[0]),
        .pair_valid  (eng_pair_valid[0]),
        .pair_data   (eng_pair_data[0]),
        .pair_tag    (eng_pair_tag[0]),
        .cost_valid  (eng_cost_valid[0]),
        .cost_data   (eng_cost_data[0]),
        .cost_tag    (eng_cost_tag[0]),
        .eng_ready   (eng_ready[0]),
        .eng_idle    (eng_idle[0]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[3:2]),
        .scan_out    (engine_scan_out[3:2])
    );

    cme_engine u_engine_1 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[1]),
        .fill_valid  (bcast_valid[1]),
        .fill_kind   (bcast_kind[1]),
        .fill_addr   (bcast_addr[1]),
        .fill_data   (bcast_data[1]),
        .pair_valid  (eng_pair_valid[1]),
        .pair_data   (eng_pair_data[1]),
        .pair_tag    (eng_pair_tag[1]),
        .cost_valid  (eng_cost_valid[1]),
        .cost_data   (eng_cost_data[1]),
        .cost_tag    (eng_cost_tag[1]),
        .eng_ready   (eng_ready[1]),
        .eng_idle    (eng_idle[1]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[5:4]),
        .scan_out    (engine_scan_out[5:4])
    );

    cme_engine u_engine_2 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[2]),
        .fill_valid  (bcast_valid[2]),
        .fill_kind   (bcast_kind[2]),
        .fill_addr   (bcast_addr[2]),
        .fill_data   (bcast_data[2]),
        .pair_valid  (eng_pair_valid[2]),
        .pair_data   (eng_pair_data[2]),
        .pair_tag    (eng_pair_tag[2]),
        .cost_valid  (eng_cost_valid[2]),
        .cost_data   (eng_cost_data[2]),
        .cost_tag    (eng_cost_tag[2]),
        .eng_ready   (eng_ready[2]),
        .eng_idle    (eng_idle[2]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[7:6]),
        .scan_out    (engine_scan_out[7:6])
    );

    cme_engine u_engine_3 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[3]),
        .fill_valid  (bcast_valid[3]),
        .fill_kind   (bcast_kind[3]),
        .fill_addr   (bcast_addr[3]),
        .fill_data   (bcast_data[3]),
        .pair_valid  (eng_pair_valid[3]),
        .pair_data   (eng_pair_data[3]),
        .pair_tag    (eng_pair_tag[3]),
        .cost_valid  (eng_cost_valid[3]),
        .cost_data   (eng_cost_data[3]),
        .cost_tag    (eng_cost_tag[3]),
        .eng_ready   (eng_ready[3]),
        .eng_idle    (eng_idle[3]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[9:8]),
        .scan_out    (engine_scan_out[9:8])
    );

    cme_engine u_engine_4 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[4]),
        .fill_valid  (bcast_valid[0]),
        .fill_kind   (bcast_kind[0]),
        .fill_addr   (bcast_addr[0]),
        .fill_data   (bcast_data[0]),
        .pair_valid  (eng_pair_valid[4]),
        .pair_data   (eng_pair_data[4]),
        .pair_tag    (eng_pair_tag[4]),
        .cost_valid  (eng_cost_valid[4]),
        .cost_data   (eng_cost_data[4]),
        .cost_tag    (eng_cost_tag[4]),
        .eng_ready   (eng_ready[4]),
        .eng_idle    (eng_idle[4]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[11:10]),
        .scan_out    (engine_scan_out[11:10])
    );

    cme_engine u_engine_5 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[5]),
        .fill_valid  (bcast_valid[1]),
        .fill_kind   (bcast_kind[1]),
        .fill_addr   (bcast_addr[1]),
        .fill_data   (bcast_data[1]),
        .pair_valid  (eng_pair_valid[5]),
        .pair_data   (eng_pair_data[5]),
        .pair_tag    (eng_pair_tag[5]),
        .cost_valid  (eng_cost_valid[5]),
        .cost_data   (eng_cost_data[5]),
        .cost_tag    (eng_cost_tag[5]),
        .eng_ready   (eng_ready[5]),
        .eng_idle    (eng_idle[5]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[13:12]),
        .scan_out    (engine_scan_out[13:12])
    );

    cme_engine u_engine_6 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[6]),
        .fill_valid  (bcast_valid[2]),
        .fill_kind   (bcast_kind[2]),
        .fill_addr   (bcast_addr[2]),
        .fill_data   (bcast_data[2]),
        .pair_valid  (eng_pair_valid[6]),
        .pair_data   (eng_pair_data[6]),
        .pair_tag    (eng_pair_tag[6]),
        .cost_valid  (eng_cost_valid[6]),
        .cost_data   (eng_cost_data[6]),
        .cost_tag    (eng_cost_tag[6]),
        .eng_ready   (eng_ready[6]),
        .eng_idle    (eng_idle[6]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[15:14]),
        .scan_out    (engine_scan_out[15:14])
    );

    cme_engine u_engine_7 (
        .clk         (clk),
        .rst_n       (engine_rst_n_q[7]),
        .fill_valid  (bcast_valid[3]),
        .fill_kind   (bcast_kind[3]),
        .fill_addr   (bcast_addr[3]),
        .fill_data   (bcast_data[3]),
        .pair_valid  (eng_pair_valid[7]),
        .pair_data   (eng_pair_data[7]),
        .pair_tag    (eng_pair_tag[7]),
        .cost_valid  (eng_cost_valid[7]),
        .cost_data   (eng_cost_data[7]),
        .cost_tag    (eng_cost_tag[7]),
        .eng_ready   (eng_ready[7]),
        .eng_idle    (eng_idle[7]),
        .ctx_diffwtd (1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (engine_scan_in[17:16]),
        .scan_out    (engine_scan_out[17:16])
    );

    // Hold the loop to 8 cycles from a cost at an engine pin to the next pair at an engine pin.
    // A search step's last cost reaches the minimum two cycles after the pin and the last initial
    // cost three, after the fold into its engine's best. The next pairs must follow within six
    // and five cycles of that.
    logic [7:0] initial_cost_pins;
    logic [7:0] search_cost_pins;
    logic [7:0] search_pair_pins;
    logic       initial_cost_at_pins;
    logic       search_cost_at_pins;
    logic       search_pair_at_pins;
    logic       loop_step_done;

    for (genvar e = 0; e < 8; e++) begin : g_loop_pins
        assign initial_cost_pins[e] = eng_cost_valid[e] & ~eng_cost_tag[e][4];
        assign search_cost_pins[e]  = eng_cost_valid[e] & eng_cost_tag[e][4];
        assign search_pair_pins[e]  = eng_pair_valid[e] & eng_pair_tag[e][4];
    end

    assign initial_cost_at_pins = |initial_cost_pins;
    assign search_cost_at_pins  = |search_cost_pins;
    assign search_pair_at_pins  = |search_pair_pins;
    assign loop_step_done = step_fired & ~final_step;

    assert property (@(posedge clk) disable iff (!unit_rst_n) ~loop_step_done | $past(search_cost_at_pins, 2));

    assert property (@(posedge clk) disable iff (!unit_rst_n) ~$past(loop_step_done, 6) | (search_pair_at_pins | $past(search_pair_at_pins, 1) | $past(search_pair_at_pins, 2) | $past(search_pair_at_pins, 3) | $past(search_pair_at_pins, 4) | $past(search_pair_at_pins, 5)));

    assert property (@(posedge clk) disable iff (!unit_rst_n) ~ranking_fired | $past(initial_cost_at_pins, 3));

    assert property (@(posedge clk) disable iff (!unit_rst_n) ~$past(ranking_fired, 5) | (search_pair_at_pins | $past(search_pair_at_pins, 1) | $past(search_pair_at_pins, 2) | $past(search_pair_at_pins, 3) | $past(search_pair_at_pins, 4)));

endmodule
