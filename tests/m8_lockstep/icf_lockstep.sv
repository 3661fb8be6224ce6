// ===========================================================================
// icf_lockstep.sv  -  reference and icf_m8 compared at every clock edge
// ===========================================================================

`timescale 1ns/1ps

module icf #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_flag_sym,
    input  wire        in_flag_pfx,
    input  wire        in_flag_probe,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    output wire        out_flag_sym,
    output wire        out_flag_pfx,
    output wire        out_flag_probe,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [4:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire [15:0] reg_rdata,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // =======================================================================
    // Reference
    // =======================================================================

    wire        ref_in_ready;
    wire        ref_out_valid;
    wire [31:0] ref_out_data;
    wire        ref_out_flag_sym;
    wire        ref_out_flag_pfx;
    wire        ref_out_flag_probe;
    wire        ref_reg_ack;
    wire [15:0] ref_reg_rdata;
    wire [7:0]  ref_scan_out;

    ref_icf #(
        .TAPS (TAPS)
    ) u_reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_ready       (ref_in_ready),
        .in_data        (in_data),
        .in_flag_sym    (in_flag_sym),
        .in_flag_pfx    (in_flag_pfx),
        .in_flag_probe  (in_flag_probe),
        .out_valid      (ref_out_valid),
        .out_ready      (out_ready),
        .out_data       (ref_out_data),
        .out_flag_sym   (ref_out_flag_sym),
        .out_flag_pfx   (ref_out_flag_pfx),
        .out_flag_probe (ref_out_flag_probe),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_ack        (ref_reg_ack),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (ref_reg_rdata),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (ref_scan_out)
    );

    // =======================================================================
    // Derivative
    // =======================================================================

    // Its outputs are the ones that the testbench sees.
    m8_icf #(
        .TAPS (TAPS)
    ) u_derivative (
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
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =======================================================================
    // Port comparison
    // =======================================================================

    localparam int MAX_REPORTS = 10;

    longint unsigned edges_compared;
    longint unsigned mismatches;
    longint unsigned port_mismatches [string];
    realtime         first_mismatch_ns;

    // Four-state and bit for bit, so an unknown bit on one side only is a
    // mismatch and the same unknown on both sides is not. The first
    // mismatches are reported, and the first of every port.
    function automatic void compare(input string port, input int width,
                                    input logic [31:0] expected, input logic [31:0] actual);
        if (actual !== expected) begin
            if (mismatches == 0)
                first_mismatch_ns = $realtime;
            mismatches++;
            if (!port_mismatches.exists(port))
                port_mismatches[port] = 0;
            port_mismatches[port]++;
            if (mismatches <= MAX_REPORTS || port_mismatches[port] == 1)
                $error("LOCKSTEP MISMATCH at %.3f ns: %s reference %0d'h%0h derivative %0d'h%0h",
                       $realtime, port, width, expected, width, actual);
        end
    endfunction

    `define LOCKSTEP_COMPARE(port) \
        compare(`"port`", $bits(port), $sampled(ref_``port), $sampled(port))

    // Values are taken as they stood just before the edge, as a register
    // clocked by it would take them.
    always @(posedge clk or negedge clk or posedge reg_clk or negedge reg_clk) begin
        edges_compared++;
        `LOCKSTEP_COMPARE(in_ready);
        `LOCKSTEP_COMPARE(out_valid);
        `LOCKSTEP_COMPARE(out_data);
        `LOCKSTEP_COMPARE(out_flag_sym);
        `LOCKSTEP_COMPARE(out_flag_pfx);
        `LOCKSTEP_COMPARE(out_flag_probe);
        `LOCKSTEP_COMPARE(reg_ack);
        `LOCKSTEP_COMPARE(reg_rdata);
        `LOCKSTEP_COMPARE(scan_out);
    end

    `undef LOCKSTEP_COMPARE

    // =======================================================================
    // Prefix buffer port
    // =======================================================================

    // Its single port takes a write (prefix sample) or a read (tail sample)
    // in a cycle, never both.
    longint unsigned prefix_conflicts;

    always @(posedge clk) begin
        if ($sampled(u_derivative.u_prefix.prefix_sample) !== 1'b0
                && $sampled(u_derivative.u_prefix.tail_now) !== 1'b0
                && $sampled(u_derivative.core_rst_n) === 1'b1) begin
            prefix_conflicts++;
            if (prefix_conflicts <= MAX_REPORTS)
                $error("LOCKSTEP PREFIX at %.3f ns: the prefix buffer is written and read in one cycle",
                       $realtime);
        end
    end

    // =======================================================================
    // Queue hold
    // =======================================================================

    localparam int HOLD_ENTRIES = 3;

    longint unsigned writes_held;
    longint unsigned held_reads;
    longint unsigned overflows;
    int              largest_occupancy;

    wire       queue_write;
    wire       queue_read;
    wire [7:0] queue_read_addr;

    assign queue_write     = u_derivative.u_diff_queue.start | u_derivative.u_diff_queue.fill;
    assign queue_read      = u_derivative.u_diff_queue.q_rd_en;
    assign queue_read_addr = {u_derivative.u_diff_queue.lock_half_now, u_derivative.u_diff_queue.q_rd_addr};

`ifdef LOCKSTEP_QUEUE_HOLD
    wire [HOLD_ENTRIES-1:0] hold_valid;
    wire [7:0]              hold_addr [HOLD_ENTRIES];

    assign hold_valid   = u_derivative.u_diff_queue.hold_valid;
    assign hold_addr[0] = u_derivative.u_diff_queue.hold_addr_0;
    assign hold_addr[1] = u_derivative.u_diff_queue.hold_addr_1;
    assign hold_addr[2] = u_derivative.u_diff_queue.hold_addr_2;
`else
    // The two-port queue writes at once and holds nothing.
    wire [HOLD_ENTRIES-1:0] hold_valid = '0;
    wire [7:0]              hold_addr [HOLD_ENTRIES] = '{default: '0};
`endif

    // Writes leave the hold in order, so a write that meets a read or finds
    // the hold occupied is held. One that meets a read with all entries
    // taken would be lost.
    always @(posedge clk) begin
        int occupancy;
        occupancy = $countones($sampled(hold_valid));
        if (occupancy > largest_occupancy)
            largest_occupancy = occupancy;
`ifdef LOCKSTEP_QUEUE_HOLD
        if ($sampled(queue_write) === 1'b1 && ($sampled(queue_read) === 1'b1 || occupancy != 0)) begin
            writes_held++;
            if ($sampled(queue_read) === 1'b1 && occupancy == HOLD_ENTRIES) begin
                overflows++;
                if (overflows <= MAX_REPORTS)
                    $error("LOCKSTEP OVERFLOW at %.3f ns: a write meets a read with %0d writes held",
                           $realtime, occupancy);
            end
        end
`endif
    end

    // No read may reach a word whose write still waits, since there is no
    // bypass.
    always @(posedge clk) begin
        for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
            if ($sampled(hold_valid[entry]) !== 1'b0 && $sampled(queue_read) === 1'b1
                    && $sampled(hold_addr[entry]) === $sampled(queue_read_addr)) begin
                held_reads++;
                if (held_reads <= MAX_REPORTS)
                    $error("LOCKSTEP HOLD at %.3f ns: queue read of %h meets held write %0d",
                           $realtime, $sampled(queue_read_addr), entry);
            end
        end
    end

    // =======================================================================
    // Queue input rules
    // =======================================================================

    // The rules that the queue proof assumes, checked on the engine's own
    // traffic at the derivative's queue.
    longint unsigned rule_breaks;

    wire write_spacing_ok;
    wire read_run_ok;
    wire read_gap_ok;

    icf_queue_rules u_queue_rules (
        .clk              (clk),
        .rst_n            (u_derivative.core_rst_n),
        .wr_en            (u_derivative.u_diff_queue.wr_en),
        .q_rd_en          (u_derivative.u_diff_queue.q_rd_en),
        .write_spacing_ok (write_spacing_ok),
        .read_run_ok      (read_run_ok),
        .read_gap_ok      (read_gap_ok)
    );

    function automatic void rule_check(input logic ok, input string rule);
        if (ok !== 1'b1) begin
            rule_breaks++;
            if (rule_breaks <= MAX_REPORTS)
                $error("LOCKSTEP RULE at %.3f ns: %s", $realtime, rule);
        end
    endfunction

    always @(posedge clk) begin
        if ($sampled(u_derivative.core_rst_n) === 1'b1) begin
            rule_check($sampled(write_spacing_ok), "queue writes closer than the write spacing");
            rule_check($sampled(read_run_ok), "queue read run longer than its limit");
            rule_check($sampled(read_gap_ok), "queue read run starts before the read gap has passed");
        end
    end

    // =======================================================================
    // Summary
    // =======================================================================

    final begin
        $display("LOCKSTEP edges %0d, mismatches %0d, prefix conflicts %0d, reads of held words %0d, overflows %0d, rule breaks %0d",
                 edges_compared, mismatches, prefix_conflicts, held_reads, overflows, rule_breaks);
        $display("LOCKSTEP hold: writes held %0d, largest occupancy %0d", writes_held, largest_occupancy);
        if (mismatches != 0) begin
            $display("LOCKSTEP first mismatch at %.3f ns", first_mismatch_ns);
            foreach (port_mismatches[port])
                $display("LOCKSTEP mismatches of %s: %0d", port, port_mismatches[port]);
        end
        if (edges_compared != 0 && mismatches == 0 && prefix_conflicts == 0 && held_reads == 0 && overflows == 0
                && rule_breaks == 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
