// ===========================================================================
// tb_engine.sv  -  unit testbench of the RLS engine
// ===========================================================================

`timescale 1ns/1ps

module tb_engine;

    parameter TAPS = 12;

    localparam integer MAX_SOURCES = 64;
    localparam integer MAX_SAMPLES = 16384;
    localparam integer MAX_UPDATES = 16384;

    // =======================================================================
    // Clock and reset
    // =======================================================================

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #4.425 clk = ~clk;

    // =======================================================================
    // Trace files and run options
    // =======================================================================

    string folder;
    reg    back_to_back;
    reg    source_test;

    reg [31:0]  info      [0:7];
    reg [31:0]  sources   [0:MAX_SOURCES-1];
    reg [31:0]  samples   [0:MAX_SAMPLES-1];
    reg [31:0]  updates   [0:MAX_UPDATES-1];
    reg [575:0] weights   [0:MAX_UPDATES];
    reg [383:0] diagonals [0:MAX_UPDATES-1];

    // =======================================================================
    // Engine under test, and a copy with its clock gate held open
    // =======================================================================

    reg        cfg_train;
    reg        cfg_pfx_src;
    reg        cfg_probe_src;
    reg [15:0] cfg_lambda;
    reg        reseed_req;
    reg        force_abort;
    reg        q_win_ready;
    reg [7:0]  q_win_len;
    reg [31:0] q_rd_data;
    reg        p_new;
    reg [10:0] p_new_len;
    reg        p_held;
    reg [10:0] p_held_len;
    reg [31:0] p_rd_data;

    wire        q_take;
    wire        q_rd_en;
    wire [6:0]  q_rd_addr;
    wire        q_release;
    wire        p_take_new;
    wire        p_take_held;
    wire        p_rd_en;
    wire [10:0] p_rd_addr;
    wire        p_release;
    wire        w_wr_en;
    wire [3:0]  w_wr_idx;
    wire [35:0] w_wr_data;
    wire        w_wr_last;
    wire        force_abort_ack;
    wire        ev_update;
    wire        ev_reseed;
    wire        busy;

    icf_rls #(.TAPS(TAPS)) dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .cfg_train (cfg_train), .cfg_pfx_src (cfg_pfx_src), .cfg_probe_src (cfg_probe_src),
        .cfg_lambda (cfg_lambda), .reseed_req (reseed_req), .force_abort (force_abort),
        .q_win_ready (q_win_ready), .q_win_len (q_win_len), .q_rd_data (q_rd_data),
        .q_take (q_take), .q_rd_en (q_rd_en), .q_rd_addr (q_rd_addr), .q_release (q_release),
        .p_new (p_new), .p_new_len (p_new_len), .p_held (p_held), .p_held_len (p_held_len),
        .p_rd_data (p_rd_data), .p_take_new (p_take_new), .p_take_held (p_take_held),
        .p_rd_en (p_rd_en), .p_rd_addr (p_rd_addr), .p_release (p_release),
        .w_wr_en (w_wr_en), .w_wr_idx (w_wr_idx), .w_wr_data (w_wr_data), .w_wr_last (w_wr_last),
        .force_abort_ack (force_abort_ack), .ev_update (ev_update), .ev_reseed (ev_reseed), .busy (busy)
    );

    wire [70:0] open_outputs;

    icf_rls #(.TAPS(TAPS)) dut_open (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b1),
        .cfg_train (cfg_train), .cfg_pfx_src (cfg_pfx_src), .cfg_probe_src (cfg_probe_src),
        .cfg_lambda (cfg_lambda), .reseed_req (reseed_req), .force_abort (force_abort),
        .q_win_ready (q_win_ready), .q_win_len (q_win_len), .q_rd_data (q_rd_data),
        .q_take (open_outputs[0]), .q_rd_en (open_outputs[1]), .q_rd_addr (open_outputs[8:2]),
        .q_release (open_outputs[9]),
        .p_new (p_new), .p_new_len (p_new_len), .p_held (p_held), .p_held_len (p_held_len),
        .p_rd_data (p_rd_data), .p_take_new (open_outputs[10]), .p_take_held (open_outputs[11]),
        .p_rd_en (open_outputs[12]), .p_rd_addr (open_outputs[23:13]), .p_release (open_outputs[24]),
        .w_wr_en (open_outputs[25]), .w_wr_idx (open_outputs[29:26]), .w_wr_data (open_outputs[65:30]),
        .w_wr_last (open_outputs[66]), .force_abort_ack (open_outputs[67]), .ev_update (open_outputs[68]),
        .ev_reseed (open_outputs[69]), .busy (open_outputs[70])
    );

    wire [70:0] gated_outputs = {busy, ev_reseed, ev_update, force_abort_ack, w_wr_last, w_wr_data, w_wr_idx,
                                 w_wr_en, p_release, p_rd_addr, p_rd_en, p_take_held, p_take_new, q_release,
                                 q_rd_addr, q_rd_en, q_take};

    // =======================================================================
    // Source memory stand-in, three cycles of read latency
    // =======================================================================

    integer source_base;
    reg [31:0] q_pipe [0:1];
    reg [31:0] p_pipe [0:1];

    always @(posedge clk) begin
        q_pipe[0] <= samples[source_base + q_rd_addr];
        q_pipe[1] <= q_pipe[0];
        q_rd_data <= q_pipe[1];
        p_pipe[0] <= samples[source_base + p_rd_addr];
        p_pipe[1] <= p_pipe[0];
        p_rd_data <= p_pipe[1];
    end

    // =======================================================================
    // Checks
    // =======================================================================

    integer errors;
    integer cycle;
    integer update_count;
    integer set_count;
    integer reseed_count;
    integer abort_count;
    integer ack_count;
    integer last_update_cycle;
    integer update_start_cycle;
    integer interval_max;
    integer interval_first_max;
    integer interval_abort_max;
    integer interval_both_max;
    integer interval_plain_max;
    reg     first_of_source;
    reg     abort_seen;
    reg     ack_seen;
    reg     growth_seen;
    reg [575:0] captured;
    reg [383:0] written_diagonal;

    task automatic finish_run;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string text);
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
        errors = errors + 1;
    endtask

    function automatic integer diagonal_row(input integer address);
        integer row;
        integer first;
        diagonal_row = -1;
        first = 0;
        for (row = 0; row < TAPS; row = row + 1) begin
            if (address == first) diagonal_row = row;
            first = first + TAPS - row;
        end
    endfunction

    // Outputs are sampled and inputs driven at the falling edge, so that no
    // check races the engine's own rising-edge updates.
    always @(negedge clk) begin
        if (rst_n) cycle = cycle + 1;

        // gate enable covers every change
        if (rst_n && gated_outputs !== open_outputs) fail("outputs of the gated and the open engine differ");
        if (rst_n && ^gated_outputs === 1'bx) fail("an output is unknown after reset");

        // streamed weights
        if (w_wr_en && !source_test) begin
            captured[36*w_wr_idx +: 36] = w_wr_data;
            if (w_wr_last) begin
                set_count = set_count + 1;
                if (captured !== weights[set_count]) begin
                    fail($sformatf("weight set %0d differs", set_count));
                    $display("  got      %h", captured);
                    $display("  expected %h", weights[set_count]);
                end
            end
        end

        // diagonal written to the bank
        if (dut.u_seq.mem_write) begin
            if (diagonal_row(dut.u_seq.mem_write_addr) >= 0) begin
                written_diagonal[24*diagonal_row(dut.u_seq.mem_write_addr) +: 24] = dut.scaled_re;
            end
        end
        if (dut.u_seq.abort) begin
            abort_seen  = 1'b1;
            abort_count = abort_count + 1;
        end
        if (dut.u_seq.state == 3'd5) growth_seen = dut.growth_hold;
        if (dut.u_seq.start) update_start_cycle = cycle;

        // one completed update
        if (ev_update && !source_test) begin
            if (update_count >= info[2]) begin
                fail("more updates than the trace holds");
            end else begin
                if (set_count != update_count + 1) fail($sformatf("update %0d streamed %0d sets", update_count, set_count));
                if (abort_seen !== updates[update_count][0]) fail($sformatf("update %0d abort %0d, expected %0d", update_count, abort_seen, updates[update_count][0]));
                if (ack_seen !== updates[update_count][1]) fail($sformatf("update %0d forced abort differs", update_count));
                if (dut.u_seq.identity_mode !== updates[update_count][2]) fail($sformatf("update %0d identity start differs", update_count));
                if (dut.u_seq.identity !== updates[update_count][3]) fail($sformatf("update %0d reseed check differs", update_count));
                if (growth_seen !== updates[update_count][4]) fail($sformatf("update %0d growth skip differs", update_count));
                if (!updates[update_count][3] && written_diagonal !== diagonals[update_count]) begin
                    fail($sformatf("update %0d diagonal differs", update_count));
                    $display("  got      %h", written_diagonal);
                    $display("  expected %h", diagonals[update_count]);
                end
            end
            if (update_count > 0) begin
                if (cycle - last_update_cycle > interval_max) interval_max = cycle - last_update_cycle;
                if (first_of_source && !abort_seen && cycle - last_update_cycle > interval_first_max) interval_first_max = cycle - last_update_cycle;
                if (!first_of_source && abort_seen && cycle - last_update_cycle > interval_abort_max) interval_abort_max = cycle - last_update_cycle;
                if (first_of_source && abort_seen && cycle - last_update_cycle > interval_both_max) interval_both_max = cycle - last_update_cycle;
                if (!first_of_source && !abort_seen && cycle - last_update_cycle > interval_plain_max) interval_plain_max = cycle - last_update_cycle;
            end
            last_update_cycle = cycle;
            update_count      = update_count + 1;
            abort_seen        = 1'b0;
            ack_seen          = 1'b0;
            first_of_source   = 1'b0;
            written_diagonal  = 384'd0;
        end
        if (ev_reseed) reseed_count = reseed_count + 1;
        if (force_abort_ack) begin
            ack_count   = ack_count + 1;
            ack_seen    = 1'b1;
            force_abort = 1'b0;
        end
    end

    // =======================================================================
    // Step schedule of one update, by sequencer state
    // =======================================================================

    integer state_cycles [0:7];
    integer issue_cycles [0:7];
    integer schedule_printed;
    integer abort_printed;
    integer abort_cycle;
    integer k;

    always @(negedge clk) begin
        if (dut.u_seq.start) begin
            for (k = 0; k < 8; k = k + 1) begin
                state_cycles[k] = 0;
                issue_cycles[k] = 0;
            end
        end
        if (dut.u_seq.state != 3'd0) state_cycles[dut.u_seq.state] = state_cycles[dut.u_seq.state] + 1;
        if (dut.u_seq.s1_issue || dut.u_seq.ident_slot) issue_cycles[1] = issue_cycles[1] + 1;
        if (dut.u_seq.s2_issue) issue_cycles[2] = issue_cycles[2] + 1;
        if (dut.u_seq.s3_issue) issue_cycles[3] = issue_cycles[3] + 1;
        if (dut.u_seq.s4_issue) issue_cycles[4] = issue_cycles[4] + 1;
        if (dut.u_seq.s5_issue) issue_cycles[5] = issue_cycles[5] + 1;
        if (dut.u_seq.s6_issue) issue_cycles[6] = issue_cycles[6] + 1;
        if (dut.u_seq.abort && abort_printed == 0 && back_to_back && issue_cycles[1] == TAPS * TAPS) begin
            abort_printed = 1;
            abort_cycle   = cycle;
            $display("SCHEDULE taps %0d: abort after %0d cycles from the start", TAPS, cycle - update_start_cycle + 1);
        end
        if (dut.u_seq.finish && abort_printed == 1 && back_to_back) begin
            abort_printed = 2;
            $display("SCHEDULE taps %0d: rerun from the identity %0d cycles to the last write", TAPS, cycle - abort_cycle);
        end
        if (dut.u_seq.finish && !dut.u_seq.identity_mode && schedule_printed == 0 && back_to_back) begin
            schedule_printed = 1;
            $display("SCHEDULE taps %0d: states step1 %0d step2 %0d step4 %0d gain %0d step6 %0d drain %0d, start to write %0d",
                     TAPS, state_cycles[1], state_cycles[2], state_cycles[3], state_cycles[4], state_cycles[5],
                     state_cycles[6] + 1, cycle - update_start_cycle + 1);
            $display("SCHEDULE taps %0d: issues step1 %0d step2 %0d step4 %0d step3 %0d (scaler) step5 %0d step6 %0d",
                     TAPS, issue_cycles[1], issue_cycles[2], issue_cycles[4], issue_cycles[3], issue_cycles[5],
                     issue_cycles[6]);
        end
    end

    // =======================================================================
    // Source choice monitor
    // =======================================================================

    integer take_count;
    integer release_count;
    integer read_count;
    integer read_first;
    integer read_last;
    integer event_updates;
    integer check_reseeds;
    reg [1:0] take_kind;
    reg       released_probe;

    always @(negedge clk) begin
        if (q_take || p_take_new || p_take_held) begin
            take_count = take_count + 1;
            take_kind  = q_take ? 2'd1 : (p_take_new ? 2'd2 : 2'd3);
            read_count = 0;
            if (q_take + p_take_new + p_take_held > 1) fail("two takes in one cycle");
        end
        if (q_rd_en || p_rd_en) begin
            if (read_count == 0) read_first = q_rd_en ? q_rd_addr : p_rd_addr;
            read_last  = q_rd_en ? q_rd_addr : p_rd_addr;
            read_count = read_count + 1;
            if (q_rd_en && take_kind != 2'd1) fail("window read while a probe is the source");
            if (p_rd_en && take_kind == 2'd1) fail("probe read while a window is the source");
        end
        if (q_release || p_release) begin
            release_count  = release_count + 1;
            released_probe = p_release;
        end
        if (ev_update) event_updates = event_updates + 1;
        if (dut.u_seq.finish_reseed) check_reseeds = check_reseeds + 1;
    end

    task automatic expect_source(input [1:0] kind, input integer first, input integer length);
        integer releases;
        releases = release_count;
        while (release_count == releases) @(negedge clk);
        if (take_kind !== kind) fail($sformatf("source kind %0d, expected %0d", take_kind, kind));
        if (released_probe !== (kind != 2'd1)) fail("release on the wrong port");
        if (read_first != first || read_count != length || read_last != first + length - 1) begin
            fail($sformatf("source read %0d samples from %0d to %0d, expected %0d from %0d", read_count,
                           read_first, read_last, length, first));
        end
    endtask

    task automatic offer_window(input integer length);
        q_win_len   = length[7:0];
        q_win_ready = 1'b1;
        #1;
        while (!q_take) begin
            @(negedge clk);
            #1;
        end
        @(posedge clk);
        #1;
        q_win_ready = 1'b0;
    endtask

    task automatic run_source_test;
        integer updates_before;
        integer takes_before;
        integer reseeds_before;

        // window, then a stretch of the retained probe of the same length
        offer_window(40);
        p_held     = 1'b1;
        p_held_len = 11'd100;
        expect_source(2'd1, 0, 40);
        expect_source(2'd3, 0, 40);

        // the next stretches continue, then wrap to the start of the probe
        offer_window(50);
        expect_source(2'd1, 0, 50);
        expect_source(2'd3, 40, 50);
        offer_window(30);
        expect_source(2'd1, 0, 30);
        expect_source(2'd3, 0, 30);

        // a new probe goes ahead of a stretch and of a waiting window, and
        // restarts the stretches
        offer_window(40);
        p_new_len   = 11'd64;
        p_new       = 1'b1;
        q_win_len   = 8'd40;
        q_win_ready = 1'b1;
        expect_source(2'd1, 0, 40);
        while (p_new) begin
            #1;
            if (p_take_new) begin
                @(posedge clk);
                #1;
                p_new = 1'b0;
            end else begin
                @(negedge clk);
            end
        end
        if (q_win_ready !== 1'b1) fail("the waiting window was taken before the new probe");
        expect_source(2'd2, 0, 64);
        p_held_len = 11'd64;
        while (q_win_ready) begin
            #1;
            if (q_take) begin
                @(posedge clk);
                #1;
                q_win_ready = 1'b0;
            end else begin
                @(negedge clk);
            end
        end
        expect_source(2'd1, 0, 40);
        expect_source(2'd3, 0, 40);

        // without the probe source no stretch follows a window
        cfg_probe_src = 1'b0;
        offer_window(30);
        expect_source(2'd1, 0, 30);
        takes_before = take_count;
        repeat (2000) @(negedge clk);
        if (busy || take_count != takes_before) fail("a stretch followed a window with the probe source off");
        cfg_probe_src = 1'b1;
        p_held        = 1'b0;

        // clearing TRAIN ends training after the running update
        offer_window(120);
        while (event_updates < 3) @(negedge clk);
        updates_before = event_updates;
        @(negedge clk);
        cfg_train = 1'b0;
        repeat (2000) @(negedge clk);
        if (event_updates > updates_before + 1) fail("updates went on after TRAIN was cleared");
        if (busy) fail("BUSY stayed high after TRAIN was cleared");
        if (released_probe || release_count == 0) fail("the window was not released");
        takes_before = take_count;
        cfg_train = 1'b1;
        repeat (200) @(negedge clk);
        if (busy || take_count != takes_before) fail("the released window was trained again");

        // a request that meets an abort merges with its reseed
        reseeds_before = reseed_count - check_reseeds;
        force_abort = 1'b1;
        offer_window(40);
        while (!dut.u_seq.start) @(negedge clk);
        repeat (20) @(negedge clk);
        reseed_req = 1'b1;
        @(negedge clk);
        reseed_req = 1'b0;
        while (busy) @(negedge clk);
        repeat (10) @(negedge clk);
        if (force_abort) fail("the forced abort was not taken");
        if (reseed_count - check_reseeds != reseeds_before + 1) fail("a request during an abort was counted apart");

        // a request while idle counts when the next update starts
        reseeds_before = reseed_count - check_reseeds;
        reseed_req = 1'b1;
        @(negedge clk);
        reseed_req = 1'b0;
        repeat (100) @(negedge clk);
        if (reseed_count != reseeds_before + check_reseeds) fail("a reseed counted before any update started");
        offer_window(30);
        while (!dut.u_seq.start) @(negedge clk);
        @(negedge clk);
        if (!dut.u_seq.identity_mode) fail("the update after a reseed request did not start from the identity");
        while (busy) @(negedge clk);
        repeat (10) @(negedge clk);
        if (reseed_count - check_reseeds != reseeds_before + 1) fail("a reseed request was not counted once");

        $display("source test: %0d takes, %0d releases, %0d reseeds", take_count, release_count, reseed_count);
    endtask

    // =======================================================================
    // Reciprocal unit alone
    // =======================================================================

    reg               recip_start;
    reg signed [33:0] recip_denominator;
    wire              recip_done;
    wire              recip_invalid;
    wire [17:0]       recip_quotient;

    icf_recip u_recip_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (recip_start),
        .denominator (recip_denominator),
        .done        (recip_done),
        .invalid     (recip_invalid),
        .quotient    (recip_quotient)
    );

    task automatic check_recip(input longint value);
        longint expected;
        recip_denominator = value[33:0];
        recip_start       = 1'b1;
        @(negedge clk);
        recip_start = 1'b0;
        while (!recip_done) @(negedge clk);
        if (value <= 0) begin
            if (!recip_invalid) fail($sformatf("reciprocal of %0d not flagged", value));
        end else begin
            expected = (value > 64'hFFFF_FFFF) ? (64'h1_0000_0000 / 64'hFFFF_FFFF) : (64'h1_0000_0000 / value);
            if (expected > 262143) expected = 262143;
            if (recip_invalid || recip_quotient != expected[17:0]) begin
                fail($sformatf("reciprocal of %0d gave %0d, expected %0d", value, recip_quotient, expected));
            end
        end
    endtask

    task automatic run_recip_test;
        longint value;
        integer i;
        check_recip(0);
        check_recip(-1);
        check_recip(-64'sd8589934592);
        check_recip(1);
        check_recip(16384);
        check_recip(16385);
        check_recip(61440);
        check_recip(65280);
        check_recip(64'hFFFF_FFFF);
        check_recip(64'h1_FFFF_FFFF);
        for (i = 0; i < 4000; i = i + 1) begin
            value = {$urandom, $urandom} % 64'h2_0000_0000;
            if (i % 2 == 0) value = value % 1000000;
            check_recip(value);
        end
        $display("reciprocal test: %0d values", i + 10);
    endtask

    // =======================================================================
    // Watchdog
    // =======================================================================

    initial begin
        #20ms;
        $display("ERROR: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    // =======================================================================
    // Sources
    // =======================================================================

    integer source;
    integer offset;
    integer length;
    integer watchdog;

    task automatic offer(input integer index);
        length = sources[index][26:16];
        if (length <= 128) begin
            q_win_len   = length[7:0];
            q_win_ready = 1'b1;
            #1;
            while (!q_take) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            q_win_ready = 1'b0;
        end else begin
            p_new_len = length[10:0];
            p_new     = 1'b1;
            #1;
            while (!p_take_new) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            p_new = 1'b0;
        end
    endtask

    // Commands that belong to a source are given once the previous source's
    // last update has started, which is no later than this source's take.
    task automatic commands(input integer index);
        cfg_lambda = sources[index][15:0];
        if (sources[index][28]) begin
            reseed_req = 1'b1;
            @(posedge clk);
            #1;
            reseed_req = 1'b0;
        end
        if (sources[index][29]) force_abort = 1'b1;
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", folder)) folder = $sformatf("tests/cases/n%0d/engine", TAPS);
        back_to_back = $test$plusargs("back_to_back");
        source_test  = $test$plusargs("sources");
        $readmemh({folder, "/info.hex"}, info);
        $readmemh({folder, "/sources.hex"}, sources);
        $readmemh({folder, "/samples.hex"}, samples);
        $readmemh({folder, "/updates.hex"}, updates);
        $readmemh({folder, "/weights.hex"}, weights);
        $readmemh({folder, "/diag.hex"}, diagonals);
        if (info[5] != TAPS) begin
            $display("BENCH FAIL: trace is for %0d taps", info[5]);
            $finish;
        end

        errors             = 0;
        cycle              = 0;
        update_count       = 0;
        set_count          = 0;
        reseed_count       = 0;
        abort_count        = 0;
        ack_count          = 0;
        last_update_cycle  = 0;
        update_start_cycle = 0;
        interval_max       = 0;
        interval_first_max = 0;
        interval_abort_max = 0;
        interval_both_max  = 0;
        interval_plain_max = 0;
        first_of_source    = 1'b0;
        abort_seen         = 1'b0;
        ack_seen           = 1'b0;
        growth_seen        = 1'b0;
        captured           = 576'd0;
        written_diagonal   = 384'd0;
        schedule_printed   = 0;
        abort_printed      = 0;
        abort_cycle        = 0;
        cfg_train          = 1'b1;
        cfg_pfx_src        = 1'b1;
        cfg_probe_src      = 1'b1;
        cfg_lambda         = 16'hFD71;
        reseed_req         = 1'b0;
        force_abort        = 1'b0;
        q_win_ready        = 1'b0;
        q_win_len          = 8'd0;
        p_new              = 1'b0;
        p_new_len          = 11'd0;
        p_held             = 1'b0;
        p_held_len         = 11'd0;
        source_base        = 0;
        recip_start        = 1'b0;
        recip_denominator  = 34'sd0;
        take_count         = 0;
        release_count      = 0;
        read_count         = 0;
        read_first         = 0;
        read_last          = 0;
        event_updates      = 0;
        check_reseeds      = 0;
        take_kind          = 2'd0;
        released_probe     = 1'b0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        if ($test$plusargs("recip")) begin
            run_recip_test();
            finish_run();
        end

        if (source_test) begin
            run_source_test();
            finish_run();
        end

        offset = 0;
        for (source = 0; source < info[0]; source = source + 1) begin
            if (!back_to_back || source == 0) begin
                while (busy) @(negedge clk);
                commands(source);
                @(negedge clk);
                offer(source);
            end else begin
                offer(source);
                commands(source);
            end
            source_base     = offset;
            first_of_source = 1'b1;
            offset          = offset + sources[source][26:16];
        end

        watchdog = 0;
        while ((busy || update_count < info[2]) && watchdog < 400000) begin
            @(negedge clk);
            watchdog = watchdog + 1;
        end
        repeat (10) @(negedge clk);

        if (update_count != info[2]) fail($sformatf("%0d updates, expected %0d", update_count, info[2]));
        if (reseed_count != info[3]) fail($sformatf("%0d reseeds, expected %0d", reseed_count, info[3]));
        if (abort_count != info[4]) fail($sformatf("%0d aborts, expected %0d", abort_count, info[4]));
        $display("taps %0d updates %0d reseeds %0d aborts %0d forced %0d", TAPS, update_count, reseed_count,
                 abort_count, ack_count);
        if (back_to_back) begin
            $display("UPDATE_CYCLES taps %0d: max %0d (bound %0d), plain %0d, first of a source %0d, abort and rerun %0d, both %0d",
                     TAPS, interval_max, 450 * TAPS * TAPS / 144, interval_plain_max, interval_first_max,
                     interval_abort_max, interval_both_max);
            if (interval_max > 450 * TAPS * TAPS / 144) fail("update interval above the bound");
        end
        finish_run();
    end

endmodule
