// ===========================================================================
// icf_cmac.v  -  24x18 complex multiply-accumulate lane
// ===========================================================================

module icf_cmac (
    input  wire        clk,
    input  wire        rst_n,

    // issue
    input  wire        in_valid,
    input  wire [23:0] a_re,
    input  wire [23:0] a_im,
    input  wire [17:0] b_re,
    input  wire [17:0] b_im,
    input  wire        conj_a,
    input  wire        conj_b,
    input  wire        acc_enable,
    input  wire        acc_load,
    input  wire        vector_enable,
    input  wire [3:0]  vector_index,

    // product, three cycles after issue
    output reg  [42:0] product_re,
    output reg  [42:0] product_im,
    output reg         product_valid,
    output reg         product_vector,
    output reg         product_load,
    output reg  [3:0]  product_index,

    // accumulator, four cycles after issue
    output reg  [45:0] acc_re,
    output reg  [45:0] acc_im
);

    // -----------------------------------------------------------------------
    // Operand registers
    // -----------------------------------------------------------------------

    reg               op_valid;
    reg signed [23:0] op_a_re;
    reg signed [23:0] op_a_im;
    reg signed [17:0] op_b_re;
    reg signed [17:0] op_b_im;
    reg               op_conj_a;
    reg               op_conj_b;
    reg               op_acc;
    reg               op_load;
    reg               op_vector;
    reg [3:0]         op_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= in_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_a_re   <= 24'sd0;
            op_a_im   <= 24'sd0;
            op_b_re   <= 18'sd0;
            op_b_im   <= 18'sd0;
            op_conj_a <= 1'b0;
            op_conj_b <= 1'b0;
            op_acc    <= 1'b0;
            op_load   <= 1'b0;
            op_vector <= 1'b0;
            op_index  <= 4'd0;
        end else if (in_valid) begin
            op_a_re   <= a_re;
            op_a_im   <= a_im;
            op_b_re   <= b_re;
            op_b_im   <= b_im;
            op_conj_a <= conj_a;
            op_conj_b <= conj_b;
            op_acc    <= acc_enable;
            op_load   <= acc_load;
            op_vector <= vector_enable;
            op_index  <= vector_index;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: partial products
    // -----------------------------------------------------------------------

    // Each 24x18 product is split at bit 12 of the wide operand, because a
    // whole one does not close in one cycle at the slow corner.
    wire signed [11:0] a_re_high = op_a_re[23:12];
    wire signed [12:0] a_re_low  = {1'b0, op_a_re[11:0]};
    wire signed [11:0] a_im_high = op_a_im[23:12];
    wire signed [12:0] a_im_low  = {1'b0, op_a_im[11:0]};

    reg               part_valid;
    reg signed [29:0] rr_high;
    reg signed [30:0] rr_low;
    reg signed [29:0] ii_high;
    reg signed [30:0] ii_low;
    reg signed [29:0] ri_high;
    reg signed [30:0] ri_low;
    reg signed [29:0] ir_high;
    reg signed [30:0] ir_low;
    reg               part_conj_a;
    reg               part_conj_b;
    reg               part_acc;
    reg               part_load;
    reg               part_vector;
    reg [3:0]         part_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= op_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_high     <= 30'sd0;
            rr_low      <= 31'sd0;
            ii_high     <= 30'sd0;
            ii_low      <= 31'sd0;
            ri_high     <= 30'sd0;
            ri_low      <= 31'sd0;
            ir_high     <= 30'sd0;
            ir_low      <= 31'sd0;
            part_conj_a <= 1'b0;
            part_conj_b <= 1'b0;
            part_acc    <= 1'b0;
            part_load   <= 1'b0;
            part_vector <= 1'b0;
            part_index  <= 4'd0;
        end else if (op_valid) begin
            rr_high     <= a_re_high * op_b_re;
            rr_low      <= a_re_low * op_b_re;
            ii_high     <= a_im_high * op_b_im;
            ii_low      <= a_im_low * op_b_im;
            ri_high     <= a_re_high * op_b_im;
            ri_low      <= a_re_low * op_b_im;
            ir_high     <= a_im_high * op_b_re;
            ir_low      <= a_im_low * op_b_re;
            part_conj_a <= op_conj_a;
            part_conj_b <= op_conj_b;
            part_acc    <= op_acc;
            part_load   <= op_load;
            part_vector <= op_vector;
            part_index  <= op_index;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: complex product
    // -----------------------------------------------------------------------

    wire signed [42:0] rr_high_wide = {rr_high[29], rr_high, 12'd0};
    wire signed [42:0] ii_high_wide = {ii_high[29], ii_high, 12'd0};
    wire signed [42:0] ri_high_wide = {ri_high[29], ri_high, 12'd0};
    wire signed [42:0] ir_high_wide = {ir_high[29], ir_high, 12'd0};
    wire signed [42:0] rr_low_wide  = {{12{rr_low[30]}}, rr_low};
    wire signed [42:0] ii_low_wide  = {{12{ii_low[30]}}, ii_low};
    wire signed [42:0] ri_low_wide  = {{12{ri_low[30]}}, ri_low};
    wire signed [42:0] ir_low_wide  = {{12{ir_low[30]}}, ir_low};

    // plain   re = rr - ii   im = ri + ir
    // conj a  re = rr + ii   im = ri - ir
    // conj b  re = rr + ii   im = ir - ri
    // The rows are chosen ahead of one sum of four, so that each part maps to
    // a single carry-save tree.
    wire               re_add    = part_conj_a ^ part_conj_b;
    wire               im_sub    = part_conj_a | part_conj_b;
    wire signed [42:0] im_x_high = part_conj_b ? ir_high_wide : ri_high_wide;
    wire signed [42:0] im_x_low  = part_conj_b ? ir_low_wide : ri_low_wide;
    wire signed [42:0] im_y_high = part_conj_b ? ri_high_wide : ir_high_wide;
    wire signed [42:0] im_y_low  = part_conj_b ? ri_low_wide : ir_low_wide;

    wire signed [42:0] re_sum = re_add ? (rr_high_wide + rr_low_wide + ii_high_wide + ii_low_wide)
                                       : (rr_high_wide + rr_low_wide - ii_high_wide - ii_low_wide);
    wire signed [42:0] im_sum = im_sub ? (im_x_high + im_x_low - im_y_high - im_y_low)
                                       : (im_x_high + im_x_low + im_y_high + im_y_low);

    reg prod_acc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= part_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re     <= 43'd0;
            product_im     <= 43'd0;
            prod_acc       <= 1'b0;
            product_load   <= 1'b0;
            product_vector <= 1'b0;
            product_index  <= 4'd0;
        end else if (part_valid) begin
            product_re     <= re_sum;
            product_im     <= im_sum;
            prod_acc       <= part_acc;
            product_load   <= part_load;
            product_vector <= part_vector;
            product_index  <= part_index;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: accumulator
    // -----------------------------------------------------------------------

    wire [45:0] product_re_wide = {{3{product_re[42]}}, product_re};
    wire [45:0] product_im_wide = {{3{product_im[42]}}, product_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 46'd0;
            acc_im <= 46'd0;
        end else if (product_valid && prod_acc) begin
            if (product_load) begin
                acc_re <= product_re_wide;
                acc_im <= product_im_wide;
            end else begin
                acc_re <= acc_re + product_re_wide;
                acc_im <= acc_im + product_im_wide;
            end
        end
    end

endmodule
