// ===========================================================================
// icf_tb_resets.svh  -  reset runs made by the testbench
// ===========================================================================

  function automatic real next_reg_edge(input real when);
    real edge_time;
    edge_time = reg_phase + REG_PERIOD * $ceil((when - reg_phase) / REG_PERIOD);
    if (edge_time <= when)
      edge_time = edge_time + REG_PERIOD;
    return edge_time;
  endfunction

  // Two values of LAMBDA that differ in most bits, both legal
  function automatic logic [15:0] lambda_value(input int position, input bit second);
    return (second ? 16'hFE0F : 16'hF0F0) ^ 16'((position % 16) << 4);
  endfunction

  task automatic wait_accepts(input int count);
    longint target;
    target = accept_total + count;
    while (accept_total < target)
      @(posedge clk);
  endtask

  // The span of one write from the raise of reg_req to the fall of reg_ack
  task automatic measure_transfer(output real span);
    logic [15:0] unused;
    bit          acked;
    reg_access(1'b1, ADDR_LAMBDA, model[ADDR_LAMBDA], unused, acked);
    span = $realtime - last_req_time;
  endtask

  task automatic check_rw_registers();
    read_check(ADDR_CTRL);
    read_check(ADDR_LAMBDA);
    read_check(ADDR_WIN_LEN);
    read_check(ADDR_WIN_END);
    read_check(ADDR_TEST);
  endtask

  // Samples go on while only reg_rst_n is low.
  task automatic check_flow_during_port_reset();
    if (accept_total - port_fall_accepts < 2)
      fail($sformatf("%0d samples accepted during a reg_rst_n pulse of %.1f ns, expected the core to go on",
                     accept_total - port_fall_accepts, port_rise_time - port_fall_time));
  endtask

  // A transfer taken before rst_n fell reaches reg_ack within three reg_clk
  // cycles of the fall, and an access waiting in rst_n is taken within three
  // clk edges of the release. Its acknowledge then takes the same three
  // reg_clk cycles. The bench sees reg_ack one edge after it rises, hence
  // four edges.
  task automatic check_ack_timing_in_core_reset(input real ack_time, output bit taken_before);
    taken_before = ack_time <= core_rise_time;
    if (ack_time > core_fall_time && taken_before && reg_edges_between(core_fall_time, ack_time) > 4)
      fail($sformatf("acknowledge of a transfer taken before rst_n fell seen %.1f ns after the fall, later than three reg_clk cycles",
                     ack_time - core_fall_time));
    if (!taken_before && reg_edges_between(core_rise_time + 3.0 * clk_period, ack_time) > 4)
      fail($sformatf("acknowledge of an access waiting in rst_n seen %.1f ns after the release, later than three clk edges and three reg_clk cycles",
                     ack_time - core_rise_time));
  endtask

  // =========================================================================
  // reg_rst_n in each cycle of a transfer
  // =========================================================================

  task automatic port_reset_case(input bit write, input int position);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    bit          acked;
    real         start;

    old_value = lambda_value(position, write ? position[0] : 1'b0);
    new_value = lambda_value(position, write ? !position[0] : 1'b0);
    write_register(ADDR_LAMBDA, old_value);
    read_check(ADDR_LAMBDA);

    start = next_reg_edge($realtime) + position * clk_period + 1.0;
    fork
      port_reset_pulse(start, RESET_MIN_NS);
    join_none
    reg_access(write, ADDR_LAMBDA, new_value, value, acked);
    if (acked && !write && value !== old_value)
      fail($sformatf("read at reg_rst_n position %0d returned %h, expected %h", position, value, old_value));
    wait (port_pulse_done);
    check_flow_during_port_reset();

    // first access after the release
    read_register(ADDR_LAMBDA, value);
    if (write && acked && value !== new_value)
      fail($sformatf("write acknowledged before reg_rst_n at position %0d, but LAMBDA reads %h, expected %h",
                     position, value, new_value));
    else if (value !== old_value && value !== new_value)
      fail($sformatf("write torn by reg_rst_n at position %0d: LAMBDA reads %h, expected %h or %h",
                     position, value, old_value, new_value));
    model[ADDR_LAMBDA] = value;
    check_rw_registers();
  endtask

  // Writes at and beyond each legal limit read back clamped.
  task automatic check_clamping();
    logic [15:0] values [5];
    logic [4:0]  addresses [3];
    addresses[0] = ADDR_LAMBDA;
    addresses[1] = ADDR_WIN_LEN;
    addresses[2] = ADDR_WIN_END;
    foreach (addresses[a]) begin
      case (addresses[a])
        ADDR_LAMBDA: begin
          values[0] = 16'h0000;
          values[1] = LAMBDA_MIN - 1;
          values[2] = LAMBDA_MIN;
          values[3] = LAMBDA_MAX;
          values[4] = 16'hFFFF;
        end
        ADDR_WIN_LEN: begin
          values[0] = 16'h0000;
          values[1] = 16'h0001;
          values[2] = 16'h0080;
          values[3] = 16'h0081;
          values[4] = 16'h00FF;
        end
        default: begin
          values[0] = 16'h0000;
          values[1] = 16'h0001;
          values[2] = 16'h001F;
          values[3] = 16'h003E;
          values[4] = 16'h003F;
        end
      endcase
      foreach (values[v]) begin
        write_register(addresses[a], values[v]);
        read_check(addresses[a]);
      end
    end
    write_register(ADDR_CTRL, 16'hFFF7);
    read_check(ADDR_CTRL);
    write_register(ADDR_CTRL, RESET_CTRL);
    write_register(ADDR_TEST, 16'hFFFE);
    read_check(ADDR_TEST);
    write_register(ADDR_INFO, 16'hFFFF);
    write_register(ADDR_STATUS, 16'hFFFF);
    write_register(ADDR_CNT_UPDATE, 16'hFFFF);
    write_register(5'h1F, 16'hFFFF);
    read_all_registers();
  endtask

  task automatic run_reg_reset();
    real span;
    int  positions;
    print_latency = 1'b1;
    source_mode = SOURCE_FLAT;
    source_offer_percent = 100;
    deadline_ns = 1.0e6;
    wait_accepts(4);

    check_clamping();
    measure_transfer(span);
    positions = $rtoi($ceil(span / clk_period)) + 2;
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position < positions; position++)
        port_reset_case(kind == 0, position);
    read_all_registers();
    wait_accepts(8);
  endtask

  // =========================================================================
  // rst_n in each cycle of a transfer
  // =========================================================================

  task automatic core_reset_case(input bit write, input int position);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    bit          acked;
    bit          taken_before;
    real         start;

    old_value = lambda_value(position, 1'b0);
    new_value = lambda_value(position, 1'b1);
    write_register(ADDR_LAMBDA, old_value);
    read_check(ADDR_LAMBDA);

    start = next_reg_edge($realtime) + position * clk_period + 1.0;
    fork
      core_reset_pulse(start, RESET_MIN_NS);
    join_none
    reg_access(write, ADDR_LAMBDA, new_value, value, acked);
    wait (core_pulse_done);
    if (!acked) begin
      fail($sformatf("access at rst_n position %0d never acknowledged", position));
      return;
    end
    check_ack_timing_in_core_reset(last_ack_time, taken_before);

    // a read taken before the reset returns the value before it
    if (!write) begin
      if (taken_before && value !== old_value)
        fail($sformatf("read taken before rst_n at position %0d returned %h, expected %h",
                       position, value, old_value));
      if (!taken_before && value !== RESET_LAMBDA)
        fail($sformatf("read waiting in rst_n at position %0d returned %h, expected the reset value %h",
                       position, value, RESET_LAMBDA));
    end

    // a write taken before the reset is cleared by it
    model_reset();
    if (write && !taken_before)
      model[ADDR_LAMBDA] = new_value;
    check_rw_registers();
    read_check(ADDR_STATUS);
    read_check(ADDR_CNT_UPDATE);
  endtask

  task automatic run_core_reset();
    real span;
    int  positions;
    print_latency = 1'b1;
    source_mode = SOURCE_FLAT;
    source_offer_percent = 100;
    deadline_ns = 1.0e6;
    wait_accepts(4);

    measure_transfer(span);
    positions = $rtoi($ceil(span / clk_period)) + 2;
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position < positions; position++)
        core_reset_case(kind == 0, position);
    run_hold_sweep();
    read_all_registers();
    wait_accepts(8);
  endtask

  // =========================================================================
  // Resets alone, together and from a random state
  // =========================================================================

  task automatic random_register_access();
    int choice;
    choice = random_below(test_rng, 10);
    case (choice)
      0: write_register(ADDR_LAMBDA, 16'(next_random(test_rng)));
      1: write_register(ADDR_WIN_LEN, 16'(random_below(test_rng, 256)));
      2: write_register(ADDR_WIN_END, 16'(random_below(test_rng, 64)));
      3: write_register(ADDR_CTRL, (random_below(test_rng, 5) == 0 ? 16'h0007 ^ 16'(1 << random_below(test_rng, 3))
                                                                    : 16'h0007) | 16'(random_below(test_rng, 2) << 3));
      4: write_register(ADDR_TEST, 16'(random_below(test_rng, 2)));
      5: write_register(ADDR_RESEED, 16'h0001);
      6: write_register(5'(random_below(test_rng, 32)), 16'(next_random(test_rng)));
      default: read_check(5'(random_below(test_rng, 32)));
    endcase
  endtask

  // Framed random traffic that the engine trains on, with random register
  // traffic, for a random time. Outputs are checked for everything but
  // their data.
  task automatic random_history(input real length_ns);
    real finish_time;
    data_check = 1'b0;
    engine_quiet = 1'b0;
    model_reset();
    frame_length = 64 + random_below(test_rng, 24);
    frame_prefix = 24 + random_below(test_rng, 8);
    frame_position = frame_length;
    source_mode = SOURCE_FRAMED;
    source_offer_percent = 85;
    write_register(ADDR_WIN_LEN, 16'h0014);
    finish_time = $realtime + length_ns;
    while ($realtime < finish_time) begin
      random_register_access();
      #($itor(random_below(test_rng, 800)));
    end
  endtask

  task automatic random_start_state();
    random_history(25000.0 + $itor(random_below(test_rng, 15000)));

    // leave a flat sample offered, so no symbol starts after the reset
    source_mode = SOURCE_FLAT;
    source_offer_percent = 100;
    wait_accepts(1);
    both_reset_pulse($realtime + $itor(random_below(test_rng, 40)), RESET_MIN_NS);
    wait (core_pulse_done);
    engine_quiet = 1'b1;
    model_reset();
    data_check = 1'b1;
    read_all_registers();
  endtask

  task automatic port_reset_alone();
    logic [15:0] value;
    bit          acked;
    write_register(ADDR_WIN_LEN, 16'h0023);
    fork
      port_reset_pulse(next_reg_edge($realtime) + $itor(random_below(test_rng, 300)), RESET_MIN_NS);
    join_none
    reg_access(1'b0, ADDR_WIN_LEN, 16'h0000, value, acked);
    if (acked && value !== 16'h0023)
      fail($sformatf("read beside reg_rst_n returned %h, expected 0023", value));
    wait (port_pulse_done);
    check_flow_during_port_reset();
    read_check(ADDR_WIN_LEN);
    check_rw_registers();
  endtask

  task automatic core_reset_alone();
    logic [15:0] value;
    bit          acked;
    bit          taken_before;
    real         release_time;

    // A request raised during rst_n waits for the release. The pulse is
    // longer than the minimum so that an acknowledge given in reset shows.
    write_register(ADDR_WIN_LEN, 16'h0031);
    fork
      core_reset_pulse($realtime + 20.0 + $itor(random_below(test_rng, 20)), 4.0 * RESET_MIN_NS);
    join_none
    wait (!rst_n);
    #(2.0 * REG_PERIOD);
    reg_access(1'b0, ADDR_WIN_LEN, 16'h0000, value, acked);
    wait (core_pulse_done);
    if (last_ack_time < core_rise_time)
      fail("access raised during rst_n acknowledged before the release");
    check_ack_timing_in_core_reset(last_ack_time, taken_before);
    if (value !== RESET_WIN_LEN)
      fail($sformatf("read waiting in rst_n returned %h, expected the reset value %h", value, RESET_WIN_LEN));
    model_reset();

    // access raised in the first reg_clk cycle after the release
    write_register(ADDR_WIN_END, 16'h0015);
    core_reset_pulse($realtime + 10.0 + $itor(random_below(test_rng, 20)), RESET_MIN_NS);
    model_reset();
    read_check(ADDR_WIN_END);
    check_rw_registers();

    // An access sampled at the release is acknowledged within six reg_clk
    // cycles. The release is put on a reg_clk edge, which samples the
    // request, and successive rounds move that edge across the clk period.
    for (int round = 0; round < 12; round++) begin
      write_register(ADDR_WIN_END, 16'h0016);
      release_time = next_reg_edge($realtime + 20.0 + RESET_MIN_NS);
      while (release_time - clk_half * $floor(release_time / clk_half) < 0.3
             || clk_half - (release_time - clk_half * $floor(release_time / clk_half)) < 0.3)
        release_time = release_time + REG_PERIOD;
      fork
        begin
          wait_until(clear_of_edges(release_time - RESET_MIN_NS - 10.0));
          rst_n = 1'b0;
          core_fall_time = $realtime;
          wait_until(release_time);
          rst_n = 1'b1;
          core_rise_time = $realtime;
        end
      join_none
      wait_until(release_time - 1.0);
      reg_access(1'b0, ADDR_WIN_END, 16'h0000, value, acked);
      if (reg_edges_between(core_rise_time, last_ack_time) > 6)
        fail($sformatf("acknowledge of an access raised at the release of rst_n seen %.1f ns after it, later than six reg_clk cycles",
                       last_ack_time - core_rise_time));
      if (value !== RESET_WIN_END)
        fail($sformatf("read raised at the release of rst_n returned %h, expected the reset value %h", value, RESET_WIN_END));
      model_reset();
    end
    check_rw_registers();
  endtask

  task automatic port_reset_first_access();
    write_register(ADDR_WIN_END, 16'h002A);
    port_reset_pulse($realtime + 5.0 + $itor(random_below(test_rng, 20)), RESET_MIN_NS);
    check_flow_during_port_reset();
    read_check(ADDR_WIN_END);
  endtask

  // Both resets in one cycle of a write. The write either never reaches the
  // core or is cleared by rst_n, so the register reads its reset value.
  task automatic both_reset_case(input int position);
    logic [15:0] value;
    bit          acked;
    write_register(ADDR_LAMBDA, lambda_value(position, 1'b0));
    fork
      both_reset_pulse(next_reg_edge($realtime) + position * clk_period + 1.0, RESET_MIN_NS);
    join_none
    reg_access(1'b1, ADDR_LAMBDA, lambda_value(position, 1'b1), value, acked);
    wait (core_pulse_done);
    model_reset();
    read_check(ADDR_LAMBDA);
    read_check(ADDR_CTRL);
  endtask

  // Overlapping resets in either order with an access in flight
  task automatic overlapping_resets(input bit core_first);
    logic [15:0] value;
    bit          acked;
    real         start;
    real         offset;
    start = next_reg_edge($realtime) + $itor(random_below(test_rng, 250));
    offset = $itor(random_below(test_rng, 120));
    write_register(ADDR_WIN_LEN, 16'h0050);
    fork
      core_reset_pulse(core_first ? start : start + offset, RESET_MIN_NS + $itor(random_below(test_rng, 100)));
      port_reset_pulse(core_first ? start + offset : start, RESET_MIN_NS + $itor(random_below(test_rng, 100)));
    join_none
    reg_access(1'b0, ADDR_WIN_LEN, 16'h0000, value, acked);
    wait (core_pulse_done && port_pulse_done);
    if (acked && value !== 16'h0050 && value !== RESET_WIN_LEN)
      fail($sformatf("read across overlapping resets returned %h", value));
    model_reset();
    check_rw_registers();
  endtask

  task automatic run_resets();
    real span;
    int  positions;
    print_latency = 1'b1;
    deadline_ns = 1.5e6;

    random_start_state();

    source_mode = SOURCE_FLAT;
    source_offer_percent = 100;
    port_reset_alone();
    port_reset_first_access();
    core_reset_alone();

    measure_transfer(span);
    positions = $rtoi($ceil(span / clk_period)) + 2;
    for (int position = 0; position < positions; position++)
      both_reset_case(position);

    for (int round = 0; round < 4; round++)
      overlapping_resets(round[0]);

    read_all_registers();
    wait_accepts(8);
  endtask

  // =========================================================================
  // Queue hold sweep
  // =========================================================================

  // Short symbols at full rate with one weight update per window. A window
  // that closes while CTRL.PFX_SRC is clear waits in the queue until the
  // next window's first difference replaces it. Each attempt holds the
  // stream just before the next window's first tail sample, writes CTRL
  // with PFX_SRC set, and offers that sample a whole number of clk periods
  // after the reg_clk edge at which the core takes the write. Both then act
  // at the first clk edge after their own time, so they stay exactly that
  // many cycles apart whatever the phase of reg_clk. Offsets of HOLD_FIRST
  // to HOLD_LAST periods put the take 0 to 4 cycles before the next
  // window's first write. On a single-port queue each of them holds two
  // writes, and a take 2 cycles before holds three.
  localparam int HOLD_PREFIX  = 20;
  localparam int HOLD_BODY    = 32;
  localparam int HOLD_SYMBOL  = HOLD_PREFIX + HOLD_BODY;
  localparam int HOLD_WIN_END = 2;
  localparam int HOLD_FIRST   = -3;
  localparam int HOLD_LAST    = 1;

  int hold_staged;

  task automatic hold_stage_samples(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      sample_words[hold_staged] = {1'b0, 1'b0, 1'(i < HOLD_PREFIX), 1'(i == 0), next_random(test_rng)};
      hold_staged++;
    end
  endtask

  task automatic hold_wait_accepted();
    sample_count = hold_staged;
    while (drive_index < sample_count)
      @(posedge clk);
  endtask

  // The engine finishes what it holds, and the window of the last symbol
  // waits untaken.
  task automatic hold_wait_window();
    logic [15:0] value;
    real         give_up;
    give_up = $realtime + 20000.0;
    read_register(ADDR_STATUS, value);
    while (value[0] && $realtime < give_up)
      read_register(ADDR_STATUS, value);
    if (value != 16'h0004)
      fail($sformatf("STATUS reads %h with a window closed and CTRL.PFX_SRC clear, expected 0004", value));
  endtask

  function automatic bit near_clk_edge(input real when);
    real d;
    d = when - clk_half * $floor(when / clk_half);
    return d < 0.3 || clk_half - d < 0.3;
  endfunction

  task automatic hold_attempt(input real offset);
    real start;
    int  tail;
    tail = HOLD_PREFIX - HOLD_WIN_END - (taps + 1) + HOLD_BODY;

    hold_stage_samples(0, HOLD_SYMBOL);
    hold_stage_samples(0, tail);
    hold_wait_accepted();
    hold_wait_window();
    hold_stage_samples(tail, HOLD_SYMBOL - tail);

    // The request raised at start is taken by the core at the next reg_clk
    // edge, which is kept 0.3 ns clear of clk edges so that every simulator
    // puts it in the same clk cycle.
    start = next_reg_edge($realtime + REG_PERIOD - (offset < 0.0 ? offset : 0.0));
    while (near_clk_edge(start + REG_PERIOD))
      start = start + REG_PERIOD;
    fork
      begin
        wait_until(start - 1.0);
        write_register(ADDR_CTRL, 16'h0007);
      end
      begin
        wait_until(start + REG_PERIOD + offset);
        sample_count = hold_staged;
      end
    join
    write_register(ADDR_CTRL, 16'h0005);
  endtask

  task automatic run_hold_sweep();
    source_mode = SOURCE_OFF;
    while (offering)
      @(posedge clk);
    @(negedge clk);
    data_check = 1'b0;
    engine_quiet = 1'b0;
    model_known[ADDR_STATUS] = 1'b0;
    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
      model_known[addr] = 1'b0;
    hold_staged = 0;
    sample_count = 0;
    drive_index = 0;
    wait_indices.delete();
    next_wait = 0;
    waits_released = 0;
    source_paced = 1'b0;
    hold_max = 0;
    hold_left = 0;
    deadline_ns = $realtime + 1.0e6;

    write_register(ADDR_CTRL, 16'h0005);
    write_register(ADDR_WIN_LEN, 16'(taps + 1));
    write_register(ADDR_WIN_END, 16'(HOLD_WIN_END));
    check_rw_registers();
    source_mode = SOURCE_VECTORS;
    hold_stage_samples(0, HOLD_SYMBOL);

    for (int offset = HOLD_FIRST; offset <= HOLD_LAST; offset++)
      hold_attempt(0.05 + 2.0 * clk_half * offset);
    hold_wait_accepted();

    // back to an idle engine with zero weights
    source_mode = SOURCE_FLAT;
    wait_accepts(2);
    core_reset_pulse($realtime + 10.0, RESET_MIN_NS);
    wait (core_pulse_done);
    engine_quiet = 1'b1;
    model_reset();
    data_check = 1'b1;
    read_all_registers();
  endtask
