// ===========================================================================
// icf_sram_1p_512x32.v  -  registered wrapper for a 512x32 single-port SRAM
// ===========================================================================

module icf_sram_1p_512x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    // ---------------------------------------------------------------------
    // Macro input registers
    // ---------------------------------------------------------------------

    reg        mem_men;
    reg        mem_wen;
    reg        mem_ren;
    reg [8:0]  mem_addr;
    reg [31:0] mem_din;

    always @(posedge clk) begin
        mem_men  <= en;
        mem_wen  <= en & we;
        mem_ren  <= en & ~we;
        mem_addr <= addr;
        mem_din  <= wdata;
    end

    // ---------------------------------------------------------------------
    // Macro
    // ---------------------------------------------------------------------

    // REN is kept low on writes, so A_DOUT keeps the last read word through
    // writes and idle cycles and rdata holds without an enable.
    wire [31:0] mem_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_men),
        .A_WEN       (mem_wen),
        .A_REN       (mem_ren),
        .A_ADDR      (mem_addr),
        .A_DIN       (mem_din),
        .A_DLY       (1'b1),
        .A_DOUT      (mem_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // ---------------------------------------------------------------------
    // Read data register
    // ---------------------------------------------------------------------

    always @(posedge clk) begin
        rdata <= mem_dout;
    end

endmodule
