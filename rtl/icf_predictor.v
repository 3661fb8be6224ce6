// ===========================================================================
// icf_predictor.v  -  linear forecast, subtraction and output register
// ===========================================================================

module icf_predictor #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_take,
    input  wire        smp_full,
    input  wire [31:0] smp_data,
    input  wire        smp_sym,
    input  wire        smp_pfx,
    input  wire        smp_probe,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [31:0] out_data,
    output reg         out_flag_sym,
    output reg         out_flag_pfx,
    output reg         out_flag_probe,

    input  wire        w_wr_en,
    input  wire [3:0]  w_wr_idx,
    input  wire [35:0] w_wr_data,
    input  wire        w_wr_last,
    input  wire        cfg_bypass
);

    localparam LANES = TAPS / 4;

    // -----------------------------------------------------------------------
    // Delay line
    // -----------------------------------------------------------------------

    // The line shifts in the cycle after each acceptance and ignores stalls.
    // Stalls only hold the output timing below, so the forecast of the next
    // sample always has its four read cycles.
    reg  [32*TAPS-1:0] delay;
    wire [32*TAPS+31:0] history;

    assign history = {delay, smp_data};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= {32*TAPS{1'b0}};
        end else if (smp_take) begin
            delay <= {delay[32*TAPS-33:0], smp_data};
        end
    end

    // -----------------------------------------------------------------------
    // Forecast sequence
    // -----------------------------------------------------------------------

    // Tap reads run in the four cycles from the take, so the products, the
    // lane sums and the forecast register follow at fixed offsets.
    reg  [6:1] step;
    wire       read;
    wire [1:0] phase;
    wire       multiply;
    wire       accumulate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 6'd0;
        end else begin
            step <= {step[5:1], smp_take};
        end
    end

    assign read       = smp_take | step[1] | step[2] | step[3];
    assign phase      = {step[2] | step[3], step[1] | step[3]};
    assign multiply   = step[1] | step[2] | step[3] | step[4];
    assign accumulate = step[2] | step[3] | step[4] | step[5];

    // -----------------------------------------------------------------------
    // Weight commit
    // -----------------------------------------------------------------------

    reg  commit_pending;
    reg  shadow_busy;
    reg  shadow_done;
    reg  bypass_active;
    wire frame_start;
    wire commit_now;
    wire commit_late;
    wire commit;

    // A frame boundary commits at once unless the engine is part way through
    // a weight set. The forecast whose first read shares that cycle takes its
    // first tap from the shadow set, so it sees the new set whole. A commit
    // that had to wait is held off while a forecast is between its first and
    // last tap read.
    assign frame_start = smp_take & smp_sym;
    assign commit_now  = frame_start & ~shadow_busy;
    assign commit_late = commit_pending & ~shadow_busy & ~(smp_take | step[1] | step[2]);
    assign commit      = commit_now | commit_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            shadow_busy    <= 1'b0;
            shadow_done    <= 1'b0;
            bypass_active  <= 1'b0;
        end else begin
            if (frame_start && shadow_busy) begin
                commit_pending <= 1'b1;
            end else if (commit_late) begin
                commit_pending <= 1'b0;
            end
            if (w_wr_en) begin
                shadow_busy <= ~w_wr_last;
            end
            if (w_wr_en && w_wr_last) begin
                shadow_done <= 1'b1;
            end
            if (commit) begin
                bypass_active <= cfg_bypass;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    wire [38*4-1:0] lane_re;
    wire [38*4-1:0] lane_im;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            if (lane < LANES) begin : g_used
                wire [127:0] phase_samples;
                wire signed [37:0] acc_re;
                wire signed [37:0] acc_im;

                // Phase 0 runs before the shift, so it takes the sample one
                // place nearer the input than the later phases do.
                assign phase_samples = {history[32*(4*lane+4) +: 32],
                                        history[32*(4*lane+3) +: 32],
                                        history[32*(4*lane+2) +: 32],
                                        history[32*(4*lane)   +: 32]};

                icf_pred_lane #(
                    .ROUND (lane == 0)
                ) u_lane (
                    .clk              (clk),
                    .rst_n            (rst_n),
                    .wr_en            (w_wr_en && w_wr_idx[3:2] == lane),
                    .wr_tap           (w_wr_idx[1:0]),
                    .wr_data          (w_wr_data),
                    .copy_weights     (commit & shadow_done),
                    .read_shadow      (commit_now & shadow_done),
                    .read             (read),
                    .phase            (phase),
                    .phase_samples    (phase_samples),
                    .multiply         (multiply),
                    .accumulate       (accumulate),
                    .accumulate_first (step[2]),
                    .acc_re           (acc_re),
                    .acc_im           (acc_im)
                );

                assign lane_re[38*lane +: 38] = acc_re;
                assign lane_im[38*lane +: 38] = acc_im;
            end else begin : g_unused
                assign lane_re[38*lane +: 38] = 38'd0;
                assign lane_im[38*lane +: 38] = 38'd0;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Forecast register
    // -----------------------------------------------------------------------

    wire signed [39:0] lane_re0;
    wire signed [39:0] lane_re1;
    wire signed [39:0] lane_re2;
    wire signed [39:0] lane_re3;
    wire signed [39:0] lane_im0;
    wire signed [39:0] lane_im1;
    wire signed [39:0] lane_im2;
    wire signed [39:0] lane_im3;

    assign lane_re0 = {{2{lane_re[37]}},  lane_re[37:0]};
    assign lane_re1 = {{2{lane_re[75]}},  lane_re[75:38]};
    assign lane_re2 = {{2{lane_re[113]}}, lane_re[113:76]};
    assign lane_re3 = {{2{lane_re[151]}}, lane_re[151:114]};
    assign lane_im0 = {{2{lane_im[37]}},  lane_im[37:0]};
    assign lane_im1 = {{2{lane_im[75]}},  lane_im[75:38]};
    assign lane_im2 = {{2{lane_im[113]}}, lane_im[113:76]};
    assign lane_im3 = {{2{lane_im[151]}}, lane_im[151:114]};

    wire signed [39:0] sum_re;
    wire signed [39:0] sum_im;

    assign sum_re = (lane_re0 + lane_re1) + (lane_re2 + lane_re3);
    assign sum_im = (lane_im0 + lane_im1) + (lane_im2 + lane_im3);

    reg [23:0] forecast_re;
    reg [23:0] forecast_im;
    reg        forecast_bypass;
    reg        bypass_read;
    reg        bypass_summed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forecast_re     <= 24'd0;
            forecast_im     <= 24'd0;
            forecast_bypass <= 1'b0;
            bypass_read     <= 1'b0;
            bypass_summed   <= 1'b0;
        end else begin
            if (smp_take) begin
                bypass_read <= commit_now ? cfg_bypass : bypass_active;
            end
            if (step[3]) begin
                bypass_summed <= bypass_read;
            end
            if (step[6]) begin
                forecast_re     <= sum_re[39:16];
                forecast_im     <= sum_im[39:16];
                forecast_bypass <= bypass_summed;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Prediction error
    // -----------------------------------------------------------------------

    wire signed [24:0] sample_re;
    wire signed [24:0] sample_im;
    wire signed [24:0] guess_re;
    wire signed [24:0] guess_im;
    wire signed [24:0] error_re;
    wire signed [24:0] error_im;
    wire [15:0]        clip_re;
    wire [15:0]        clip_im;

    assign sample_re = {{9{smp_data[15]}}, smp_data[15:0]};
    assign sample_im = {{9{smp_data[31]}}, smp_data[31:16]};
    assign guess_re  = {forecast_re[23], forecast_re};
    assign guess_im  = {forecast_im[23], forecast_im};

    assign error_re = sample_re - guess_re;
    assign error_im = sample_im - guess_im;

    assign clip_re = (error_re > 25'sd32767)  ? 16'h7fff :
                     (error_re < -25'sd32768) ? 16'h8000 : error_re[15:0];
    assign clip_im = (error_im > 25'sd32767)  ? 16'h7fff :
                     (error_im < -25'sd32768) ? 16'h8000 : error_im[15:0];

    // Two result slots, because the next sample can be taken in before a
    // stalled output has left.
    reg [34:0] result0;
    reg [34:0] result1;
    reg        result_wr;
    reg        result_rd;
    wire [34:0] result_new;

    assign result_new = forecast_bypass ? {smp_probe, smp_pfx, smp_sym, smp_data}
                                        : {smp_probe, smp_pfx, smp_sym, clip_im, clip_re};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result0   <= 35'd0;
            result1   <= 35'd0;
            result_wr <= 1'b0;
        end else if (step[3]) begin
            result_wr <= ~result_wr;
            if (result_wr) begin
                result1 <= result_new;
            end else begin
                result0 <= result_new;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output timing
    // -----------------------------------------------------------------------

    // Apart from the ingress spacing counter, only these registers see
    // out_ready. A sample reaches the output register at the fifth unstalled
    // edge after its acceptance.
    wire       advance;
    reg  [3:0] stage_valid;
    wire [34:0] result_out;

    assign advance    = ~out_valid | out_ready;
    assign result_out = result_rd ? result1 : result0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= 4'd0;
            out_valid      <= 1'b0;
            result_rd      <= 1'b0;
            out_data       <= 32'd0;
            out_flag_sym   <= 1'b0;
            out_flag_pfx   <= 1'b0;
            out_flag_probe <= 1'b0;
        end else if (advance) begin
            stage_valid <= {stage_valid[2:0], smp_full};
            out_valid   <= stage_valid[3];
            if (stage_valid[3]) begin
                result_rd      <= ~result_rd;
                out_data       <= result_out[31:0];
                out_flag_sym   <= result_out[32];
                out_flag_pfx   <= result_out[33];
                out_flag_probe <= result_out[34];
            end
        end
    end

endmodule
