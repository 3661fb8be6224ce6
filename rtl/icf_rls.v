// ===========================================================================
// icf_rls.v  -  RLS engine datapath and matrix banks
// ===========================================================================

module icf_rls #(
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // configuration and commands
    input  wire        cfg_train,
    input  wire        cfg_pfx_src,
    input  wire        cfg_probe_src,
    input  wire [15:0] cfg_lambda,
    input  wire        reseed_req,
    input  wire        force_abort,

    // prefix window queue
    input  wire        q_win_ready,
    input  wire [7:0]  q_win_len,
    input  wire [31:0] q_rd_data,
    output wire        q_take,
    output wire        q_rd_en,
    output wire [6:0]  q_rd_addr,
    output wire        q_release,

    // probe capture
    input  wire        p_new,
    input  wire [10:0] p_new_len,
    input  wire        p_held,
    input  wire [10:0] p_held_len,
    input  wire [31:0] p_rd_data,
    output wire        p_take_new,
    output wire        p_take_held,
    output wire        p_rd_en,
    output wire [10:0] p_rd_addr,
    output wire        p_release,

    // shadow weights of the predictor
    output reg         w_wr_en,
    output reg  [3:0]  w_wr_idx,
    output reg  [35:0] w_wr_data,
    output reg         w_wr_last,

    // events and status
    output wire        force_abort_ack,
    output wire        ev_update,
    output wire        ev_reseed,
    output wire        busy
);

    // =======================================================================
    // Arithmetic constants
    // =======================================================================

    localparam integer       SP        = 40;
    localparam integer       SPI       = 8;
    localparam signed [23:0] DELTA     = 24'sd65536;
    localparam signed [23:0] FLOOR     = 24'sd128;
    localparam signed [23:0] CEIL      = 24'sd8388607;
    localparam signed [23:0] GROWTH    = 24'sd4194304;
    localparam signed [31:0] TOL       = 32'sd1024;

    localparam integer       SHIFT_DEN = SP - SPI - 16;
    localparam integer       SHIFT_W   = SP - SPI - 16;
    localparam integer       SHIFT_T   = SP - 2 * SPI - 6;
    localparam integer       SHIFT_PT  = 6;
    localparam integer       SHIFT_Y   = 16;
    localparam integer       SHIFT_S   = 16;
    localparam [17:0]        UNITY     = 18'd65536;

    localparam [2:0] A_RDATA = 3'd0;
    localparam [2:0] A_HOLD  = 3'd1;
    localparam [2:0] A_DELTA = 3'd2;
    localparam [2:0] A_PI    = 3'd3;
    localparam [2:0] A_W     = 3'd4;
    localparam [2:0] A_K     = 3'd5;

    localparam [1:0] B_U     = 2'd0;
    localparam [1:0] B_XI    = 2'd1;
    localparam [1:0] B_PT    = 2'd2;

    integer n;

    // =======================================================================
    // Sequencer and clock gate
    // =======================================================================

    wire        gate_enable;
    wire        gated_clk;
    wire        shift_en;
    wire        shift_probe;
    wire        start;
    wire        identity_mode;
    wire        abort;
    wire        lane_valid;
    wire [2:0]  lane_a_sel;
    wire [1:0]  lane_b_sel;
    wire [3:0]  lane_a_index;
    wire [3:0]  lane_b_index;
    wire        lane_conj_a;
    wire        lane_conj_b;
    wire        lane_acc_enable;
    wire        lane_acc_load;
    wire        lane_vector;
    wire [3:0]  lane_vector_index;
    wire [3:0]  vector_read_index;
    wire        pi_capture;
    wire        diag_capture;
    wire        den_start;
    wire        den_go;
    wire        ilam_capture;
    wire        g_capture;
    wire        xi_capture;
    wire        scale_valid;
    wire        scale_from_t;
    wire        k_write;
    wire [3:0]  k_write_index;
    wire        t_diag;
    wire        w_update;
    wire [3:0]  w_update_index;
    wire        w_update_last;
    wire        bank_sel;
    wire        mem_read;
    wire [7:0]  mem_read_addr;
    wire        mem_write;
    wire [7:0]  mem_write_addr;
    wire        mem_write_diag;
    wire        entry_reseed;
    wire        recip_done;
    wire        recip_invalid;
    wire [17:0] recip_quotient;
    reg         tol_fail;

    icf_rls_seq #(
        .TAPS (TAPS)
    ) u_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_train         (cfg_train),
        .cfg_pfx_src       (cfg_pfx_src),
        .cfg_probe_src     (cfg_probe_src),
        .reseed_req        (reseed_req),
        .force_abort       (force_abort),
        .q_win_ready       (q_win_ready),
        .q_win_len         (q_win_len),
        .q_take            (q_take),
        .q_rd_en           (q_rd_en),
        .q_rd_addr         (q_rd_addr),
        .q_release         (q_release),
        .p_new             (p_new),
        .p_new_len         (p_new_len),
        .p_held            (p_held),
        .p_held_len        (p_held_len),
        .p_take_new        (p_take_new),
        .p_take_held       (p_take_held),
        .p_rd_en           (p_rd_en),
        .p_rd_addr         (p_rd_addr),
        .p_release         (p_release),
        .force_abort_ack   (force_abort_ack),
        .ev_update         (ev_update),
        .ev_reseed         (ev_reseed),
        .busy              (busy),
        .gate_enable       (gate_enable),
        .shift_en          (shift_en),
        .shift_probe       (shift_probe),
        .start             (start),
        .identity_mode     (identity_mode),
        .abort             (abort),
        .lane_valid        (lane_valid),
        .lane_a_sel        (lane_a_sel),
        .lane_b_sel        (lane_b_sel),
        .lane_a_index      (lane_a_index),
        .lane_b_index      (lane_b_index),
        .lane_conj_a       (lane_conj_a),
        .lane_conj_b       (lane_conj_b),
        .lane_acc_enable   (lane_acc_enable),
        .lane_acc_load     (lane_acc_load),
        .lane_vector       (lane_vector),
        .lane_vector_index (lane_vector_index),
        .vector_read_index (vector_read_index),
        .pi_capture        (pi_capture),
        .diag_capture      (diag_capture),
        .den_start         (den_start),
        .den_go            (den_go),
        .tol_fail          (tol_fail),
        .recip_done        (recip_done),
        .recip_invalid     (recip_invalid),
        .ilam_capture      (ilam_capture),
        .g_capture         (g_capture),
        .xi_capture        (xi_capture),
        .scale_valid       (scale_valid),
        .scale_from_t      (scale_from_t),
        .k_write           (k_write),
        .k_write_index     (k_write_index),
        .t_diag            (t_diag),
        .w_update          (w_update),
        .w_update_index    (w_update_index),
        .w_update_last     (w_update_last),
        .bank_sel          (bank_sel),
        .mem_read          (mem_read),
        .mem_read_addr     (mem_read_addr),
        .mem_write         (mem_write),
        .mem_write_addr    (mem_write_addr),
        .mem_write_diag    (mem_write_diag),
        .entry_reseed      (entry_reseed)
    );

    icf_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // =======================================================================
    // Regressor
    // =======================================================================

    // sample[0] is the desired sample d, sample[k] is u_k.
    reg  [31:0] sample [0:TAPS];
    wire [31:0] source_data = shift_probe ? p_rd_data : q_rd_data;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n <= TAPS; n = n + 1) begin
                sample[n] <= 32'd0;
            end
        end else if (shift_en) begin
            sample[0] <= source_data;
            for (n = 1; n <= TAPS; n = n + 1) begin
                sample[n] <= sample[n-1];
            end
        end
    end

    // =======================================================================
    // Matrix banks
    // =======================================================================

    wire [47:0] bank_rdata_0;
    wire [47:0] bank_rdata_1;

    wire bank_read_0  = mem_read & ~bank_sel;
    wire bank_read_1  = mem_read & bank_sel;
    wire bank_write_0 = mem_write & bank_sel;
    wire bank_write_1 = mem_write & ~bank_sel;

    reg  [23:0] scaled_re;
    reg  [23:0] scaled_im;
    wire [47:0] write_word = {mem_write_diag ? 24'd0 : scaled_im, scaled_re};

    icf_sram_1p_256x48 u_bank_0 (
        .clk   (clk),
        .en    (bank_read_0 | bank_write_0),
        .we    (bank_write_0),
        .addr  (bank_write_0 ? mem_write_addr : mem_read_addr),
        .wdata (write_word),
        .rdata (bank_rdata_0)
    );

    icf_sram_1p_256x48 u_bank_1 (
        .clk   (clk),
        .en    (bank_read_1 | bank_write_1),
        .we    (bank_write_1),
        .addr  (bank_write_1 ? mem_write_addr : mem_read_addr),
        .wdata (write_word),
        .rdata (bank_rdata_1)
    );

    wire [47:0] entry_word = bank_sel ? bank_rdata_1 : bank_rdata_0;
    wire signed [23:0] entry_re = entry_word[23:0];
    wire signed [23:0] entry_im = entry_word[47:24];

    // =======================================================================
    // Engine vectors
    // =======================================================================

    // Each tap's vector entry holds the step 1 sum while step 1 runs, and
    // then pi (later k) in [47:0] and pt in [83:48]. Sharing the entry saves
    // a second register file of the same size.
    reg [91:0] vector [0:TAPS-1];
    reg [35:0] weight [0:TAPS-1];

    reg [47:0] entry_hold;
    reg [15:0] lambda;
    reg [17:0] ilam;
    reg [17:0] gain;
    reg [35:0] xi;
    reg signed [23:0] diag_max;

    // =======================================================================
    // Lane
    // =======================================================================

    wire [45:0] acc_re;
    wire [45:0] acc_im;
    wire [42:0] product_re;
    wire [42:0] product_im;
    wire        product_valid;
    wire        product_vector;
    wire        product_load;
    wire [3:0]  product_index;

    // pi from the step 1 sums
    // Indices run to 15 at every tap count, so every access checks its
    // range, and an index past the last tap reads zero and writes nothing.
    wire [91:0]        vector_pi  = (vector_read_index < TAPS) ? vector[vector_read_index] : 92'd0;
    wire signed [45:0] sum_re      = vector_pi[45:0];
    wire signed [45:0] sum_im      = vector_pi[91:46];
    wire signed [45:0] pi_round_re = (sum_re + (46'sd1 <<< (SPI - 1))) >>> SPI;
    wire signed [45:0] pi_round_im = (sum_im + (46'sd1 <<< (SPI - 1))) >>> SPI;
    wire [23:0] pi_re = sat24_46(pi_round_re);
    wire [23:0] pi_im = sat24_46(pi_round_im);

    reg [23:0] lane_a_re;
    reg [23:0] lane_a_im;
    reg [17:0] lane_b_re;
    reg [17:0] lane_b_im;

    // The step 1 accumulation shares the vector port of operand A, which
    // serves k only from step 5 on.
    wire        sum_write      = product_valid & product_vector;
    wire [3:0]  vector_a_index = sum_write ? product_index : lane_a_index;
    wire [91:0] vector_a       = (vector_a_index < TAPS) ? vector[vector_a_index] : 92'd0;
    wire [91:0] vector_b       = (lane_b_index < TAPS) ? vector[lane_b_index] : 92'd0;
    wire [47:0] k_a          = vector_a[47:0];
    wire [35:0] pt_b           = vector_b[83:48];

    // Step 4 reads the weights as operand A, and step 5 reads them again
    // for its update, so both share one port.
    wire [3:0]  weight_index   = w_update ? w_update_index : lane_a_index;
    wire [35:0] weight_read    = (weight_index < TAPS) ? weight[weight_index] : 36'd0;

    wire [4:0]  sample_b_index = {1'b0, lane_b_index} + 5'd1;
    wire [31:0] sample_b       = (sample_b_index <= TAPS) ? sample[sample_b_index] : 32'd0;

    always @(*) begin
        case (lane_a_sel)
            A_RDATA: begin
                lane_a_re = entry_word[23:0];
                lane_a_im = entry_word[47:24];
            end
            A_HOLD: begin
                lane_a_re = entry_hold[23:0];
                lane_a_im = entry_hold[47:24];
            end
            A_DELTA: begin
                lane_a_re = DELTA;
                lane_a_im = 24'd0;
            end
            A_PI: begin
                lane_a_re = pi_re;
                lane_a_im = pi_im;
            end
            A_W: begin
                lane_a_re = {{6{weight_read[17]}}, weight_read[17:0]};
                lane_a_im = {{6{weight_read[35]}}, weight_read[35:18]};
            end
            default: begin
                lane_a_re = k_a[23:0];
                lane_a_im = k_a[47:24];
            end
        endcase
        case (lane_b_sel)
            B_U: begin
                lane_b_re = {{2{sample_b[15]}}, sample_b[15:0]};
                lane_b_im = {{2{sample_b[31]}}, sample_b[31:16]};
            end
            B_XI: begin
                lane_b_re = xi[17:0];
                lane_b_im = xi[35:18];
            end
            default: begin
                lane_b_re = pt_b[17:0];
                lane_b_im = pt_b[35:18];
            end
        endcase
    end

    icf_cmac u_lane (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .in_valid       (lane_valid),
        .a_re           (lane_a_re),
        .a_im           (lane_a_im),
        .b_re           (lane_b_re),
        .b_im           (lane_b_im),
        .conj_a         (lane_conj_a),
        .conj_b         (lane_conj_b),
        .acc_enable     (lane_acc_enable),
        .acc_load       (lane_acc_load),
        .vector_enable  (lane_vector),
        .vector_index   (lane_vector_index),
        .product_re     (product_re),
        .product_im     (product_im),
        .product_valid  (product_valid),
        .product_vector (product_vector),
        .product_load   (product_load),
        .product_index  (product_index),
        .acc_re         (acc_re),
        .acc_im         (acc_im)
    );

    // =======================================================================
    // Step 1 side registers
    // =======================================================================

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_hold <= 48'd0;
        end else if (lane_valid && lane_a_sel == A_RDATA) begin
            entry_hold <= entry_word;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            diag_max <= 24'sd0;
        end else if (start || abort) begin
            diag_max <= 24'sh800000;
        end else if (diag_capture && entry_re > diag_max) begin
            diag_max <= entry_re;
        end
    end

    wire growth_hold = identity_mode ? (DELTA > GROWTH) : (diag_max > GROWTH);

    // =======================================================================
    // pi and pt, one cycle after each step 2 issue
    // =======================================================================

    reg        pi_pending;
    reg [3:0]  pi_index;
    reg [47:0] pi_value;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pi_pending <= 1'b0;
            pi_index   <= 4'd0;
            pi_value   <= 48'd0;
        end else begin
            pi_pending <= pi_capture;
            if (pi_capture) begin
                pi_index <= vector_read_index;
                pi_value <= {pi_im, pi_re};
            end
        end
    end

    wire signed [23:0] pi_value_re = pi_value[23:0];
    wire signed [23:0] pi_value_im = pi_value[47:24];
    wire signed [24:0] pi_wide_re  = {pi_value_re[23], pi_value_re};
    wire signed [24:0] pi_wide_im  = {pi_value_im[23], pi_value_im};
    wire signed [24:0] pt_round_re = (pi_wide_re + (25'sd1 <<< (SHIFT_PT - 1))) >>> SHIFT_PT;
    wire signed [24:0] pt_round_im = (pi_wide_im + (25'sd1 <<< (SHIFT_PT - 1))) >>> SHIFT_PT;
    wire [17:0] pt_re = sat18_25(pt_round_re);
    wire [17:0] pt_im = sat18_25(pt_round_im);

    // =======================================================================
    // Denominator and reciprocal
    // =======================================================================

    wire signed [45:0] acc_re_s    = acc_re;
    wire signed [45:0] a_shifted   = acc_re_s >>> SHIFT_DEN;
    wire signed [31:0] a_scaled    = a_shifted[31:0];
    wire signed [33:0] den_value   = {18'd0, lambda} + {{2{a_scaled[31]}}, a_scaled};
    reg  signed [33:0] den_held;
    wire signed [33:0] recip_input = den_go ? den_held : {18'd0, cfg_lambda};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tol_fail <= 1'b0;
            den_held <= 34'sd0;
        end else if (den_start) begin
            tol_fail <= (a_scaled < -TOL);
            den_held <= den_value;
        end
    end

    icf_recip u_recip (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (start | den_go),
        .denominator (recip_input),
        .done        (recip_done),
        .invalid     (recip_invalid),
        .quotient    (recip_quotient)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lambda <= 16'd0;
            ilam   <= 18'd0;
            gain   <= 18'd0;
        end else begin
            if (start) begin
                lambda <= cfg_lambda;
            end
            if (ilam_capture) begin
                ilam <= recip_quotient;
            end
            if (g_capture) begin
                gain <= recip_quotient;
            end
        end
    end

    // =======================================================================
    // Step 4: a priori error
    // =======================================================================

    // d - rnd(y, 16) folded into one sum
    wire signed [15:0] d_re      = sample[0][15:0];
    wire signed [15:0] d_im      = sample[0][31:16];
    wire signed [48:0] d_wide_re = {{17{d_re[15]}}, d_re, 16'd0};
    wire signed [48:0] d_wide_im = {{17{d_im[15]}}, d_im, 16'd0};
    wire signed [48:0] e_sum_re  = d_wide_re - {{3{acc_re[45]}}, acc_re} + ((49'sd1 <<< (SHIFT_Y - 1)) - 49'sd1);
    wire signed [48:0] e_sum_im  = d_wide_im - {{3{acc_im[45]}}, acc_im} + ((49'sd1 <<< (SHIFT_Y - 1)) - 49'sd1);
    wire signed [48:0] e_re      = e_sum_re >>> SHIFT_Y;
    wire signed [48:0] e_im      = e_sum_im >>> SHIFT_Y;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            xi <= 36'd0;
        end else if (xi_capture) begin
            xi <= {sat18_49(e_im), sat18_49(e_re)};
        end
    end

    // =======================================================================
    // Step 5: weights
    // =======================================================================

    // w + rnd(k conj(xi), SHIFT_W) folded into one sum
    wire signed [42:0] product_re_s  = product_re;
    wire signed [42:0] product_im_s  = product_im;
    wire [35:0]        weight_old    = weight_read;
    wire signed [17:0] weight_old_re = weight_old[17:0];
    wire signed [17:0] weight_old_im = weight_old[35:18];
    wire signed [43:0] weight_wide_re = {{(26 - SHIFT_W){weight_old_re[17]}}, weight_old_re, {SHIFT_W{1'b0}}};
    wire signed [43:0] weight_wide_im = {{(26 - SHIFT_W){weight_old_im[17]}}, weight_old_im, {SHIFT_W{1'b0}}};
    wire signed [43:0] weight_acc_re  = weight_wide_re + product_re_s + (44'sd1 <<< (SHIFT_W - 1));
    wire signed [43:0] weight_acc_im  = weight_wide_im + product_im_s + (44'sd1 <<< (SHIFT_W - 1));
    wire signed [43:0] weight_sum_re  = weight_acc_re >>> SHIFT_W;
    wire signed [43:0] weight_sum_im  = weight_acc_im >>> SHIFT_W;
    wire [35:0]        weight_new     = {sat18_44(weight_sum_im), sat18_44(weight_sum_re)};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < TAPS; n = n + 1) begin
                weight[n] <= 36'd0;
            end
        end else if (w_update && w_update_index < TAPS) begin
            weight[w_update_index] <= weight_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_wr_en   <= 1'b0;
            w_wr_idx  <= 4'd0;
            w_wr_data <= 36'd0;
            w_wr_last <= 1'b0;
        end else begin
            w_wr_en   <= w_update;
            w_wr_last <= w_update_last;
            if (w_update) begin
                w_wr_idx  <= w_update_index;
                w_wr_data <= weight_new;
            end
        end
    end

    // =======================================================================
    // Vector file: step 1 sums, then pi and pt, then k
    // =======================================================================

    wire signed [45:0] base_re     = product_load ? 46'sd0 : vector_a[45:0];
    wire signed [45:0] base_im     = product_load ? 46'sd0 : vector_a[91:46];
    wire signed [45:0] sum_next_re = base_re + {{3{product_re[42]}}, product_re};
    wire signed [45:0] sum_next_im = base_im + {{3{product_im[42]}}, product_im};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < TAPS; n = n + 1) begin
                vector[n] <= 92'd0;
            end
        end else begin
            if (sum_write && product_index < TAPS) begin
                vector[product_index] <= {sum_next_im, sum_next_re};
            end
            if (pi_pending && pi_index < TAPS) begin
                vector[pi_index] <= {8'd0, pt_im, pt_re, pi_value};
            end
            if (k_write && k_write_index < TAPS) begin
                vector[k_write_index][47:0] <= {scaled_im, scaled_re};
            end
        end
    end

    // =======================================================================
    // Step 6: t = P - k pt^H
    // =======================================================================

    // P - rnd(k conj(pt), SHIFT_T) folded into one sum
    wire signed [23:0] old_re      = identity_mode ? (t_diag ? DELTA : 24'sd0) : entry_re;
    wire signed [23:0] old_im      = identity_mode ? 24'sd0 : entry_im;
    wire signed [43:0] old_wide_re = {{(20 - SHIFT_T){old_re[23]}}, old_re, {SHIFT_T{1'b0}}};
    wire signed [43:0] old_wide_im = {{(20 - SHIFT_T){old_im[23]}}, old_im, {SHIFT_T{1'b0}}};
    wire signed [43:0] t_sum_re    = old_wide_re - product_re_s + ((44'sd1 <<< (SHIFT_T - 1)) - 44'sd1);
    wire signed [43:0] t_sum_im    = old_wide_im - product_im_s + ((44'sd1 <<< (SHIFT_T - 1)) - 44'sd1);
    wire signed [43:0] t_re        = t_sum_re >>> SHIFT_T;
    wire signed [43:0] t_im        = t_sum_im >>> SHIFT_T;

    // =======================================================================
    // Real-by-complex scaler: k = g pi, and P / lambda
    // =======================================================================

    wire [47:0] pi_scale   = vector_pi[47:0];
    wire [25:0] scale_x_re = scale_from_t ? t_re[25:0] : {{2{pi_scale[23]}}, pi_scale[23:0]};
    wire [25:0] scale_x_im = scale_from_t ? t_im[25:0] : {{2{pi_scale[47]}}, pi_scale[47:24]};
    wire [17:0] scale_s    = scale_from_t ? (growth_hold ? UNITY : ilam) : gain;

    reg               sc_valid;
    reg signed [25:0] sc_x_re;
    reg signed [25:0] sc_x_im;
    reg signed [18:0] sc_s;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_valid <= 1'b0;
            sc_x_re  <= 26'sd0;
            sc_x_im  <= 26'sd0;
            sc_s     <= 19'sd0;
        end else begin
            sc_valid <= scale_valid;
            if (scale_valid) begin
                sc_x_re <= scale_x_re;
                sc_x_im <= scale_x_im;
                sc_s    <= {1'b0, scale_s};
            end
        end
    end

    // stage 1: partial products, split at bit 12
    wire signed [13:0] sc_re_high = sc_x_re[25:12];
    wire signed [12:0] sc_re_low  = {1'b0, sc_x_re[11:0]};
    wire signed [13:0] sc_im_high = sc_x_im[25:12];
    wire signed [12:0] sc_im_low  = {1'b0, sc_x_im[11:0]};

    reg               sp_valid;
    reg signed [32:0] sp_re_high;
    reg signed [31:0] sp_re_low;
    reg signed [32:0] sp_im_high;
    reg signed [31:0] sp_im_low;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_valid   <= 1'b0;
            sp_re_high <= 33'sd0;
            sp_re_low  <= 32'sd0;
            sp_im_high <= 33'sd0;
            sp_im_low  <= 32'sd0;
        end else begin
            sp_valid <= sc_valid;
            if (sc_valid) begin
                sp_re_high <= sc_re_high * sc_s;
                sp_re_low  <= sc_re_low * sc_s;
                sp_im_high <= sc_im_high * sc_s;
                sp_im_low  <= sc_im_low * sc_s;
            end
        end
    end

    // stage 2: products
    reg               sq_valid;
    reg signed [44:0] sq_re;
    reg signed [44:0] sq_im;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_valid <= 1'b0;
            sq_re    <= 45'sd0;
            sq_im    <= 45'sd0;
        end else begin
            sq_valid <= sp_valid;
            if (sp_valid) begin
                sq_re <= {sp_re_high, 12'd0} + {{13{sp_re_low[31]}}, sp_re_low};
                sq_im <= {sp_im_high, 12'd0} + {{13{sp_im_low[31]}}, sp_im_low};
            end
        end
    end

    // stage 3: rounding and saturation
    wire signed [44:0] sq_round_re = (sq_re + (45'sd1 <<< (SHIFT_S - 1))) >>> SHIFT_S;
    wire signed [44:0] sq_round_im = (sq_im + (45'sd1 <<< (SHIFT_S - 1))) >>> SHIFT_S;
    wire               sq_over_re  = (sq_round_re > 45'sd8388607) | (sq_round_re < -45'sd8388608);
    wire               sq_over_im  = (sq_round_im > 45'sd8388607) | (sq_round_im < -45'sd8388608);

    reg sat_re;
    reg sat_im;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_re <= 24'd0;
            scaled_im <= 24'd0;
            sat_re   <= 1'b0;
            sat_im   <= 1'b0;
        end else if (sq_valid) begin
            scaled_re <= sat24_45(sq_round_re);
            scaled_im <= sat24_45(sq_round_im);
            sat_re   <= sq_over_re;
            sat_im   <= sq_over_im;
        end
    end

    // reseed check of each new entry
    wire signed [23:0] scaled_re_s = scaled_re;
    wire               diag_low    = scaled_re_s < FLOOR;
    wire               diag_high   = scaled_re_s >= CEIL;

    assign entry_reseed = sat_re | (sat_im & ~mem_write_diag) | (mem_write_diag & (diag_low | diag_high));

    // =======================================================================
    // Saturation helpers
    // =======================================================================

    function [23:0] sat24_46;
        input signed [45:0] value;
        begin
            if (value > 46'sd8388607) begin
                sat24_46 = 24'h7FFFFF;
            end else if (value < -46'sd8388608) begin
                sat24_46 = 24'h800000;
            end else begin
                sat24_46 = value[23:0];
            end
        end
    endfunction

    function [23:0] sat24_45;
        input signed [44:0] value;
        begin
            if (value > 45'sd8388607) begin
                sat24_45 = 24'h7FFFFF;
            end else if (value < -45'sd8388608) begin
                sat24_45 = 24'h800000;
            end else begin
                sat24_45 = value[23:0];
            end
        end
    endfunction

    function [17:0] sat18_49;
        input signed [48:0] value;
        begin
            if (value > 49'sd131071) begin
                sat18_49 = 18'h1FFFF;
            end else if (value < -49'sd131072) begin
                sat18_49 = 18'h20000;
            end else begin
                sat18_49 = value[17:0];
            end
        end
    endfunction

    function [17:0] sat18_44;
        input signed [43:0] value;
        begin
            if (value > 44'sd131071) begin
                sat18_44 = 18'h1FFFF;
            end else if (value < -44'sd131072) begin
                sat18_44 = 18'h20000;
            end else begin
                sat18_44 = value[17:0];
            end
        end
    endfunction

    function [17:0] sat18_25;
        input signed [24:0] value;
        begin
            if (value > 25'sd131071) begin
                sat18_25 = 18'h1FFFF;
            end else if (value < -25'sd131072) begin
                sat18_25 = 18'h20000;
            end else begin
                sat18_25 = value[17:0];
            end
        end
    endfunction

endmodule
