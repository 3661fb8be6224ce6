// ===========================================================================
// icf_tb.sv  -  self-checking top-level testbench of icf
// ===========================================================================

`timescale 1ns/1ps

module icf_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  LATENCY       = 6;
  localparam int  MAX_TAPS      = 16;
  localparam int  MAX_SAMPLES   = 1 << 19;
  localparam int  MAX_SETS      = 1 << 15;
  localparam int  MAX_OPS       = 1 << 16;
  localparam int  MAX_FAILURES  = 8;
  localparam real REG_PERIOD    = 25.0;
  localparam real RESET_MIN_NS  = 100.0;
  localparam real WATCHDOG_NS   = 100000.0;

  localparam logic [4:0] ADDR_INFO           = 5'h00;
  localparam logic [4:0] ADDR_CTRL           = 5'h01;
  localparam logic [4:0] ADDR_LAMBDA         = 5'h02;
  localparam logic [4:0] ADDR_WIN_LEN        = 5'h03;
  localparam logic [4:0] ADDR_WIN_END        = 5'h04;
  localparam logic [4:0] ADDR_RESEED         = 5'h05;
  localparam logic [4:0] ADDR_STATUS         = 5'h06;
  localparam logic [4:0] ADDR_TEST           = 5'h07;
  localparam logic [4:0] ADDR_CNT_UPDATE     = 5'h08;
  localparam logic [4:0] ADDR_CNT_RESEED     = 5'h09;
  localparam logic [4:0] ADDR_CNT_DROP_WIN   = 5'h0A;
  localparam logic [4:0] ADDR_CNT_DROP_PROBE = 5'h0B;
  localparam logic [4:0] ADDR_TAP_SEL        = 5'h0C;
  localparam logic [4:0] ADDR_WEIGHT_I       = 5'h0D;
  localparam logic [4:0] ADDR_WEIGHT_Q       = 5'h0E;
  localparam logic [4:0] ADDR_WEIGHT_LOW     = 5'h0F;

  // Only the design file of revisions A2 and B2 defines ICF_WEIGHT_READ,
  // so the bench knows the readback without trusting INFO.
`ifdef ICF_WEIGHT_READ
  localparam bit WEIGHT_READ = 1'b1;
