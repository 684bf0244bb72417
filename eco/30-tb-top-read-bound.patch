--- a/tb/top/tfa_top_bench_pkg.sv
+++ b/tb/top/tfa_top_bench_pkg.sv
@@ -18,6 +18,28 @@
     end
   endfunction
 
+  // wait states of a REC_WORD read with exp_ready held high, derived in the interface specification, section
+  // Configuration read
+  function automatic int read_wait_bound(input int slice, input real core_period_ns, input real ahb_period_ns);
+    int records;
+    int slice_cycles;
+    int core_cycles;
+    real bound_ns;
+
+    // records that leave the saturated chain for each record of the slice
+    records = slice < 2 ? 8 : (slice == 2 ? 4 : 2);
+
+    // slot wait and read pipeline, then two event queue credits, each after one record of the slice leaves
+    slice_cycles = 26 + 2 * (records * CHAIN_BEATS + 2);
+
+    // ack of the request before, req synchronizer, request beats, answer beats and ack
+    core_cycles = 3 + 2 + 9 + 2 * slice + slice_cycles;
+
+    // two ahb_hclk cycles for the ack of the transfer before, one to raise req, four back
+    bound_ns = 6.0 * ahb_period_ns + real'(core_cycles) * core_period_ns;
+    return int'($floor(bound_ns / ahb_period_ns)) - 1;
+  endfunction
+
   // the same draws in every simulator, so a seed repeats a run anywhere
   class bench_random;
     logic [63:0] state;
--- a/tb/top/tfa_top_tb.sv
+++ b/tb/top/tfa_top_tb.sv
@@ -118,10 +118,14 @@
   );
 
   // bench state
+  string test_list;
+  string test_names [$];
   string test_name;
   int unsigned seed;
   realtime period_ns;
+  realtime test_start;
   realtime watchdog_ns;
+  int test_errors;
   bench_random rng;
   traffic_generator traffic;
   export_scoreboard board;
@@ -160,6 +164,9 @@
   realtime window_last [PORTS];
   longint port_wait_worst;
 
+  longint export_low_cycle;
+  int ahb_resets;
+
   // clocks
   initial begin
     string text;
@@ -191,9 +198,8 @@
 
   // watchdog
   initial begin
-    watchdog_ns = 3.0e6;
     #1;
-    while ($realtime < watchdog_ns) begin
+    while ($realtime - test_start < watchdog_ns) begin
       #1000;
     end
     fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
@@ -220,6 +226,9 @@
     end
     reset_pulse = 1'b0;
     taken = desc_valid & desc_ready;
