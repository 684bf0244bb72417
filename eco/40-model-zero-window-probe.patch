--- a/model/record.m
+++ b/model/record.m
@@ -13,6 +13,9 @@
   FIX_STALL_OLD: true;
   FIX_ACK_BEYOND: true;
 
+  -- longest data pass that a zero window holds
+  PROBE_LENGTH: 1;
+
 type
   seq_t: 0..SPACE-1;
   abs_t: 0..ABS_TOP;
@@ -58,6 +61,13 @@
   seen: array [seen_t] of boolean;
   stall_open: boolean;
 
+  -- the byte at the edge was covered by a data pass other than a held probe
+  edge_covered: boolean;
+
+  -- last probe into a zero window, until a data pass is taken or the probe acknowledged
+  probe_held: boolean;
+  probe_byte: abs_t;
+
   -- the connection: lowest unacknowledged byte and next byte to send
   una: abs_t;
   nxt: abs_t;
@@ -130,6 +140,17 @@
   return rec.valid & rec.tag = OWN;
 end;
 
+function same_range(a: range_t; b: range_t): boolean;
+begin
+  return (empty(a) & empty(b)) | (!empty(a) & !empty(b) & a.start = b.start & a.stop = b.stop);
+end;
+
+procedure forget_probe();
+begin
+  probe_held := false;
+  undefine probe_byte;
+end;
+
 -- checks after every pass on our own record
 procedure check_record(old_edge: abs_t);
 begin
@@ -224,6 +245,7 @@
   end;
   seen := shifted;
   edge_abs := edge_abs + total;
+  edge_covered := false;
 end;
 
 -- out-of-order insert with clip, merge and drop of the farthest
@@ -354,6 +376,8 @@
     seen[k] := false;
   end;
   stall_open := false;
+  edge_covered := false;
+  forget_probe();
 end;
 
 procedure data_pass(low: abs_t; length: length_t);
@@ -366,6 +390,11 @@
   flags: flags_t;
   expected: flags_t;
   old_edge: abs_t;
+  old_r0: range_t;
+  old_r1: range_t;
+  zero_window: boolean;
+  hold: boolean;
+  repeat: boolean;
 begin
   high := low + length;
   if !own() then
@@ -398,10 +427,24 @@
   assert flags.out_of_order = expected.out_of_order "OUT_OF_ORDER differs from the specification";
   assert flags.stalled = expected.stalled "WINDOW_STALLED differs from the specification";
 
+  -- probe properties
+  zero_window := rec.win_valid & rec.window = 0;
+  repeat := zero_window & length = 1 & probe_held & low = probe_byte;
+  cover "repeated probe" repeat;
+  if repeat then
+    assert !flags.retransmit "repeated probe flagged RETRANSMIT";
+    assert flags.stalled "repeated probe not flagged WINDOW_STALLED";
+  end;
+  assert !(flags.out_of_order & edge_covered) "OUT_OF_ORDER flagged although the byte at the edge was seen";
+  cover "longer segment into a zero window" zero_window & length > 1 & before(rec.edge, stop);
+
   -- update
-  if before(rec.edge, stop) & !before(rec.edge, seq) then
+  hold := zero_window & length <= PROBE_LENGTH;
+  old_r0 := rec.r0;
+  old_r1 := rec.r1;
+  if before(rec.edge, stop) & !before(rec.edge, seq) & !hold then
     advance(stop_offset, low, high, una);
-  elsif before(rec.edge, seq) then
+  elsif before(rec.edge, seq) & !hold then
     insert(seq_offset, stop_offset);
     for k := 0 to CLIP - 1 do
       if edge_abs + k >= low & edge_abs + k < high then
@@ -413,6 +456,21 @@
     rec.highest := stop;
     highest_abs := high;
   end;
+
+  -- a one-byte pass into a zero window moves neither the edge nor the ranges
+  if zero_window & length = 1 then
+    assert edge_abs = old_edge & same_range(rec.r0, old_r0) & same_range(rec.r1, old_r1)
+      "probe into a zero window moved the edge or the ranges";
+    if expected.stalled & !expected.retransmit then
+      probe_held := true;
+      probe_byte := low;
+    end;
+  else
+    forget_probe();
+    if low <= edge_abs & edge_abs < high then
+      edge_covered := true;
+    end;
+  end;
   check_record(old_edge);
 end;
 
@@ -444,6 +502,13 @@
     stall_open := false;
   end;
 
+  -- held probe
+  cover "window opens after a held probe" window != 0 & probe_held;
+  cover "held probe acknowledged in a zero window" window = 0 & probe_held & probe_byte = edge_abs & acked = edge_abs + 1;
+  if probe_held & acked > probe_byte then
+    forget_probe();
+  end;
+
   -- acknowledgment moves the edge
   if before(rec.edge, ack) & !before(rec.highest, ack) then
     advance(diff(ack, rec.edge), 0, 0, acked);
@@ -458,6 +523,7 @@
     for k := 0 to CLIP - 1 do
       seen[k] := false;
     end;
+    edge_covered := false;
   end;
   check_record(old_edge);
 end;
@@ -477,6 +543,11 @@
     if own() then
       edge_abs := edge_abs - SPACE;
       highest_abs := highest_abs - SPACE;
+      if probe_held & probe_byte >= SPACE then
+        probe_byte := probe_byte - SPACE;
+      elsif probe_held then
+        forget_probe();
+      end;
     end;
   end;
 end;
@@ -490,6 +561,9 @@
   undefine highest_abs;
   undefine seen;
   undefine stall_open;
+  undefine edge_covered;
+  undefine probe_held;
+  undefine probe_byte;
   una := 0;
   nxt := 0;
 end;
@@ -551,6 +625,9 @@
   undefine highest_abs;
   undefine seen;
   undefine stall_open;
+  undefine edge_covered;
+  undefine probe_held;
+  undefine probe_byte;
   normalize();
 end;
 
