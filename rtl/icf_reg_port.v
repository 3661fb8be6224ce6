// ===========================================================================
// icf_reg_port.v  -  four-phase register port across reg_clk and clk
// ===========================================================================

module icf_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [4:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output reg  [15:0] reg_rdata,

    input  wire        clk,
    input  wire        core_rst_n,
    output wire        acc_take,
    output wire        acc_write,
    output wire [4:0]  acc_addr,
    output wire [15:0] acc_wdata,
    input  wire [15:0] acc_rdata
);

    // =====================================================================
    // reg_clk side
    // =====================================================================

    reg         req_held;
    reg         ack_seen;
    wire        ack_sync;

    // A new request starts only out of reset and when the previous transfer
    // has returned to idle on both sides. The reset term keeps the holding
    // registers still while a request from before the reset may be taken.
    wire start = reg_rst_n & reg_req & ~req_held & ~ack_sync & ~ack_seen;

    // ---------------------------------------------------------------------
    // Holding registers
    // ---------------------------------------------------------------------

    // No reset on purpose: a reg_rst_n under a transfer must not change the
    // address or data that the core may be copying.
    reg         hold_write;
    reg [4:0]   hold_addr;
    reg [15:0]  hold_wdata;

    always @(posedge reg_clk) begin
        if (start) begin
            hold_write <= reg_write;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // ---------------------------------------------------------------------
    // Request register
    // ---------------------------------------------------------------------

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            req_held <= 1'b0;
        else
            req_held <= reg_req & (req_held | start);
    end

    // ---------------------------------------------------------------------
    // Acknowledge and read data
    // ---------------------------------------------------------------------

    wire core_ack;

    icf_sync #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    reg [15:0] core_rdata;

    // The read data is loaded as the synchronized acknowledge rises, a full
    // reg_clk period after the core data settled, and reg_ack rises with it.
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            ack_seen  <= 1'b0;
            reg_rdata <= 16'd0;
        end else begin
            ack_seen <= ack_sync;
            if (ack_sync & ~ack_seen)
                reg_rdata <= core_rdata;
        end
    end

    assign reg_ack = ack_seen;

    // =====================================================================
    // clk side
    // =====================================================================

    // The request synchronizer, the acknowledge and the read data are not
    // reset by the core reset. A transfer taken before the core reset
    // therefore completes, and all three return to idle when the request
    // falls.
    wire req_sync;

    icf_sync #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req_held),
        .q     (req_sync)
    );

    // ---------------------------------------------------------------------
    // Take and acknowledge
    // ---------------------------------------------------------------------

    reg taken;

    assign acc_take = req_sync & ~taken & core_rst_n;

    always @(posedge clk) begin
        taken <= req_sync & (taken | core_rst_n);
    end

    assign core_ack = taken;

    // ---------------------------------------------------------------------
    // Access fields and read data
    // ---------------------------------------------------------------------

    // The holding registers are stable for the whole transfer, so they are
    // used directly and their paths into clk are bounded by a maximum delay.
    assign acc_write = hold_write;
    assign acc_addr  = hold_addr;
    assign acc_wdata = hold_wdata;

    always @(posedge clk) begin
        if (acc_take)
            core_rdata <= acc_rdata;
    end

endmodule
