// ===========================================================================
// scan_shift_tb.sv  -  shift a pattern through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD = 40.0;

    function automatic int longest();
        int length = 0;
        foreach (CHAIN_LENGTH[chain])
            if (CHAIN_LENGTH[chain] > length)
                length = CHAIN_LENGTH[chain];
        return length;
    endfunction

    localparam int LONGEST = longest();
    localparam int CYCLES  = 2 * LONGEST + 64;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic        clk = 0;
    logic        reg_clk = 0;
    logic [7:0]  scan_in = 'x;
    wire  [7:0]  scan_out;

    wire         in_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    wire         out_flag_sym;
    wire         out_flag_pfx;
    wire         out_flag_probe;
    wire         reg_ack;
    wire  [15:0] reg_rdata;

    icf dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_data        (32'd0),
        .in_flag_sym    (1'b0),
        .in_flag_pfx    (1'b0),
        .in_flag_probe  (1'b0),
        .out_valid      (out_valid),
        .out_ready      (1'b0),
        .out_data       (out_data),
        .out_flag_sym   (out_flag_sym),
        .out_flag_pfx   (out_flag_pfx),
        .out_flag_probe (out_flag_probe),
        .reg_clk        (reg_clk),
        .reg_rst_n      (1'b1),
        .reg_req        (1'b0),
        .reg_ack        (reg_ack),
        .reg_write      (1'b0),
        .reg_addr       (5'd0),
        .reg_wdata      (16'd0),
        .reg_rdata      (reg_rdata),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    // -----------------------------------------------------------------------
    // Pattern
    // -----------------------------------------------------------------------

    // A 16-bit maximal LFSR for each chain, each from its own seed, so that
    // a chain one bit short or long, or two chains crossed, cannot return
    // the expected sequence.
    logic [15:0] lfsr [CHAINS];
    logic        sent [CHAINS][CYCLES];
    logic        seen [CHAINS][CYCLES];

    function automatic logic [15:0] step(logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    // The clocks rise at 20 ns and every 40 ns after. The output is read
    // and the next input bit is set at each falling edge.
    int failures = 0;

    initial begin
        foreach (lfsr[chain])
            lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = step(lfsr[chain]);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            check(chain);

        if (failures == 0)
            $display("scan shift: PASS, %0d chains, %0d cycles at %0.0f ns", CHAINS, CYCLES, PERIOD);
        else
            $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Check
    // -----------------------------------------------------------------------

    // From the all-X start the output stays unknown until the first bit
    // sent comes out, which gives the measured length. Every bit after it
    // must then match the bit sent exactly that many cycles before.
    task automatic check(int chain);
        int length = CHAIN_LENGTH[chain];
        int measured = -1;
        int wrong = 0;
        int first_wrong = -1;

        for (int cycle = 0; cycle < CYCLES && measured < 0; cycle++)
            if (!$isunknown(seen[chain][cycle]))
                measured = cycle;

        for (int cycle = length; cycle < CYCLES; cycle++)
            if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
                if (first_wrong < 0)
                    first_wrong = cycle;
                wrong++;
            end

        if (measured == length && wrong == 0) begin
            $display("chain %0d  length %5d  measured %5d  bits %5d  ok",
                     chain, length, measured, CYCLES - length);
        end else begin
            failures++;
            $display("chain %0d  length %5d  measured %5s  bits %5d  %0d wrong, first at cycle %0d",
                     chain, length, measured < 0 ? "none" : $sformatf("%0d", measured),
                     CYCLES - length, wrong, first_wrong);
        end
    endtask

    initial begin
        #(PERIOD * (CYCLES + 10));
        $fatal(1, "scan shift: time-out");
    end

endmodule
