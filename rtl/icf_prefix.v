// ===========================================================================
// icf_prefix.v  -  symbol timing, prefix windows and tail differences
// ===========================================================================

module icf_prefix #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_take,
    input  wire [31:0] smp_data,
    input  wire        smp_sym,
    input  wire        smp_pfx,

    input  wire [7:0]  cfg_win_len,
    input  wire [5:0]  cfg_win_end,

    output reg         wr_en,
    output reg         wr_first,
    output reg  [7:0]  wr_len,
    output reg  [31:0] wr_data,
    output reg         close_pass,
    output reg         close_fail,
    output reg         drop
);

    localparam [1:0] WIN_IDLE    = 2'd0;
    localparam [1:0] WIN_ARMED   = 2'd1;
    localparam [1:0] WIN_FILLING = 2'd2;
    localparam [1:0] WIN_WAIT    = 2'd3;

    // -----------------------------------------------------------------------
    // Symbol timing
    // -----------------------------------------------------------------------

    reg        sym_seen;
    reg        sym_long;
    reg [15:0] position;
    reg        in_prefix;
    reg [15:0] prefix_len;
    reg [15:0] fft_len;
    reg        fft_known;
    reg [7:0]  win_len;
    reg [5:0]  win_end;
    reg        prefix_done;

    wire take_sym;
    wire take_body;
    wire prefix_sample;

    assign take_sym      = smp_take & smp_sym;
    assign take_body     = smp_take & ~smp_sym & sym_seen;
    assign prefix_sample = take_sym ? smp_pfx : (take_body & in_prefix & smp_pfx);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_seen    <= 1'b0;
            sym_long    <= 1'b0;
            position    <= 16'd0;
            in_prefix   <= 1'b0;
            prefix_len  <= 16'd0;
            fft_len     <= 16'd0;
            fft_known   <= 1'b0;
            win_len     <= 8'd0;
            win_end     <= 6'd0;
            prefix_done <= 1'b0;
        end else begin
            prefix_done <= 1'b0;
            if (take_sym) begin
                sym_seen    <= 1'b1;
                sym_long    <= 1'b0;
                position    <= 16'd1;
                fft_len     <= position - prefix_len;
                fft_known   <= sym_seen & ~sym_long;
                win_len     <= cfg_win_len;
                win_end     <= cfg_win_end;
                in_prefix   <= smp_pfx;
                prefix_len  <= {15'd0, smp_pfx};
                prefix_done <= ~smp_pfx;
            end else if (take_body) begin
                if (position == 16'hffff) begin
                    sym_long <= 1'b1;
                end else begin
                    position <= position + 16'd1;
                end
                if (in_prefix && smp_pfx) begin
                    prefix_len <= prefix_len + 16'd1;
                end
                if (in_prefix && !smp_pfx) begin
                    in_prefix   <= 1'b0;
                    prefix_done <= 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Prefix buffer
    // -----------------------------------------------------------------------

    reg  [7:0] tail_addr;
    wire       tail_now;
    wire [31:0] prefix_word;

    icf_sram_2p_256x32 u_buffer (
        .clk     (clk),
        .a_en    (prefix_sample),
        .a_addr  (smp_sym ? 8'd0 : position[7:0]),
        .a_wdata (smp_data),
        .b_en    (tail_now),
        .b_addr  (tail_addr),
        .b_rdata (prefix_word)
    );

    // -----------------------------------------------------------------------
    // Window placement
    // -----------------------------------------------------------------------

    // The window is placed over the two cycles after the prefix ends, and
    // is armed before the next sample can arrive.
    reg signed [16:0] avail;
    reg        [7:0]  weff;
    reg               place;

    wire signed [16:0] avail_new;
    wire signed [16:0] prefix_signed;
    wire signed [16:0] end_signed;
    wire signed [16:0] len_signed;

    assign prefix_signed = {1'b0, prefix_len};
    assign end_signed    = {11'd0, win_end};
    assign len_signed    = {9'd0, win_len};
    assign avail_new     = prefix_signed - end_signed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avail <= 17'sd0;
            weff  <= 8'd0;
            place <= 1'b0;
        end else begin
            place <= prefix_done & fft_known;
            if (prefix_done) begin
                avail <= avail_new;
                if (avail_new <= 17'sd0) begin
                    weff <= 8'd0;
                end else if (avail_new < len_signed) begin
                    weff <= avail_new[7:0];
                end else begin
                    weff <= win_len;
                end
            end
        end
    end

    wire [16:0] tail_start_new;
    wire [16:0] expect_period_new;
    wire        weff_short;
    wire        tail_passed;

    assign tail_start_new    = avail[16:0] - {9'd0, weff} + {1'b0, fft_len};
    assign expect_period_new = {1'b0, prefix_len} + {1'b0, fft_len};
    assign weff_short        = weff <= TAPS;
    assign tail_passed       = tail_start_new <= {1'b0, prefix_len};

    // -----------------------------------------------------------------------
    // Window state
    // -----------------------------------------------------------------------

    reg [1:0]  win_state;
    reg [16:0] tail_start;
    reg [16:0] expect_period;
    reg [7:0]  tails_left;
    reg [7:0]  placed_len;

    wire tail_first;

    assign tail_first = win_state == WIN_ARMED && {1'b0, position} == tail_start;
    assign tail_now   = take_body & (tail_first | win_state == WIN_FILLING);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_state     <= WIN_IDLE;
            tail_start    <= 17'd0;
            expect_period <= 17'd0;
            tails_left    <= 8'd0;
            placed_len    <= 8'd0;
            tail_addr     <= 8'd0;
            close_pass    <= 1'b0;
            close_fail    <= 1'b0;
            drop          <= 1'b0;
        end else begin
            close_pass <= 1'b0;
            close_fail <= 1'b0;
            drop       <= 1'b0;

            if (place) begin
                if (weff_short || tail_passed) begin
                    drop <= 1'b1;
                end else begin
                    win_state     <= WIN_ARMED;
                    tail_start    <= tail_start_new;
                    expect_period <= expect_period_new;
                    tails_left    <= weff;
                    placed_len    <= weff;
                    tail_addr     <= avail[7:0] - weff;
                end
            end

            if (take_sym) begin
                win_state <= WIN_IDLE;
                case (win_state)
                    WIN_ARMED: begin
                        drop <= 1'b1;
                    end
                    WIN_FILLING: begin
                        close_fail <= 1'b1;
                    end
                    WIN_WAIT: begin
                        if ({1'b0, position} == expect_period && !sym_long) begin
                            close_pass <= 1'b1;
                        end else begin
                            close_fail <= 1'b1;
                        end
                    end
                    default: begin
                        drop <= in_prefix & sym_seen & fft_known;
                    end
                endcase
            end

            if (tail_now) begin
                tail_addr  <= tail_addr + 8'd1;
                tails_left <= tails_left - 8'd1;
                if (tails_left == 8'd1) begin
                    win_state <= WIN_WAIT;
                end else begin
                    win_state <= WIN_FILLING;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Differences
    // -----------------------------------------------------------------------

    reg [2:0] tail_pipe;
    reg [2:0] first_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_pipe  <= 3'd0;
            first_pipe <= 3'd0;
        end else begin
            tail_pipe  <= {tail_pipe[1:0], tail_now};
            first_pipe <= {first_pipe[1:0], tail_now & tail_first};
        end
    end

    // The prefix word is valid three cycles after its read, while the tail
    // sample still sits in the input register.
    wire signed [15:0] head_re;
    wire signed [15:0] head_im;
    wire signed [15:0] tail_re;
    wire signed [15:0] tail_im;
    wire signed [16:0] diff_re;
    wire signed [16:0] diff_im;

    assign head_re = prefix_word[15:0];
    assign head_im = prefix_word[31:16];
    assign tail_re = smp_data[15:0];
    assign tail_im = smp_data[31:16];
    assign diff_re = head_re - tail_re;
    assign diff_im = head_im - tail_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en    <= 1'b0;
            wr_first <= 1'b0;
            wr_len   <= 8'd0;
            wr_data  <= 32'd0;
        end else begin
            wr_en    <= tail_pipe[2];
            wr_first <= first_pipe[2];
            if (tail_pipe[2]) begin
                wr_len  <= placed_len;
                wr_data <= {diff_im[16:1], diff_re[16:1]};
            end
        end
    end

endmodule
