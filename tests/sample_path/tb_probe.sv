// ===========================================================================
// tb_probe.sv  -  probe capture, buffer choice and drops
// ===========================================================================

`timescale 1ns / 1ps

module tb_probe;

    parameter int TAPS = 12;

    // =======================================================================
    // Clock, reset and knobs
    // =======================================================================

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.425 clk = ~clk;

    int seed    = 1;
    int symbols = 120;

    // =======================================================================
    // Device under test
    // =======================================================================

    logic        smp_take = 1'b0;
    logic [31:0] smp_data = '0;
    logic        smp_sym = 1'b0;
    logic        smp_pfx = 1'b0;
    logic        smp_probe = 1'b0;

    logic        p_new;
    logic [10:0] p_new_len;
    logic        p_held;
    logic [10:0] p_held_len;
    logic        p_take_new = 1'b0;
    logic        p_take_held = 1'b0;
    logic        p_rd_en = 1'b0;
    logic [10:0] p_rd_addr = '0;
    logic [31:0] p_rd_data;
    logic        p_release = 1'b0;
    logic [1:0]  drop_probe_inc;

    icf_probe #(.TAPS (TAPS)) u_probe (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .smp_take (smp_take), .smp_data (smp_data), .smp_sym (smp_sym),
        .smp_pfx (smp_pfx), .smp_probe (smp_probe),
        .p_new (p_new), .p_new_len (p_new_len), .p_held (p_held), .p_held_len (p_held_len),
        .p_take_new (p_take_new), .p_take_held (p_take_held),
        .p_rd_en (p_rd_en), .p_rd_addr (p_rd_addr), .p_rd_data (p_rd_data),
        .p_release (p_release), .drop_probe_inc (drop_probe_inc)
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

    logic [31:0] sample [$];

    // Buffers 0 (A) and 1 (B): first sample index and length of what they hold
    int buf_first [2];
    int buf_len [2];

    int newest = -1;
    int newest_new = 0;
    int source = -1;
    int capture = -1;
    int capture_count = 0;
    int waiting = 0;
    int model_drops = 0;
    int dut_drops = 0;
    int captures = 0;
    int full_captures = 0;
    int takes_new = 0;
    int takes_held = 0;
    int refusals = 0;
    int last_accept = -100;

    task automatic complete_capture(int len);
        if (len <= TAPS) begin
            model_drops++;
        end else begin
            if (newest >= 0 && newest_new != 0) model_drops++;
            newest = capture;
            newest_new = 1;
            buf_len[capture] = len;
            captures++;
            if (len == 1536) full_captures++;
        end
        capture = -1;
    endtask

    task automatic start_capture();
        bit busy0 = newest == 0 || source == 0;
        bit busy1 = newest == 1 || source == 1;
        waiting = 0;
        if (busy0 && busy1) begin
            model_drops++;
            refusals++;
            return;
        end
        capture = busy0 ? 1 : 0;
        buf_first[capture] = sample.size() - 1;
        capture_count = 1;
    endtask

    task automatic model_sample(logic [31:0] data, bit sym, bit pfx, bit probe);
        sample.push_back(data);
        if (sym) begin
            if (capture >= 0) complete_capture(capture_count);
            waiting = 0;
            if (probe && !pfx) start_capture();
            else if (probe) waiting = 1;
        end else if (waiting != 0 && !pfx) begin
            start_capture();
        end else if (capture >= 0) begin
            capture_count++;
            if (capture_count == 1536) complete_capture(1536);
        end
    endtask

    // =======================================================================
    // Sample source
    // =======================================================================

    int sent_symbols = 0;

    task automatic send(logic [31:0] data, bit sym, bit pfx, bit probe);
        @(negedge clk);
        smp_take = 1'b1;
        smp_data = data;
        smp_sym = sym;
        smp_pfx = pfx;
        smp_probe = probe;
        model_sample(data, sym, pfx, probe);
        last_accept = int'(cycle);
        @(negedge clk);
        smp_take = 1'b0;
        repeat ($urandom_range(2, 4)) @(negedge clk);
        if ($urandom_range(0, 60) == 0) repeat ($urandom_range(12, 40)) @(negedge clk);
    endtask

    task automatic send_symbol();
        int p = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 24);
        int body;
        bit probe = $urandom_range(0, 1);
        case ($urandom_range(0, 9))
            0: body = $urandom_range(1, TAPS + 2);
            1: body = $urandom_range(1530, 1700);
            default: body = $urandom_range(30, 300);
        endcase
        for (int n = 0; n < p + body; n++) begin
            // Flags on later samples have no effect.
            bit late_probe = n > 0 && $urandom_range(0, 7) == 0;
            bit late_pfx = n >= p && $urandom_range(0, 15) == 0 && n > p;
            send($urandom, n == 0, n < p || late_pfx, (n == 0 && probe) || late_probe);
        end
        sent_symbols++;
    endtask

    // =======================================================================
    // Engine
    // =======================================================================

    function automatic bit quiet();
        return cycle - last_accept > 10;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;
            dut_drops += drop_probe_inc;
        end
    end

    logic [2:0]  read_pipe = '0;
    logic [31:0] read_data [$];

    always @(posedge clk) begin
        if (read_pipe[2]) read_data.push_back(p_rd_data);
        read_pipe = {read_pipe[1:0], p_rd_en};
    end

    int stretch_offset = 0;

    task automatic train(bit take_new);
        int b = newest;
        int first;
        int len;
        if (take_new) begin
            p_take_new = 1'b1;
            newest_new = 0;
            first = 0;
            len = buf_len[b];
            stretch_offset = 0;
            takes_new++;
        end else begin
            p_take_held = 1'b1;
            len = $urandom_range(1, buf_len[b]);
            first = $urandom_range(0, buf_len[b] - len);
            takes_held++;
        end
        source = b;
        @(negedge clk);
        p_take_new = 1'b0;
        p_take_held = 1'b0;
        read_data.delete();
        for (int n = 0; n < len; n++) begin
            p_rd_en = 1'b1;
            p_rd_addr = 11'(first + n);
            @(negedge clk);
            p_rd_en = 1'b0;
            if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 20)) @(negedge clk);
        end
        repeat (4) @(negedge clk);
        for (int n = 0; n < len; n++) begin
            logic [31:0] want = sample[buf_first[b] + first + n];
            if (read_data[n] != want) begin
                fail($sformatf("buffer %0d offset %0d got %08h want %08h", b, first + n, read_data[n], want));
            end
        end
        // A long hold keeps the buffer busy while newer probes arrive.
        if ($urandom_range(0, 2) == 0) repeat ($urandom_range(500, 8000)) @(negedge clk);
        p_release = 1'b1;
        source = -1;
        @(negedge clk);
        p_release = 1'b0;
    endtask

    initial begin
        wait (rst_n);
        forever begin
            @(negedge clk);
            if (!quiet()) continue;
            if (model_drops != dut_drops) begin
                fail($sformatf("drops model %0d dut %0d", model_drops, dut_drops));
                dut_drops = model_drops;
            end
            if (p_new != (newest >= 0 && newest_new != 0) || p_held != (newest >= 0 && newest_new == 0)) begin
                fail($sformatf("new %0d held %0d, model newest %0d new %0d", p_new, p_held, newest, newest_new));
            end
            if (p_new && p_new_len != buf_len[newest]) fail("new length");
            if (p_held && p_held_len != buf_len[newest]) fail("held length");
            if (source < 0 && newest >= 0 && $urandom_range(0, 30) == 0) begin
                train(newest_new != 0);
            end
        end
    end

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
                while (sent_symbols < symbols) send_symbol();
                send($urandom, 1'b1, 1'b0, 1'b0);
                repeat (100) @(negedge clk);
            end
            begin
                repeat (symbols * 12000 + 20000) @(posedge clk);
                fail("watchdog");
            end
        join_any
        wait (source < 0);
        repeat (20) @(negedge clk);
        if (model_drops != dut_drops) fail($sformatf("final drops model %0d dut %0d", model_drops, dut_drops));
        $display("symbols %0d captures %0d full %0d new takes %0d held takes %0d refused %0d drops %0d",
                 symbols, captures, full_captures, takes_new, takes_held, refusals, model_drops);
        if (takes_new < 3 || takes_held < 3 || refusals < 1 || full_captures < 1) fail("too few cases exercised");
        if (errors == 0) $display("PASS tb_probe");
        else $display("FAIL tb_probe errors %0d", errors);
        $finish;
    end

endmodule
