// ===========================================================================
// icf_probe.v  -  quiet-probe capture into buffers A and B
// ===========================================================================

module icf_probe #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        smp_take,
    input  wire [31:0] smp_data,
    input  wire        smp_sym,
    input  wire        smp_pfx,
    input  wire        smp_probe,

    output wire        p_new,
    output wire [10:0] p_new_len,
    output wire        p_held,
    output wire [10:0] p_held_len,
    input  wire        p_take_new,
    input  wire        p_take_held,
    input  wire        p_rd_en,
    input  wire [10:0] p_rd_addr,
    output reg  [31:0] p_rd_data,
    input  wire        p_release,

    output reg  [1:0]  drop_probe_inc
);

    localparam [10:0] LAST_INDEX = 11'd1535;

    // -----------------------------------------------------------------------
    // Clock gate
    // -----------------------------------------------------------------------

    // The gate stays open for four cycles after the last event, so that the
    // macro input registers return to idle and the read select reaches the
    // read data before the clock stops.
    reg        capturing;
    reg        probe_wait;
    reg  [2:0] linger;
    wire       event_now;
    wire       gated_clk;

    assign event_now = (smp_take & (smp_sym | capturing | probe_wait))
                     | p_take_new | p_take_held | p_release | p_rd_en;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            linger <= 3'd0;
        end else if (event_now) begin
            linger <= 3'd4;
        end else if (linger != 3'd0) begin
            linger <= linger - 3'd1;
        end
    end

    icf_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_now | linger != 3'd0),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // -----------------------------------------------------------------------
    // Engine source
    // -----------------------------------------------------------------------

    reg        newest_valid;
    reg        newest_buf;
    reg        newest_new;
    reg [10:0] newest_len;
    reg        source_valid;
    reg        source_buf;

    wire take_new;
    wire take_held;
    wire source_valid_now;
    wire source_buf_now;

    assign take_new         = p_take_new & newest_valid & newest_new;
    assign take_held        = p_take_held & newest_valid & ~newest_new;
    assign source_valid_now = take_new | take_held | (source_valid & ~p_release);
    assign source_buf_now   = (take_new | take_held) ? newest_buf : source_buf;

    assign p_new      = newest_valid & newest_new;
    assign p_new_len  = newest_len;
    assign p_held     = newest_valid & ~newest_new;
    assign p_held_len = newest_len;

    // -----------------------------------------------------------------------
    // Capture
    // -----------------------------------------------------------------------

    reg        capture_buf;
    reg [10:0] capture_count;

    wire take_sym;
    wire take_body;
    wire complete;
    wire [10:0] complete_len;
    wire keep;
    wire begin_capture;
    wire newest_valid_next;
    wire newest_buf_next;
    wire busy_a;
    wire busy_b;
    wire start;
    wire start_buf;
    wire write_now;
    wire write_buf;
    wire [10:0] write_index;

    assign take_sym  = smp_take & smp_sym;
    assign take_body = smp_take & ~smp_sym;

    // A capture ends at the next symbol start, or with its 1,536th sample.
    assign complete     = capturing & (take_sym | (take_body & capture_count == LAST_INDEX));
    assign complete_len = take_sym ? capture_count : LAST_INDEX + 11'd1;
    assign keep         = complete & (complete_len > TAPS);

    assign begin_capture = (take_sym & smp_probe & ~smp_pfx) | (take_body & probe_wait & ~smp_pfx);

    // Buffer choice sees the capture that completes in the same cycle.
    assign newest_valid_next = newest_valid | keep;
    assign newest_buf_next   = keep ? capture_buf : newest_buf;
    assign busy_a = (newest_valid_next & ~newest_buf_next) | (source_valid_now & ~source_buf_now);
    assign busy_b = (newest_valid_next &  newest_buf_next) | (source_valid_now &  source_buf_now);
    assign start     = begin_capture & ~(busy_a & busy_b);
    assign start_buf = busy_a;

    assign write_now   = start | (capturing & take_body);
    assign write_buf   = start ? start_buf : capture_buf;
    assign write_index = start ? 11'd0 : capture_count;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing      <= 1'b0;
            probe_wait     <= 1'b0;
            capture_buf    <= 1'b0;
            capture_count  <= 11'd0;
            newest_valid   <= 1'b0;
            newest_buf     <= 1'b0;
            newest_new     <= 1'b0;
            newest_len     <= 11'd0;
            source_valid   <= 1'b0;
            source_buf     <= 1'b0;
            drop_probe_inc <= 2'd0;
        end else begin
            source_valid <= source_valid_now;
            source_buf   <= source_buf_now;
            if (take_new) begin
                newest_new <= 1'b0;
            end

            if (take_sym) begin
                probe_wait <= smp_probe & smp_pfx;
            end else if (take_body && !smp_pfx) begin
                probe_wait <= 1'b0;
            end

            if (keep) begin
                newest_valid <= 1'b1;
                newest_buf   <= capture_buf;
                newest_new   <= 1'b1;
                newest_len   <= complete_len;
            end

            if (start) begin
                capturing     <= 1'b1;
                capture_buf   <= start_buf;
                capture_count <= 11'd1;
            end else if (complete) begin
                capturing <= 1'b0;
            end else if (capturing && take_body) begin
                capture_count <= capture_count + 11'd1;
            end

            // A short capture, a waiting new capture that a newer one
            // replaces, and a probe with no free buffer are each counted.
            drop_probe_inc <= {1'b0, complete & ~keep}
                            + {1'b0, keep & newest_valid & newest_new & ~take_new}
                            + {1'b0, begin_capture & ~start};
        end
    end

    // -----------------------------------------------------------------------
    // Probe buffers
    // -----------------------------------------------------------------------

    reg  [2:0]  read_sel1;
    reg  [2:0]  read_sel2;
    reg  [2:0]  read_sel3;
    wire [191:0] bank_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
            localparam [2:0] SELECT = {bank / 3 == 1, bank % 3 == 2, bank % 3 == 1};

            wire capture_hit;
            wire read_hit;

            assign capture_hit = write_now & ({write_buf, write_index[10:9]} == SELECT);
            assign read_hit    = p_rd_en & ({source_buf_now, p_rd_addr[10:9]} == SELECT);

            icf_sram_1p_512x32 u_sram (
                .clk   (gated_clk),
                .en    (capture_hit | read_hit),
                .we    (capture_hit),
                .addr  (capture_hit ? write_index[8:0] : p_rd_addr[8:0]),
                .wdata (smp_data),
                .rdata (bank_rdata[32*bank +: 32])
            );
        end
    endgenerate

    // Bank select follows the read data registers in the wrappers.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sel1 <= 3'd0;
            read_sel2 <= 3'd0;
            read_sel3 <= 3'd0;
        end else begin
            read_sel1 <= {source_buf_now, p_rd_addr[10:9]};
            read_sel2 <= read_sel1;
            read_sel3 <= read_sel2;
        end
    end

    always @(*) begin
        case (read_sel3)
            3'b000:  p_rd_data = bank_rdata[31:0];
            3'b001:  p_rd_data = bank_rdata[63:32];
            3'b010:  p_rd_data = bank_rdata[95:64];
            3'b100:  p_rd_data = bank_rdata[127:96];
            3'b101:  p_rd_data = bank_rdata[159:128];
            3'b110:  p_rd_data = bank_rdata[191:160];
            default: p_rd_data = 32'd0;
        endcase
    end

endmodule
