// ===========================================================================
// icf_tb_weights.svh  -  weight readback of revisions A2 and B2
// ===========================================================================

  // =========================================================================
  // Register accesses
  // =========================================================================

  // The simulator copies a task into every place that calls it, and builds
  // each process into one function, which the C++ compiler took over ten
  // minutes on. The accesses of the readback are therefore made by one
  // process, and its runs and host steps by another, to which a caller
  // hands the work and waits. Each starts the work in the same time step,
  // so the timing is that of a direct call.
  localparam int JOB_READ      = 0;
  localparam int JOB_WRITE     = 1;
  localparam int JOB_CHECK     = 2;
  localparam int JOB_PORT_READ = 3;

  bit          job_pending;
  int          job_kind;
  logic [4:0]  job_addr;
  logic [15:0] job_data;
  bit          job_acked;

  initial begin : access_process
    job_pending = 1'b0;
    forever begin
      wait (job_pending);
      case (job_kind)
        JOB_WRITE:     write_register(job_addr, job_data);
        JOB_CHECK:     read_check(job_addr);
        JOB_PORT_READ: reg_access(1'b0, job_addr, 16'h0000, job_data, job_acked);
        default:       read_register(job_addr, job_data);
      endcase
      job_pending = 1'b0;
    end
  end

  task automatic access(input int kind, input logic [4:0] addr, input logic [15:0] data,
                        output logic [15:0] value);
    job_kind = kind;
    job_addr = addr;
    job_data = data;
    job_pending = 1'b1;
    wait (!job_pending);
    value = job_data;
  endtask

  task automatic weight_read(input logic [4:0] addr, output logic [15:0] value);
    access(JOB_READ, addr, 16'h0000, value);
  endtask

  task automatic weight_write(input logic [4:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    access(JOB_WRITE, addr, data, unused);
  endtask

  task automatic weight_check(input logic [4:0] addr);
    logic [15:0] unused;
    access(JOB_CHECK, addr, 16'h0000, unused);
  endtask

  localparam int RUN_HOST_STEP  = 0;
  localparam int RUN_COMMIT     = 1;
  localparam int RUN_CORE_RESET = 2;
  localparam int RUN_PORT_RESET = 3;

  bit run_pending;
  int run_kind;

  initial begin : readback_process
    run_pending = 1'b0;
    forever begin
      wait (run_pending);
      case (run_kind)
        RUN_COMMIT:     weight_commit_test();
        RUN_CORE_RESET: weight_core_reset_test();
        RUN_PORT_RESET: weight_port_reset_test();
        default:        host_access_step();
      endcase
      run_pending = 1'b0;
    end
  end

  task automatic readback(input int kind);
    run_kind = kind;
    run_pending = 1'b1;
    wait (!run_pending);
  endtask

  task automatic host_step();
    readback(RUN_HOST_STEP);
  endtask

  task automatic run_weight_commit();
    readback(RUN_COMMIT);
  endtask

  task automatic run_weight_core_reset();
    readback(RUN_CORE_RESET);
  endtask

  task automatic run_weight_port_reset();
    readback(RUN_PORT_RESET);
  endtask

  // =========================================================================
  // Copies by commit count
  // =========================================================================

  // A copy follows its frame boundary within the pipeline and the wait for
  // a set that is still being written, so a boundary accepted less than
  // COPY_MARGIN cycles before a request may or may not have been copied
  // when the core takes it.
  localparam int MAX_COMMITS = 1 << 15;
  localparam int COPY_MARGIN = 64;

  logic [63:0] commit_words [MAX_COMMITS];
  int          commit_total;
  int          first_commit_symbol;

  function automatic int boundaries_by(input real when);
    int count;
    count = boundary_times.size();
    while (count > 0 && boundary_times[count - 1] > when)
      count--;
    return count;
  endfunction

  function automatic int commits_after(input int boundaries);
    if (commit_total == 0 || boundaries <= first_commit_symbol)
      return 0;
    return boundaries - first_commit_symbol;
  endfunction

  // A weight is kept as the three words of one read, {WEIGHT_LOW, WEIGHT_Q,
  // WEIGHT_I}.
  function automatic int word_count(input logic [47:0] word);
    return int'(word[43:36]);
  endfunction

  function automatic logic [35:0] word_weight(input logic [47:0] word);
    return {word[35:32], word[31:0]};
  endfunction

  function automatic int word_real(input logic [47:0] word);
    return int'($signed({word[15:0], word[33:32]}));
  endfunction

  function automatic int word_imag(input logic [47:0] word);
    return int'($signed({word[31:16], word[35:34]}));
  endfunction

  function automatic string word_text(input logic [47:0] word);
    return $sformatf("weight (%0d, %0d), count %0d", word_real(word), word_imag(word), word_count(word));
  endfunction

  // =========================================================================
  // Host reads during the vector runs
  // =========================================================================

  // The host reads the whole vector, tap by tap, then one index of N or
  // more. Every third round, TAP_SEL is written between the reads of one
  // tap and the new index is read at once. Each read is placed among the
  // copies by the frame boundaries accepted around its WEIGHT_I request,
  // which unwraps its count, and its weight must be one that the model
  // allows for that copy and the same set as every other read of it.
  localparam int HOST_SELECT  = 0;
  localparam int HOST_I       = 1;
  localparam int HOST_Q       = 2;
  localparam int HOST_LOW     = 3;
  localparam int HOST_TAP_SEL = 4;

  // flags of a HOST_LOW entry
  localparam int HOST_IN_VECTOR   = 1;
  localparam int HOST_VECTOR_LAST = 2;

  int          host_plan [$];
  int          host_round;
  logic [15:0] host_weight_i;
  logic [15:0] host_weight_q;
  int          host_i_tap;
  real         host_i_req;
  real         host_i_ack;
  int          host_commit;
  int          host_latest;
  int          host_commit_sets [$];
  int          host_vector_commits [$];
  int          host_tap_reads [MAX_TAPS];
  int          host_reads_total;
  int          host_high_reads;
  int          host_between;
  int          host_vectors;
  int          host_vectors_across;

  task automatic host_plan_round();
    int variant;
    int other;
    variant = host_round % 3 == 2 ? (host_round / 3) % taps : -1;
    for (int tap = 0; tap < taps; tap++) begin
      host_plan.push_back(HOST_SELECT << 8 | tap);
      host_plan.push_back(HOST_I << 8);
      if (tap == variant) begin
        other = (tap + 1 + (host_round / 3) % (taps - 1)) % taps;
        host_plan.push_back(HOST_SELECT << 8 | other);
      end
      host_plan.push_back(HOST_Q << 8);
      host_plan.push_back(HOST_LOW << 8 | HOST_IN_VECTOR | (tap == taps - 1 ? HOST_VECTOR_LAST : 0));
      if (tap == variant) begin
        host_plan.push_back(HOST_TAP_SEL << 8);
        host_plan.push_back(HOST_I << 8);
        host_plan.push_back(HOST_Q << 8);
        host_plan.push_back(HOST_LOW << 8);
      end
    end
    host_plan.push_back(HOST_SELECT << 8 | (taps + host_round % (16 - taps)));
    host_plan.push_back(HOST_I << 8);
    host_plan.push_back(HOST_Q << 8);
    host_plan.push_back(HOST_LOW << 8);
    host_round++;
  endtask

  // The copy that a read belongs to, or -1 after a failure
  task automatic check_weight_read(input int tap, input logic [47:0] word, input real req_time,
                                   input real ack_time, output int commit);
    int lowest;
    int highest;
    int low_set;
    int high_set;
    int floor;
    int holders [$];
    int kept [$];

    commit = -1;
    if (word[47:44] != 4'h0) begin
      fail($sformatf("WEIGHT_LOW reads %h, bits 15 to 12 must read zero", word[47:32]));
      return;
    end

    lowest = commits_after(boundaries_by(req_time - COPY_MARGIN * clk_period));
    highest = commits_after(boundaries_by(ack_time));
    for (int c = lowest; c <= highest; c++)
      if (c % 256 == word_count(word))
        commit = c;
    if (commit < 0) begin
      fail($sformatf("index %0d reads %s, expected copy %0d to %0d of the model, modulo 256",
                     tap, word_text(word), lowest, highest));
      return;
    end
    if (commit > commit_total) begin
      fail($sformatf("index %0d reads copy %0d, the model makes %0d", tap, commit, commit_total));
      return;
    end
    if (commit < host_latest) begin
      fail($sformatf("index %0d reads copy %0d after copy %0d", tap, commit, host_latest));
      return;
    end
    host_latest = commit;

    if (tap >= taps || commit == 0) begin
      if (word_weight(word) != 36'h0)
        fail($sformatf("index %0d reads %s, expected a zero weight", tap, word_text(word)));
      return;
    end
    host_tap_reads[tap]++;
    if (!data_check)
      return;

    // sets of the model that hold this weight at this tap
    low_set = int'(commit_words[commit][15:0]);
    high_set = int'(commit_words[commit][31:16]);
    for (int set = low_set; set <= high_set; set++)
      if (weight_re[set * MAX_TAPS + tap] == word_real(word) && weight_im[set * MAX_TAPS + tap] == word_imag(word))
        holders.push_back(set);
    if (holders.size() == 0) begin
      fail($sformatf("tap %0d reads %s, which no weight set from %0d to %0d of copy %0d holds",
                     tap, word_text(word), low_set, high_set, commit));
      return;
    end

    // Sets are copied in order, and all reads of one copy show one set.
    if (commit != host_commit) begin
      floor = 0;
      foreach (host_commit_sets[i])
        if (i == 0 || host_commit_sets[i] < floor)
          floor = host_commit_sets[i];
      host_commit = commit;
      host_commit_sets.delete();
      for (int set = low_set > floor ? low_set : floor; set <= high_set; set++)
        host_commit_sets.push_back(set);
    end
    foreach (holders[i])
      foreach (host_commit_sets[j])
        if (holders[i] == host_commit_sets[j])
          kept.push_back(holders[i]);
    if (kept.size() == 0) begin
      fail($sformatf("tap %0d reads %s, a set (%0d to %0d) that is not the one of the other reads of copy %0d (%0d to %0d)",
                     tap, word_text(word), holders[0], holders[holders.size() - 1], commit,
                     host_commit_sets.size() > 0 ? host_commit_sets[0] : -1,
                     host_commit_sets.size() > 0 ? host_commit_sets[host_commit_sets.size() - 1] : -1));
      return;
    end
    host_commit_sets = kept;
  endtask

  // One access of the plan
  task automatic host_access_step();
    int          entry;
    int          commit;
    logic [15:0] value;
    logic [47:0] word;
    bit          same;

    if (host_plan.size() == 0)
      host_plan_round();
    entry = host_plan.pop_front();
    case (entry >> 8)
      HOST_SELECT: begin
        // The upper bits of a write are ignored.
        weight_write(ADDR_TAP_SEL, {4'(host_round), 8'h00, 4'(entry & 15)});
      end
      HOST_I: begin
        weight_read(ADDR_WEIGHT_I, host_weight_i);
        host_i_tap = int'(model[ADDR_TAP_SEL]);
        host_i_req = last_req_time;
        host_i_ack = last_ack_time;
      end
      HOST_Q: weight_read(ADDR_WEIGHT_Q, host_weight_q);
      HOST_TAP_SEL: begin
        weight_check(ADDR_TAP_SEL);
        host_between++;
      end
      default: begin
        weight_read(ADDR_WEIGHT_LOW, value);
        word = {value, host_weight_q, host_weight_i};
        check_weight_read(host_i_tap, word, host_i_req, host_i_ack, commit);
        host_reads_total++;
        if (host_i_tap >= taps)
          host_high_reads++;
        if ((entry & HOST_IN_VECTOR) != 0)
          host_vector_commits.push_back(commit);
        if ((entry & HOST_VECTOR_LAST) != 0) begin
          same = 1'b1;
          foreach (host_vector_commits[i])
            if (host_vector_commits[i] != host_vector_commits[0])
              same = 1'b0;
          host_vectors++;
          if (!same)
            host_vectors_across++;
          host_vector_commits.delete();
        end
      end
    endcase
  endtask

  task automatic host_start(input string folder);
    if (!file_exists({folder, "/commits.hex"})) begin
      fail($sformatf("vector file %s/commits.hex is missing", folder));
      return;
    end
    $readmemh({folder, "/commits.hex"}, commit_words);
    commit_total = int'(commit_words[0]);
    if (commit_total < 0 || commit_total >= MAX_COMMITS) begin
      fail($sformatf("%s/commits.hex holds %0d copies, beyond the bench's array", folder, commit_total));
      return;
    end
    first_commit_symbol = commit_total > 0 ? int'(commit_words[1][63:32]) : 0;
    for (int c = 1; c <= commit_total; c++)
      if (int'(commit_words[c][63:32]) != first_commit_symbol + c - 1) begin
        fail($sformatf("%s/commits.hex: copy %0d at symbol %0d, but every boundary from symbol %0d on copies",
                       folder, c, commit_words[c][63:32], first_commit_symbol));
        return;
      end

    host_plan.delete();
    host_round = 0;
    host_commit = 0;
    host_latest = 0;
    host_commit_sets.delete();
    host_vector_commits.delete();
    for (int tap = 0; tap < MAX_TAPS; tap++)
      host_tap_reads[tap] = 0;
    host_reads_total = 0;
    host_high_reads = 0;
    host_between = 0;
    host_vectors = 0;
    host_vectors_across = 0;
    host_turn = 1'b0;
    host_reads = 1'b1;
  endtask

  task automatic host_finish();
    int unread;
    host_reads = 1'b0;
    unread = 0;
    for (int tap = 0; tap < taps; tap++)
      if (host_tap_reads[tap] == 0)
        unread++;
    if (host_latest > 0 && unread > 0)
      fail($sformatf("%0d taps were never read after a copy", unread));
    if (host_latest == 0 && commit_total > 0)
      fail($sformatf("the model makes %0d copies, and no read saw one", commit_total));
    $display("weight readback: %0d reads, %0d of an index of N or more, %0d with TAP_SEL written between; %0d vectors, %0d across a copy; copy %0d of %0d read last",
             host_reads_total, host_high_reads, host_between, host_vectors, host_vectors_across,
             host_latest, commit_total);
  endtask

  // =========================================================================
  // Staged symbols
  // =========================================================================

  // These runs stage their own symbols of random samples, with no prefix,
  // and offer them back to back. A probe symbol of more than N samples is
  // captured whole when the next symbol starts and trained by the idle
  // engine, so its set is written to the shadow set and copied at the
  // frame boundary after that.
  localparam int WEIGHT_PLAIN = 6;
  localparam int WEIGHT_PROBE_UPDATES = 6;

  int weight_staged;

  task automatic weight_run_start(input real length_ns);
    if (!WEIGHT_READ) begin
      fail($sformatf("%s needs a design with the weight readback", test_name));
      finish_run();
    end
    source_mode = SOURCE_OFF;
    while (offering)
      @(posedge clk);
    both_reset_pulse($realtime + 20.0, RESET_MIN_NS);
    wait (core_pulse_done);
    repeat (2) @(posedge clk);

    sample_count = 0;
    drive_index = 0;
    weight_staged = 0;
    wait_indices.delete();
    next_wait = 0;
    waits_released = 0;
    source_paced = 1'b0;
    hold_max = 0;
    hold_left = 0;
    stall_mode = 1'b0;
    data_check = 1'b0;
    engine_quiet = 1'b1;
    model_reset();
    model_known[ADDR_STATUS] = 1'b0;
    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
      model_known[addr] = 1'b0;
    deadline_ns = $realtime + length_ns;
    source_mode = SOURCE_VECTORS;
  endtask

  task automatic weight_stage(input int length, input bit probe);
    for (int i = 0; i < length; i++) begin
      sample_words[weight_staged] = {1'b0, probe, 1'b0, 1'(i == 0),
                                     16'(int'(random_below(test_rng, 8192)) - 4096),
                                     16'(int'(random_below(test_rng, 8192)) - 4096)};
      weight_staged++;
    end
  endtask

  // every staged sample accepted and the engine idle
  task automatic weight_settle();
    logic [15:0] value;
    real         give_up;
    sample_count = weight_staged;
    while (drive_index < sample_count)
      @(posedge clk);
    repeat (4 * taps + 16) @(posedge clk);
    give_up = $realtime + 200000.0;
    weight_read(ADDR_STATUS, value);
    while (value[0] || value[2]) begin
      if ($realtime > give_up) begin
        fail($sformatf("STATUS still reads %h 200 us after the last sample", value));
        return;
      end
      weight_read(ADDR_STATUS, value);
    end
    progress_time = $realtime;
  endtask

  // A new set trained and copied. After rst_n the first boundary finds no
  // completed set and copies nothing, so the count then steps by one.
  task automatic weight_train_and_copy();
    weight_stage(taps + WEIGHT_PROBE_UPDATES, 1'b1);
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
  endtask

  task automatic read_tap(input int index, output logic [47:0] word);
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] low;
    weight_write(ADDR_TAP_SEL, 16'(index));
    weight_read(ADDR_WEIGHT_I, i);
    weight_read(ADDR_WEIGHT_Q, q);
    weight_read(ADDR_WEIGHT_LOW, low);
    word = {low, q, i};
    progress_time = $realtime;
  endtask

  task automatic read_snapshot(input logic [15:0] i, output logic [47:0] word);
    logic [15:0] q;
    logic [15:0] low;
    weight_read(ADDR_WEIGHT_Q, q);
    weight_read(ADDR_WEIGHT_LOW, low);
    word = {low, q, i};
  endtask

  task automatic expect_word(input string what, input logic [47:0] word, input logic [47:0] expected);
    if (word !== expected)
      fail($sformatf("%s reads %s, expected %s", what, word_text(word), word_text(expected)));
  endtask

  // the whole vector and the indices above it, with the count expected
  task automatic read_indices(input int count, output logic [47:0] words [16]);
    for (int index = 0; index < 16; index++) begin
      read_tap(index, words[index]);
      if (word_count(words[index]) != count % 256)
        fail($sformatf("index %0d reads %s, expected count %0d", index, word_text(words[index]), count % 256));
      if (index >= taps && word_weight(words[index]) != 36'h0)
        fail($sformatf("index %0d reads %s, expected a zero weight", index, word_text(words[index])));
    end
  endtask

  // =========================================================================
  // Edge times
  // =========================================================================

  // In ps. clk rises at odd multiples of its half period and reg_clk at
  // reg_phase plus whole periods.
  function automatic longint weight_half_ps();
    return longint'($rtoi(clk_half * 1000.0 + 0.5));
  endfunction

  function automatic longint clk_rise_ps(input longint time_ps);
    return ((time_ps + weight_half_ps()) / (2 * weight_half_ps())) * 2 * weight_half_ps() + weight_half_ps();
  endfunction

  function automatic longint reg_rise_ps(input longint time_ps);
    longint phase;
    longint period;
    phase = longint'($rtoi(reg_phase * 1000.0 + 0.5));
    period = longint'($rtoi(REG_PERIOD * 1000.0 + 0.5));
    if (time_ps < phase)
      return phase;
    return phase + ((time_ps - phase) / period + 1) * period;
  endfunction

  // =========================================================================
  // Copies, indices and TAP_SEL
  // =========================================================================

  // A WEIGHT_I request is raised at a reg_clk edge and registered at the
  // next. The two-stage synchronizer lets the core take it in the cycle
  // that ends at the third clk edge after that, the take edge. The frame
  // boundary that makes the copy is accepted LEAD cycles before the take
  // edge, with the new set waiting in the shadow set. Edges of the two
  // clocks closer than 0.1 ns are avoided, since their order would then be
  // a matter of the simulator. The step returns whether the read saw the
  // new set.
  localparam int COMMIT_LEADS = 24;

  task automatic commit_step(input int lead, output bit fresh);
    int          tap;
    longint      now_ps;
    longint      raise_ps;
    longint      take_ps;
    longint      accept_ps;
    longint      req_ps;
    longint      accepted_ps;
    logic [15:0] value;
    logic [47:0] old_word;
    logic [47:0] word;
    logic [47:0] new_word;

    fresh = 1'b0;
    tap = lead % taps;
    weight_stage(taps + WEIGHT_PROBE_UPDATES, 1'b1);
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
    read_tap(tap, old_word);

    // the boundary sample is staged and held
    weight_stage(WEIGHT_PLAIN, 1'b0);
    now_ps = longint'($rtoi($realtime * 1000.0));
    raise_ps = reg_rise_ps(now_ps + lead * 2 * weight_half_ps() + 20000);
    while (clk_rise_ps(raise_ps + 24900) - (raise_ps + 25000) < 100)
      raise_ps = raise_ps + 25000;
    take_ps = clk_rise_ps(raise_ps + 25000) + 4 * weight_half_ps();
    accept_ps = take_ps - lead * 2 * weight_half_ps();
    fork
      begin
        wait_until($itor(raise_ps - 1000) / 1000.0);
        weight_read(ADDR_WEIGHT_I, value);
      end
      begin
        wait_until($itor(accept_ps - 3 * weight_half_ps()) / 1000.0);
        sample_count = sample_count + 1;
      end
    join
    req_ps = longint'($rtoi(last_req_time * 1000.0 + 0.5));
    accepted_ps = (2 * last_accept_edge - 1) * weight_half_ps();
    read_snapshot(value, word);
    weight_settle();
    read_tap(tap, new_word);

    if (req_ps != raise_ps)
      fail($sformatf("WEIGHT_I read at lead %0d raised at %.3f ns, planned at %.3f ns", lead,
                     $itor(req_ps) / 1000.0, $itor(raise_ps) / 1000.0));
    if (accepted_ps != accept_ps)
      fail($sformatf("boundary at lead %0d accepted at %.3f ns, planned at %.3f ns", lead,
                     $itor(accepted_ps) / 1000.0, $itor(accept_ps) / 1000.0));
    if (word_count(new_word) != (word_count(old_word) + 1) % 256)
      fail($sformatf("the copy at lead %0d steps the count from %0d to %0d", lead, word_count(old_word),
                     word_count(new_word)));
    if (word === new_word && word_count(word) != word_count(old_word))
      fresh = 1'b1;
    else if (word !== old_word)
      fail($sformatf("WEIGHT_I read at lead %0d from the copy: %s, expected the set before it (%s) or after it (%s)",
                     lead, word_text(word), word_text(old_word), word_text(new_word)));
  endtask

  task automatic commit_sweep();
    bit fresh [int];
    bit seen;
    int split;
    int failures_before;
    failures_before = failures;
    for (int lead = COMMIT_LEADS; lead >= 0; lead--)
      commit_step(lead, fresh[lead]);

    // The new set is seen from one lead on.
    split = -1;
    for (int lead = 0; lead <= COMMIT_LEADS && split < 0; lead++)
      if (fresh[lead])
        split = lead;
    if (split <= 0) begin
      fail($sformatf("WEIGHT_I reads at leads 0 to %0d do not split between the old and the new set (first new at %0d)",
                     COMMIT_LEADS, split));
      return;
    end
    for (int lead = split; lead <= COMMIT_LEADS; lead++)
      if (!fresh[lead])
        fail($sformatf("WEIGHT_I read at lead %0d returns the old set, which the read at lead %0d does not",
                       lead, split));
    $display("weight_commit: WEIGHT_I read in the copy's cycle at lead %0d returns the old set and count, from lead %0d the new%s",
             split - 1, split, failures == failures_before ? ", every read one set with its count" : "");
  endtask

  task automatic weight_commit_test();
    logic [47:0] first [16];
    logic [47:0] words [16];
    logic [47:0] word;
    logic [15:0] value;
    int          count;
    int          differ;
    bit          trained;
    weight_run_start(1.5e6);

    // boundaries before the first completed set copy nothing
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_stage(taps + WEIGHT_PROBE_UPDATES, 1'b1);
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
    read_indices(0, words);
    for (int index = 0; index < taps; index++)
      if (word_weight(words[index]) != 36'h0)
        fail($sformatf("tap %0d reads %s before the first copy", index, word_text(words[index])));

    // the first copy, then every index
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
    read_indices(1, first);
    trained = 1'b0;
    for (int index = 0; index < taps; index++)
      if (word_weight(first[index]) != 36'h0)
        trained = 1'b1;
    if (!trained)
      fail("every tap reads zero after the first copy of a trained set");

    // TAP_SEL written between the reads of one tap keeps the snapshot, and
    // the next WEIGHT_I read takes the new index. Writes to the weight
    // registers are ignored.
    weight_write(ADDR_TAP_SEL, 16'hFFF2);
    weight_check(ADDR_TAP_SEL);
    weight_read(ADDR_WEIGHT_I, value);
    weight_write(ADDR_TAP_SEL, 16'h0005);
    weight_check(ADDR_TAP_SEL);
    read_snapshot(value, word);
    expect_word("tap 2 with TAP_SEL written between its reads", word, first[2]);
    weight_read(ADDR_WEIGHT_I, value);
    weight_write(ADDR_WEIGHT_I, 16'hFFFF);
    weight_write(ADDR_WEIGHT_Q, 16'hFFFF);
    weight_write(ADDR_WEIGHT_LOW, 16'hFFFF);
    read_snapshot(value, word);
    expect_word("tap 5 read after the TAP_SEL write, with its weight registers written", word, first[5]);
    weight_write(ADDR_TAP_SEL, 16'h000C);
    weight_read(ADDR_WEIGHT_I, value);
    weight_write(ADDR_TAP_SEL, 16'h0001);
    read_snapshot(value, word);
    expect_word("index 12 with TAP_SEL written between its reads", word, first[12]);

    // A vector read across a copy shows two counts, and is read again. The
    // boundaries of the probe and of the symbol after it copy the first set
    // twice more.
    weight_stage(taps + WEIGHT_PROBE_UPDATES, 1'b1);
    weight_stage(WEIGHT_PLAIN, 1'b0);
    weight_settle();
    count = 3;
    for (int tap = 0; tap < taps; tap++) begin
      if (tap == taps / 2) begin
        weight_stage(WEIGHT_PLAIN, 1'b0);
        weight_settle();
        count = 4;
      end
      read_tap(tap, words[tap]);
      if (word_count(words[tap]) != count)
        fail($sformatf("tap %0d of a vector read across a copy reads %s, expected count %0d", tap,
                       word_text(words[tap]), count));
      if (count == 3 && word_weight(words[tap]) != word_weight(first[tap]))
        fail($sformatf("tap %0d read before the copy reads %s, expected the weight of %s", tap,
                       word_text(words[tap]), word_text(first[tap])));
    end
    differ = 0;
    for (int tap = 0; tap < taps; tap++) begin
      read_tap(tap, word);
      if (word_count(word) != 4)
        fail($sformatf("tap %0d read again reads %s, expected count 4", tap, word_text(word)));
      if (tap >= taps / 2)
        expect_word($sformatf("tap %0d read again", tap), word, words[tap]);
      if (word_weight(word) != word_weight(first[tap]))
        differ++;
    end
    if (differ == 0)
      fail("the set copied in the middle of the vector equals the one before it at every tap");
    $display("weight_commit: vector read across a copy, counts 3 and 4, read again with count 4; %0d of %0d taps changed",
             differ, taps);

    commit_sweep();
  endtask

  // =========================================================================
  // rst_n between and during weight reads
  // =========================================================================

  // A tap whose real part reads nonzero, so that a read from before the
  // reset stands apart from the cleared weights
  task automatic nonzero_tap(output int tap, output logic [47:0] word);
    tap = -1;
    for (int index = 0; index < taps && tap < 0; index++) begin
      read_tap(index, word);
      if (word[15:0] != 16'h0000)
        tap = index;
    end
    if (tap < 0) begin
      fail("every tap of a trained set reads a zero WEIGHT_I");
      tap = 0;
    end
  endtask

  task automatic weight_core_case(input int position, output bit taken_before);
    int          tap;
    logic [47:0] old_word;
    logic [47:0] word;
    logic [15:0] value;
    bit          acked;
    real         start;

    taken_before = 1'b0;
    weight_train_and_copy();
    nonzero_tap(tap, old_word);
    if (word_count(old_word) != 1)
      fail($sformatf("the first copy after rst_n reads count %0d, expected 1", word_count(old_word)));
    weight_write(ADDR_TAP_SEL, 16'(tap));

    start = next_reg_edge($realtime) + position * clk_period + 1.0;
    fork
      core_reset_pulse(start, RESET_MIN_NS);
    join_none
    access(JOB_PORT_READ, ADDR_WEIGHT_I, 16'h0000, value);
    acked = job_acked;
    wait (core_pulse_done);
    model_reset();
    if (!acked) begin
      fail($sformatf("WEIGHT_I read at rst_n position %0d never acknowledged", position));
      return;
    end
    check_ack_timing_in_core_reset(last_ack_time, taken_before);
    if (taken_before && value !== old_word[15:0])
      fail($sformatf("WEIGHT_I read taken before rst_n at position %0d returned %h, expected %h",
                     position, value, old_word[15:0]));
    if (!taken_before && value !== 16'h0000)
      fail($sformatf("WEIGHT_I read waiting in rst_n at position %0d returned %h, expected the cleared weight",
                     position, value));
    read_snapshot(value, word);
    if (word[47:16] !== 32'h0)
      fail($sformatf("WEIGHT_Q and WEIGHT_LOW read %h and %h after rst_n at position %0d, expected zero",
                     word[31:16], word[47:32], position));
    weight_check(ADDR_TAP_SEL);
  endtask

  task automatic weight_core_reset_test();
    int          tap;
    logic [47:0] old_word;
    logic [47:0] word;
    logic [15:0] value;
    real         span;
    int          positions;
    int          tally [2];
    bit          taken_before;
    weight_run_start(3.0e6);

    // between the reads of one tap
    weight_train_and_copy();
    nonzero_tap(tap, old_word);
    weight_write(ADDR_TAP_SEL, 16'(tap));
    weight_read(ADDR_WEIGHT_I, value);
    if (value !== old_word[15:0])
      fail($sformatf("WEIGHT_I of tap %0d reads %h, expected %h", tap, value, old_word[15:0]));
    core_reset_pulse($realtime + 10.0 + $itor(random_below(test_rng, 20)), RESET_MIN_NS);
    model_reset();
    read_snapshot(value, word);
    if (word[47:16] !== 32'h0)
      fail($sformatf("WEIGHT_Q and WEIGHT_LOW read %h and %h after rst_n between the reads of a tap, expected zero",
                     word[31:16], word[47:32]));
    weight_check(ADDR_TAP_SEL);
    for (int index = 0; index < 16; index++) begin
      read_tap(index, word);
      if (word !== 48'h0)
        fail($sformatf("index %0d reads %s after rst_n, expected zero", index, word_text(word)));
    end

    // during a WEIGHT_I read, in each cycle of the transfer
    measure_transfer(span);
    positions = $rtoi($ceil(span / clk_period)) + 2;
    tally[0] = 0;
    tally[1] = 0;
    for (int position = 0; position < positions; position++) begin
      weight_core_case(position, taken_before);
      tally[taken_before]++;
    end
    if (tally[0] == 0 || tally[1] == 0)
      fail($sformatf("rst_n positions give %0d WEIGHT_I reads taken before the reset and %0d waiting, expected both",
                     tally[1], tally[0]));
    $display("weight_core_reset: WEIGHT_I reads at %0d rst_n positions, %0d taken before the reset, %0d waiting in it",
             positions, tally[1], tally[0]);
  endtask

  // =========================================================================
  // reg_rst_n between and during weight reads
  // =========================================================================

  localparam int PORT_MISSED = 0;
  localparam int PORT_TAKEN  = 1;
  localparam int PORT_ACKED  = 2;

  task automatic weight_port_case(input int position, input int first_tap, input logic [47:0] first_word,
                                  input int second_tap, input logic [47:0] second_word, output int outcome);
    logic [47:0] word;
    logic [15:0] value;
    bit          acked;
    real         start;

    read_tap(first_tap, word);
    expect_word($sformatf("tap %0d", first_tap), word, first_word);
    weight_write(ADDR_TAP_SEL, 16'(second_tap));

    start = next_reg_edge($realtime) + position * clk_period + 1.0;
    fork
      port_reset_pulse(start, RESET_MIN_NS);
    join_none
    access(JOB_PORT_READ, ADDR_WEIGHT_I, 16'h0000, value);
    acked = job_acked;
    wait (port_pulse_done);
    if (acked && value !== second_word[15:0])
      fail($sformatf("WEIGHT_I read beside reg_rst_n at position %0d returned %h, expected %h",
                     position, value, second_word[15:0]));

    // WEIGHT_Q and WEIGHT_LOW tell which weight the snapshot holds.
    read_snapshot(second_word[15:0], word);
    if (word[47:16] === second_word[47:16]) begin
      outcome = acked ? PORT_ACKED : PORT_TAKEN;
    end else begin
      outcome = PORT_MISSED;
      if (acked || word[47:16] !== first_word[47:16])
        fail($sformatf("WEIGHT_Q and WEIGHT_LOW read %h and %h after a WEIGHT_I read %s at reg_rst_n position %0d, expected %h and %h%s",
                       word[31:16], word[47:32], acked ? "acknowledged" : "not acknowledged", position,
                       second_word[31:16], second_word[47:32],
                       acked ? "" : $sformatf(", or %h and %h", first_word[31:16], first_word[47:32])));
    end
    weight_check(ADDR_TAP_SEL);
    progress_time = $realtime;
  endtask

  task automatic weight_port_reset_test();
    logic [47:0] words [16];
    logic [47:0] new_word [16];
    logic [47:0] word;
    logic [15:0] value;
    int          first_tap;
    int          second_tap;
    real         span;
    int          positions;
    int          outcome;
    int          tally [3];
    weight_run_start(2.0e6);
    weight_train_and_copy();
    read_indices(1, words);

    // two taps whose snapshots differ
    first_tap = 0;
    second_tap = -1;
    for (int tap = 1; tap < taps && second_tap < 0; tap++)
      if (words[tap][47:16] != words[first_tap][47:16])
        second_tap = tap;
    if (second_tap < 0) begin
      fail("every tap of the trained set reads the same WEIGHT_Q and WEIGHT_LOW");
      return;
    end

    // between the reads of one tap
    weight_write(ADDR_TAP_SEL, 16'(first_tap));
    weight_read(ADDR_WEIGHT_I, value);
    port_reset_pulse($realtime + 5.0 + $itor(random_below(test_rng, 20)), RESET_MIN_NS);
    read_snapshot(value, word);
    expect_word("the snapshot after reg_rst_n between the reads of a tap", word, words[first_tap]);
    weight_check(ADDR_TAP_SEL);

    // during a WEIGHT_I read, in each cycle of the transfer
    measure_transfer(span);
    positions = $rtoi($ceil(span / clk_period)) + 2;
    for (int kind = 0; kind < 3; kind++)
      tally[kind] = 0;
    for (int position = 0; position < positions; position++) begin
      weight_port_case(position, first_tap, words[first_tap], second_tap, words[second_tap], outcome);
      tally[outcome]++;
    end
    if (tally[PORT_TAKEN] == 0)
      fail("no reg_rst_n position fell between the take and the acknowledge of a WEIGHT_I read");
    read_indices(1, new_word);
    for (int index = 0; index < 16; index++)
      expect_word($sformatf("index %0d after the reg_rst_n pulses", index), new_word[index], words[index]);
    $display("weight_port_reset: WEIGHT_I reads at %0d positions, %0d not taken, %0d loaded with no acknowledge, %0d acknowledged",
             positions, tally[PORT_MISSED], tally[PORT_TAKEN], tally[PORT_ACKED]);
  endtask
