diff --git a/design.json b/design.json
index d39cda7..9fc53ba 100644
--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
       "+test=subcarrier",
       "+test=windows",
       "+test=probes",
-      "+test=reg_reset",
+      "+test=reg_reset,counter_clear,counter_meet,counter_port_reset",
       "+test=core_reset",
       "+test=resets +seed=7"
     ]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4d4e9f0..d3d8620 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -566,7 +566,9 @@ def write_run(job):
     folder = os.path.join(ROOT, 'tests', 'cases', 'n%d' % taps, name)
     os.makedirs(folder, exist_ok=True)
     flags = (int(robust) | int(robust) << 1 | int(paced) << 2 | int(phase and robust) << 3)
-    counters = block.counters
+    # The final reads clear the error counters, so their words hold the
+    # events of the whole run, which the reads of the testbench add up to.
+    counters = {**block.counters, **block.totals}
     info = [len(stream['real']), len(block.weight_sets), len(stim.ops),
             counters[icf_model.CNT_UPDATE], counters[icf_model.CNT_RESEED],
             counters[icf_model.CNT_DROP_WIN], counters[icf_model.CNT_DROP_PROBE],
@@ -598,7 +600,6 @@ def write_run(job):
     power_out = np.mean(out_real[first:last].astype(float) ** 2 +
                         out_imag[first:last].astype(float) ** 2)
 
-    counters = block.counters
     return dict(taps=taps, name=name, samples=len(stream['real']), sets=len(block.weight_sets),
                 ops=len(stim.ops), updates=counters[icf_model.CNT_UPDATE],
                 reseeds=counters[icf_model.CNT_RESEED], windows=counters[icf_model.CNT_DROP_WIN],
diff --git a/model/icf_model.py b/model/icf_model.py
index 3202966..07aea07 100644
--- a/model/icf_model.py
+++ b/model/icf_model.py
@@ -38,6 +38,9 @@ WEIGHT_LOW = 0x0F
 WEIGHT_READ = 0x20   # INFO bit of revisions A2 and B2
 WEIGHT_ADDRESSES = (TAP_SEL, WEIGHT_I, WEIGHT_Q, WEIGHT_LOW)
 
+ERROR_COUNTERS = (CNT_RESEED, CNT_DROP_WIN, CNT_DROP_PROBE)
+COUNT_MAX = 0xFFFF
+
 PROBE_DEPTH = 1536
 CLK_MHZ = 113.0
 SAMPLE_MSPS = 25.6
@@ -158,6 +161,7 @@ class Block:
         self.regs = {CTRL: 0x0007, LAMBDA: 0xFD71, WIN_LEN: 0x0040, WIN_END: 0x0008,
                      TEST: 0x0000}
         self.counters = {CNT_UPDATE: 0, CNT_RESEED: 0, CNT_DROP_WIN: 0, CNT_DROP_PROBE: 0}
+        self.totals = {CNT_RESEED: 0, CNT_DROP_WIN: 0, CNT_DROP_PROBE: 0}
         self.reseed_pending = False
 
         self.trace = []
@@ -199,8 +203,11 @@ class Block:
 
     # -- counters and status -------------------------------------------------
 
+    # Events come one at a time here. A drop counter that gains 2 in one
+    # cycle ends at the same value, because saturation is monotonic.
     def count(self, address, reason):
-        self.counters[address] = (self.counters[address] + 1) & 0xFFFF
+        self.counters[address] = min(self.counters[address] + 1, COUNT_MAX)
+        self.totals[address] += 1
         self.trace.append(('count', address, reason))
 
     def status(self):
@@ -215,6 +222,10 @@ class Block:
             return self.read_weight(address) if self.weight_read else 0
         if address == INFO:
             return self.taps
+        if address in ERROR_COUNTERS:
+            value = self.counters[address]
+            self.counters[address] = 0
+            return value
         if address in self.counters:
             return self.counters[address]
         if address == STATUS:
@@ -416,8 +427,9 @@ class Block:
         self.choose_source()
         self.chaining = False
 
-    def advance(self, time):
-        while self.busy_until is not None and self.busy_until <= time:
+    def advance(self, time, inclusive=True):
+        while self.busy_until is not None and (self.busy_until < time or
+                                               (inclusive and self.busy_until == time)):
             self.now = self.busy_until
             self.finish_update()
         self.now = max(self.now, time)
@@ -520,7 +532,6 @@ class Block:
             for number, op in ops_by_index.get(i, []):
                 if op['kind'] == 'wait':
                     while events:
-                        self.advance(events[0][0])
                         self.apply_event(heapq.heappop(events))
                     reg_free = max(reg_free, accept) + self.timing['reg_latency']
                     self.advance(reg_free)
@@ -540,7 +551,6 @@ class Block:
         end = last_accept
         for number, op in ops_by_index.get(None, []):
             while events:
-                self.advance(events[0][0])
                 self.apply_event(heapq.heappop(events))
             if op['kind'] == 'wait':
                 self.advance(max(reg_free, end))
@@ -551,17 +561,17 @@ class Block:
             else:
                 take = max(reg_free, end) + self.timing['reg_latency']
                 reg_free = take + self.timing['reg_spacing']
-                self.advance(take)
                 self.apply_event((take, number, op))
         while events:
-            self.advance(events[0][0])
             self.apply_event(heapq.heappop(events))
         self.symbols = symbols
         return self
 
     def apply_event(self, event):
         time, number, op = event
-        self.advance(time)
+        # An event in the cycle that takes an error counter read counts
+        # toward the next interval.
+        self.advance(time, inclusive=not (op['kind'] == 'read' and op['addr'] in ERROR_COUNTERS))
         if op['kind'] == 'write':
             address = op['addr']
             before = self.regs.get(CTRL, 0)
@@ -794,7 +804,7 @@ def decision_trace(block):
             trace.setdefault(('count', entry[1]), []).append(entry[2])
         elif entry[0] in trace:
             trace[entry[0]].append(entry[1:])
-    trace['final'] = sorted(block.counters.items())
+    trace['final'] = (sorted(block.counters.items()), sorted(block.totals.items()))
     return trace
 
 
diff --git a/rtl/icf_regs.v b/rtl/icf_regs.v
index 4d540b7..8037df3 100644
--- a/rtl/icf_regs.v
+++ b/rtl/icf_regs.v
@@ -153,11 +153,25 @@ module icf_regs #(
     // Event counters
     // ---------------------------------------------------------------------
 
+    // CNT_UPDATE wraps. The error counters saturate and are cleared by a
+    // read that the core takes, and an event in the cycle of that read
+    // counts toward the next interval. The drop counters can add 2, so
+    // they saturate on the carry out of the add.
     reg [15:0] cnt_update;
     reg [15:0] cnt_reseed;
     reg [15:0] cnt_drop_win;
     reg [15:0] cnt_drop_probe;
 
+    wire read = acc_take & ~acc_write;
+
+    wire clear_reseed     = read & (acc_addr == ADDR_CNT_RESEED);
+    wire clear_drop_win   = read & (acc_addr == ADDR_CNT_DROP_WIN);
+    wire clear_drop_probe = read & (acc_addr == ADDR_CNT_DROP_PROBE);
+
+    wire [16:0] reseed_sum     = {1'b0, cnt_reseed} + {16'd0, ev_reseed};
+    wire [16:0] drop_win_sum   = {1'b0, cnt_drop_win} + {15'd0, drop_win_inc};
+    wire [16:0] drop_probe_sum = {1'b0, cnt_drop_probe} + {15'd0, drop_probe_inc};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cnt_update     <= 16'd0;
@@ -165,10 +179,28 @@ module icf_regs #(
             cnt_drop_win   <= 16'd0;
             cnt_drop_probe <= 16'd0;
         end else begin
-            cnt_update     <= cnt_update + {15'd0, ev_update};
-            cnt_reseed     <= cnt_reseed + {15'd0, ev_reseed};
-            cnt_drop_win   <= cnt_drop_win + {14'd0, drop_win_inc};
-            cnt_drop_probe <= cnt_drop_probe + {14'd0, drop_probe_inc};
+            cnt_update <= cnt_update + {15'd0, ev_update};
+
+            if (clear_reseed)
+                cnt_reseed <= {15'd0, ev_reseed};
+            else if (reseed_sum[16])
+                cnt_reseed <= 16'hFFFF;
+            else
+                cnt_reseed <= reseed_sum[15:0];
+
+            if (clear_drop_win)
+                cnt_drop_win <= {14'd0, drop_win_inc};
+            else if (drop_win_sum[16])
+                cnt_drop_win <= 16'hFFFF;
+            else
+                cnt_drop_win <= drop_win_sum[15:0];
+
+            if (clear_drop_probe)
+                cnt_drop_probe <= {14'd0, drop_probe_inc};
+            else if (drop_probe_sum[16])
+                cnt_drop_probe <= 16'hFFFF;
+            else
+                cnt_drop_probe <= drop_probe_sum[15:0];
         end
     end
 
diff --git a/tests/reg_port/reg_port_tb.sv b/tests/reg_port/reg_port_tb.sv
index 15d4b75..9cec0df 100644
--- a/tests/reg_port/reg_port_tb.sv
+++ b/tests/reg_port/reg_port_tb.sv
@@ -185,7 +185,8 @@ module reg_port_tb;
     // Error reporting
     // =====================================================================
 
-    int errors = 0;
+    int errors         = 0;
+    int counter_errors = 0;
 
     task automatic fail(string text);
         errors++;
@@ -193,6 +194,13 @@ module reg_port_tb;
             $display("ERROR %0t: %s", $time, text);
     endtask
 
+    // Failures of a counter's value are also counted apart, so that a run
+    // on the wrapping counters of the base can be told from other faults.
+    task automatic fail_counter(string text);
+        counter_errors++;
+        fail(text);
+    endtask
+
     initial begin
         #20_000_000;
         $display("BENCH FAIL watchdog");
@@ -262,6 +270,32 @@ module reg_port_tb;
         endcase
     endfunction
 
+    function automatic bit is_counter(logic [4:0] addr);
+        return addr >= A_CNT_UPD && addr <= A_CNT_DPRB;
+    endfunction
+
+    task automatic fail_read(logic [4:0] addr, string text);
+        if (is_counter(addr))
+            fail_counter(text);
+        else
+            fail(text);
+    endtask
+
+    // CNT_UPDATE wraps. An error counter saturates on the carry of the
+    // 17-bit sum, and a read that the core takes clears it to the increment
+    // of that cycle, which counts toward the next read.
+    function automatic logic [15:0] error_count(logic [15:0] count, logic [1:0] increment, bit cleared);
+        logic [16:0] sum;
+        sum = {1'b0, count} + 17'(increment);
+        if (cleared)
+            return 16'(increment);
+        return sum[16] ? 16'hFFFF : sum[15:0];
+    endfunction
+
+    function automatic bit read_taken(logic [4:0] addr);
+        return acc_take && !acc_write && acc_addr == addr;
+    endfunction
+
     // =====================================================================
     // Host intent and core-side monitor
     // =====================================================================
@@ -316,7 +350,7 @@ module reg_port_tb;
                     fail($sformatf("torn access: write %b addr %h data %h, host %b %h %h",
                          acc_write, acc_addr, acc_wdata, h_write, h_addr, h_wdata));
                 if (acc_rdata !== model_read(acc_addr))
-                    fail($sformatf("acc_rdata %h at %h expected %h",
+                    fail_read(acc_addr, $sformatf("acc_rdata %h at %h expected %h",
                          acc_rdata, acc_addr, model_read(acc_addr)));
                 if (acc_write) begin
                     case (acc_addr)
@@ -336,9 +370,9 @@ module reg_port_tb;
                 m_force = 1'b0;
 
             m_cnt[0] = m_cnt[0] + 16'(ev_update);
-            m_cnt[1] = m_cnt[1] + 16'(ev_reseed);
-            m_cnt[2] = m_cnt[2] + 16'(drop_win_inc);
-            m_cnt[3] = m_cnt[3] + 16'(drop_probe_inc);
+            m_cnt[1] = error_count(m_cnt[1], 2'(ev_reseed), read_taken(A_CNT_RSD));
+            m_cnt[2] = error_count(m_cnt[2], drop_win_inc, read_taken(A_CNT_DWIN));
+            m_cnt[3] = error_count(m_cnt[3], drop_probe_inc, read_taken(A_CNT_DPRB));
         end
     end
 
@@ -530,7 +564,7 @@ module reg_port_tb;
         logic [15:0] value;
         host_read(addr, value);
         if (value !== expected)
-            fail($sformatf("read %h gave %h expected %h", addr, value, expected));
+            fail_read(addr, $sformatf("read %h gave %h expected %h", addr, value, expected));
     endtask
 
     // =====================================================================
@@ -806,16 +840,22 @@ module reg_port_tb;
                 repeat (rand_below(40)) @(posedge reg_clk);
         end
 
-        // Counter wrap
+        // Counter saturation. The error counters are read clear first, so
+        // the drop counters step by 2 from zero and carry out at fffe.
         measure     = 1'b0;
         eager       = 1'b0;
         engine_on   = 1'b0;
+        repeat (2) @(posedge clk);
+        for (int a = int'(A_CNT_RSD); a <= int'(A_CNT_DPRB); a++)
+            host_read(5'(a), value);
         engine_full = 1'b1;
         repeat (66000) @(posedge clk);
         for (int a = int'(A_CNT_UPD); a <= int'(A_CNT_DPRB); a++) begin
             host_read(5'(a), value);
             if (value !== h_take_rdata)
                 fail("counter read mismatch");
+            if (5'(a) != A_CNT_UPD && value !== 16'hFFFF)
+                fail_counter($sformatf("counter %h reads %h after 66000 full cycles, expected ffff", 5'(a), value));
         end
         engine_full = 1'b0;
         @(posedge clk);
@@ -824,6 +864,11 @@ module reg_port_tb;
         for (int a = int'(A_CNT_UPD); a <= int'(A_CNT_DPRB); a++)
             expect_read(5'(a), model_read(5'(a)));
 
+        // A second read finds the error counters cleared
+        expect_read(A_CNT_UPD, m_cnt[0]);
+        for (int a = int'(A_CNT_RSD); a <= int'(A_CNT_DPRB); a++)
+            expect_read(5'(a), 16'h0000);
+
         // Reset in every cycle of a transfer
         engine_on = 1'b0;
         points = 0;
@@ -874,7 +919,7 @@ module reg_port_tb;
         if (errors == 0)
             $display("BENCH PASS");
         else
-            $display("BENCH FAIL errors=%0d", errors);
+            $display("BENCH FAIL errors=%0d counter_errors=%0d", errors, counter_errors);
         $finish;
     end
 
diff --git a/tb/icf_tb.sv b/tb/icf_tb.sv
index 9551d5d..5670530 100644
--- a/tb/icf_tb.sv
+++ b/tb/icf_tb.sv
@@ -119,6 +119,7 @@ module icf_tb;
   // =========================================================================
 
   string       test_name;
+  string       test_names [$];
   int          seed;
   real         clk_period;
   real         clk_half;
@@ -138,6 +139,16 @@ module icf_tb;
     return next_random(state) % limit;
   endfunction
 
+  function automatic void split_names(input string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // =========================================================================
   // Failures and figures
   // =========================================================================
@@ -1057,6 +1068,7 @@ module icf_tb;
   bit          last_aborted;
   logic [15:0] model [32];
   bit          model_known [32];
+  longint      counter_sum [32];
   bit          engine_quiet;
 
   function automatic logic [15:0] clamp_value(input logic [4:0] addr, input logic [15:0] value);
@@ -1084,6 +1096,20 @@ module icf_tb;
     return model_known[addr];
   endfunction
 
+  function automatic bit error_counter(input logic [4:0] addr);
+    return addr == ADDR_CNT_RESEED || addr == ADDR_CNT_DROP_WIN || addr == ADDR_CNT_DROP_PROBE;
+  endfunction
+
+  // Error counters saturate, CNT_UPDATE wraps.
+  task automatic count_events(input logic [4:0] addr, input int events);
+    int total;
+    total = int'(model[addr]) + events;
+    if (error_counter(addr))
+      model[addr] = total > 65535 ? 16'hFFFF : 16'(total);
+    else
+      model[addr] = 16'(total);
+  endtask
+
   task automatic model_reset();
     for (int addr = 0; addr < 32; addr++) begin
       model[addr] = 16'h0000;
@@ -1096,8 +1122,10 @@ module icf_tb;
     model[ADDR_WIN_END] = RESET_WIN_END;
     model_known[ADDR_RESEED] = 1'b0;
     model_known[ADDR_STATUS] = engine_quiet;
-    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
+    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++) begin
       model_known[addr] = engine_quiet;
+      counter_sum[addr] = 0;
+    end
     bypass_possible = 2'b01;
   endtask
 
@@ -1187,16 +1215,24 @@ module icf_tb;
     end
     if (acked && addr == ADDR_CNT_UPDATE && track_updates)
       note_update_count(value, last_req_time, last_ack_time);
+
+    // a taken read clears an error counter
+    if (acked && error_counter(addr)) begin
+      counter_sum[addr] += longint'(value);
+      model[addr] = 16'h0000;
+    end
   endtask
 
   task automatic read_check(input logic [4:0] addr);
     logic [15:0] value;
+    logic [15:0] expected;
     bit          known;
+    expected = model[addr];
     known = register_known(addr);
     read_register(addr, value);
     known = known && register_known(addr);
-    if (known && value !== model[addr])
-      fail($sformatf("register %h reads %h, expected %h", addr, value, model[addr]));
+    if (known && value !== expected)
+      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
   endtask
 
   task automatic read_all_registers();
@@ -1214,6 +1250,420 @@ module icf_tb;
   `include "icf_tb_vectors.svh"
   `include "icf_tb_resets.svh"
 
+  // =========================================================================
+  // Error counter runs
+  // =========================================================================
+
+  // These runs write their own symbols into sample_words and offer them
+  // back to back. No symbol has a prefix, so the window of every symbol
+  // after the first is too short and is dropped at its start. A probe
+  // symbol of N samples or fewer is dropped when the next symbol starts,
+  // and a longer one is trained by the idle engine, whose first update
+  // takes a reseed command written before it. The bench counts every event
+  // as it stages the symbol that brings it and compares at quiet points.
+  localparam int PLAIN_LENGTH = 6;
+  localparam int MEET_DROP_LEADS = 12;
+
+  int staged_count;
+  int stream_symbols;
+  int open_probe;
+  bit reseed_pending;
+
+  function automatic string counter_name(input logic [4:0] addr);
+    case (addr)
+      ADDR_CNT_UPDATE:    return "CNT_UPDATE";
+      ADDR_CNT_RESEED:    return "CNT_RESEED";
+      ADDR_CNT_DROP_WIN:  return "CNT_DROP_WIN";
+      default:            return "CNT_DROP_PROBE";
+    endcase
+  endfunction
+
+  task automatic counter_run_start(input real length_ns);
+    source_mode = SOURCE_OFF;
+    while (offering)
+      @(posedge clk);
+    both_reset_pulse($realtime + 20.0, RESET_MIN_NS);
+    wait (core_pulse_done);
+    repeat (2) @(posedge clk);
+
+    sample_count = 0;
+    drive_index = 0;
+    staged_count = 0;
+    stream_symbols = 0;
+    open_probe = 0;
+    reseed_pending = 1'b0;
+    wait_indices.delete();
+    next_wait = 0;
+    waits_released = 0;
+    source_paced = 1'b0;
+    hold_max = 0;
+    stall_mode = 1'b0;
+    data_check = 1'b0;
+    engine_quiet = 1'b1;
+    model_reset();
+    model_known[ADDR_STATUS] = 1'b0;
+    deadline_ns = $realtime + length_ns;
+    source_mode = SOURCE_VECTORS;
+  endtask
+
+  // events that the first sample of a symbol brings, then its samples
+  task automatic stage_symbol(input int length, input bit probe);
+    if (stream_symbols > 0)
+      count_events(ADDR_CNT_DROP_WIN, 1);
+    if (open_probe > 0 && open_probe <= taps)
+      count_events(ADDR_CNT_DROP_PROBE, 1);
+    if (open_probe > taps) begin
+      count_events(ADDR_CNT_UPDATE, open_probe - taps);
+      if (reseed_pending)
+        count_events(ADDR_CNT_RESEED, 1);
+      reseed_pending = 1'b0;
+    end
+    open_probe = probe ? length : 0;
+
+    for (int i = 0; i < length; i++) begin
+      sample_words[staged_count] = {1'b0, probe, 1'b0, 1'(i == 0),
+                                    16'(int'(random_below(test_rng, 8192)) - 4096),
+                                    16'(int'(random_below(test_rng, 8192)) - 4096)};
+      staged_count++;
+    end
+    stream_symbols++;
+  endtask
+
+  task automatic push_symbol(input int length, input bit probe);
+    stage_symbol(length, probe);
+    sample_count = staged_count;
+  endtask
+
+  task automatic command_reseed();
+    write_register(ADDR_RESEED, 16'h0001);
+    reseed_pending = 1'b1;
+  endtask
+
+  // the staged samples accepted and the engine idle
+  task automatic settle_stream();
+    logic [15:0] value;
+    real         give_up;
+    sample_count = staged_count;
+    while (drive_index < sample_count)
+      @(posedge clk);
+    repeat (4 * taps + 16) @(posedge clk);
+    give_up = $realtime + 200000.0;
+    read_register(ADDR_STATUS, value);
+    while (value[0] || value[2]) begin
+      if ($realtime > give_up) begin
+        fail($sformatf("STATUS still reads %h 200 us after the last sample", value));
+        return;
+      end
+      read_register(ADDR_STATUS, value);
+    end
+  endtask
+
+  task automatic read_counter(input logic [4:0] addr, output logic [15:0] value);
+    logic [15:0] expected;
+    expected = model[addr];
+    read_register(addr, value);
+    if (value !== expected)
+      fail($sformatf("%s reads %0d, expected %0d", counter_name(addr), value, expected));
+  endtask
+
+  task automatic check_counters();
+    logic [15:0] value;
+    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
+      read_counter(5'(addr), value);
+  endtask
+
+  // one event of the counter, with the dropped windows that come with it
+  task automatic counter_event(input logic [4:0] addr);
+    case (addr)
+      ADDR_CNT_RESEED: begin
+        command_reseed();
+        push_symbol(taps + 4, 1'b1);
+      end
+      ADDR_CNT_DROP_PROBE: push_symbol(taps / 2, 1'b1);
+      default: ;
+    endcase
+    push_symbol(PLAIN_LENGTH, 1'b0);
+  endtask
+
+  // =========================================================================
+  // A read clears each error counter
+  // =========================================================================
+
+  task automatic run_counter_clear();
+    logic [15:0] first [32];
+    logic [15:0] second [32];
+    logic [15:0] value;
+    counter_run_start(500000.0);
+
+    // first interval
+    push_symbol(PLAIN_LENGTH, 1'b0);
+    for (int round = 0; round < 2; round++) begin
+      counter_event(ADDR_CNT_RESEED);
+      settle_stream();
+    end
+    for (int round = 0; round < 3; round++)
+      push_symbol(taps / 2, 1'b1);
+    push_symbol(PLAIN_LENGTH, 1'b0);
+    settle_stream();
+
+    // Writes of all ones and of zero to the counters, and reads of other
+    // registers, leave every count as it is.
+    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++) begin
+      write_register(5'(addr), 16'hFFFF);
+      write_register(5'(addr), 16'h0000);
+    end
+    read_check(ADDR_INFO);
+    read_check(ADDR_WIN_LEN);
+    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
+      read_counter(5'(addr), first[addr]);
+
+    // read again at once: cleared, CNT_UPDATE unchanged
+    check_counters();
+
+    // second interval
+    counter_event(ADDR_CNT_RESEED);
+    settle_stream();
+    for (int round = 0; round < 2; round++)
+      push_symbol(taps / 2, 1'b1);
+    push_symbol(PLAIN_LENGTH, 1'b0);
+    settle_stream();
+    for (int addr = ADDR_CNT_UPDATE; addr <= ADDR_CNT_DROP_PROBE; addr++)
+      read_counter(5'(addr), second[addr]);
+    check_counters();
+
+    $display("counter_clear: first interval %0d reseeds, %0d dropped windows, %0d dropped probes; second %0d, %0d, %0d; CNT_UPDATE %0d then %0d",
+             first[ADDR_CNT_RESEED], first[ADDR_CNT_DROP_WIN], first[ADDR_CNT_DROP_PROBE],
+             second[ADDR_CNT_RESEED], second[ADDR_CNT_DROP_WIN], second[ADDR_CNT_DROP_PROBE],
+             first[ADDR_CNT_UPDATE], second[ADDR_CNT_UPDATE]);
+    if (first[ADDR_CNT_RESEED] == 0 || first[ADDR_CNT_DROP_WIN] == 0 || first[ADDR_CNT_DROP_PROBE] == 0)
+      fail("an error counter saw no event in the first interval");
+  endtask
+
+  // =========================================================================
+  // An event in the cycle of a read
+  // =========================================================================
+
+  // Edge times in ps. clk rises at odd multiples of its half period and
+  // reg_clk at reg_phase plus whole periods.
+  function automatic longint half_ps();
+    return longint'($rtoi(clk_half * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint clk_rise_after(input longint time_ps);
+    return ((time_ps + half_ps()) / (2 * half_ps())) * 2 * half_ps() + half_ps();
+  endfunction
+
+  function automatic longint reg_rise_after(input longint time_ps);
+    longint phase;
+    longint period;
+    phase = longint'($rtoi(reg_phase * 1000.0 + 0.5));
+    period = longint'($rtoi(REG_PERIOD * 1000.0 + 0.5));
+    if (time_ps < phase)
+      return phase;
+    return phase + ((time_ps - phase) / period + 1) * period;
+  endfunction
+
+  // The request is raised at a reg_clk edge and registered at the next
+  // one. The two-stage synchronizer lets the core take it in the cycle
+  // that ends at the third clk edge after that, the take edge. The event
+  // is brought by a sample accepted LEAD cycles before the take edge.
+  // Edges of the two clocks closer than 0.1 ns are avoided, since their
+  // order would then be a matter of the simulator. The step returns
+  // whether the read counted the event.
+  task automatic meet_step(input logic [4:0] addr, input int lead, output bit included);
+    longint      now_ps;
+    longint      raise_ps;
+    longint      take_ps;
+    longint      accept_ps;
+    logic [15:0] value;
+    logic [15:0] later;
+    int          expected;
+
+    if (addr == ADDR_CNT_RESEED) begin
+      command_reseed();
+      push_symbol(taps + 4, 1'b1);
+    end else begin
+      push_symbol(taps / 2, 1'b1);
+    end
+    while (drive_index < sample_count)
+      @(posedge clk);
+    repeat (8) @(posedge clk);
+
+    // the event comes with the first sample of the next symbol
+    stage_symbol(PLAIN_LENGTH, 1'b0);
+    expected = int'(model[addr]);
+
+    now_ps = longint'($rtoi($realtime * 1000.0));
+    raise_ps = reg_rise_after(now_ps + lead * 2 * half_ps() + 20000);
+    while (clk_rise_after(raise_ps + 24900) - (raise_ps + 25000) < 100)
+      raise_ps = raise_ps + 25000;
+    take_ps = clk_rise_after(raise_ps + 25000) + 4 * half_ps();
+    accept_ps = take_ps - lead * 2 * half_ps();
+
+    fork
+      begin
+        wait_until($itor(raise_ps - 1000) / 1000.0);
+        read_register(addr, value);
+      end
+      begin
+        wait_until($itor(accept_ps - 3 * half_ps()) / 1000.0);
+        sample_count = sample_count + 1;
+      end
+    join
+
+    if ($rtoi(last_req_time * 1000.0 + 0.5) != raise_ps)
+      fail($sformatf("read of %s raised at %.3f ns, planned at %.3f ns", counter_name(addr),
+                     last_req_time, $itor(raise_ps) / 1000.0));
+    if ((2 * last_accept_edge - 1) * half_ps() != accept_ps)
+      fail($sformatf("sample for %s accepted at %.3f ns, planned at %.3f ns", counter_name(addr),
+                     $itor((2 * last_accept_edge - 1) * half_ps()) / 1000.0, $itor(accept_ps) / 1000.0));
+
+    if (int'(value) != expected && int'(value) != expected - 1)
+      fail($sformatf("%s read at lead %0d returns %0d, expected %0d or %0d", counter_name(addr), lead,
+                     value, expected - 1, expected));
+    included = int'(value) == expected;
+
+    // the rest of the symbol, then every count at a quiet point
+    settle_stream();
+    read_register(addr, later);
+    if (int'(value) + int'(later) != expected)
+      fail($sformatf("%s reads %0d at lead %0d and %0d at the next read, expected %0d in all",
+                     counter_name(addr), value, lead, later, expected));
+    check_counters();
+  endtask
+
+  // Reads count an event that comes before the take, so the leads split
+  // once. The highest lead whose read misses the event places it in the
+  // take cycle, where it must count toward the next read.
+  task automatic meet_sweep(input logic [4:0] addr, input int lead_low, input int lead_high);
+    bit    included [int];
+    bit    hit;
+    int    split;
+    int    failures_before;
+    string verdict;
+    failures_before = failures;
+    for (int lead = lead_high; lead >= lead_low; lead--) begin
+      meet_step(addr, lead, hit);
+      included[lead] = hit;
+    end
+
+    split = lead_low - 1;
+    for (int lead = lead_high; lead >= lead_low && split < lead_low; lead--)
+      if (!included[lead])
+        split = lead;
+    if (split <= lead_low || split >= lead_high) begin
+      fail($sformatf("reads of %s at leads %0d to %0d do not split inside the sweep (split at %0d)",
+                     counter_name(addr), lead_low, lead_high, split));
+      return;
+    end
+    for (int lead = lead_low; lead < split; lead++)
+      if (included[lead])
+        fail($sformatf("read of %s at lead %0d counts the event, which the read at lead %0d misses",
+                       counter_name(addr), lead, split));
+    verdict = "";
+    if (failures == failures_before)
+      verdict = ", each event counted once";
+    $display("counter_meet: %s event in the take cycle at lead %0d, leads %0d to %0d%s",
+             counter_name(addr), split, lead_low, lead_high, verdict);
+  endtask
+
+  // A reseed is counted as the first update starts, after the engine has
+  // loaded N + 1 samples of the probe, so its sweep reaches further back.
+  task automatic run_counter_meet();
+    counter_run_start(2.0e6);
+    push_symbol(PLAIN_LENGTH, 1'b0);
+    settle_stream();
+    meet_sweep(ADDR_CNT_DROP_PROBE, 0, MEET_DROP_LEADS);
+    meet_sweep(ADDR_CNT_DROP_WIN, 0, MEET_DROP_LEADS);
+    meet_sweep(ADDR_CNT_RESEED, 0, 3 * taps + 16);
+  endtask
+
+  // =========================================================================
+  // reg_rst_n during a counter read
+  // =========================================================================
+
+  // Outcomes of an interrupted read
+  localparam int READ_MISSED  = 0;
+  localparam int READ_CLEARED = 1;
+  localparam int READ_ACKED   = 2;
+
+  task automatic port_reset_counter_case(input logic [4:0] addr, input int position, output int outcome);
+    logic [15:0] value;
+    logic [15:0] later;
+    bit          acked;
+    int          held;
+    int          added;
+    real         start;
+
+    // a known count in this counter, the others read clear
+    counter_event(addr);
+    settle_stream();
+    for (int other = ADDR_CNT_RESEED; other <= ADDR_CNT_DROP_PROBE; other++)
+      if (other != addr)
+        read_counter(5'(other), value);
+    held = int'(model[addr]);
+
+    start = next_reg_edge($realtime) + position * clk_period + 1.0;
+    fork
+      port_reset_pulse(start, RESET_MIN_NS);
+    join_none
+    reg_access(1'b0, addr, 16'h0000, value, acked);
+    wait (port_pulse_done);
+    if (acked && int'(value) != held)
+      fail($sformatf("%s read beside reg_rst_n at position %0d returned %0d, expected %0d",
+                     counter_name(addr), position, value, held));
+
+    // events after the port reset, then the next read
+    model[addr] = 16'h0000;
+    counter_event(addr);
+    settle_stream();
+    added = int'(model[addr]);
+    read_register(addr, later);
+    if (acked && int'(later) == added) begin
+      outcome = READ_ACKED;
+    end else if (!acked && int'(later) == added) begin
+      outcome = READ_CLEARED;
+    end else if (!acked && int'(later) == held + added) begin
+      outcome = READ_MISSED;
+    end else begin
+      outcome = READ_MISSED;
+      if (acked)
+        fail($sformatf("%s reads %0d after a read acknowledged at reg_rst_n position %0d, expected %0d",
+                       counter_name(addr), later, position, added));
+      else
+        fail($sformatf("%s reads %0d after a read not acknowledged at reg_rst_n position %0d, expected %0d or %0d",
+                       counter_name(addr), later, position, added, held + added));
+    end
+  endtask
+
+  // The synchronizers place the take and the acknowledge within a cycle
+  // of their clocks, so the outcome of neighbouring positions can differ.
+  task automatic run_counter_port_reset();
+    real   span;
+    int    positions;
+    int    outcome;
+    int    tally [3];
+    counter_run_start(2.0e6);
+    push_symbol(PLAIN_LENGTH, 1'b0);
+    settle_stream();
+    measure_transfer(span);
+    positions = $rtoi($ceil(span / clk_period)) + 2;
+
+    for (int addr = ADDR_CNT_RESEED; addr <= ADDR_CNT_DROP_PROBE; addr++) begin
+      for (int kind = 0; kind < 3; kind++)
+        tally[kind] = 0;
+      for (int position = 0; position < positions; position++) begin
+        port_reset_counter_case(5'(addr), position, outcome);
+        tally[outcome]++;
+      end
+      if (tally[READ_CLEARED] == 0)
+        fail($sformatf("no reg_rst_n position fell between the take and the acknowledge of a %s read",
+                       counter_name(5'(addr))));
+      $display("counter_port_reset: %s reads at %0d positions, %0d not taken, %0d cleared with no acknowledge, %0d acknowledged",
+               counter_name(5'(addr)), positions, tally[READ_MISSED], tally[READ_CLEARED], tally[READ_ACKED]);
+    end
+  endtask
+
   initial begin : main
     logic [15:0] value;
 
@@ -1369,17 +1819,25 @@ module icf_tb;
       fail("INFO.WEIGHT_READ reads 0 in a design with the weight readback");
     model_reset();
 
-    case (test_name)
-      "reg_reset":         run_reg_reset();
-      "core_reset":        run_core_reset();
-      "resets":            run_resets();
+    // A run may chain tests, their names separated by commas.
+    split_names(test_name, test_names);
+    foreach (test_names[i]) begin
+      test_name = test_names[i];
+      case (test_name)
+        "reg_reset":          run_reg_reset();
+        "core_reset":         run_core_reset();
+        "resets":             run_resets();
+        "counter_clear":      run_counter_clear();
+        "counter_meet":       run_counter_meet();
+        "counter_port_reset": run_counter_port_reset();
 `ifdef ICF_WEIGHT_READ
-      "weight_commit":     run_weight_commit();
-      "weight_core_reset": run_weight_core_reset();
-      "weight_port_reset": run_weight_port_reset();
+        "weight_commit":      run_weight_commit();
+        "weight_core_reset":  run_weight_core_reset();
+        "weight_port_reset":  run_weight_port_reset();
 `endif
-      default:             run_vectors();
-    endcase
+        default:              run_vectors();
+      endcase
+    end
     finish_run();
   end
 
diff --git a/tb/icf_tb_vectors.svh b/tb/icf_tb_vectors.svh
index 114b8eb..f75a6c6 100644
--- a/tb/icf_tb_vectors.svh
+++ b/tb/icf_tb_vectors.svh
@@ -199,18 +199,22 @@
     if (print_update)
       measure_update_interval();
 
-    // final counters
+    // Final counters. The reads of an error counter clear it, so together
+    // they must add up to the events of the whole run.
     if (run_flags[0]) begin
       wait_engine_idle(wait_limit);
       counter_names[0] = "CNT_UPDATE";
       counter_names[1] = "CNT_RESEED";
       counter_names[2] = "CNT_DROP_WIN";
       counter_names[3] = "CNT_DROP_PROBE";
-      for (int counter = 0; counter < 4; counter++) begin
+      read_register(ADDR_CNT_UPDATE, value);
+      if (32'(value) != info_words[3])
+        fail($sformatf("CNT_UPDATE reads %0d at the end, expected %0d", value, info_words[3]));
+      for (int counter = 1; counter < 4; counter++) begin
         read_register(5'(ADDR_CNT_UPDATE + counter), value);
-        if (32'(value) != info_words[3 + counter])
-          fail($sformatf("%s reads %0d at the end, expected %0d", counter_names[counter], value,
-                         info_words[3 + counter]));
+        if (counter_sum[ADDR_CNT_UPDATE + counter] != longint'(info_words[3 + counter]))
+          fail($sformatf("reads of %s add up to %0d over the run, expected %0d", counter_names[counter],
+                         counter_sum[ADDR_CNT_UPDATE + counter], info_words[3 + counter]));
       end
     end
   endtask
