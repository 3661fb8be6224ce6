// ===========================================================================
// tb_top.sv  -  top-level wiring, reset release and sample latency
// ===========================================================================

`timescale 1ns / 1ps

module tb_top;

    parameter int TAPS = 12;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    always #4.425 clk = ~clk;
    always #12.5 reg_clk = ~reg_clk;

    int seed = 1;
    int train = 0;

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
    logic        out_ready = 1'b1;
    logic [31:0] out_data;
    logic        out_flag_sym;
    logic        out_flag_pfx;
    logic        out_flag_probe;
    logic        reg_req = 1'b0;
    logic        reg_ack;
    logic        reg_write = 1'b0;
    logic [4:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic [15:0] reg_rdata;
    logic [7:0]  scan_out;

    icf #(.TAPS (TAPS)) dut (
        .clk (clk), .rst_n (rst_n),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
        .in_flag_sym (in_flag_sym), .in_flag_pfx (in_flag_pfx), .in_flag_probe (in_flag_probe),
        .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data),
        .out_flag_sym (out_flag_sym), .out_flag_pfx (out_flag_pfx), .out_flag_probe (out_flag_probe),
        .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_ack (reg_ack),
        .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
        .scan_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    // =======================================================================
    // Checks
    // =======================================================================

    int errors = 0;
    longint edges = 0;
    longint stalls = 0;
    int first_accept = -1;
    logic [34:0] accepted [$];
    longint accept_edge [$];
    longint accept_stalls [$];
    int received = 0;
    bit stall_phase = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) $display("ERROR edge %0d: %s", edges, text);
    endtask

    int latency;
    int changed = 0;

    // Weight sets seen on the engine's stream, set 0 is the reset set
    int set_re [$][TAPS];
    int set_im [$][TAPS];
    int stream_re [TAPS];
    int stream_im [TAPS];
    int stream_busy = 0;
    int frame_start [$];
    int frame_set [$];
    int current_frame = -1;
    int frame_switched = 0;

    initial begin
        set_re.push_back('{default: 0});
        set_im.push_back('{default: 0});
    end

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic logic [31:0] expect_error(int index, int set);
        longint acc_re = 0;
        longint acc_im = 0;
        longint x_re = int'($signed(accepted[index][15:0]));
        longint x_im = int'($signed(accepted[index][31:16]));
        for (int k = 1; k <= TAPS; k++) begin
            if (index - k >= 0) begin
                longint wr = set_re[set][k-1];
                longint wi = set_im[set][k-1];
                longint xr = int'($signed(accepted[index-k][15:0]));
                longint xi = int'($signed(accepted[index-k][31:16]));
                acc_re += wr * xr + wi * xi;
                acc_im += wr * xi - wi * xr;
            end
        end
        return {16'(sat16(x_im - ((acc_im + 32768) >>> 16))), 16'(sat16(x_re - ((acc_re + 32768) >>> 16)))};
    endfunction

    task automatic check_data(int index);
        int frame = -1;
        int position;
        logic [31:0] old_word;
        logic [31:0] new_word;
        for (int f = 0; f < frame_start.size(); f++) begin
            if (frame_start[f] <= index) frame = f;
        end
        if (frame < 0) begin
            if (out_data != accepted[index][31:0]) fail($sformatf("sample %0d before the first frame", index));
            return;
        end
        position = index - frame_start[frame];
        if (frame != current_frame) begin
            current_frame = frame;
            frame_switched = 0;
        end
        old_word = expect_error(index, frame > 0 ? frame_set[frame-1] : 0);
        if (frame_set[frame] >= set_re.size()) begin
            if (position >= 7 || out_data != old_word) fail($sformatf("sample %0d set not complete", index));
            return;
        end
        new_word = expect_error(index, frame_set[frame]);
        if (position == 0) begin
            if (out_data != old_word) fail($sformatf("sample %0d frame start uses new set", index));
        end else if (position >= 7 || frame_switched != 0) begin
            if (out_data != new_word) begin
                fail($sformatf("sample %0d pos %0d got %08h want %08h set %0d", index, position, out_data, new_word, frame_set[frame]));
            end
        end else if (out_data == new_word) begin
            if (new_word != old_word) frame_switched = 1;
        end else if (out_data != old_word) begin
            fail($sformatf("sample %0d pos %0d matches neither set", index, position));
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            edges++;
            if (out_valid && !out_ready) stalls++;

            // Weight stream, tap n+1 at index n
            if (dut.w_wr_en) begin
                stream_busy = !dut.w_wr_last;
                stream_re[dut.w_wr_idx] = int'($signed(dut.w_wr_data[17:0]));
                stream_im[dut.w_wr_idx] = int'($signed(dut.w_wr_data[35:18]));
                if (dut.w_wr_last) begin
                    set_re.push_back(stream_re);
                    set_im.push_back(stream_im);
                end
            end

            if (in_valid && in_ready) begin
                if (first_accept < 0) first_accept = int'(edges);
                accepted.push_back({in_flag_probe, in_flag_pfx, in_flag_sym, in_data});
                accept_edge.push_back(edges);
                accept_stalls.push_back(stalls);
                if (in_flag_sym) begin
                    frame_start.push_back(accepted.size() - 1);
                    frame_set.push_back(stream_busy ? set_re.size() : set_re.size() - 1);
                end
            end
            if (out_valid && out_ready) begin
                latency = int'(edges - accept_edge[received] - (stalls - accept_stalls[received]));
                if (latency != 6) fail($sformatf("sample %0d latency %0d", received, latency));
                if ({out_flag_probe, out_flag_pfx, out_flag_sym} != accepted[received][34:32]) begin
                    fail($sformatf("sample %0d flags", received));
                end
                if (out_data != accepted[received][31:0]) changed++;
                if (train != 0) begin
                    check_data(received);
                end else if (out_data != accepted[received][31:0]) begin
                    fail($sformatf("sample %0d returned %08h sent %08h", received, out_data, accepted[received][31:0]));
                end
                received++;
            end
        end
    end

    always @(negedge clk) begin
        out_ready <= stall_phase ? ($urandom_range(0, 2) != 0) : 1'b1;
    end

    // =======================================================================
    // Register access
    // =======================================================================

    task automatic reg_access(bit write, logic [4:0] addr, logic [15:0] data, output logic [15:0] value);
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        @(posedge reg_clk iff reg_ack);
        value = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        @(posedge reg_clk iff !reg_ack);
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    initial begin
        logic [15:0] value;
        int position = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("train=%d", train));
        void'($urandom(seed));
        in_valid = 1'b1;
        repeat (20) @(posedge clk);
        reg_rst_n = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b1;

        // Without training the output must equal the input.
        fork
            begin
                reg_access(1'b1, 5'h01, train != 0 ? 16'h0007 : 16'h0000, value);
                reg_access(1'b0, 5'h00, 16'h0000, value);
            end
        join_none
        wait (reg_req && reg_ack && reg_addr == 5'h00);
        #1;
        if (reg_rdata != 16'(TAPS)) fail($sformatf("INFO reads %04h", reg_rdata));

        for (int n = 0; n < 3000; n++) begin
            if (n == 1500) stall_phase = 1;
            in_flag_sym = position == 0;
            in_flag_pfx = position < 40;
            in_flag_probe = position == 0 && $urandom_range(0, 3) == 0;
            in_data = $urandom;
            @(posedge clk iff in_ready);
            @(negedge clk);
            position = position == 167 ? 0 : position + 1;
        end
        in_valid = 1'b0;
        repeat (200) @(posedge clk);
        if (first_accept != 4) fail($sformatf("first acceptance at edge %0d after rst_n rose", first_accept));
        if (received != accepted.size()) fail("samples lost");
        if (scan_out !== 8'd0) fail("scan_out not tied low");
        $display("samples %0d stalls %0d weight sets %0d changed %0d", received, stalls, set_re.size() - 1, changed);
        if (train != 0 && (set_re.size() < 3 || changed < 100)) fail("too little training seen");
        if (errors == 0) $display("PASS tb_top");
        else $display("FAIL tb_top errors %0d", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL tb_top watchdog");
        $finish;
    end

endmodule
