// ===========================================================================
// tb_prefix.sv  -  prefix windows and difference queue rules
// ===========================================================================

`timescale 1ns / 1ps

module tb_prefix;

    parameter int TAPS = 12;

    // =======================================================================
    // Clock, reset and knobs
    // =======================================================================

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.425 clk = ~clk;

    int seed    = 1;
    int symbols = 400;

    // =======================================================================
    // Device under test
    // =======================================================================

    logic        smp_take = 1'b0;
    logic [31:0] smp_data = '0;
    logic        smp_sym = 1'b0;
    logic        smp_pfx = 1'b0;
    logic [7:0]  cfg_win_len = 8'd64;
    logic [5:0]  cfg_win_end = 6'd8;

    logic        wr_en;
    logic        wr_first;
    logic [7:0]  wr_len;
    logic [31:0] wr_data;
    logic        close_pass;
    logic        close_fail;
    logic        drop;

    logic        q_win_ready;
    logic [7:0]  q_win_len;
    logic        q_take = 1'b0;
    logic        q_rd_en = 1'b0;
    logic [6:0]  q_rd_addr = '0;
    logic [31:0] q_rd_data;
    logic        q_release = 1'b0;
    logic        drop_unlocked = 1'b0;
    logic [1:0]  drop_win_inc;

    icf_prefix #(.TAPS (TAPS)) u_prefix (
        .clk (clk), .rst_n (rst_n),
        .smp_take (smp_take), .smp_data (smp_data), .smp_sym (smp_sym), .smp_pfx (smp_pfx),
        .cfg_win_len (cfg_win_len), .cfg_win_end (cfg_win_end),
        .wr_en (wr_en), .wr_first (wr_first), .wr_len (wr_len), .wr_data (wr_data),
        .close_pass (close_pass), .close_fail (close_fail), .drop (drop)
    );

    icf_diff_queue u_queue (
        .clk (clk), .rst_n (rst_n),
        .wr_en (wr_en), .wr_first (wr_first), .wr_len (wr_len), .wr_data (wr_data),
        .close_pass (close_pass), .close_fail (close_fail), .drop_in (drop),
        .q_win_ready (q_win_ready), .q_win_len (q_win_len), .q_take (q_take),
        .q_rd_en (q_rd_en), .q_rd_addr (q_rd_addr), .q_rd_data (q_rd_data),
        .q_release (q_release), .drop_unlocked (drop_unlocked),
        .drop_win_inc (drop_win_inc)
    );

    // =======================================================================
    // Reference model
    // =======================================================================

    int errors = 0;
    longint cycle = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Samples since reset
    logic [31:0] sample [$];

    // Per symbol
    int sym_first [$];     // index of its first sample
    int sym_p [$];
    int sym_w [$];
    int sym_e [$];
    int sym_f [$];         // -1 when unknown
    int sym_weff [$];
    int sym_tail [$];      // position of the first tail, -1 for no window
    int sym_state [$];     // 0 none, 1 armed, 2 written, 3 gone

    int current = -1;
    int position = 0;
    int in_prefix = 0;
    int model_open = -1;
    int model_visible = 0;
    int model_locked = -1;
    int model_drops = 0;
    int dut_drops = 0;
    int windows_taken = 0;
    int windows_visible = 0;
    int last_accept = -100;

    task automatic place_window(int s);
        int avail = sym_p[s] - sym_e[s];
        int weff = avail <= 0 ? 0 : (avail < sym_w[s] ? avail : sym_w[s]);
        sym_weff[s] = weff;
        if (sym_f[s] < 0) return;
        if (weff <= TAPS || avail - weff + sym_f[s] <= sym_p[s]) begin
            model_drops++;
            return;
        end
        sym_tail[s] = avail - weff + sym_f[s];
        sym_state[s] = 1;
    endtask

    task automatic model_sample(logic [31:0] data, bit sym, bit pfx);
        sample.push_back(data);
        if (sym) begin
            if (current >= 0) begin
                int t = position;
                if (in_prefix != 0) begin
                    sym_p[current] = t;
                    if (sym_f[current] >= 0) model_drops++;
                end else if (sym_state[current] == 1) begin
                    model_drops++;
                end else if (sym_state[current] == 2 && model_open == current) begin
                    if (t == sym_p[current] + sym_f[current]) begin
                        model_visible = 1;
                        windows_visible++;
                    end else begin
                        model_open = -1;
                        model_drops++;
                    end
                end
                sym_f.push_back(t - sym_p[current]);
            end else begin
                sym_f.push_back(-1);
            end
            current++;
            sym_first.push_back(sample.size() - 1);
            sym_p.push_back(0);
            sym_w.push_back(cfg_win_len);
            sym_e.push_back(cfg_win_end);
            sym_weff.push_back(0);
            sym_tail.push_back(-1);
            sym_state.push_back(0);
            position = 0;
            in_prefix = 1;
        end
        if (current < 0) return;
        if (in_prefix != 0) begin
            if (pfx) begin
                sym_p[current]++;
            end else begin
                in_prefix = 0;
                place_window(current);
            end
        end
        if (sym_state[current] == 1 && position == sym_tail[current]) begin
            if (model_open >= 0) model_drops++;
            model_open = current;
            model_visible = 0;
            sym_state[current] = 2;
        end
        position++;
    endtask

    function automatic logic [31:0] expect_diff(int s, int offset);
        int head = sym_first[s] + sym_p[s] - sym_e[s] - sym_weff[s] + offset;
        int tail = head + sym_f[s];
        int re = (int'($signed(sample[head][15:0])) - int'($signed(sample[tail][15:0]))) >>> 1;
        int im = (int'($signed(sample[head][31:16])) - int'($signed(sample[tail][31:16]))) >>> 1;
        return {16'(im), 16'(re)};
    endfunction

    // =======================================================================
    // Sample source
    // =======================================================================

    int fft_len = 96;
    int sent_symbols = 0;

    task automatic send(logic [31:0] data, bit sym, bit pfx);
        @(negedge clk);
        smp_take = 1'b1;
        smp_data = data;
        smp_sym = sym;
        smp_pfx = pfx;
        model_sample(data, sym, pfx);
        last_accept = int'(cycle);
        @(negedge clk);
        smp_take = 1'b0;
        repeat ($urandom_range(2, 5)) @(negedge clk);
        if ($urandom_range(0, 40) == 0) repeat ($urandom_range(12, 40)) @(negedge clk);
    endtask

    task automatic send_symbol();
        int p;
        int body;
        int whole = 0;
        case ($urandom_range(0, 9))
            0: p = $urandom_range(0, 12);
            1: p = $urandom_range(100, 180);
            default: p = $urandom_range(14, 60);
        endcase
        if ($urandom_range(0, 15) == 0) fft_len = 64 + 32 * $urandom_range(0, 3);
        body = fft_len;
        if ($urandom_range(0, 30) == 0) body = fft_len + $urandom_range(0, 2) - 1;
        if ($urandom_range(0, 60) == 0) whole = 1;
        for (int n = 0; n < p + body; n++) begin
            logic [31:0] data = $urandom;
            send(data, n == 0, n < p || whole != 0);
        end
        sent_symbols++;
    endtask

    // Window settings change at random times and apply from the next symbol.
    initial begin
        wait (rst_n);
        forever begin
            repeat ($urandom_range(50, 3000)) @(posedge clk);
            #2;
            cfg_win_len = 8'($urandom_range(1, 128));
            cfg_win_end = 6'($urandom_range(0, 20));
            if ($urandom_range(0, 3) == 0) cfg_win_len = 8'($urandom_range(1, 14));
        end
    end

    // =======================================================================
    // Engine
    // =======================================================================

    function automatic bit quiet();
        return cycle - last_accept > 10;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;
            dut_drops += drop_win_inc;
        end
    end

    initial begin
        wait (rst_n);
        forever begin
            @(negedge clk);
            if (!quiet()) continue;
            if (model_drops != dut_drops) begin
                fail($sformatf("drops model %0d dut %0d", model_drops, dut_drops));
                dut_drops = model_drops;
            end
            if (q_win_ready != (model_open >= 0 && model_visible != 0)) begin
                fail($sformatf("window ready %0d, model open %0d visible %0d", q_win_ready, model_open, model_visible));
            end
            if (q_win_ready && q_win_len != sym_weff[model_open]) begin
                fail($sformatf("window length %0d want %0d", q_win_len, sym_weff[model_open]));
            end
            if ($urandom_range(0, 199) == 0 && model_open >= 0) begin
                drop_unlocked = 1'b1;
                model_open = -1;
                model_drops++;
                @(negedge clk);
                drop_unlocked = 1'b0;
            end else if (q_win_ready && model_locked < 0 && $urandom_range(0, 3) == 0) begin
                fork
                    train_window();
                join_none
            end
        end
    end

    // Read data returns three cycles after its request.
    logic [2:0]  read_pipe = '0;
    logic [31:0] read_data [$];

    always @(posedge clk) begin
        if (read_pipe[2]) read_data.push_back(q_rd_data);
        read_pipe = {read_pipe[1:0], q_rd_en};
    end

    task automatic train_window();
        int s = model_open;
        int len = sym_weff[s];
        q_take = 1'b1;
        model_locked = s;
        model_open = -1;
        windows_taken++;
        @(negedge clk);
        q_take = 1'b0;
        read_data.delete();
        for (int n = 0; n < len; n++) begin
            q_rd_en = 1'b1;
            q_rd_addr = 7'(n);
            @(negedge clk);
            q_rd_en = 1'b0;
            repeat ($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 30)) @(negedge clk);
        end
        repeat (4) @(negedge clk);
        for (int n = 0; n < len; n++) begin
            if (read_data[n] != expect_diff(s, n)) begin
                fail($sformatf("symbol %0d offset %0d got %08h want %08h", s, n, read_data[n], expect_diff(s, n)));
            end
        end
        // A long hold lets newer windows fill the other half meanwhile.
        if ($urandom_range(0, 2) == 0) repeat ($urandom_range(200, 3000)) @(negedge clk);
        q_release = 1'b1;
        model_locked = -1;
        @(negedge clk);
        q_release = 1'b0;
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("symbols=%d", symbols));
        void'($urandom(seed));
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        fork
            begin
                // Samples before the first symbol start are ignored.
                repeat (7) send($urandom, 1'b0, 1'b1);
                while (sent_symbols < symbols) send_symbol();
                send($urandom, 1'b1, 1'b1);
                repeat (100) @(negedge clk);
            end
            begin
                repeat (symbols * 3000 + 20000) @(posedge clk);
                fail("watchdog");
            end
        join_any
        wait (model_locked < 0);
        repeat (20) @(negedge clk);
        if (model_drops != dut_drops) fail($sformatf("final drops model %0d dut %0d", model_drops, dut_drops));
        $display("symbols %0d visible %0d taken %0d dropped %0d", symbols, windows_visible, windows_taken, model_drops);
        if (windows_taken < 5 || model_drops < 5) fail("too few windows exercised");
        if (errors == 0) $display("PASS tb_prefix");
        else $display("FAIL tb_prefix errors %0d", errors);
        $finish;
    end

endmodule
