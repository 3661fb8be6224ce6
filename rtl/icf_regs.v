// ===========================================================================
// icf_regs.v  -  control, status and counter registers
// ===========================================================================

module icf_regs #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        acc_take,
    input  wire        acc_write,
    input  wire [4:0]  acc_addr,
    input  wire [15:0] acc_wdata,
    output reg  [15:0] acc_rdata,

    output wire        cfg_train,
    output wire        cfg_pfx_src,
    output wire        cfg_probe_src,
    output wire        cfg_bypass,
    output reg  [15:0] cfg_lambda,
    output reg  [7:0]  cfg_win_len,
    output reg  [5:0]  cfg_win_end,
    output reg         reseed_req,
    output reg         force_abort,

    input  wire        force_abort_ack,
    input  wire        ev_update,
    input  wire        ev_reseed,
    input  wire        busy,
    input  wire        win_ready,
    input  wire        probe_held,
    input  wire [1:0]  drop_win_inc,
    input  wire [1:0]  drop_probe_inc
);

    // ---------------------------------------------------------------------
    // Address map
    // ---------------------------------------------------------------------

    localparam [4:0] ADDR_INFO           = 5'h00;
    localparam [4:0] ADDR_CTRL           = 5'h01;
    localparam [4:0] ADDR_LAMBDA         = 5'h02;
    localparam [4:0] ADDR_WIN_LEN        = 5'h03;
    localparam [4:0] ADDR_WIN_END        = 5'h04;
    localparam [4:0] ADDR_RESEED         = 5'h05;
    localparam [4:0] ADDR_STATUS         = 5'h06;
    localparam [4:0] ADDR_TEST           = 5'h07;
    localparam [4:0] ADDR_CNT_UPDATE     = 5'h08;
    localparam [4:0] ADDR_CNT_RESEED     = 5'h09;
    localparam [4:0] ADDR_CNT_DROP_WIN   = 5'h0A;
    localparam [4:0] ADDR_CNT_DROP_PROBE = 5'h0B;

    localparam [15:0] LAMBDA_MIN  = 16'hF000;
    localparam [15:0] LAMBDA_MAX  = 16'hFF00;
    localparam [15:0] WIN_LEN_MIN = 16'd1;
    localparam [15:0] WIN_LEN_MAX = 16'd128;
    localparam [15:0] WIN_END_MAX = 16'd63;

    // ---------------------------------------------------------------------
    // Write strobes
    // ---------------------------------------------------------------------

    wire write = acc_take & acc_write;

    wire write_ctrl    = write & (acc_addr == ADDR_CTRL);
    wire write_lambda  = write & (acc_addr == ADDR_LAMBDA);
    wire write_win_len = write & (acc_addr == ADDR_WIN_LEN);
    wire write_win_end = write & (acc_addr == ADDR_WIN_END);
    wire write_reseed  = write & (acc_addr == ADDR_RESEED);
    wire write_test    = write & (acc_addr == ADDR_TEST);

    // ---------------------------------------------------------------------
    // Clamped write values
    // ---------------------------------------------------------------------

    // The whole 16-bit write value is clamped, not only the field bits, so
    // that 0x0100 written to WIN_LEN gives 128 rather than a wrapped 0.
    reg [15:0] lambda_clamped;
    reg [7:0]  win_len_clamped;
    reg [5:0]  win_end_clamped;

    always @(*) begin
        if (acc_wdata < LAMBDA_MIN)
            lambda_clamped = LAMBDA_MIN;
        else if (acc_wdata > LAMBDA_MAX)
            lambda_clamped = LAMBDA_MAX;
        else
            lambda_clamped = acc_wdata;

        if (acc_wdata < WIN_LEN_MIN)
            win_len_clamped = WIN_LEN_MIN[7:0];
        else if (acc_wdata > WIN_LEN_MAX)
            win_len_clamped = WIN_LEN_MAX[7:0];
        else
            win_len_clamped = acc_wdata[7:0];

        if (acc_wdata > WIN_END_MAX)
            win_end_clamped = WIN_END_MAX[5:0];
        else
            win_end_clamped = acc_wdata[5:0];
    end

    // ---------------------------------------------------------------------
    // Control registers
    // ---------------------------------------------------------------------

    reg [3:0] ctrl;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl        <= 4'b0111;
            cfg_lambda  <= 16'hFD71;
            cfg_win_len <= 8'h40;
            cfg_win_end <= 6'h08;
        end else begin
            if (write_ctrl)
                ctrl <= acc_wdata[3:0];
            if (write_lambda)
                cfg_lambda <= lambda_clamped;
            if (write_win_len)
                cfg_win_len <= win_len_clamped;
            if (write_win_end)
                cfg_win_end <= win_end_clamped;
        end
    end

    assign cfg_train     = ctrl[0];
    assign cfg_pfx_src   = ctrl[1];
    assign cfg_probe_src = ctrl[2];
    assign cfg_bypass    = ctrl[3];

    // ---------------------------------------------------------------------
    // Reseed command and forced abort
    // ---------------------------------------------------------------------

    // A write to TEST in the cycle of an acknowledge wins, so a new request
    // made as the old one is taken stays pending.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reseed_req  <= 1'b0;
            force_abort <= 1'b0;
        end else begin
            reseed_req <= write_reseed & acc_wdata[0];
            if (write_test)
                force_abort <= acc_wdata[0];
            else if (force_abort_ack)
                force_abort <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Event counters
    // ---------------------------------------------------------------------

    reg [15:0] cnt_update;
    reg [15:0] cnt_reseed;
    reg [15:0] cnt_drop_win;
    reg [15:0] cnt_drop_probe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_update     <= 16'd0;
            cnt_reseed     <= 16'd0;
            cnt_drop_win   <= 16'd0;
            cnt_drop_probe <= 16'd0;
        end else begin
            cnt_update     <= cnt_update + {15'd0, ev_update};
            cnt_reseed     <= cnt_reseed + {15'd0, ev_reseed};
            cnt_drop_win   <= cnt_drop_win + {14'd0, drop_win_inc};
            cnt_drop_probe <= cnt_drop_probe + {14'd0, drop_probe_inc};
        end
    end

    // ---------------------------------------------------------------------
    // Read multiplexer
    // ---------------------------------------------------------------------

    localparam [4:0] TAPS_FIELD = TAPS;

    always @(*) begin
        case (acc_addr)
            ADDR_INFO:           acc_rdata = {11'd0, TAPS_FIELD};
            ADDR_CTRL:           acc_rdata = {12'd0, ctrl};
            ADDR_LAMBDA:         acc_rdata = cfg_lambda;
            ADDR_WIN_LEN:        acc_rdata = {8'd0, cfg_win_len};
            ADDR_WIN_END:        acc_rdata = {10'd0, cfg_win_end};
            ADDR_STATUS:         acc_rdata = {13'd0, win_ready, probe_held, busy};
            ADDR_TEST:           acc_rdata = {15'd0, force_abort};
            ADDR_CNT_UPDATE:     acc_rdata = cnt_update;
            ADDR_CNT_RESEED:     acc_rdata = cnt_reseed;
            ADDR_CNT_DROP_WIN:   acc_rdata = cnt_drop_win;
            ADDR_CNT_DROP_PROBE: acc_rdata = cnt_drop_probe;
            default:             acc_rdata = 16'd0;
        endcase
    end

endmodule
