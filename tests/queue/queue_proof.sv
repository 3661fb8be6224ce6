// ===========================================================================
// queue_proof.sv  -  hold proof of the single-port difference queue
// ===========================================================================

module icf_queue_proof (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire        wr_first,
    input  wire [7:0]  wr_len,
    input  wire [31:0] wr_data,
    input  wire        close_pass,
    input  wire        close_fail,
    input  wire        drop_in,
    input  wire        q_take,
    input  wire        q_rd_en,
    input  wire [6:0]  q_rd_addr,
    input  wire        q_release,
    input  wire        drop_unlocked
);

    // -----------------------------------------------------------------------
    // Queue and its input rules
    // -----------------------------------------------------------------------

    icf_diff_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .wr_en         (wr_en),
        .wr_first      (wr_first),
        .wr_len        (wr_len),
        .wr_data       (wr_data),
        .close_pass    (close_pass),
        .close_fail    (close_fail),
        .drop_in       (drop_in),
        .q_win_ready   (),
        .q_win_len     (),
        .q_take        (q_take),
        .q_rd_en       (q_rd_en),
        .q_rd_addr     (q_rd_addr),
        .q_rd_data     (),
        .q_release     (q_release),
        .drop_unlocked (drop_unlocked),
        .drop_win_inc  ()
    );

    icf_queue_rules #(
        .ASSUME (1'b1)
    ) u_rules (
        .clk              (clk),
        .rst_n            (rst_n),
        .wr_en            (wr_en),
        .q_rd_en          (q_rd_en),
        .write_spacing_ok (),
        .read_run_ok      (),
        .read_gap_ok      ()
    );

    // -----------------------------------------------------------------------
    // Requests and the memory port
    // -----------------------------------------------------------------------

    wire [2:0]  hold_valid;
    wire        write_request;
    wire [39:0] request_word;
    wire        memory_write;
    wire        memory_read;
    wire [39:0] memory_word;

    assign hold_valid    = u_queue.hold_valid;
    assign write_request = u_queue.start | u_queue.fill;
    assign request_word  = {u_queue.write_addr, wr_data};
    assign memory_write  = u_queue.u_queue.en & u_queue.u_queue.we;
    assign memory_read   = u_queue.u_queue.en & ~u_queue.u_queue.we;
    assign memory_word   = {u_queue.u_queue.addr, u_queue.u_queue.wdata};

    // -----------------------------------------------------------------------
    // Pending writes
    // -----------------------------------------------------------------------

    // Every request in the order given, until the memory port takes it.
    // One entry more than the hold, so that a lost write leaves a count
    // that the hold does not match.
    reg [39:0] pending [0:3];
    reg [2:0]  pending_count;

    wire [39:0] expected_word;
    wire        pop;
    wire [2:0]  kept_count;

    assign expected_word = (pending_count != 3'd0) ? pending[0] : request_word;
    assign pop           = memory_write & (pending_count != 3'd0);
    assign kept_count    = pending_count - {2'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 3'd0;
            for (int entry = 0; entry < 4; entry++)
                pending[entry] <= 40'd0;
        end else begin
            if (pop) begin
                for (int entry = 0; entry < 3; entry++)
                    pending[entry] <= pending[entry + 1];
            end

            // A request written in its own cycle passes by.
            if (write_request && !(memory_write && pending_count == 3'd0)) begin
                if (kept_count < 3'd4)
                    pending[kept_count[1:0]] <= request_word;
                if (kept_count != 3'd7)
                    pending_count <= kept_count + 3'd1;
            end else begin
                pending_count <= kept_count;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Properties
    // -----------------------------------------------------------------------

    // The hold is filled from entry 0 up, and holds exactly the requests
    // that the memory port has not yet taken.
    wire hold_room_ok;
    wire hold_filled_ok;
    wire hold_count_ok;
    wire write_order_ok;
    wire read_cycle_ok;

    assign hold_room_ok   = !(write_request && q_rd_en && hold_valid == 3'b111);
    assign hold_filled_ok = hold_valid == 3'b000 || hold_valid == 3'b001 || hold_valid == 3'b011
                            || hold_valid == 3'b111;
    assign hold_count_ok  = pending_count < 3'd4 && {1'b0, hold_valid[0]} + {1'b0, hold_valid[1]}
                            + {1'b0, hold_valid[2]} == pending_count[1:0];
    assign write_order_ok = !memory_write || (pending_count != 3'd0 || write_request)
                            && memory_word == expected_word;
    assign read_cycle_ok  = !q_rd_en || memory_read && u_queue.u_queue.addr == {u_queue.lock_half_now, q_rd_addr};

    always @* begin
        if (rst_n) begin
            hold_room   : assert (hold_room_ok);
            hold_filled : assert (hold_filled_ok);
            hold_count  : assert (hold_count_ok);
            write_order : assert (write_order_ok);
            read_cycle  : assert (read_cycle_ok);
        end
    end

endmodule

// ---------------------------------------------------------------------------
// Memory wrapper stand-in
// ---------------------------------------------------------------------------

// The proof looks at the wrapper's pins only, so the wrapper and its macro
// are left out and the read data is tied low.
module icf_sram_1p_256x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    assign rdata = 32'd0;

endmodule
