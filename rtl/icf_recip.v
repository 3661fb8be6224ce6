// ===========================================================================
// icf_recip.v  -  radix-4 reciprocal, floor(2^32 / den)
// ===========================================================================

module icf_recip (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [33:0] denominator,
    output reg                done,
    output reg                invalid,
    output reg  [17:0]        quotient
);

    // -----------------------------------------------------------------------
    // Input conditioning
    // -----------------------------------------------------------------------

    // The denominator is clamped to the unsigned 32-bit range. A value of
    // 2^14 or less gives a quotient of 2^18 or more, which saturates at once.
    wire        den_positive = ~denominator[33] & (|denominator[32:0]);
    wire        den_over     = ~denominator[33] & denominator[32];
    wire [31:0] den_clamped  = den_over ? 32'hFFFF_FFFF : denominator[31:0];
    wire        den_small    = (den_clamped <= 32'd16384);

    // -----------------------------------------------------------------------
    // Iteration
    // -----------------------------------------------------------------------

    reg        busy;
    reg [33:0] divisor_1;
    reg [33:0] divisor_3;
    reg [33:0] remainder;
    reg [3:0]  count;

    // The remainder stays below the divisor, so two more bits always fit.
    wire [33:0] shifted   = {remainder[31:0], 2'b00};
    wire [33:0] divisor_2 = {divisor_1[32:0], 1'b0};
    wire [34:0] diff_1    = {1'b0, shifted} - {1'b0, divisor_1};
    wire [34:0] diff_2    = {1'b0, shifted} - {1'b0, divisor_2};
    wire [34:0] diff_3    = {1'b0, shifted} - {1'b0, divisor_3};

    reg [1:0]  digit;
    reg [33:0] next_remainder;

    always @(*) begin
        if (!diff_3[34]) begin
            digit          = 2'd3;
            next_remainder = diff_3[33:0];
        end else if (!diff_2[34]) begin
            digit          = 2'd2;
            next_remainder = diff_2[33:0];
        end else if (!diff_1[34]) begin
            digit          = 2'd1;
            next_remainder = diff_1[33:0];
        end else begin
            digit          = 2'd0;
            next_remainder = shifted;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            invalid   <= 1'b0;
            quotient  <= 18'd0;
            divisor_1 <= 34'd0;
            divisor_3 <= 34'd0;
            remainder <= 34'd0;
            count     <= 4'd0;
        end else if (start) begin
            invalid   <= ~den_positive;
            divisor_1 <= {2'b00, den_clamped};
            divisor_3 <= {2'b00, den_clamped} + {1'b0, den_clamped, 1'b0};
            // 2^32 enters as 2^14 followed by nine pairs of zero bits
            remainder <= 34'd16384;
            count     <= 4'd9;
            if (!den_positive) begin
                busy <= 1'b0;
                done <= 1'b1;
            end else if (den_small) begin
                busy     <= 1'b0;
                done     <= 1'b1;
                quotient <= 18'h3FFFF;
            end else begin
                busy     <= 1'b1;
                done     <= 1'b0;
                quotient <= 18'd0;
            end
        end else if (busy) begin
            remainder <= next_remainder;
            quotient  <= {quotient[15:0], digit};
            count     <= count - 4'd1;
            if (count == 4'd1) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end else begin
            done <= 1'b0;
        end
    end

endmodule
