// ===========================================================================
// queue_tb.sv  -  fixed and icf_m8 difference queues in lockstep
// ===========================================================================

`timescale 1ns/1ps

module queue_tb;

    // =======================================================================
    // Random numbers
    // =======================================================================

    logic [31:0] rng_state = 32'h6C8E9CF5;
    int          seed;

    function automatic logic [31:0] rand32();
        logic [31:0] x;
        x = rng_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rng_state = x;
        return x;
    endfunction

    function automatic int below(int n);
        return int'(rand32() % n);
    endfunction

    function automatic int between(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit per_mille(int rate);
        return below(1000) < rate;
    endfunction

    // =======================================================================
    // Clock and reset
    // =======================================================================

    localparam real CLK_PERIOD = 10.0;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng_state = rng_state ^ (32'(seed) * 32'h9E3779B9);
        repeat (8) void'(rand32());
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
    end

    // =======================================================================
    // Devices
    // =======================================================================

    logic        wr_en         = 1'b0;
    logic        wr_first      = 1'b0;
    logic [7:0]  wr_len        = 8'd0;
    logic [31:0] wr_data       = 32'd0;
    logic        close_pass    = 1'b0;
    logic        close_fail    = 1'b0;
    logic        drop_in       = 1'b0;
    logic        take_wish     = 1'b0;
    logic        q_rd_en       = 1'b0;
    logic [6:0]  q_rd_addr     = 7'd0;
    logic        q_release     = 1'b0;
    logic        drop_unlocked = 1'b0;
    wire         q_take;

    wire         ref_q_win_ready;
    wire  [7:0]  ref_q_win_len;
    wire  [31:0] ref_q_rd_data;
    wire  [1:0]  ref_drop_win_inc;
    wire         m8_q_win_ready;
    wire  [7:0]  m8_q_win_len;
    wire  [31:0] m8_q_rd_data;
    wire  [1:0]  m8_drop_win_inc;

    // The engine takes only a window that it sees as ready.
    assign q_take = take_wish & ref_q_win_ready;

    ref_icf_diff_queue u_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .wr_en         (wr_en),
        .wr_first      (wr_first),
        .wr_len        (wr_len),
        .wr_data       (wr_data),
        .close_pass    (close_pass),
        .close_fail    (close_fail),
        .drop_in       (drop_in),
        .q_win_ready   (ref_q_win_ready),
        .q_win_len     (ref_q_win_len),
        .q_take        (q_take),
        .q_rd_en       (q_rd_en),
        .q_rd_addr     (q_rd_addr),
        .q_rd_data     (ref_q_rd_data),
        .q_release     (q_release),
        .drop_unlocked (drop_unlocked),
        .drop_win_inc  (ref_drop_win_inc)
    );

    icf_diff_queue u_derivative (
        .clk           (clk),
        .rst_n         (rst_n),
        .wr_en         (wr_en),
        .wr_first      (wr_first),
        .wr_len        (wr_len),
        .wr_data       (wr_data),
        .close_pass    (close_pass),
        .close_fail    (close_fail),
        .drop_in       (drop_in),
        .q_win_ready   (m8_q_win_ready),
        .q_win_len     (m8_q_win_len),
        .q_take        (q_take),
        .q_rd_en       (q_rd_en),
        .q_rd_addr     (q_rd_addr),
        .q_rd_data     (m8_q_rd_data),
        .q_release     (q_release),
        .drop_unlocked (drop_unlocked),
        .drop_win_inc  (m8_drop_win_inc)
    );

    // =======================================================================
    // Error reporting
    // =======================================================================

    typedef enum {MISMATCH, UNKNOWN, CONFLICT, READ, WRITE, ORDER, STALL, OVERFLOW, COVERAGE} error_kind_t;

    localparam int MAX_REPORTS = 12;
    localparam int KINDS       = COVERAGE + 1;

    longint cycle  = 0;
    int     errors = 0;
    int     kind_errors [KINDS];

    function automatic void fail(input error_kind_t kind, input string text);
        errors++;
        kind_errors[kind]++;
        if (errors <= MAX_REPORTS || kind_errors[kind] == 1)
            $error("QUEUE %s in cycle %0d: %s", kind.name(), cycle, text);
    endfunction

    // Watchdog
    localparam int PHASES        = 40;
    localparam int PHASE_CYCLES  = 25000;
    localparam int LIMIT_CYCLES  = PHASES * PHASE_CYCLES + 20000;

    initial begin
        #(CLK_PERIOD * LIMIT_CYCLES);
        $display("BENCH FAIL watchdog after %0d cycles", LIMIT_CYCLES);
        $fatal(1, "watchdog");
    end

    // =======================================================================
    // Traffic settings
    // =======================================================================

    // Even phases are dense: the engine takes a window as soon as it may,
    // and the next window starts two cycles after the take, so that its
    // first three writes meet the nine-read run. Odd phases are random.
    // Rates are given per mille.
    localparam int TAPS     = 8;
    localparam int RUN_MAX  = TAPS + 1;
    localparam int LEN_MIN  = TAPS + 1;
    localparam int LEN_MAX  = 128;

    int  phase = -1;
    bit  dense;
    bit  stopping;
    int  take_rate;
    int  full_run_rate;
    int  single_gap_max;
    int  abandon_rate;
    int  probe_rate;
    int  write_gap_max;
    int  len_max;
    int  idle_max;
    int  drop_rate;
    bit  scramble_addr;

    task automatic enter_phase(input int number);
        phase = number;
        dense = (number % 2) == 0;
        if (dense) begin
            take_rate      = 1000;
            full_run_rate  = 1000;
            single_gap_max = between(1, 4);
            abandon_rate   = 0;
            probe_rate     = 0;
            write_gap_max  = 4;
            len_max        = between(LEN_MIN + 2, 24);
            idle_max       = 8;
            drop_rate      = 2;
            scramble_addr  = 1'b0;
        end else begin
            take_rate      = between(20, 1000);
            full_run_rate  = 800;
            single_gap_max = between(1, 40);
            abandon_rate   = 5;
            probe_rate     = between(0, 10);
            write_gap_max  = between(4, 12);
            len_max        = below(2) ? 32 : LEN_MAX;
            idle_max       = between(1, 300);
            drop_rate      = 5;
            scramble_addr  = 1'b1;
        end
    endtask

    // =======================================================================
    // Engine and prefix unit
    // =======================================================================

    typedef enum logic [2:0] {E_IDLE, E_RUN, E_SINGLE, E_DONE, E_PROBE} engine_state_t;
    typedef enum logic [2:0] {W_IDLE, W_FILL, W_CLOSE, W_TAKE} writer_state_t;
    typedef enum logic [1:0] {END_PASS, END_FAIL_FILL, END_FAIL_LATE, END_LEFT} ending_t;

    longint        last_read  = -100;
    longint        last_write = -100;
    longint        take_cycle;

    engine_state_t engine     = E_IDLE;
    int            read_len;
    int            read_next;
    int            run_left;
    int            read_gap;
    longint        release_at;
    int            probe_left;
    int            takes      = 0;
    int            reads      = 0;

    writer_state_t writer     = W_IDLE;
    ending_t       ending;
    int            write_len;
    int            write_index;
    int            write_gap;
    int            fail_index;
    longint        start_at   = 0;
    longint        close_at;
    longint        wait_since;
    int            windows    = 0;
    int            writes     = 0;

    // Every value is set for the cycle after the edge, from the outputs as
    // they stood before it.
    always @(posedge clk) begin
        longint next;
        bit     took;

        next = cycle + 1;
        took = (q_take === 1'b1);

        if (!rst_n) begin
            cycle = next;
        end else begin
            if (!stopping && cycle / PHASE_CYCLES != phase) begin
                if (cycle / PHASE_CYCLES >= PHASES)
                    stopping = 1'b1;
                else
                    enter_phase(int'(cycle / PHASE_CYCLES));
            end

            // Engine
            take_wish     <= 1'b0;
            q_rd_en       <= 1'b0;
            q_release     <= 1'b0;
            drop_unlocked <= 1'b0;
            if (scramble_addr && engine != E_RUN && engine != E_SINGLE)
                q_rd_addr <= 7'(rand32());

            case (engine)
                E_IDLE: begin
                    if (took) begin
                        takes++;
                        take_cycle = cycle;
                        read_len   = int'(ref_q_win_len);
                        read_next  = 0;
                        run_left   = per_mille(full_run_rate) ? RUN_MAX : between(1, RUN_MAX);
                        if (run_left > read_len)
                            run_left = read_len;
                        read_gap   = 0;
                        engine     = E_RUN;
                    end else if (!stopping && per_mille(probe_rate)) begin
                        drop_unlocked <= 1'b1;
                        probe_left     = between(4, 200);
                        engine         = E_PROBE;
                    // A take comes five cycles after the last read at the
                    // earliest, so the new half is first read seven cycles
                    // after the old one, as the engine guarantees.
                    end else if (!stopping && next >= last_read + 5 && per_mille(take_rate)) begin
                        take_wish <= 1'b1;
                    end
                end

                E_RUN, E_SINGLE: begin
                    if (read_gap > 0) begin
                        read_gap--;
                    end else begin
                        q_rd_en   <= 1'b1;
                        q_rd_addr <= 7'(read_next);
                        read_next++;
                        reads++;
                        last_read = next;
                        if (engine == E_RUN) begin
                            run_left--;
                            if (run_left == 0) begin
                                engine   = E_SINGLE;
                                read_gap = between(1, single_gap_max);
                            end
                        end else begin
                            read_gap = between(1, single_gap_max);
                        end
                        // Release once the last word has returned
                        if (read_next == read_len || (engine == E_SINGLE && per_mille(abandon_rate))) begin
                            engine     = E_DONE;
                            release_at = last_read + 4 + between(0, dense ? 1 : 12);
                        end
                    end
                end

                E_DONE: begin
                    if (next == release_at) begin
                        q_release <= 1'b1;
                        engine     = E_IDLE;
                        if (!stopping && next >= last_read + 5 && per_mille(take_rate))
                            take_wish <= 1'b1;
                    end
                end

                E_PROBE: begin
                    probe_left--;
                    if (probe_left == 0)
                        engine = E_IDLE;
                end

                default: engine = E_IDLE;
            endcase

            // Prefix unit
            wr_en      <= 1'b0;
            wr_first   <= 1'b0;
            close_pass <= 1'b0;
            close_fail <= 1'b0;
            drop_in    <= per_mille(drop_rate);

            case (writer)
                W_IDLE: begin
                    if (!stopping && next >= start_at && next >= last_write + 4) begin
                        write_len = between(LEN_MIN, len_max);
                        if (dense)
                            ending = END_PASS;
                        else
                            case (below(20))
                                0, 1:    ending = END_FAIL_FILL;
                                2:       ending = END_FAIL_LATE;
                                3, 4:    ending = END_LEFT;
                                default: ending = END_PASS;
                            endcase
                        fail_index  = between(1, write_len - 1);
                        wr_en      <= 1'b1;
                        wr_first   <= 1'b1;
                        wr_len     <= 8'(write_len);
                        wr_data    <= rand32();
                        write_index = 1;
                        write_gap   = between(4, write_gap_max);
                        last_write  = next;
                        windows++;
                        writes++;
                        writer      = W_FILL;
                    end
                end

                W_FILL: begin
                    if (next >= last_write + write_gap) begin
                        if (ending == END_FAIL_FILL && write_index == fail_index) begin
                            close_fail <= 1'b1;
                            start_at    = next + between(1, idle_max);
                            writer      = W_IDLE;
                        end else begin
                            wr_en      <= 1'b1;
                            wr_data    <= rand32();
                            write_index++;
                            write_gap   = between(4, write_gap_max);
                            last_write  = next;
                            writes++;
                            if (write_index == write_len) begin
                                close_at = next + between(1, dense ? 3 : 8);
                                writer   = W_CLOSE;
                            end
                        end
                    end
                end

                W_CLOSE: begin
                    if (next == close_at) begin
                        start_at = next + between(1, idle_max);
                        writer   = W_IDLE;
                        case (ending)
                            END_PASS: begin
                                close_pass <= 1'b1;
                                if (dense) begin
                                    wait_since = next;
                                    writer     = W_TAKE;
                                end
                            end
                            END_FAIL_FILL, END_FAIL_LATE: close_fail <= 1'b1;
                            default: ;
                        endcase
                    end
                end

                W_TAKE: begin
                    if (took) begin
                        start_at = take_cycle + (below(5) != 0 ? 2 : between(3, 9));
                        writer   = W_IDLE;
                    end else if (!dense || next - wait_since > 2000) begin
                        writer = W_IDLE;
                    end
                end

                default: writer = W_IDLE;
            endcase

            cycle = next;
        end
    end

    // =======================================================================
    // Output comparison
    // =======================================================================

    // Every output is compared in the middle of each cycle, and the read
    // data only where the engine takes it, three cycles after the read.
    logic [2:0] read_pipe = 3'd0;
    int         cycles_compared = 0;
    int         reads_compared  = 0;

    always @(posedge clk)
        read_pipe <= {read_pipe[1:0], q_rd_en & rst_n};

    function automatic void compare(input string port, input logic [31:0] expected, input logic [31:0] actual);
        if (actual !== expected)
            fail(MISMATCH, $sformatf("%s fixed %h derivative %h", port, expected, actual));
    endfunction

    always @(negedge clk) begin
        if (rst_n) begin
            cycles_compared++;
            compare("q_win_ready", 32'(ref_q_win_ready), 32'(m8_q_win_ready));
            compare("q_win_len", 32'(ref_q_win_len), 32'(m8_q_win_len));
            compare("drop_win_inc", 32'(ref_drop_win_inc), 32'(m8_drop_win_inc));
            if (read_pipe[2]) begin
                reads_compared++;
                compare("q_rd_data", ref_q_rd_data, m8_q_rd_data);
                if ($isunknown(ref_q_rd_data))
                    fail(UNKNOWN, "the engine takes an unwritten word");
            end
        end
    end

    // =======================================================================
    // Macro ports
    // =======================================================================

    // Both wrappers register the port, so the two macros see their cycles
    // side by side. Reads must match exactly in cycle and address. Writes
    // may only be late, and come in the same order with the same words.
    localparam int HOLD_ENTRIES = 3;

    logic [39:0] waiting [$];
    int          writes_compared = 0;
    int          most_waiting    = 0;

    always @(negedge clk) begin
        logic        ref_read;
        logic        ref_write;
        logic        m8_read;
        logic        m8_write;
        logic [39:0] word;
        logic [39:0] due;

        ref_read  = u_reference.u_queue.u_macro.B_MEN & u_reference.u_queue.u_macro.B_REN;
        ref_write = u_reference.u_queue.u_macro.A_MEN & u_reference.u_queue.u_macro.A_WEN;
        m8_read   = u_derivative.u_queue.u_macro.A_MEN & u_derivative.u_queue.u_macro.A_REN;
        m8_write  = u_derivative.u_queue.u_macro.A_MEN & u_derivative.u_queue.u_macro.A_WEN;

        if (rst_n) begin
            // Single port
            if (m8_read !== 1'b0 && m8_write !== 1'b0)
                fail(CONFLICT, $sformatf("single port read and written at %h", u_derivative.u_queue.u_macro.A_ADDR));

            // Reads
            if (m8_read !== ref_read)
                fail(READ, $sformatf("read enable fixed %b derivative %b", ref_read, m8_read));
            else if (ref_read === 1'b1 && u_derivative.u_queue.u_macro.A_ADDR !== u_reference.u_queue.u_macro.B_ADDR)
                fail(READ, $sformatf("read address fixed %h derivative %h",
                                       u_reference.u_queue.u_macro.B_ADDR, u_derivative.u_queue.u_macro.A_ADDR));

            // Writes in order
            if (ref_write === 1'b1)
                waiting.push_back({u_reference.u_queue.u_macro.A_ADDR, u_reference.u_queue.u_macro.A_DIN});

            if (m8_write === 1'b1) begin
                word = {u_derivative.u_queue.u_macro.A_ADDR, u_derivative.u_queue.u_macro.A_DIN};
                if (waiting.size() == 0) begin
                    fail(WRITE, $sformatf("write of %h that the fixed queue never made", word[39:32]));
                end else begin
                    writes_compared++;
                    due = waiting.pop_front();
                    if (word !== due)
                        fail(ORDER, $sformatf("write %h:%h where %h:%h is due",
                                              word[39:32], word[31:0], due[39:32], due[31:0]));
                end
            end else if (m8_read !== 1'b1 && waiting.size() != 0) begin
                fail(STALL, $sformatf("free port cycle with %0d writes waiting", waiting.size()));
            end

            // Hold bound. The oldest write is given up, so that one lost
            // write is reported once here and then as a wrong order.
            if (waiting.size() > most_waiting)
                most_waiting = waiting.size();
            if (waiting.size() > HOLD_ENTRIES) begin
                fail(OVERFLOW, $sformatf("%0d writes waiting", waiting.size()));
                void'(waiting.pop_front());
            end
        end
    end

    // =======================================================================
    // Hold figures
    // =======================================================================

    // A count is taken each time the hold grows to one, two or three
    // entries.
    int hold_reached [1:HOLD_ENTRIES];
    int hold_before    = 0;
    int writes_held    = 0;
    int writes_drained = 0;

    always @(negedge clk) begin
        int held;
        if (rst_n) begin
            held = $countones(u_derivative.hold_valid);
            if (held > hold_before && held <= HOLD_ENTRIES)
                hold_reached[held]++;
            hold_before = held;
            if (u_derivative.write_now === 1'b1 && (q_rd_en === 1'b1 || u_derivative.hold_valid[0] === 1'b1))
                writes_held++;
            if (u_derivative.hold_drain === 1'b1)
                writes_drained++;
        end
    end

    // =======================================================================
    // Summary
    // =======================================================================

    initial begin
        error_kind_t kind;

        wait (rst_n);
        wait (stopping && engine == E_IDLE && !take_wish);
        repeat (24) @(posedge clk);
        @(negedge clk);

        if (waiting.size() != 0)
            fail(STALL, $sformatf("%0d writes still waiting at the end", waiting.size()));
        if (u_derivative.hold_valid !== 3'd0)
            fail(STALL, $sformatf("hold %b at the end", u_derivative.hold_valid));
        if (hold_reached[HOLD_ENTRIES] == 0)
            fail(COVERAGE, "the hold never reached three entries");

        $display("queue_tb: seed %0d, %0d cycles, %0d windows, %0d writes, %0d takes, %0d reads",
                 seed, cycles_compared, windows, writes, takes, reads);
        $display("queue_tb: compared %0d read words and %0d macro writes, at most %0d writes waiting",
                 reads_compared, writes_compared, most_waiting);
        $display("HOLD 1: %0d, 2: %0d, 3: %0d (writes held %0d, drained %0d)",
                 hold_reached[1], hold_reached[2], hold_reached[3], writes_held, writes_drained);
        for (int index = 0; index < KINDS; index++) begin
            kind = error_kind_t'(index);
            if (kind_errors[index] != 0)
                $display("queue_tb: %0d errors of kind %s", kind_errors[index], kind.name());
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL errors=%0d", errors);
        $finish;
    end

endmodule
