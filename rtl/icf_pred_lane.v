// ===========================================================================
// icf_pred_lane.v  -  four predictor taps on one complex multiplier
// ===========================================================================

module icf_pred_lane #(
    parameter ROUND = 0
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               wr_en,
    input  wire [1:0]         wr_tap,
    input  wire [35:0]        wr_data,
    input  wire               copy_weights,
    input  wire               read_shadow,

    input  wire               read,
    input  wire [1:0]         phase,
    input  wire [127:0]       phase_samples,
    input  wire               multiply,
    input  wire               accumulate,
    input  wire               accumulate_first,

    output reg  signed [37:0] acc_re,
    output reg  signed [37:0] acc_im
);

    // -----------------------------------------------------------------------
    // Shadow and active weights
    // -----------------------------------------------------------------------

    reg [143:0] shadow;
    reg [143:0] active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= 144'd0;
        end else if (wr_en) begin
            case (wr_tap)
                2'd0: shadow[35:0] <= wr_data;
                2'd1: shadow[71:36] <= wr_data;
                2'd2: shadow[107:72] <= wr_data;
                default: shadow[143:108] <= wr_data;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 144'd0;
        end else if (copy_weights) begin
            active <= shadow;
        end
    end

    // -----------------------------------------------------------------------
    // Operand registers
    // -----------------------------------------------------------------------

    reg [31:0] op_sample;
    reg [35:0] op_weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_sample <= 32'd0;
            op_weight <= 36'd0;
        end else if (read) begin
            op_sample <= phase_samples[32*phase +: 32];
            op_weight <= read_shadow ? shadow[36*phase +: 36] : active[36*phase +: 36];
        end
    end

    // -----------------------------------------------------------------------
    // Partial products
    // -----------------------------------------------------------------------

    // Each 16x18 product is split at bit 8 of the sample into two short
    // products, which the accumulator adds at their weights. A whole 16x18
    // product left almost no slack in the multiply stage.
    wire signed [17:0] weight_re;
    wire signed [17:0] weight_im;
    wire signed [7:0]  high_re;
    wire signed [7:0]  high_im;
    wire signed [8:0]  low_re;
    wire signed [8:0]  low_im;

    assign weight_re = op_weight[17:0];
    assign weight_im = op_weight[35:18];
    assign high_re   = op_sample[15:8];
    assign high_im   = op_sample[31:24];
    assign low_re    = {1'b0, op_sample[7:0]};
    assign low_im    = {1'b0, op_sample[23:16]};

    wire signed [25:0] mult_rr_high;
    wire signed [25:0] mult_ii_high;
    wire signed [25:0] mult_ri_high;
    wire signed [25:0] mult_ir_high;
    wire signed [26:0] mult_rr_low;
    wire signed [26:0] mult_ii_low;
    wire signed [26:0] mult_ri_low;
    wire signed [26:0] mult_ir_low;

    assign mult_rr_high = weight_re * high_re;
    assign mult_ii_high = weight_im * high_im;
    assign mult_ri_high = weight_re * high_im;
    assign mult_ir_high = weight_im * high_re;
    assign mult_rr_low  = weight_re * low_re;
    assign mult_ii_low  = weight_im * low_im;
    assign mult_ri_low  = weight_re * low_im;
    assign mult_ir_low  = weight_im * low_re;

    reg signed [25:0] prod_rr_high;
    reg signed [25:0] prod_ii_high;
    reg signed [25:0] prod_ri_high;
    reg signed [25:0] prod_ir_high;
    reg signed [26:0] prod_rr_low;
    reg signed [26:0] prod_ii_low;
    reg signed [26:0] prod_ri_low;
    reg signed [26:0] prod_ir_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_rr_high <= 26'sd0;
            prod_ii_high <= 26'sd0;
            prod_ri_high <= 26'sd0;
            prod_ir_high <= 26'sd0;
            prod_rr_low  <= 27'sd0;
            prod_ii_low  <= 27'sd0;
            prod_ri_low  <= 27'sd0;
            prod_ir_low  <= 27'sd0;
        end else if (multiply) begin
            prod_rr_high <= mult_rr_high;
            prod_ii_high <= mult_ii_high;
            prod_ri_high <= mult_ri_high;
            prod_ir_high <= mult_ir_high;
            prod_rr_low  <= mult_rr_low;
            prod_ii_low  <= mult_ii_low;
            prod_ri_low  <= mult_ri_low;
            prod_ir_low  <= mult_ir_low;
        end
    end

    // -----------------------------------------------------------------------
    // Accumulator
    // -----------------------------------------------------------------------

    // conj(w) x = (wr xr + wi xi) + j (wr xi - wi xr). Lane 0 starts from
    // 2^15 so that the lane sum is already rounded half up.
    wire signed [37:0] acc_base_re;
    wire signed [37:0] acc_base_im;
    wire signed [37:0] term_rr_high;
    wire signed [37:0] term_ii_high;
    wire signed [37:0] term_ri_high;
    wire signed [37:0] term_ir_high;
    wire signed [37:0] term_rr_low;
    wire signed [37:0] term_ii_low;
    wire signed [37:0] term_ri_low;
    wire signed [37:0] term_ir_low;

    assign acc_base_re  = accumulate_first ? (ROUND ? 38'sd32768 : 38'sd0) : acc_re;
    assign acc_base_im  = accumulate_first ? (ROUND ? 38'sd32768 : 38'sd0) : acc_im;
    assign term_rr_high = {{4{prod_rr_high[25]}}, prod_rr_high, 8'd0};
    assign term_ii_high = {{4{prod_ii_high[25]}}, prod_ii_high, 8'd0};
    assign term_ri_high = {{4{prod_ri_high[25]}}, prod_ri_high, 8'd0};
    assign term_ir_high = {{4{prod_ir_high[25]}}, prod_ir_high, 8'd0};
    assign term_rr_low  = {{11{prod_rr_low[26]}}, prod_rr_low};
    assign term_ii_low  = {{11{prod_ii_low[26]}}, prod_ii_low};
    assign term_ri_low  = {{11{prod_ri_low[26]}}, prod_ri_low};
    assign term_ir_low  = {{11{prod_ir_low[26]}}, prod_ir_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 38'sd0;
            acc_im <= 38'sd0;
        end else if (accumulate) begin
            acc_re <= acc_base_re + term_rr_high + term_rr_low + term_ii_high + term_ii_low;
            acc_im <= acc_base_im + term_ri_high + term_ri_low - term_ir_high - term_ir_low;
        end
    end

endmodule
