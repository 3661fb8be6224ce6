// ===========================================================================
// icf.v  -  adaptive ingress canceller, top level
// ===========================================================================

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

    // The chains are stitched in the layout.
    assign scan_out = 8'd0;

    // =======================================================================
    // Resets
    // =======================================================================

    wire core_rst_n;
    wire port_rst_n;

    icf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    icf_reset_sync u_port_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_n)
    );

    // =======================================================================
    // Registers
    // =======================================================================

    wire        acc_take;
    wire        acc_write;
    wire [4:0]  acc_addr;
    wire [15:0] acc_wdata;
    wire [15:0] acc_rdata;

    wire        cfg_train;
    wire        cfg_pfx_src;
    wire        cfg_probe_src;
    wire        cfg_bypass;
    wire [15:0] cfg_lambda;
    wire [7:0]  cfg_win_len;
    wire [5:0]  cfg_win_end;
    wire        reseed_req;
    wire        force_abort;
    wire        force_abort_ack;
    wire        ev_update;
    wire        ev_reseed;
    wire        busy;
    wire [1:0]  drop_win_inc;
    wire [1:0]  drop_probe_inc;

    wire        q_win_ready;
    wire [7:0]  q_win_len;
    wire        q_take;
    wire        q_rd_en;
    wire [6:0]  q_rd_addr;
    wire [31:0] q_rd_data;
    wire        q_release;

    wire        p_new;
    wire [10:0] p_new_len;
    wire        p_held;
    wire [10:0] p_held_len;
    wire        p_take_new;
    wire        p_take_held;
    wire        p_rd_en;
    wire [10:0] p_rd_addr;
    wire [31:0] p_rd_data;
    wire        p_release;

    icf_reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .reg_rst_n  (port_rst_n),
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
        .TAPS (TAPS)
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
        .win_ready       (q_win_ready),
        .probe_held      (p_held),
        .drop_win_inc    (drop_win_inc),
        .drop_probe_inc  (drop_probe_inc)
    );

    // =======================================================================
    // Sample path
    // =======================================================================

    wire        smp_take;
    wire        smp_full;
    wire [31:0] smp_data;
    wire        smp_sym;
    wire        smp_pfx;
    wire        smp_probe;

    wire        w_wr_en;
    wire [3:0]  w_wr_idx;
    wire [35:0] w_wr_data;
    wire        w_wr_last;

    icf_ingress u_ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_flag_sym   (in_flag_sym),
        .in_flag_pfx   (in_flag_pfx),
        .in_flag_probe (in_flag_probe),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .smp_take      (smp_take),
        .smp_full      (smp_full),
        .smp_data      (smp_data),
        .smp_sym       (smp_sym),
        .smp_pfx       (smp_pfx),
        .smp_probe     (smp_probe)
    );

    icf_predictor #(
        .TAPS (TAPS)
    ) u_predictor (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .smp_take       (smp_take),
        .smp_full       (smp_full),
        .smp_data       (smp_data),
        .smp_sym        (smp_sym),
        .smp_pfx        (smp_pfx),
        .smp_probe      (smp_probe),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_flag_sym   (out_flag_sym),
        .out_flag_pfx   (out_flag_pfx),
        .out_flag_probe (out_flag_probe),
        .w_wr_en        (w_wr_en),
        .w_wr_idx       (w_wr_idx),
        .w_wr_data      (w_wr_data),
        .w_wr_last      (w_wr_last),
        .cfg_bypass     (cfg_bypass)
    );

    // =======================================================================
    // Training sources
    // =======================================================================

    wire        pfx_wr_en;
    wire        pfx_wr_first;
    wire [7:0]  pfx_wr_len;
    wire [31:0] pfx_wr_data;
    wire        pfx_close_pass;
    wire        pfx_close_fail;
    wire        pfx_drop;

    icf_prefix #(
        .TAPS (TAPS)
    ) u_prefix (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .smp_take    (smp_take),
        .smp_data    (smp_data),
        .smp_sym     (smp_sym),
        .smp_pfx     (smp_pfx),
        .cfg_win_len (cfg_win_len),
        .cfg_win_end (cfg_win_end),
        .wr_en       (pfx_wr_en),
        .wr_first    (pfx_wr_first),
        .wr_len      (pfx_wr_len),
        .wr_data     (pfx_wr_data),
        .close_pass  (pfx_close_pass),
        .close_fail  (pfx_close_fail),
        .drop        (pfx_drop)
    );

    icf_diff_queue u_diff_queue (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .wr_en         (pfx_wr_en),
        .wr_first      (pfx_wr_first),
        .wr_len        (pfx_wr_len),
        .wr_data       (pfx_wr_data),
        .close_pass    (pfx_close_pass),
        .close_fail    (pfx_close_fail),
        .drop_in       (pfx_drop),
        .q_win_ready   (q_win_ready),
        .q_win_len     (q_win_len),
        .q_take        (q_take),
        .q_rd_en       (q_rd_en),
        .q_rd_addr     (q_rd_addr),
        .q_rd_data     (q_rd_data),
        .q_release     (q_release),
        .drop_unlocked (p_take_new),
        .drop_win_inc  (drop_win_inc)
    );

    icf_probe #(
        .TAPS (TAPS)
    ) u_probe (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .smp_take       (smp_take),
        .smp_data       (smp_data),
        .smp_sym        (smp_sym),
        .smp_pfx        (smp_pfx),
        .smp_probe      (smp_probe),
        .p_new          (p_new),
        .p_new_len      (p_new_len),
        .p_held         (p_held),
        .p_held_len     (p_held_len),
        .p_take_new     (p_take_new),
        .p_take_held    (p_take_held),
        .p_rd_en        (p_rd_en),
        .p_rd_addr      (p_rd_addr),
        .p_rd_data      (p_rd_data),
        .p_release      (p_release),
        .drop_probe_inc (drop_probe_inc)
    );

    // =======================================================================
    // Engine
    // =======================================================================

    icf_rls #(
        .TAPS (TAPS)
    ) u_rls (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_train       (cfg_train),
        .cfg_pfx_src     (cfg_pfx_src),
        .cfg_probe_src   (cfg_probe_src),
        .cfg_lambda      (cfg_lambda),
        .reseed_req      (reseed_req),
        .force_abort     (force_abort),
        .q_win_ready     (q_win_ready),
        .q_win_len       (q_win_len),
        .q_rd_data       (q_rd_data),
        .p_new           (p_new),
        .p_new_len       (p_new_len),
        .p_held          (p_held),
        .p_held_len      (p_held_len),
        .p_rd_data       (p_rd_data),
        .q_take          (q_take),
        .q_rd_en         (q_rd_en),
        .q_rd_addr       (q_rd_addr),
        .q_release       (q_release),
        .p_take_new      (p_take_new),
        .p_take_held     (p_take_held),
        .p_rd_en         (p_rd_en),
        .p_rd_addr       (p_rd_addr),
        .p_release       (p_release),
        .w_wr_en         (w_wr_en),
        .w_wr_idx        (w_wr_idx),
        .w_wr_data       (w_wr_data),
        .w_wr_last       (w_wr_last),
        .force_abort_ack (force_abort_ack),
        .ev_update       (ev_update),
        .ev_reseed       (ev_reseed),
        .busy            (busy)
    );

endmodule
