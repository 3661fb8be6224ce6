// ===========================================================================
// reg_port_tb.sv  -  register port and register file unit testbench
// ===========================================================================

`timescale 1ns/1ps

module reg_port_tb;

    // =====================================================================
    // Random numbers
    // =====================================================================

    // A local xorshift generator keeps a seed's run identical in every
    // simulator.
    logic [31:0] rng_state = 32'h2545F491;

    function automatic logic [31:0] rand32();
        logic [31:0] x;
        x = rng_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rng_state = x;
        return x;
    endfunction

    function automatic int rand_below(int n);
        return int'(rand32() % n);
    endfunction

    // =====================================================================
    // Clocks
    // =====================================================================

    localparam real CLK_PERIOD     = 8.85;
    localparam real REG_CLK_PERIOD = 25.0;

    logic clk     = 1'b0;
    logic reg_clk = 1'b0;
    real  clk_phase;
    real  reg_clk_phase;
    int   seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng_state = rng_state ^ (32'(seed) * 32'h9E3779B9);
        repeat (8) void'(rand32());
        clk_phase     = real'(rand_below(8850)) / 1000.0;
        reg_clk_phase = real'(rand_below(25000)) / 1000.0;
        fork
            begin
                #(clk_phase);
                forever #(CLK_PERIOD / 2.0) clk = ~clk;
            end
            begin
                #(reg_clk_phase);
                forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
            end
        join_none
    end

    // =====================================================================
    // Devices
    // =====================================================================

    logic        rst_raw_n     = 1'b1;
    logic        reg_rst_raw_n = 1'b1;
    wire         core_rst_n;
    wire         reg_rst_n;
    wire         bypass_rst_n;

    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [4:0]  reg_addr  = 5'd0;
    logic [15:0] reg_wdata = 16'd0;
    wire         reg_ack;
    wire  [15:0] reg_rdata;

    wire         acc_take;
    wire         acc_write;
    wire  [4:0]  acc_addr;
    wire  [15:0] acc_wdata;
    wire  [15:0] acc_rdata;

    wire         cfg_train;
    wire         cfg_pfx_src;
    wire         cfg_probe_src;
    wire         cfg_bypass;
    wire  [15:0] cfg_lambda;
    wire  [7:0]  cfg_win_len;
    wire  [5:0]  cfg_win_end;
    wire         reseed_req;
    wire         force_abort;

    logic        force_abort_ack = 1'b0;
    logic        ev_update       = 1'b0;
    logic        ev_reseed       = 1'b0;
    logic        busy            = 1'b0;
    logic        win_ready       = 1'b0;
    logic        probe_held      = 1'b0;
    logic [1:0]  drop_win_inc    = 2'd0;
    logic [1:0]  drop_probe_inc  = 2'd0;

    icf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_raw_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    icf_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_raw_n),
        .scan_mode (1'b0),
        .rst_out_n (reg_rst_n)
    );

    icf_reset_sync u_bypass_reset (
        .clk       (clk),
        .rst_in_n  (rst_raw_n),
        .scan_mode (1'b1),
        .rst_out_n (bypass_rst_n)
    );

    icf_reg_port u_port (
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .acc_take   (acc_take),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_rdata  (acc_rdata)
    );

    icf_regs #(
        .TAPS (12)
    ) u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .acc_take        (acc_take),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_rdata       (acc_rdata),
        .cfg_train       (cfg_train),
        .cfg_pfx_src     (cfg_pfx_src),
        .cfg_probe_src   (cfg_probe_src),
        .cfg_bypass      (cfg_bypass),
        .cfg_lambda      (cfg_lambda),
        .cfg_win_len     (cfg_win_len),
        .cfg_win_end     (cfg_win_end),
        .reseed_req      (reseed_req),
        .force_abort     (force_abort),
        .force_abort_ack (force_abort_ack),
        .ev_update       (ev_update),
        .ev_reseed       (ev_reseed),
        .busy            (busy),
        .win_ready       (win_ready),
        .probe_held      (probe_held),
        .drop_win_inc    (drop_win_inc),
        .drop_probe_inc  (drop_probe_inc)
    );

    logic gate_enable      = 1'b0;
    logic gate_test_enable = 1'b0;
    wire  gated_clk;

    icf_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test_enable),
        .gated_clk   (gated_clk)
    );

    // =====================================================================
    // Error reporting
    // =====================================================================

    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %0t: %s", $time, text);
    endtask

    initial begin
        #20_000_000;
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
    end

    // =====================================================================
    // Register model
    // =====================================================================

    localparam [4:0] A_INFO     = 5'h00;
    localparam [4:0] A_CTRL     = 5'h01;
    localparam [4:0] A_LAMBDA   = 5'h02;
    localparam [4:0] A_WIN_LEN  = 5'h03;
    localparam [4:0] A_WIN_END  = 5'h04;
    localparam [4:0] A_RESEED   = 5'h05;
    localparam [4:0] A_STATUS   = 5'h06;
    localparam [4:0] A_TEST     = 5'h07;
    localparam [4:0] A_CNT_UPD  = 5'h08;
    localparam [4:0] A_CNT_RSD  = 5'h09;
    localparam [4:0] A_CNT_DWIN = 5'h0A;
    localparam [4:0] A_CNT_DPRB = 5'h0B;

    logic [3:0]  m_ctrl;
    logic [15:0] m_lambda;
    logic [7:0]  m_win_len;
    logic [5:0]  m_win_end;
    logic        m_force;
    logic        m_reseed;
    logic [15:0] m_cnt [4];

    function automatic logic [15:0] reset_value(logic [4:0] addr);
        case (addr)
            A_INFO:    return 16'd12;
            A_CTRL:    return 16'h0007;
            A_LAMBDA:  return 16'hFD71;
            A_WIN_LEN: return 16'h0040;
            A_WIN_END: return 16'h0008;
            default:   return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] clamp(logic [4:0] addr, logic [15:0] value);
        case (addr)
            A_CTRL:    return {12'd0, value[3:0]};
            A_LAMBDA:  return value < 16'hF000 ? 16'hF000 : (value > 16'hFF00 ? 16'hFF00 : value);
            A_WIN_LEN: return value == 16'd0 ? 16'd1 : (value > 16'd128 ? 16'd128 : value);
            A_WIN_END: return value > 16'd63 ? 16'd63 : value;
            default:   return value;
        endcase
    endfunction

    function automatic logic [15:0] model_read(logic [4:0] addr);
        case (addr)
            A_INFO:     return 16'd12;
            A_CTRL:     return {12'd0, m_ctrl};
            A_LAMBDA:   return m_lambda;
            A_WIN_LEN:  return {8'd0, m_win_len};
            A_WIN_END:  return {10'd0, m_win_end};
            A_STATUS:   return {13'd0, win_ready, probe_held, busy};
            A_TEST:     return {15'd0, m_force};
            A_CNT_UPD:  return m_cnt[0];
            A_CNT_RSD:  return m_cnt[1];
            A_CNT_DWIN: return m_cnt[2];
            A_CNT_DPRB: return m_cnt[3];
            default:    return 16'd0;
        endcase
    endfunction

    // =====================================================================
    // Host intent and core-side monitor
    // =====================================================================

    logic        h_write;
    logic [4:0]  h_addr;
    logic [15:0] h_wdata;
    int          h_takes;
    realtime     h_take_time;
    logic [15:0] h_take_rdata;
    int          total_takes = 0;
    int          clk_edges = 0;
    bit          armed     = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (armed && !core_rst_n) begin
            m_ctrl    = 4'h7;
            m_lambda  = 16'hFD71;
            m_win_len = 8'h40;
            m_win_end = 6'h08;
            m_force   = 1'b0;
            m_reseed  = 1'b0;
            for (int i = 0; i < 4; i++)
                m_cnt[i] = 16'd0;
            if (acc_take)
                fail("access taken in core reset");
        end else if (armed) begin
            if ({cfg_bypass, cfg_probe_src, cfg_pfx_src, cfg_train} !== m_ctrl)
                fail($sformatf("CTRL outputs %b expected %b",
                     {cfg_bypass, cfg_probe_src, cfg_pfx_src, cfg_train}, m_ctrl));
            if (cfg_lambda !== m_lambda)
                fail($sformatf("cfg_lambda %h expected %h", cfg_lambda, m_lambda));
            if (cfg_win_len !== m_win_len)
                fail($sformatf("cfg_win_len %h expected %h", cfg_win_len, m_win_len));
            if (cfg_win_end !== m_win_end)
                fail($sformatf("cfg_win_end %h expected %h", cfg_win_end, m_win_end));
            if (reseed_req !== m_reseed)
                fail($sformatf("reseed_req %b expected %b", reseed_req, m_reseed));
            if (force_abort !== m_force)
                fail($sformatf("force_abort %b expected %b", force_abort, m_force));

            m_reseed = 1'b0;
            if (acc_take) begin
                total_takes++;
                h_takes++;
                h_take_time  = $realtime;
                h_take_rdata = acc_rdata;
                if (h_takes > 1)
                    fail("one request taken twice");
                if (acc_write !== h_write || acc_addr !== h_addr ||
                    (h_write && acc_wdata !== h_wdata))
                    fail($sformatf("torn access: write %b addr %h data %h, host %b %h %h",
                         acc_write, acc_addr, acc_wdata, h_write, h_addr, h_wdata));
                if (acc_rdata !== model_read(acc_addr))
                    fail($sformatf("acc_rdata %h at %h expected %h",
                         acc_rdata, acc_addr, model_read(acc_addr)));
                if (acc_write) begin
                    case (acc_addr)
                        A_CTRL:    m_ctrl    = acc_wdata[3:0];
                        A_LAMBDA:  m_lambda  = clamp(A_LAMBDA, acc_wdata);
                        A_WIN_LEN: m_win_len = 8'(clamp(A_WIN_LEN, acc_wdata));
                        A_WIN_END: m_win_end = 6'(clamp(A_WIN_END, acc_wdata));
                        A_RESEED:  m_reseed  = acc_wdata[0];
                        default:   ;
                    endcase
                end
            end

            if (acc_take && acc_write && acc_addr == A_TEST)
                m_force = acc_wdata[0];
            else if (force_abort_ack)
                m_force = 1'b0;

            m_cnt[0] = m_cnt[0] + 16'(ev_update);
            m_cnt[1] = m_cnt[1] + 16'(ev_reseed);
            m_cnt[2] = m_cnt[2] + 16'(drop_win_inc);
            m_cnt[3] = m_cnt[3] + 16'(drop_probe_inc);
        end
    end

    always @(posedge clk)
        clk_edges++;

    // =====================================================================
    // Port-side monitor
    // =====================================================================

    logic        prev_ack     = 1'b0;
    logic [15:0] prev_rdata   = 16'd0;
    bit          reset_between = 1'b0;
    realtime     max_ack_delay = 0;

    always @(negedge reg_rst_n)
        reset_between = 1'b1;

    // The acknowledge crosses in three reg_clk edges at most.
    always @(posedge reg_ack) begin
        if (armed) begin
            if ($realtime - h_take_time > max_ack_delay)
                max_ack_delay = $realtime - h_take_time;
            if ($realtime - h_take_time > 3.0 * REG_CLK_PERIOD)
                fail($sformatf("acknowledge %0.2f ns after the take", $realtime - h_take_time));
        end
    end

    always @(posedge reg_clk) begin
        if (!armed)
            reset_between = 1'b1;
        if (!reg_rst_raw_n && (reg_ack !== 1'b0 || reg_rdata !== 16'd0))
            fail("reg_ack or reg_rdata not cleared in port reset");
        if (prev_ack && reg_ack && reg_rdata !== prev_rdata)
            fail("reg_rdata changed while reg_ack high");
        if (!(!prev_ack && reg_ack) && !reset_between && reg_rdata !== prev_rdata)
            fail("reg_rdata changed without an acknowledge");
        if (reset_between && reg_rst_n && reg_rdata !== 16'd0 && !(!prev_ack && reg_ack))
            fail("reg_rdata not cleared by port reset");
        prev_ack   = reg_ack;
        prev_rdata = reg_rdata;
        if (reg_rst_n)
            reset_between = 1'b0;
    end

    // =====================================================================
    // Engine-side stimulus
    // =====================================================================

    bit engine_on   = 1'b0;
    bit engine_full = 1'b0;
    bit ack_request = 1'b0;
    bit ack_hold    = 1'b0;

    always @(posedge clk) begin
        #1;
        if (engine_full) begin
            ev_update      = 1'b1;
            ev_reseed      = 1'b1;
            drop_win_inc   = 2'd2;
            drop_probe_inc = 2'd2;
        end else if (engine_on) begin
            ev_update       = rand_below(4) == 0;
            ev_reseed       = rand_below(8) == 0;
            drop_win_inc    = 2'(rand_below(3));
            drop_probe_inc  = 2'(rand_below(3));
            force_abort_ack = rand_below(16) == 0;
            if (rand_below(8) == 0) busy = ~busy;
            if (rand_below(8) == 0) win_ready = ~win_ready;
            if (rand_below(8) == 0) probe_held = ~probe_held;
        end else begin
            ev_update       = 1'b0;
            ev_reseed       = 1'b0;
            drop_win_inc    = 2'd0;
            drop_probe_inc  = 2'd0;
            force_abort_ack = ack_request | ack_hold;
            ack_request     = 1'b0;
        end
    end

    // =====================================================================
    // Host
    // =====================================================================

    bit      host_abort = 1'b0;
    event    req_raised;
    realtime req_time;
    int      accesses = 0;
    int      max_req_to_ack = 0;
    int      max_ack_to_idle = 0;
    int      min_req_to_ack = 0;
    int      min_ack_to_idle = 0;
    bit      measure = 1'b0;
    bit      eager   = 1'b0;

    // One four-phase access. A port reset aborts it, as it resets the host.
    task automatic access(input bit write, input logic [4:0] addr, input logic [15:0] wdata,
                          output logic [15:0] rdata, output bit acked);
        int cycles;
        acked = 1'b0;
        rdata = 16'd0;
        @(posedge reg_clk);
        #1;
        if (host_abort)
            return;
        // An eager host raises the next request before the last acknowledge
        // has fallen, and then waits for it to fall.
        while (!eager && reg_ack !== 1'b0 && !host_abort)
            @(posedge reg_clk);
        #1;
        h_write   = write;
        h_addr    = addr;
        h_wdata   = wdata;
        h_takes   = 0;
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = wdata;
        reg_req   = 1'b1;
        req_time  = $realtime;
        -> req_raised;
        accesses++;

        cycles = 0;
        while (eager && reg_ack !== 1'b0 && !host_abort) begin
            @(posedge reg_clk);
            if (++cycles > 400) begin
                fail("acknowledge of the last access stuck high");
                break;
            end
        end
        while (!acked && !host_abort) begin
            @(posedge reg_clk);
            cycles++;
            if (reg_ack === 1'b1 && !host_abort) begin
                acked = 1'b1;
                rdata = reg_rdata;
            end else if (cycles > 400) begin
                fail("no acknowledge");
                break;
            end
        end
        if (acked && measure && !eager && cycles > max_req_to_ack)
            max_req_to_ack = cycles;
        if (acked && measure && !eager && (min_req_to_ack == 0 || cycles < min_req_to_ack))
            min_req_to_ack = cycles;
        if (acked && h_takes != 1)
            fail("acknowledge without exactly one take");
        #1;
        reg_req   = 1'b0;
        reg_write = 1'(rand32());
        reg_addr  = 5'(rand32());
        reg_wdata = 16'(rand32());

        cycles = 0;
        while (!host_abort && !eager) begin
            @(posedge reg_clk);
            cycles++;
            if (reg_ack === 1'b0)
                break;
            if (cycles > 400) begin
                fail("acknowledge stuck high");
                break;
            end
        end
        if (acked && measure && !eager && cycles > max_ack_to_idle)
            max_ack_to_idle = cycles;
        if (acked && measure && !eager && (min_ack_to_idle == 0 || cycles < min_ack_to_idle))
            min_ack_to_idle = cycles;
        while (host_abort)
            @(posedge reg_clk);
    endtask

    task automatic host_read(input logic [4:0] addr, output logic [15:0] rdata);
        bit acked;
        access(1'b0, addr, 16'(rand32()), rdata, acked);
        if (!acked)
            fail("read not acknowledged");
    endtask

    task automatic host_write(input logic [4:0] addr, input logic [15:0] wdata);
        bit acked;
        logic [15:0] unused;
        access(1'b1, addr, wdata, unused, acked);
        if (!acked)
            fail("write not acknowledged");
    endtask

    task automatic expect_read(input logic [4:0] addr, input logic [15:0] expected);
        logic [15:0] value;
        host_read(addr, value);
        if (value !== expected)
            fail($sformatf("read %h gave %h expected %h", addr, value, expected));
    endtask

    // =====================================================================
    // Resets
    // =====================================================================

    realtime core_reset_fall;
    realtime core_reset_rise;
    int      edges_at_release;

    task automatic pulse_core_reset(input realtime length);
        rst_raw_n       = 1'b0;
        core_reset_fall = $realtime;
        #1;
        if (core_rst_n !== 1'b0 || bypass_rst_n !== 1'b0)
            fail("core reset not asserted at once");
        #(length - 1.0);
        rst_raw_n        = 1'b1;
        core_reset_rise  = $realtime;
        edges_at_release = clk_edges;
        #0.01;
        if (bypass_rst_n !== 1'b1)
            fail("scan bypass does not follow the raw reset");
    endtask

    // The host side keeps toggling the request and its fields while the port
    // is in reset, and the transfer may still be in the core meanwhile.
    task automatic pulse_port_reset(input realtime length);
        host_abort    = 1'b1;
        reg_rst_raw_n = 1'b0;
        reg_req       = 1'b1;
        reg_write     = ~reg_write;
        reg_addr      = ~reg_addr;
        reg_wdata     = ~reg_wdata;
        for (int n = 0; n < 20; n++) begin
            #(length / 21.0);
            reg_req   = n < 6 || rand32()[0];
            reg_write = 1'(rand32());
            reg_addr  = 5'(rand32());
            reg_wdata = 16'(rand32());
        end
        reg_req = 1'b0;
        #(length / 21.0);
        reg_rst_raw_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        #1;
        host_abort = 1'b0;
    endtask

    // Two clk edges release the synchronized reset, and scan mode bypasses it.
    always @(posedge clk) begin
        if (rst_raw_n) begin
            #0.1;
            if (clk_edges - edges_at_release == 1 && core_rst_n !== 1'b0)
                fail("core reset released after one edge");
            if (clk_edges - edges_at_release == 2 && core_rst_n !== 1'b1)
                fail("core reset not released after two edges");
        end
    end

    // =====================================================================
    // Reset sweep
    // =====================================================================

    localparam [4:0] TARGETS [4] = '{A_LAMBDA, A_CTRL, A_WIN_LEN, A_WIN_END};
    localparam [15:0] OLD_VALUE [4] = '{16'hF5A5, 16'h0005, 16'h0055, 16'h0015};
    localparam [15:0] NEW_VALUE [4] = '{16'hFA5A, 16'h000A, 16'h002A, 16'h002A};

    int sweep_core_before = 0;
    int sweep_core_after  = 0;
    int sweep_port_taken  = 0;
    int sweep_port_lost   = 0;
    int max_release_take  = 0;
    int max_raise_take    = 0;
    bit pulse_done;

    task automatic sweep_one(input bit core_kind, input bit write, input int index, input real offset);
        logic [4:0]  target;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [15:0] value;
        logic [15:0] rdata;
        bit          acked;
        realtime     length;

        target    = TARGETS[index];
        old_value = OLD_VALUE[index];
        new_value = NEW_VALUE[index];
        length    = 100.0 + real'(rand_below(3)) * 20.0;

        host_write(target, old_value);
        repeat (rand_below(3)) @(posedge reg_clk);

        pulse_done = 1'b0;
        fork
            begin
                @(req_raised);
                #(offset);
                if (core_kind)
                    pulse_core_reset(length);
                else
                    pulse_port_reset(length);
                pulse_done = 1'b1;
            end
        join_none
        access(write, target, new_value, rdata, acked);
        wait (pulse_done);
        repeat (4) @(posedge reg_clk);

        if (core_kind) begin
            // The host keeps its request, so the access always completes.
            if (!acked)
                fail("access lost in core reset");
            if (h_takes == 1 && h_take_time > core_reset_rise) begin
                sweep_core_after++;
                if (req_time + 100.0 < core_reset_rise) begin
                    if (clk_edges_to(h_take_time) > 4)
                        fail("pending access taken late after core reset");
                    if (clk_edges_to(h_take_time) > max_release_take)
                        max_release_take = clk_edges_to(h_take_time);
                end
                if (!write && rdata !== reset_value(target))
                    fail($sformatf("read after core reset gave %h", rdata));
                host_read(target, value);
                if (write && value !== new_value)
                    fail($sformatf("write after core reset left %h", value));
            end else begin
                sweep_core_before++;
                if (!write && rdata !== old_value)
                    fail($sformatf("read before core reset gave %h expected %h", rdata, old_value));
                host_read(target, value);
                if (value !== reset_value(target))
                    fail($sformatf("register %h not reset: %h", target, value));
            end
        end else begin
            host_read(target, value);
            if (value !== old_value && value !== new_value)
                fail($sformatf("torn register %h after port reset: %h", target, value));
            if (!write && value !== old_value)
                fail("read changed a register");
            if (acked && !write && rdata !== old_value)
                fail("read data wrong before port reset");
            if (write && value === new_value)
                sweep_port_taken++;
            else
                sweep_port_lost++;
        end
    endtask

    // Rising edges of clk after the core reset release, up to a time.
    function automatic int clk_edges_to(realtime at);
        return int'($floor((at - clk_phase + 0.001) / CLK_PERIOD))
             - int'($floor((core_reset_rise - clk_phase + 0.001) / CLK_PERIOD));
    endfunction

    // =====================================================================
    // Sequence
    // =====================================================================

    initial begin
        logic [15:0] value;
        int          points;

        h_take_time      = 0;
        edges_at_release = -10;
        // Both clocks run before the resets fall, so every register sees a
        // real reset edge whatever its start value.
        #60.0;
        rst_raw_n     = 1'b0;
        reg_rst_raw_n = 1'b0;
        armed         = 1'b1;
        #1;

        // Power-up, both resets together
        #(100.0);
        rst_raw_n     = 1'b1;
        reg_rst_raw_n = 1'b1;
        core_reset_rise  = $realtime;
        edges_at_release = clk_edges;
        repeat (4) @(posedge reg_clk);

        // Reset values
        expect_read(A_INFO, 16'd12);
        expect_read(A_CTRL, 16'h0007);
        expect_read(A_LAMBDA, 16'hFD71);
        expect_read(A_WIN_LEN, 16'h0040);
        expect_read(A_WIN_END, 16'h0008);
        expect_read(A_RESEED, 16'h0000);
        expect_read(A_STATUS, 16'h0000);
        expect_read(A_TEST, 16'h0000);
        for (int a = int'(A_CNT_UPD); a <= int'(A_CNT_DPRB); a++)
            expect_read(5'(a), 16'h0000);
        for (int a = 12; a < 32; a++)
            expect_read(5'(a), 16'h0000);

        // Clamping and read-only registers
        host_write(A_LAMBDA, 16'h0000);  expect_read(A_LAMBDA, 16'hF000);
        host_write(A_LAMBDA, 16'hEFFF);  expect_read(A_LAMBDA, 16'hF000);
        host_write(A_LAMBDA, 16'hF001);  expect_read(A_LAMBDA, 16'hF001);
        host_write(A_LAMBDA, 16'hFF00);  expect_read(A_LAMBDA, 16'hFF00);
        host_write(A_LAMBDA, 16'hFF01);  expect_read(A_LAMBDA, 16'hFF00);
        host_write(A_LAMBDA, 16'hFFFF);  expect_read(A_LAMBDA, 16'hFF00);
        host_write(A_WIN_LEN, 16'h0000); expect_read(A_WIN_LEN, 16'd1);
        host_write(A_WIN_LEN, 16'd128);  expect_read(A_WIN_LEN, 16'd128);
        host_write(A_WIN_LEN, 16'd129);  expect_read(A_WIN_LEN, 16'd128);
        host_write(A_WIN_LEN, 16'h0100); expect_read(A_WIN_LEN, 16'd128);
        host_write(A_WIN_LEN, 16'd77);   expect_read(A_WIN_LEN, 16'd77);
        host_write(A_WIN_END, 16'd63);   expect_read(A_WIN_END, 16'd63);
        host_write(A_WIN_END, 16'd64);   expect_read(A_WIN_END, 16'd63);
        host_write(A_WIN_END, 16'hFFC0); expect_read(A_WIN_END, 16'd63);
        host_write(A_WIN_END, 16'd0);    expect_read(A_WIN_END, 16'd0);
        host_write(A_CTRL, 16'hFFF8);    expect_read(A_CTRL, 16'h0008);
        host_write(A_INFO, 16'hFFFF);    expect_read(A_INFO, 16'd12);
        host_write(A_STATUS, 16'hFFFF);  expect_read(A_STATUS, 16'h0000);
        host_write(A_CNT_UPD, 16'h1234); expect_read(A_CNT_UPD, 16'h0000);
        host_write(5'h1F, 16'hFFFF);     expect_read(5'h1F, 16'h0000);
        host_write(A_RESEED, 16'h0001);  expect_read(A_RESEED, 16'h0000);
        host_write(A_TEST, 16'h0001);    expect_read(A_TEST, 16'h0001);
        if (force_abort !== 1'b1)
            fail("FORCE_ABORT not set");
        ack_request = 1'b1;
        repeat (3) @(posedge clk);
        expect_read(A_TEST, 16'h0000);

        // A write to TEST in the cycle of an acknowledge is kept for a cycle
        ack_hold = 1'b1;
        host_write(A_TEST, 16'h0001);
        expect_read(A_TEST, 16'h0000);
        ack_hold = 1'b0;
        repeat (2) @(posedge clk);

        busy = 1'b1;
        expect_read(A_STATUS, 16'h0001);
        probe_held = 1'b1;
        expect_read(A_STATUS, 16'h0003);
        win_ready = 1'b1;
        busy = 1'b0;
        expect_read(A_STATUS, 16'h0006);

        // A request raised as the core reset is released
        for (int n = 0; n < 24; n++) begin
            rst_raw_n       = 1'b0;
            core_reset_fall = $realtime;
            #(100.0 + real'(rand_below(25000)) / 1000.0);
            fork
                begin
                    @(req_raised);
                    rst_raw_n        = 1'b1;
                    core_reset_rise  = $realtime;
                    edges_at_release = clk_edges;
                end
            join_none
            expect_read(A_LAMBDA, 16'hFD71);
            if (clk_edges_to(h_take_time) > max_raise_take)
                max_raise_take = clk_edges_to(h_take_time);
        end

        // Random traffic with engine activity
        engine_on = 1'b1;
        measure   = 1'b1;
        for (int n = 0; n < 1500; n++) begin
            logic [4:0] addr;
            addr  = rand_below(4) == 0 ? 5'(rand32()) : 5'(rand_below(12));
            eager = rand_below(4) == 0;
            if (rand_below(2) == 0) begin
                host_read(addr, value);
                if (value !== h_take_rdata)
                    fail($sformatf("reg_rdata %h differs from core read %h", value, h_take_rdata));
            end else begin
                host_write(addr, rand_below(2) == 0 ? 16'(rand32()) : 16'hF000 + 16'(rand_below(4096)));
            end
            if (rand_below(64) == 0)
                repeat (rand_below(40)) @(posedge reg_clk);
        end

        // Counter wrap
        measure     = 1'b0;
        eager       = 1'b0;
        engine_on   = 1'b0;
        engine_full = 1'b1;
        repeat (66000) @(posedge clk);
        for (int a = int'(A_CNT_UPD); a <= int'(A_CNT_DPRB); a++) begin
            host_read(5'(a), value);
            if (value !== h_take_rdata)
                fail("counter read mismatch");
        end
        engine_full = 1'b0;
        @(posedge clk);
        @(posedge clk);
        #2;
        for (int a = int'(A_CNT_UPD); a <= int'(A_CNT_DPRB); a++)
            expect_read(5'(a), model_read(5'(a)));

        // Reset in every cycle of a transfer
        engine_on = 1'b0;
        points = 0;
        for (int kind = 0; kind < 2; kind++) begin
            for (int write = 0; write < 2; write++) begin
                for (int step = 0; step < 159; step++) begin
                    sweep_one(kind[0], write[0], points % 4,
                              real'(step) * 2.9 + real'(rand_below(1000)) / 1000.0);
                    points++;
                end
            end
        end

        // Clock gate
        repeat (2) @(posedge clk);
        begin
            int gated_edges;
            gated_edges = 0;
            fork
                forever @(posedge gated_clk) gated_edges++;
            join_none
            #1 gate_enable = 1'b1;
            repeat (10) @(posedge clk);
            #1 gate_enable = 1'b0;
            repeat (10) @(posedge clk);
            #1 gate_test_enable = 1'b1;
            repeat (5) @(posedge clk);
            #1 gate_test_enable = 1'b0;
            repeat (5) @(posedge clk);
            #1;
            if (gated_edges != 15)
                fail($sformatf("clock gate gave %0d edges, expected 15", gated_edges));
        end

        $display("FIGURE seed %0d clk_phase_ns %0.3f reg_clk_phase_ns %0.3f", seed, clk_phase, reg_clk_phase);
        $display("FIGURE accesses %0d", accesses);
        $display("FIGURE takes %0d", total_takes);
        $display("FIGURE sweep_points %0d", points);
        $display("FIGURE core_reset_taken_before %0d", sweep_core_before);
        $display("FIGURE core_reset_taken_after %0d", sweep_core_after);
        $display("FIGURE port_reset_write_taken %0d", sweep_port_taken);
        $display("FIGURE port_reset_write_or_read_lost %0d", sweep_port_lost);
        $display("FIGURE req_to_ack_reg_cycles %0d to %0d", min_req_to_ack, max_req_to_ack);
        $display("FIGURE ack_to_idle_reg_cycles %0d to %0d", min_ack_to_idle, max_ack_to_idle);
        $display("FIGURE max_take_to_ack_ns %0.2f", max_ack_delay);
        $display("FIGURE max_release_to_take_clk_cycles %0d", max_release_take);
        $display("FIGURE max_release_to_take_raised_at_release_clk_cycles %0d", max_raise_take);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL errors=%0d", errors);
        $finish;
    end

endmodule
