--- a/tb/model/tfa_model_pkg.sv
+++ b/tb/model/tfa_model_pkg.sv
@@ -402,6 +402,7 @@
       logic retransmit;
       logic out_of_order;
       logic stalled;
+      logic probe;
       record_t r;
       counters_t c;
 
@@ -439,9 +440,12 @@
         flags[EV_OUT_OF_ORDER] = out_of_order;
         flags[EV_WINDOW_STALLED] = stalled;
 
-        if (seq_gt(seg_end, edge_seq) && seq_le(s.seq, edge_seq)) begin
+        // a one-byte pass into a zero window moves neither the edge nor the ranges, so a repeated probe stays
+        // WINDOW_STALLED and only the receiver's acknowledgment moves the edge past it
+        probe = r.w2.win_valid && r.w2.window == 16'd0 && length == 32'd1;
+        if (!probe && seq_gt(seg_end, edge_seq) && seq_le(s.seq, edge_seq)) begin
           r = advance_edge(r, seg_end);
-        end else if (seq_gt(s.seq, edge_seq)) begin
+        end else if (!probe && seq_gt(s.seq, edge_seq)) begin
           r.w1 = insert_range(r.w1, s.seq - edge_seq, seg_end - edge_seq);
         end
 
--- a/tb/model/tfa_model_selftest.sv
+++ b/tb/model/tfa_model_selftest.sv
@@ -130,6 +130,17 @@
     expect_word("stall word 5", model.cfg_read(addr(36, 5)), {24'hff_fff0, 4'd2, 4'b1110});
     model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0000));
     expect_event("probe", make_event(8'h04, 3, 9'd36, 1, 0, 1501, 32'h0100_0000));
+    expect_word("probe keeps the edge", model.cfg_read(addr(36, 0)), 1501);
+    expect_word("probe leaves highest", model.cfg_read(addr(36, 1)), 1611);
+    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0001));
+    expect_event("probe again", make_event(8'h04, 3, 9'd36, 1, 0, 1501, 32'h0100_0001));
+    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1503, 1, 0, 0, 0, 32'h0100_0002));
+    expect_event("probe above the edge", make_event(8'h06, 3, 9'd36, 1, 0, 1503, 32'h0100_0002));
+    expect_word("probe inserts no range", model.cfg_read(addr(36, 2)), 32'd0);
+    expect_word("probes counted", model.cfg_read(addr(36, 6)), 32'h0001_0005);
+    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 1502, 0, 2, 32'h0100_0003));
+    expect_quiet("probe taken, window still zero");
+    expect_word("edge past the probe", model.cfg_read(addr(36, 0)), 1502);
     model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 1502, 1000, 2, 32'h0100_0010));
     expect_event("stall end", 128'h90312003e8000020000005de01000010);
     expect_word("stall time", model.cfg_read(addr(36, 7)), 32);
@@ -162,7 +173,7 @@
     expect_word("ack above highest, ranges", model.cfg_read(addr(36, 2)), 32'd0);
     model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0035));
     expect_event("old data against the window", make_event(8'h01, 3, 9'd36, 1, 0, 1501, 32'h0100_0035));
-    expect_word("counters before replace", model.cfg_read(addr(36, 6)), 32'h0003_0007);
+    expect_word("counters before replace", model.cfg_read(addr(36, 6)), 32'h0003_0008);
 
     // other tag
     model.apply_segment(seg(8'h12, 0, 16'h1234, ACK, 5, 10, 0, 0, 0, 32'h0100_0040));
--- a/tb/slice/tfa_slice_tb.sv
+++ b/tb/slice/tfa_slice_tb.sv
@@ -56,7 +56,8 @@
   localparam real SHIFT_PERIOD_NS = 20.0;
 
   // a read may wait 16 cycles for a free slot, then one stolen segment slot (2 cycles), and then passes the
-  // read pipeline, which is the pass pipeline with its 8-cycle port-to-port budget
+  // read pipeline, which is the pass pipeline with its 8-cycle port-to-port budget; the wait counts from the
+  // request, or from the event transfer that gives a held pass its queue entry when that comes later
   localparam int CFG_WAIT_BOUND = 16 + 2 + 8;
 
   string test_name;
@@ -158,11 +159,24 @@
   longint cfg_reads;
   int cfg_wait_max;
 
+  // read wait bound: a pass of a taken segment lacks an event queue entry while EVENT_QUEUE_DEPTH events of
+  // earlier passes wait in the slice, and the event transfer that leaves fewer gives it the entry, so the bench
+  // finds that cycle from the model's events and evt_valid and evt_ready alone
+  int pending_events;
+  int last_pass_events;
+  longint entry_cycle;
+  int bound_waited;
+  int bound_wait_max;
+  int raw_wait_max;
+  longint reads_behind;
+
   bit read_open;
   logic [CFG_ADDR_W-1:0] read_addr;
   logic [31:0] read_history [$];
 
   function automatic void take_segment(input segment_t s);
+    int unsigned first;
+    int unsigned pass_start;
     if (trace_on && (record_index(s.flow, s.dir) == trace_index || record_index(s.flow, !s.dir) == trace_index))
     begin
       $display("trace: cycle %0d segment %0d passes %0d: %s", cycle, accepted, model.pass_count(s),
@@ -174,7 +188,20 @@
     if (model.makes_receiver_pass(s)) begin
       touched[record_index(s.flow, !s.dir)] = 1'b1;
     end
-    model.apply_segment(s);
+
+    // the passes one at a time, as apply_segment does, to know the events of the last pass
+    first = model.event_count;
+    pass_start = first;
+    if (model.makes_data_pass(s)) begin
+      model.data_pass(s);
+    end
+    last_pass_events = int'(model.event_count - pass_start);
+    if (model.makes_receiver_pass(s)) begin
+      pass_start = model.event_count;
+      model.receiver_pass(s);
+      last_pass_events = int'(model.event_count - pass_start);
+    end
+    pending_events += int'(model.event_count - first);
     accepted++;
     if (accepted == mark_first) begin
       mark_first_cycle = cycle;
@@ -205,6 +232,22 @@
       if (cfg_phase == 1 && cfg_ack === 1'b1) begin
         cfg_result = cfg_rdata;
         cfg_waited = int'(cycle - cfg_raise_cycle);
+        bound_waited = cfg_waited;
+        if (entry_cycle > cfg_raise_cycle) begin
+          bound_waited = int'(cycle - entry_cycle);
+          reads_behind++;
+        end
+        if (bound_waited > CFG_WAIT_BOUND) begin
+          fail($sformatf("read of %03h answered %0d cycles after %s, bound %0d", cfg_addr, bound_waited,
+                         (entry_cycle > cfg_raise_cycle) ? "the held pass took its entry" : "the request",
+                         CFG_WAIT_BOUND));
+        end
+        if (bound_waited > bound_wait_max) begin
+          bound_wait_max = bound_waited;
+        end
+        if (cfg_waited > raw_wait_max) begin
+          raw_wait_max = cfg_waited;
+        end
         read_open = 1'b0;
         cfg_req <= 1'b0;
         cfg_addr <= 12'(idle_rng.word());
@@ -224,6 +267,14 @@
         end
       end
 
+      // an event transfer, counted after a segment taken on the same edge
+      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
+        if (cfg_phase == 1 && pending_events - last_pass_events >= EVENT_QUEUE_DEPTH) begin
+          entry_cycle = cycle;
+        end
+        pending_events--;
+      end
+
       if (cfg_phase == 0 && cfg_post) begin
         cfg_post = 1'b0;
         cfg_phase = 1;
@@ -615,9 +666,6 @@
       fail($sformatf("read of %03h during traffic gave %08h, expected one of %0d values from %08h to %08h", addr,
                      data, read_history.size(), read_history[0], read_history[read_history.size() - 1]));
     end
-    if (waited > CFG_WAIT_BOUND) begin
-      fail($sformatf("read of %03h waited %0d cycles, bound %0d", addr, waited, CFG_WAIT_BOUND));
-    end
   endtask
 
   // reset asserted away from the clock edge and released on a falling edge, as the top's last reset stage does
@@ -629,6 +677,9 @@
     monitor_on = 1'b0;
     jobs.delete();
     cfg_post = 1'b0;
+    pending_events = 0;
+    last_pass_events = 0;
+    entry_cycle = 0;
     wait_cycles(hold);
     model.clear();
     planner.clear();
@@ -700,6 +751,9 @@
     cfg_post = 1'b0;
     cfg_phase = 0;
     read_open = 1'b0;
+    pending_events = 0;
+    last_pass_events = 0;
+    entry_cycle = 0;
     seg_valid = 1'b0;
     cfg_req = 1'b0;
     evt_valid_before = 1'b0;
@@ -2364,6 +2418,719 @@
     check_touched();
   endtask
 
+  // the steps of a directed case, made by the case's function and then run by run_steps
+  case_steps steps;
+
+  task automatic run_steps(input string what);
+    step_t step;
+    while (steps.queue.size() != 0) begin
+      step = steps.queue.pop_front();
+      case (step.kind)
+        STEP_DATA: begin
+          send(step.seg, case_spaced ? 3 : 0);
+          if (step.flags != 8'd0) begin
+            want_data_event(step.seg, step.flags);
+          end
+        end
+        STEP_WINDOW: begin
+          send(step.seg, case_spaced ? 3 : 0);
+          if (step.flags != 8'd0) begin
+            want_receiver_event(step.seg, step.flags, step.duration);
+          end
+        end
+        STEP_LIST: begin
+          if (step.stated || case_spaced) begin
+            expect_list(what, step.index, step.value[127:96], step.value[95:64], step.value[63:32],
+                        step.value[31:0]);
+          end
+        end
+        default: begin
+          if (step.stated || case_spaced) begin
+            expect_word(what, step.index, step.word, step.value[31:0]);
+          end
+        end
+      endcase
+    end
+    expect_events(what);
+  endtask
+
+  function automatic logic [31:0] later(input logic [31:0] a, input logic [31:0] b);
+    return seq_gt(a, b) ? a : b;
+  endfunction
+
+  // repeated one-byte probes at the edge of a zero window are WINDOW_STALLED each time and move nothing. Kind 0
+  // has an empty list, kind 1 a range from offset 1 that an edge advance would take, kind 2 the edge at the top of
+  // the sequence space, and kind 3 sees no window before the one-byte passes, which therefore move the edge.
+  function automatic string probe_steps(input int kind, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [31:0] r0;
+    logic [23:0] stall_start;
+    string what;
+
+    what = $sformatf("repeated probes, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'h20, 16'h7100 + 16'(kind), 2'(kind));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0500_0000 + 32'(kind) * 32'h1000);
+    isn = (kind == 2) ? 32'hffff_fbfe : 32'h0001_0000 * 32'(kind + 1);
+    e = isn + 32'd1;
+    r0 = 32'd0;
+
+    steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
+    steps.data(c, FLAG_ACK | FLAG_PSH, e, 1024, 8'h00);
+    e = e + 32'd1024;
+    h = e;
+    if (kind == 1) begin
+      steps.data(c, FLAG_ACK, e + 32'd1, 100, EVENT_OUT_OF_ORDER);
+      h = e + 32'd101;
+      r0 = {16'd1, 16'd101};
+    end
+    if (kind != 3) begin
+      stall_start = steps.stamp[23:0];
+      steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
+    end
+    steps.list(1'b0, index, e, h, r0, 32'd0);
+
+    for (int k = 0; k < 4; k++) begin
+      if (kind == 3) begin
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        h = e;
+      end else begin
+        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+        h = later(h, e + 32'd1);
+      end
+      steps.list(1'b0, index, e, h, r0, 32'd0);
+    end
+
+    if (kind == 2) begin
+      if (e !== 32'hffff_ffff || h !== 32'd0) begin
+        fail($sformatf("%s: the case meant edge ffffffff and highest 0, has %08h and %08h", what, e, h));
+      end
+    end
+    steps.list(1'b1, index, e, h, r0, 32'd0);
+    steps.word(1'b1, index, 6, (kind == 1) ? 32'h0000_0001 : 32'h0000_0000);
+    if (kind == 3) begin
+      steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
+    end else begin
+      steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
+    end
+    return what;
+  endfunction
+
+  // the receiver takes the probe: an acknowledgment of edge + 1 with the window still zero moves the edge. Kind 0
+  // is the review's case at edge 1000, and kind 1 has a range from offset 1 that the acknowledgment takes along.
+  // An old byte is then a retransmission, and the window opens for in-order data.
+  function automatic string acked_probe_steps(input int kind, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [23:0] stall_start;
+    logic [23:0] duration;
+    string what;
+
+    what = $sformatf("acknowledged probe, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'h40, 16'h7200 + 16'(kind), 2'(kind + 2));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0510_0000 + 32'(kind) * 32'h1000);
+    isn = (kind == 0) ? 32'd999 : 32'h0002_0000;
+    e = isn + 32'd1;
+    h = e;
+
+    steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
+    if (kind == 1) begin
+      steps.data(c, FLAG_ACK, e + 32'd1, 100, EVENT_OUT_OF_ORDER);
+      h = e + 32'd101;
+    end
+    stall_start = steps.stamp[23:0];
+    steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
+
+    // the probe keeps the edge, and its acknowledgment moves it
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    if (kind == 0) begin
+      steps.list(1'b1, index, 32'd1000, 32'd1001, 32'd0, 32'd0);
+      h = 32'd1001;
+    end else begin
+      steps.list(1'b0, index, e, h, {16'd1, 16'd101}, 32'd0);
+    end
+    steps.window(c, e + 32'd1, 16'd0, 4'd0, 8'h00, 24'd0);
+    if (kind == 0) begin
+      steps.list(1'b1, index, 32'd1001, 32'd1001, 32'd0, 32'd0);
+      e = 32'd1001;
+    end else begin
+      e = e + 32'd101;
+      steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+    end
+    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
+
+    // the next byte, probed twice and taken
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    h = later(h, e + 32'd1);
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+    steps.window(c, e + 32'd1, 16'd0, 4'd0, 8'h00, 24'd0);
+    e = e + 32'd1;
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+
+    // an old byte, then the window opens
+    steps.data(c, FLAG_ACK, e - 32'd1, 1, EVENT_RETRANSMIT);
+    duration = steps.stamp[23:0] - stall_start;
+    steps.window(c, e, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
+    steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, 8'h00);
+    e = e + 32'd1460;
+    h = e;
+
+    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+    steps.word(1'b1, index, 4, {16'd8192, c.tag});
+    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1100});
+    steps.word(1'b1, index, 6, (kind == 1) ? 32'h0001_0001 : 32'h0001_0000);
+    steps.word(1'b1, index, 7, {8'd0, duration});
+    return what;
+  endfunction
+
+  // passes longer than one byte into a zero window are taken as in release 1.1: kind 0 in order and partly old,
+  // kind 1 one payload byte with FIN (L = 2) beside a one-byte probe, kind 2 out of order with one-byte passes
+  // beside and inside its range
+  function automatic string closed_window_steps(input int kind, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [23:0] stall_start;
+    string what;
+
+    what = $sformatf("data into a zero window, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'h60, 16'h7300 + 16'(kind), 2'(kind));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0520_0000 + 32'(kind) * 32'h1000);
+    isn = 32'h0003_0000 + 32'(kind) * 32'h0001_0000;
+    e = isn + 32'd1;
+    stall_start = steps.close(c, isn, 4'd0);
+
+    case (kind)
+      0: begin
+        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, EVENT_WINDOW_STALLED);
+        e = e + 32'd1460;
+        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK, e, 2, EVENT_WINDOW_STALLED);
+        e = e + 32'd2;
+        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK, e - 32'd500, 1000, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        e = e + 32'd500;
+        h = e;
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 6, 32'h0001_0000);
+      end
+      1: begin
+        steps.data(c, FLAG_ACK | FLAG_FIN, e, 1, EVENT_WINDOW_STALLED);
+        e = e + 32'd2;
+        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+        h = e + 32'd1;
+        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK | FLAG_FIN, e, 1, EVENT_WINDOW_STALLED);
+        e = e + 32'd2;
+        h = e;
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 6, 32'h0000_0000);
+      end
+      default: begin
+        steps.data(c, FLAG_ACK, e + 32'd100, 200, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        steps.list(1'b0, index, e, e + 32'd300, {16'd100, 16'd300}, 32'd0);
+        steps.data(c, FLAG_ACK, e + 32'd500, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd300}, 32'd0);
+        steps.data(c, FLAG_ACK, e + 32'd300, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        steps.data(c, FLAG_ACK, e + 32'd150, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd300}, 32'd0);
+        steps.data(c, FLAG_ACK, e + 32'd299, 2, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd301}, 32'd0);
+        steps.data(c, FLAG_ACK, e, 100, EVENT_WINDOW_STALLED);
+        h = e + 32'd501;
+        e = e + 32'd301;
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 6, 32'h0001_0004);
+      end
+    endcase
+    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
+    return what;
+  endfunction
+
+  // a zero window with a scale is still zero (kind 0 scale 7, kind 1 scale 14, kind 2 no scale); a window of 1
+  // with the same scale then lets one byte move the edge without an event, and one byte more than it allows is
+  // stalled and taken
+  function automatic string scaled_zero_steps(input int kind, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [3:0] wscale;
+    logic [23:0] stall_start;
+    logic [23:0] duration;
+    int room;
+    string what;
+
+    what = $sformatf("scaled zero window, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'h80, 16'h7400 + 16'(kind), 2'(kind + 1));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0530_0000 + 32'(kind) * 32'h1000);
+    wscale = (kind == 0) ? 4'd7 : (kind == 1) ? 4'd14 : 4'd0;
+    room = 1 << wscale;
+    isn = 32'h7fff_0000 + 32'(kind) * 32'h0001_0000;
+    e = isn + 32'd1;
+    stall_start = steps.close(c, isn, wscale);
+    steps.word(1'b0, index, 5, {stall_start, wscale, 4'b1110});
+
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    h = e + 32'd1;
+    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+
+    // window 1 with the same scale
+    duration = steps.stamp[23:0] - stall_start;
+    steps.window(c, e, 16'd1, wscale, EVENT_RECEIVER_STALL_END, duration);
+    steps.data(c, FLAG_ACK, e, 1, 8'h00);
+    e = e + 32'd1;
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+    steps.data(c, FLAG_ACK, e, room + 1, EVENT_WINDOW_STALLED);
+    e = e + 32'(room + 1);
+    h = e;
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+    if (room > 1) begin
+      steps.data(c, FLAG_ACK, e, room, 8'h00);
+      e = e + 32'(room);
+      h = e;
+    end
+
+    // closed again with the largest scale
+    stall_start = steps.stamp[23:0];
+    steps.window(c, e, 16'd0, 4'd14, EVENT_RECEIVER_STALL_START, 24'd0);
+    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+    h = e + 32'd1;
+
+    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+    steps.word(1'b1, index, 4, {16'd0, c.tag});
+    steps.word(1'b1, index, 5, {stall_start, 4'd14, 4'b1110});
+    steps.word(1'b1, index, 6, 32'h0000_0000);
+    steps.word(1'b1, index, 7, {8'd0, duration});
+    return what;
+  endfunction
+
+  // one-byte passes against a zero window that are not at the edge, and passes of L = 1 that carry SYN. A one-byte
+  // pass is never partly old: it is all old (end <= edge), at the edge, or above it. Kind 0 has all old bytes
+  // across the sequence wrap, kind 1 partly old passes of two bytes (payload, FIN or SYN) and a SYN of L = 1 at
+  // the edge that ends below highest, kind 2 a SYN of L = 1 that restarts the record, kind 3 one of another tag
+  // that replaces it, then a one-byte pass of the old tag that replaces it again.
+  function automatic string old_probe_steps(input int kind, input bit spaced);
+    connection_t c;
+    connection_t d;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [31:0] r0;
+    logic [23:0] stall_start;
+    string what;
+
+    what = $sformatf("old probes and syn, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'ha0, 16'h7500 + 16'(kind), 2'(kind));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0540_0000 + 32'(kind) * 32'h1000);
+    isn = (kind == 0) ? 32'hffff_ffff : 32'h0004_0000 + 32'(kind) * 32'h0001_0000;
+    e = isn + 32'd1;
+    h = e;
+    r0 = 32'd0;
+
+    case (kind)
+      0: begin
+        stall_start = steps.close(c, isn, 4'd0);
+        steps.data(c, FLAG_ACK, e, 2, EVENT_WINDOW_STALLED);
+        e = e + 32'd2;
+        h = e;
+        steps.data(c, FLAG_ACK, 32'hffff_ffff, 1, EVENT_RETRANSMIT);
+        steps.data(c, FLAG_ACK, e - 32'd1, 1, EVENT_RETRANSMIT);
+        steps.data(c, FLAG_ACK, e - 32'd5000, 1, EVENT_RETRANSMIT);
+        steps.data(c, FLAG_SYN, e - 32'd1, 0, EVENT_RETRANSMIT);
+        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+        h = e + 32'd1;
+        if (e !== 32'd2) begin
+          fail($sformatf("%s: the case meant edge 2, has %08h", what, e));
+        end
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 6, 32'h0004_0000);
+        steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
+      end
+      1: begin
+        steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
+        steps.data(c, FLAG_ACK, e + 32'd1000, 10, EVENT_OUT_OF_ORDER);
+        h = e + 32'd1010;
+        steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
+        steps.data(c, FLAG_ACK, e - 32'd1, 2, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, h, {16'd999, 16'd1009}, 32'd0);
+        steps.data(c, FLAG_ACK | FLAG_FIN, e - 32'd1, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, h, {16'd998, 16'd1008}, 32'd0);
+        steps.data(c, FLAG_SYN, e - 32'd1, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, h, {16'd997, 16'd1007}, 32'd0);
+
+        // syn of L = 1 at the edge, ending below highest: in order and stalled, and it moves nothing
+        steps.data(c, FLAG_SYN, e, 0, EVENT_WINDOW_STALLED);
+        steps.data(c, FLAG_SYN | FLAG_ACK, e, 0, EVENT_WINDOW_STALLED);
+        steps.data(c, FLAG_SYN, e - 32'd1, 0, EVENT_RETRANSMIT);
+        steps.data(c, FLAG_SYN, e + 32'd997, 0, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
+        steps.data(c, FLAG_SYN, e + 32'd996, 0, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        r0 = {16'd997, 16'd1007};
+        steps.list(1'b1, index, e, h, r0, 32'd0);
+        steps.word(1'b1, index, 6, 32'h0005_0002);
+      end
+      2: begin
+        stall_start = steps.close(c, isn, 4'd0);
+        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+        h = e + 32'd1;
+        steps.data(c, FLAG_ACK, e + 32'd1, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
+        h = e + 32'd2;
+        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+
+        // a syn of L = 1 ending beyond highest restarts the record, whose window is then unknown
+        steps.data(c, FLAG_SYN, h, 0, EVENT_NEW_CONN);
+        e = h + 32'd1;
+        h = e;
+        steps.word(1'b0, index, 5, {24'd0, 4'd0, 4'b1000});
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        h = e;
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
+        steps.word(1'b1, index, 6, 32'h0000_0000);
+        steps.word(1'b1, index, 7, 32'h0000_0000);
+      end
+      default: begin
+        stall_start = steps.close(c, isn, 4'd0);
+        d = c;
+        d.tag = c.tag ^ 16'h0110;
+        d.port = c.port + 2'd2;
+        steps.data(d, FLAG_SYN, 32'h0900_0000, 0, EVENT_NEW_CONN | EVENT_REPLACED);
+        steps.list(1'b0, index, 32'h0900_0001, 32'h0900_0001, 32'd0, 32'd0);
+        steps.window(d, 32'h0900_0001, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
+        steps.data(c, FLAG_ACK, e, 1, EVENT_NEW_CONN | EVENT_REPLACED);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
+        steps.word(1'b0, index, 5, {24'd0, 4'd0, 4'b1000});
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        h = e;
+        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+        steps.word(1'b1, index, 4, {16'd0, c.tag});
+        steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
+        steps.word(1'b1, index, 6, 32'h0000_0000);
+      end
+    endcase
+    return what;
+  endfunction
+
+  // the window reopens after probes: kind 0 with the probe not taken, kind 1 taken by the same acknowledgment that
+  // opens the window, kind 2 opened to a window smaller than the next segment and closed again, kind 3 with a
+  // probe above the edge, which leaves no range
+  function automatic string reopen_steps(input int kind, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [31:0] isn;
+    logic [31:0] e;
+    logic [31:0] h;
+    logic [23:0] stall_start;
+    logic [23:0] duration;
+    logic [31:0] total;
+    string what;
+
+    what = $sformatf("window reopens, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'hc0, 16'h7600 + 16'(kind), 2'(kind + 3));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0550_0000 + 32'(kind) * 32'h1000);
+    isn = 32'h0005_0000 + 32'(kind) * 32'h0001_0000;
+    e = isn + 32'd1;
+    stall_start = steps.close(c, isn, 4'd2);
+    steps.data(c, FLAG_ACK, (kind == 3) ? e + 32'd1 : e, 1,
+             (kind == 3) ? EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED : EVENT_WINDOW_STALLED);
+    h = (kind == 3) ? e + 32'd2 : e + 32'd1;
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+
+    duration = steps.stamp[23:0] - stall_start;
+    total = {8'd0, duration};
+    steps.window(c, (kind == 1) ? e + 32'd1 : e, (kind == 2) ? 16'd25 : 16'd2048, 4'd2, EVENT_RECEIVER_STALL_END,
+                 duration);
+    if (kind == 1) begin
+      e = e + 32'd1;
+    end
+    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+
+    case (kind)
+      0, 1: begin
+        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, 8'h00);
+        e = e + 32'd1460;
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+      end
+      2: begin
+        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, EVENT_WINDOW_STALLED);
+        e = e + 32'd1460;
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
+        stall_start = steps.stamp[23:0];
+        steps.window(c, e, 16'd0, 4'd2, EVENT_RECEIVER_STALL_START, 24'd0);
+        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
+        steps.list(1'b0, index, e, e + 32'd1, 32'd0, 32'd0);
+        duration = steps.stamp[23:0] - stall_start;
+        total = total + {8'd0, duration};
+        steps.window(c, e, 16'd1024, 4'd2, EVENT_RECEIVER_STALL_END, duration);
+        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1000, 8'h00);
+        e = e + 32'd1000;
+      end
+      default: begin
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
+        steps.data(c, FLAG_ACK, e, 1, 8'h00);
+        e = e + 32'd1;
+        steps.data(c, FLAG_ACK | FLAG_PSH, e, 100, 8'h00);
+        e = e + 32'd100;
+      end
+    endcase
+    h = e;
+    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
+    steps.word(1'b1, index, 6, (kind == 3) ? 32'h0000_0001 : 32'h0000_0000);
+    steps.word(1'b1, index, 7, total);
+    return what;
+  endfunction
+
+  // the review's case of the two directions on two ports: edge 1000 with a zero window, the window opens to 8192
+  // and segments [1000, 2460), [2460, 3920) and [3920, 5380) follow. Order 0 takes two segments before the window
+  // update and order 1 takes the update first. Both leave the same record with no OUT_OF_ORDER.
+  function automatic string update_order_steps(input int order, input bit spaced);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    logic [23:0] stall_start;
+    logic [23:0] duration;
+    string what;
+
+    what = $sformatf("window update and data, order %0d, %s", order, spaced ? "spaced" : "back to back");
+    c = unused_connection(8'he0, 16'h7700 + 16'(order), 2'(order));
+    index = record_index(c.flow, 1'b0);
+    steps.clear(32'h0560_0000 + 32'(order) * 32'h1000);
+    stall_start = steps.close(c, 32'd999, 4'd0);
+    steps.list(1'b0, index, 32'd1000, 32'd1000, 32'd0, 32'd0);
+
+    if (order == 0) begin
+      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1000, 1460, EVENT_WINDOW_STALLED);
+      steps.list(1'b0, index, 32'd2460, 32'd2460, 32'd0, 32'd0);
+      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd2460, 1460, EVENT_WINDOW_STALLED);
+      steps.list(1'b0, index, 32'd3920, 32'd3920, 32'd0, 32'd0);
+      duration = steps.stamp[23:0] - stall_start;
+      steps.window(c, 32'd1000, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
+      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd3920, 1460, 8'h00);
+    end else begin
+      duration = steps.stamp[23:0] - stall_start;
+      steps.window(c, 32'd1000, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
+      steps.list(1'b0, index, 32'd1000, 32'd1000, 32'd0, 32'd0);
+      for (int k = 0; k < 3; k++) begin
+        steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1000 + 32'(1460 * k), 1460, 8'h00);
+        steps.list(1'b0, index, 32'd1000 + 32'(1460 * (k + 1)), 32'd1000 + 32'(1460 * (k + 1)), 32'd0,
+                   32'd0);
+      end
+    end
+
+    steps.list(1'b1, index, 32'd5380, 32'd5380, 32'd0, 32'd0);
+    steps.word(1'b1, index, 4, {16'd8192, c.tag});
+    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1100});
+    steps.word(1'b1, index, 6, 32'h0000_0000);
+    steps.word(1'b1, index, 7, {8'd0, duration});
+    return what;
+  endfunction
+
+  // random probing against the model: zero and small windows, one-byte passes at, below and above the edge,
+  // syn of L = 1, longer segments, and acknowledgments of edge + 1
+  task automatic random_probes(input int count);
+    connection_t connections [$];
+    connection_t c;
+    segment_t s;
+    record_t r;
+    logic side;
+    logic [31:0] ack;
+    logic [15:0] window;
+    int pick;
+
+    make_connections(connections, 6, 2);
+    foreach (connections[n]) begin
+      c = connections[n];
+      send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
+      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, stimulus_rng.word(), 0, plan_edge(c, 1'b0), 16'hffff,
+                        4'd0));
+    end
+    for (int i = 0; i < count; i++) begin
+      if (i % 50 == 0) begin
+        ready_mode = (i % 150 == 0) ? READY_STRETCH : READY_RANDOM;
+        ready_percent = stimulus_rng.range(20, 100);
+      end
+      c = connections[stimulus_rng.below(connections.size())];
+      side = 1'(stimulus_rng.below(2));
+      r = plan_record(c, !side);
+      stamp = stamp + 32'(stimulus_rng.below(50));
+      pick = int'(stimulus_rng.below(100));
+
+      // the receiver's word on the other stream, mostly a zero window
+      ack = r.w0.edge_seq + 32'(stimulus_rng.below(3));
+      if (stimulus_rng.chance(20)) begin
+        ack = r.w0.highest;
+      end
+      window = stimulus_rng.chance(65) ? 16'd0 : 16'(stimulus_rng.range(1, 3000));
+      s = make_segment(c, side, FLAG_ACK, plan_edge(c, side), 0, ack, window, 4'(stimulus_rng.below(15)));
+      if (pick >= 30) begin
+        r = plan_record(c, side);
+        s.seq = r.w0.edge_seq;
+        s.payload_len = 16'd1;
+        s.flags = stimulus_rng.chance(70) ? 8'h00 : FLAG_ACK;
+        if (pick < 50) begin
+          s.seq = r.w0.edge_seq;
+        end else if (pick < 60) begin
+          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(1, 400));
+        end else if (pick < 70) begin
+          s.seq = r.w0.edge_seq - 32'(stimulus_rng.range(1, 3));
+          s.payload_len = 16'(stimulus_rng.range(1, 4));
+        end else if (pick < 78) begin
+          s.flags = s.flags | FLAG_SYN;
+          s.payload_len = 16'd0;
+          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(-1, 2));
+        end else if (pick < 84) begin
+          s.flags = s.flags | FLAG_FIN;
+          s.payload_len = 16'(stimulus_rng.range(0, 1));
+        end else begin
+          s.payload_len = 16'(stimulus_rng.range(2, 3000));
+          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(-100, 100));
+        end
+      end
+      send(s, random_gap(), random_split());
+      if (i % 60 == 59) begin
+        wait_idle();
+        for (int side = 0; side < 2; side++) begin
+          check_record(record_index(c.flow, 1'(side)));
+        end
+      end
+      while (jobs.size() > 8) begin
+        @(posedge clk);
+      end
+    end
+    drain();
+  endtask
+
+  // reads behind an event queue that is full of probe events while evt_ready is held low: the read waits as long
+  // as the export is held, and the bound counts from the transfer that gives the held pass its entry
+  connection_t held_connection;
+
+  function automatic string held_steps();
+    logic [23:0] stall_start;
+    held_connection = unused_connection(8'h30, 16'h7800, 2'd1);
+    steps.clear(stamp);
+    stall_start = steps.close(held_connection, 32'h0006_0000, 4'd0);
+    return "held reads, zero window";
+  endfunction
+
+  task automatic held_reads(input int count);
+    connection_t c;
+    logic [INDEX_W-1:0] index;
+    longint behind;
+    longint last;
+    int waited;
+    int hold;
+    int still;
+
+    c = held_connection;
+    index = record_index(c.flow, 1'b0);
+    for (int i = 0; i < count; i++) begin
+      hold = (i % 4 == 3) ? 0 : stimulus_rng.range(40, 400);
+      ready_mode = READY_LOW;
+      wait_cycles(2);
+      for (int k = 0; k < 2 * EVENT_QUEUE_DEPTH + 2; k++) begin
+        send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1, 32'd0, 16'hffff, 4'd0),
+             (i % 2 == 0) ? 0 : k % 3);
+        stamp = stamp + 32'd1;
+      end
+
+      // even rounds read once the slice has stopped taking segments, odd ones while the queue is filling
+      if (i % 2 == 0) begin
+        last = accepted;
+        still = 0;
+        while (still < 12) begin
+          @(posedge clk);
+          still = (accepted == last) ? still + 1 : 0;
+          last = accepted;
+        end
+      end else begin
+        wait_cycles(2 + i % 5);
+      end
+      behind = reads_behind;
+      fork
+        check_read_in_flight({index, 3'(i % 8)}, waited);
+        begin
+          wait_cycles(hold);
+          ready_mode = (i % 3 == 0) ? READY_STRETCH : READY_HIGH;
+        end
+      join
+      $display("note: export held %0d cycles, read answered %0d cycles after the request, %0d after the entry",
+               hold, waited, bound_waited);
+      if (i % 2 == 0 && hold > 40 && reads_behind == behind) begin
+        fail($sformatf("a read behind a queue held for %0d cycles was not seen to wait for a held pass", hold));
+      end
+      drain();
+    end
+    expect_word("held reads", index, 6, 32'h0000_0000);
+  endtask
+
+  // the directed runs of the zero-window rule, every case spaced and then back to back
+  localparam int RUN_PROBES = 0;
+  localparam int RUN_ACKED_PROBE = 1;
+  localparam int RUN_CLOSED_WINDOW = 2;
+  localparam int RUN_SCALED_ZERO = 3;
+  localparam int RUN_OLD_PROBE = 4;
+  localparam int RUN_REOPEN = 5;
+  localparam int RUN_UPDATE_ORDER = 6;
+  localparam int RUN_HELD_READS = 7;
+
+  task automatic test_zero_window(input int run, input int kinds);
+    string what;
+    watchdog_cycles = 300000;
+    start_up();
+    for (int n = 0; n < 2 * kinds; n++) begin
+      start_case(n % 2 == 0);
+      case (run)
+        RUN_PROBES: what = probe_steps(n / 2, n % 2 == 0);
+        RUN_ACKED_PROBE: what = acked_probe_steps(n / 2, n % 2 == 0);
+        RUN_CLOSED_WINDOW: what = closed_window_steps(n / 2, n % 2 == 0);
+        RUN_SCALED_ZERO: what = scaled_zero_steps(n / 2, n % 2 == 0);
+        RUN_OLD_PROBE: what = old_probe_steps(n / 2, n % 2 == 0);
+        RUN_REOPEN: what = reopen_steps(n / 2, n % 2 == 0);
+        RUN_UPDATE_ORDER: what = update_order_steps(n / 2, n % 2 == 0);
+        default: what = held_steps();
+      endcase
+      run_steps(what);
+    end
+    if (run == RUN_PROBES) begin
+      random_probes(700);
+    end else if (run == RUN_HELD_READS) begin
+      held_reads(12);
+    end
+    drain();
+    check_touched();
+  endtask
+
   // run selection
   initial begin
     int unsigned seed_arg;
@@ -2377,6 +3144,13 @@
     log_events = 1'b0;
     cfg_reads = 0;
     cfg_wait_max = 0;
+    pending_events = 0;
+    last_pass_events = 0;
+    entry_cycle = 0;
+    bound_waited = 0;
+    bound_wait_max = 0;
+    raw_wait_max = 0;
+    reads_behind = 0;
     driver_on = 1'b0;
     monitor_on = 1'b0;
     read_open = 1'b0;
@@ -2421,6 +3195,7 @@
     end
     model = new();
     planner = new();
+    steps = new();
     stimulus_rng = new(longint'(seed) * 64'd1000003 + 64'(test_name.len()));
     ready_rng = new(longint'(seed) + 64'd77);
     idle_rng = new(longint'(seed) + 64'd991);
@@ -2439,11 +3214,21 @@
       "stall": test_stall();
       "ranges": test_ranges();
       "passes": test_passes();
+      "probes": test_zero_window(RUN_PROBES, 4);
+      "acked_probe": test_zero_window(RUN_ACKED_PROBE, 2);
+      "closed_window": test_zero_window(RUN_CLOSED_WINDOW, 3);
+      "scaled_zero": test_zero_window(RUN_SCALED_ZERO, 3);
+      "old_probe": test_zero_window(RUN_OLD_PROBE, 4);
+      "reopen": test_zero_window(RUN_REOPEN, 4);
+      "update_order": test_zero_window(RUN_UPDATE_ORDER, 2);
+      "held_reads": test_zero_window(RUN_HELD_READS, 1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("note: %0d segments, %0d events, %0d configuration reads, %0d cycles", accepted, events_seen, cfg_reads,
              cycle);
+    $display("note: longest read wait %0d cycles, bound %0d, from the request %0d, %0d reads behind a held pass",
+             bound_wait_max, CFG_WAIT_BOUND, raw_wait_max, reads_behind);
     finish_bench();
   end
 
--- a/tb/slice/tfa_slice_tb_pkg.sv
+++ b/tb/slice/tfa_slice_tb_pkg.sv
@@ -57,6 +57,23 @@
     logic [1:0] port;
   } connection_t;
 
+  // one step of a directed case: a segment with the event it makes, or a check of record words
+  typedef struct {
+    int kind;
+    bit stated;
+    segment_t seg;
+    logic [7:0] flags;
+    logic [23:0] duration;
+    logic [INDEX_W-1:0] index;
+    int word;
+    logic [127:0] value;
+  } step_t;
+
+  localparam int STEP_DATA = 0;
+  localparam int STEP_WINDOW = 1;
+  localparam int STEP_LIST = 2;
+  localparam int STEP_WORD = 3;
+
   localparam logic [7:0] FLAG_FIN = 8'h01;
   localparam logic [7:0] FLAG_SYN = 8'h02;
   localparam logic [7:0] FLAG_RST = 8'h04;
@@ -66,8 +83,103 @@
   // event flag bytes
   localparam logic [7:0] EVENT_RETRANSMIT = 8'h01;
   localparam logic [7:0] EVENT_OUT_OF_ORDER = 8'h02;
+  localparam logic [7:0] EVENT_WINDOW_STALLED = 8'h04;
+  localparam logic [7:0] EVENT_REPLACED = 8'h40;
   localparam logic [7:0] EVENT_NEW_CONN = 8'h20;
   localparam logic [7:0] EVENT_RECEIVER_STALL_START = 8'h88;
   localparam logic [7:0] EVENT_RECEIVER_STALL_END = 8'h90;
 
+  // the steps of a directed case, made before the case runs. As methods of a class they stay out of line in
+  // simulators that inline every task and function of a module, where a case's many calls would copy their code.
+  class case_steps;
+
+    step_t queue [$];
+    logic [31:0] stamp;
+
+    function void clear(input logic [31:0] start);
+      queue.delete();
+      stamp = start;
+    endfunction
+
+    // data on side 0 of a connection, and the receiver's word on side 1 through the next port
+    function segment_t segment(input connection_t c, input logic side, input logic [7:0] flags,
+                               input logic [31:0] seq, input int length, input logic [31:0] ack,
+                               input logic [15:0] window, input logic [3:0] wscale);
+      segment_t s;
+      s.flow = c.flow;
+      s.dir = side;
+      s.tag = c.tag;
+      s.port = side ? c.port + 2'd1 : c.port;
+      s.flags = flags;
+      s.payload_len = 16'(length);
+      s.window = window;
+      s.wscale = wscale;
+      s.seq = seq;
+      s.ack = ack;
+      s.timestamp = stamp;
+      return s;
+    endfunction
+
+    function void add(input int kind, input segment_t s, input logic [7:0] flags, input logic [23:0] duration);
+      step_t step;
+      step.kind = kind;
+      step.stated = 1'b1;
+      step.seg = s;
+      step.flags = flags;
+      step.duration = duration;
+      step.index = '0;
+      step.word = 0;
+      step.value = '0;
+      queue.push_back(step);
+      stamp = stamp + 32'd1;
+    endfunction
+
+    function void data(input connection_t c, input logic [7:0] flags, input logic [31:0] seq, input int length,
+                       input logic [7:0] event_flags);
+      add(STEP_DATA, segment(c, 1'b0, flags, seq, length, 32'd0, 16'hffff, 4'd0), event_flags, 24'd0);
+    endfunction
+
+    function void window(input connection_t c, input logic [31:0] ack, input logic [15:0] size,
+                         input logic [3:0] wscale, input logic [7:0] event_flags, input logic [23:0] duration);
+      add(STEP_WINDOW, segment(c, 1'b1, FLAG_ACK, 32'h0000_0777, 0, ack, size, wscale), event_flags, duration);
+    endfunction
+
+    // a new record at isn + 1 and a zero window with the given scale, returning the start of its stall
+    function logic [23:0] close(input connection_t c, input logic [31:0] isn, input logic [3:0] wscale);
+      logic [23:0] start;
+      data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
+      start = stamp[23:0];
+      window(c, isn + 32'd1, 16'd0, wscale, EVENT_RECEIVER_STALL_START, 24'd0);
+      return start;
+    endfunction
+
+    // a stated check is made in both spacings, a midway one only in spaced cases
+    function void list(input bit stated, input logic [INDEX_W-1:0] index, input logic [31:0] edge_seq,
+                       input logic [31:0] highest, input logic [31:0] r0, input logic [31:0] r1);
+      step_t step;
+      step.kind = STEP_LIST;
+      step.stated = stated;
+      step.flags = 8'd0;
+      step.duration = 24'd0;
+      step.index = index;
+      step.word = 0;
+      step.value = {edge_seq, highest, r0, r1};
+      queue.push_back(step);
+    endfunction
+
+    function void word(input bit stated, input logic [INDEX_W-1:0] index, input int number,
+                       input logic [31:0] value);
+      step_t step;
+      step.kind = STEP_WORD;
+      step.stated = stated;
+      step.flags = 8'd0;
+      step.duration = 24'd0;
+      step.index = index;
+      step.word = number;
+      step.value = {96'd0, value};
+      queue.push_back(step);
+    endfunction
+
+  endclass
+
 endpackage
