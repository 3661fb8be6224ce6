// ===========================================================================
// icf_trace.sv  -  stand-in top that records every port of icf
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

    traced_icf #(
        .TAPS (TAPS)
    ) u_traced (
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
    // Trace
    // =======================================================================

    integer          trace_file;
    string           trace_path;
    longint unsigned edges_written;

    initial begin
        edges_written = 0;
        if (!$value$plusargs("trace_file=%s", trace_path)) begin
            $display("TRACE FAIL no +trace_file given");
            $fatal(1, "no trace file");
        end
        trace_file = $fopen(trace_path, "w");
        if (trace_file == 0)
            $fatal(1, "cannot write %s", trace_path);
    end

    // One line an edge, with the edge's time and clock. Values are taken as
    // they stood just before the edge, as a register clocked by it would
    // take them, so the order of processes at the edge cannot matter.
    always @(posedge clk or negedge clk or posedge reg_clk or negedge reg_clk) begin
        edges_written++;
        $fdisplay(trace_file, "%0d %b%b %b%b %b%b %h %b%b%b %b%b %h %b%b%b %b%b%b %h %h %h %b%b %h %h",
                  longint'($realtime * 1000.0), clk, reg_clk,
                  $sampled(rst_n), $sampled(reg_rst_n),
                  $sampled(in_valid), $sampled(in_ready), $sampled(in_data),
                  $sampled(in_flag_sym), $sampled(in_flag_pfx), $sampled(in_flag_probe),
                  $sampled(out_valid), $sampled(out_ready), $sampled(out_data),
                  $sampled(out_flag_sym), $sampled(out_flag_pfx), $sampled(out_flag_probe),
                  $sampled(reg_req), $sampled(reg_ack), $sampled(reg_write),
                  $sampled(reg_addr), $sampled(reg_wdata), $sampled(reg_rdata),
                  $sampled(scan_mode), $sampled(scan_en), $sampled(scan_in), $sampled(scan_out));
    end

    final begin
        $fclose(trace_file);
        $display("TRACE %0d edges written to %s", edges_written, trace_path);
    end

endmodule