+    if (!rst_n || exp_ready !== 1'b1) begin
+      export_low_cycle = cycle;
+    end
 
     // edges from the rst_n release up to the first one that sees a ready port
     if (rst_n && !ready_seen && desc_ready != '0) begin
@@ -277,6 +286,10 @@
     end
   end
 
+  always @(negedge ahb_hresetn) begin
+    ahb_resets++;
+  end
+
   // descriptor drivers
   always @(posedge clk) begin
     logic [PORTS-1:0] taken;
@@ -354,6 +367,10 @@
     longint last_cycle;
     realtime data_start;
     realtime data_end;
+    longint start_cycle;
+    longint start_epoch;
+    int start_resets;
+    int slice;
   } ahb_transfer_t;
 
   ahb_transfer_t ahb_list [$];
@@ -366,6 +383,56 @@
   event ahb_data_phase;
   int ahb_wait_worst;
 
+  // REC_WORD reads held to the bound of the interface specification while exp_ready stays high
+  localparam int EXPORT_SETTLE = 16;
+  int selected_slice;
+  int bound_reads [SLICES];
+  int bound_worst [SLICES];
+
+  function automatic bit record_read(input ahb_transfer_t t);
+    return !t.write && t.addr[11:5] == REC_WORD[11:5];
+  endfunction
+
+  function automatic void check_read_bound(input ahb_transfer_t t, input int waited);
+    int limit;
+    int slice;
+    if (!record_read(t) || t.result != AHB_OKAY || epoch != t.start_epoch || ahb_resets != t.start_resets ||
+        export_low_cycle >= t.start_cycle - EXPORT_SETTLE) begin
+      return;
+    end
+    slice = t.slice;
+    limit = read_wait_bound(slice, period_ns, AHB_PERIOD);
+    if (slice < 0) begin
+      slice = 0;
+      for (int s = 0; s < SLICES; s++) begin
+        if (read_wait_bound(s, period_ns, AHB_PERIOD) > limit) begin
+          limit = read_wait_bound(s, period_ns, AHB_PERIOD);
+          slice = s;
+        end
+      end
+    end
+    bound_reads[slice]++;
+    if (waited > bound_worst[slice]) begin
+      bound_worst[slice] = waited;
+    end
+    if (waited > limit) begin
+      fail($sformatf("REC_WORD read at %h of slice %0d waited %0d hclk cycles with exp_ready held high, bound %0d",
+                     t.addr, slice, waited, limit));
+    end
+  endfunction
+
+  // the slice of the REC_SEL value in the core, -1 when a write may or may not have landed
+  function automatic void track_selection(input ahb_transfer_t t);
+    if (!t.write || t.addr[11:2] != REC_SEL[11:2]) begin
+      return;
+    end
+    if (t.result == AHB_OKAY && epoch == t.start_epoch) begin
+      selected_slice = int'(t.wdata[10:9]);
+    end else if (epoch == t.start_epoch) begin
+      selected_slice = -1;
+    end
+  endfunction
+
   assign ahb_hready = ahb_hreadyout && !other_wait;
 
   task automatic ahb_idle();
@@ -428,11 +495,17 @@
           if (waited > ahb_wait_worst) begin
             ahb_wait_worst = waited;
           end
+          check_read_bound(ahb_list[in_data], waited);
+          track_selection(ahb_list[in_data]);
           in_data = -1;
         end
         if (presenting) begin
           ahb_list[issued].data_start = $realtime;
           ahb_list[issued].first_cycle = cycle - epoch;
+          ahb_list[issued].start_cycle = cycle;
+          ahb_list[issued].start_epoch = epoch;
+          ahb_list[issued].start_resets = ahb_resets;
+          ahb_list[issued].slice = selected_slice;
           if (ahb_list[issued].selected) begin
             in_data = issued;
             waited = 0;
@@ -491,6 +564,10 @@
     t.last_cycle = 0;
     t.data_start = 0.0;
     t.data_end = 0.0;
+    t.start_cycle = 0;
+    t.start_epoch = 0;
+    t.start_resets = 0;
+    t.slice = -1;
     return t;
   endfunction
 
@@ -583,6 +660,7 @@
   task automatic core_reset_assert();
     rst_n = 1'b0;
     board.core_reset();
+    selected_slice = 0;
   endtask
 
   task automatic ahb_reset_assert();
@@ -601,6 +679,7 @@
     rst_n = 1'b0;
     ahb_hresetn = 1'b0;
     board.core_reset();
+    selected_slice = 0;
     repeat (12) @(posedge clk);
     reset_checks_on = 1'b1;
     ahb_checks_on = 1'b1;
@@ -940,8 +1019,12 @@
     scan_clk_top = 1'b0;
   endtask
 
-  task automatic finish_bench();
+  task automatic report_test();
     $display("%0d register reads beside the traffic, longest AHB wait %0d hclk cycles", background_reads, ahb_wait_worst);
+    for (int s = 0; s < SLICES; s++) begin
+      $display("read bound, slice %0d: %0d REC_WORD reads with exp_ready held high, longest wait %0d of %0d hclk cycles",
+               s, bound_reads[s], bound_worst[s], read_wait_bound(s, period_ns, AHB_PERIOD));
+    end
     if (board.time_known) begin
       $display("test %s seed %0d: %0d segments accepted, %0d records checked, stamps %0d to %0d cycles from the rst_n release",
                test_name, seed, board.segments, board.exported, board.offset_low, board.offset_high);
@@ -949,18 +1032,39 @@
       $display("test %s seed %0d: %0d segments accepted, %0d records checked, stamps unchecked after a TB_DIV write",
                test_name, seed, board.segments, board.exported);
     end
+    $display("test %s: %0d mismatches", test_name, bench_errors - test_errors);
+  endtask
+
+  task automatic finish_bench();
+    report_test();
     if (bench_errors == 0) begin
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
-      $error("%0d mismatches in test %s", bench_errors, test_name);
+      $error("%0d mismatches in +test=%s", bench_errors, test_list);
     end
     $finish;
   endtask
 
   `include "tfa_top_tests.svh"
 
-  initial begin
+  // +test=a,b runs the named tests one after another
+  function automatic void split_tests(input string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // bench state as at time 0, with fresh draws from the seed, so each test of a list runs as it would alone
+  task automatic bench_init();
+    test_start = $realtime;
+    watchdog_ns = 3.0e6;
+    test_errors = bench_errors;
     cycle = 0;
     epoch = 0;
     clock_held = 1'b0;
@@ -997,6 +1101,13 @@
     exp_ready = 1'b0;
     window_on = 1'b0;
     port_wait_worst = 0;
+    export_low_cycle = 0;
+    ahb_resets = 0;
+    selected_slice = 0;
+    for (int s = 0; s < SLICES; s++) begin
+      bound_reads[s] = 0;
+      bound_worst[s] = 0;
+    end
     ahb_lock = 1'b0;
     other_wait = 1'b0;
     ahb_checks_on = 1'b0;
@@ -1016,18 +1127,52 @@
     scan_clk_s2 = 1'b0;
     scan_clk_s3 = 1'b0;
     scan_in = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      port_queue[p].delete();
+    end
+    ahb_list.delete();
+    frozen.delete();
+    handshake_table.delete();
+    answer_table.delete();
+    rng = new(seed);
+    traffic = new(rng);
+    board = new();
+  endtask
+
+  // the next test starts on a falling clk edge that lies on a whole ahb_hclk period, where both clocks stand as
+  // they did at time 0, so the two clock domains meet at the same offsets as in a run of that test alone
+  task automatic align_clocks();
+    realtime phase;
+    for (int n = 0; n < 100000; n++) begin
+      @(negedge clk);
+      phase = $realtime - AHB_PERIOD * $floor($realtime / AHB_PERIOD);
+      if (phase < 0.0005 || phase > AHB_PERIOD - 0.0005) begin
+        return;
+      end
+    end
+    fail("no falling clk edge on a whole ahb_hclk period within 100000 cycles");
+    finish_bench();
+  endtask
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "random";
+  initial begin
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "random";
     end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
-    rng = new(seed);
-    traffic = new(rng);
-    board = new();
-    #1.0;
-    run_test();
+    split_tests(test_list, test_names);
+    foreach (test_names[i]) begin
+      if (i > 0) begin
+        report_test();
+        bench_init();
+        align_clocks();
+      end
+      test_name = test_names[i];
+      bench_init();
+      #1.0;
+      run_test();
+    end
     finish_bench();
   end
 
--- a/tb/top/tfa_top_tests.svh
+++ b/tb/top/tfa_top_tests.svh
@@ -987,6 +987,266 @@
     check_records(16, "ranges, openings");
   endtask
 
+  // every port feeds its own slice, so no slice waits behind another at the ingress and the chain saturates
+  task automatic add_slice_connections(input int per_port);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int n = 0; n < per_port; n++) begin
+        void'(traffic.add_connection(p, p, 8'd6));
+      end
+    end
+  endtask
+
+  task automatic test_read_bound();
+    frozen_t own [$];
+    frozen_t f;
+    bit ok;
+    longint start_cycle;
+    longint start_exported;
+    longint start_events [SLICES];
+    longint cycles;
+    longint exported;
+    int reads;
+
+    watchdog_ns = 1500000.0;
+    traffic.profile.window = 0;
+    traffic.profile.probe = 0;
+    add_slice_connections(10);
+    start_checked("read bound");
+    set_ports(PORT_RANDOM, 40, 4);
+    fill_ports(30);
+    drain("read bound, set-up");
+    for (int i = 0; i < RECORDS; i++) begin
+      if (board.model[0].present[i]) begin
+        f.slice = 0;
+        f.index = INDEX_W'(i);
+        for (int w = 0; w < 8; w++) begin
+          f.words[w * 32 +: 32] = board.word_of(0, INDEX_W'(i), w);
+        end
+        own.push_back(f);
+      end
+    end
+    if (own.size() < 4) begin
+      fail($sformatf("read bound: only %0d records of slice 0 after the set-up traffic", own.size()));
+      return;
+    end
+    traffic.forget_connections();
+
+    // retransmissions with an acknowledgment make two passes each, the first with an event, so every slice's
+    // event queue stays full and the held segment waits for two credits
+    traffic.profile.data = 5;
+    traffic.profile.ack = 5;
+    traffic.profile.retransmit = 60;
+    traffic.profile.out_of_order = 20;
+    traffic.profile.window = 0;
+    traffic.profile.probe = 0;
+    traffic.profile.handshake = 0;
+    add_slice_connections(12);
+    feeding = 1'b1;
+    set_ports(PORT_FULL, 0, 1);
+    wait_cycles(600);
+
+    start_cycle = cycle;
+    start_exported = board.exported;
+    for (int s = 0; s < SLICES; s++) begin
+      start_events[s] = board.slice_events[s];
+    end
+    reads = 0;
+    for (int n = 0; n < 96; n++) begin
+      f = own[rng.below(own.size())];
+      read_record(0, f.index, ok);
+      for (int w = 0; w < 8 && ok; w++) begin
+        if (record_words[w] !== f.words[w * 32 +: 32]) begin
+          fail($sformatf("read bound: slice 0 index %0d word %0d reads %h, expected %h", f.index, w, record_words[w],
+                         f.words[w * 32 +: 32]));
+        end
+      end
+      reads += 8;
+      repeat (rng.range(0, 40)) begin
+        @(posedge ahb_hclk);
+      end
+    end
+    cycles = cycle - start_cycle;
+    exported = board.exported - start_exported;
+
+    // the chain must have been saturated throughout, one record every eight cycles, for the reads to see the
+    // smallest share of slice 0
+    $display("read bound: %0d REC_WORD reads of slice 0 in %0d cycles, %0d records exported (%0.2f cycles each)",
+             reads, cycles, exported, real'(cycles) / real'(exported));
+    $display("read bound: records per slice %0d %0d %0d %0d", board.slice_events[0] - start_events[0],
+             board.slice_events[1] - start_events[1], board.slice_events[2] - start_events[2],
+             board.slice_events[3] - start_events[3]);
+    if (exported * 8 < cycles - 200) begin
+      fail($sformatf("read bound: %0d records in %0d cycles, the merge chain was not saturated", exported, cycles));
+    end
+    feeding = 1'b0;
+    wait_ports_idle();
+    drain("read bound");
+    check_counters("read bound");
+    check_records(12, "read bound");
+  endtask
+
+  // core reset during a REC_WORD read, placed from the ports alone so that the run also holds on a netlist
+  localparam int ANSWER_PHASES = 3;
+  localparam int ANSWER_MARGIN = 2;
+  localparam int ANSWER_SAMPLES = 8;
+
+  logic [INDEX_W-1:0] answer_index [SLICES];
+  string answer_table [$];
+
+  // a written record of every slice, read whole, for the trials and as the check after each reset
+  task automatic answer_records(input string what);
+    int slices [$];
+    logic [INDEX_W-1:0] indices [$];
+    int last_slice;
+
+    set_ports(PORT_RANDOM, 40, 4);
+    fill_ports(6);
+    drain(what);
+    pick_written_records(slices, indices);
+    last_slice = -1;
+    foreach (slices[i]) begin
+      if (slices[i] != last_slice) begin
+        answer_index[slices[i]] = indices[i];
+        check_record(slices[i], indices[i], what);
+        last_slice = slices[i];
+      end
+    end
+  endtask
+
+  // core cycles from the hclk edge that takes the address phase to the edge that completes the read, quiet ports
+  task automatic answer_latency(input int slice, output int shortest, output int longest);
+    logic [31:0] data;
+    int result;
+    int word;
+    int cycles;
+
+    shortest = 0;
+    longest = 0;
+    reg_write(REC_SEL, {21'd0, 2'(slice), answer_index[slice]});
+    for (int n = 0; n < ANSWER_SAMPLES; n++) begin
+      word = rng.range(0, 7);
+      ahb_single(1'b0, REC_WORD + 12'(4 * word), 32'd0, data, result);
+      cycles = int'(ahb_last_cycle - ahb_first_cycle);
+      if (result != AHB_OKAY || data !== board.word_of(slice, answer_index[slice], word)) begin
+        fail($sformatf("answer reset: slice %0d word %0d ended %s with %h, expected OKAY with %h", slice, word,
+                       result_text(result), data, board.word_of(slice, answer_index[slice], word)));
+      end
+      if (n == 0 || cycles < shortest) begin
+        shortest = cycles;
+      end
+      if (cycles > longest) begin
+        longest = cycles;
+      end
+    end
+  endtask
+
+  task automatic answer_trial(input int slice, input int offset, input real phase, input bit must_error,
+                              output int result);
+    logic [11:0] address;
+    logic [31:0] want;
+    logic [31:0] data;
+    int word;
+    string what;
+
+    word = rng.range(0, 7);
+    want = board.word_of(slice, answer_index[slice], word);
+    address = REC_WORD + 12'(4 * word);
+    reg_write(REC_SEL, {21'd0, 2'(slice), answer_index[slice]});
+    what = $sformatf("slice %0d, rst_n %0d.%0d clk periods after the address phase", slice, offset, int'(phase * 100.0));
+
+    fork
+      ahb_single(1'b0, address, 32'd0, data, result);
+      begin
+        @(posedge ahb_hclk iff ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite && ahb_haddr == address);
+        repeat (offset) begin
+          @(posedge clk);
+        end
+        #(period_ns * phase);
+        core_reset_assert();
+        wait_cycles(rng.range(2, 6));
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+      end
+    join
+
+    if (result != AHB_OKAY && result != AHB_ERROR) begin
+      fail($sformatf("answer reset %s: no response", what));
+    end else if (must_error && result != AHB_ERROR) begin
+      fail($sformatf("answer reset %s: %s with %h, expected ERROR for a core reset before the ack can rise", what,
+                     result_text(result), data));
+    end else if (result == AHB_OKAY && data !== want) begin
+      fail($sformatf("answer reset %s: OKAY with %h, expected its own word %h", what, data, want));
+    end
+
+    // later reads through the same beat counters
+    wait_core_ready($sformatf("answer reset %s", what));
+    check_reset_values($sformatf("answer reset %s", what));
+    answer_records($sformatf("answer reset %s, later reads", what));
+  endtask
+
+  // every core-cycle offset over the answer's way from cfg_ack to the ack at the AHB side, with a margin
+  task automatic answer_sweep(input int slice);
+    int shortest;
+    int longest;
+    int ack_path;
+    int first;
+    int last;
+    int error_below;
+    int result;
+    int errors;
+    int okays;
+    string line;
+
+    answer_latency(slice, shortest, longest);
+
+    // the ack register is at least ack_path edges before the completing edge, and the answer's beats leave
+    // the slice's node 5 + s edges before the ack
+    ack_path = int'($ceil(4.0 * AHB_PERIOD / period_ns));
+    error_below = shortest - 1 - ack_path;
+    first = error_below - (5 + slice) - ANSWER_MARGIN;
+    if (first < 0) begin
+      first = 0;
+    end
+    last = longest + ANSWER_MARGIN;
+    answer_table.push_back($sformatf("slice %0d: reads of %0d to %0d cycles, resets from edge %0d to %0d, ERROR required below %0d",
+                                     slice, shortest, longest, first, last, error_below));
+
+    errors = 0;
+    okays = 0;
+    for (int offset = first; offset <= last; offset++) begin
+      line = $sformatf("slice %0d edge %0d:", slice, offset);
+      for (int p = 0; p < ANSWER_PHASES; p++) begin
+        answer_trial(slice, offset, (0.5 + real'(p)) / real'(ANSWER_PHASES), offset < error_below, result);
+        line = {line, " ", result_text(result)};
+        if (result == AHB_ERROR) begin
+          errors++;
+        end else if (result == AHB_OKAY) begin
+          okays++;
+        end
+      end
+      answer_table.push_back(line);
+    end
+    answer_table.push_back($sformatf("slice %0d: %0d ERROR, %0d OKAY with the read's own word", slice, errors, okays));
+  endtask
+
+  task automatic test_answer_reset();
+    watchdog_ns = 40000000.0;
+    traffic.profile.window = 0;
+    traffic.profile.probe = 0;
+    add_connections(6, -1, 1, 0);
+    start_checked("answer reset");
+    answer_records("answer reset, set-up");
+    for (int s = 0; s < SLICES; s++) begin
+      answer_sweep(s);
+    end
+    foreach (answer_table[i]) begin
+      $display("answer reset: %s", answer_table[i]);
+    end
+    drain("answer reset");
+    check_counters("answer reset");
+    check_records(8, "answer reset");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1000,6 +1260,8 @@
       "registers": test_registers();
       "random": test_random();
       "ranges": test_ranges();
+      "read_bound": test_read_bound();
+      "answer_reset": test_answer_reset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
   endtask