`else
  localparam bit WEIGHT_READ = 1'b0;
`endif

  localparam logic [15:0] RESET_CTRL    = 16'h0007;
  localparam logic [15:0] RESET_LAMBDA  = 16'hFD71;
  localparam logic [15:0] RESET_WIN_LEN = 16'h0040;
  localparam logic [15:0] RESET_WIN_END = 16'h0008;
  localparam logic [15:0] LAMBDA_MIN    = 16'hF000;
  localparam logic [15:0] LAMBDA_MAX    = 16'hFF00;

  localparam int SOURCE_OFF     = 0;
  localparam int SOURCE_VECTORS = 1;
  localparam int SOURCE_FLAT    = 2;
  localparam int SOURCE_FRAMED  = 3;

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  wire         in_ready;
  logic [31:0] in_data;
  logic        in_flag_sym;
  logic        in_flag_pfx;
  logic        in_flag_probe;
  wire         out_valid;
  logic        out_ready;
  wire  [31:0] out_data;
  wire         out_flag_sym;
  wire         out_flag_pfx;
  wire         out_flag_probe;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  wire         reg_ack;
  logic        reg_write;
  logic [4:0]  reg_addr;
  logic [15:0] reg_wdata;
  wire  [15:0] reg_rdata;
  wire  [7:0]  scan_out;

  icf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_flag_sym    (in_flag_sym),
    .in_flag_pfx    (in_flag_pfx),
    .in_flag_probe  (in_flag_probe),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_flag_sym   (out_flag_sym),
    .out_flag_pfx   (out_flag_pfx),
    .out_flag_probe (out_flag_probe),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Run settings
  // =========================================================================

  string       test_name;
  int          seed;
  real         clk_period;
  real         clk_half;
  real         reg_phase;
  int          taps;
  real         deadline_ns;
  int unsigned test_rng;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    return next_random(state) % limit;
  endfunction

  // =========================================================================
  // Failures and figures
  // =========================================================================

  int    failures;
  string first_failure;
  bit    print_latency;
  bit    print_accept;
  bit    print_update;
  int    latency_min;
  int    latency_max;
  int    accept_interval_max;
  int    update_longest;
  bit    update_measured;

  task automatic finish_run();
    if (failures == 0 && print_update && !update_measured)
      fail("no interval between two weight updates was measured while training data waited");
    if (failures == 0) begin
      if (print_latency && latency_max >= 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_cycles %0d", latency_min);
      end
      if (print_accept && accept_interval_max > 0)
        $display("FIGURE accept_cycles %0d", accept_interval_max);
      if (print_update && update_measured)
        $display("FIGURE update_cycles %0d", update_longest);
      $display("%0d samples accepted and checked, %0d symbols, last weight set %0d, %0d register accesses",
               accept_total, symbols_checked, lowest_set(candidates), register_accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
    if (failures == 0)
      first_failure = message;
    failures++;
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  // Protocol rules stop the run at once through $error.
  task automatic protocol_error(input string message);
    $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
    $error("%s", message);
  endtask

  // =========================================================================
  // Clock edge arithmetic
  // =========================================================================

  // Edges of clk lie on multiples of clk_half, those of reg_clk on reg_phase
  // plus multiples of half its period. Reset edges are kept 0.3 ns clear of
  // both so that no flip-flop samples a reset that changes on its own edge.
  function automatic real clear_of_edges(input real when);
    real t;
    real d;
    t = when;
    for (int step = 0; step < 100; step++) begin
      d = t - clk_half * $floor(t / clk_half);
      if (d > 0.3 && clk_half - d > 0.3) begin
        d = (t - reg_phase) - (REG_PERIOD / 2.0) * $floor((t - reg_phase) / (REG_PERIOD / 2.0));
        if (d > 0.3 && REG_PERIOD / 2.0 - d > 0.3)
          return t;
      end
      t = t + 0.25;
    end
    return t;
  endfunction

  function automatic int reg_edges_between(input real from_ns, input real to_ns);
    int count;
    real edge_time;
    count = 0;
    edge_time = reg_phase + REG_PERIOD * $ceil((from_ns - reg_phase) / REG_PERIOD);
    if (edge_time <= from_ns)
      edge_time = edge_time + REG_PERIOD;
    while (edge_time <= to_ns + 0.001) begin
      count++;
      edge_time = edge_time + REG_PERIOD;
    end
    return count;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  real core_fall_time;
  real core_rise_time;
  real port_fall_time;
  real port_rise_time;
  bit  core_pulse_done;
  bit  port_pulse_done;
  longint port_fall_accepts;

  task automatic core_reset_pulse(input real start_ns, input real length_ns);
    core_pulse_done = 1'b0;
    wait_until(clear_of_edges(start_ns));
    rst_n = 1'b0;
    core_fall_time = $realtime;
    wait_until(clear_of_edges(core_fall_time + length_ns));
    rst_n = 1'b1;
    core_rise_time = $realtime;
    core_pulse_done = 1'b1;
  endtask

  task automatic port_reset_pulse(input real start_ns, input real length_ns);
    port_pulse_done = 1'b0;
    wait_until(clear_of_edges(start_ns));
    reg_rst_n = 1'b0;
    port_fall_time = $realtime;
    port_fall_accepts = accept_total;
    wait_until(clear_of_edges(port_fall_time + length_ns));
    reg_rst_n = 1'b1;
    port_rise_time = $realtime;
    port_pulse_done = 1'b1;
  endtask

  task automatic both_reset_pulse(input real start_ns, input real length_ns);
    core_pulse_done = 1'b0;
    port_pulse_done = 1'b0;
    wait_until(clear_of_edges(start_ns));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_time = $realtime;
    port_fall_time = $realtime;
    port_fall_accepts = accept_total;
    wait_until(clear_of_edges(core_fall_time + length_ns));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rise_time = $realtime;
    port_rise_time = $realtime;
    core_pulse_done = 1'b1;
    port_pulse_done = 1'b1;
  endtask

  // =========================================================================
  // Sample source
  // =========================================================================

  int          source_mode;
  bit          source_paced;
  int          source_offer_percent;
  int          sample_count;
  logic [35:0] sample_words [MAX_SAMPLES];
  int          drive_index;
  longint      drive_edge;
  bit          offering;
  bit          pace_started;
  longint      pace_origin_edge;
  int          pace_origin_index;
  int          wait_indices [$];
  int          waits_released;
  int          next_wait;
  int unsigned drive_rng;
  int          hold_max;
  int          hold_left;
  int          frame_position;
  int          frame_length;
  int          frame_prefix;
  bit          frame_probe;

  function automatic bit source_has_sample();
    if (source_mode == SOURCE_OFF)
      return 1'b0;
    if (source_mode == SOURCE_VECTORS) begin
      if (drive_index >= sample_count)
        return 1'b0;
      if (next_wait < wait_indices.size() && drive_index > wait_indices[next_wait])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin : sample_driver
    logic [35:0] word;
    drive_edge++;

    if (in_valid && in_ready && rst_n) begin
      offering = 1'b0;
      drive_index++;
      hold_left = hold_max > 0 ? int'(random_below(drive_rng, hold_max + 1)) : 0;
    end

    // wait operations hold the source
    if (source_mode == SOURCE_VECTORS && next_wait < wait_indices.size()
        && drive_index > wait_indices[next_wait] && waits_released > next_wait) begin
      next_wait++;
      pace_started = 1'b0;
    end

    if (!offering && source_has_sample()) begin
      if (source_mode == SOURCE_VECTORS) begin
        if (!pace_started) begin
          pace_started = 1'b1;
          pace_origin_edge = drive_edge;
          pace_origin_index = drive_index;
        end
        // 113 / 25.6 = 1130 / 256 cycles a sample. Random holds spread the
        // acceptance spacing over 4 to 8 cycles, so that a stall often
        // begins on the edge that accepts a sample while the output of the
        // one before waits.
        // A measurement sample is offered as soon as the one before is
        // accepted, and pacing starts again after the phase.
        if (sample_words[drive_index][35])
          pace_started = 1'b0;
        if (hold_left > 0) begin
          hold_left--;
        end else if (!source_paced || sample_words[drive_index][35]
                     || drive_edge - pace_origin_edge >= ((longint'(drive_index - pace_origin_index) * 1130) >> 8)) begin
          word = sample_words[drive_index];
          offering = 1'b1;
        end
      end else if (random_below(drive_rng, 100) < source_offer_percent) begin
        word[31:0] = next_random(drive_rng);
        if (source_mode == SOURCE_FRAMED) begin
          if (frame_position >= frame_length) begin
            frame_position = 0;
            frame_probe = random_below(drive_rng, 4) == 0;
          end
          word[32] = frame_position == 0;
          word[33] = frame_position < frame_prefix;
          word[34] = frame_position == 0 ? frame_probe : random_below(drive_rng, 2) == 0;
          frame_position++;
        end else begin
          word[32] = 1'b0;
          word[33] = random_below(drive_rng, 2) == 0;
          word[34] = random_below(drive_rng, 2) == 0;
        end
        offering = 1'b1;
      end
      if (offering) begin
        in_data <= word[31:0];
        in_flag_sym <= word[32];
        in_flag_pfx <= word[33];
        in_flag_probe <= word[34];
      end
    end
    in_valid <= offering;
  end

  // =========================================================================
  // Sink
  // =========================================================================

  bit          stall_mode;
  int unsigned stall_rng;
  int          stall_burst;

  always @(posedge clk) begin : sink
    if (!stall_mode) begin
      out_ready <= 1'b1;
    end else if (stall_burst > 0) begin
      stall_burst--;
      out_ready <= 1'b0;
    end else if (random_below(stall_rng, 24) == 0) begin
      stall_burst = 1 + random_below(stall_rng, 24);
      out_ready <= 1'b0;
    end else begin
      out_ready <= random_below(stall_rng, 100) >= 30;
    end
  end

  // =========================================================================
  // Expected output
  // =========================================================================

  typedef struct {
    int          index;
    logic [31:0] data;
    logic [2:0]  flags;
    longint      edge_number;
    longint      stalls;
    logic [1:0]  bypass_mask;
    int          lowest_commit;
  } flight_t;

  flight_t     flight [$];
  logic [31:0] history [MAX_SAMPLES];
  int          history_count;
  int          set_count;
  int          weight_re [MAX_SETS * MAX_TAPS];
  int          weight_im [MAX_SETS * MAX_TAPS];
  bit          data_check;
  int          symbols_checked;
  int          register_accesses;

  // bit 0: CTRL.BYPASS can be 0, bit 1: it can be 1
  logic [1:0]  bypass_possible;
  logic [1:0]  frame_bypass_mask;

  // An update counted by CNT_UPDATE has streamed its set into the shadow
  // set once 2N more cycles have passed, so a symbol that starts after that
  // must commit this set or a later one (the copy waits for a set being
  // written). Counter values are kept with the time of their acknowledge.
  int          count_values [$];
  real         count_times [$];
  int          frame_lowest_commit;

  // Candidates for the active (set, bypass) pair, coded as set * 2 + bypass
  int          candidates [$];
  int          old_candidates [$];
  int          symbol_position;
  bit          resolving;
  int          pending_index [8];
  logic [31:0] pending_output [8];
  int          pending_count;

  // acceptance times of the frame boundaries since rst_n
  real         boundary_times [$];

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'sh7fff;
    if (value < -32768)
      return -16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] expected_output(input int index, input int code);
    longint acc_re;
    longint acc_im;
    longint sample_re;
    longint sample_im;
    longint past_re;
    longint past_im;
    longint w_re;
    longint w_im;
    int     base;
    logic [31:0] sample;
    sample = history[index];
    if (code[0])
      return sample;
    acc_re = 0;
    acc_im = 0;
    base = (code >> 1) * MAX_TAPS;
    for (int tap = 1; tap <= taps; tap++) begin
      if (index - tap >= 0) begin
        past_re = longint'($signed(history[index - tap][15:0]));
        past_im = longint'($signed(history[index - tap][31:16]));
        w_re = longint'(weight_re[base + tap - 1]);
        w_im = longint'(weight_im[base + tap - 1]);
        acc_re = acc_re + w_re * past_re + w_im * past_im;
        acc_im = acc_im + w_re * past_im - w_im * past_re;
      end
    end
    sample_re = longint'($signed(sample[15:0]));
    sample_im = longint'($signed(sample[31:16]));
    return {sat16(sample_im - ((acc_im + 32768) >>> 16)), sat16(sample_re - ((acc_re + 32768) >>> 16))};
  endfunction

  function automatic bit output_matches(input int code, input int index, input logic [31:0] value);
    return expected_output(index, code) == value;
  endfunction

  function automatic int lowest_set(ref int list [$]);
    int lowest;
    lowest = set_count;
    foreach (list[i])
      if ((list[i] >> 1) < lowest)
        lowest = list[i] >> 1;
    return lowest;
  endfunction

  function automatic string candidates_text(ref int list [$]);
    string text;
    text = "";
    foreach (list[i]) begin
      if (i == 6) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" set %0d bypass %0d", list[i] >> 1, list[i] & 1)};
    end
    return text;
  endfunction

  task automatic reset_checker();
    flight.delete();
    boundary_times.delete();
    history_count = 0;
    candidates.delete();
    candidates.push_back(0);
    count_values.delete();
    count_times.delete();
    frame_lowest_commit = 0;
    symbol_position = -1;
    resolving = 1'b0;
    pending_count = 0;
  endtask

  // Positions 1 to 7 of a symbol may switch from an old pair to a new one
  // once. A new pair is valid when some old pair with no higher set covers
  // every position before the switch and the new pair covers the rest.
  task automatic resolve_symbol(input logic [1:0] mask, input int lowest_commit, input bit complete);
    int  fresh [$];
    int  old_reach [$];
    int  lowest_old;
    int  reach;
    int  from;
    bit  valid;
    bit  bypass_added;

    foreach (old_candidates[i]) begin
      reach = 0;
      while (reach < pending_count
             && output_matches(old_candidates[i], pending_index[reach], pending_output[reach]))
        reach++;
      old_reach.push_back(reach);
    end
    lowest_old = lowest_set(old_candidates);
    if (lowest_commit > lowest_old)
      lowest_old = lowest_commit;

    bypass_added = 1'b0;
    for (int set = lowest_old; set < set_count; set++) begin
      for (int bypass = 0; bypass < 2; bypass++) begin
        if (mask[bypass] && !(bypass == 1 && bypass_added)) begin
          from = pending_count;
          while (from > 0 && output_matches(set * 2 + bypass, pending_index[from - 1], pending_output[from - 1]))
            from--;
          if (!complete || from < pending_count) begin
            valid = 1'b0;
            foreach (old_candidates[i])
              if ((old_candidates[i] >> 1) <= set && old_reach[i] >= from)
                valid = 1'b1;
            if (valid) begin
              fresh.push_back(set * 2 + bypass);
              if (bypass == 1)
                bypass_added = 1'b1;
            end
          end
        end
      end
    end

    if (fresh.size() == 0) begin
      fail($sformatf("symbol at sample %0d: no weight set from %0d on and no allowed bypass value explains positions 1 to %0d (output %h, expected %h with%s)",
                     pending_index[0] - 1, lowest_old, pending_count, pending_output[pending_count - 1],
                     expected_output(pending_index[pending_count - 1], old_candidates[0]),
                     candidates_text(old_candidates)));
      candidates = old_candidates;
    end else begin
      candidates = fresh;
    end
    resolving = 1'b0;
    pending_count = 0;
    symbols_checked++;
  endtask

  task automatic filter_candidates(input int index, input logic [31:0] value, input string where);
    int kept [$];
    foreach (candidates[i])
      if (output_matches(candidates[i], index, value))
        kept.push_back(candidates[i]);
    if (kept.size() == 0)
      fail($sformatf("%s sample %0d: output %h, expected %h (input %h, with%s)", where, index, value,
                     expected_output(index, candidates[0]), history[index], candidates_text(candidates)));
    else
      candidates = kept;
  endtask

  task automatic check_output(input flight_t entry, input logic [31:0] value);
    if (!data_check)
      return;
    if (entry.flags[0]) begin
      if (resolving)
        resolve_symbol(entry.bypass_mask, 0, 1'b0);
      filter_candidates(entry.index, value, "first");
      old_candidates = candidates;
      resolving = 1'b1;
      pending_count = 0;
      symbol_position = 0;
    end else if (resolving) begin
      symbol_position++;
      pending_index[pending_count] = entry.index;
      pending_output[pending_count] = value;
      pending_count++;
      if (symbol_position == 7)
        resolve_symbol(entry.bypass_mask, entry.lowest_commit, 1'b1);
    end else begin
      filter_candidates(entry.index, value, "symbol");
      if (symbol_position >= 0)
        symbol_position++;
    end
  endtask

  // =========================================================================
  // Sample monitor
  // =========================================================================

  longint edge_count;
  longint stall_total;
  longint accept_total;
  longint transfer_total;
  real    progress_time;
  bit     previous_stalled;
  logic [34:0] previous_output;
  longint last_accept_edge;
  longint last_accept_stalls;
  bit     last_accept_valid;
  int     offered_since_accept;
  longint last_stall_edge;
  int     since_release;
  int     offered_after_release;

  always @(posedge clk) begin : sample_monitor
    bit      accepted;
    bit      stalled;
    bit      transferred;
    longint  stall_before;
    longint  unstalled;
    longint  interval;
    flight_t entry;

    edge_count++;
    accepted = in_valid && in_ready && rst_n;
    stalled = out_valid && !out_ready;
    transferred = out_valid && out_ready;
    stall_before = stall_total;
    if (stalled) begin
      stall_total++;
      last_stall_edge = edge_count;
    end
    frame_bypass_mask = frame_bypass_mask | bypass_possible;

    if (edge_count > 1 && !rst_n) begin
      if (in_ready)
        protocol_error("in_ready is high while rst_n is low");
      if (out_valid)
        protocol_error("out_valid is high while rst_n is low");
      reset_checker();
      since_release = 0;
      offered_after_release = 0;
      last_accept_valid = 1'b0;
      previous_stalled = 1'b0;
    end else if (edge_count > 1) begin
      since_release++;

      // stall holds the output
      if (previous_stalled) begin
        if (!out_valid)
          protocol_error("out_valid fell during a stall");
        else if ({out_flag_probe, out_flag_pfx, out_flag_sym, out_data} != previous_output)
          protocol_error("output sample changed during a stall");
      end

      // output order, flags, latency and data
      if (transferred) begin
        if (flight.size() == 0) begin
          protocol_error("output sample offered with no accepted sample waiting");
        end else begin
          entry = flight.pop_front();
          unstalled = edge_count - entry.edge_number - (stall_total - entry.stalls);
          if (unstalled != LATENCY)
            fail($sformatf("sample %0d left %0d cycles after acceptance with %0d stalled cycles, expected latency %0d",
                           entry.index, edge_count - entry.edge_number, stall_total - entry.stalls, LATENCY));
          if (latency_max < 0 || unstalled > latency_max)
            latency_max = int'(unstalled);
          if (latency_min < 0 || unstalled < latency_min)
            latency_min = int'(unstalled);
          if ({out_flag_probe, out_flag_pfx, out_flag_sym} != entry.flags)
            fail($sformatf("sample %0d: output flags %b, expected %b", entry.index,
                           {out_flag_probe, out_flag_pfx, out_flag_sym}, entry.flags));
          check_output(entry, out_data);
          if (print_update && data_check && sample_words[entry.index][35])
            note_phase_sample(entry);
          transfer_total++;
          progress_time = $realtime;
        end
      end else if (flight.size() > 0) begin
        unstalled = edge_count - flight[0].edge_number - (stall_total - flight[0].stalls);
        if (stalled && unstalled != LATENCY - 1)
          fail($sformatf("sample %0d offered at the output %0d unstalled cycles after acceptance, expected %0d",
                         flight[0].index, unstalled + 1, LATENCY));
        if (!out_valid && unstalled >= LATENCY)
          fail($sformatf("sample %0d not offered at the output %0d unstalled cycles after acceptance",
                         flight[0].index, unstalled));
      end else if (out_valid) begin
        protocol_error("out_valid is high with no accepted sample waiting");
      end

      // acceptance spacing
      if (in_valid)
        offered_since_accept++;
      if (in_valid && since_release <= 4)
        offered_after_release++;
      if (accepted && since_release < 4)
        protocol_error($sformatf("sample accepted at clk edge %0d after rst_n rose, expected the fourth or later",
                                 since_release));
      if (!accepted && since_release == 4 && offered_after_release == 4)
        fail("sample offered from the release of rst_n not accepted at the fourth clk edge");
      if (accepted && last_accept_valid) begin
        interval = edge_count - last_accept_edge;
        if ((interval - 1) - (stall_before - last_accept_stalls) < 3)
          protocol_error($sformatf("two acceptances %0d cycles apart with %0d stalled cycles between",
                                   interval, stall_before - last_accept_stalls));
        if (offered_since_accept == interval && edge_count - last_stall_edge > interval
            && interval > accept_interval_max)
          accept_interval_max = int'(interval);
      end
      if (last_accept_valid && edge_count - last_accept_edge == 4
          && offered_since_accept == 4 && edge_count - last_stall_edge > 16 && since_release > 8 && !accepted)
        fail("source offered and sink accepted throughout, but no sample accepted four cycles after the last");

      if (accepted) begin
        if (history_count >= MAX_SAMPLES) begin
          fail("sample history full");
          finish_run();
        end
        if (in_flag_sym) begin
          if (WEIGHT_READ)
            boundary_times.push_back($realtime);
          frame_bypass_mask = bypass_possible;
          while (count_times.size() > 0 && count_times[0] <= $realtime - 2.0 * taps * clk_period) begin
            frame_lowest_commit = count_values[0];
            void'(count_values.pop_front());
            void'(count_times.pop_front());
          end
        end
        history[history_count] = in_data;
        entry.index = history_count;
        entry.data = in_data;
        entry.flags = {in_flag_probe, in_flag_pfx, in_flag_sym};
        entry.edge_number = edge_count;
        entry.stalls = stall_total;
        entry.bypass_mask = frame_bypass_mask;
        entry.lowest_commit = frame_lowest_commit;
        flight.push_back(entry);
        history_count++;
        accept_total++;
        last_accept_edge = edge_count;
        last_accept_stalls = stall_total;
        last_accept_valid = 1'b1;
        offered_since_accept = 0;
        progress_time = $realtime;
      end
      previous_stalled = stalled;
      previous_output = {out_flag_probe, out_flag_pfx, out_flag_sym, out_data};
    end

    if ($realtime - progress_time > WATCHDOG_NS) begin
      fail("watchdog: no sample moved and no update completed for 100 us");
      finish_run();
    end
    if ($realtime > deadline_ns) begin
      fail($sformatf("watchdog: run exceeded its limit of %.0f ns", deadline_ns));
      finish_run();
    end
  end

  always @(negedge rst_n) begin
    #0.2;
    if (!rst_n && (in_ready || out_valid))
      protocol_error("in_ready or out_valid still high 0.2 ns after rst_n fell");
  end

  // =========================================================================
  // Register port monitor
  // =========================================================================

  longint      reg_edge_count;
  bit          previous_ack;
  bit          previous_req;
  bit          previous_port_reset;
  logic [15:0] previous_rdata;

  always @(posedge reg_clk) begin : register_monitor
    reg_edge_count++;
    if (reg_edge_count > 1) begin
      if (!reg_rst_n) begin
        if (reg_ack)
          protocol_error("reg_ack is high while reg_rst_n is low");
        if (reg_rdata != 16'h0000)
          protocol_error("reg_rdata is not zero while reg_rst_n is low");
      end else if (previous_port_reset) begin
        if (reg_ack && !previous_ack && !previous_req)
          protocol_error("reg_ack rose with no request");
        if (!reg_ack && previous_ack && previous_req)
          protocol_error("reg_ack fell while reg_req was high");
        if (reg_rdata != previous_rdata && !(reg_ack && !previous_ack))
          protocol_error($sformatf("reg_rdata changed from %h to %h outside the rise of an acknowledge",
                                   previous_rdata, reg_rdata));
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_port_reset = reg_rst_n;
    previous_rdata = reg_rdata;
  end

  always @(negedge reg_rst_n) begin
    #0.2;
    if (!reg_rst_n && (reg_ack || reg_rdata != 16'h0000))
      protocol_error("reg_ack or reg_rdata not cleared 0.2 ns after reg_rst_n fell");
  end

  // =========================================================================
  // Update interval
  // =========================================================================

  // During a measurement phase every sample is a one-sample symbol, offered
  // as soon as the one before is accepted, and the sink is always ready, so
  // a frame boundary is accepted every four cycles. Under that condition the
  // commit rule of the datasheet (Frame boundaries and the weight commit)
  // makes the first sample to use a set the first one accepted at least D
  // cycles after the set's last tap is written, with the same D for every
  // set that is first used after the phase's eighth sample. With c(k) the
  // edge of the last tap of set k and a(k) the acceptance edge of its first
  // sample,
  //
  //   a(k) - 3 <= c(k) + D <= a(k),   so   c(k) - c(k-1) <= a(k) - a(k-1) + 3
  //
  // and the figure exceeds the true interval by 0 to 6 cycles. An output can
  // match more than one set. Sets are used in order, so the running maximum
  // of the lowest matching set (L) and the running minimum, from the end of
  // the phase, of the highest (U) bound the set in use. a(k) then lies
  // between the first sample with U >= k and the first with L >= k, and the
  // bound takes the far ends. Only intervals whose two updates ran back to
  // back, as the model marks them, are measured.
  //
  // Polls of CNT_UPDATE place increment k after the request of the last
  // poll that read less and before the acknowledge of the first that read
  // k or more. The datasheet keeps the count a fixed number of cycles from
  // the last tap, so the gap from the window of k-1 to that of k is a lower
  // bound of the same interval and must not exceed the measured bound.
  localparam int PHASE_LEAD = 8;
  localparam int SET_CHAINED  = 1;
  localparam int SET_FIRST    = 2;
  localparam int SET_ABORTED  = 4;
  localparam int SET_RESEEDED = 8;
  localparam int SET_MEASURED = 16;

  bit          track_updates;
  int          update_limit;
  logic [15:0] last_count_read;
  logic [15:0] update_floor;
  bit          tracker_started;
  logic [15:0] tracker_value;
  real         tracker_last_req;
  real         increment_after [int];
  real         increment_before [int];
  bit          status_due;
  bit          status_read;
  logic [15:0] last_status;
  int          phase_index [$];
  longint      phase_edge [$];
  int          phase_low [$];
  int          phase_high [$];
  int          set_flags [MAX_SETS];

  task automatic note_update_count(input logic [15:0] value, input real req_time, input real ack_time);
    if (!tracker_started) begin
      tracker_started = 1'b1;
      tracker_value = value;
      tracker_last_req = req_time;
      return;
    end
    if (value == tracker_value) begin
      tracker_last_req = req_time;
      return;
    end
    for (int count = int'(tracker_value) + 1; count <= int'(value); count++) begin
      increment_after[count] = tracker_last_req;
      increment_before[count] = ack_time;
    end
    status_due = 1'b1;
    tracker_value = value;
    tracker_last_req = req_time;
  endtask

  // While the readback host runs, polls take turns with its accesses, so
  // that an operation of the vectors still waits for one access at most.
  bit          host_reads;
  bit          host_turn;

  task automatic poll_updates();
    logic [15:0] value;
`ifdef ICF_WEIGHT_READ
    if (host_reads && host_turn) begin
      host_turn = 1'b0;
      host_step();
      return;
    end
`endif
    host_turn = host_reads;
    read_register(ADDR_CNT_UPDATE, value);
    if (status_due) begin
      read_register(ADDR_STATUS, value);
      status_due = 1'b0;
      status_read = 1'b1;
      last_status = value;
    end
  endtask

  function automatic int highest_set(ref int list [$]);
    int highest;
    highest = -1;
    foreach (list[i])
      if ((list[i] >> 1) > highest)
        highest = list[i] >> 1;
    return highest;
  endfunction

  // A candidate with the bypass bit set explains nothing about the sets.
  task automatic note_phase_sample(input flight_t entry);
    int low;
    int high;
    low = lowest_set(candidates);
    high = highest_set(candidates);
    foreach (candidates[i])
      if (candidates[i][0]) begin
        low = 0;
        high = set_count - 1;
      end
    phase_index.push_back(entry.index);
    phase_edge.push_back(entry.edge_number);
    phase_low.push_back(low);
    phase_high.push_back(high);
  endtask

  task automatic measure_update_interval();
    int     count;
    int     start;
    int     stop;
    int     low_envelope [$];
    int     high_envelope [$];
    int     earliest;
    int     latest;
    int     bound;
    int     polled;
    int     polled_longest;
    bit     measured [int];
    string  kind;

    count = phase_index.size();
    low_envelope = phase_low;
    high_envelope = phase_high;
    polled_longest = 0;

    // segments of consecutive samples accepted four cycles apart
    start = 0;
    while (start < count) begin
      stop = start;
      while (stop + 1 < count && phase_index[stop + 1] == phase_index[stop] + 1
             && phase_edge[stop + 1] == phase_edge[stop] + 4)
        stop++;
      for (int p = start + 1; p <= stop; p++)
        if (low_envelope[p - 1] > low_envelope[p])
          low_envelope[p] = low_envelope[p - 1];
      for (int p = stop - 1; p >= start; p--)
        if (high_envelope[p + 1] < high_envelope[p])
          high_envelope[p] = high_envelope[p + 1];

      for (int k = 2; k < set_count; k++) begin
        if ((set_flags[k] & SET_CHAINED) == 0)
          continue;
        earliest = -1;
        latest = -1;
        for (int p = start; p <= stop && earliest < 0; p++)
          if (high_envelope[p] >= k - 1)
            earliest = p;
        for (int p = start; p <= stop && latest < 0; p++)
          if (low_envelope[p] >= k)
            latest = p;
        if (earliest < start + PHASE_LEAD || latest < 0)
          continue;
        bound = int'(phase_edge[latest] - phase_edge[earliest]) + 3;
        measured[k] = 1'b1;
        update_measured = 1'b1;
        if (bound > update_longest)
          update_longest = bound;
        kind = (set_flags[k] & SET_FIRST) != 0 ? "first update of a source" : "update within a source";
        if ((set_flags[k] & SET_ABORTED) != 0)
          kind = {kind, ", aborted and rerun"};
        if ((set_flags[k] & SET_RESEEDED) != 0)
          kind = {kind, ", from a reseed command"};

        // the polled lower bound of the same interval
        polled = -1;
        if (increment_after.exists(k) && increment_before.exists(k - 1)
            && increment_after[k] > increment_before[k - 1]) begin
          polled = $rtoi($floor((increment_after[k] - increment_before[k - 1]) / clk_period + 1.0e-6));
          if (polled > polled_longest)
            polled_longest = polled;
          if (polled > bound)
            fail($sformatf("CNT_UPDATE polls put at least %0d cycles between updates %0d and %0d, above the %0d cycles measured at the output",
                           polled, k - 1, k, bound));
        end
        $display("update %0d: at most %0d cycles after update %0d (%s)%s", k, bound, k - 1, kind,
                 polled >= 0 ? $sformatf(", polls give at least %0d", polled) : "");
      end
      start = stop + 1;
    end

    for (int k = 1; k < set_count; k++)
      if ((set_flags[k] & SET_MEASURED) != 0 && !measured.exists(k))
        fail($sformatf("the interval that ends with update %0d lies inside the measurement phase but was not measured", k));
  endtask

  // =========================================================================
  // Register host
  // =========================================================================

  real         last_req_time;
  real         last_ack_time;
  bit          last_aborted;
  logic [15:0] model [32];
  bit          model_known [32];
  bit          engine_quiet;

  function automatic logic [15:0] clamp_value(input logic [4:0] addr, input logic [15:0] value);
    case (addr)
      ADDR_CTRL:    return {12'h000, value[3:0]};
      ADDR_LAMBDA:  return value < LAMBDA_MIN ? LAMBDA_MIN : (value > LAMBDA_MAX ? LAMBDA_MAX : value);
      ADDR_WIN_LEN: return value == 16'h0000 ? 16'h0001 : (value > 16'h0080 ? 16'h0080 : value);
      ADDR_WIN_END: return value > 16'h003F ? 16'h003F : value;
      ADDR_TEST:    return {15'h0000, value[0]};
      ADDR_TAP_SEL: return WEIGHT_READ ? {12'h000, value[3:0]} : 16'h0000;
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic bit writable(input logic [4:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_LAMBDA || addr == ADDR_WIN_LEN
        || addr == ADDR_WIN_END || addr == ADDR_TEST || (WEIGHT_READ && addr == ADDR_TAP_SEL);
  endfunction

  // The weights read zero until a frame boundary after rst_n, since no
  // set can be copied before one.
  function automatic bit register_known(input logic [4:0] addr);
    if (WEIGHT_READ && addr >= ADDR_WEIGHT_I && addr <= ADDR_WEIGHT_LOW)
      return boundary_times.size() == 0;
    return model_known[addr];
  endfunction

  task automatic model_reset();
    for (int addr = 0; addr < 32; addr++) begin
      model[addr] = 16'h0000;
      model_known[addr] = 1'b1;
    end
    model[ADDR_INFO] = 16'(taps) | (WEIGHT_READ ? 16'h0020 : 16'h0000);
    model[ADDR_CTRL] = RESET_CTRL;
    model[ADDR_LAMBDA] = RESET_LAMBDA;
    model[ADDR_WIN_LEN] = RESET_WIN_LEN;
    model[ADDR_WIN_END] = RESET_WIN_END;
    model_known[ADDR_RESEED] = 1'b0;
    model_known[ADDR_STATUS] = engine_quiet;
    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
      model_known[addr] = engine_quiet;
    bypass_possible = 2'b01;
  endtask

  // One four-phase access. The caller is at any point in time; the request
  // is raised at the next reg_clk edge. An access is abandoned when
  // reg_rst_n is seen low, as a host would do.
  task automatic reg_access(input bit write, input logic [4:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata, output bit acked);
    int cycles;
    rdata = 16'h0000;
    acked = 1'b0;
    last_aborted = 1'b0;
    @(posedge reg_clk);
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    last_req_time = $realtime;
    register_accesses++;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        last_aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        last_ack_time = $realtime;
        reg_req <= 1'b0;
        break;
      end
      if (cycles > 100)
        protocol_error($sformatf("no acknowledge within 100 reg_clk cycles for %s of address %h",
                                 write ? "a write" : "a read", addr));
    end
    cycles = 0;
    while (acked) begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_ack)
        break;
      if (cycles > 100)
        protocol_error("reg_ack still high 100 reg_clk cycles after reg_req fell");
    end
  endtask

  task automatic write_register(input logic [4:0] addr, input logic [15:0] value);
    logic [15:0] unused;
    bit          acked;
    logic [15:0] clamped;
    clamped = clamp_value(addr, value);
    if (addr == ADDR_CTRL)
      bypass_possible = bypass_possible | (clamped[3] ? 2'b10 : 2'b01);
    reg_access(1'b1, addr, value, unused, acked);
    if (addr == ADDR_CTRL && acked)
      bypass_possible = clamped[3] ? 2'b10 : 2'b01;
    if (writable(addr) && acked) begin
      model[addr] = clamped;
      model_known[addr] = !(addr == ADDR_TEST && !engine_quiet);
    end
  endtask

  task automatic read_register(input logic [4:0] addr, output logic [15:0] value);
    bit acked;
    reg_access(1'b0, addr, 16'h0000, value, acked);
    if (!acked)
      fail($sformatf("read of address %h abandoned", addr));
    if (acked && addr == ADDR_STATUS && value[15:3] != 13'h0000)
      fail($sformatf("STATUS reads %h, bits 15 to 3 must read zero", value));
    if (acked && addr == ADDR_CNT_UPDATE && value != last_count_read) begin
      last_count_read = value;
      progress_time = $realtime;
    end
    if (acked && addr == ADDR_CNT_UPDATE && update_limit >= 0) begin
      if (value < update_floor || 32'(value) > 32'(update_limit))
        fail($sformatf("CNT_UPDATE reads %0d after %0d, with %0d updates in the whole run",
                       value, update_floor, update_limit));
      update_floor = value;
    end
    if (acked && addr == ADDR_CNT_UPDATE && rst_n && core_pulse_done && core_rise_time < last_req_time) begin
      count_values.push_back(int'(value));
      count_times.push_back(last_ack_time);
    end
    if (acked && addr == ADDR_CNT_UPDATE && track_updates)
      note_update_count(value, last_req_time, last_ack_time);
  endtask

  task automatic read_check(input logic [4:0] addr);
    logic [15:0] value;
    bit          known;
    known = register_known(addr);
    read_register(addr, value);
    known = known && register_known(addr);
    if (known && value !== model[addr])
      fail($sformatf("register %h reads %h, expected %h", addr, value, model[addr]));
  endtask

  task automatic read_all_registers();
    for (int addr = 0; addr < 32; addr++)
      read_check(5'(addr));
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

`ifdef ICF_WEIGHT_READ
  `include "icf_tb_weights.svh"
`endif
  `include "icf_tb_vectors.svh"
  `include "icf_tb_resets.svh"

  initial begin : main
    logic [15:0] value;

    // bench state, set explicitly for runs from a random start
    failures = 0;
    first_failure = "";
    latency_min = -1;
    latency_max = -1;
    accept_interval_max = 0;
    update_longest = 0;
    update_measured = 1'b0;
    print_latency = 1'b0;
    print_accept = 1'b0;
    print_update = 1'b0;
    source_mode = SOURCE_OFF;
    source_paced = 1'b0;
    source_offer_percent = 100;
    sample_count = 0;
    drive_index = 0;
    drive_edge = 0;
    offering = 1'b0;
    pace_started = 1'b0;
    pace_origin_edge = 0;
    pace_origin_index = 0;
    waits_released = 0;
    hold_max = 0;
    hold_left = 0;
    next_wait = 0;
    frame_position = 1 << 20;
    frame_length = 0;
    frame_prefix = 0;
    frame_probe = 1'b0;
    stall_mode = 1'b0;
    stall_burst = 0;
    set_count = 1;
    for (int tap = 0; tap < MAX_TAPS; tap++) begin
      weight_re[tap] = 0;
      weight_im[tap] = 0;
    end
    data_check = 1'b1;
    symbols_checked = 0;
    register_accesses = 0;
    bypass_possible = 2'b01;
    frame_bypass_mask = 2'b01;
    edge_count = 0;
    stall_total = 0;
    accept_total = 0;
    transfer_total = 0;
    progress_time = 0.0;
    previous_stalled = 1'b0;
    previous_output = '0;
    last_accept_edge = 0;
    last_accept_stalls = 0;
    last_accept_valid = 1'b0;
    offered_since_accept = 0;
    last_stall_edge = 0;
    since_release = 0;
    offered_after_release = 0;
    reg_edge_count = 0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    previous_port_reset = 1'b0;
    previous_rdata = 16'h0000;
    last_req_time = 0.0;
    last_ack_time = 0.0;
    last_aborted = 1'b0;
    engine_quiet = 1'b1;
    track_updates = 1'b0;
    update_limit = -1;
    last_count_read = 16'h0000;
    update_floor = 16'h0000;
    tracker_started = 1'b0;
    tracker_value = 16'h0000;
    tracker_last_req = 0.0;
    increment_after.delete();
    increment_before.delete();
    phase_index.delete();
    phase_edge.delete();
    phase_low.delete();
    phase_high.delete();
    status_due = 1'b0;
    status_read = 1'b0;
    last_status = 16'h0000;
    core_pulse_done = 1'b1;
    port_pulse_done = 1'b1;
    port_fall_accepts = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    port_fall_time = 0.0;
    port_rise_time = 0.0;
    taps = 0;
    host_reads = 1'b0;
    host_turn = 1'b0;
    reset_checker();

    // ports
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    in_valid = 1'b0;
    in_data = 32'h0000_0000;
    in_flag_sym = 1'b0;
    in_flag_pfx = 1'b0;
    in_flag_probe = 1'b0;
    out_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 5'h00;
    reg_wdata = 16'h0000;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.85;
    clk_half = $itor($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    test_rng = (32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B)) | 1;
    void'(next_random(test_rng));
    drive_rng = next_random(test_rng) | 1;
    stall_rng = next_random(test_rng) | 1;
    reg_phase = 0.5 + $itor(random_below(test_rng, 24000)) / 1000.0;
    deadline_ns = 2.0e6;

    // clocks
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(reg_phase);
        reg_clk = 1'b1;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // power-up: both resets together, both clocks running
    wait_until(clear_of_edges(RESET_MIN_NS + 20.0 + $itor(random_below(test_rng, 40))));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rise_time = $realtime;
    port_rise_time = $realtime;
    progress_time = $realtime;

    read_register(ADDR_INFO, value);
    taps = int'(value[4:0]);
    $display("FIGURE taps %0d", taps);
    if (value[15:6] != 0 || !(taps == 8 || taps == 12 || taps == 16))
      fail($sformatf("INFO reads %h, expected 8, 12 or 16 taps", value));
    if (value[5] && !WEIGHT_READ)
      fail("INFO.WEIGHT_READ reads 1 in a design without the weight readback");
    if (!value[5] && WEIGHT_READ)
      fail("INFO.WEIGHT_READ reads 0 in a design with the weight readback");
    model_reset();

    case (test_name)
      "reg_reset":         run_reg_reset();
      "core_reset":        run_core_reset();
      "resets":            run_resets();
`ifdef ICF_WEIGHT_READ
      "weight_commit":     run_weight_commit();
      "weight_core_reset": run_weight_core_reset();
      "weight_port_reset": run_weight_port_reset();
`endif
      default:             run_vectors();
    endcase
    finish_run();
  end

endmodule
