// ===========================================================================
// icf_reset_sync.v  -  reset synchronizer with scan bypass
// ===========================================================================

module icf_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // In scan mode the raw reset is passed on, so the tester controls every
    // asynchronous reset directly.
    assign rst_out_n = scan_mode ? rst_in_n : stable;

endmodule
