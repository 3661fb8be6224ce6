// ===========================================================================
// icf_sram_2p_256x32.v  -  registered wrapper for a 256x32 two-port SRAM
// ===========================================================================

module icf_sram_2p_256x32 (
    input  wire        clk,
    input  wire        a_en,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_wdata,
    input  wire        b_en,
    input  wire [7:0]  b_addr,
    output reg  [31:0] b_rdata
);

    // ---------------------------------------------------------------------
    // Macro input registers
    // ---------------------------------------------------------------------

    reg        mem_a_men;
    reg [7:0]  mem_a_addr;
    reg [31:0] mem_a_din;
    reg        mem_b_men;
    reg [7:0]  mem_b_addr;

    always @(posedge clk) begin
        mem_a_men  <= a_en;
        mem_a_addr <= a_addr;
        mem_a_din  <= a_wdata;
        mem_b_men  <= b_en;
        mem_b_addr <= b_addr;
    end

    // ---------------------------------------------------------------------
    // Macro
    // ---------------------------------------------------------------------

    // The macro has no collision handling. A read of the address that is
    // written in the same cycle returns undefined data in silicon, so the
    // user must keep the two apart.
    wire [31:0] mem_b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_a_men),
        .A_WEN       (mem_a_men),
        .A_REN       (1'b0),
        .A_ADDR      (mem_a_addr),
        .A_DIN       (mem_a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (mem_b_men),
        .B_WEN       (1'b0),
        .B_REN       (mem_b_men),
        .B_ADDR      (mem_b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (mem_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // ---------------------------------------------------------------------
    // Read data register
    // ---------------------------------------------------------------------

    always @(posedge clk) begin
        b_rdata <= mem_b_dout;
    end

endmodule
