// ===========================================================================
// icf_tb_vectors.svh  -  runs driven by reference model vectors
// ===========================================================================

  logic [31:0]  info_words   [16];
  logic [575:0] weight_words [MAX_SETS];
  logic [63:0]  op_words     [MAX_OPS];
  logic [31:0]  set_words    [MAX_SETS];
  int           op_count;
  logic [31:0]  run_flags;
  longint       accept_base;
  longint       transfer_base;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_vectors(input string folder, output bit loaded);
    string names [5];
    logic [35:0] word;
    names[0] = "info.hex";
    names[1] = "samples.hex";
    names[2] = "weights.hex";
    names[3] = "regs.hex";
    names[4] = "sets.hex";
    loaded = 1'b0;
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]})) begin
        fail($sformatf("vector file %s/%s is missing", folder, names[i]));
        return;
      end

    for (int i = 0; i < 16; i++)
      info_words[i] = 32'h0000_0000;
    $readmemh({folder, "/info.hex"}, info_words);
    sample_count = int'(info_words[0]);
    set_count = int'(info_words[1]);
    op_count = int'(info_words[2]);
    run_flags = info_words[7];
    if (info_words[8] != 32'(taps)) begin
      fail($sformatf("%s was made for %0d taps, INFO reads %0d", folder, info_words[8], taps));
      return;
    end
    if (sample_count <= 0 || sample_count > MAX_SAMPLES || set_count <= 0 || set_count > MAX_SETS
        || op_count < 0 || op_count > MAX_OPS) begin
      fail($sformatf("%s holds %0d samples, %0d weight sets and %0d register operations, beyond the bench's arrays",
                     folder, sample_count, set_count, op_count));
      return;
    end

    $readmemh({folder, "/samples.hex"}, sample_words, 0, sample_count - 1);
    $readmemh({folder, "/weights.hex"}, weight_words, 0, set_count - 1);
    if (op_count > 0)
      $readmemh({folder, "/regs.hex"}, op_words, 0, op_count - 1);
    $readmemh({folder, "/sets.hex"}, set_words, 0, set_count - 1);
    for (int set = 0; set < set_count; set++)
      set_flags[set] = int'(set_words[set]);

    // taps as signed integers, tap k in bits [36k-1:36k-36]
    for (int set = 0; set < set_count; set++)
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        word = weight_words[set][36 * tap +: 36];
        weight_re[set * MAX_TAPS + tap] = tap < taps ? int'($signed(word[17:0])) : 0;
        weight_im[set * MAX_TAPS + tap] = tap < taps ? int'($signed(word[35:18])) : 0;
      end
    loaded = 1'b1;
  endtask

  // The wait keeps polling CNT_UPDATE, so that no interval bound spans it.
  // STATUS is read after every increment and after a quiet stretch of twice
  // the update bound.
  task automatic wait_engine_idle(input real limit_ns);
    logic [15:0] value;
    real         give_up;
    real         last_change;
    logic [15:0] count_before;
    give_up = $realtime + limit_ns;
    read_register(ADDR_STATUS, value);
    last_change = $realtime;
    while (value[0] || value[2]) begin
      if ($realtime > give_up) begin
        fail($sformatf("STATUS still reads %h after %.0f ns of waiting for the engine", value, limit_ns));
        break;
      end
      if ($realtime - last_change < 900.0 * taps * taps / 144.0 * clk_period) begin
        count_before = tracker_value;
        status_read = 1'b0;
        poll_updates();
        if (tracker_value != count_before)
          last_change = $realtime;
        if (status_read)
          value = last_status;
      end else begin
        read_register(ADDR_STATUS, value);
        last_change = $realtime;
      end
    end
  endtask

  task automatic run_vectors();
    string       folder;
    bit          loaded;
    logic [63:0] word;
    logic [31:0] index;
    logic [15:0] value;
    logic [15:0] expected;
    real         wait_limit;
    int          wait_ops;
    string       counter_names [4];

    folder = $sformatf("tests/cases/n%0d/%s", taps, test_name);
    load_vectors(folder, loaded);
    if (!loaded)
      return;

    // The vectors start from reset, so a random history before both resets
    // must leave no trace in the engine, the sources or the weights.
    random_history(15000.0 + $itor(random_below(test_rng, 10000)));
    source_mode = SOURCE_OFF;
    while (offering)
      @(posedge clk);
    both_reset_pulse($realtime + $itor(random_below(test_rng, 40)), RESET_MIN_NS);
    wait (core_pulse_done);
    repeat (2) @(posedge clk);
    accept_base = accept_total;
    transfer_base = transfer_total;
    drive_index = 0;

    source_paced = run_flags[2];
    data_check = run_flags[1];
    stall_mode = test_name == "stalls";
    hold_max = stall_mode ? 7 : 0;
    print_latency = !stall_mode;
    print_accept = test_name == "full_rate";
    track_updates = run_flags[3];
    print_update = run_flags[3];
    update_limit = run_flags[0] ? int'(info_words[3]) : 65535;
    engine_quiet = 1'b0;
    model_reset();
`ifdef ICF_WEIGHT_READ
    host_start(folder);
`endif

    // A wait covers at most one whole probe trained at the update bound.
    wait_limit = 1536.0 * 450.0 * taps * taps / 144.0 * clk_period * 1.5;
    wait_ops = 0;
    for (int op = 0; op < op_count; op++)
      if (op_words[op][29]) begin
        wait_ops++;
        if (op_words[op][63:32] != 32'hFFFF_FFFF)
          wait_indices.push_back(int'(op_words[op][63:32]));
      end
    deadline_ns = $realtime + (sample_count * 6.0 + 200000.0) * clk_period + wait_ops * wait_limit;

    source_mode = SOURCE_VECTORS;

    // register operations in order
    for (int op = 0; op < op_count; op++) begin
      word = op_words[op];
      index = word[63:32];
      while (index == 32'hFFFF_FFFF ? accept_total - accept_base < sample_count
                                    : accept_total - accept_base <= longint'(index))
        poll_updates();
      if (word[29]) begin
        wait_engine_idle(wait_limit);
        waits_released++;
      end
      if (word[31]) begin
        write_register(word[20:16], word[15:0]);
      end else if (word[30] || !word[29]) begin
        // The vectors' INFO leaves out the readback bit.
        expected = word[15:0];
        if (WEIGHT_READ && word[20:16] == ADDR_INFO)
          expected[5] = 1'b1;
        read_register(word[20:16], value);
        if (word[30] && value !== expected)
          fail($sformatf("operation %0d after sample %0d: register %h reads %h, expected %h",
                         op, index, word[20:16], value, expected));
      end
      progress_time = $realtime;
    end

    // drain
    while (accept_total - accept_base < sample_count || flight.size() > 0)
      poll_updates();
    repeat (LATENCY + 4) @(posedge clk);
    if (transfer_total - transfer_base != accept_total - accept_base)
      fail($sformatf("%0d samples accepted, %0d returned", accept_total - accept_base,
                     transfer_total - transfer_base));
`ifdef ICF_WEIGHT_READ
    host_finish();
`endif

    if (print_update)
      measure_update_interval();

    // final counters
    if (run_flags[0]) begin
      wait_engine_idle(wait_limit);
      counter_names[0] = "CNT_UPDATE";
      counter_names[1] = "CNT_RESEED";
      counter_names[2] = "CNT_DROP_WIN";
      counter_names[3] = "CNT_DROP_PROBE";
      for (int counter = 0; counter < 4; counter++) begin
        read_register(5'(ADDR_CNT_UPDATE + counter), value);
        if (32'(value) != info_words[3 + counter])
          fail($sformatf("%s reads %0d at the end, expected %0d", counter_names[counter], value,
                         info_words[3 + counter]));
      end
    end
  endtask
