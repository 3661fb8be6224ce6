// ===========================================================================
// tb_predictor.sv  -  ingress and predictor against the forecast formula
// ===========================================================================

`timescale 1ns / 1ps

module tb_predictor;

    parameter int TAPS = 12;

    // =======================================================================
    // Clock, reset and knobs
    // =======================================================================

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.425 clk = ~clk;

    int seed       = 1;
    int valid_pct  = 100;
    int ready_pct  = 100;
    int samples    = 3000;
    int full_rate  = 0;

    // =======================================================================
    // Device under test
    // =======================================================================

    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [31:0] in_data = '0;
    logic        in_flag_sym = 1'b0;
    logic        in_flag_pfx = 1'b0;
    logic        in_flag_probe = 1'b0;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;
    logic        out_flag_sym;
    logic        out_flag_pfx;
    logic        out_flag_probe;
    logic        w_wr_en = 1'b0;
    logic [3:0]  w_wr_idx = '0;
    logic [35:0] w_wr_data = '0;
    logic        w_wr_last = 1'b0;
    logic        cfg_bypass = 1'b0;

    logic        smp_take;
    logic        smp_full;
    logic [31:0] smp_data;
    logic        smp_sym;
    logic        smp_pfx;
    logic        smp_probe;

    icf_ingress u_ingress (
        .clk (clk), .rst_n (rst_n),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
        .in_flag_sym (in_flag_sym), .in_flag_pfx (in_flag_pfx), .in_flag_probe (in_flag_probe),
        .out_valid (out_valid), .out_ready (out_ready),
        .smp_take (smp_take), .smp_full (smp_full), .smp_data (smp_data),
        .smp_sym (smp_sym), .smp_pfx (smp_pfx), .smp_probe (smp_probe)
    );

    icf_predictor #(.TAPS (TAPS)) u_predictor (
        .clk (clk), .rst_n (rst_n),
        .smp_take (smp_take), .smp_full (smp_full), .smp_data (smp_data),
        .smp_sym (smp_sym), .smp_pfx (smp_pfx), .smp_probe (smp_probe),
        .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data),
        .out_flag_sym (out_flag_sym), .out_flag_pfx (out_flag_pfx), .out_flag_probe (out_flag_probe),
        .w_wr_en (w_wr_en), .w_wr_idx (w_wr_idx), .w_wr_data (w_wr_data), .w_wr_last (w_wr_last),
        .cfg_bypass (cfg_bypass)
    );

    // =======================================================================
    // Reference state
    // =======================================================================

    int errors = 0;

    // Accepted samples
    logic [34:0] accepted [$];
    longint      accept_cycle [$];
    longint      accept_stalls [$];

    // Weight sets, set 0 is the reset set
    int set_re [$][TAPS];
    int set_im [$][TAPS];
    int stream_busy = 0;

    // Frame bookkeeping: per frame the expected set and bypass
    int frame_start [$];
    int frame_set [$];
    int frame_bypass [$];
    int last_sym_cycle = -1000;

    longint cycle = 0;
    longint stalls = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic int part_re(logic [34:0] word);
        return int'($signed(word[15:0]));
    endfunction

    function automatic int part_im(logic [34:0] word);
        return int'($signed(word[31:16]));
    endfunction

    function automatic logic [31:0] expect_error(int index, int set, int bypass);
        longint acc_re = 0;
        longint acc_im = 0;
        longint f_re;
        longint f_im;
        int x_re = part_re(accepted[index]);
        int x_im = part_im(accepted[index]);
        if (bypass != 0) return accepted[index][31:0];
        for (int k = 1; k <= TAPS; k++) begin
            if (index - k >= 0) begin
                longint wr = set_re[set][k-1];
                longint wi = set_im[set][k-1];
                longint xr = part_re(accepted[index-k]);
                longint xi = part_im(accepted[index-k]);
                acc_re += wr * xr + wi * xi;
                acc_im += wr * xi - wi * xr;
            end
        end
        f_re = (acc_re + 32768) >>> 16;
        f_im = (acc_im + 32768) >>> 16;
        return {16'(sat16(x_im - f_im)), 16'(sat16(x_re - f_re))};
    endfunction

    // =======================================================================
    // Sample source
    // =======================================================================

    int frame_len = 0;
    int frame_pos = 0;
    int pfx_len = 0;
    int offered = 0;
    int amplitude = 32767;

    task automatic next_offer();
        if (frame_pos >= frame_len) begin
            frame_len = $urandom_range(14, 60);
            pfx_len = $urandom_range(0, 8);
            frame_pos = 0;
            in_flag_probe = $urandom_range(0, 3) == 0;
            case ($urandom_range(0, 2))
                0: amplitude = 32767;
                1: amplitude = 2000;
                default: amplitude = 200;
            endcase
        end
        in_flag_sym = frame_pos == 0;
        in_flag_pfx = frame_pos < pfx_len;
        in_data[15:0] = 16'($urandom_range(0, 2 * amplitude) - amplitude);
        in_data[31:16] = 16'($urandom_range(0, 2 * amplitude) - amplitude);
        frame_pos++;
    endtask

    // The monitor sets taken at the posedge of a handshake.
    logic taken = 1'b0;

    initial begin
        wait (rst_n);
        forever begin
            @(negedge clk);
            if (in_valid && taken) begin
                in_valid = 1'b0;
            end
            taken = 1'b0;
            if (!in_valid && offered < samples) begin
                if (full_rate != 0 || $urandom_range(1, 100) <= valid_pct) begin
                    next_offer();
                    in_valid = 1'b1;
                    offered++;
                end
            end
        end
    end

    // =======================================================================
    // Sink
    // =======================================================================

    always @(negedge clk) begin
        if (full_rate != 0) begin
            out_ready <= 1'b1;
        end else begin
            out_ready <= $urandom_range(1, 100) <= ready_pct;
        end
    end

    // =======================================================================
    // Weight streams
    // =======================================================================

    initial begin
        int re [TAPS];
        int im [TAPS];
        int scale;
        set_re.push_back('{default: 0});
        set_im.push_back('{default: 0});
        wait (rst_n);
        repeat (200) @(negedge clk);
        forever begin
            // Some streams overlap a frame start, so that the commit has to
            // wait for the last tap, and some begin just after it.
            if ($urandom_range(0, 2) == 0) begin
                @(negedge clk iff (in_valid && in_flag_sym));
            end else if ($urandom_range(0, 1) == 0) begin
                @(posedge clk iff (in_valid && in_ready && in_flag_sym));
                repeat ($urandom_range(0, 2)) @(posedge clk);
                @(negedge clk);
            end else begin
                repeat ($urandom_range(10, 300)) @(negedge clk);
            end
            scale = ($urandom_range(0, 1) == 0) ? 131071 : 16384;
            for (int k = 0; k < TAPS; k++) begin
                re[k] = $urandom_range(0, 2 * scale) - scale;
                im[k] = $urandom_range(0, 2 * scale) - scale;
            end
            stream_busy = 1;
            for (int k = 0; k < TAPS; k++) begin
                w_wr_en = 1'b1;
                w_wr_idx = 4'(k);
                w_wr_data = {18'(im[k]), 18'(re[k])};
                w_wr_last = k == TAPS - 1;
                @(posedge clk);
                if (k == TAPS - 1) begin
                    set_re.push_back(re);
                    set_im.push_back(im);
                    stream_busy = 0;
                end
                @(negedge clk);
            end
            w_wr_en = 1'b0;
            w_wr_last = 1'b0;
        end
    end

    // Bypass changes stay clear of the commit window after a frame start.
    initial begin
        wait (rst_n);
        forever begin
            repeat ($urandom_range(100, 900)) @(negedge clk);
            if (cycle - last_sym_cycle > 40) begin
                cfg_bypass = ~cfg_bypass;
            end
        end
    end

    // =======================================================================
    // Monitor
    // =======================================================================

    int  received = 0;
    int  unstalled_since_accept = 100;
    longint last_accept = -100;
    int  first_accept_edge = -1;
    int  current_frame = -1;
    int  frame_switched = 0;
    logic        held_valid = 1'b0;
    logic        prev_stall = 1'b0;
    int          skid_accepts = 0;
    int          waiting_commits = 0;
    logic [34:0] held_word;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // Held output during a stall
            if (held_valid) begin
                if (!out_valid || {out_flag_probe, out_flag_pfx, out_flag_sym, out_data} != held_word) begin
                    fail("output changed during a stall");
                end
            end
            if (prev_stall && in_ready) fail("in_ready high in the cycle after a stall");
            if (in_valid && in_ready && out_valid && !out_ready) skid_accepts++;
            prev_stall = out_valid && !out_ready;
            held_valid = out_valid && !out_ready;
            held_word  = {out_flag_probe, out_flag_pfx, out_flag_sym, out_data};
            if (out_valid && !out_ready) stalls++;

            // Acceptance
            if (in_valid && in_ready) begin
                taken = 1'b1;
                if (first_accept_edge < 0) first_accept_edge = int'(cycle);
                if (unstalled_since_accept < 3) fail("acceptance less than four unstalled cycles after the last");
                if (full_rate != 0 && last_accept >= 0 && cycle - last_accept != 4) begin
                    fail($sformatf("full-rate spacing %0d", cycle - last_accept));
                end
                last_accept = cycle;
                unstalled_since_accept = 0;
                accepted.push_back({in_flag_probe, in_flag_pfx, in_flag_sym, in_data});
                accept_cycle.push_back(cycle);
                accept_stalls.push_back(stalls);
                if (in_flag_sym) begin
                    frame_start.push_back(accepted.size() - 1);
                    frame_set.push_back(stream_busy ? set_re.size() : set_re.size() - 1);
                    if (stream_busy != 0) waiting_commits++;
                    frame_bypass.push_back(cfg_bypass);
                    last_sym_cycle = int'(cycle);
                end
            end else if (!(out_valid && !out_ready)) begin
                unstalled_since_accept++;
            end

            // Transfer
            if (out_valid && out_ready) begin
                check_output(received);
                received++;
            end
        end
    end

    task automatic check_output(int index);
        int latency;
        int frame = -1;
        int position;
        logic [31:0] old_word;
        logic [31:0] new_word;
        int old_set = 0;
        int old_bypass = 0;
        if (index >= accepted.size()) begin
            fail("output without an accepted sample");
            return;
        end
        latency = int'(cycle - accept_cycle[index] - (stalls - accept_stalls[index]));
        if (latency != 6) fail($sformatf("sample %0d latency %0d", index, latency));
        if ({out_flag_probe, out_flag_pfx, out_flag_sym} != accepted[index][34:32]) begin
            fail($sformatf("sample %0d flags", index));
        end

        for (int f = 0; f < frame_start.size(); f++) begin
            if (frame_start[f] <= index) frame = f;
        end
        if (frame > 0) begin
            old_set = frame_set[frame-1];
            old_bypass = frame_bypass[frame-1];
        end
        if (frame < 0) begin
            new_word = expect_error(index, 0, 0);
            if (out_data != new_word) fail($sformatf("sample %0d before the first frame", index));
            return;
        end
        position = index - frame_start[frame];
        if (frame != current_frame) begin
            current_frame = frame;
            frame_switched = 0;
        end
        old_word = expect_error(index, old_set, old_bypass);
        // The set that the frame waits for is still being streamed.
        if (frame_set[frame] >= set_re.size()) begin
            if (position >= 7) fail($sformatf("sample %0d pos %0d before its set completed", index, position));
            if (out_data != old_word) fail($sformatf("sample %0d pos %0d switched early", index, position));
            return;
        end
        new_word = expect_error(index, frame_set[frame], frame_bypass[frame]);
        if (position == 0) begin
            if (out_data != old_word) fail($sformatf("sample %0d frame start uses new set", index));
        end else if (position >= 7 || frame_switched != 0) begin
            if (out_data != new_word) begin
                fail($sformatf("sample %0d pos %0d got %08h want %08h (set %0d bypass %0d)",
                               index, position, out_data, new_word, frame_set[frame], frame_bypass[frame]));
            end
        end else if (out_data == new_word && new_word != old_word) begin
            frame_switched = 1;
        end else if (out_data == new_word) begin
        end else if (out_data != old_word) begin
            fail($sformatf("sample %0d pos %0d matches neither set", index, position));
        end
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("valid_pct=%d", valid_pct));
        void'($value$plusargs("ready_pct=%d", ready_pct));
        void'($value$plusargs("samples=%d", samples));
        void'($value$plusargs("full_rate=%d", full_rate));
        void'($urandom(seed));
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        fork
            begin
                wait (received == samples);
                repeat (20) @(posedge clk);
            end
            begin
                repeat (samples * 200 + 10000) @(posedge clk);
                fail("watchdog");
            end
        join_any
        if (full_rate != 0 && first_accept_edge != 2) fail($sformatf("first acceptance at edge %0d after reset", first_accept_edge));
        if (accepted.size() != received) fail("samples accepted and returned differ");
        $display("sets %0d frames %0d samples %0d stalls %0d accepted in a stall %0d waiting commits %0d",
                 set_re.size(), frame_start.size(), received, stalls, skid_accepts, waiting_commits);
        if (waiting_commits == 0) fail("no commit had to wait for a weight set");
        if (ready_pct < 100 && valid_pct < 50 && skid_accepts == 0) fail("no acceptance in a stalled cycle");
        if (errors == 0) $display("PASS tb_predictor");
        else $display("FAIL tb_predictor errors %0d", errors);
        $finish;
    end

endmodule
