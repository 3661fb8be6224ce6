// ===========================================================================
// sram_tb.sv  -  write and read latency check of the SRAM wrappers
// ===========================================================================

`timescale 1ns/1ps

module sram_tb;

    logic clk = 1'b0;
    always #4.425 clk = ~clk;

    int errors = 0;
    int checks = 0;

    // ---------------------------------------------------------------------
    // Devices
    // ---------------------------------------------------------------------

    logic        s48_en, s48_we;
    logic [7:0]  s48_addr;
    logic [47:0] s48_wdata, s48_rdata;

    icf_sram_1p_256x48 u_s48 (
        .clk(clk), .en(s48_en), .we(s48_we), .addr(s48_addr),
        .wdata(s48_wdata), .rdata(s48_rdata)
    );

    logic        s32_en, s32_we;
    logic [8:0]  s32_addr;
    logic [31:0] s32_wdata, s32_rdata;

    icf_sram_1p_512x32 u_s32 (
        .clk(clk), .en(s32_en), .we(s32_we), .addr(s32_addr),
        .wdata(s32_wdata), .rdata(s32_rdata)
    );

    logic        tp_a_en, tp_b_en;
    logic [7:0]  tp_a_addr, tp_b_addr;
    logic [31:0] tp_a_wdata, tp_b_rdata;

    icf_sram_2p_256x32 u_tp (
        .clk(clk), .a_en(tp_a_en), .a_addr(tp_a_addr), .a_wdata(tp_a_wdata),
        .b_en(tp_b_en), .b_addr(tp_b_addr), .b_rdata(tp_b_rdata)
    );

    // ---------------------------------------------------------------------
    // Reference contents and expected read pipeline
    // ---------------------------------------------------------------------

    logic [47:0] ref48 [256];
    logic [31:0] ref32 [512];
    logic [31:0] reftp [256];
    logic [47:0] exp48 [3];
    logic [31:0] exp32 [3];
    logic [31:0] exptp [3];
    bit          vld48 [3];
    bit          vld32 [3];
    bit          vldtp [3];
    logic [47:0] hold48;
    bit          have48;
    bit          have32;
    bit          havetp;
    logic [31:0] hold32;
    logic [31:0] holdtp;

    // Inputs are driven 1 ns after an edge in cycle c, so the read data
    // must be seen 1 ns after the third edge that follows.
    task automatic step();
        @(posedge clk);
        #1;
        if (vld48[2]) begin
            hold48 = exp48[2];
            have48 = 1'b1;
        end
        if (vld32[2]) begin
            hold32 = exp32[2];
            have32 = 1'b1;
        end
        if (vldtp[2]) begin
            holdtp = exptp[2];
            havetp = 1'b1;
        end
        if (have48 && s48_rdata !== hold48) begin
            $display("ERROR 256x48 rdata %h expected %h", s48_rdata, hold48);
            errors++;
        end
        if (have32 && s32_rdata !== hold32) begin
            $display("ERROR 512x32 rdata %h expected %h", s32_rdata, hold32);
            errors++;
        end
        if (havetp && tp_b_rdata !== holdtp) begin
            $display("ERROR 2p 256x32 rdata %h expected %h", tp_b_rdata, holdtp);
            errors++;
        end
        for (int i = 2; i > 0; i--) begin
            exp48[i] = exp48[i-1]; vld48[i] = vld48[i-1];
            exp32[i] = exp32[i-1]; vld32[i] = vld32[i-1];
            exptp[i] = exptp[i-1]; vldtp[i] = vldtp[i-1];
        end
        vld48[0] = 1'b0;
        vld32[0] = 1'b0;
        vldtp[0] = 1'b0;
        checks++;
    endtask

    initial begin
        have48 = 1'b0;
        have32 = 1'b0;
        havetp = 1'b0;
        for (int i = 0; i < 3; i++) begin
            vld48[i] = 0; vld32[i] = 0; vldtp[i] = 0;
        end
        {s48_en, s48_we, s48_addr, s48_wdata} = '0;
        {s32_en, s32_we, s32_addr, s32_wdata} = '0;
        {tp_a_en, tp_a_addr, tp_a_wdata, tp_b_en, tp_b_addr} = '0;
        step();
        step();

        // Fill every word of each memory
        for (int a = 0; a < 512; a++) begin
            s32_en = 1; s32_we = 1; s32_addr = a[8:0];
            s32_wdata = $urandom();
            ref32[a] = s32_wdata;
            if (a < 256) begin
                s48_en = 1; s48_we = 1; s48_addr = a[7:0];
                s48_wdata = 48'({$urandom(), $urandom()});
                ref48[a] = s48_wdata;
                tp_a_en = 1; tp_a_addr = a[7:0];
                tp_a_wdata = $urandom();
                reftp[a] = tp_a_wdata;
            end else begin
                s48_en = 0; tp_a_en = 0;
            end
            step();
        end
        {s48_en, s32_en, tp_a_en} = '0;

        // Read right after a write to the same word, then random traffic
        for (int n = 0; n < 4000; n++) begin
            int a48, a32, atp;
            // Every other cycle uses the last address, so a read can follow
            // a write of the same word at once.
            a48 = (n % 2 == 1) ? int'(s48_addr) : $urandom_range(255);
            a32 = (n % 2 == 1) ? int'(s32_addr) : $urandom_range(511);
            atp = $urandom_range(255);

            s48_en = 1'($urandom_range(1));
            s48_we = 1'($urandom_range(1));
            s48_addr = a48[7:0];
            s48_wdata = 48'({$urandom(), $urandom()});
            if (s48_en && s48_we) ref48[a48] = s48_wdata;
            if (s48_en && !s48_we) begin
                exp48[0] = ref48[a48];
                vld48[0] = 1;
            end

            s32_en = 1'($urandom_range(1));
            s32_we = 1'($urandom_range(1));
            s32_addr = a32[8:0];
            s32_wdata = $urandom();
            if (s32_en && s32_we) ref32[a32] = s32_wdata;
            if (s32_en && !s32_we) begin
                exp32[0] = ref32[a32];
                vld32[0] = 1;
            end

            // Port B reads the word that port A wrote in the cycle before.
            tp_b_en = 1'($urandom_range(1));
            tp_b_addr = (n % 2 == 1) ? tp_a_addr : atp[7:0];
            if (tp_b_en) begin
                exptp[0] = reftp[tp_b_addr];
                vldtp[0] = 1;
            end
            tp_a_en = 1'($urandom_range(1));
            tp_a_addr = 8'($urandom_range(255));
            if (tp_a_addr == tp_b_addr) tp_a_en = 0;
            tp_a_wdata = $urandom();
            if (tp_a_en) reftp[tp_a_addr] = tp_a_wdata;
            step();
        end
        {s48_en, s32_en, tp_a_en, tp_b_en} = '0;
        repeat (6) step();

        if (errors == 0) $display("SRAM PASS after %0d cycles", checks);
        else $display("SRAM FAIL errors=%0d", errors);
        $finish;
    end

endmodule
