// ===========================================================================
// icf_ingress.v  -  input register and one-in-four acceptance
// ===========================================================================

module icf_ingress (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [31:0] in_data,
    input  wire        in_flag_sym,
    input  wire        in_flag_pfx,
    input  wire        in_flag_probe,

    input  wire        out_valid,
    input  wire        out_ready,

    output reg         smp_take,
    output reg         smp_full,
    output reg  [31:0] smp_data,
    output reg         smp_sym,
    output reg         smp_pfx,
    output reg         smp_probe
);

    wire accept;
    wire advance;

    assign accept  = in_valid & in_ready;
    assign advance = ~out_valid | out_ready;

    // -----------------------------------------------------------------------
    // Acceptance spacing
    // -----------------------------------------------------------------------

    // The gap counter starts full so that in_ready rises at the first edge
    // after the core reset is released.
    reg [1:0] gap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap      <= 2'd3;
            in_ready <= 1'b0;
        end else begin
            if (accept) begin
                gap <= 2'd0;
            end else if (advance && gap != 2'd3) begin
                gap <= gap + 2'd1;
            end
            in_ready <= ~accept & advance & gap[1];
        end
    end

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_take  <= 1'b0;
            smp_full  <= 1'b0;
            smp_data  <= 32'd0;
            smp_sym   <= 1'b0;
            smp_pfx   <= 1'b0;
            smp_probe <= 1'b0;
        end else begin
            smp_take <= accept;
            if (accept) begin
                smp_full <= 1'b1;
            end else if (advance) begin
                smp_full <= 1'b0;
            end
            if (accept) begin
                smp_data  <= in_data;
                smp_sym   <= in_flag_sym;
                smp_pfx   <= in_flag_pfx;
                smp_probe <= in_flag_probe;
            end
        end
    end

endmodule
