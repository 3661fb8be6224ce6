// ===========================================================================
// icf_diff_queue.v  -  two-half queue of prefix differences
// ===========================================================================

module icf_diff_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire        wr_first,
    input  wire [7:0]  wr_len,
    input  wire [31:0] wr_data,
    input  wire        close_pass,
    input  wire        close_fail,
    input  wire        drop_in,

    output wire        q_win_ready,
    output wire [7:0]  q_win_len,
    input  wire        q_take,
    input  wire        q_rd_en,
    input  wire [6:0]  q_rd_addr,
    output wire [31:0] q_rd_data,
    input  wire        q_release,
    input  wire        drop_unlocked,

    output reg  [1:0]  drop_win_inc
);

    // -----------------------------------------------------------------------
    // Window state
    // -----------------------------------------------------------------------

    // At most one window is locked by the engine and at most one is open
    // (filling, waiting for its next symbol, or visible).
    reg       locked;
    reg       lock_half;
    reg       open;
    reg       open_half;
    reg       visible;
    reg [7:0] open_len;
    reg [6:0] wr_index;

    wire take;
    wire open_kept;
    wire lock_half_now;
    wire kill;
    wire start;
    wire fill;
    wire new_half;

    assign take          = q_take & open & visible;
    assign open_kept     = open & ~take;
    assign lock_half_now = take ? open_half : lock_half;
    assign start         = wr_en & wr_first;
    assign kill          = open_kept & (drop_unlocked | start | close_fail);
    assign fill          = wr_en & ~wr_first & open_kept & ~visible & ~kill;
    assign new_half      = (take | locked) ? ~lock_half_now : 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked       <= 1'b0;
            lock_half    <= 1'b0;
            open         <= 1'b0;
            open_half    <= 1'b0;
            visible      <= 1'b0;
            open_len     <= 8'd0;
            wr_index     <= 7'd0;
            drop_win_inc <= 2'd0;
        end else begin
            drop_win_inc <= {kill & drop_in, kill ^ drop_in};

            if (take) begin
                locked    <= 1'b1;
                lock_half <= open_half;
            end else if (q_release) begin
                locked <= 1'b0;
            end

            if (start) begin
                open      <= 1'b1;
                open_half <= new_half;
                visible   <= 1'b0;
                open_len  <= wr_len;
                wr_index  <= 7'd1;
            end else begin
                if (take || kill) begin
                    open <= 1'b0;
                end
                if (fill) begin
                    wr_index <= wr_index + 7'd1;
                end
                if (close_pass && open_kept && !visible && !kill) begin
                    visible <= 1'b1;
                end
            end
        end
    end

    assign q_win_ready = open & visible;
    assign q_win_len   = open_len;

    // -----------------------------------------------------------------------
    // Queue memory
    // -----------------------------------------------------------------------

    icf_sram_2p_256x32 u_queue (
        .clk     (clk),
        .a_en    (start | fill),
        .a_addr  (start ? {new_half, 7'd0} : {open_half, wr_index}),
        .a_wdata (wr_data),
        .b_en    (q_rd_en),
        .b_addr  ({lock_half_now, q_rd_addr}),
        .b_rdata (q_rd_data)
    );

endmodule
