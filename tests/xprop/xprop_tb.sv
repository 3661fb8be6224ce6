// ===========================================================================
// xprop_tb.sv  -  unknown values at the ports after reset
// ===========================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_PERIOD = 8.85;
    localparam real REG_PERIOD = 25.0;
    localparam real RESET_AT   = 20.0;
    localparam real RESET_LEN  = 100.0;
    localparam int  SAMPLES    = 96;

    localparam logic [4:0] ADDR_WIN_LEN = 5'h03;
    localparam logic [4:0] ADDR_WIN_END = 5'h04;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic        clk = 0;
    logic        reg_clk = 0;
    logic        rst_n = 'x;
    logic        reg_rst_n = 'x;

    logic        in_valid = 'x;
    logic [31:0] in_data = 'x;
    logic        in_flag_sym = 'x;
    logic        in_flag_pfx = 'x;
    logic        in_flag_probe = 'x;
    logic        out_ready = 'x;
    logic        reg_req = 'x;
    logic        reg_write = 'x;
    logic [4:0]  reg_addr = 'x;
    logic [15:0] reg_wdata = 'x;
    logic [7:0]  scan_in = 'x;

    wire         in_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    wire         out_flag_sym;
    wire         out_flag_pfx;
    wire         out_flag_probe;
    wire         reg_ack;
    wire  [15:0] reg_rdata;
    wire  [7:0]  scan_out;

    icf dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_flag_sym    (in_flag_sym),
        .in_flag_pfx    (in_flag_pfx),
        .in_flag_probe  (in_flag_probe),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_flag_sym   (out_flag_sym),
        .out_flag_pfx   (out_flag_pfx),
        .out_flag_probe (out_flag_probe),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Outputs come from registers on the rising edge, so each is read at the
    // falling edge of its clock. The checks start one picosecond after the
    // resets fall, because the interface gives their effect while they are
    // low. Where the resets clear their domains in step with the clocks,
    // the other outputs of each domain are checked from CORE_SETTLE_NS or
    // PORT_SETTLE_NS after the fall, and the handshake outputs and reg_rdata
    // still from the fall.
    `include "xprop_settle.svh"
    localparam int OUTPUTS = 9;

    string names [OUTPUTS] = '{"in_ready       ", "out_valid      ", "out_flag_sym   ",
                               "out_flag_pfx   ", "out_flag_probe ", "reg_ack        ",
                               "scan_out       ", "out_data       ", "reg_rdata      "};
    int    unknown [OUTPUTS];
    real   first_unknown [OUTPUTS];
    real   check_from = RESET_AT + 0.001;
    real   core_check_from = RESET_AT + CORE_SETTLE_NS;
    real   port_check_from = RESET_AT + PORT_SETTLE_NS;
    int    failures = 0;
    int    accepted = 0;
    int    delivered = 0;
    int    mismatches = 0;
    logic [7:0] scan_unknown = '0;

    logic [34:0] sent [$];

    function automatic void note(int index, logic unknown_now, real from = check_from);
        if (!unknown_now || $realtime < from)
            return;
        if (unknown[index] == 0)
            first_unknown[index] = $realtime;
        unknown[index]++;
    endfunction

    always @(negedge clk) begin
        note(0, $isunknown(in_ready));
        note(1, $isunknown(out_valid));
        note(2, $isunknown(out_flag_sym), core_check_from);
        note(3, $isunknown(out_flag_pfx), core_check_from);
        note(4, $isunknown(out_flag_probe), core_check_from);
        note(6, $isunknown(scan_out[7:1]), core_check_from);
        for (int chain = 1; chain < 8; chain++)
            if ($realtime >= core_check_from && $isunknown(scan_out[chain]))
                scan_unknown[chain] = 1'b1;
        note(7, out_valid === 1'b1 && $isunknown(out_data), core_check_from);
    end

    always @(negedge reg_clk) begin
        note(5, $isunknown(reg_ack));
        note(6, $isunknown(scan_out[0]), port_check_from);
        if ($realtime >= port_check_from && $isunknown(scan_out[0]))
            scan_unknown[0] = 1'b1;
        note(8, reg_ack === 1'b1 && $isunknown(reg_rdata));
    end

    // Handshakes are read just before the rising edge, where nothing moves.
    // In bypass after reset each output equals its input sample.
    always @(negedge clk) begin
        #(CLK_PERIOD / 2 - 0.01);
        if (rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1) begin
            sent.push_back({in_flag_probe, in_flag_pfx, in_flag_sym, in_data});
            accepted++;
        end
        if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
            if (sent.size() == 0 || {out_flag_probe, out_flag_pfx, out_flag_sym, out_data} !== sent[0])
                mismatches++;
            if (sent.size() != 0)
                void'(sent.pop_front());
            delivered++;
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // Data inputs stay unknown whenever they are not offered.
    task automatic offer_samples();
        for (int cycle = 0; cycle < 20 * SAMPLES && accepted < SAMPLES; cycle++) begin
            in_valid      = 1'b1;
            in_data       = {16'(7 * accepted + 3), 16'(-11 * accepted)};
            in_flag_sym   = accepted % 48 == 0;
            in_flag_pfx   = accepted % 48 < 8;
            in_flag_probe = 1'b0;
            @(negedge clk);
        end
        in_valid = 1'b0;
        in_data  = 'x;
        {in_flag_sym, in_flag_pfx, in_flag_probe} = 'x;
    endtask

    task automatic read_register(logic [4:0] address, logic [15:0] expected);
        @(negedge reg_clk);
        reg_addr  = address;
        reg_write = 1'b0;
        reg_req   = 1'b1;
        for (int cycle = 0; cycle < 64 && reg_ack !== 1'b1; cycle++)
            @(negedge reg_clk);
        if (reg_rdata !== expected) begin
            failures++;
            $display("read of 0x%02h gave %h, expected %h", address, reg_rdata, expected);
        end
        reg_req  = 1'b0;
        reg_addr = 'x;
        reg_write = 'x;
        for (int cycle = 0; cycle < 64 && reg_ack !== 1'b0; cycle++)
            @(negedge reg_clk);
    endtask

    initial begin
        foreach (unknown[index])
            unknown[index] = 0;

        // Both resets together at their minimum length, from an unknown
        // state, with the clocks running.
        #(RESET_AT);
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        in_valid  = 1'b0;
        out_ready = 1'b0;
        reg_req   = 1'b0;
        #(RESET_LEN);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;

        @(negedge clk);
        out_ready = 1'b1;
        fork
            offer_samples();
            begin
                read_register(ADDR_WIN_LEN, 16'h0040);
                read_register(ADDR_WIN_END, 16'h0008);
            end
        join
        repeat (200) @(negedge clk);
        report();
        $finish;
    end

    // -----------------------------------------------------------------------
    // Report
    // -----------------------------------------------------------------------

    task automatic report();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0) begin
                $display("%s known", names[index]);
            end else begin
                failures++;
                $display("%s unknown at %0d edges, first at %.3f ns", names[index], unknown[index],
                         first_unknown[index]);
                if (index == 6)
                    $display("%s bits unknown %b", "               ", scan_unknown);
            end
        end
        if (accepted != SAMPLES || delivered != SAMPLES || mismatches != 0) begin
            failures++;
            $display("samples accepted %0d, delivered %0d of %0d, %0d not equal to their input",
                     accepted, delivered, SAMPLES, mismatches);
        end
        if (failures == 0)
            $display("xprop: PASS, resets of %.0f ns, %0d samples", RESET_LEN, SAMPLES);
        else
            $error("xprop: FAIL, %0d findings", failures);
    endtask

    initial begin
        #(100000.0);
        $fatal(1, "xprop: time-out");
    end

endmodule
