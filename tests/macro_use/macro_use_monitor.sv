// ===========================================================================
// macro_use_monitor.sv  -  write and read counters bound to SRAM macros
// ===========================================================================

// ---------------------------------------------------------------------------
// One port
// ---------------------------------------------------------------------------

// A cycle counts when its enables are exactly 1, so a macro left at X
// counts nothing. A write with REN high is a write-through and counts as
// a write alone.
module macro_use_port (
    input wire clk,
    input wire men,
    input wire wen,
    input wire ren
);

    longint unsigned writes = 0;
    longint unsigned reads  = 0;

    always @(posedge clk) begin
        if (men === 1'b1 && wen === 1'b1)
            writes++;
        else if (men === 1'b1 && ren === 1'b1)
            reads++;
    end

endmodule

// ---------------------------------------------------------------------------
// Single-port macro
// ---------------------------------------------------------------------------

module macro_use_1p (
    input wire a_clk,
    input wire a_men,
    input wire a_wen,
    input wire a_ren
);

    macro_use_port u_a (.clk(a_clk), .men(a_men), .wen(a_wen), .ren(a_ren));

    final
        $display("MACRO_USE %m writes %0d reads %0d", u_a.writes, u_a.reads);

endmodule

// ---------------------------------------------------------------------------
// Two-port macro
// ---------------------------------------------------------------------------

module macro_use_2p (
    input wire a_clk,
    input wire a_men,
    input wire a_wen,
    input wire a_ren,
    input wire b_clk,
    input wire b_men,
    input wire b_wen,
    input wire b_ren
);

    macro_use_port u_a (.clk(a_clk), .men(a_men), .wen(a_wen), .ren(a_ren));
    macro_use_port u_b (.clk(b_clk), .men(b_men), .wen(b_wen), .ren(b_ren));

    final
        $display("MACRO_USE %m writes %0d reads %0d", u_a.writes + u_b.writes, u_a.reads + u_b.reads);

endmodule
