// Top-level testbench

`timescale 1ns/1ps

module cme_top_tb;

    // Stream and case sizes
    localparam int FILL_BEATS = 516;
    localparam int MAX_BLOCKS = 40;
    localparam int MAX_FILL = MAX_BLOCKS * FILL_BEATS;
    localparam int MAX_CAND = MAX_BLOCKS * 16;
    localparam int MAX_ENTRIES = 128;
    localparam int FRAMES = 1024;

    // Reset lengths and waits from the interface specification
    localparam int CORE_RESET_CYCLES = 8;
    localparam int RING_RESET_CYCLES = 4;
    localparam int READY_RISE_CLK = 16;
    localparam int CONFIG_SETTLE_RING = 10;
    localparam int RESET_CONFIG_RING = 20;
    localparam int RING_IGNORED_EDGES = 2;
    localparam int STATUS_AGE_CLK = 40;
    localparam int STATUS_AGE_RING = 8;
    localparam int CONFIG_RETURN_CLK = 16;
    localparam int CONFIG_RETURN_RING = 12;
    localparam real RING_PERIOD = 10.0;

    // Inputs change this long after their clock edge, so that no input moves at an edge
    localparam real CORE_DRIVE_DELAY = 0.1;
    localparam real RING_DRIVE_DELAY = 1.0;

    // A NO_PAIR record waits for every engine's ready, which rises only after the block's context beat, and
    // that beat follows the last fill beat. Counting the three broadcast stages, the engine's input and ready
    // registers, the top's capture of the ready and the result register, the record cannot be valid sooner.
    localparam int NO_PAIR_WAIT_CYCLES = 7;

    // Bench margins
    localparam int CONTEXT_MARGIN = 200;
    localparam int STALL_LIMIT = 20000;
    localparam int ERROR_LIMIT = 20;

    // Register ring
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;
    localparam logic [1:0] OP_DONE = 2'd3;
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CTRL = 8'h01;
    localparam logic [7:0] REG_LAMBDA_LO = 8'h02;
    localparam logic [7:0] REG_LAMBDA_HI = 8'h03;
    localparam logic [7:0] REG_STATUS = 8'h04;
    localparam logic [7:0] ID_VALUE = 8'h4B;
    localparam logic [15:0] LAMBDA_RESET = 16'h0010;
    localparam logic [7:0] STAGED_RESET = 8'h10;

    // Run options
    string test_name;
    int seed;
    real period_ns;

    // Clocks and resets
    logic clk;
    logic ring_clk;
    logic rst_n;
    logic ring_rst_n;
    longint cycle = 0;

    // Ports of the block
    logic         fill_valid;
    logic [127:0] fill_data;
    logic         fill_last;
    logic         fill_ready;
    logic         cand_valid;
    logic [63:0]  cand_data;
    logic         cand_last;
    logic         cand_ready;
    logic         res_valid;
    logic [63:0]  res_data;
    logic         res_last;
    logic         res_ready;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         scan_en;
    logic         test_mode;
    logic [17:0]  scan_in;
    logic [17:0]  scan_out;

    cme_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .fill_valid     (fill_valid),
        .fill_data      (fill_data),
        .fill_last      (fill_last),
        .fill_ready     (fill_ready),
        .cand_valid     (cand_valid),
        .cand_data      (cand_data),
        .cand_last      (cand_last),
        .cand_ready     (cand_ready),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_last       (res_last),
        .res_ready      (res_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Core clock at +period_ns
    initial begin : core_clock
        real period;
        real high_ns;
        real low_ns;
        if (!$value$plusargs("period_ns=%f", period))
            period = 0.909;
        high_ns = $rtoi(period * 500.0 + 0.5) / 1000.0;
        low_ns = $rtoi(period * 1000.0 + 0.5) / 1000.0 - high_ns;
        clk = 1'b0;
        forever begin
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // Ring clock, started at an odd phase against clk
    initial begin : ring_clock
        real phase;
        if (!$value$plusargs("ring_phase_ns=%f", phase))
            phase = 3.217;
        ring_clk = 1'b0;
        #(phase);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Errors and the verdict
    int errors = 0;
    bit finishing = 1'b0;

    function automatic string now_text();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    task automatic verdict();
        finishing = 1'b1;
        if (errors == 0) begin
            $display("%s: %s finished without errors", now_text(), test_name);
            $display("BENCH PASS");
        end else begin
            $display("%s: %s finished with %0d errors", now_text(), test_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    function automatic void fail(string message);
        if (finishing)
            return;
        errors++;
        $display("ERROR %s: %s", now_text(), message);
        if (errors >= ERROR_LIMIT) begin
            finishing = 1'b1;
            $display("%s: stopping after %0d errors", now_text(), errors);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void fail_now(string message);
        if (finishing)
            return;
        errors++;
        finishing = 1'b1;
        $display("ERROR %s: %s", now_text(), message);
        $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic bit stall(int percent);
        return percent > 0 && $urandom_range(99, 0) < percent;
    endfunction

    // Case library, one or more sets appended
    logic [128:0] lib_fill [MAX_FILL];
    logic [64:0]  lib_cand [MAX_CAND];
    logic [31:0]  lib_config [MAX_BLOCKS];
    logic [64:0]  lib_result [2 * MAX_BLOCKS];
    int           lib_cand_start [MAX_BLOCKS];
    int           lib_cand_len [MAX_BLOCKS];
    bit           lib_cand_error [MAX_BLOCKS];
    string        lib_name [MAX_BLOCKS];
    int           lib_count = 0;
    int           lib_cand_words = 0;

    logic [128:0] load_fill [MAX_FILL];
    logic [64:0]  load_cand [MAX_CAND];
    logic [31:0]  load_config [MAX_BLOCKS];
    logic [64:0]  load_result [2 * MAX_BLOCKS];
    logic [31:0]  load_count [3];

    function automatic void require_file(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fail_now($sformatf("cannot read %s", path));
        else
            $fclose(handle);
    endfunction

    task automatic load_set(input string name, output int first);
        string folder;
        int blocks;
        int fill_words;
        int cand_words;
        int block;
        int start;
        int raw0;
        int raw1;
        folder = {"tests/cases/top/", name, "/"};
        require_file({folder, "count.mem"});
        require_file({folder, "fill.mem"});
        require_file({folder, "cand.mem"});
        require_file({folder, "config.mem"});
        require_file({folder, "result.mem"});
        $readmemh({folder, "count.mem"}, load_count);
        blocks = load_count[0];
        fill_words = load_count[1];
        cand_words = load_count[2];
        if (blocks < 1 || fill_words != blocks * FILL_BEATS || lib_count + blocks > MAX_BLOCKS
            || lib_cand_words + cand_words > MAX_CAND)
            fail_now($sformatf("set %s: counts %0d %0d %0d do not fit the bench", name, blocks, fill_words, cand_words));
        $readmemh({folder, "fill.mem"}, load_fill, 0, fill_words - 1);
        $readmemh({folder, "cand.mem"}, load_cand, 0, cand_words - 1);
        $readmemh({folder, "config.mem"}, load_config, 0, blocks - 1);
        $readmemh({folder, "result.mem"}, load_result, 0, 2 * blocks - 1);
        first = lib_count;

        // Copy the blocks and split the candidate stream at cand_last
        for (int word = 0; word < fill_words; word++)
            lib_fill[first * FILL_BEATS + word] = load_fill[word];
        block = 0;
        start = 0;
        for (int word = 0; word < cand_words; word++) begin
            lib_cand[lib_cand_words + word] = load_cand[word];
            if (load_cand[word][64]) begin
                if (block < blocks) begin
                    lib_cand_start[first + block] = lib_cand_words + start;
                    lib_cand_len[first + block] = word - start + 1;
                end
                block++;
                start = word + 1;
            end
        end
        if (block != blocks || start != cand_words)
            fail_now($sformatf("set %s: %0d candidate blocks for %0d blocks", name, block, blocks));
        for (int b = 0; b < blocks; b++) begin
            lib_config[first + b] = load_config[b];
            lib_result[2 * (first + b)] = load_result[2 * b];
            lib_result[2 * (first + b) + 1] = load_result[2 * b + 1];
            lib_name[first + b] = $sformatf("%s/%0d", name, b);
            raw0 = int'(lib_cand[lib_cand_start[first + b]][10:8]);
            raw1 = int'(lib_cand[lib_cand_start[first + b]][13:11]);
            lib_cand_error[first + b] = raw0 > 4 || raw1 > 4 || lib_cand_len[first + b] != raw0 + raw1 + 2;
            if (load_result[2 * b][64] || !load_result[2 * b + 1][64])
                fail_now($sformatf("set %s: result beats of block %0d carry a wrong res_last", name, b));
        end
        lib_count += blocks;
        lib_cand_words += cand_words;
        $display("%s: loaded %s, %0d blocks", now_text(), name, blocks);
    endtask

    function automatic bit same_blocks(int a, int b);
        if (lib_cand_len[a] != lib_cand_len[b])
            return 0;
        for (int k = 0; k < lib_cand_len[a]; k++)
            if (lib_cand[lib_cand_start[a] + k] != lib_cand[lib_cand_start[b] + k])
                return 0;
        for (int k = 0; k < FILL_BEATS; k++)
            if (lib_fill[a * FILL_BEATS + k] != lib_fill[b * FILL_BEATS + k])
                return 0;
        return 1;
    endfunction

    // Schedule of blocks to send, in stream order
    int sched_block [MAX_ENTRIES];
    int sched_alt [MAX_ENTRIES];
    int sched_bad_last [MAX_ENTRIES];
    int sched_count = 0;

    function automatic int add_entry(int block, int alt = -1, int bad_last = -1);
        if (sched_count >= MAX_ENTRIES) begin
            fail_now("schedule overflow");
            return 0;
        end
        sched_block[sched_count] = block;
        sched_alt[sched_count] = alt;
        sched_bad_last[sched_count] = bad_last;
        sched_count++;
        return sched_count - 1;
    endfunction

    // Progress of every entry
    bit     fill_started [MAX_ENTRIES];
    bit     fill_done [MAX_ENTRIES];
    longint fill_start_cycle [MAX_ENTRIES];
    longint fill_done_cycle [MAX_ENTRIES];
    real    fill_start_time [MAX_ENTRIES];
    bit     cand_header_done [MAX_ENTRIES];
    bit     cand_done [MAX_ENTRIES];
    longint cand_header_cycle [MAX_ENTRIES];
    longint cand_done_cycle [MAX_ENTRIES];
    bit     res_seen [MAX_ENTRIES];
    bit     res_done [MAX_ENTRIES];
    longint res_seen_cycle [MAX_ENTRIES];
    real    res_done_time [MAX_ENTRIES];
    int     res_block [MAX_ENTRIES];

    // Sender and receiver controls
    int     fill_allow = 0;
    int     cand_allow = 0;
    int     cfg_allow = 0;
    int     fill_stall_pct = 0;
    int     cand_stall_pct = 0;
    int     res_stall_pct = 0;
    bit     res_hold = 1'b0;
    bit     res_take_one = 1'b0;
    bit     cand_after_fill = 1'b0;
    int     cand_after_fill_gap = 0;
    bit     fill_after_cand = 1'b0;
    int     fill_next_cand_wait = 0;
    longint fill_hold_until = 0;
    bit     hold_valid_in_reset = 1'b0;
    bit     auto_config = 1'b1;
    bit     late_config = 1'b0;
    int     cfg_valid_for = -1;
    int     core_restart_entry = 0;
    bit     core_release_now = 1'b0;
    bit     ring_release_next = 1'b0;
    bit     core_checks_armed = 1'b0;
    bit     ring_checks_armed = 1'b0;
    bit     exp_fill_error = 1'b0;
    bit     exp_cand_error = 1'b0;
    longint last_progress = 0;
    real    core_release_time = 0.0;
    bit     core_released = 1'b0;
    int     ready_rise_worst = 0;

    // Fill sender
    int fill_entry = 0;
    int fill_beat = 0;

    function automatic bit fill_may_start(int entry);
        if (entry >= sched_count || entry >= fill_allow)
            return 0;
        if (auto_config && cfg_valid_for != entry)
            return 0;
        if (cycle < fill_hold_until)
            return 0;
        if (fill_after_cand && !cand_done[entry])
            return 0;
        if (fill_next_cand_wait > 0 && entry + 1 < sched_count && entry + 1 < cand_allow && !cand_done[entry + 1]
            && cycle < cand_done_cycle[entry] + fill_next_cand_wait)
            return 0;
        return 1;
    endfunction

    task automatic drive_fill();
        logic [128:0] word;
        word = lib_fill[sched_block[fill_entry] * FILL_BEATS + fill_beat];
        if (sched_bad_last[fill_entry] == fill_beat)
            word[128] = !word[128];
        fill_valid <= #(CORE_DRIVE_DELAY) 1'b1;
        fill_data <= #(CORE_DRIVE_DELAY) word[127:0];
        fill_last <= #(CORE_DRIVE_DELAY) word[128];
    endtask

    task automatic fill_taken();
        int entry;
        entry = fill_entry;
        if (fill_beat == 0) begin
            fill_started[entry] = 1'b1;
            fill_start_cycle[entry] = cycle;
            fill_start_time[entry] = $realtime;
        end
        if (fill_last != (fill_beat == FILL_BEATS - 1))
            exp_fill_error = 1'b1;
        last_progress = cycle;
        fill_beat++;
        if (fill_beat == FILL_BEATS) begin
            fill_done[entry] = 1'b1;
            fill_done_cycle[entry] = cycle;
            fill_beat = 0;
            fill_entry++;
        end
    endtask

    always @(posedge clk) begin : fill_sender
        if (!rst_n) begin
            if (fill_entry != core_restart_entry || fill_beat != 0) begin
                for (int e = core_restart_entry; e < MAX_ENTRIES; e++) begin
                    fill_started[e] = 1'b0;
                    fill_done[e] = 1'b0;
                end
                fill_entry = core_restart_entry;
                fill_beat = 0;
            end
            if ((hold_valid_in_reset || core_release_now) && fill_may_start(fill_entry))
                drive_fill();
            else
                fill_valid <= #(CORE_DRIVE_DELAY) 1'b0;
        end else begin
            if (fill_valid && fill_ready)
                fill_taken();
            if (!fill_valid || fill_ready) begin
                if ((fill_beat != 0 || fill_may_start(fill_entry)) && !stall(fill_stall_pct))
                    drive_fill();
                else
                    fill_valid <= #(CORE_DRIVE_DELAY) 1'b0;
            end
        end
    end

    // Candidate sender
    int cand_entry = 0;
    int cand_beat = 0;

    function automatic bit cand_may_start(int entry);
        if (entry >= sched_count || entry >= cand_allow)
            return 0;
        if (cand_after_fill && !(fill_done[entry] && cycle >= fill_done_cycle[entry] + cand_after_fill_gap))
            return 0;
        return 1;
    endfunction

    task automatic drive_cand();
        logic [64:0] word;
        word = lib_cand[lib_cand_start[sched_block[cand_entry]] + cand_beat];
        cand_valid <= #(CORE_DRIVE_DELAY) 1'b1;
        cand_data <= #(CORE_DRIVE_DELAY) word[63:0];
        cand_last <= #(CORE_DRIVE_DELAY) word[64];
    endtask

    task automatic cand_taken();
        int entry;
        entry = cand_entry;
        if (cand_beat == 0) begin
            cand_header_done[entry] = 1'b1;
            cand_header_cycle[entry] = cycle;
        end
        last_progress = cycle;
        cand_beat++;
        if (cand_beat == lib_cand_len[sched_block[entry]]) begin
            if (lib_cand_error[sched_block[entry]])
                exp_cand_error = 1'b1;
            cand_done[entry] = 1'b1;
            cand_done_cycle[entry] = cycle;
            cand_beat = 0;
            cand_entry++;
        end
    endtask

    always @(posedge clk) begin : cand_sender
        if (!rst_n) begin
            if (cand_entry != core_restart_entry || cand_beat != 0) begin
                for (int e = core_restart_entry; e < MAX_ENTRIES; e++) begin
                    cand_header_done[e] = 1'b0;
                    cand_done[e] = 1'b0;
                end
                cand_entry = core_restart_entry;
                cand_beat = 0;
            end
            if ((hold_valid_in_reset || core_release_now) && cand_may_start(cand_entry))
                drive_cand();
            else
                cand_valid <= #(CORE_DRIVE_DELAY) 1'b0;
        end else begin
            if (cand_valid && cand_ready)
                cand_taken();
            if (!cand_valid || cand_ready) begin
                if ((cand_beat != 0 || cand_may_start(cand_entry)) && !stall(cand_stall_pct))
                    drive_cand();
                else
                    cand_valid <= #(CORE_DRIVE_DELAY) 1'b0;
            end
        end
    end

    // Result receiver and checker
    int          res_entry = 0;
    int          res_beat = 0;
    bit          res_match_main = 1'b0;
    bit          res_match_alt = 1'b0;
    bit          res_was_waiting = 1'b0;
    logic [64:0] res_waiting_word = '0;
    logic [64:0] res_first_word = '0;
    bit          res_spurious_told = 1'b0;

    function automatic string record_text(logic [64:0] first, logic [64:0] second);
        string text;
        text = $sformatf("id 0x%02h no_pair %0d cost %0d mv0 (%0d,%0d) mv1 (%0d,%0d)", first[7:0], first[8], first[35:16],
                         $signed(second[15:0]), $signed(second[31:16]), $signed(second[47:32]), $signed(second[63:48]));
        if (first[64] || !second[64] || first[63:36] != 0 || first[15:9] != 0)
            text = {text, " with bad res_last or reserved bits"};
        return text;
    endfunction

    function automatic string alt_text(int alt, int beat);
        string text;
        text = "";
        if (alt >= 0)
            text = $sformatf(" or %h (%s)", lib_result[2 * alt + beat], lib_name[alt]);
        return text;
    endfunction

    function automatic void check_no_pair_wait(int entry);
        longint wait_cycles;
        if (!lib_result[2 * sched_block[entry]][8])
            return;
        wait_cycles = res_seen_cycle[entry] - fill_done_cycle[entry];
        if (wait_cycles < NO_PAIR_WAIT_CYCLES)
            fail($sformatf("entry %0d NO_PAIR record valid %0d cycles after its last fill beat, before the engines can have taken its context (at least %0d)",
                           entry, wait_cycles, NO_PAIR_WAIT_CYCLES));
        else
            $display("%s: entry %0d NO_PAIR record valid %0d cycles after its last fill beat", now_text(), entry, wait_cycles);
    endfunction

    function automatic bit result_expected_now();
        return res_entry < sched_count && fill_done[res_entry] && cand_header_done[res_entry];
    endfunction

    task automatic result_taken();
        int entry;
        int block;
        int alt;
        logic [64:0] word;
        string note;
        entry = res_entry;
        block = sched_block[entry];
        alt = sched_alt[entry];
        word = {res_last, res_data};
        if (res_beat == 0) begin
            res_match_main = word == lib_result[2 * block];
            res_match_alt = alt >= 0 && word == lib_result[2 * alt];
            res_first_word = word;
            if (!res_match_main && !res_match_alt)
                fail($sformatf("entry %0d (%s) result beat 0 is %h (%s), expected %h (%s)%s", entry, lib_name[block], word,
                               record_text(word, lib_result[2 * block + 1]), lib_result[2 * block],
                               record_text(lib_result[2 * block], lib_result[2 * block + 1]), alt_text(alt, 0)));
        end else if (res_match_main || res_match_alt) begin
            res_match_main = res_match_main && word == lib_result[2 * block + 1];
            res_match_alt = res_match_alt && word == lib_result[2 * alt + 1];
            if (!res_match_main && !res_match_alt)
                fail($sformatf("entry %0d (%s) result beat 1 is %h (%s), expected %h (%s)%s", entry, lib_name[block],
                               word, record_text(res_first_word, word), lib_result[2 * block + 1],
                               record_text(lib_result[2 * block], lib_result[2 * block + 1]), alt_text(alt, 1)));
        end
        last_progress = cycle;
        res_beat++;
        if (res_beat == 2) begin
            res_done[entry] = 1'b1;
            res_done_time[entry] = $realtime;
            res_block[entry] = res_match_main ? block : (res_match_alt ? alt : -1);
            note = "";
            if (alt >= 0 && res_match_main)
                note = ", old configuration";
            else if (alt >= 0 && res_match_alt)
                note = ", new configuration";
            if (res_block[entry] >= 0)
                block = res_block[entry];
            $display("%s: entry %0d %s result %s, %0d cycles from the first fill beat%s", now_text(), entry,
                     lib_name[block], record_text(lib_result[2 * block], lib_result[2 * block + 1]),
                     res_seen_cycle[entry] - fill_start_cycle[entry], note);
            res_entry++;
            res_beat = 0;
        end
        if (res_take_one) begin
            res_take_one = 1'b0;
            res_hold = 1'b1;
        end
    endtask

    always @(posedge clk) begin : result_receiver
        if (!rst_n) begin
            if (res_beat != 0 || (res_entry < MAX_ENTRIES && res_seen[res_entry])) begin
                for (int e = res_entry; e < MAX_ENTRIES; e++) begin
                    res_seen[e] = 1'b0;
                    res_done[e] = 1'b0;
                end
                res_beat = 0;
            end
            res_was_waiting = 1'b0;
            res_ready <= #(CORE_DRIVE_DELAY) $urandom_range(1, 0) == 1;
        end else if (core_checks_armed) begin
            if (res_valid) begin
                if (!result_expected_now()) begin
                    if (!res_spurious_told)
                        fail($sformatf("res_valid with no complete block outstanding (entry %0d, data %h)", res_entry,
                                       {res_last, res_data}));
                    res_spurious_told = 1'b1;
                end else if (!res_seen[res_entry]) begin
                    res_seen[res_entry] = 1'b1;
                    res_seen_cycle[res_entry] = cycle;
                    check_no_pair_wait(res_entry);
                end
            end
            if (res_was_waiting && (!res_valid || {res_last, res_data} != res_waiting_word))
                fail($sformatf("result beat changed before it was taken: %h became valid %0d data %h", res_waiting_word,
                               res_valid, {res_last, res_data}));
            res_was_waiting = res_valid && !res_ready;
            res_waiting_word = {res_last, res_data};
            if (res_valid && res_ready && result_expected_now())
                result_taken();
            res_ready <= #(CORE_DRIVE_DELAY) !res_hold && !stall(res_stall_pct);
        end
    end

    // Core reset rules at every edge
    always @(posedge clk) begin : core_reset_check
        if (!rst_n && core_checks_armed) begin
            if (fill_ready !== 1'b0)
                fail("fill_ready is not 0 while rst_n is low");
            if (cand_ready !== 1'b0)
                fail("cand_ready is not 0 while rst_n is low");
            if (res_valid !== 1'b0)
                fail("res_valid is not 0 while rst_n is low");
        end
    end

    // Engine chain outputs in functional operation
    always @(posedge clk) begin : scan_out_check
        if (core_released && test_mode === 1'b0 && scan_out[17:2] !== 16'h0000)
            fail($sformatf("scan_out[17:2] is %h while test_mode is 0, expected 0000", scan_out[17:2]));
    end

    // Transfer watchdog
    always @(posedge clk) begin : stall_watchdog
        if (rst_n && core_checks_armed && !res_hold && (fill_valid || cand_valid || result_expected_now())
            && cycle - last_progress > STALL_LIMIT)
            fail_now($sformatf("no transfer for %0d cycles (fill entry %0d beat %0d, cand entry %0d beat %0d, result entry %0d)",
                               STALL_LIMIT, fill_entry, fill_beat, cand_entry, cand_beat, res_entry));
    end

    // Ring frames
    logic [7:0] frame_cmd [FRAMES];
    logic [7:0] frame_addr [FRAMES];
    logic [7:0] frame_data [FRAMES];
    logic [7:0] frame_value [FRAMES];
    bit         frame_done [FRAMES];
    bit         frame_aborted [FRAMES];
    int         frame_bytes_taken [FRAMES];
    real        frame_taken_time [FRAMES];
    int         ring_queue [FRAMES];
    int         ring_head = 0;
    int         ring_tail = 0;
    int         ring_next_tag = 0;
    int         writes_pending = 0;
    real        last_write_left = -1.0e6;
    real        ring_release_time = -1.0e6;
    int         ring_filler_pct = 0;
    int         ring_gap_pct = 0;
    bit         ring_noise_in_reset = 1'b0;
    real        ring_quiet_until = 0.0;

    function automatic void frame_finish(int tag, bit done);
        if (frame_done[tag] || frame_aborted[tag])
            return;
        if (done)
            frame_done[tag] = 1'b1;
        else
            frame_aborted[tag] = 1'b1;
        if (frame_cmd[tag][7:6] == OP_WRITE)
            writes_pending--;
    endfunction

    function automatic void ring_flush();
        while (ring_head != ring_tail) begin
            frame_finish(ring_queue[ring_head], 1'b0);
            ring_head = (ring_head + 1) % FRAMES;
        end
    endfunction

    // Ring sender
    int         ring_current = -1;
    int         ring_pos = 0;
    logic [7:0] filler_bytes [3];
    int         ring_in_tag = -1;
    int         ring_in_pos = 0;

    function automatic logic [7:0] frame_byte(int tag, int pos);
        if (tag == -2)
            return filler_bytes[pos];
        return pos == 0 ? frame_cmd[tag] : (pos == 1 ? frame_addr[tag] : frame_data[tag]);
    endfunction

    function automatic void make_filler();
        logic [1:0] op;
        logic [5:0] node;
        op = 2'($urandom_range(3, 0));
        node = 6'($urandom_range(63, 0));
        if ((op == OP_WRITE || op == OP_READ) && node == 0)
            node = 6'($urandom_range(63, 1));
        filler_bytes[0] = {op, node};
        filler_bytes[1] = 8'($urandom_range(7, 0));
        filler_bytes[2] = 8'($urandom_range(255, 0));
    endfunction

    // Ring_clk edges since ring_rst_n rose, up to 3. The node ignores bytes on the first two, so the sender offers
    // its first byte on the third edge.
    int ring_edges_after_release = 0;

    always @(posedge ring_clk)
        if (!ring_rst_n)
            ring_edges_after_release <= 0;
        else if (ring_edges_after_release <= RING_IGNORED_EDGES)
            ring_edges_after_release <= ring_edges_after_release + 1;

    function automatic bit ring_node_held();
        return !ring_rst_n || ring_edges_after_release < RING_IGNORED_EDGES;
    endfunction

    // Noise in reset is random, and certain on the two ignored edges after the release
    always @(posedge ring_clk) begin : ring_sender
        if (!ring_rst_n || ring_edges_after_release < RING_IGNORED_EDGES - 1) begin
            if (ring_current >= 0)
                frame_finish(ring_current, 1'b0);
            ring_current = -1;
            if (ring_noise_in_reset && (ring_release_next || ring_rst_n || $urandom_range(1, 0) == 1)) begin
                ring_in_valid <= #(RING_DRIVE_DELAY) 1'b1;
                ring_in_data <= #(RING_DRIVE_DELAY) 8'($urandom_range(255, 0));
                ring_in_tag <= #(RING_DRIVE_DELAY) -1;
                ring_in_pos <= #(RING_DRIVE_DELAY) 0;
            end else begin
                ring_in_valid <= #(RING_DRIVE_DELAY) 1'b0;
            end
        end else begin
            if (ring_current == -1 && $realtime >= ring_quiet_until) begin
                if (ring_head != ring_tail) begin
                    ring_current = ring_queue[ring_head];
                    ring_head = (ring_head + 1) % FRAMES;
                    ring_pos = 0;
                end else if (stall(ring_filler_pct)) begin
                    make_filler();
                    ring_current = -2;
                    ring_pos = 0;
                end
            end
            if (ring_current != -1 && !(ring_pos > 0 && stall(ring_gap_pct))) begin
                ring_in_valid <= #(RING_DRIVE_DELAY) 1'b1;
                ring_in_data <= #(RING_DRIVE_DELAY) frame_byte(ring_current, ring_pos);
                ring_in_tag <= #(RING_DRIVE_DELAY) ring_current;
                ring_in_pos <= #(RING_DRIVE_DELAY) ring_pos;
                ring_pos++;
                if (ring_pos == 3)
                    ring_current = -1;
            end else begin
                ring_in_valid <= #(RING_DRIVE_DELAY) 1'b0;
            end
        end
    end

    // Register model of the ring node
    int         node_pos = 0;
    bit         node_ours = 1'b0;
    logic [1:0] node_op = 2'd0;
    logic [7:0] node_addr = 8'd0;
    logic [1:0] reg_filter_x = 2'd0;
    logic [1:0] reg_filter_y = 2'd0;
    logic [15:0] reg_lambda = LAMBDA_RESET;
    logic [7:0] reg_staged = STAGED_RESET;

    function automatic void node_reset();
        node_pos = 0;
        node_ours = 1'b0;
        reg_filter_x = 2'd0;
        reg_filter_y = 2'd0;
        reg_lambda = LAMBDA_RESET;
        reg_staged = STAGED_RESET;
        cfg_valid_for = -1;
    endfunction

    function automatic logic [7:0] register_value(logic [7:0] addr);
        case (addr)
            REG_ID:        return ID_VALUE;
            REG_CTRL:      return {4'd0, reg_filter_y, reg_filter_x};
            REG_LAMBDA_LO: return reg_lambda[7:0];
            REG_LAMBDA_HI: return reg_lambda[15:8];
            default:       return 8'd0;
        endcase
    endfunction

    function automatic void register_write(logic [7:0] addr, logic [7:0] data);
        case (addr)
            REG_CTRL: begin
                reg_filter_x = data[1:0];
                reg_filter_y = data[3:2];
            end
            REG_LAMBDA_LO:
                reg_staged = data;
            REG_LAMBDA_HI:
                reg_lambda = {data, reg_staged};
            default: ;
        endcase
        cfg_valid_for = -1;
    endfunction

    // Ring monitor: every byte leaves one ring_clk edge after it was taken
    bit         ring_exp_valid = 1'b0;
    bit         ring_exp_check = 1'b0;
    logic [7:0] ring_exp_data = 8'd0;
    int         ring_exp_tag = -1;
    int         ring_exp_pos = 0;
    bit         ring_exp_write = 1'b0;
    bit         ring_lost = 1'b0;

    // Report the first wrong ring byte; the node's frame count may have slipped, so later bytes are not judged
    // until the next ring reset.
    function automatic void ring_mismatch(string message);
        if (ring_lost)
            return;
        ring_lost = 1'b1;
        fail({message, "; ring bytes are not judged until the next ring reset"});
    endfunction

    task automatic ring_take(logic [7:0] data, int tag, int pos);
        ring_exp_valid = 1'b1;
        ring_exp_check = 1'b1;
        ring_exp_tag = tag;
        ring_exp_pos = node_pos;
        ring_exp_write = 1'b0;
        ring_exp_data = data;
        if (tag >= 0) begin
            if (pos != node_pos)
                fail($sformatf("bench ring framing lost: frame byte %0d taken as byte %0d", pos, node_pos));
            frame_bytes_taken[tag]++;
        end
        case (node_pos)
            0: begin
                node_op = data[7:6];
                node_ours = (node_op == OP_WRITE || node_op == OP_READ) && data[5:0] == 6'd0;
                if (node_ours)
                    ring_exp_data = {OP_DONE, 6'd0};
                else if (node_op == OP_WRITE || node_op == OP_READ)
                    ring_exp_data = {node_op, data[5:0] - 6'd1};
            end
            1: node_addr = data;
            default: begin
                if (node_ours && node_op == OP_READ) begin
                    ring_exp_data = register_value(node_addr);
                    if (node_addr == REG_STATUS)
                        ring_exp_check = 1'b0;
                end else if (node_ours && node_op == OP_WRITE) begin
                    register_write(node_addr, data);
                    ring_exp_write = 1'b1;
                end
                if (tag >= 0)
                    frame_taken_time[tag] = $realtime;
            end
        endcase
        node_pos = (node_pos + 1) % 3;
    endtask

    always @(posedge ring_clk) begin : ring_monitor
        if (ring_node_held()) begin
            if (ring_checks_armed && ring_out_valid !== 1'b0)
                fail(ring_rst_n ? $sformatf("ring_out_valid is 1 on ring_clk edge %0d after the ring_rst_n release",
                                            ring_edges_after_release + 1)
                                : "ring_out_valid is not 0 while ring_rst_n is low");
            if (ring_exp_valid && ring_exp_tag >= 0 && ring_exp_pos == 2)
                frame_finish(ring_exp_tag, 1'b0);
            if (ring_in_valid && ring_in_tag >= 0)
                frame_finish(ring_in_tag, 1'b0);
            ring_exp_valid = 1'b0;
            ring_lost = 1'b0;
            node_reset();
        end else if (ring_checks_armed) begin
            if (ring_out_valid !== ring_exp_valid)
                ring_mismatch($sformatf("ring_out_valid is %0d one ring_clk edge after %0d input bytes were taken",
                                        ring_out_valid, ring_exp_valid));
            else if (ring_exp_valid && ring_exp_check && ring_out_data !== ring_exp_data)
                ring_mismatch($sformatf("ring byte %0d of a frame left as %h, expected %h", ring_exp_pos, ring_out_data,
                                        ring_exp_data));
            if (ring_exp_valid && ring_exp_tag >= 0 && ring_exp_pos == 2) begin
                frame_value[ring_exp_tag] = ring_out_data;
                frame_finish(ring_exp_tag, 1'b1);
                if (ring_exp_write)
                    last_write_left = $realtime;
            end
            if (ring_in_valid && ring_edges_after_release == RING_IGNORED_EDGES)
                $display("%s: ring byte offered on the third ring_clk edge after the release", now_text());
            if (ring_in_valid)
                ring_take(ring_in_data, ring_in_tag, ring_in_pos);
            else
                ring_exp_valid = 1'b0;
        end
    end

    // Ring access from the run
    task automatic ring_post(input logic [1:0] op, input logic [7:0] addr, input logic [7:0] data, output int tag);
        tag = ring_next_tag;
        ring_next_tag = (ring_next_tag + 1) % FRAMES;
        frame_cmd[tag] = {op, 6'd0};
        frame_addr[tag] = addr;
        frame_data[tag] = data;
        frame_done[tag] = 1'b0;
        frame_aborted[tag] = 1'b0;
        frame_bytes_taken[tag] = 0;
        if (op == OP_WRITE)
            writes_pending++;
        ring_queue[ring_tail] = tag;
        ring_tail = (ring_tail + 1) % FRAMES;
    endtask

    task automatic ring_wait(input int tag, output bit ok);
        wait (frame_done[tag] || frame_aborted[tag]);
        ok = frame_done[tag];
    endtask

    task automatic ring_write(input logic [7:0] addr, input logic [7:0] data, output bit ok);
        int tag;
        ring_post(OP_WRITE, addr, data, tag);
        ring_wait(tag, ok);
    endtask

    task automatic ring_read(input logic [7:0] addr, output logic [7:0] value, output bit ok);
        int tag;
        ring_post(OP_READ, addr, 8'd0, tag);
        ring_wait(tag, ok);
        value = frame_value[tag];
    endtask

    task automatic read_back(string where);
        logic [7:0] value;
        bit ok;
        ring_read(REG_ID, value, ok);
        ring_read(REG_CTRL, value, ok);
        ring_read(REG_LAMBDA_LO, value, ok);
        ring_read(REG_LAMBDA_HI, value, ok);
        if (!ok)
            fail($sformatf("read-back %s was cut off", where));
        $display("%s: read-back %s: CTRL 0x%02h lambda 0x%04h", now_text(), where, {4'd0, reg_filter_y, reg_filter_x},
                 reg_lambda);
    endtask

    // STATUS checks; a read shows a value up to 40 clk plus 8 ring_clk cycles old
    task automatic check_status(input string where, input int busy = 0);
        logic [7:0] value;
        logic [7:0] expected;
        bit ok;
        repeat (STATUS_AGE_CLK + 8) @(negedge clk);
        repeat (STATUS_AGE_RING + 1) @(posedge ring_clk);
        ring_read(REG_STATUS, value, ok);
        expected = {4'd0, exp_cand_error, exp_fill_error, 1'b1, busy[0]};
        if (ring_lost)
            $display("%s: STATUS %s not judged, the ring framing was lost", now_text(), where);
        else if (!ok)
            fail($sformatf("STATUS read %s was cut off", where));
        else if (value !== expected)
            fail($sformatf("STATUS %s is 0x%02h, expected 0x%02h (BUSY %0d, CONFIG_VALID 1, FILL_ERROR %0d, CAND_ERROR %0d)",
                           where, value, expected, busy, exp_fill_error, exp_cand_error));
        else
            $display("%s: STATUS %s 0x%02h", now_text(), where, value);
    endtask

    // Configuration programming
    function automatic bit config_is(logic [31:0] want);
        return reg_lambda == want[15:0] && reg_filter_x == want[17:16] && reg_filter_y == want[19:18];
    endfunction

    task automatic program_config(logic [31:0] want);
        bit ok;
        if (reg_filter_x != want[17:16] || reg_filter_y != want[19:18])
            ring_write(REG_CTRL, {4'd0, want[19:18], want[17:16]}, ok);
        if (reg_lambda != want[15:0]) begin
            ring_write(REG_LAMBDA_LO, want[7:0], ok);
            ring_write(REG_LAMBDA_HI, want[15:8], ok);
        end
    endtask

    function automatic bit config_settled();
        return writes_pending == 0 && $realtime >= last_write_left + CONFIG_SETTLE_RING * RING_PERIOD
               && $realtime >= ring_release_time + RESET_CONFIG_RING * RING_PERIOD;
    endfunction

    // A write for an entry waits until the previous entry's context has been formed, which the ports show only
    // indirectly: its fill and header are in and a margin has passed, or its result is out.
    function automatic bit write_safe(int entry);
        int previous;
        longint formed;
        if (entry == 0)
            return 1;
        previous = entry - 1;
        if (res_seen[previous])
            return 1;
        if (late_config || !fill_done[previous] || !cand_header_done[previous])
            return 0;
        formed = fill_done_cycle[previous] > cand_header_cycle[previous] ? fill_done_cycle[previous] : cand_header_cycle[previous];
        return cycle >= formed + CONTEXT_MARGIN;
    endfunction

    task automatic config_manager();
        int entry;
        logic [31:0] want;
        forever begin
            @(negedge clk);
            entry = fill_entry;
            if (auto_config && fill_beat == 0 && entry < sched_count && entry < cfg_allow && cfg_valid_for != entry) begin
                want = lib_config[sched_block[entry]];
                if (config_is(want)) begin
                    if (config_settled() && ring_rst_n)
                        cfg_valid_for = entry;
                end else if (write_safe(entry) && ring_rst_n) begin
                    program_config(want);
                end
            end
        end
    endtask

    // Waits
    task automatic wait_clk(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_ring(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic wait_done(int entry);
        while (!res_done[entry])
            @(negedge clk);
    endtask

    task automatic allow_all();
        fill_allow = sched_count;
        cand_allow = sched_count;
        cfg_allow = sched_count;
    endtask

    // Ready rise after a core reset
    task automatic watch_ready_rise();
        longint start;
        int limit;
        bit fill_up;
        bit cand_up;
        start = cycle;
        fill_up = 1'b0;
        cand_up = 1'b0;
        limit = READY_RISE_CLK;
        while (!(fill_up && cand_up)) begin
            @(negedge clk);
            if (!rst_n)
                return;
            fill_up = fill_up || fill_ready;
            cand_up = cand_up || cand_ready;
            if (cycle - start > limit) begin
                fail($sformatf("fill_ready %0d and cand_ready %0d not both up %0d clk cycles after rst_n release",
                               fill_up, cand_up, limit));
                return;
            end
        end
        if (cycle - start > ready_rise_worst)
            ready_rise_worst = int'(cycle - start);
        $display("%s: both readies up %0d clk cycles after rst_n release", now_text(), cycle - start);
    endtask

    // Resets at the minimum length unless another is given, asserted at the time of the call and released exactly
    // that length later
    task automatic core_reset(input bit hold_valid, input bit watch_ready = 1'b1, input int length = CORE_RESET_CYCLES);
        real asserted;
        core_restart_entry = res_entry;
        hold_valid_in_reset = hold_valid;
        asserted = $realtime;
        rst_n = 1'b0;
        core_checks_armed = 1'b1;
        exp_fill_error = 1'b0;
        exp_cand_error = 1'b0;
        $display("%s: rst_n asserted, valids held %0d, entry %0d restarts (fill entry %0d beat %0d, cand entry %0d beat %0d, result beat %0d)",
                 now_text(), hold_valid, core_restart_entry, fill_entry, fill_beat, cand_entry, cand_beat, res_beat);
        repeat (length - 1) @(posedge clk);
        @(negedge clk);
        core_release_now = 1'b1;
        @(posedge clk);
        #(asserted + length * period_ns - $realtime);
        rst_n = 1'b1;
        core_release_now = 1'b0;
        hold_valid_in_reset = 1'b0;
        core_release_time = $realtime;
        core_released = 1'b1;
        last_progress = cycle;
        if (watch_ready)
            fork
                watch_ready_rise();
            join_none
    endtask

    task automatic ring_reset(input bit flush = 1'b0, input bit quiet = 1'b1);
        real asserted;
        asserted = $realtime;
        ring_rst_n = 1'b0;
        if (flush)
            ring_flush();
        ring_checks_armed = 1'b1;
        $display("%s: ring_rst_n asserted", now_text());
        repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_release_next = 1'b1;
        @(posedge ring_clk);
        #(asserted + RING_RESET_CYCLES * RING_PERIOD - $realtime);
        ring_rst_n = 1'b1;
        ring_release_next = 1'b0;
        ring_release_time = $realtime;
        if (quiet)
            ring_quiet_until = $realtime + 4 * RING_PERIOD;
    endtask

    task automatic ring_resync();
        if (ring_lost) begin
            $display("%s: ring reset to realign the frame count", now_text());
            ring_phase();
            ring_reset(1'b1);
            wait_ring(6);
        end
    endtask

    // Place an assertion at a random point of the current clk cycle, away from its edges
    task automatic core_phase();
        @(negedge clk);
        #(period_ns * (0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0));
    endtask

    task automatic ring_phase();
        @(posedge ring_clk);
        #(RING_PERIOD * (0.05 + 0.9 * $urandom_range(1000, 0) / 1000.0));
    endtask

    // Start-up: both resets from time 0 at their minimum lengths. The ring stays quiet for four cycles after a
    // release, except where the first ring access after a ring reset is the subject.
    task automatic start_up();
        fork
            core_reset(1'b0, 1'b0);
            ring_reset();
        join
        fork
            config_manager();
        join_none
    endtask

    task automatic run_watchdog(real limit_us);
        fork
            begin
                #(limit_us * 1000.0);
                fail_now($sformatf("run time limit of %0.1f us reached (fill entry %0d, cand entry %0d, result entry %0d)",
                                   limit_us, fill_entry, cand_entry, res_entry));
            end
        join_none
    endtask

    task automatic finish_run();
        wait_clk(300);
        check_status("at the end");
        if (ready_rise_worst > 0)
            $display("%s: slowest ready rise after rst_n release %0d clk cycles", now_text(), ready_rise_worst);
        verdict();
    endtask

    // Sustained stream, then an idle stretch with the ring running
    task automatic run_workload();
        int work;
        int extra;
        int last;
        longint total;
        real full_start;
        real full_end;
        real idle_start;
        real idle_end;
        load_set("workload", work);
        load_set("config", extra);
        for (int b = 0; b < 8; b++)
            void'(add_entry(work + b));
        last = add_entry(extra + 1);
        fill_allow = last;
        cand_allow = last;
        cfg_allow = last;
        run_watchdog(40.0);
        start_up();

        $display("%s: sustained stream of %0d blocks", now_text(), last);
        wait_done(last - 1);
        full_start = fill_start_time[0];
        full_end = res_done_time[last - 1];
        total = 0;
        for (int e = 0; e < last; e++)
            total += res_seen_cycle[e] - fill_start_cycle[e];

        // Idle stretch: no fill and no candidates, ring traffic and a write that later blocks depend on
        wait_clk(300);
        idle_start = $realtime;
        $display("%s: idle stretch with the ring running", now_text());
        ring_filler_pct = 40;
        ring_gap_pct = 20;
        check_status("in idle");
        program_config(lib_config[sched_block[last]]);
        read_back("in idle");
        while ($realtime < idle_start + 3000 * period_ns)
            @(negedge clk);
        idle_end = $realtime;
        ring_filler_pct = 0;
        ring_gap_pct = 0;

        $display("FIGURE block_cycles %0d", total / last);
        $display("FIGURE full_start_ns %0d", $rtoi(full_start));
        $display("FIGURE full_end_ns %0d", $rtoi(full_end) + 1);
        $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
        $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));

        // Block scored with the configuration written in idle
        allow_all();
        wait_done(last);
        finish_run();
    endtask

    // Random stalls on every stream and long result back-pressure
    task automatic run_backpressure();
        int work;
        load_set("workload", work);
        for (int b = 0; b < 8; b++)
            void'(add_entry(work + b));
        allow_all();
        fill_stall_pct = 30;
        cand_stall_pct = 45;
        res_stall_pct = 50;
        ring_filler_pct = 20;
        ring_gap_pct = 30;
        run_watchdog(60.0);
        start_up();

        wait_done(1);
        $display("%s: res_ready held low for 4000 cycles", now_text());
        res_hold = 1'b1;
        wait_clk(4000);
        res_hold = 1'b0;
        wait_done(4);
        $display("%s: gap of 1500 cycles before the next fill", now_text());
        fill_hold_until = cycle + 1500;
        wait_done(5);
        res_hold = 1'b1;
        wait_clk(2500);
        res_hold = 1'b0;
        wait_done(7);
        finish_run();
    endtask

    // A set sent with light stalls
    task automatic run_plain(string name);
        int first;
        int count;
        load_set(name, first);
        count = lib_count - first;
        for (int b = 0; b < count; b++)
            void'(add_entry(first + b));
        allow_all();
        fill_stall_pct = 10;
        cand_stall_pct = 10;
        res_stall_pct = 10;
        ring_filler_pct = 10;
        run_watchdog(8.0 * count);
        start_up();
        while (!(fill_done[1] && cand_done[1]))
            @(negedge clk);
        check_status("in the search of entry 1", 1);
        wait_done(count - 1);
        finish_run();
    endtask

    // Lists, with STATUS read before and after the first candidate error
    task automatic run_lists();
        int first;
        int count;
        int clean;
        load_set("lists", first);
        count = lib_count - first;
        clean = count;
        for (int b = count - 1; b >= 0; b--)
            if (lib_cand_error[first + b])
                clean = b;
        for (int b = 0; b < count; b++)
            void'(add_entry(first + b));
        fill_allow = clean;
        cand_allow = clean;
        cfg_allow = clean;
        fill_stall_pct = 10;
        cand_stall_pct = 10;
        res_stall_pct = 10;
        run_watchdog(8.0 * count);
        start_up();
        if (clean > 0) begin
            wait_done(clean - 1);
            check_status("before the first candidate error");
        end
        allow_all();
        wait_done(count - 1);
        finish_run();
    endtask

    // Configuration changes between blocks and ring writes in every phase of a block
    task automatic allow_entry(int entry);
        fill_allow = entry + 1;
        cand_allow = entry + 1;
        cfg_allow = entry + 1;
    endtask

    task automatic settle_config();
        while (!config_settled())
            @(negedge clk);
    endtask

    task automatic write_filters(logic [31:0] want);
        bit ok;
        ring_write(REG_CTRL, {4'd0, want[19:18], want[17:16]}, ok);
    endtask

    task automatic write_lambda(logic [31:0] want);
        bit ok;
        ring_write(REG_LAMBDA_LO, want[7:0], ok);
        ring_write(REG_LAMBDA_HI, want[15:8], ok);
    endtask

    task automatic run_config();
        int cfg;
        int win;
        int e;
        int tag;
        int beat;
        bit ok;
        real written;
        logic [31:0] config_a;
        logic [31:0] config_b;
        logic [31:0] config_c;
        load_set("config", cfg);
        load_set("config_window", win);
        for (int k = 0; k < 2; k++)
            if (!same_blocks(win + 3 * k, win + 3 * k + 1) || !same_blocks(win + 3 * k, win + 3 * k + 2))
                fail_now("config_window blocks are not the same data under three configurations");
        config_a = lib_config[win];
        config_b = lib_config[win + 1];
        config_c = lib_config[win + 2];
        run_watchdog(80.0);

        // Writes during the previous block's search
        $display("%s: configuration changes between blocks, written during the previous search", now_text());
        for (int b = 0; b < 6; b++)
            void'(add_entry(cfg + b));
        allow_all();
        start_up();
        wait_done(5);

        // Writes after the previous result, so the fill starts 10 ring_clk cycles after the last frame left
        $display("%s: configuration changes written after the previous result", now_text());
        late_config = 1'b1;
        void'(add_entry(cfg + 3));
        void'(add_entry(cfg + 0));
        void'(add_entry(cfg + 4));
        allow_all();
        wait_done(8);
        late_config = 1'b0;

        // Writes in each phase of a block, on the same data under configurations A, B and C
        auto_config = 1'b0;
        $display("%s: write in idle, then a block", now_text());
        program_config(config_a);
        settle_config();
        e = add_entry(win + 0);
        allow_entry(e);
        wait_done(e);

        $display("%s: write of CTRL that leaves just before the fill starts", now_text());
        e = add_entry(win + 3, win + 4);
        write_filters(config_b);
        written = $realtime;
        allow_entry(e);
        while (!fill_started[e])
            @(negedge clk);
        $display("%s: first fill beat %0.1f ns after the frame left", now_text(), fill_start_time[e] - written);
        e = add_entry(win + 1);
        allow_entry(e);
        wait_done(e);

        $display("%s: write of CTRL in mid-fill", now_text());
        e = add_entry(win + 4, win + 3);
        allow_entry(e);
        beat = 150 + $urandom_range(200, 0);
        while (!(fill_entry > e || (fill_entry == e && fill_beat >= beat)))
            @(negedge clk);
        write_filters(config_a);
        e = add_entry(win + 0);
        allow_entry(e);
        wait_done(e);

        $display("%s: write of lambda after the fill and before the candidates", now_text());
        cand_after_fill = 1'b1;
        cand_after_fill_gap = 400;
        e = add_entry(win + 3, win + 5);
        allow_entry(e);
        while (!fill_done[e])
            @(negedge clk);
        wait_clk(40);
        write_lambda(config_c);
        while (!cand_done[e])
            @(negedge clk);
        cand_after_fill = 1'b0;
        e = add_entry(win + 2);
        allow_entry(e);
        wait_done(e);

        $display("%s: write of lambda in mid-search", now_text());
        e = add_entry(win + 5);
        cand_allow = e + 1;
        fill_allow = e + 1;
        while (!(fill_done[e] && cand_done[e]))
            @(negedge clk);
        wait_clk(CONTEXT_MARGIN + 100);
        if (res_seen[e])
            fail("the search ended before the mid-search write could be placed");
        write_lambda(config_a);
        e = add_entry(win + 0);
        settle_config();
        allow_entry(e);
        wait_done(e);

        $display("%s: write of CTRL while the result waits", now_text());
        res_hold = 1'b1;
        e = add_entry(win + 3);
        allow_entry(e);
        while (!res_seen[e])
            @(negedge clk);
        wait_clk(20);
        write_filters(config_b);
        e = add_entry(win + 1);
        settle_config();
        res_hold = 1'b0;
        allow_entry(e);
        wait_done(e);

        $display("%s: write of CTRL performed as the fill is offered", now_text());
        e = add_entry(win + 4, win + 3);
        ring_post(OP_WRITE, REG_CTRL, {4'd0, config_a[19:18], config_a[17:16]}, tag);
        while (frame_bytes_taken[tag] < 3)
            @(negedge clk);
        allow_entry(e);
        ring_wait(tag, ok);
        e = add_entry(win + 0);
        allow_entry(e);
        wait_done(e);
        finish_run();
    endtask

    // Fill and candidates in different orders
    task automatic watch_candidate_buffers(int first, int last);
        fork
            for (int k = first; k <= last; k++) begin
                while (!res_seen[k])
                    @(negedge clk);
                if (k < last && !cand_header_done[k + 1])
                    fail($sformatf("candidates of entry %0d were offered but not taken while entry %0d was searched", k + 1, k));
            end
            for (int k = first + 2; k <= last; k++) begin
                while (!cand_header_done[k])
                    @(negedge clk);
                wait_clk(4);
                if (!res_seen[k - 2] || res_seen_cycle[k - 2] > cand_header_cycle[k] + 4)
                    fail($sformatf("a third candidate block (entry %0d) was taken before the result of entry %0d", k, k - 2));
            end
        join_none
    endtask

    task automatic run_order();
        int ord;
        load_set("order", ord);
        run_watchdog(40.0);

        // Whole fill before the candidates, which come 600 cycles late
        $display("%s: whole fill before the candidates", now_text());
        cand_after_fill = 1'b1;
        cand_after_fill_gap = 600;
        void'(add_entry(ord + 0));
        void'(add_entry(ord + 1));
        allow_all();
        start_up();
        wait_done(1);
        cand_after_fill = 1'b0;

        // Candidates first, so that the next block's candidates wait when a fill ends
        $display("%s: candidates before their fill, the next block's candidates waiting", now_text());
        fill_after_cand = 1'b1;
        fill_next_cand_wait = 400;
        void'(add_entry(ord + 2));
        void'(add_entry(ord + 3));
        void'(add_entry(ord + 0));
        void'(add_entry(ord + 1));
        watch_candidate_buffers(2, 5);
        allow_all();
        wait_done(5);
        fill_after_cand = 1'b0;
        fill_next_cand_wait = 0;

        // Framing errors on fill_last, early and missing
        $display("%s: fill_last on beat 100, then fill_last missing on beat 515", now_text());
        void'(add_entry(ord + 2, -1, 100));
        void'(add_entry(ord + 3, -1, FILL_BEATS - 1));
        allow_all();
        wait_done(7);

        // Sticky flags are cleared by rst_n alone
        wait_clk(100);
        ring_phase();
        ring_reset(1'b1);
        finish_run();
    endtask

    // Core reset alone
    task automatic reset_when_offered(string what, int entry, int kind);
        while (!((kind == 0 && fill_entry == entry && fill_beat == 0 && fill_valid)
                 || (kind == 1 && fill_entry == entry && fill_beat == FILL_BEATS - 1 && fill_valid)
                 || (kind == 2 && cand_entry == entry && cand_beat == 0 && cand_valid)
                 || (kind == 3 && cand_entry == entry && cand_beat == lib_cand_len[sched_block[entry]] - 1 && cand_valid)
                 || (kind == 4 && res_entry == entry && res_beat == 1 && res_valid)))
            @(negedge clk);
        $display("%s: rst_n in the cycle of %s", now_text(), what);
        #(period_ns * (0.05 + 0.35 * $urandom_range(1000, 0) / 1000.0));
        core_reset(kind % 2 == 0);
    endtask

    task automatic run_reset_core();
        int cfg;
        int rst;
        int e;
        int beat;
        int tags [3];
        bit ok;
        logic [31:0] want;
        load_set("config", cfg);
        load_set("reset", rst);
        run_watchdog(120.0);

        // Programmed configuration and a framing error for the reset to clear
        e = add_entry(cfg + 1, -1, 300);
        allow_all();
        start_up();
        wait_done(e);
        check_status("after a framing error");

        $display("%s: rst_n in mid-fill, valids held through the reset", now_text());
        e = add_entry(cfg + 1);
        allow_all();
        beat = 100 + $urandom_range(300, 0);
        while (!(fill_entry == e && fill_beat >= beat))
            @(negedge clk);
        #(period_ns * 0.2);
        core_reset(1'b1);
        wait_done(e);
        check_status("after the reset cleared the framing error");
        read_back("after a core reset");

        $display("%s: rst_n in mid-candidates, valids offered in the first cycle after the release", now_text());
        cand_stall_pct = 80;
        e = add_entry(cfg + 2);
        allow_all();
        while (!(cand_entry == e && cand_beat >= 3))
            @(negedge clk);
        core_phase();
        core_reset(1'b0);
        cand_stall_pct = 0;
        wait_done(e);

        $display("%s: rst_n in mid-search", now_text());
        e = add_entry(cfg + 3);
        allow_all();
        while (!(fill_done[e] && cand_done[e]))
            @(negedge clk);
        wait_clk(300 + $urandom_range(500, 0));
        core_phase();
        core_reset(1'b1);
        wait_done(e);

        // A block of 16 pairs gives every engine two pairs back to back, and they are held until the first
        // costs return more than 120 cycles later. After the reset no engine may finish them.
        $display("%s: rst_n while every engine holds two initial pairs", now_text());
        e = add_entry(cfg + 4);
        allow_all();
        while (!(fill_done[e] && cand_done[e]))
            @(negedge clk);
        wait_clk(40 + $urandom_range(60, 0));
        core_phase();
        core_reset(1'b1);
        wait_done(e);

        $display("%s: rst_n while the result waits", now_text());
        res_hold = 1'b1;
        e = add_entry(cfg + 4);
        allow_all();
        while (!res_seen[e])
            @(negedge clk);
        wait_clk(20);
        core_phase();
        core_reset(1'b0);
        res_hold = 1'b0;
        wait_done(e);

        $display("%s: rst_n between the two result beats", now_text());
        res_hold = 1'b1;
        e = add_entry(cfg + 5);
        allow_all();
        while (!res_seen[e])
            @(negedge clk);
        res_take_one = 1'b1;
        res_hold = 1'b0;
        while (!(res_beat == 1 && res_hold))
            @(negedge clk);
        wait_clk(10);
        core_phase();
        core_reset(1'b1);
        res_hold = 1'b0;
        wait_done(e);

        // Resets in the cycle of single transfers
        e = add_entry(cfg + 1);
        allow_all();
        reset_when_offered("the first fill beat", e, 0);
        wait_done(e);
        e = add_entry(cfg + 2);
        allow_all();
        reset_when_offered("the last fill beat", e, 1);
        wait_done(e);
        e = add_entry(cfg + 3);
        allow_all();
        reset_when_offered("the candidate header", e, 2);
        wait_done(e);
        e = add_entry(cfg + 4);
        allow_all();
        reset_when_offered("the last candidate beat", e, 3);
        wait_done(e);
        e = add_entry(cfg + 5);
        allow_all();
        reset_when_offered("the second result beat", e, 4);
        wait_done(e);

        // Ring write whose data byte arrives while rst_n is low
        $display("%s: ring write performed while rst_n is low", now_text());
        auto_config = 1'b0;
        want = lib_config[cfg + 1];
        ring_post(OP_WRITE, REG_CTRL, {4'd0, want[19:18], want[17:16]}, tags[0]);
        ring_post(OP_WRITE, REG_LAMBDA_LO, want[7:0], tags[1]);
        ring_post(OP_WRITE, REG_LAMBDA_HI, want[15:8], tags[2]);
        while (frame_bytes_taken[tags[2]] < 2)
            @(negedge ring_clk);
        #(1.0);
        core_reset(1'b1);
        ring_wait(tags[2], ok);
        if (frame_taken_time[tags[2]] > core_release_time)
            fail("bench timing: the write's data byte arrived after rst_n was released");
        auto_config = 1'b1;
        e = add_entry(cfg + 1);
        allow_all();
        wait_done(e);

        // Resets in each clk cycle of the configuration crossing
        $display("%s: rst_n at each clk cycle after a write's data byte", now_text());
        for (int k = 0; k < 48; k += 2) begin
            auto_config = 1'b0;
            want = lib_config[(k / 2) % 2 == 0 ? cfg + 5 : cfg + 2];
            ring_post(OP_WRITE, REG_CTRL, {4'd0, want[19:18], want[17:16]}, tags[0]);
            ring_post(OP_WRITE, REG_LAMBDA_LO, want[7:0], tags[1]);
            ring_post(OP_WRITE, REG_LAMBDA_HI, want[15:8], tags[2]);
            while (frame_bytes_taken[tags[2]] < 3)
                @(negedge clk);
            repeat (k) @(posedge clk);
            #(period_ns * (0.1 + 0.8 * $urandom_range(1000, 0) / 1000.0));
            core_reset(k % 4 == 0);
            ring_wait(tags[2], ok);
            if (k % 12 == 10 || k == 46) begin
                auto_config = 1'b1;
                e = add_entry((k / 2) % 2 == 0 ? cfg + 5 : cfg + 2);
                allow_all();
                wait_done(e);
            end else begin
                check_status($sformatf("after rst_n %0d clk cycles into the crossing", k));
            end
        end
        auto_config = 1'b1;
        finish_run();
    endtask

    // Ring reset alone
    task automatic run_reset_ring();
        int cfg;
        int rst;
        int e;
        int tag;
        int target;
        int tags [3];
        bit ok;
        logic [7:0] value;
        logic [7:0] low_value;
        real delay;
        load_set("config", cfg);
        load_set("reset", rst);
        run_watchdog(80.0);

        e = add_entry(cfg + 1);
        allow_all();
        start_up();
        wait_done(e);

        // Mid-frame, with noise during the reset and on the two ignored edges, and reads offered from the third edge
        auto_config = 1'b0;
        ring_noise_in_reset = 1'b1;
        for (int position = 1; position <= 2; position++) begin
            $display("%s: ring_rst_n after %0d bytes of a write frame", now_text(), position);
            ring_post(OP_WRITE, REG_CTRL, 8'h0A, tag);
            while (frame_bytes_taken[tag] < position)
                @(negedge ring_clk);
            #(0.5 + 4.0 * $urandom_range(1000, 0) / 1000.0);
            fork
                ring_reset(1'b1, 1'b0);
                begin
                    #(1.0);
                    ring_post(OP_READ, REG_CTRL, 8'h00, tags[0]);
                    ring_post(OP_READ, REG_LAMBDA_LO, 8'h00, tags[1]);
                    ring_post(OP_READ, REG_ID, 8'h00, tags[2]);
                end
            join
            ring_wait(tags[2], ok);
            if (!frame_aborted[tag])
                fail("bench: the interrupted write frame was not dropped");
            if (!ok)
                fail("reads after the ring reset were cut off");
            ring_resync();
            read_back("after a ring reset in mid-frame");
        end
        ring_noise_in_reset = 1'b0;
        auto_config = 1'b1;

        $display("%s: block after the ring reset, scored with the reset values", now_text());
        e = add_entry(rst + 0);
        allow_all();
        wait_done(e);

        // Staged low byte of lambda after a ring reset, then a block scored with lambda 0x0010
        auto_config = 1'b0;
        for (int high = 1; high >= 0; high--) begin
            $display("%s: LAMBDA_HI 0x%02h written alone after a ring reset, with 0x40 staged before it", now_text(), high);
            ring_write(REG_LAMBDA_LO, 8'h40, ok);
            wait_ring(2);
            ring_phase();
            ring_reset(1'b1);
            ring_write(REG_LAMBDA_HI, 8'(high), ok);
            ring_read(REG_LAMBDA_LO, low_value, ok);
            ring_read(REG_LAMBDA_HI, value, ok);
            if (!ok || {value, low_value} !== {8'(high), STAGED_RESET})
                fail($sformatf("lambda after a LAMBDA_HI write alone following a ring reset reads 0x%02h%02h, expected 0x%02h%02h",
                               value, low_value, 8'(high), STAGED_RESET));
            else
                $display("%s: lambda reads 0x%02h%02h", now_text(), value, low_value);
        end
        auto_config = 1'b1;
        e = add_entry(rst + 2);
        allow_all();
        wait_done(e);

        $display("%s: ring_rst_n in mid-search", now_text());
        e = add_entry(cfg + 2);
        allow_all();
        while (!(fill_done[e] && cand_done[e]))
            @(negedge clk);
        wait_clk(300);
        ring_phase();
        ring_reset(1'b1);
        ring_read(REG_STATUS, value, ok);
        if (!ok || !(value == 8'h00 || value == 8'h03))
            fail($sformatf("STATUS right after the ring reset is 0x%02h, expected 0x00 or 0x03", value));
        repeat (STATUS_AGE_CLK + 8) @(negedge clk);
        repeat (STATUS_AGE_RING + 1) @(posedge ring_clk);
        ring_read(REG_STATUS, value, ok);
        if (!ok || value[7:1] != 7'b0000001)
            fail($sformatf("STATUS after the ring reset settled is 0x%02h, expected CONFIG_VALID alone besides BUSY", value));
        $display("%s: STATUS after the ring reset 0x%02h", now_text(), value);
        e = add_entry(rst + 1);
        allow_all();
        wait_done(e);

        // The bench lets the fill start exactly when the reset values must be in effect
        $display("%s: ring_rst_n in idle, next fill from %0d ring_clk cycles after the release", now_text(),
                 RESET_CONFIG_RING);
        e = add_entry(cfg + 2);
        allow_all();
        wait_done(e);
        wait_clk(100);
        ring_phase();
        ring_reset(1'b1);
        e = add_entry(rst + 2);
        allow_all();
        while (!fill_started[e])
            @(negedge clk);
        delay = (fill_start_time[e] - ring_release_time) / RING_PERIOD;
        $display("%s: first fill beat accepted %0.2f ring_clk cycles after the release", now_text(), delay);
        if (delay < RESET_CONFIG_RING || delay > RESET_CONFIG_RING + 0.5)
            fail($sformatf("bench timing: the first fill beat came %0.2f ring_clk cycles after the release, not just after %0d",
                           delay, RESET_CONFIG_RING));
        wait_done(e);

        // Ring resets in each ring_clk cycle of the configuration crossing
        $display("%s: ring_rst_n at each ring_clk cycle after a write's data byte", now_text());
        for (int k = 0; k < 16; k++) begin
            auto_config = 1'b0;
            ring_post(OP_WRITE, REG_CTRL, 8'h09, tags[0]);
            ring_post(OP_WRITE, REG_LAMBDA_LO, 8'h40, tags[1]);
            ring_post(OP_WRITE, REG_LAMBDA_HI, 8'h00, tags[2]);
            target = k % 2 == 0 ? tags[2] : tags[0];
            while (frame_bytes_taken[target] < 3)
                @(negedge ring_clk);
            repeat (k / 2) @(posedge ring_clk);
            #(0.5 + 9.0 * $urandom_range(1000, 0) / 1000.0);
            ring_reset(1'b1);
            wait_ring(4);
            read_back($sformatf("after ring_rst_n %0d ring_clk cycles into the crossing", k / 2));
            auto_config = 1'b1;
            if (k % 3 == 2) begin
                e = add_entry(rst + (k / 3) % 3);
                allow_all();
                wait_done(e);
            end
        end

        $display("%s: programmed configuration after the ring resets", now_text());
        e = add_entry(cfg + 3);
        allow_all();
        wait_done(e);
        finish_run();
    endtask

    // Both resets together from a random two-state start
    task automatic run_reset_both();
        int cfg;
        int rst;
        int e;
        int beat;
        int tags [2];
        bit ok;
        bit near_register [256];
        logic [7:0] value;
        load_set("reset", rst);
        load_set("config", cfg);
        run_watchdog(60.0);

        // Nothing is judged until the resets have acted
        wait_clk(30);
        core_phase();
        $display("%s: both resets together from the start state, no traffic", now_text());
        fork
            core_reset(1'b0);
            ring_reset(1'b0, 1'b0);
            begin
                #(1.0);
                ring_post(OP_READ, REG_ID, 8'h00, tags[0]);
                ring_post(OP_READ, REG_STATUS, 8'h00, tags[1]);
            end
        join
        fork
            config_manager();
        join_none
        ring_wait(tags[1], ok);
        ring_resync();
        wait_clk(200);
        check_status("after both resets");
        read_back("after both resets");

        // Register access rules: reserved CTRL bits, the staged low byte of lambda, read-only and unused addresses
        $display("%s: register access rules", now_text());
        ring_write(REG_CTRL, 8'hFF, ok);
        ring_read(REG_CTRL, value, ok);
        ring_write(REG_LAMBDA_LO, 8'h55, ok);
        ring_read(REG_LAMBDA_LO, value, ok);
        ring_write(REG_LAMBDA_HI, 8'h01, ok);
        ring_read(REG_LAMBDA_LO, value, ok);
        ring_read(REG_LAMBDA_HI, value, ok);
        ring_write(REG_ID, 8'h00, ok);
        ring_write(REG_STATUS, 8'hFF, ok);

        // Write and read every unused address one bit away from a register, so that a decode
        // which ignores an address bit shows in the registers or in the byte read
        for (int k = 0; k < 256; k++)
            near_register[k] = 1'b0;
        for (int address = 0; address <= int'(REG_STATUS); address++)
            for (int b = 0; b < 8; b++)
                near_register[address ^ (1 << b)] = (address ^ (1 << b)) > int'(REG_STATUS);
        for (int k = 0; k < 256; k++)
            if (near_register[k])
                ring_write(8'(k), 8'hAA, ok);
        ring_write(REG_LAMBDA_HI, 8'h02, ok);
        read_back("after writes to unused addresses");
        ring_read(REG_ID, value, ok);
        for (int k = 0; k < 256; k++)
            if (near_register[k])
                ring_read(8'(k), value, ok);
        ring_read(8'hFF, value, ok);
        check_status("after writes to read-only addresses");

        $display("%s: normal blocks", now_text());
        for (int b = 0; b < 3; b++)
            void'(add_entry(rst + b));
        void'(add_entry(cfg + 1));
        allow_all();
        wait_done(3);

        $display("%s: both resets together in mid-fill", now_text());
        e = add_entry(cfg + 2);
        allow_all();
        beat = 100 + $urandom_range(300, 0);
        while (!(fill_entry == e && fill_beat >= beat))
            @(negedge clk);
        #(period_ns * 0.3);
        fork
            core_reset(1'b1);
            ring_reset(1'b1);
        join
        wait_done(e);
        e = add_entry(rst + 0);
        allow_all();
        wait_done(e);
        finish_run();
    endtask

    // STATUS through long core resets
    function automatic real status_age_ns();
        return STATUS_AGE_CLK * period_ns + STATUS_AGE_RING * RING_PERIOD;
    endfunction

    // Hold rst_n low for the given length and read STATUS back to back from the assertion. A read whose data byte
    // is taken more than the age limit after the assertion must show 0x00. One taken sooner may still show the
    // status from before the reset.
    task automatic status_through_reset(input int length, input bit hold_valid, input bit busy);
        real asserted;
        real released;
        real sampled;
        real latest;
        logic [7:0] previous;
        logic [7:0] value;
        int tag;
        int judged;
        bit ok;
        asserted = $realtime;
        released = asserted + length * period_ns;
        previous = {4'd0, exp_cand_error, exp_fill_error, 1'b1, busy};
        judged = 0;
        latest = 0.0;
        $display("%s: rst_n held low for %0d clk cycles with STATUS 0x%02h before it, reads past %0.1f ns must show 0x00",
                 now_text(), length, previous, status_age_ns());
        fork
            core_reset(hold_valid, 1'b1, length);
            begin
                // Post no read that could end after the release
                while ($realtime + 5 * RING_PERIOD < released) begin
                    ring_post(OP_READ, REG_STATUS, 8'h00, tag);
                    ring_wait(tag, ok);
                    value = frame_value[tag];
                    sampled = frame_taken_time[tag] - asserted;
                    if (ring_lost)
                        $display("%s: STATUS in the core reset not judged, the ring framing was lost", now_text());
                    else if (!ok)
                        fail("STATUS read in the core reset was cut off");
                    else if (frame_taken_time[tag] >= released)
                        fail("bench timing: a STATUS read meant for the core reset was sampled after the release");
                    else if (sampled <= status_age_ns()) begin
                        if (value !== previous && value !== 8'h00)
                            fail($sformatf("STATUS is 0x%02h sampled %0.1f ns into the core reset, expected 0x%02h or 0x00",
                                           value, sampled, previous));
                        else
                            $display("%s: STATUS 0x%02h sampled %0.1f ns into the core reset, within the age limit",
                                     now_text(), value, sampled);
                    end else begin
                        judged++;
                        latest = sampled;
                        if (value !== 8'h00)
                            fail($sformatf("STATUS is 0x%02h sampled %0.1f ns into the core reset (age limit %0.1f ns), expected 0x00",
                                           value, sampled, status_age_ns()));
                        else if (judged == 1)
                            $display("%s: STATUS 0x00 sampled %0.1f ns into the core reset", now_text(), sampled);
                    end
                end
            end
        join
        if (latest < status_age_ns() + 2 * RING_PERIOD)
            fail($sformatf("bench timing: no STATUS read was sampled two ring_clk cycles past the age limit in a reset of %0d clk cycles",
                           length));
        else
            $display("%s: %0d STATUS reads past the age limit, the last sampled %0.1f ns into the core reset", now_text(),
                     judged, latest);
    endtask

    // Poll STATUS after the release until CONFIG_VALID is back. The core holds the configuration within 16 clk
    // plus 12 ring_clk cycles of the release, and STATUS shows it within one more age limit.
    task automatic wait_config_valid(input bit busy_allowed);
        string allowed;
        real limit;
        real sampled;
        logic [7:0] value;
        int tag;
        int reads;
        bit ok;
        limit = CONFIG_RETURN_CLK * period_ns + CONFIG_RETURN_RING * RING_PERIOD + status_age_ns();
        allowed = busy_allowed ? "0x00 to 0x03" : "0x00 or 0x02";
        reads = 0;
        forever begin
            ring_post(OP_READ, REG_STATUS, 8'h00, tag);
            ring_wait(tag, ok);
            reads++;
            value = frame_value[tag];
            sampled = frame_taken_time[tag] - core_release_time;
            if (ring_lost || !ok) begin
                fail("STATUS poll after the core reset was cut off or lost its framing");
                return;
            end
            if (value[7:2] !== 6'd0 || (!busy_allowed && value[0] !== 1'b0)) begin
                fail($sformatf("STATUS is 0x%02h sampled %0.1f ns after the rst_n release, expected %s", value, sampled,
                               allowed));
                return;
            end
            if (value[1] === 1'b1) begin
                $display("%s: STATUS 0x%02h sampled %0.1f ns after the rst_n release, CONFIG_VALID back at read %0d",
                         now_text(), value, sampled, reads);
                return;
            end
            if (sampled > limit) begin
                fail($sformatf("CONFIG_VALID not back in STATUS sampled %0.1f ns after the rst_n release (limit %0.1f ns)",
                               sampled, limit));
                return;
            end
        end
    endtask

    // Framing fault, then a core reset of 300 clk cycles with no block, then one of 1,500 in a search
    task automatic status_through_long_resets(int cfg);
        int e;
        $display("%s: fill_last also set on fill beat 7, result taken with res_ready at 1", now_text());
        e = add_entry(cfg + 1, -1, 7);
        allow_all();
        wait_done(e);
        if (!exp_fill_error)
            fail_now("bench: the framing fault was not sent");
        check_status("after the framing fault");

        core_phase();
        status_through_reset(300, 1'b0, 1'b0);
        wait_config_valid(1'b0);
        check_status("after the long core reset cleared FILL_ERROR");

        $display("%s: core reset of 1500 clk cycles in the search of a block, valids held", now_text());
        e = add_entry(cfg + 4);
        allow_all();
        while (!(fill_done[e] && cand_done[e]))
            @(negedge clk);
        check_status($sformatf("in the search of entry %0d", e), 1);
        if (res_seen[e])
            fail_now("bench timing: the search ended before the core reset");
        core_phase();
        status_through_reset(1500, 1'b1, 1'b1);
        wait_config_valid(1'b1);
        wait_done(e);
    endtask

    task automatic run_reset_status();
        int cfg;
        load_set("config", cfg);
        run_watchdog(20.0);
        start_up();
        status_through_long_resets(cfg);
        finish_run();
    endtask

    // Clear the bookkeeping, which has no initial value of its own
    function automatic void clear_state();
        for (int e = 0; e < MAX_ENTRIES; e++) begin
            fill_started[e] = 1'b0;
            fill_done[e] = 1'b0;
            cand_header_done[e] = 1'b0;
            cand_done[e] = 1'b0;
            res_seen[e] = 1'b0;
            res_done[e] = 1'b0;
            res_block[e] = -1;
        end
        for (int tag = 0; tag < FRAMES; tag++) begin
            frame_done[tag] = 1'b0;
            frame_aborted[tag] = 1'b0;
            frame_bytes_taken[tag] = 0;
            frame_cmd[tag] = 8'd0;
        end
    endfunction

    // Run selection
    initial begin : main
        clear_state();
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        fill_valid = 1'b0;
        fill_data = '0;
        fill_last = 1'b0;
        cand_valid = 1'b0;
        cand_data = '0;
        cand_last = 1'b0;
        res_ready = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        void'($urandom(seed));
        if (test_name == "reset_both") begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end else begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
        end
        $display("%s: run %s, clk %0.3f ns, ring_clk %0.1f ns, seed %0d", now_text(), test_name, period_ns, RING_PERIOD, seed);
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "lists":        run_lists();
            "ties":         run_plain("ties");
            "edges":        run_plain("edges");
            "maxcost":      run_plain("maxcost");
            "config":       run_config();
            "order":        run_order();
            "reset_core":   run_reset_core();
            "reset_ring":   run_reset_ring();
            "reset_both":   run_reset_both();
            "reset_status": run_reset_status();
            default:        fail_now($sformatf("unknown test %s", test_name));
        endcase
    end

endmodule
