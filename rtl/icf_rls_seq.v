// ===========================================================================
// icf_rls_seq.v  -  RLS engine sequencer and source control
// ===========================================================================

module icf_rls_seq #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    // configuration and commands
    input  wire        cfg_train,
    input  wire        cfg_pfx_src,
    input  wire        cfg_probe_src,
    input  wire        reseed_req,
    input  wire        force_abort,

    // prefix window queue
    input  wire        q_win_ready,
    input  wire [7:0]  q_win_len,
    output wire        q_take,
    output reg         q_rd_en,
    output reg  [6:0]  q_rd_addr,
    output reg         q_release,

    // probe capture
    input  wire        p_new,
    input  wire [10:0] p_new_len,
    input  wire        p_held,
    input  wire [10:0] p_held_len,
    output wire        p_take_new,
    output wire        p_take_held,
    output reg         p_rd_en,
    output reg  [10:0] p_rd_addr,
    output reg         p_release,

    // events and status
    output reg         force_abort_ack,
    output reg         ev_update,
    output reg         ev_reseed,
    output reg         busy,
    output wire        gate_enable,

    // sample loads
    output wire        shift_en,
    output wire        shift_probe,

    // update start
    output wire        start,
    output reg         identity_mode,
    output wire        abort,

    // lane issue
    output reg         lane_valid,
    output reg  [2:0]  lane_a_sel,
    output reg  [1:0]  lane_b_sel,
    output reg  [3:0]  lane_a_index,
    output reg  [3:0]  lane_b_index,
    output reg         lane_conj_a,
    output reg         lane_conj_b,
    output reg         lane_acc_enable,
    output reg         lane_acc_load,
    output reg         lane_vector,
    output reg  [3:0]  lane_vector_index,
    output wire [3:0]  vector_read_index,
    output reg         pi_capture,
    output reg         diag_capture,

    // step results
    output wire        den_start,
    output reg         den_go,
    input  wire        tol_fail,
    input  wire        recip_done,
    input  wire        recip_invalid,
    output wire        ilam_capture,
    output wire        g_capture,
    output wire        xi_capture,

    // scaler issue
    output reg         scale_valid,
    output reg         scale_from_t,
    output wire        k_write,
    output wire [3:0]  k_write_index,
    output wire        t_diag,

    // weight update, three cycles after its lane issue
    output wire        w_update,
    output wire [3:0]  w_update_index,
    output wire        w_update_last,

    // matrix banks
    output reg         bank_sel,
    output wire        mem_read,
    output wire [7:0]  mem_read_addr,
    output wire        mem_write,
    output wire [7:0]  mem_write_addr,
    output wire        mem_write_diag,
    input  wire        entry_reseed
);

    localparam [3:0] LAST_TAP   = TAPS - 1;
    localparam [4:0] REG_FULL   = TAPS + 1;
    localparam [4:0] REG_KEPT   = TAPS;
    localparam [4:0] TAP_COUNT  = TAPS;

    localparam [2:0] A_RDATA = 3'd0;
    localparam [2:0] A_HOLD  = 3'd1;
    localparam [2:0] A_DELTA = 3'd2;
    localparam [2:0] A_PI    = 3'd3;
    localparam [2:0] A_W     = 3'd4;
    localparam [2:0] A_K     = 3'd5;

    localparam [1:0] B_U     = 2'd0;
    localparam [1:0] B_XI    = 2'd1;
    localparam [1:0] B_PT    = 2'd2;

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_STEP1 = 3'd1;
    localparam [2:0] ST_STEP2 = 3'd2;
    localparam [2:0] ST_STEP4 = 3'd3;
    localparam [2:0] ST_GAIN  = 3'd4;
    localparam [2:0] ST_STEP6 = 3'd5;
    localparam [2:0] ST_DRAIN = 3'd6;

    // =======================================================================
    // Source choice
    // =======================================================================

    reg        src_active;
    reg        src_probe;
    reg        src_released;
    reg [10:0] src_base;
    reg [10:0] src_len;
    reg [10:0] rd_next;
    reg        last_was_window;
    reg [7:0]  last_window_len;
    reg [10:0] stretch_offset;
    reg [4:0]  reg_count;
    reg [2:0]  inflight;
    reg [3:0]  load_pipe;
    reg [3:0]  load_probe_pipe;

    reg [2:0]  state;

    wire update_idle = (state == ST_IDLE);

    // stretch of the retained probe
    wire [10:0] window_len_wide  = {3'd0, last_window_len};
    wire [10:0] stretch_len      = (window_len_wide > p_held_len) ? p_held_len : window_len_wide;
    wire [11:0] stretch_end      = {1'b0, stretch_offset} + {1'b0, stretch_len};
    wire [10:0] stretch_start    = (stretch_end > {1'b0, p_held_len}) ? 11'd0 : stretch_offset;

    wire choose = cfg_train & ~src_active;

    assign p_take_new  = choose & cfg_probe_src & p_new;
    assign p_take_held = choose & ~p_take_new & last_was_window & cfg_probe_src & p_held;
    assign q_take      = choose & ~p_take_new & ~p_take_held & cfg_pfx_src & q_win_ready;

    wire take = p_take_new | p_take_held | q_take;

    // A source is left when its last update has finished, or when training
    // is switched off between updates.
    wire src_drained  = (rd_next == src_len) & (inflight == 3'd0);
    wire src_finished = src_active & src_drained & (reg_count != REG_FULL) & update_idle;
    wire abandon      = src_active & ~cfg_train & update_idle & (inflight == 3'd0);
    wire leave        = src_finished | abandon;

    // =======================================================================
    // Sample loads
    // =======================================================================

    wire [5:0] pending_samples = {1'b0, reg_count} + {3'd0, inflight};
    wire       load_issue      = src_active & ~abandon & (rd_next != src_len) & (pending_samples < {1'b0, REG_FULL});
    wire       consume;

    assign shift_en    = load_pipe[3];
    assign shift_probe = load_probe_pipe[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pipe       <= 4'd0;
            load_probe_pipe <= 4'd0;
        end else begin
            load_pipe       <= {load_pipe[2:0], load_issue};
            load_probe_pipe <= {load_probe_pipe[2:0], load_issue & src_probe};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight <= 3'd0;
        end else if (load_issue && !shift_en) begin
            inflight <= inflight + 3'd1;
        end else if (!load_issue && shift_en) begin
            inflight <= inflight - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_count <= 5'd0;
        end else if (take) begin
            reg_count <= 5'd0;
        end else if (abandon) begin
            reg_count <= 5'd0;
        end else if (consume) begin
            reg_count <= REG_KEPT;
        end else if (shift_en) begin
            reg_count <= reg_count + 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_rd_en   <= 1'b0;
            q_rd_addr <= 7'd0;
            p_rd_en   <= 1'b0;
            p_rd_addr <= 11'd0;
        end else begin
            q_rd_en <= load_issue & ~src_probe;
            p_rd_en <= load_issue & src_probe;
            if (load_issue) begin
                q_rd_addr <= rd_next[6:0];
                p_rd_addr <= src_base + rd_next;
            end
        end
    end

    // =======================================================================
    // Source state
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            src_active      <= 1'b0;
            src_probe       <= 1'b0;
            src_released    <= 1'b0;
            src_base        <= 11'd0;
            src_len         <= 11'd0;
            rd_next         <= 11'd0;
            last_was_window <= 1'b0;
            last_window_len <= 8'd0;
            stretch_offset  <= 11'd0;
        end else if (take) begin
            src_active   <= 1'b1;
            src_released <= 1'b0;
            rd_next      <= 11'd0;
            if (p_take_new) begin
                src_probe       <= 1'b1;
                src_base        <= 11'd0;
                src_len         <= p_new_len;
                last_was_window <= 1'b0;
                stretch_offset  <= 11'd0;
            end else if (p_take_held) begin
                src_probe       <= 1'b1;
                src_base        <= stretch_start;
                src_len         <= stretch_len;
                last_was_window <= 1'b0;
                stretch_offset  <= stretch_start + stretch_len;
            end else begin
                src_probe       <= 1'b0;
                src_base        <= 11'd0;
                src_len         <= {3'd0, q_win_len};
                last_was_window <= 1'b1;
                last_window_len <= q_win_len;
            end
        end else begin
            if (load_issue) begin
                rd_next <= rd_next + 11'd1;
            end
            if (src_active && (src_drained || abandon)) begin
                src_released <= 1'b1;
            end
            if (leave) begin
                src_active <= 1'b0;
            end
        end
    end

    // Release once the last read has returned, or when the source is left
    // early.
    wire release_now = src_active & ~src_released & (src_drained | abandon);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_release <= 1'b0;
            p_release <= 1'b0;
        end else begin
            q_release <= release_now & ~src_probe;
            p_release <= release_now & src_probe;
        end
    end

    // =======================================================================
    // Update control
    // =======================================================================

    reg [3:0] count_i;
    reg [3:0] count_j;
    reg       count_use;
    reg [7:0] count_entry;
    reg       front_done;

    reg [2:0] s1_valid;
    reg [3:0] s1_i    [0:2];
    reg [3:0] s1_j    [0:2];
    reg [2:0] s1_use;

    reg [3:0] den_timer;
    reg [3:0] y_timer;
    reg       den_check;
    reg       force_latched;
    reg       reseed_pending;
    reg       ilam_expect;
    reg       g_expect;
    reg       g_valid;
    reg       xi_valid;
    reg [4:0] s3_count;
    reg [4:0] k_count;
    reg [4:0] s5_count;
    reg       reseed_found;

    reg [3:0] k_pipe;
    reg [3:0] k_pipe_index [0:3];
    reg [2:0] w_pipe;
    reg [3:0] w_pipe_index [0:2];
    reg [6:0] e_pipe;
    reg [6:0] e_pipe_last;
    reg [6:0] e_pipe_diag;
    reg [7:0] e_pipe_addr  [0:6];

    integer n;

    wire reseed_take = reseed_pending | reseed_req;

    assign start = update_idle & cfg_train & (reg_count == REG_FULL);

    assign abort = den_check & (tol_fail | recip_invalid | force_latched);

    // step 1 read front, normal mode
    wire front_slot  = (state == ST_STEP1) & ~identity_mode & ~front_done;
    wire front_diag  = (count_i == count_j);
    wire front_read  = front_slot & ~count_use;
    wire front_next  = front_diag | count_use;
    wire front_last  = front_slot & front_next & (count_i == LAST_TAP) & (count_j == LAST_TAP);

    // step 1 in identity mode issues one product per tap
    wire ident_slot  = (state == ST_STEP1) & identity_mode;
    wire ident_last  = ident_slot & (count_i == LAST_TAP);

    wire s1_issue    = (state == ST_STEP1) & ~identity_mode & s1_valid[2];
    wire step1_end   = ((state == ST_STEP1) & ~identity_mode & front_done & s1_valid[2] & ~s1_valid[1] & ~s1_valid[0]) | ident_last;

    wire s2_issue    = (state == ST_STEP2);
    wire s4_issue    = (state == ST_STEP4) & ~abort;

    wire s3_issue    = g_valid & (s3_count != TAP_COUNT) & ~abort;
    wire s5_issue    = (state == ST_GAIN) & xi_valid & (s5_count < k_count);
    wire s5_last     = s5_issue & (s5_count == {1'b0, LAST_TAP});

    wire s6_issue    = (state == ST_STEP6);
    wire s6_row_end  = (count_j == LAST_TAP);
    wire s6_last     = s6_issue & s6_row_end & (count_i == LAST_TAP);

    wire finish      = e_pipe[6] & e_pipe_last[6];

    assign consume   = (state == ST_GAIN) & s5_last;

    assign den_start    = den_timer[3] & (state != ST_IDLE);
    assign xi_capture   = y_timer[3];
    assign ilam_capture = recip_done & ilam_expect;
    assign g_capture    = recip_done & g_expect & ~recip_invalid;

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
        end else if (abort) begin
            state <= ST_STEP1;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        state <= ST_STEP1;
                    end
                end
                ST_STEP1: begin
                    if (step1_end) begin
                        state <= ST_STEP2;
                    end
                end
                ST_STEP2: begin
                    if (count_i == LAST_TAP) begin
                        state <= ST_STEP4;
                    end
                end
                ST_STEP4: begin
                    if (count_i == LAST_TAP) begin
                        state <= ST_GAIN;
                    end
                end
                ST_GAIN: begin
                    if (s5_last) begin
                        state <= ST_STEP6;
                    end
                end
                ST_STEP6: begin
                    if (s6_last) begin
                        state <= ST_DRAIN;
                    end
                end
                ST_DRAIN: begin
                    if (finish) begin
                        state <= ST_IDLE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    wire first_cycle = start | abort | step1_end | ((state == ST_STEP2) & (count_i == LAST_TAP)) | ((state == ST_STEP4) & (count_i == LAST_TAP)) | s5_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_i     <= 4'd0;
            count_j     <= 4'd0;
            count_use   <= 1'b0;
            count_entry <= 8'd0;
            front_done  <= 1'b0;
        end else if (first_cycle) begin
            count_i     <= 4'd0;
            count_j     <= 4'd0;
            count_use   <= 1'b0;
            count_entry <= 8'd0;
            front_done  <= 1'b0;
        end else if (front_slot) begin
            if (front_next) begin
                count_use   <= 1'b0;
                count_entry <= count_entry + 8'd1;
                if (count_j == LAST_TAP) begin
                    count_i <= count_i + 4'd1;
                    count_j <= count_i + 4'd1;
                end else begin
                    count_j <= count_j + 4'd1;
                end
            end else begin
                count_use <= 1'b1;
            end
            if (front_last) begin
                front_done <= 1'b1;
            end
        end else if (ident_slot || s2_issue || s4_issue) begin
            count_i <= count_i + 4'd1;
        end else if (s6_issue) begin
            count_entry <= count_entry + 8'd1;
            if (s6_row_end) begin
                count_i <= count_i + 4'd1;
                count_j <= count_i + 4'd1;
            end else begin
                count_j <= count_j + 4'd1;
            end
        end
    end

    // step 1 read latency pipe
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 3'd0;
            s1_use   <= 3'd0;
            for (n = 0; n < 3; n = n + 1) begin
                s1_i[n] <= 4'd0;
                s1_j[n] <= 4'd0;
            end
        end else begin
            s1_valid <= {s1_valid[1:0], front_slot & ~abort};
            s1_use   <= {s1_use[1:0], count_use};
            s1_i[0]  <= count_i;
            s1_j[0]  <= count_j;
            for (n = 1; n < 3; n = n + 1) begin
                s1_i[n] <= s1_i[n-1];
                s1_j[n] <= s1_j[n-1];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Abort test, gain and error
    // -----------------------------------------------------------------------

    // The denominator is registered before the reciprocal starts, and the
    // test follows one cycle later, when the reciprocal has flagged its input.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            den_timer <= 4'd0;
            y_timer   <= 4'd0;
            den_go    <= 1'b0;
            den_check <= 1'b0;
        end else if (abort) begin
            den_timer <= 4'd0;
            y_timer   <= 4'd0;
            den_go    <= 1'b0;
            den_check <= 1'b0;
        end else begin
            den_timer <= {den_timer[2:0], (state == ST_STEP2) & (count_i == LAST_TAP)};
            y_timer   <= {y_timer[2:0], s4_issue & (count_i == LAST_TAP)};
            den_go    <= den_start;
            den_check <= den_go;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ilam_expect <= 1'b0;
            g_expect    <= 1'b0;
            g_valid     <= 1'b0;
            xi_valid    <= 1'b0;
        end else if (start) begin
            ilam_expect <= 1'b1;
            g_expect    <= 1'b0;
            g_valid     <= 1'b0;
            xi_valid    <= 1'b0;
        end else if (abort) begin
            g_expect <= 1'b0;
            g_valid  <= 1'b0;
            xi_valid <= 1'b0;
        end else begin
            if (recip_done) begin
                ilam_expect <= 1'b0;
            end
            if (den_go) begin
                g_expect <= 1'b1;
            end else if (recip_done) begin
                g_expect <= 1'b0;
            end
            if (g_capture) begin
                g_valid <= 1'b1;
            end else if (finish) begin
                g_valid <= 1'b0;
            end
            if (xi_capture) begin
                xi_valid <= 1'b1;
            end else if (finish) begin
                xi_valid <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Steps 3 and 5
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_count <= 5'd0;
            k_count  <= 5'd0;
            s5_count <= 5'd0;
        end else if (start || abort) begin
            s3_count <= 5'd0;
            k_count  <= 5'd0;
            s5_count <= 5'd0;
        end else begin
            if (s3_issue) begin
                s3_count <= s3_count + 5'd1;
            end
            if (k_write) begin
                k_count <= k_count + 5'd1;
            end
            if (s5_issue) begin
                s5_count <= s5_count + 5'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_pipe <= 4'd0;
            w_pipe <= 3'd0;
            for (n = 0; n < 4; n = n + 1) begin
                k_pipe_index[n] <= 4'd0;
            end
            for (n = 0; n < 3; n = n + 1) begin
                w_pipe_index[n] <= 4'd0;
            end
        end else begin
            k_pipe          <= {k_pipe[2:0], s3_issue};
            k_pipe_index[0] <= s3_count[3:0];
            for (n = 1; n < 4; n = n + 1) begin
                k_pipe_index[n] <= k_pipe_index[n-1];
            end
            w_pipe          <= {w_pipe[1:0], s5_issue};
            w_pipe_index[0] <= s5_count[3:0];
            for (n = 1; n < 3; n = n + 1) begin
                w_pipe_index[n] <= w_pipe_index[n-1];
            end
        end
    end

    assign k_write        = k_pipe[3];
    assign k_write_index  = k_pipe_index[3];
    assign w_update       = w_pipe[2];
    assign w_update_index = w_pipe_index[2];
    assign w_update_last  = w_pipe[2] & (w_pipe_index[2] == LAST_TAP);

    // -----------------------------------------------------------------------
    // Step 6 pipe: lane issue, t at +3, bank write at +7
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_pipe      <= 7'd0;
            e_pipe_last <= 7'd0;
            e_pipe_diag <= 7'd0;
            for (n = 0; n < 7; n = n + 1) begin
                e_pipe_addr[n] <= 8'd0;
            end
        end else begin
            e_pipe         <= {e_pipe[5:0], s6_issue};
            e_pipe_last    <= {e_pipe_last[5:0], s6_last};
            e_pipe_diag    <= {e_pipe_diag[5:0], count_i == count_j};
            e_pipe_addr[0] <= count_entry;
            for (n = 1; n < 7; n = n + 1) begin
                e_pipe_addr[n] <= e_pipe_addr[n-1];
            end
        end
    end

    assign t_diag         = e_pipe_diag[2];
    assign mem_read       = front_read | (s6_issue & ~identity_mode);
    assign mem_read_addr  = count_entry;
    assign mem_write      = e_pipe[6];
    assign mem_write_addr = e_pipe_addr[6];
    assign mem_write_diag = e_pipe_diag[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reseed_found <= 1'b0;
        end else if (start || abort) begin
            reseed_found <= 1'b0;
        end else if (mem_write && entry_reseed) begin
            reseed_found <= 1'b1;
        end
    end

    wire finish_reseed = finish & (reseed_found | entry_reseed);

    // -----------------------------------------------------------------------
    // Identity flag and banks
    // -----------------------------------------------------------------------

    reg identity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            identity      <= 1'b1;
            identity_mode <= 1'b1;
            bank_sel      <= 1'b0;
        end else begin
            if (start) begin
                identity_mode <= identity | reseed_take;
            end else if (abort) begin
                identity_mode <= 1'b1;
            end
            if (start && reseed_take) begin
                identity <= 1'b1;
            end else if (abort) begin
                identity <= 1'b1;
            end else if (finish) begin
                identity <= finish_reseed;
            end
            if (finish) begin
                bank_sel <= ~bank_sel;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Reseed requests and forced aborts
    // -----------------------------------------------------------------------

    // A request is held until an update starts. An abort in the meantime
    // takes it along with its own reseed, counted once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reseed_pending <= 1'b0;
        end else if (start || abort) begin
            reseed_pending <= 1'b0;
        end else if (reseed_req) begin
            reseed_pending <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_latched   <= 1'b0;
            force_abort_ack <= 1'b0;
        end else begin
            force_abort_ack <= abort & force_latched;
            if (start) begin
                force_latched <= force_abort;
            end else if (abort) begin
                force_latched <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    // At most one reseed pulse leaves per cycle. A second reseed counted in
    // the same cycle waits in the backlog.
    reg  [1:0] reseed_backlog;
    wire [2:0] reseed_events = {2'd0, start & reseed_take} + {2'd0, abort} + {2'd0, finish_reseed} + {1'b0, reseed_backlog};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reseed_backlog <= 2'd0;
            ev_reseed      <= 1'b0;
            ev_update      <= 1'b0;
            busy           <= 1'b0;
        end else begin
            ev_reseed <= (reseed_events != 3'd0);
            if (reseed_events != 3'd0) begin
                reseed_backlog <= reseed_events[1:0] - 2'd1;
            end
            ev_update <= finish;
            busy      <= src_active | take | ~update_idle | start;
        end
    end

    // -----------------------------------------------------------------------
    // Lane and scaler issue
    // -----------------------------------------------------------------------

    always @(*) begin
        lane_valid        = 1'b0;
        lane_a_sel        = A_RDATA;
        lane_b_sel        = B_U;
        lane_a_index      = 4'd0;
        lane_b_index      = 4'd0;
        lane_conj_a       = 1'b0;
        lane_conj_b       = 1'b0;
        lane_acc_enable   = 1'b0;
        lane_acc_load     = 1'b0;
        lane_vector       = 1'b0;
        lane_vector_index = 4'd0;
        pi_capture        = 1'b0;
        diag_capture      = 1'b0;
        if (s1_issue) begin
            lane_valid  = 1'b1;
            lane_vector = 1'b1;
            if (!s1_use[2]) begin
                lane_a_sel        = A_RDATA;
                lane_b_index      = s1_j[2];
                lane_vector_index = s1_i[2];
                lane_acc_load     = (s1_i[2] == 4'd0) & (s1_j[2] == 4'd0);
                diag_capture      = (s1_i[2] == s1_j[2]);
            end else begin
                lane_a_sel        = A_HOLD;
                lane_conj_a       = 1'b1;
                lane_b_index      = s1_i[2];
                lane_vector_index = s1_j[2];
                lane_acc_load     = (s1_i[2] == 4'd0);
            end
        end else if (ident_slot) begin
            lane_valid        = 1'b1;
            lane_a_sel        = A_DELTA;
            lane_b_index      = count_i;
            lane_vector       = 1'b1;
            lane_acc_load     = 1'b1;
            lane_vector_index = count_i;
        end else if (s2_issue) begin
            lane_valid      = 1'b1;
            lane_a_sel      = A_PI;
            lane_b_index    = count_i;
            lane_conj_b     = 1'b1;
            lane_acc_enable = 1'b1;
            lane_acc_load   = (count_i == 4'd0);
            pi_capture      = 1'b1;
        end else if (s4_issue) begin
            lane_valid      = 1'b1;
            lane_a_sel      = A_W;
            lane_a_index    = count_i;
            lane_conj_a     = 1'b1;
            lane_b_index    = count_i;
            lane_acc_enable = 1'b1;
            lane_acc_load   = (count_i == 4'd0);
        end else if (s5_issue) begin
            lane_valid   = 1'b1;
            lane_a_sel   = A_K;
            lane_a_index = s5_count[3:0];
            lane_b_sel   = B_XI;
            lane_conj_b  = 1'b1;
        end else if (s6_issue) begin
            lane_valid   = 1'b1;
            lane_a_sel   = A_K;
            lane_a_index = count_i;
            lane_b_sel   = B_PT;
            lane_b_index = count_j;
            lane_conj_b  = 1'b1;
        end
    end

    // One vector read port serves the pi conversion of step 2 and the pi
    // operands of step 3.
    assign vector_read_index = s3_issue ? s3_count[3:0] : count_i;

    always @(*) begin
        scale_valid  = 1'b0;
        scale_from_t = 1'b0;
        if (e_pipe[2]) begin
            scale_valid  = 1'b1;
            scale_from_t = 1'b1;
        end else if (s3_issue) begin
            scale_valid = 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Clock gate enable
    // -----------------------------------------------------------------------

    // Every gated register loads only inside an update or while a sample
    // load is in flight, and the start cycle samples the forgetting factor.
    assign gate_enable = ~update_idle | start | (inflight != 3'd0) | load_issue;

endmodule
