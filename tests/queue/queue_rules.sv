// ===========================================================================
// queue_rules.sv  -  input rules of the single-port difference queue
// ===========================================================================

// The lockstep testbench checks these rules on the engine's traffic, and
// the queue proof takes them as its assumptions. Under FORMAL they become
// assumptions or assertions, as ASSUME says.
module icf_queue_rules #(
    parameter int  WRITE_SPACING = 4,
    parameter int  READ_RUN      = 9,
    parameter int  READ_GAP      = 6,
    parameter bit  ASSUME        = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire wr_en,
    input  wire q_rd_en,

    output wire write_spacing_ok,
    output wire read_run_ok,
    output wire read_gap_ok
);

    // -----------------------------------------------------------------------
    // Monitors
    // -----------------------------------------------------------------------

    // Each counter is zero after reset, so the proof can start from all
    // registers at zero.
    reg [3:0] write_wait;
    reg [4:0] read_run;
    reg [3:0] read_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_wait <= 4'd0;
            read_run   <= 5'd0;
            read_wait  <= 4'd0;
        end else begin
            if (wr_en)
                write_wait <= 4'(WRITE_SPACING - 1);
            else if (write_wait != 4'd0)
                write_wait <= write_wait - 4'd1;

            if (!q_rd_en)
                read_run <= 5'd0;
            else if (read_run != 5'd31)
                read_run <= read_run + 5'd1;

            if (q_rd_en)
                read_wait <= 4'(READ_GAP);
            else if (read_wait != 4'd0)
                read_wait <= read_wait - 4'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Rules
    // -----------------------------------------------------------------------

    // A write comes WRITE_SPACING cycles after the one before at the
    // earliest. Reads come in runs of at most READ_RUN back-to-back cycles,
    // and a run starts only after READ_GAP cycles without a read.
    assign write_spacing_ok = !wr_en || write_wait == 4'd0;
    assign read_run_ok      = !q_rd_en || read_run < 5'(READ_RUN);
    assign read_gap_ok      = !q_rd_en || read_run != 5'd0 || read_wait == 4'd0;

`ifdef FORMAL
    if (ASSUME) begin : directives
        always @* begin
            if (rst_n) begin
                write_spacing : assume (write_spacing_ok);
                read_run_limit : assume (read_run_ok);
                read_gap_limit : assume (read_gap_ok);
            end
        end
    end else begin : directives
        always @* begin
            if (rst_n) begin
                write_spacing : assert (write_spacing_ok);
                read_run_limit : assert (read_run_ok);
                read_gap_limit : assert (read_gap_ok);
            end
        end
    end
`endif

endmodule
